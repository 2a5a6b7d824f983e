# Sign-off configuration of release 1.1: the access-address error limit as
# an ECO on the signed-off chip of release 1.0
include = ["signoff/blerx_chip.limits.toml", "signoff/modes.toml", "signoff/crossings.toml", "signoff/chip.toml"]
design = "build/aa_errors/design.json"
patience = 4

[files]
synth = "build/aa_errors/flow/results/ihp-sg13g2/blerx_chip/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/blerx_chip/aa_errors/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/blerx_chip/aa_errors/6_final.gds"

# Release 1.0's final database is the start. The ECO removes the 156 cells of
# the old compare and read-back cones that drive nothing once the changed
# registers read the new logic (the edit's cells_removed.txt, ECO aa_errors 4),
# and the four new registers join the register table's gated clock.
[frozen]
start = "build/flow/results/ihp-sg13g2/blerx_chip/eco/6_final.odb"
keep = ["ports", "placement", "pins", "pin_order", "outline", "clock_tree"]
except = [
  "u_core.aa_max_errors*",
  "u_core._3722_", "u_core._3723_", "u_core._3724_", "u_core._3730_", "u_core._3731_",
  "u_core._3732_", "u_core._3733_", "u_core.u_lane0._4630_", "u_core.u_lane0._4631_", "u_core.u_lane0._4632_",
  "u_core.u_lane0._4633_", "u_core.u_lane0._4634_", "u_core.u_lane0._4635_", "u_core.u_lane0._4636_", "u_core.u_lane0._4637_",
  "u_core.u_lane0._4638_", "u_core.u_lane0._4639_", "u_core.u_lane0._4640_", "u_core.u_lane0._4641_", "u_core.u_lane0._4642_",
  "u_core.u_lane0._4643_", "u_core.u_lane0._4644_", "u_core.u_lane0._4645_", "u_core.u_lane0._4646_", "u_core.u_lane0._4647_",
  "u_core.u_lane0._4648_", "u_core.u_lane0._4649_", "u_core.u_lane0._4650_", "u_core.u_lane0._4651_", "u_core.u_lane0._4652_",
  "u_core.u_lane0._4653_", "u_core.u_lane0._4654_", "u_core.u_lane0._4655_", "u_core.u_lane0._4656_", "u_core.u_lane0._4657_",
  "u_core.u_lane0._4658_", "u_core.u_lane0._4659_", "u_core.u_lane0._4660_", "u_core.u_lane0._4661_", "u_core.u_lane0._4662_",
  "u_core.u_lane0._4663_", "u_core.u_lane0._4664_", "u_core.u_lane0._4665_", "u_core.u_lane0._4666_", "u_core.u_lane0._4667_",
  "u_core.u_lane0._4668_", "u_core.u_lane0._4669_", "u_core.u_lane0._4670_", "u_core.u_lane0._4671_", "u_core.u_lane0._4672_",
  "u_core.u_lane0._4673_", "u_core.u_lane0._4674_", "u_core.u_lane0._4675_", "u_core.u_lane0._4676_", "u_core.u_lane0._4677_",
  "u_core.u_lane0._5366_", "u_core.u_lane1._4624_", "u_core.u_lane1._4625_", "u_core.u_lane1._4626_", "u_core.u_lane1._4627_",
  "u_core.u_lane1._4628_", "u_core.u_lane1._4629_", "u_core.u_lane1._4630_", "u_core.u_lane1._4631_", "u_core.u_lane1._4632_",
  "u_core.u_lane1._4633_", "u_core.u_lane1._4634_", "u_core.u_lane1._4635_", "u_core.u_lane1._4636_", "u_core.u_lane1._4637_",
  "u_core.u_lane1._4638_", "u_core.u_lane1._4639_", "u_core.u_lane1._4640_", "u_core.u_lane1._4641_", "u_core.u_lane1._4642_",
  "u_core.u_lane1._4643_", "u_core.u_lane1._4644_", "u_core.u_lane1._4645_", "u_core.u_lane1._4646_", "u_core.u_lane1._4647_",
  "u_core.u_lane1._4648_", "u_core.u_lane1._4649_", "u_core.u_lane1._4650_", "u_core.u_lane1._4651_", "u_core.u_lane1._4652_",
  "u_core.u_lane1._4653_", "u_core.u_lane1._4654_", "u_core.u_lane1._4655_", "u_core.u_lane1._4656_", "u_core.u_lane1._4657_",
  "u_core.u_lane1._4658_", "u_core.u_lane1._4659_", "u_core.u_lane1._4660_", "u_core.u_lane1._4661_", "u_core.u_lane1._4662_",
  "u_core.u_lane1._4663_", "u_core.u_lane1._4664_", "u_core.u_lane1._4665_", "u_core.u_lane1._4666_", "u_core.u_lane1._4667_",
  "u_core.u_lane1._4668_", "u_core.u_lane1._4669_", "u_core.u_lane1._4670_", "u_core.u_lane1._4671_", "u_core.u_lane1._4672_",
  "u_core.u_lane1._5364_", "u_core.u_lane2._4624_", "u_core.u_lane2._4625_", "u_core.u_lane2._4626_", "u_core.u_lane2._4627_",
  "u_core.u_lane2._4628_", "u_core.u_lane2._4629_", "u_core.u_lane2._4630_", "u_core.u_lane2._4631_", "u_core.u_lane2._4632_",
  "u_core.u_lane2._4633_", "u_core.u_lane2._4634_", "u_core.u_lane2._4635_", "u_core.u_lane2._4636_", "u_core.u_lane2._4637_",
  "u_core.u_lane2._4638_", "u_core.u_lane2._4639_", "u_core.u_lane2._4640_", "u_core.u_lane2._4641_", "u_core.u_lane2._4642_",
  "u_core.u_lane2._4643_", "u_core.u_lane2._4644_", "u_core.u_lane2._4645_", "u_core.u_lane2._4646_", "u_core.u_lane2._4647_",
  "u_core.u_lane2._4648_", "u_core.u_lane2._4649_", "u_core.u_lane2._4650_", "u_core.u_lane2._4651_", "u_core.u_lane2._4652_",
  "u_core.u_lane2._4653_", "u_core.u_lane2._4654_", "u_core.u_lane2._4655_", "u_core.u_lane2._4656_", "u_core.u_lane2._4657_",
  "u_core.u_lane2._4658_", "u_core.u_lane2._4659_", "u_core.u_lane2._4660_", "u_core.u_lane2._4661_", "u_core.u_lane2._4662_",
  "u_core.u_lane2._4663_", "u_core.u_lane2._4664_", "u_core.u_lane2._4665_", "u_core.u_lane2._4666_", "u_core.u_lane2._4667_",
  "u_core.u_lane2._4668_", "u_core.u_lane2._4669_", "u_core.u_lane2._4670_", "u_core.u_lane2._4671_", "u_core.u_lane2._4672_",
  "u_core.u_lane2._5364_",
]
reason = "the ECO adds logic in free sites with every start cell locked, removes only the cells of the old cones that drive nothing, and adds four sinks to the register table's clock gates"

# The frozen figures, bounded from the logic difference (ECO aa_errors 4):
# 231 cells of the patched synthesis's changed cones and new registers, at
# most 48 delay cells (four for each of the 12 changed and new data pins),
# and up to 21 buffers of the repair; the 156 cells of
# the old cones go; no start cell is resized or moved.
[[goal]]
figure = "cells_added"
min = 231
max = 300

[[goal]]
figure = "cells_removed"
min = 156
max = 156

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The edit changes 317 nets (every net with a new, moved or removed pin),
# and the detailed router rips up and routes again the nets beside them:
# 1,209 in ECO aa_errors 4, about 3.8 for each. The bound allows 5 for each.
[[goal]]
figure = "nets_rerouted"
max = 1585
