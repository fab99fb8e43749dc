# scan chains by location, once after the placement without pins, for the pin placer to follow, and again after
# global placement, when the flops have moved: the second stitch takes the columns anew and brings the scan pins to
# their ends
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set ::scan_dbu $dbu
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set lockup_master [$db findMaster DLLx1_ASAP7_75t_R]
set chains_of_clock {core_clk {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14} ring_clk {15}}
set restitch [expr {[[$block findBTerm {scan_in[0]}] getFirstPinPlacementStatus] ni {NONE UNPLACED}}]

proc scan_clock_root {net} {
  set start $net
  while {![dict exists $::scan_roots $net]} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      dict set ::scan_roots $net [[lindex $bterms 0] getName]
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      dict set ::scan_roots $net ""
      break
    }
    # through clock gates, buffers and inverters
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        dict set inputs [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    if {[dict exists $inputs CLK]} {
      set net [dict get $inputs CLK]
    } elseif {[dict size $inputs] == 1} {
      set net [lindex [dict values $inputs] 0]
    } else {
      dict set ::scan_roots $net ""
      break
    }
  }
  set root [dict get $::scan_roots $net]
  dict set ::scan_roots $start $root
  return $root
}

proc scan_output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create [$inst getBlock] "[$inst getName]_scan_$pin"]
  }
  return [$iterm getNet]
}

# a net whose last load was cut off leaves its repeaters behind: take them out up to the first other cell
proc scan_prune {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return
      }
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
      return
    }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
  }
}

proc scan_distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc scan_box_centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# one half column, bottom to top or back, with the flops of each clock net kept together in the order of the nets'
# mean heights. Each link between two clock gates meets the skew between their branches on a scan input, whose hold
# check applies in every mode, and sorted by height alone two links in three of the gated netlist crossed gates
proc scan_branch_order {flops direction} {
  set branches {}
  foreach entry $flops {
    dict lappend branches [lindex $entry 3] $entry
  }
  set keyed {}
  dict for {clock_net members} $branches {
    set height 0
    foreach entry $members {
      incr height [lindex $entry 1]
    }
    lappend keyed [list [expr {$height / [llength $members]}] [lsort -integer $direction -index 1 $members]]
  }
  set order {}
  foreach branch [lsort -integer $direction -index 0 $keyed] {
    lappend order {*}[lindex $branch 1]
  }
  return $order
}

proc scan_nearest {entries point} {
  lindex [lsort -integer -index 1 [lmap entry $entries {list $entry [scan_distance $entry $point]}]] 0 0
}

# a free track on the south edge near the flop, clear of the stretches that the pin scripts close and of other pins;
# a probe takes no track
proc scan_pin_slot {flop {probe 0}} {
  set x [lindex $flop 0]
  set track [expr {$::scan_track_offset + round(double($x - $::scan_track_offset) / $::scan_track_pitch) * $::scan_track_pitch}]
  for {set step 0} {$step < 100000} {incr step} {
    foreach candidate [list [expr {$track + $step * $::scan_track_pitch}] [expr {$track - $step * $::scan_track_pitch}]] {
      if {$candidate < $::scan_edge_left || $candidate > $::scan_edge_right} {
        continue
      }
      set free 1
      foreach {left right} $::scan_closed {
        if {$candidate >= $left && $candidate <= $right} {
          set free 0
          break
        }
      }
      foreach taken $::scan_taken {
        if {abs($candidate - $taken) < $::scan_pin_spacing} {
          set free 0
          break
        }
      }
      if {$free} {
        if {!$probe} {
          lappend ::scan_taken $candidate
        }
        return $candidate
      }
    }
  }
  error "scan: no free track on the south edge near [format %.1f [expr {$x / double($::scan_dbu)}]] um"
}

proc scan_move_pin {name x} {
  set box [lindex [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBoxes] 0]
  set width [expr {([$box xMax] - [$box xMin]) / double($::scan_dbu)}]
  set height [expr {([$box yMax] - [$box yMin]) / double($::scan_dbu)}]
  place_pin -pin_name $name -layer [[$box getTechLayer] getName] -location [list [expr {$x / double($::scan_dbu)}] 0] \
    -pin_size [list $width $height] -force_to_die_boundary
  scan_box_centre [[[ord::get_db_block] findBTerm $name] getBBox]
}

# flops by clock
set ::scan_roots {}
set flops_of_clock {}
set unclocked {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set root [scan_clock_root [[$inst findITerm CLK] getNet]]
  if {![dict exists $chains_of_clock $root]} {
    lappend unclocked [$inst getName]
    set root core_clk
  }
  lassign [$inst getLocation] x y
  dict lappend flops_of_clock $root [list $x $y $inst [[$inst findITerm CLK] getNet]]
}
if {[llength $unclocked]} {
  puts "scan: [llength $unclocked] flops reach neither clock port and join the core_clk chains, first [lindex $unclocked 0]"
}

