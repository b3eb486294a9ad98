# LAYER RC
# Sign-off times its slow corner with 1.12 times the kit's nominal wire capacitance and its fast corner with 0.88
# times, and counts the technology LEF's cut resistances (20 ohm a cut on Via1 to Via4). The estimates of every
# stage take the same scaling, so that repair sees the corners that sign-off judges.
source $::env(PLATFORM_DIR)/setRC.tcl

set platform_rc [open $::env(PLATFORM_DIR)/setRC.tcl]
set platform_lines [split [read $platform_rc] "\n"]
close $platform_rc

set cut_ohms {Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
set corner_scale {slow 1.12 fast 0.88}

foreach {corner scale} $corner_scale {
  foreach line $platform_lines {
    if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer resistance capacitance]} {
      set_layer_rc -corner $corner -layer $layer -resistance $resistance \
        -capacitance [expr {$capacitance * $scale}]
    } elseif {[regexp {^set_wire_rc (-signal|-clock) -resistance (\S+) -capacitance (\S+)} $line -> kind resistance capacitance]} {
      set_wire_rc -corner $corner $kind -resistance $resistance -capacitance [expr {$capacitance * $scale}]
    }
  }
  foreach {via ohms} $cut_ohms {
    set_layer_rc -corner $corner -via $via -resistance [expr {$ohms * 1e-3}]
  }
}
