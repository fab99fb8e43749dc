# die and core from the netlist's area at the planned utilization
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

set site_width 0
set row_height 0
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    set site_width [expr {double([$site getWidth]) / $dbu}]
    set row_height [expr {double([$site getHeight]) / $dbu}]
    break
  }
}

# flops are counted at the size of the scan twin that replaces them after the floorplan
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regsub {^DFFHQN(x[0-9]+_ASAP7_75t_.*)$} [$master getName] {SDFH\1} scan_name]} {
    set master [$db findMaster $scan_name]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set utilization [expr {$::env(FLOORPLAN_UTILIZATION) / 100.0}]
set aspect $::env(FLOORPLAN_ASPECT)
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_height [expr {sqrt($core_area / $aspect)}]
set core_width [expr {$aspect * $core_height}]

# whole columns of eight sites and an even number of rows, so that a mirrored copy keeps its rails and tracks
set column [expr {8 * $site_width}]
set core_width [expr {ceil($core_width / $column - 1e-6) * $column}]
set core_height [expr {ceil($core_height / (2 * $row_height) - 1e-6) * 2 * $row_height}]

set margin_x [expr {round($::env(FLOORPLAN_MARGIN) / $site_width) * $site_width}]
set margin_y [expr {round($::env(FLOORPLAN_MARGIN) / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

puts [format "outline: cells %.1f um2, macros %.1f um2, at %.0f%% a core of %.3f x %.3f um (die %.3f x %.3f)" \
  $cell_area $macro_area $::env(FLOORPLAN_UTILIZATION) $core_width $core_height $die_width $die_height]
