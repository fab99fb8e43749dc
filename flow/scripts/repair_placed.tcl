# the regions have steered global placement, and are taken out before repair and legalization: the legalizer keeps
# every cell that is not a member out of a region, and would carry the repair's buffers and the shared drivers that
# stand in one far from their nets
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# port buffers
# repair takes out a buffer that it finds slow, and on the top's packet inputs that left the ports straight on the
# keep-mask gates, so the buffers that stand between a data port and its logic are kept from here on. Kept, they
# can no longer be sized, so each input's buffer is first made one that drives the long wire from the pin: at BUFx2
# one pkt_tdata path came out 4.5 ps short in flat timing
set input_nets [get_nets -of_objects [all_inputs -no_clocks]]
foreach cell [get_cells -of_objects $input_nets] {
  if {[get_property [get_lib_cells -of_objects $cell] is_buffer]} {
    replace_cell $cell BUFx4f_ASAP7_75t_SL
  }
}

# an input that the placement's repair has already left without a buffer gets one, and the input nets are kept as
# well: repair had rewritten the logic behind alert_ready so that the port fed one of its own gates directly
foreach port [all_inputs -no_clocks] {
  set net [get_nets -of_objects $port]
  set buffered 0
  foreach cell [get_cells -of_objects $net] {
    if {[get_property [get_lib_cells -of_objects $cell] is_buffer]} {
      set buffered 1
    }
  }
  if {!$buffered} {
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_SL -net $net -buffer_name port_buffer -net_name port_net
  }
}
set port_nets [get_nets -of_objects [concat [all_inputs -no_clocks] [all_outputs]]]
foreach cell [get_cells -of_objects $port_nets] {
  if {[get_property [get_lib_cells -of_objects $cell] is_buffer]} {
    set_dont_touch $cell
  }
}
set_dont_touch [get_nets -of_objects [all_inputs -no_clocks]]

# setup repair on the placement: the stock flow buffers long wires for slew alone until the clock tree, at two to
# five times the delay per millimetre that repeaters of the right size and spacing give
estimate_parasitics -placement

# the margin covers what legalization takes back, 6 to 27 ps in the runs so far
repair_timing -setup -setup_margin 30 -verbose
report_worst_slack -max -digits 1
