# slack of the paths through the change's nets, in one mode at one corner of the final layout
set corner $::env(ECO_CORNER)
set mode $::env(ECO_MODE)
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(PROJECT_CONSTRAINTS)/$::env(DESIGN_NAME)_$mode.sdc
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/6_final.spef

set nets [get_nets eco_*]
set report $::env(ECO_TIMING_DIR)/eco_timing_${mode}_$corner.rpt
set setup [get_property [lindex [find_timing_paths -through $nets -path_delay max] 0] slack]
set hold [get_property [lindex [find_timing_paths -through $nets -path_delay min] 0] slack]
set channel [open $report w]
puts $channel [format "eco %s %s: %d nets, worst setup %.1f ps, worst hold %.1f ps" $mode $corner [llength $nets] $setup $hold]
close $channel
puts [format "eco %s %s: %d nets, worst setup %.1f ps, worst hold %.1f ps" $mode $corner [llength $nets] $setup $hold]
report_checks -through $nets -path_delay max -group_path_count 5 -digits 1 >> $report
report_checks -through $nets -path_delay min -group_path_count 5 -digits 1 >> $report
