# PORT PINS
# place_io_terminals gives each signal port two abutting pins on TopMetal2, one on the pad cell and one on its bond
# pad, and the router's pin access refuses a port with several pins (DRT-0302). They are joined into one.
foreach bterm [[ord::get_db_block] getBTerms] {
  set pins [$bterm getBPins]
  if {[$bterm getSigType] ne "SIGNAL" || [llength $pins] < 2} {
    continue
  }
  set layers {}
  set area 0
  set x1 {}
  set y1 {}
  set x2 {}
  set y2 {}
  foreach pin $pins {
    foreach box [$pin getBoxes] {
      lappend layers [$box getTechLayer]
      lappend x1 [$box xMin]
      lappend y1 [$box yMin]
      lappend x2 [$box xMax]
      lappend y2 [$box yMax]
      set area [expr {$area + double([$box getDX]) * [$box getDY]}]
    }
  }
  set box [list [tcl::mathfunc::min {*}$x1] [tcl::mathfunc::min {*}$y1] [tcl::mathfunc::max {*}$x2] [tcl::mathfunc::max {*}$y2]]
  lassign $box left bottom right top
  if {[llength [lsort -unique $layers]] != 1 || $area != double($right - $left) * ($top - $bottom)} {
    error "pre_grt.tcl: the pins of port [$bterm getName] do not form one rectangle"
  }
  set status [[lindex $pins 0] getPlacementStatus]
  foreach pin $pins {
    odb::dbBPin_destroy $pin
  }
  set pin [odb::dbBPin_create $bterm]
  odb::dbBox_create $pin [lindex $layers 0] $left $bottom $right $top
  $pin setPlacementStatus $status
}

source [file join [file dirname [info script]] sram_diodes.tcl]
