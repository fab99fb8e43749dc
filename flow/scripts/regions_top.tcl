# global placement holds logic that meets far partners in the same cycle at the place along the spine where its paths
# balance
source [file join [file dirname [info script]] cell_groups.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set south [[$block findInst u_slice0] getBBox]
set north [[$block findInst u_slice1] getBBox]
set ::spine_middle [expr {([$south yMax] + [$north yMin]) / 2}]
set west [expr {[$south xMin] + $dbu}]
set column [$block getCoreArea]
set column [$column xMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_2048x39"} {
    set column [expr {max($column, [[$inst getBBox] xMax] + 2 * $dbu)}]
  }
}
set east [$south xMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    set east [expr {max($east, [[$inst getBBox] xMin] - 2 * $dbu)}]
  }
}

# a square at the spine's middle height, with room for the buffers of repair and never under 5 um a side, whose
# west edge, centre or east edge stands at x
proc spine_region {name members x anchor} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0.0
  foreach inst $members {
    set cells [expr {$cells + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
  }
  set side [expr {max(round(5 * $dbu), round(sqrt(1.2 * $cells / $::env(PLACE_DENSITY))))}]
  set x0 [dict get [list west $x centre [expr {$x - $side / 2}] east [expr {$x - $side}]] $anchor]
  set y0 [expr {$::spine_middle - $side / 2}]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region $x0 $y0 [expr {$x0 + $side}] [expr {$y0 + $side}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  puts [format "regions: %s, %d cells in %.1f um at %.1f %.1f um" $name [llength $members] \
    [expr {double($side) / $dbu}] [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}]]
}

set groups [cell_groups {
  alert_march {^u_registers\.u_alert_bist\.(address|element|phase|busy|done)}
  alert_check {^u_registers\.u_alert_bist\.check_}
  alert_fail {^u_registers\.u_alert_bist\.fail}
  tickets {^u_ticket_queue\.}
  writer {^u_writer\.}
}]

# the alert buffers' march engine beside the register block, whose write decode starts it and reads its busy flag in
# the same cycle
spine_region alert_march [dict get $groups alert_march] $west west

# the two registers that time its compare beside the buffers, whose 256 read bits the compare takes; the fail flags
# and their logic stay free, between the compare and the start pulse from the west end, which both reach them in
# the same cycle
spine_region alert_check [dict get $groups alert_check] $east east

# the ticket queue takes a push that follows the flow-table read at the west end and a pop that follows the alert
# buffers' read at the east end, both in the same cycle; they arrive with equal slack at 0.43 of the spine from its
# west end (measured: at 0.45 the push missed by 8 ps and the pop met by 14 ps, at 0.09 the pop missed by 108 ps)
spine_region tickets [dict get $groups tickets] [expr {$west + round(0.43 * ($east - $west))}] centre

# the packet writer in the west column, as the plan has it, beside the flow table whose read decides each beat's
# write and line count; the line releases come to it from registers at the end of the spine
spine_region writer [dict get $groups writer] $column west
