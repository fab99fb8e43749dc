# clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# core_clk and ring_clk come from unrelated sources, and -allow_paths keeps the paths between them so that the
# bounds on the crossings below still hold
set_clock_groups -asynchronous -allow_paths -group [get_clocks core_clk] -group [get_clocks ring_clk]

# variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the SRAMs have only a typical view, so they take 10%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# scan_en and test_mode are static in every mode, and the mode file gives their value
set_case_analysis $test_value [get_ports scan_en]
set_case_analysis $test_value [get_ports test_mode]

# drivers and loads
# timing views of a laid-out block are written with SDC_NO_DRIVERS set, because a driving cell on the clock port
# would be counted into every arc of the view
if {![info exists ::env(SDC_NO_DRIVERS)]} {
  set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports {core_clk ring_clk}]
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# events
set event_inputs [get_ports {evt_valid evt_data*}]
set event_budget 405
set_input_delay {*}$core_outside -max $event_budget $event_inputs
set_input_delay {*}$core_outside -min 0 $event_inputs
set_output_delay {*}$core_outside -max $event_budget [get_ports evt_ready]
set_output_delay {*}$core_outside -min 0 [get_ports evt_ready]

# packet stream
set packet_inputs [get_ports {pkt_tvalid pkt_tdata* pkt_tkeep* pkt_tlast pkt_tuser*}]
set packet_budget 450
set_input_delay {*}$core_outside -max $packet_budget $packet_inputs
set_input_delay {*}$core_outside -min 0 $packet_inputs
set_output_delay {*}$core_outside -max $packet_budget [get_ports pkt_tready]
set_output_delay {*}$core_outside -min 0 [get_ports pkt_tready]

# alerts
set alert_outputs [get_ports {alert_valid alert_data*}]
set alert_budget 360
set_output_delay {*}$core_outside -max $alert_budget $alert_outputs
set_output_delay {*}$core_outside -min 0 $alert_outputs
set_input_delay {*}$core_outside -max $alert_budget [get_ports alert_ready]
set_input_delay {*}$core_outside -min 0 [get_ports alert_ready]

# ring
set ring_inputs [get_ports {ring_in_valid ring_in_data*}]
set ring_outputs [get_ports {ring_out_valid ring_out_data*}]
set ring_budget 2000
set_input_delay {*}$ring_outside -max $ring_budget $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max $ring_budget $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# scan
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set core_scan_budget [expr {0.25 * $core_period}]
set_input_delay {*}$core_outside -max $core_scan_budget $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max $core_scan_budget $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set ring_scan_budget [expr {0.25 * $ring_period}]
set_input_delay {*}$ring_outside -max $ring_scan_budget [get_ports {scan_in[15]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$ring_outside -max $ring_scan_budget [get_ports {scan_out[15]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[15]}]

# resets
# both resets are asserted asynchronously and reach the reset synchronizers of both levels, or every register through
# their bypass in test mode, so their release is bounded to one core_clk period of the mode and removal is not checked
set_max_delay $core_period -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# the raw resets also force evt_ready, pkt_tready, alert_valid and ring_out_valid low at once, and those bounds run
# from the reset pin to the output pin, on top of the output's own budget
set_max_delay [expr {$core_period + $event_budget}] -ignore_clock_latency -from [get_ports core_rst_n] -to [get_ports evt_ready]
set_max_delay [expr {$core_period + $packet_budget}] -ignore_clock_latency -from [get_ports core_rst_n] -to [get_ports pkt_tready]
set_max_delay [expr {$core_period + $alert_budget}] -ignore_clock_latency -from [get_ports core_rst_n] -to [get_ports alert_valid]
set_max_delay [expr {$core_period + $ring_budget}] -ignore_clock_latency -from [get_ports ring_rst_n] -to [get_ports ring_out_valid]

# clock crossings
# ring_clk and core_clk meet only in the ring handshake, whose words are held until the toggle has passed a
# two-flop synchronizer, so each crossing is bounded to one core_clk period, well inside that latency, and has no
# hold check
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
