# the extracted parasitics are read for each corner by name, as sign-off times each corner on its own
foreach scene {slow fast} {
  read_spef -corner $scene $::env(RESULTS_DIR)/6_final.spef
}

source [file join [file dirname [info script]] reports.tcl]
timing_report 6_final
clock_report 6_final
