# scan_en and test_mode are held by case analysis, which leaves their nets without slew and so without buffers from
# the flow's repair; they are repaired on the global routes with it lifted, and timing again after the SDC is read
# anew
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -global_routing
global_route -start_incremental
# the extracted slew on the slice's scan-enable tree came out about a fifth above the global-route estimate (355 ps
# against the 320 ps limit with a 10% margin), so the margin is 25%
repair_design -slew_margin 25 -cap_margin 10
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
estimate_parasitics -global_routing
repair_timing_helper
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

source [file join [file dirname [info script]] reports.tcl]
timing_report 5_1_grt
clock_report 5_1_grt

# the placement with its new cells, for the picture of the congestion report
write_def $::env(RESULTS_DIR)/5_1_grt.def
