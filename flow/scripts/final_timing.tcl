# the extracted parasitics are read for each corner by name, as sign-off times each corner on its own
foreach scene {slow fast} {
  read_spef -corner $scene $::env(RESULTS_DIR)/6_final.spef
}

source [file join [file dirname [info script]] reports.tcl]
timing_report 6_final
clock_report 6_final

# the router's violations, as its last call left them in the database; the report of the flow's own routing call
# comes before the repair on the extracted routes, which routes again
set category [[ord::get_db_block] findMarkerCategory DRC]
set violations [expr {$category eq "NULL" ? "unrecorded" : [$category getMarkerCount]}]
set channel [open $::env(REPORTS_DIR)/6_final_drc.rpt w]
puts $channel "router violations $violations"
close $channel
