# every slice port on the south edge, clear of the macros there, with core_clk at the middle
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

set excluded {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getBBox] yMin] <= [$core yMin] + $dbu} {
    set left [expr {[[$inst getBBox] xMin] - $dbu}]
    set right [expr {[[$inst getBBox] xMax] + $dbu}]
    if {$left < [$core xMin]} {
      set left [$die xMin]
    }
    if {$right > [$core xMax]} {
      set right [$die xMax]
    }
    lappend excluded -exclude [format "bottom:%.3f-%.3f" [expr {$left / double($dbu)}] [expr {$right / double($dbu)}]]
  }
}
set ::env(PLACE_PINS_ARGS) [concat $excluded -min_distance 2 -min_distance_in_tracks]

set_io_pin_constraint -pin_names {*} -region bottom:*

set m5_offset 0.012
set m5_pitch 0.048
set middle [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set clock_x [expr {$m5_offset + round(($middle - $m5_offset) / $m5_pitch) * $m5_pitch}]
place_pin -pin_name core_clk -layer M5 -location [list $clock_x 0] -pin_size {0.024 0.6} -force_to_die_boundary
