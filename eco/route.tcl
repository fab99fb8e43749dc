# the change on the routed base: global routes for the touched nets only, then the detailed router, which keeps every
# other net's wires where they are
set block [ord::get_db_block]
source [file join $::env(FLOW_SCRIPTS) route_capacity.tcl]
global_route -start_incremental
source $::env(ECO_SCRIPT)
foreach name $::eco_touched {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(ECO_DRC) -verbose 1
puts "eco: [llength $::eco_touched] nets touched: [lsort $::eco_touched]"
puts "eco: spare cells used: [lsort $::eco_used]"
