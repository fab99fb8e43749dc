# lane tiles: global placement holds each lane's cells in a region below its own candidate list, and the drivers of
# the list's inputs in its half of the channel that the list's pins face, so the list's wires stay short
source [file join [file dirname [info script]] cell_groups.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [expr {round(0.27 * $dbu)}]
set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]

# a fifth more room is kept for the buffers of repair
set repair_room 1.2

set lists {}
set obstacles {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  lappend obstacles [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
    [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
  if {[$master getName] eq "fakeram7_64x256" && [regexp {^g_lane\\\[([0-9]+)\\\]\.} [$inst getName] -> lane]} {
    lappend lists [list [$box xMin] $lane $inst]
  }
}
set lists [lsort -integer -index 0 $lists]

set patterns {}
foreach entry $lists {
  lappend patterns [lindex $entry 1] [format {^g_lane\\\[%d\\\]\.} [lindex $entry 1]]
}
set members [cell_groups $patterns]

# free area of a box, less the macros and their row halos
proc lane_free_boxes {box obstacles} {
  lassign $box x0 y0 x1 y1
  set edges [list $x0 $x1]
  foreach obstacle $obstacles {
    lassign $obstacle left bottom right top
    if {$right > $x0 && $left < $x1 && $top > $y0 && $bottom < $y1} {
      lappend edges [expr {max($left, $x0)}] [expr {min($right, $x1)}]
    }
  }
  set edges [lsort -integer -unique $edges]
  set boxes {}
  foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
    set floor $y0
    set blocked 0
    foreach obstacle $obstacles {
      lassign $obstacle o_left o_bottom o_right o_top
      if {$o_right > $left && $o_left < $right && $o_top > $y0 && $o_bottom < $y1} {
        if {$o_top >= $y1} {
          set blocked 1
        }
        set floor [expr {max($floor, $o_top)}]
      }
    }
    if {!$blocked && $floor < $y1} {
      lappend boxes [list $left $floor $right $y1]
    }
  }
  return $boxes
}

proc lane_area {boxes} {
  set area 0.0
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set area [expr {$area + double($x1 - $x0) * ($y1 - $y0)}]
  }
  return $area
}

foreach {west east} $lists {
  set middle [expr {([[[lindex $west 2] getBBox] xMax] + [[[lindex $east 2] getBBox] xMin]) / 2}]
  foreach entry [list $west $east] side {west east} {
    lassign $entry x lane inst
    set list_box [$inst getBBox]
    if {$side eq "west"} {
      set x0 [expr {$x == [lindex $lists 0 0] ? [$core xMin] : [$list_box xMin]}]
      set x1 $middle
      set channel [list [$list_box xMax] [$list_box yMin] $middle [$list_box yMax]]
    } else {
      set x0 $middle
      set x1 [expr {$x == [lindex $lists end 0] ? [$core xMax] : [$list_box xMax]}]
      set channel [list $middle [$list_box yMin] [$list_box xMin] [$list_box yMax]]
    }
    # the channel is kept for the drivers of the list's inputs. Open to the whole lane, it took whichever block was
    # tied least to the tile (the field FIFO in the gated netlist), and the list's read bits then ran down past it
    set lane_cells {}
    foreach member [dict get $members $lane] {
      dict set lane_cells $member 1
    }
    set drivers {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net getITermCount] > 16} {
        continue
      }
      foreach other [$net getITerms] {
        if {[$other isOutputSignal] && [dict exists $lane_cells [$other getInst]]} {
          dict set drivers [$other getInst] 1
        }
      }
    }
    set tile_cells {}
    foreach member [dict get $members $lane] {
      if {![dict exists $drivers $member]} {
        lappend tile_cells $member
      }
    }

    set cells 0.0
    foreach member $tile_cells {
      set master [$member getMaster]
      set cells [expr {$cells + double([$master getWidth]) * [$master getHeight]}]
    }
    set target [expr {$repair_room * $cells / $::env(PLACE_DENSITY)}]

    # the tile grows down from the list, a row at a time, until it and the channel hold the lane
    set top [expr {[$list_box yMin] - $halo_y}]
    set bottom $top
    set boxes {}
    while {[lane_area $boxes] + [lane_area [lane_free_boxes $channel $obstacles]] < $target && $bottom > [$core yMin]} {
      set bottom [expr {max([$core yMin], $bottom - $row_height)}]
      set boxes [lane_free_boxes [list $x0 $bottom $x1 $top] $obstacles]
    }

    foreach name [list "lane_$lane" "lane_${lane}_list"] region_boxes [list $boxes [lane_free_boxes $channel $obstacles]] \
      region_cells [list $tile_cells [dict keys $drivers]] {
      set region [odb::dbRegion_create $block $name]
      foreach box $region_boxes {
        odb::dbBox_create $region {*}$box
      }
      set group [odb::dbGroup_create $region $name]
      foreach member $region_cells {
        $group addInst $member
      }
    }
    puts [format "lanes: lane %d, %d cells in %d boxes of %.0f um2, from %.1f to %.1f um, %d drivers of the list beside it" \
      $lane [llength $tile_cells] [llength $boxes] [expr {[lane_area $boxes] / $dbu / $dbu}] \
      [expr {double($bottom) / $dbu}] [expr {double([$list_box yMax]) / $dbu}] [dict size $drivers]]
  }
}
