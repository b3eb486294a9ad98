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
reason = "Release 1.1 is a functional ECO on release 1.0's final database: only the floor rule's logic, its repair buffers and fill change."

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
