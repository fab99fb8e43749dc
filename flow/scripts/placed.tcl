# placed layout as DEF, with the list of its LEFs, and its timing
write_def $::env(RESULTS_DIR)/3_place.def
set channel [open $::env(RESULTS_DIR)/3_place.lefs w]
puts $channel [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]
close $channel

# slack over both corners, and the paths of the slow one
set report $::env(REPORTS_DIR)/3_placed_timing.rpt
report_worst_slack -max -digits 1 > $report
report_tns -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_checks -path_delay max -scene slow -format end -group_path_count 10 >> $report
report_checks -path_delay max -scene slow -fields {slew cap fanout} -digits 1 >> $report
