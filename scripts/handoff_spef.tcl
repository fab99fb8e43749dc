# parasitics of the final layout for each corner in HANDOFF_RC_MODELS, given as pairs of corner and model index in the
# extraction rules
source $::env(SCRIPTS_DIR)/load.tcl

# loaded as for the final report, whose extraction this repeats exactly: the rules alone on the bare database give
# the same total capacitance in other segments
load_design 6_final.odb 6_final.sdc

foreach {corner model} $::env(HANDOFF_RC_MODELS) {
  define_process_corner -ext_model_index $model $corner
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(HANDOFF_SPEF_DIR)/$::env(DESIGN_NAME)_$corner.spef
}
