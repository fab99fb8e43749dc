# slack over both corners and at each, the worst setup paths at the slow corner and hold paths at the fast one
proc timing_report {stage} {
  set report $::env(REPORTS_DIR)/${stage}_timing.rpt
  report_worst_slack -max -digits 1 > $report
  report_tns -max -digits 1 >> $report
  report_worst_slack -min -digits 1 >> $report

  # setup at the slow corner and hold at the fast one, named by the mode of the level's SDC (LEVEL_MODE.sdc)
  set mode [regsub "^$::env(DESIGN_NAME)_" [file rootname [file tail $::env(LEVEL_SDC)]] ""]
  set channel [open $report a]
  foreach {check delay scene} {setup max slow hold min fast} {
    set path [lindex [find_timing_paths -path_delay $delay -scenes $scene -sort_by_slack -group_path_count 1] 0]
    set slack [expr {$path eq "" ? "none" : [format %.1f [get_property $path slack]]}]
    puts $channel "worst $check slack $mode $scene $slack"
  }
  close $channel

  foreach scene {slow fast} {
    puts "timing: $stage, setup and hold by group at the $scene corner"
    report_checks -path_delay max -scene $scene -format slack_only -digits 1
    report_checks -path_delay min -scene $scene -format slack_only -digits 1
  }
  report_checks -path_delay max -scene slow -format end -group_path_count 10 >> $report

  # scan lockup latches borrow in the functional mode and read 0, so flops are also listed on their own
  report_checks -path_delay max -scene slow -to [all_registers -edge_triggered -data_pins] -format end \
    -group_path_count 5 >> $report
  report_checks -path_delay min -scene fast -format end -group_path_count 10 >> $report
  report_checks -path_delay min -scene slow -format end -group_path_count 5 >> $report
  report_checks -path_delay max -scene slow -fields {slew cap fanout} -digits 1 >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
}

# early and late arrival of a clock pin at one corner, in ps
proc clock_arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 1 $pin]
  if {[regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [list $early $late]
  }
  return {}
}

# core_clk at every register, SRAM and slice clock pin: least, mean and most latency at each corner
proc clock_report {stage} {
  set report $::env(REPORTS_DIR)/${stage}_clock.rpt
  set channel [open $report w]
  set registers {}
  foreach pin [all_registers -clock_pins -rise_clock core_clk -edge_triggered] {
    if {![get_property [$pin instance] is_macro]} {
      lappend registers $pin
    }
  }
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set name [expr {[$master getName] eq "src_slice" ? "core_clk" : "clk"}]
      lappend macros [get_pins [$inst getName]/$name]
    }
  }
  foreach scene {slow fast} {
    set times {}
    foreach pin $registers {
      lassign [clock_arrival $pin $scene] early late
      if {$late ne ""} {
        lappend times [expr {($early + $late) / 2}]
      }
    }
    set times [lsort -real $times]
    set mean [expr {[tcl::mathop::+ {*}$times] / max(1, [llength $times])}]
    puts $channel [format "%s registers: %d, latency %.1f to %.1f, mean %.1f, skew %.1f ps" $scene [llength $times] \
      [lindex $times 0] [lindex $times end] $mean [expr {[lindex $times end] - [lindex $times 0]}]]
    puts [format "clock: %s %s registers %d, latency %.1f to %.1f, mean %.1f" $stage $scene [llength $times] \
      [lindex $times 0] [lindex $times end] $mean]
    foreach pin $macros {
      lassign [clock_arrival $pin $scene] early late
      puts $channel [format "%s %s: %s to %s ps" $scene [get_full_name $pin] $early $late]
    }
  }
  close $channel
  report_clock_skew -clock core_clk -digits 1 >> $report
  report_clock_latency -clock core_clk -digits 1 >> $report
}
