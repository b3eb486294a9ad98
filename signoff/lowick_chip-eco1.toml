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
# The seven new registers are clock tree sinks that the start lacks. The removed gates are those whose logic the
# patch replaced, left without loads.
except = [
  "u_core.u_freq_est.est_sign*", "u_core.u_remap.bin0_sign_reg*", "u_core.u_remap.pass_sign_reg*",
  "u_core.u_remap.u_accumulator.bin0_owned_reg*", "u_core.u_remap.u_accumulator.first_add_reg*",
  "u_core.u_remap.u_accumulator.first_pending_reg*", "u_core.u_remap.above_locked_reg*",
]
reason = "Release 1.2 is a functional ECO on release 1.0's final database. The floor rule and the pair rule add seven registers, which join the clock leaf nets of their neighbours, and replace the gates whose logic changed; every other cell keeps its place."

# ECO SIZE
# Set from the plan before the first run. The floor rule: about 40 gates for the threshold and 40 for bin 0's sign,
# six registers, the cordic entry cones that the rotation phase feeds (135 cells added and 32 removed in release
# 1.1). The pair rule: a 64-way read of the lock flags, one register, a 16-bit select ahead of the phase adder, and
# new copies of the adder and of the phase word, last phase and rotation phase registers' inputs (about 250 gates
# added and 150 removed), and the repair that follows.
[[goal]]
figure = "cells_added"
max = 600

[[goal]]
figure = "cells_removed"
max = 300

[[goal]]
figure = "cells_resized"
max = 40

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1500
