# the spare flops are on their clock branches now, and no repair may touch them from here on
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# the port budgets count from the registers' mean clock arrival, so the SDC is read again with the tree built
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

source [file join [file dirname [info script]] reports.tcl]
timing_report 4_cts
clock_report 4_cts
