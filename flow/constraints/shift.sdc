set constraint_mode shift
source flow/constraints/lowick_chip.sdc
