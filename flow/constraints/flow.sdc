set constraint_mode func
set scan_enable_free 1
source flow/constraints/lowick_chip.sdc
