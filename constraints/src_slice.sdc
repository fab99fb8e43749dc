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

# spine ports
# every dist_, win_ and hit_ port is a flop at the slice edge, launched or captured at the top by its second spine
# stage, which sits at the middle of the spine up to about 330 um of buffered wire from the farthest slice pin.
# that hop costs about 55 ps of clock to output, 165 ps of wire at 0.5 ps/um and the 120 ps of skew across the
# hierarchy, 340 ps in all, so the top is given 540 ps (60% of the period) with 200 ps to spare, and the slice
# keeps 334 ps after uncertainty for the short paths between its pins and the edge flops
set spine_inputs [get_ports -filter "direction == input" {dist_* win_* hit_*}]
set spine_outputs [get_ports -filter "direction == output" {dist_* win_* hit_*}]
set_input_delay {*}$core_outside -max 540 $spine_inputs
set_input_delay {*}$core_outside -min 0 $spine_inputs
set_output_delay {*}$core_outside -max 540 $spine_outputs
set_output_delay {*}$core_outside -min 0 $spine_outputs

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
# both resets are asserted asynchronously and reach only the reset synchronizers, or every register through their
# bypass in test mode, so their release is bounded to one core_clk period of the mode and removal is not checked
set_max_delay $core_period -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# clock crossings
# ring_clk and core_clk meet only in the ring handshake, whose words are held until the toggle has passed a
# two-flop synchronizer, so each crossing is bounded to one core_clk period, well inside that latency, and has no
# hold check
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
