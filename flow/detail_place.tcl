source [file dirname [info script]]/settings.tcl

load_stage scan_stitch
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

# The partial blockage over the mouth region only steers the global placer; the legalizer
# would take it for a hard one.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}

# REPAIR AND LEGALIZATION
# Scan stitching left the scan enable with every flop on it, so the design rules come first.
# The slew limit is the flow's own, tighter than the library's, because slow edges on long
# nets cost the most at the slow corner. A second round mends the nets that legalization
# stretched.
set_max_transition $repair_max_slew [current_design]
for {set round 1} {$round <= $repair_rounds} {incr round} {
  estimate_parasitics -placement
  repair_design
  repair_timing -setup -setup_margin $setup_margin
  fit_fences_by_location
  detailed_placement
}
check_placement -verbose

save_stage detail_place
write_verilog $layout_dir/detail_place.v
