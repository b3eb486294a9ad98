# SCAN FLOPS
# The scan flop has two pins more than the plain one, so swapMaster refuses it. Each flop is rebuilt in place under
# its own name, which keeps the register names that equivalence checking matches on. Scan enable and data are
# connected by flow/scan_stitch.tcl once the cells are placed.
set block [ord::get_db_block]
set plain_master sg13g2_dfrbpq_1
set scan_master [[ord::get_db] findMaster sg13g2_sdfrbpq_1]

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match sg13g2_*df* $master_name] && $master_name ne $plain_master} {
    error "scan_swap.tcl: [$inst getName] is a $master_name, which has no scan twin here"
  }
  if {$master_name ne $plain_master} {
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK RESET_B Q} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  incr swapped
}
puts "scan_swap.tcl: $swapped flops swapped to [$scan_master getName]"
