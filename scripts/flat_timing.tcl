proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "$name is not set"
  }
  return $default
}

proc figure {name value {limit -} {verdict info}} {
  puts [format "flat %s %s %s %s %s %s" $::mode $::corner $name $value $limit $verdict]
  if {$verdict eq "fail"} {
    incr ::failures
  }
}

# a read that warns has lost part of the design, so every warning stops the check
proc read_clean {args} {
  sta::redirect_string_begin
  set failed [catch {uplevel #0 $args} message]
  set text [sta::redirect_string_end]
  puts -nonewline $::read_log $text
  flush $::read_log
  if {$failed} {
    error "$args: $message"
  }
  set warnings [regexp -all -inline -line {^(?:Warning|Error).*$} $text]
  if {[llength $warnings]} {
    error "[llength $warnings] warnings from [lrange $args 0 end-1] [file tail [lindex $args end]], first: [lindex $warnings 0]"
  }
}

# inputs
set project [file dirname [file dirname [file normalize [info script]]]]
set platform [setting PLATFORM_DIR /opt/orfs/flow/platforms/asap7]
set top_results [setting FLAT_TOP_RESULTS]
set slice_results [setting FLAT_SLICE_RESULTS]
set mode [setting FLAT_MODE]
set corner [setting FLAT_CORNER]
set sdc_file [setting FLAT_SDC $project/constraints/src_top_$mode.sdc]
set out [setting FLAT_OUT $project/build/flat/${mode}_$corner]
set failures 0
if {![dict exists {slow SS fast FF} $corner]} {
  error "FLAT_CORNER is $corner, not slow or fast"
}
foreach file [list $top_results/6_final.v $top_results/6_final.spef $slice_results/6_final.v \
                $slice_results/6_final.spef $sdc_file] {
  if {![file readable $file]} {
    error "$file can't be read"
  }
}
file mkdir $out
set read_log [open $out/read.log w]

# one corner of the kit, with the macros' views
# the kit's Liberty has timing groups on output pins, which the timer drops with warning 1212 and never uses
suppress_msg 1212
set tag [dict get {slow SS fast FF} $corner]
foreach vt {R L SL} {
  foreach {group date suffix} {AO 211120 .lib.gz INVBUF 220122 .lib.gz OA 211120 .lib.gz SIMPLE 211120 .lib.gz} {
    read_clean read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_$date$suffix
  }

  # a clock gate held open by test_mode would pass no rising edge, because the condition on its falling arc turns
  # off the default arc, so the sequential cells are read from a copy without that condition
  set name asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
  set channel [open $platform/lib/NLDM/$name]
  set text [read $channel]
  close $channel
  set mended [regsub -all {(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
  if {!$mended} {
    error "$name has no clock gate arc to mend"
  }
  file mkdir $out/liberty
  set channel [open $out/liberty/$name w]
  puts -nonewline $channel $text
  close $channel
  read_clean read_liberty $out/liberty/$name
}
# the SRAMs have a typical view only, so it serves both corners
foreach macro [setting FLAT_MACROS {fakeram7_2048x39 fakeram_256x64 fakeram7_64x256 fakeram_256x128}] {
  read_clean read_liberty $platform/lib/NLDM/$macro.lib
}

# netlists, linked through the slices
read_clean read_verilog $slice_results/6_final.v
read_clean read_verilog $top_results/6_final.v
read_clean link_design -no_black_boxes src_top
set slices [lmap cell [get_cells -filter "ref_name == src_slice" *] {get_full_name $cell}]
if {![llength $slices]} {
  error "src_top holds no src_slice instance"
}
figure slices [llength $slices]

# parasitics of the top and of each slice copy
read_clean read_spef $top_results/6_final.spef
foreach slice $slices {
  read_clean read_spef -path $slice $slice_results/6_final.spef
}

# constraints, with the tree as built
# the port budgets count from the registers' mean clock arrival, which the SDC reads from the built tree
set ::clock_tree_built 1
set transition_limits {}
rename set_max_transition sdc_max_transition
proc set_max_transition {args} {
  lappend ::transition_limits $args
  uplevel 1 [list sdc_max_transition {*}$args]
}
read_clean read_sdc $sdc_file
set clocks [setting FLAT_CLOCKS {core_clk ring_clk}]
foreach name $clocks {
  if {![llength [get_clocks -quiet $name]]} {
    error "$sdc_file defines no clock $name"
  }
}
foreach clock [all_clocks] {
  set_propagated_clock $clock
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
# the SDC asked for arrivals while it was read, and the timer keeps the reduced nets from then on, so the
# parasitics are read again for the port loads and drivers to reach them. The slices' files must follow the top's,
# because the top's file read alone cuts every net that crosses a slice's pins back to its top half.
read_clean read_spef $top_results/6_final.spef
foreach slice $slices {
  read_clean read_spef -path $slice $slice_results/6_final.spef
}

# nets with no parasitics, and nets that miss the part on one side of a slice's pins
sta::redirect_string_begin
report_parasitic_annotation
set text [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
  error "unexpected annotation report: $text"
}
figure unannotated_drivers $unannotated
figure partially_annotated_drivers $partial 0 [expr {$partial ? "fail" : "pass"}]

# setup at the slow corner, hold at the fast one
set side [dict get {slow max fast min} $corner]
set check [dict get {max setup min hold} $side]
set worst [sta::worst_slack_cmd $side]
if {$worst > 1e-3} {
  error "no constrained $check path"
}
set worst [expr {$worst * 1e12}]
set total [expr {[sta::total_negative_slack_cmd $side] * 1e12}]
set violations [sta::endpoint_violation_count $side]
report_checks -path_delay $side -group_path_count [setting FLAT_PATHS 20] -format end -digits 1
report_checks -path_delay $side -group_path_count [setting FLAT_PATHS 20] -format end -digits 1 > $out/endpoints.rpt
report_checks -path_delay $side -group_path_count 5 -fields {slew cap input_pins fanout} -digits 1 > $out/paths.rpt
check_setup -verbose > $out/check_setup.rpt
set channel [open $out/check_setup.rpt]
set text [read $channel]
close $channel
set unconstrained 0
regexp {There are (\d+) unconstrained endpoints} $text -> unconstrained
figure unconstrained_endpoints $unconstrained
figure ${check}_wns_ps [format %.1f $worst] 0 [expr {$worst < 0 ? "fail" : "pass"}]
figure ${check}_tns_ps [format %.1f $total] 0 [expr {$total < 0 ? "fail" : "pass"}]
figure ${check}_violations $violations 0 [expr {$violations > 0 ? "fail" : "pass"}]

# worst slack of each interface's ports, for the integration notes
set interfaces {
  events_in {from evt_valid evt_data*} events_out {to evt_ready}
  packets_in {from pkt_tvalid pkt_tdata* pkt_tkeep* pkt_tlast pkt_tuser*} packets_out {to pkt_tready}
  alerts_out {to alert_valid alert_data*} alerts_in {from alert_ready}
  ring_in {from ring_in_valid ring_in_data*} ring_out {to ring_out_valid ring_out_data*}
  scan_in {from scan_in*} scan_out {to scan_out*}
}
foreach {name ports} $interfaces {
  set direction [lindex $ports 0]
  set objects {}
  foreach pattern [lrange $ports 1 end] {
    set matched [get_ports -quiet $pattern]
    if {![llength $matched]} {
      error "no port matches $pattern"
    }
    lappend objects {*}$matched
  }
  set paths [find_timing_paths -$direction $objects -path_delay $side -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    error "no $check path $direction the $name ports"
  }
  # the property is in the Liberty's unit of time, ps for this kit
  figure ${name}_${check}_ps [format %.1f [get_property [lindex $paths 0] slack]]
}

# slew limits that the SDC sets on clocks, or on the whole design
set slew_limits {}
foreach arguments $transition_limits {
  if {"-data_path" in $arguments && "-clock_path" ni $arguments} {
    continue
  }
  set words [lsearch -all -inline -not -glob $arguments -*]
  lassign $words value objects
  foreach object $objects {
    if {[string match *_p_Clock $object]} {
      set names [list [get_name $object]]
    } elseif {$object eq "src_top" || [string match *_p_Cell $object]} {
      set names $clocks
    } else {
      continue
    }
    foreach name $names {
      if {![dict exists $slew_limits $name] || $value < [dict get $slew_limits $name]} {
        dict set slew_limits $name $value
      }
    }
  }
}

# clock insertion from the port to every register and macro clock pin, and skew at the registers
set max_insertion [setting FLAT_MAX_INSERTION_PS 650]
set max_skew [setting FLAT_MAX_SKEW_PS 120]
set clock_log [open $out/clock_pins.txt w]
foreach name $clocks {
  set head "($name ^)"
  set registers {}
  set sinks {}
  set late_worst {}
  set latch_pins [all_registers -clock_pins -level_sensitive -clock $name]
  foreach pin [all_registers -clock_pins -clock $name] {
    sta::redirect_string_begin
    report_arrival -digits 3 $pin
    set text [sta::redirect_string_end]
    # the rising edge at the port reaches an inverted pin as a fall
    set line [lsearch -inline -glob [split $text \n] "$head*"]
    if {![regexp {r (\S+):(\S+) f (\S+):(\S+)} $line -> rise_early rise_late fall_early fall_late]} {
      error "no arrival of $name at [get_full_name $pin]: $text"
    }
    if {$rise_early ne "---"} {
      lassign [list $rise_early $rise_late] early late
    } elseif {$fall_early ne "---"} {
      lassign [list $fall_early $fall_late] early late
    } else {
      error "no arrival of $name at [get_full_name $pin]: $text"
    }
    # early and late differ by the derates, so the figures take their middle, as sign-off does
    set arrival [expr {($early + $late) / 2}]
    lappend sinks $arrival
    lappend late_worst $late
    if {[get_property [$pin instance] is_memory]} {
      set kind macro
    } elseif {$pin ni $latch_pins} {
      set kind register
      lappend registers $arrival
    } else {
      set kind latch
    }
    puts $clock_log [format "%s %s %s %.1f %s %s" $name $kind [get_full_name $pin] $arrival $early $late]
  }
  if {![llength $registers]} {
    error "$name reaches no register"
  }
  set registers [lsort -real $registers]
  set sinks [lsort -real $sinks]
  set insertion [lindex $sinks end]
  set skew [expr {[lindex $registers end] - [lindex $registers 0]}]
  figure ${name}_registers [llength $registers]
  figure ${name}_clock_pins [llength $sinks]
  figure ${name}_insertion_min_ps [format %.1f [lindex $sinks 0]]
  figure ${name}_insertion_late_ps [format %.1f [tcl::mathfunc::max {*}$late_worst]]
  figure ${name}_insertion_ps [format %.1f $insertion] $max_insertion \
    [expr {$insertion > $max_insertion ? "fail" : "pass"}]
  figure ${name}_skew_ps [format %.1f $skew] $max_skew [expr {$skew > $max_skew ? "fail" : "pass"}]

  # slew at every pin of the tree, from the port down to the clock pins
  set tree {}
  set reached 0
  set front [get_property [get_clocks $name] sources]
  while {[llength $front]} {
    set next {}
    foreach driver $front {
      lappend tree $driver
      set loads [$driver connected_pin_iterator]
      while {[$loads has_next]} {
        set load [$loads next]
        if {[$load is_hierarchical] || [$load is_top_level_port] || [get_property $load direction] ne "input"
            || ![sta::is_clock $load]} {
          continue
        }
        lappend tree $load
        if {[get_property $load is_register_clock] && ![get_property [$load instance] is_clock_gate]} {
          incr reached
          continue
        }
        foreach output [get_pins -of_objects [$load instance] -filter "direction == output"] {
          if {[sta::is_clock $output]} {
            lappend next $output
          }
        }
      }
      $loads finish
    }
    set front $next
  }
  set worst_slew 0
  set over {}
  set limit [expr {[dict exists $slew_limits $name] ? [dict get $slew_limits $name] : "-"}]
  foreach pin $tree {
    set slew [get_property $pin slew_max]
    set worst_slew [expr {max($worst_slew, $slew)}]
    if {$limit ne "-" && $slew > $limit} {
      lappend over [format "%s %.1f" [get_full_name $pin] $slew]
    }
  }
  foreach line $over {
    puts $clock_log "$name slew $line over $limit"
  }
  figure ${name}_tree_pins [llength $tree]
  figure ${name}_tree_clock_pins $reached [llength $sinks] [expr {$reached == [llength $sinks] ? "pass" : "fail"}]
  if {$limit eq "-"} {
    figure ${name}_slew_ps [format %.1f $worst_slew]
  } else {
    figure ${name}_slew_ps [format %.1f $worst_slew] $limit [expr {[llength $over] ? "fail" : "pass"}]
    figure ${name}_slew_violations [llength $over] 0 [expr {[llength $over] ? "fail" : "pass"}]
  }
}
close $clock_log
close $read_log

puts "flat $mode $corner result [expr {$failures ? "fail" : "pass"}]"
exit [expr {$failures ? 1 : 0}]
