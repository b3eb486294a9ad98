include = ["signoff/lowick_chip.limits.toml", "signoff/lowick_chip.common.toml"]
name = "lowick_chip-eco1"
design = "eco/design.json"

# The release's flow folder holds the database that the ECO starts from; make signoff passes its own.
[vars]
work = "build/flow"
eco = "build/eco1"

[files]
synth = "$eco/synth/results/ihp-sg13g2/lowick_chip/base/1_2_yosys.v"
odb = "$eco/flow/results/ihp-sg13g2/lowick_chip/eco1/6_final.odb"
gds = "$eco/flow/results/ihp-sg13g2/lowick_chip/eco1/lowick_chip.gds"

# FROZEN LAYOUT
[frozen]
start = "$work/results/ihp-sg13g2/lowick_chip/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
# The six new registers are clock tree sinks that the start lacks. The removed gates are the old cones of the
# CORDIC entry registers and est_mag_reg, which the patch left without loads.
except = [
  "u_core.u_freq_est.est_sign*", "u_core.u_remap.bin0_sign_reg*", "u_core.u_remap.pass_sign_reg*",
  "u_core.u_remap.u_accumulator.bin0_owned_reg*", "u_core.u_remap.u_accumulator.first_add_reg*",
  "u_core.u_remap.u_accumulator.first_pending_reg*",
  "_154254_", "_154256_", "_168932_", "_168933_", "_168935_", "_168936_", "_168939_", "_168940_", "_168942_",
  "_168943_", "_168945_", "_168946_", "_168950_", "_168951_", "_168953_", "_168954_", "_168956_", "_168957_",
  "_168960_", "_168961_", "_168963_", "_168964_", "_168966_", "_168967_", "_168970_", "_168971_", "_168973_",
  "_168974_", "_168976_", "_168977_", "_176826_", "place20757"
]
reason = "Release 1.1 is a functional ECO on release 1.0's final database. The floor rule adds six registers, which join the clock leaf nets of their neighbours, and replaces 32 gates whose logic changed; every other cell keeps its place."

# ECO SIZE
# Set from the plan before the first run: about 40 gates for the threshold and 40 for bin 0's sign, three
# registers, the cordic entry cones that the rotation phase feeds, and the repair that follows.
[[goal]]
figure = "cells_added"
max = 150

[[goal]]
figure = "cells_removed"
max = 80

[[goal]]
figure = "cells_resized"
max = 40

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 400
