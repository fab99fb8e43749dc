set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out

# slow corner, standard cells ahead of the macros since the first library sets the units
foreach liberty $::env(SYNTH_LIBERTY) {
  read_liberty $liberty
}

# scan flops are swapped in after the floorplan, so synthesis maps to flops that have a scan twin
set_dont_use $::env(SYNTH_DONT_USE)
set_thread_count $::env(SYNTH_THREADS)

# registers as written, for the sign-off comparison with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {core_rst_n ring_rst_n}

read_rtl -top $top {*}$::env(SYNTH_FILES)
foreach block $::env(SYNTH_BLACKBOX) {
  read_rtl -blackbox $block
}
link_design $top

# clock gates are instantiated by hand, and some are always enabled
set gates [get_cells -hierarchical -quiet *.u_icg]
if {[llength $gates]} {
  set_dont_touch $gates
}

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)
synthesize -stages $::env(SYNTH_STAGES)

report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
report_worst_slack -max -digits 1 > $out/worst_slack.txt
write_netlist $out/$top.v
