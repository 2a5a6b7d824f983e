# Sign-off configuration of the chip level
include = ["signoff/blerx_chip.limits.toml", "signoff/modes.toml", "signoff/crossings.toml", "signoff/chip.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/ihp-sg13g2/blerx_chip/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/blerx_chip/eco/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/blerx_chip/eco/6_final.gds"
