# abstract of the block for the level above: its LEF and the timing model of one corner
set corner $::env(ABSTRACT_CORNER)
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$::env(ABSTRACT_STAGE).odb

# the views come from the SDC without its driving cells, which write_timing_model would count into every arc
set ::env(SDC_NO_DRIVERS) 1
set stage [string index $::env(ABSTRACT_STAGE) 0]
set ::clock_tree_built [expr {$stage >= 4}]
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)
if {$stage >= 6} {
  read_spef $::env(RESULTS_DIR)/6_final.spef
} elseif {$stage == 5} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# behind a built tree the model carries the block's own insertion delay
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

write_timing_model $::env(ABSTRACT_DIR)/$::env(DESIGN_NAME)_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/$::env(DESIGN_NAME).lef
}
