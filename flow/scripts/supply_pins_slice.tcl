# the slice's supply pins are the places where the top's M7 straps land on its M6 straps, so that the slice's own
# drop run is fed only there and the top draws the slice's current over the whole slice
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set m6 [$tech findLayer M6]
set pitch $::env(TOP_M7_PITCH)
set half_width [expr {$::env(TOP_M7_WIDTH) / 2}]
set die [$block getDieArea]

foreach {name first} [list VSS $::env(TOP_M7_VSS_OFFSET) VDD [expr {$::env(TOP_M7_VSS_OFFSET) + $::env(TOP_M7_WIDTH) + $::env(TOP_M7_SPACING)}]] {
  set term [$block findBTerm $name]
  set straps {}
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box getTechLayer] eq $m6} { lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
    }
    odb::dbBPin_destroy $pin
  }
  if {[llength $straps] == 0} {
    error "supply pins: $name has no M6 strap"
  }

  set landings 0
  set pin [odb::dbBPin_create $term]
  foreach strap $straps {
    lassign $strap x_low y_low x_high y_high
    for {set x [expr {[$die xMin] / double($dbu) + $first}]} {$x * $dbu < $x_high} {set x [expr {$x + $pitch}]} {
      set left [expr {round(($x - $half_width) * $dbu)}]
      set right [expr {round(($x + $half_width) * $dbu)}]
      if {$left < $x_low || $right > $x_high} continue
      odb::dbBox_create $pin $m6 $left $y_low $right $y_high
      incr landings
    }
  }
  $pin setPlacementStatus FIRM
  puts "supply pins: $name at $landings landings on [llength $straps] M6 straps"
}
