# Sign-off configuration of release 1.1: the access-address error limit as
# an ECO on the signed-off chip of release 1.0
include = ["signoff/blerx_chip.limits.toml", "signoff/modes.toml", "signoff/crossings.toml", "signoff/chip.toml"]
design = "build/aa_errors/design.json"
patience = 4

[files]
synth = "build/aa_errors/flow/results/ihp-sg13g2/blerx_chip/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/blerx_chip/aa_errors/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/blerx_chip/aa_errors/6_final.gds"

[frozen]
start = "build/flow/results/ihp-sg13g2/blerx_chip/eco/6_final.odb"
keep = ["ports", "placement", "pins", "pin_order", "outline"]
reason = "release 1.0's cells stay where they are; the ECO adds its cells in free sites"
