# Every pad stays in the netlist, also one whose core side is not read yet, because the pad ring places all 52.
setattr -set keep 1 lowick_chip/t:sg13g2_IOPad*
