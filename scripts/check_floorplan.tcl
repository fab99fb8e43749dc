# run as openroad -exit -no_init scripts/check_floorplan.tcl with CHECK_LEVEL, CHECK_DEF and CHECK_LEFS (a list file)
set level $::env(CHECK_LEVEL)
set channel [open $::env(CHECK_LEFS)]
foreach lef [read $channel] {
  read_lef $lef
}
close $channel
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failures 0

proc check {ok text} {
  if {$ok} {
    puts "pass: $text"
  } else {
    puts "FAIL: $text"
    incr ::failures
  }
}

proc microns {value} {
  format %.2f [expr {$value / $::dbu}]
}

# outline and utilization
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {[$master getType] ni {CORE_SPACER CORE_ANTENNACELL}} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {100 * ($cell_area + $macro_area) / $core_area}]
check [expr {$utilization >= 62 && $utilization <= 71}] \
  [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2), planned 63%% before repair and at most 71%% placed" \
    $utilization [expr {$cell_area / $dbu / $dbu}] [expr {$macro_area / $dbu / $dbu}]]

# spare cells: clusters within reach of every cell, inputs held by tie cells, flops on the core clock
set spare_area 0.0
set spare_cells 0
set clusters {}
set spare_flops {}
set untied {}
foreach inst [$block getInsts] {
  if {![regexp {^(spare_[0-9]+_[0-9]+)_} [$inst getName] -> cluster]} {
    continue
  }
  set master [$inst getMaster]
  set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight]}]
  incr spare_cells
  set box [$inst getBBox]
  dict lappend clusters $cluster [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {[string match SDF* [$master getName]]} {
    lappend spare_flops $inst
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set tied 0
    if {[$iterm getNet] ne "NULL"} {
      foreach driver [[$iterm getNet] getITerms] {
        if {[$driver isOutputSignal] && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
          set tied 1
        }
      }
    }
    if {!$tied} {
      lappend untied "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
set centres {}
dict for {cluster points} $clusters {
  set x 0
  set y 0
  foreach point $points {
    incr x [lindex $point 0]
    incr y [lindex $point 1]
  }
  lappend centres [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}
check [expr {[dict size $clusters] > 0 && [llength $untied] == 0}] \
  [format "%d spare cells in %d clusters, %.0f um2, every input of a spare gate on a tie cell%s" $spare_cells \
    [dict size $clusters] [expr {$spare_area / $dbu / $dbu}] [expr {[llength $untied] ? ", except [lrange $untied 0 4]" : ""}]]
puts [format "utilization %.1f%% without the spare cells, %.1f%% with them" \
  [expr {$utilization - 100 * $spare_area / $core_area}] $utilization]
set core_clock [[$block findBTerm core_clk] getNet]
set off_chain {}
foreach inst $spare_flops {
  if {[[$inst findITerm SI] getNet] eq "NULL" || [[$inst findITerm CLK] getNet] ne $core_clock} {
    lappend off_chain [$inst getName]
  }
}
check [expr {[llength $spare_flops] > 0 && [llength $off_chain] == 0}] \
  "[llength $spare_flops] spare flops on core_clk with a scan input[expr {[llength $off_chain] ? ", except $off_chain" : ""}]"

# a spare gate of x1 size drives 45 um of M2 or M3 about 50 ps slower at SS than a short wire, about one gate more
set spare_reach [expr {[expr {[info exists ::env(CHECK_SPARE_REACH)] ? $::env(CHECK_SPARE_REACH) : 45.0}] * $dbu}]
set farthest_cell 0.0
set farthest_name ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [string match spare_* [$inst getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set nearest ""
  foreach centre $centres {
    set distance [expr {hypot([lindex $centre 0] - $x, [lindex $centre 1] - $y)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  if {$nearest ne "" && $nearest > $farthest_cell} {
    set farthest_cell $nearest
    set farthest_name [$inst getName]
  }
}
check [expr {[llength $centres] > 0 && $farthest_cell <= $spare_reach}] \
  [format "every placed cell within %.1f um of a spare cluster (%s), %.0f at most" [expr {$farthest_cell / $dbu}] \
    $farthest_name [expr {$spare_reach / $dbu}]]

set aspect [expr {double([$core dx]) / [$core dy]}]
check [expr {abs($aspect - 2) < 0.05}] "core [microns [$core dx]] x [microns [$core dy]] um, aspect [format %.3f $aspect] (2:1)"

# macros
set orientations {}
foreach inst $macros {
  dict set orientations [$inst getName] [$inst getOrient]
}
if {$level eq "src_slice"} {
  set wrong [dict filter $orientations script {name orientation} {expr {$orientation ni {R0 MY}}}]
  check [expr {[dict size $wrong] == 0}] "[llength $macros] macros R0 or MY [expr {[dict size $wrong] ? "except $wrong" : ""}]"
  set candidates {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
      lappend candidates [list [[$inst getBBox] xMin] [$inst getOrient]]
    }
  }
  set pattern [lmap entry [lsort -integer -index 0 $candidates] {lindex $entry 1}]
  check [expr {[llength $pattern] == 8 && [lsort -unique [lmap {west east} $pattern {list $west $east}]] eq {{MY R0}}}] \
    "candidate lists west to east in MY and R0 pairs: $pattern"

  # lane tiles: each lane's registers under its own list, between the middle of the channel its pins face and the
  # far edge of the list, the outer lists reaching the core edge, with 2 um for legalization at the tile's edges
  set lists {}
  foreach inst $macros {
    if {[regexp {^g_lane\\\[([0-9]+)\\\]\.} [$inst getName] -> lane]} {
      lappend lists [list [[$inst getBBox] xMin] $lane [$inst getBBox]]
    }
  }
  set lists [lsort -integer -index 0 $lists]
  set spans {}
  foreach {west east} $lists {
    set middle [expr {([[lindex $west 2] xMax] + [[lindex $east 2] xMin]) / 2}]
    set left [expr {$west eq [lindex $lists 0] ? [$core xMin] : [[lindex $west 2] xMin]}]
    set right [expr {$east eq [lindex $lists end] ? [$core xMax] : [[lindex $east 2] xMax]}]
    dict set spans [lindex $west 1] [list $left $middle [[lindex $west 2] yMax]]
    dict set spans [lindex $east 1] [list $middle $right [[lindex $east 2] yMax]]
  }
  set inside {}
  set total {}
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] && [regexp {^g_lane\\\[([0-9]+)\\\]\.} [$inst getName] -> lane]} {
      lassign [dict get $spans $lane] left right top
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      dict incr total $lane
      if {$x >= $left - 2 * $dbu && $x <= $right + 2 * $dbu && [$box yMax] <= $top} {
        dict incr inside $lane
      }
    }
  }
  set worst 1.0
  dict for {lane count} $total {
    set share [expr {([dict exists $inside $lane] ? [dict get $inside $lane] : 0) / double($count)}]
    set worst [expr {min($worst, $share)}]
  }
  check [expr {[dict size $total] == 8 && $worst >= 0.95}] \
    [format "lane registers in their own tiles, at least %.1f%% in every lane (95%% wanted)" [expr {100 * $worst}]]
} else {
  set planned {u_slice0 MX u_slice1 R0 u_slice2 R0 u_slice3 MX}
  dict for {name orientation} $planned {
    set found [expr {[dict exists $orientations $name] ? [dict get $orientations $name] : "missing"}]
    check [expr {$found eq $orientation}] "$name $found, planned $orientation"
  }
  set wrong [dict filter $orientations script {name orientation} {expr {![string match u_slice* $name] && $orientation ni {R0 MY}}}]
  check [expr {[dict size $wrong] == 0}] "SRAMs R0 or MY [expr {[dict size $wrong] ? "except $wrong" : ""}]"

  # slices in two rows toward the southwest, with narrow channels between west and east
  set boxes {}
  foreach name {u_slice0 u_slice1 u_slice2 u_slice3} {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      dict set boxes $name [$inst getBBox]
    }
  }
  if {[dict size $boxes] == 4} {
    foreach {west east} {u_slice0 u_slice3 u_slice1 u_slice2} {
      set gap [expr {[[dict get $boxes $east] xMin] - [[dict get $boxes $west] xMax]}]
      check [expr {$gap >= 0 && $gap <= 12 * $dbu}] "channel between $west and $east [microns $gap] um, at most 12"
    }
    set spine [expr {[[dict get $boxes u_slice1] yMin] - [[dict get $boxes u_slice0] yMax]}]
    check [expr {$spine >= 30 * $dbu && $spine <= 50 * $dbu}] "spine [microns $spine] um high, planned about 40"
    check [expr {[[dict get $boxes u_slice0] xMax] < [[dict get $boxes u_slice3] xMin] && \
      [[dict get $boxes u_slice0] yMax] < [[dict get $boxes u_slice1] yMin]}] "u_slice0 southwest of u_slice1 and u_slice3"
  }
}

# pins: side of the die and layer
set die [$block getDieArea]
set sides {}
set top_layer_number [expr {$level eq "src_slice" ? 6 : 7}]
set high_pins {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distances [list \
    left [expr {$x - [$die xMin]}] right [expr {[$die xMax] - $x}] \
    bottom [expr {$y - [$die yMin]}] top [expr {[$die yMax] - $y}]]
  set side [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
  dict set sides [$bterm getName] [list $side $x $y]
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      if {[[$shape getTechLayer] getRoutingLevel] > $top_layer_number} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
check [expr {[llength $high_pins] == 0}] "signal pins at or below M$top_layer_number [lrange $high_pins 0 4]"

if {$level eq "src_slice"} {
  set planned_sides {* bottom}
} else {
  set planned_sides {evt_* left pkt_* left alert_* right ring_* bottom scan_* bottom test_mode bottom *rst_n bottom}
}
set misplaced {}
dict for {name place} $sides {
  foreach {pattern side} $planned_sides {
    if {[string match $pattern $name]} {
      if {[lindex $place 0] ne $side} {
        lappend misplaced "$name [lindex $place 0]"
      }
      break
    }
  }
}
check [expr {[llength $misplaced] == 0}] "pins on their planned sides [lrange $misplaced 0 4]"

# pins that the scan stitch moves must not land on others
set shapes {}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      lappend shapes [list [$bterm getName] [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
}
set overlaps {}
set shapes [lsort -integer -index 2 $shapes]
for {set a 0} {$a < [llength $shapes]} {incr a} {
  lassign [lindex $shapes $a] name layer x0 y0 x1 y1
  for {set b [expr {$a + 1}]} {$b < [llength $shapes]} {incr b} {
    lassign [lindex $shapes $b] other other_layer u0 v0 u1 v1
    if {$u0 >= $x1} {
      break
    }
    if {$layer eq $other_layer && $name ne $other && $v0 < $y1 && $v1 > $y0} {
      lappend overlaps "$name/$other"
    }
  }
}
check [expr {[llength $overlaps] == 0}] "no two pins overlap [lrange $overlaps 0 4]"

if {[dict exists $sides core_clk]} {
  lassign [dict get $sides core_clk] side x y
  if {$level eq "src_slice"} {
    set offset [expr {abs($x - ([$die xMin] + [$die xMax]) / 2.0) / [$die dx]}]
    check [expr {$side eq "bottom" && $offset < 0.02}] "core_clk on the bottom edge, [format %.1f [expr {100 * $offset}]]% of the width from its middle"
  } else {
    set corner [expr {max($x - [$die xMin], $y - [$die yMin]) / double([$die dy])}]
    check [expr {$side in {bottom left} && $corner < 0.2}] "core_clk at the southwest corner, within [format %.0f [expr {100 * $corner}]]% of the height"
  }
}

# supply: the slice's pins on M6, the top's grid up to M9
set supply_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia]} {
        dict set supply_layers [[$shape getTechLayer] getName] 1
      }
    }
  }
}
set supply_top [lindex [lsort -dictionary [dict keys $supply_layers]] end]
set planned_supply [expr {$level eq "src_slice" ? "M6" : "M9"}]
check [expr {$supply_top eq $planned_supply}] "supply grid on [lsort -dictionary [dict keys $supply_layers]], top $planned_supply"

# scan: follow each chain from scan_in to scan_out through buffers, lockup latches and blocks
proc scan_next {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]] && [$bterm getIoType] eq "OUTPUT"} {
      lappend found [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDF* $master] && $pin eq "SI"} {
      lappend found [list flop $inst QN]
    } elseif {[string match DLL* $master] && $pin eq "D"} {
      lappend found [list lockup $inst Q]
    } elseif {[[$inst getMaster] isBlock] && [regexp {^scan_in\[([0-9]+)\]$} $pin -> bit]} {
      lappend found [list block $inst "scan_out\[$bit\]"]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      foreach other [$inst getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
          lappend found {*}[scan_next [$other getNet]]
        }
      }
    }
  }
  return $found
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set complete 0
set chained 0
set lengths {}
set first_hops {}
for {set chain 0} {$chain < 16} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  set flops 0
  set result "broken at scan_in\[$chain\]"
  while {$net ne "NULL" && $flops <= $scan_flops} {
    set next [scan_next $net]
    if {[llength $next] != 1} {
      set result "[llength $next] successors after $flops flops"
      break
    }
    lassign [lindex $next 0] kind inst pin
    if {$kind eq "port"} {
      set result [expr {$inst eq "scan_out\[$chain\]" ? "complete" : "ends at $inst"}]
      break
    }
    if {$kind eq "flop"} {
      incr flops
      if {$flops == 1} {
        set box [$bterm getBBox]
        lassign [$inst getLocation] x y
        lappend first_hops [expr {(abs($x - ([$box xMin] + [$box xMax]) / 2) + abs($y - ([$box yMin] + [$box yMax]) / 2)) / $dbu}]
      }
    }
    set net [[$inst findITerm $pin] getNet]
  }
  if {$result eq "complete"} {
    incr complete
  } else {
    puts "  chain $chain: $result"
  }
  incr chained $flops
  lappend lengths $flops
}
check [expr {$complete == 16}] "$complete of 16 scan chains run from scan_in to scan_out, flops per chain: $lengths"
check [expr {$chained == $scan_flops}] "$chained of $scan_flops scan flops on a chain"
set core_lengths [lrange $lengths 0 14]
set shortest [tcl::mathfunc::min {*}$core_lengths]
set longest [tcl::mathfunc::max {*}$core_lengths]
check [expr {$longest - $shortest <= 1 + $longest / 20}] "core_clk chains balanced, $shortest to $longest flops"

# scan_in arrives at a quarter of the period, which leaves about 640 ps after uncertainty and setup; 600 um of wire
# take about 200 ps with repeaters of the right size (320 to 335 ps/mm in run 004) and 390 ps at twice that. At the top
# the slices close most of the south edge, so a chain whose column runs through the north band starts over 400 um from
# the nearest open stretch
set farthest [tcl::mathfunc::max 0 {*}$first_hops]
check [expr {$farthest <= 600}] [format "first flop of every chain within %.0f um of its scan_in pin, 600 at most" $farthest]

if {$failures} {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: all passed"
