# top ports: events and packets west, alerts east, ring, scan and resets south, core_clk at the southwest corner
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# south pins only in the west and east columns, clear of the slices and their channel
set left [$core xMax]
set right [$core xMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "src_slice" && [[$inst getBBox] yMin] <= [$core yMin] + $dbu} {
    set left [expr {min($left, [[$inst getBBox] xMin] - $dbu)}]
    set right [expr {max($right, [[$inst getBBox] xMax] + $dbu)}]
  }
}
set excluded [format "bottom:%.3f-%.3f" [expr {$left / double($dbu)}] [expr {$right / double($dbu)}]]
set ::env(PLACE_PINS_ARGS) [list -exclude $excluded -min_distance 2 -min_distance_in_tracks]

set_io_pin_constraint -pin_names {evt_* pkt_*} -region left:*
set_io_pin_constraint -pin_names {alert_*} -region right:*
set_io_pin_constraint -pin_names {ring_* scan_* test_mode ring_rst_n} -region bottom:*

# the raw core reset stays in the west column: the reset synchronizers and both ready outputs that it clears are
# there, and left free the pin placer put it at either end from run to run
set_io_pin_constraint -pin_names {core_rst_n} -region [format "bottom:0-%.3f" [expr {$left / double($dbu)}]]

# the clock enters east of the flow table, where its trunk starts north through the west column
set flow_table_right [$core xMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_2048x39"} {
    set flow_table_right [expr {max($flow_table_right, [[$inst getBBox] xMax])}]
  }
}
set m5_offset 0.012
set m5_pitch 0.048
set clock_x [expr {$flow_table_right / double($dbu) + 4.0}]
set clock_x [expr {$m5_offset + round(($clock_x - $m5_offset) / $m5_pitch) * $m5_pitch}]
place_pin -pin_name core_clk -layer M5 -location [list $clock_x 0] -pin_size {0.024 0.6} -force_to_die_boundary
