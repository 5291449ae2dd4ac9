source [file dirname [info script]]/settings.tcl

load_stage_corners cts
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $layout_dont_use
estimate_parasitics -placement

# PORT BUFFERS
# Every switching port gets a buffer of its own, next to its pin.
if {$port_buffer_cell eq ""} {
  buffer_ports
} else {
  buffer_ports -buffer_cell $port_buffer_cell
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(input|output)\d+$} [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
}

# REPAIR AT BOTH CORNERS
# Setup is repaired with a little margin for the routes to come; hold with the margin that
# the SRAM inputs need, at every corner. The slew limit is the placement's.
set_max_transition $repair_max_slew [current_design]
repair_design
repair_timing -setup -setup_margin $repair_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_corner_timing
report_design_area

save_stage cts_repair