# hardened blocks with scan ports are threaded after the level's own segment, in name order
set blocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst findITerm {scan_in[0]}] ne "NULL"} {
    lappend blocks [list [$inst getName] $inst]
  }
}
set blocks [lmap entry [lsort -dictionary -index 0 $blocks] {lindex $entry 1}]

if {!$restitch} {
  # every chain is cut off from what the netlist tied it to
  for {set chain 0} {$chain < 16} {incr chain} {
    foreach inst $blocks {
      [$inst findITerm "scan_in\[$chain\]"] disconnect
      [$inst findITerm "scan_out\[$chain\]"] disconnect
    }
    set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    foreach iterm [$port_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        $iterm disconnect
        set driving 0
        foreach other [$driver getITerms] {
          if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
            set driving 1
          }
        }
        if {!$driving} {
          odb::dbInst_destroy $driver
        }
      }
    }
  }
} else {
  # the level's own segments come apart with the repeaters that placement put on them; the lockups, the blocks and
  # the port buffers of scan_out stay
  set cut_nets {}
  dict for {clock flops} $flops_of_clock {
    foreach entry $flops {
      set iterm [[lindex $entry 2] findITerm SI]
      if {[$iterm getNet] ne "NULL"} {
        lappend cut_nets [[$iterm getNet] getName]
        $iterm disconnect
      }
    }
  }
  for {set chain 0} {$chain < 16} {incr chain} {
    if {[llength $blocks]} {
      set iterm [[$block findInst "scan_lockup_${chain}_0"] findITerm D]
    } else {
      set driver ""
      foreach other [[[$block findBTerm "scan_out\[$chain\]"] getNet] getITerms] {
        if {[$other isOutputSignal]} {
          set driver [$other getInst]
        }
      }
      if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        error "scan: scan_out\[$chain\] has no port buffer"
      }
      set iterm [$driver findITerm A]
    }
    lappend cut_nets [[$iterm getNet] getName]
    $iterm disconnect
  }
  foreach name [lsort -unique $cut_nets] {
    scan_prune [$block findNet $name]
  }

  # the south edge as the pin scripts leave it open: clear of the macros that stand on it and of channels under
  # 12 um between them, two tracks from every other pin
  set die [$block getDieArea]
  set core [$block getCoreArea]
  foreach grid [$block getTrackGrids] {
    if {[[$grid getTechLayer] getName] eq "M5"} {
      break
    }
  }
  set ::scan_track_offset [lindex [$grid getGridX] 0]
  set ::scan_track_pitch [expr {[lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0]}]
  set ::scan_pin_spacing [expr {2 * $::scan_track_pitch}]
  set ::scan_edge_left [expr {[$die xMin] + $dbu}]
  set ::scan_edge_right [expr {[$die xMax] - $dbu}]
  set spans {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getBBox] yMin] <= [$core yMin] + $dbu} {
      lappend spans [list [expr {[[$inst getBBox] xMin] - $dbu}] [expr {[[$inst getBBox] xMax] + $dbu}]]
    }
  }
  set ::scan_closed {}
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span left right
    if {$left < [$core xMin]} {
      set left [$die xMin]
    }
    if {$right > [$core xMax]} {
      set right [$die xMax]
    }
    if {[llength $::scan_closed] && $left - [lindex $::scan_closed end] < 12 * $dbu} {
      lset ::scan_closed end [expr {max($right, [lindex $::scan_closed end])}]
    } else {
      lappend ::scan_closed $left $right
    }
  }
  set ::scan_taken {}
  foreach bterm [$block getBTerms] {
    if {[regexp {^scan_(in|out)\[} [$bterm getName]] || [$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} {
      continue
    }
    set box [$bterm getBBox]
    if {[$box yMin] <= [$die yMin] + $dbu} {
      lappend ::scan_taken [lindex [scan_box_centre $box] 0]
    }
  }
  if {[llength $blocks] == 0} {
    set moved_pins {scan_in scan_out}
  } else {
    set moved_pins {scan_in}
  }
  for {set chain 0} {$chain < 16} {incr chain} {
    if {"scan_out" ni $moved_pins} {
      lappend ::scan_taken [lindex [scan_box_centre [[$block findBTerm "scan_out\[$chain\]"] getBBox]] 0]
    }
  }
}

dict for {clock chains} $chains_of_clock {
  set flops {}
  if {[dict exists $flops_of_clock $clock]} {
    set flops [lsort -integer -index 0 [dict get $flops_of_clock $clock]]
  }
  set clock_net [[$block findBTerm $clock] getNet]
  set count [llength $chains]
  set total [llength $flops]

  # one column of flops per chain, up its west half and down its east half, so both ends face the south edge
  for {set index 0} {$index < $count} {incr index} {
    set chain [lindex $chains $index]
    set column [lrange $flops [expr {$index * $total / $count}] [expr {($index + 1) * $total / $count - 1}]]
    set half [expr {[llength $column] / 2}]
    # the first stitch only leads the pin placer, so it goes by height alone
    if {$restitch} {
      set order [concat \
        [scan_branch_order [lrange $column 0 [expr {$half - 1}]] -increasing] \
        [scan_branch_order [lrange $column $half end] -decreasing]]
    } else {
      set order [concat \
        [lsort -integer -increasing -index 1 [lrange $column 0 [expr {$half - 1}]]] \
        [lsort -integer -decreasing -index 1 [lrange $column $half end]]]
    }

    # the second stitch sets the pins at the ends of the column, a top's segment running the way that brings its
    # start nearer the south edge's open stretches, since scan_in has a quarter of the period and the first block's
    # lockup a whole one, then starts the chain at the flop nearest scan_in and ends it at the one nearest its way out
    if {$restitch} {
      if {[llength $blocks]} {
        set last_pin [scan_box_centre [[[lindex $blocks 0] findITerm "scan_in\[$chain\]"] getBBox]]
        set costs {}
        foreach start [list [lindex $order 0] [lindex $order end]] {
          lappend costs [scan_distance $start [list [scan_pin_slot $start 1] [$die yMin]]]
        }
        if {[lindex $costs 1] < [lindex $costs 0]} {
          set order [lreverse $order]
        }
      } else {
        set last_pin [scan_move_pin "scan_out\[$chain\]" [scan_pin_slot [lindex $order end]]]
      }
      set first_pin [scan_move_pin "scan_in\[$chain\]" [scan_pin_slot [lindex $order 0]]]
      set start [scan_nearest $order $first_pin]
      set order [lsearch -all -inline -not -exact $order $start]
      set end [scan_nearest $order $last_pin]
      set order [concat [list $start] [lsearch -all -inline -not -exact $order $end] [list $end]]
    }

    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set last_location {}
    foreach entry $order {
      lassign $entry x y inst
      [$inst findITerm SI] connect $net
      set net [scan_output_net $inst QN]
      set last_location [list $x $y]
    }

    if {$restitch} {
      if {[llength $blocks]} {
        [[$block findInst "scan_lockup_${chain}_0"] findITerm D] connect $net
      } else {
        foreach iterm [[[$block findBTerm "scan_out\[$chain\]"] getNet] getITerms] {
          if {[$iterm isOutputSignal]} {
            [[$iterm getInst] findITerm A] connect $net
            [$iterm getInst] setLocation [lindex $last_pin 0] [$core yMin]
          }
        }
      }
      puts [format "scan: chain %d on %s, %d flops, first %.1f um from scan_in, last %.1f um from its way out" \
        $chain $clock [llength $order] [expr {[scan_distance [lindex $order 0] $first_pin] / double($dbu)}] \
        [expr {[scan_distance [lindex $order end] $last_pin] / double($dbu)}]]
      continue
    }

    # a lockup latch ahead of each block holds the bit through the high phase across the partition's skew
    set stage 0
    foreach inst $blocks {
      set lockup [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}_$stage"]
      [$lockup findITerm D] connect $net
      [$lockup findITerm CLK] connect $clock_net
      set pin [$inst findITerm "scan_in\[$chain\]"]
      [$lockup findITerm Q] connect [odb::dbNet_create $block "scan_lockup_${chain}_${stage}_q"]
      $pin connect [[$lockup findITerm Q] getNet]
      set box [$pin getBBox]
      $lockup setLocation [$box xMin] [$box yMin]
      $lockup setPlacementStatus PLACED
      set net [scan_output_net $inst "scan_out\[$chain\]"]
      set last_location [scan_box_centre [[$inst findITerm "scan_out\[$chain\]"] getBBox]]
      incr stage
    }

    # the port's buffer stands at the end of the chain, so the pin placer brings scan_out to it
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect [[$block findBTerm "scan_out\[$chain\]"] getNet]
    $buffer setLocation {*}$last_location
    $buffer setPlacementStatus PLACED
    puts "scan: chain $chain on $clock, [llength $order] flops and [llength $blocks] blocks"
  }
}
