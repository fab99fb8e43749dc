# spare cells for changes in metal only: one cluster at each point of a square grid over the standard-cell rows, fixed
# before global placement so that the placer works around them
# hooks are sourced inside a procedure, and the procedures below share these
global spare_rows spare_obstacles spare_row_height spare_span spare_site_width spare_spans
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set pitch [expr {round($::env(SPARE_PITCH) * $dbu)}]
set core [$block getCoreArea]

# the channels between slices (soft blockages) keep no rows: a cell there would lie beyond the reach of every cluster,
# and a hard blockage would sit over the end caps that the floorplan put on the channels' short rows
set channel_rows 0
set channel_cells 0
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    continue
  }
  set channel [$blockage getBBox]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] >= [$channel xMin] && [$box xMax] <= [$channel xMax] && [$box yMin] >= [$channel yMin] &&
        [$box yMax] <= [$channel yMax]} {
      odb::dbRow_destroy $row
      incr channel_rows
    }
  }
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {![[$inst getMaster] isBlock] && [$box xMin] >= [$channel xMin] && [$box xMax] <= [$channel xMax] &&
        [$box yMin] >= [$channel yMin] && [$box yMax] <= [$channel yMax]} {
      odb::dbInst_destroy $inst
      incr channel_cells
    }
  }
}
puts "spare cells: $channel_rows rows and their $channel_cells end caps and taps taken out of the channels between slices"

# the cluster, by kind, in the order in which it is laid out: the flops and the wide cells in the lower row
set spare_mix {
  flop   SDFHx1_ASAP7_75t_R 2
  xor    XOR2x1_ASAP7_75t_R 2
  and4   AND4x1_ASAP7_75t_R 2
  and3   AND3x1_ASAP7_75t_R 1
  and2   AND2x2_ASAP7_75t_R 1
  nand3  NAND3x1_ASAP7_75t_R 1
  nand2  NAND2x1_ASAP7_75t_R 2
  nor3   NOR3x1_ASAP7_75t_R 1
  nor2   NOR2x1_ASAP7_75t_R 2
  or3    OR3x1_ASAP7_75t_R 1
  or2    OR2x2_ASAP7_75t_R 2
  aoi21  AOI21x1_ASAP7_75t_R 1
  oai21  OAI21x1_ASAP7_75t_R 1
  aoi22  AOI22x1_ASAP7_75t_R 1
  oai22  OAI22x1_ASAP7_75t_R 1
  ao22   AO22x1_ASAP7_75t_R 1
  inv    INVx1_ASAP7_75t_R 2
  buf    BUFx4f_ASAP7_75t_R 1
  tiehi  TIEHIx1_ASAP7_75t_R 1
}
set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]

set cells {}
set width 0
foreach {kind master_name count} $spare_mix {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "spare cells: no master $master_name"
  }
  for {set index 0} {$index < $count} {incr index} {
    lappend cells [list "${kind}_$index" $master]
    incr width [$master getWidth]
  }
}

# two rows a cluster, each with a tie cell at its west end that holds the row's spare inputs low
set rows_of_cells [list [list [list tielo_0 $tie_master]] [list [list tielo_1 $tie_master]]]
set filled 0
foreach cell $cells {
  set row [expr {2 * $filled + [[lindex $cell 1] getWidth] <= $width ? 0 : 1}]
  lset rows_of_cells $row [concat [lindex $rows_of_cells $row] [list $cell]]
  incr filled [[lindex $cell 1] getWidth]
}
set spare_span 0
foreach row {0 1} {
  set total 0
  foreach cell [lindex $rows_of_cells $row] {
    incr total [[lindex $cell 1] getWidth]
  }
  set spare_span [expr {max($spare_span, $total)}]
}

# rows by height, each with the spans that macros, taps and blockages leave free
set spare_site_width 0
set spare_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set spare_site_width [[$row getSite] getWidth]
  dict lappend spare_rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [$row getOrigin]]
}
set spare_obstacles {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    continue
  }
  set box [$inst getBBox]
  lappend spare_obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend spare_obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set spare_row_height [[lindex [$block getRows] 0] getBBox]
set spare_row_height [expr {[$spare_row_height yMax] - [$spare_row_height yMin]}]

# free spans of each row, once
set row_cuts {}
set first_row [lindex [lsort -integer [dict keys $spare_rows]] 0]
foreach obstacle $spare_obstacles {
  lassign $obstacle x0 y0 x1 y1
  set row_y [expr {$first_row + max(0, ($y0 - $first_row) / $spare_row_height) * $spare_row_height}]
  for {} {$row_y < $y1} {incr row_y $spare_row_height} {
    if {$row_y + $spare_row_height > $y0 && [dict exists $spare_rows $row_y]} {
      dict lappend row_cuts $row_y [list $x0 $x1]
    }
  }
}
set spare_spans {}
dict for {row_y row_list} $spare_rows {
  set spans {}
  foreach row $row_list {
    lassign $row left right
    set cuts {}
    if {[dict exists $row_cuts $row_y]} {
      set cuts [dict get $row_cuts $row_y]
    }
    set start $left
    foreach cut [lsort -integer -index 0 $cuts] {
      lassign $cut x0 x1
      if {$x1 <= $left || $x0 >= $right} {
        continue
      }
      if {$x0 > $start} {
        lappend spans [list $start $x0]
      }
      set start [expr {max($start, $x1)}]
    }
    if {$start < $right} {
      lappend spans [list $start $right]
    }
  }
  dict set spare_spans $row_y $spans
}

proc spare_free_spans {y} {
  global spare_spans
  if {![dict exists $spare_spans $y]} {
    return {}
  }
  return [dict get $spare_spans $y]
}

