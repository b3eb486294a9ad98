# PAD ORDER
# pads.csv lists the package pins anticlockwise from the top of the west side. The pad rows are filled west to east
# on the north and south sides and south to north on the east and west sides.
set pad_file [open $::env(LOWICK_PADS)]
gets $pad_file
set pads_by_side [dict create north {} south {} east {} west {}]
set pad_instances {}
while {[gets $pad_file line] >= 0} {
  if {[string trim $line] eq ""} {
    continue
  }
  lassign [split $line ,] pin side instance
  if {[[ord::get_db_block] findInst $instance] eq "NULL"} {
    error "pad_ring.tcl: pad $instance of pin $pin is not in the netlist"
  }
  dict lappend pads_by_side $side [list $pin $instance]
  lappend pad_instances $instance
}
close $pad_file

proc pad_row {pads order} {
  return [lmap pad [lsort -integer -index 0 $order $pads] { lindex $pad 1 }]
}

# PAD SUPPLIES
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# IO SITES
set seal_offset 70
set bond_size 70
set io_depth 180
make_fake_io_site -name IOLibSite -width 1 -height $io_depth
make_fake_io_site -name IOLibCSite -width $io_depth -height $io_depth
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite \
  -offset [expr {$seal_offset + $bond_size}]

# PADS
place_pads -row IO_NORTH {*}[pad_row [dict get $pads_by_side north] -decreasing]
place_pads -row IO_EAST {*}[pad_row [dict get $pads_by_side east] -increasing]
place_pads -row IO_SOUTH {*}[pad_row [dict get $pads_by_side south] -increasing]
place_pads -row IO_WEST {*}[pad_row [dict get $pads_by_side west] -decreasing]

# CORNERS AND FILLERS
place_corners sg13g2_Corner
set io_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$io_fillers
}
connect_by_abutment

# BOND PADS
place_bondpad -bond bondpad_70x70 $pad_instances -offset [list 5.0 [expr {-$bond_size}]]
place_io_terminals */pad
remove_io_rows
