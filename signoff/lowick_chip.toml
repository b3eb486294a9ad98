include = ["signoff/lowick_chip.limits.toml", "signoff/lowick_chip.common.toml"]
design = "design.json"

# The flow's work folder; make signoff passes its own.
[vars]
work = "build/flow"

[files]
synth = "$work/results/ihp-sg13g2/lowick_chip/base/1_2_yosys.v"
odb = "$work/results/ihp-sg13g2/lowick_chip/base/6_final.odb"
gds = "$work/results/ihp-sg13g2/lowick_chip/base/lowick_chip.gds"