# the nearest place to a grid point where both rows of a cluster fit, one above the other
proc spare_place_near {x y} {
  global spare_rows spare_obstacles spare_row_height spare_span spare_site_width
  set best {}
  foreach row_y [dict keys $spare_rows] {
    set row_distance [expr {abs($row_y + $spare_row_height - $y)}]
    if {$best ne "" && $row_distance >= [lindex $best 0]} {
      continue
    }
    set upper [expr {$row_y + $spare_row_height}]
    foreach low [spare_free_spans $row_y] {
      foreach high [spare_free_spans $upper] {
        set left [expr {max([lindex $low 0], [lindex $high 0])}]
        set right [expr {min([lindex $low 1], [lindex $high 1])}]
        if {$right - $left < $spare_span} {
          continue
        }
        set origin [lindex [lindex [dict get $spare_rows $row_y] 0] 3]
        set start [expr {min(max($x - $spare_span / 2, $left), $right - $spare_span)}]
        set start [expr {[lindex $origin 0] + int(ceil(double($start - [lindex $origin 0]) / $spare_site_width)) * $spare_site_width}]
        if {$start + $spare_span > $right} {
          set start [expr {$start - $spare_site_width}]
        }
        if {$start < $left} {
          continue
        }
        set distance [expr {abs($start + $spare_span / 2 - $x) + $row_distance}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $start $row_y]
        }
      }
    }
  }
  return $best
}

# grid points deep inside a macro are dropped; one beside a macro is moved to the nearest rows
set scan_enable [[$block findBTerm scan_en] getNet]
set clock [[$block findBTerm core_clk] getNet]
set vdd [$block findNet VDD]
set vss [$block findNet VSS]
set placed {}
set columns [expr {([$core xMax] - [$core xMin]) / $pitch}]
set lines [expr {([$core yMax] - [$core yMin]) / $pitch}]
for {set line 0} {$line <= $lines} {incr line} {
  for {set column 0} {$column <= $columns} {incr column} {
    set x [expr {[$core xMin] + $pitch / 2 + $column * $pitch}]
    set y [expr {[$core yMin] + $pitch / 2 + $line * $pitch}]
    if {$x > [$core xMax] || $y > [$core yMax]} {
      continue
    }
    set spot [spare_place_near $x $y]
    if {$spot eq "" || [lindex $spot 0] > $pitch / 2} {
      continue
    }
    lassign $spot distance start row_y
    set crowded 0
    foreach other $placed {
      if {abs([lindex $other 0] - $start) + abs([lindex $other 1] - $row_y) < $pitch / 2} {
        set crowded 1
      }
    }
    if {$crowded} {
      continue
    }
    lappend placed [list $start $row_y]

    set prefix [format "spare_%02d_%02d" $column $line]
    foreach row {0 1} {
      set row_y_here [expr {$row_y + $row * $spare_row_height}]
      set orient [lindex [lindex [dict get $spare_rows $row_y_here] 0] 2]
      set tie_net [odb::dbNet_create $block "${prefix}_low$row"]
      set cell_x $start
      foreach cell [lindex $rows_of_cells $row] {
        lassign $cell name master
        set inst [odb::dbInst_create $block $master "${prefix}_$name"]
        $inst setOrient $orient
        $inst setLocation $cell_x $row_y_here
        $inst setPlacementStatus FIRM
        incr cell_x [$master getWidth]
        foreach iterm [$inst getITerms] {
          set pin [[$iterm getMTerm] getName]
          switch -- [$iterm getSigType] {
            POWER { $iterm connect $vdd }
            GROUND { $iterm connect $vss }
            default {
              if {[$iterm isOutputSignal]} {
                if {[string match tielo_* $name]} {
                  $iterm connect $tie_net
                }
              } elseif {$pin eq "CLK"} {
                $iterm connect $clock
              } elseif {$pin eq "SE"} {
                $iterm connect $scan_enable
              } elseif {$pin ne "SI"} {
                $iterm connect $tie_net
              }
            }
          }
        }
        # the flops stay free for the clock tree, which builds no branch to a register it may not touch
        if {![string match flop* $name]} {
          $inst setDoNotTouch 1
        }
      }
      $tie_net setDoNotTouch 1
    }
  }
}

# the obstacles move the clusters off the grid, so the farthest cell site from any cluster is measured here and again
# by the floorplan check
set farthest 0
foreach row_y [lrange [lsort -integer [dict keys $spare_rows]] 0 end] {
  if {($row_y / $spare_row_height) % 16} {
    continue
  }
  foreach span_free [spare_free_spans $row_y] {
    for {set x [lindex $span_free 0]} {$x < [lindex $span_free 1]} {incr x [expr {4 * $dbu}]} {
      set nearest {}
      foreach cluster $placed {
        set distance [expr {hypot([lindex $cluster 0] + $spare_span / 2 - $x, [lindex $cluster 1] + $spare_row_height - $row_y)}]
        if {$nearest eq "" || $distance < $nearest} {
          set nearest $distance
        }
      }
      if {$nearest > $farthest} {
        set farthest $nearest
        set farthest_at [format "%.0f %.0f um" [expr {double($x) / $dbu}] [expr {double($row_y) / $dbu}]]
      }
    }
  }
}
if {![info exists farthest_at]} {
  set farthest_at none
}
puts [format "spare cells: %d clusters of %d cells on a %.1f um grid, %.1f um2 each; farthest cell site %.1f um from a cluster, at %s" \
  [llength $placed] [expr {[llength $cells] + 2}] [expr {double($pitch) / $dbu}] \
  [expr {double($width + 2 * [$tie_master getWidth]) * $spare_row_height / $dbu / $dbu}] [expr {$farthest / $dbu}] $farthest_at]

