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

# setup repair on the placement: the stock flow buffers long wires for slew alone until the clock tree, at two to
# five times the delay per millimetre that repeaters of the right size and spacing give
estimate_parasitics -placement

# the margin covers what legalization takes back, 6 to 27 ps in the runs so far
repair_timing -setup -setup_margin 30 -verbose
report_worst_slack -max -digits 1
