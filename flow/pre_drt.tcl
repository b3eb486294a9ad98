# DECAP
# Decap cells fill the free row space before detailed routing, which then routes around them cleanly. They give the
# core the Activ and GatPoly that the plain filler cells lack. The filler step places filler cells wherever a decap
# does not fit, and those come out again at once, so that the narrow gaps stay free for the antenna diodes of the
# last routing passes. The flow's own filler step fills them after routing.
filler_placement -prefix DECAP_ {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
set decaps 0
set freed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match DECAP_* [$inst getName]]} {
    continue
  }
  if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
    incr freed
  } else {
    incr decaps
  }
}
puts "pre_drt: $decaps decap cells placed, $freed narrow gaps left free"
global_connect
check_placement
