# clock arrival at each slice's core_clk pin, and the tree at the top's own registers
set_propagated_clock [all_clocks]
set report $::env(REPORTS_DIR)/4_clock_insertion.rpt
set channel [open $report w]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "src_slice"} {
    set pin [get_pins "[$inst getName]/core_clk"]
    with_output_to_variable arrival [list report_arrival -scene slow -digits 1 $pin]
    puts $channel "[$inst getName]/core_clk: [string trim $arrival]"
  }
}
close $channel
report_clock_skew -clock core_clk -digits 1 >> $report
report_clock_latency -clock core_clk -digits 1 >> $report
