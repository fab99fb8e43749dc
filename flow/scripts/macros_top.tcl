# top macros: four slices in two rows toward the southwest, flow table in the west column, alert buffers in the east
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set site_width 0.054
set row_height 0.27

set slices {}
set flow_tables {}
set alert_buffers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set entry [list [$inst getName] $inst]
  switch -- [$master getName] {
    src_slice { lappend slices $entry }
    fakeram7_2048x39 { lappend flow_tables $entry }
    fakeram_256x64 { lappend alert_buffers $entry }
    default { puts "macros: [$inst getName] ([$master getName]) is not placed by this script" }
  }
}
foreach group {slices flow_tables alert_buffers} {
  set $group [lmap entry [lsort -dictionary -index 0 [set $group]] {lindex $entry 1}]
  puts "macros: [llength [set $group]] $group: [lmap inst [set $group] {$inst getName}]"
}
if {[llength $slices] != 4} {
  error "macros: the top needs four slices, found [llength $slices]"
}

# the slices stand a whole number of M7 strap pitches apart, so the top's straps land on every slice at the same
# place and the slice's own drop run holds for all four
set west_column 45.0
set spine 40.5
set strap_pitch $::env(TOP_M7_PITCH)
set least_channel 1.5
set slice_master [[lindex $slices 0] getMaster]
set slice_width [expr {double([$slice_master getWidth]) / $dbu}]
set slice_height [expr {double([$slice_master getHeight]) / $dbu}]
set slice_pitch [expr {ceil(($slice_width + $least_channel) / $strap_pitch) * $strap_pitch}]
set channel [expr {$slice_pitch - $slice_width}]
set west_x [expr {$core_left + round($west_column / $strap_pitch) * $strap_pitch}]
set north_y [expr {$core_bottom + $slice_height + ceil($spine / $row_height) * $row_height}]
puts [format "macros: slices at a pitch of %.3f um, channel %.3f um, spine %.3f um" $slice_pitch $channel [expr {$north_y - $core_bottom - $slice_height}]]
if {$west_x + $slice_pitch + $slice_width > $core_right || $north_y + $slice_height > $core_top} {
  error "macros: the slices do not fit the core of [expr {$core_right - $core_left}] x [expr {$core_top - $core_bottom}] um"
}

# u_slice0 southwest and u_slice3 southeast mirrored, so that their port edges face the spine from below
lassign $slices slice0 slice1 slice2 slice3
place_macro -macro_name [$slice0 getName] -location [list $west_x $core_bottom] -orientation MX
place_macro -macro_name [$slice1 getName] -location [list $west_x $north_y] -orientation R0
place_macro -macro_name [$slice2 getName] -location [list [expr {$west_x + $slice_pitch}] $north_y] -orientation R0
place_macro -macro_name [$slice3 getName] -location [list [expr {$west_x + $slice_pitch}] $core_bottom] -orientation MX

# flow table upright and stacked at the west edge around the middle of the spine, pins facing east
set spine_middle [expr {$core_bottom + $slice_height + $spine / 2}]
set stack_height 0.0
foreach inst $flow_tables {
  set stack_height [expr {$stack_height + double([[$inst getMaster] getHeight]) / $dbu}]
}
set y [expr {min(max($spine_middle - $stack_height / 2, $core_bottom), $core_top - $stack_height)}]
set y [expr {$core_bottom + floor(($y - $core_bottom) / $row_height + 1e-6) * $row_height}]
foreach inst $flow_tables {
  place_macro -macro_name [$inst getName] -location [list $core_left $y] -orientation MY
  set y [expr {$core_bottom + ceil(($y + double([[$inst getMaster] getHeight]) / $dbu - $core_bottom) / $row_height - 1e-6) * $row_height}]
}

# alert buffers in a column at the east edge, pins facing west toward the merger, around the spine as well
set stack_height 0.0
foreach inst $alert_buffers {
  set stack_height [expr {$stack_height + double([[$inst getMaster] getHeight]) / $dbu}]
}
set y [expr {min(max($spine_middle - $stack_height / 2, $core_bottom), $core_top - $stack_height)}]
set y [expr {$core_bottom + floor(($y - $core_bottom) / $row_height + 1e-6) * $row_height}]
foreach inst $alert_buffers {
  set width [expr {double([[$inst getMaster] getWidth]) / $dbu}]
  set x [expr {$core_left + floor(($core_right - $width - $core_left) / $site_width + 1e-6) * $site_width}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
  set y [expr {$core_bottom + ceil(($y + double([[$inst getMaster] getHeight]) / $dbu - $core_bottom) / $row_height - 1e-6) * $row_height}]
}

# the channels between west and east slices are kept for wires, softly, since their short rows hold taps
foreach {west east} [list $slice0 $slice3 $slice1 $slice2] {
  set west_box [$west getBBox]
  set east_box [$east getBBox]
  set blockage [odb::dbBlockage_create $block [$west_box xMax] [$west_box yMin] [$east_box xMin] [$east_box yMax]]
  $blockage setSoft
}
