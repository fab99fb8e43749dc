# timing repair on the extracted routes, after the flow's detailed routing; every repair before it timed estimated
# wires, and on the slice the window input flops came out up to 14 ps short of hold once the routes were extracted.
# The margins are each level's ROUTED_SETUP_MARGIN and ROUTED_HOLD_MARGIN in ps.
define_process_corner -ext_model_index 0 X
set extract_args [list -ext_model_file $::env(RCX_RULES)]

# scan_en and test_mode are constant under the SDC's case analysis, which leaves their trees without slew, so their
# slew and capacitance are repaired with it lifted first; three scan-enable pins were 3 ps over the limit without this
unset_case_analysis [get_ports {scan_en test_mode}]
repair_routed_timing -rounds 1 -skip_hold -extract_args $extract_args -design_args {-slew_margin 10 -cap_margin 10}
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)

repair_routed_timing -rounds 3 -setup_margin $::env(ROUTED_SETUP_MARGIN) -hold_margin $::env(ROUTED_HOLD_MARGIN) -extract_args $extract_args
