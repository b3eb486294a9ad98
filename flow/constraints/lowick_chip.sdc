# MODE
# Each mode file sets constraint_mode before it sources this one. Sign-off also names the mode in SIGNOFF_MODE.
if {![info exists constraint_mode]} {
  if {[info exists ::env(SIGNOFF_MODE)]} {
    set constraint_mode $::env(SIGNOFF_MODE)
  } else {
    set constraint_mode func
  }
}
if {$constraint_mode ni {func shift bist}} {
  error "lowick_chip.sdc: unknown mode $constraint_mode"
}
set functional [expr {$constraint_mode ne "shift"}]

# CLOCKS
if {$functional} {
  create_clock -name clk -period 8.333 [get_ports clk]
  create_clock -name tdm_bclk -period 244.14 [get_ports tdm_bclk]
  create_clock -name ring_clk -period 100.0 [get_ports ring_clk]
} else {
  create_clock -name clk -period 40.0 [get_ports clk]
}
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# MODE PINS
if {$functional} {
  # test_mode low: both clock muxes pass their own clock, reset synchronizers and clock gates work normally.
  set_case_analysis 0 [get_ports test_mode]
  # scan_en only moves in shift, so the scan multiplexers stay on their functional input. The flow leaves it free, so
  # that the shift paths are timed beside the functional ones and get their hold repair.
  if {![info exists scan_enable_free]} {
    set_case_analysis 0 [get_ports scan_en]
  }
  # The timer lets clk through a clock mux input that case analysis deselects, which would clock the TDM and ring
  # domains from clk too. The test clock arc of both muxes is cut outside shift.
  set_disable_timing -from A1 -to X [get_cells {u_core.u_tdm_clock_mux.u_cell u_core.u_ring_clock_mux.u_cell}]
} else {
  # test_mode high: clk clocks every flop through both clock muxes, with the reset synchronizers bypassed.
  set_case_analysis 1 [get_ports test_mode]
  # The functional clock ports are idle in shift, and their mux arcs are cut for the same reason as above.
  set_disable_timing -from A0 -to X [get_cells {u_core.u_tdm_clock_mux.u_cell u_core.u_ring_clock_mux.u_cell}]
}

if {$constraint_mode eq "bist"} {
  if {![info exists bist_select_register]} {
    set bist_select_register {u_core.u_mbist.bist_active*}
  }
  set bist_select [get_cells $bist_select_register]
  if {[llength $bist_select] != 1} {
    error "lowick_chip.sdc: $bist_select_register matches [llength $bist_select] registers"
  }
  # The BIST select register holds every SRAM on its BIST port for the whole bist mode.
  set_case_analysis 1 [get_pins -of_objects $bist_select -filter "direction == output"]
}

# BOARD
set_driving_cell -lib_cell sg13g2_buf_4 [all_inputs]
set_load 10.0 [all_outputs]
set_max_fanout 8 [current_design]

# RESET
set_input_delay -clock clk 0.0 [get_ports rst_n]
# rst_n asserts asynchronously in every domain and is released through a synchronizer in each, so it is bounded like
# a crossing and has no hold check.
set_max_delay -ignore_clock_latency 8.0 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# SCAN PORTS
# Board budgets count from the clock's edge at its pin, because the chip is timed with its pads.
if {$functional} {
  # The scan ports carry nothing outside shift, so they get a zero budget there.
  set_input_delay -clock clk 0.0 [get_ports {scan_in[*]}]
  set_output_delay -clock clk 0.0 [get_ports {scan_out[*]}]
} else {
  # The tester drives and strobes every pin against the shift clock.
  set test_inputs [get_ports {scan_in[*] scan_en tdm_bclk tdm_din[*] tdm_fsync ring_clk ring_din ring_frame}]
  set_input_delay -clock clk -max 16.0 $test_inputs
  set_input_delay -clock clk -min 0.0 $test_inputs
  set test_outputs [get_ports {scan_out[*] ring_dout irq bist_pass}]
  set_output_delay -clock clk -max 16.0 $test_outputs
  set_output_delay -clock clk -min 0.0 $test_outputs
  # tdm_tx launches on the falling edge in test mode as well, so the tester strobes tdm_dout 32 ns into the period.
  set_output_delay -clock clk -max 8.0 [get_ports {tdm_dout[*]}]
  set_output_delay -clock clk -min 0.0 [get_ports {tdm_dout[*]}]
}

if {$functional} {
  # TDM PORTS
  # Data is launched on the falling edge of tdm_bclk and sampled on the rising edge at both ends.
  set tdm_inputs [get_ports {tdm_din[*] tdm_fsync}]
  set_input_delay -clock tdm_bclk -clock_fall -max 55.0 $tdm_inputs
  set_input_delay -clock tdm_bclk -clock_fall -min 0.0 $tdm_inputs
  set_output_delay -clock tdm_bclk -max 60.0 [get_ports {tdm_dout[*]}]
  set_output_delay -clock tdm_bclk -min 0.0 [get_ports {tdm_dout[*]}]

  # RING PORTS
  set ring_inputs [get_ports {ring_din ring_frame}]
  set_input_delay -clock ring_clk -max 40.0 $ring_inputs
  set_input_delay -clock ring_clk -min 0.0 $ring_inputs
  # ring_dout is held to 60 ns so that a chained part, which sees it as ring_din, keeps its 40 ns input budget.
  set_output_delay -clock ring_clk -max 60.0 [get_ports ring_dout]
  set_output_delay -clock ring_clk -min 0.0 [get_ports ring_dout]

  # STATUS PORTS
  set status_outputs [get_ports {irq bist_pass}]
  set_output_delay -clock ring_clk -max 50.0 $status_outputs
  set_output_delay -clock ring_clk -min 0.0 $status_outputs

  # CROSSINGS
  # Every crossing is a two-flop synchronizer on a toggle or level, with its data held in a register that the
  # synchronized toggle qualifies. Each direction is bounded to one core period less margin, with no hold check.
  # The TDM domain sends nothing straight to the ring domain.

  # core to TDM
  set_max_delay -ignore_clock_latency 8.0 -from [get_clocks clk] -to [get_clocks tdm_bclk]
  set_false_path -hold -from [get_clocks clk] -to [get_clocks tdm_bclk]

  # core to ring
  set_max_delay -ignore_clock_latency 8.0 -from [get_clocks clk] -to [get_clocks ring_clk]
  set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

  # TDM to core
  set_max_delay -ignore_clock_latency 8.0 -from [get_clocks tdm_bclk] -to [get_clocks clk]
  set_false_path -hold -from [get_clocks tdm_bclk] -to [get_clocks clk]

  # ring to core
  set_max_delay -ignore_clock_latency 8.0 -from [get_clocks ring_clk] -to [get_clocks clk]
  set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

  # ring to TDM
  set_max_delay -ignore_clock_latency 8.0 -from [get_clocks ring_clk] -to [get_clocks tdm_bclk]
  set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks tdm_bclk]
}
