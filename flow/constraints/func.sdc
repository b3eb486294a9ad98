set constraint_mode func
source flow/constraints/lowick_chip.sdc
