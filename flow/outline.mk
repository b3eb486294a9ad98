# OUTLINE
# Fixed at RTL freeze from 53% starting utilization. flow/size_die.tcl reports the utilization that each synthesis
# gives inside it.
export DIE_AREA = 0 0 2658.00 2658.00
export CORE_AREA = 381.12 381.78 2274.72 2275.56
