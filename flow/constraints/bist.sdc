set constraint_mode bist
source flow/constraints/lowick_chip.sdc
