source [file dirname [info script]]/settings.tcl

# The routed layout with the sign-off's extraction of it, both corners, in the functional mode
# that the sign-off judges. A layout that meets setup and hold there is left as the router
# wrote it.
load_stage_corners detail_route
read_corner_spefs $layout_dir/route_repair_input.spef
set ::clock_tree_built 1
read_constraints [mode_sdc func]
set_dont_use $layout_dont_use
set block [ord::get_db_block]

# The blanking ECO adds a gate ahead of these endpoints and repairs nothing, so they keep room.
proc eco_room_path {} {
  return [lindex [find_timing_paths -to [get_pins $::eco_room_pins] -path_delay max -sort_by_slack \
    -group_path_count 1] 0]
}

set report [open $layout_dir/route_repair.rpt w]
set setup_before [sta::worst_slack -max]
set hold_before [sta::worst_slack -min]
set room_before [get_property [eco_room_path] slack]
puts $report [format "before setup %.3f hold %.3f eco_room %.3f" $setup_before $hold_before $room_before]
if {$setup_before >= $route_setup_target && $hold_before >= 0 && $room_before >= $eco_room} {
  puts $report "repair none"
  close $report
  puts "Routed layout meets setup, hold and the ECO's room; nothing repaired"
  exit
}

# BASE STATE
# Master, place and nets of every cell, to find what the repair changes.
set base_cells [dict create]
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend nets [[$iterm getNet] getName]
    }
  }
  dict set base_cells [$inst getName] [list [[$inst getMaster] getName] $x $y $nets]
}
global_route -start_incremental

# REPAIR
# Only the failing endpoints are worked on, and in the derivative those below its setup
# target too. Hold repair follows setup, at every corner.
if {$setup_before < $route_setup_target} {
  repair_timing -setup -setup_margin [expr {max($route_repair_margin, $route_setup_target)}]
}
if {[sta::worst_slack -min] < 0} {
  repair_timing -hold -hold_margin $route_repair_margin
}

# ECO ROOM
# The timing repair leaves positive slack alone, so the worst path into the ECO's endpoints is
# sized by hand: each round the stage with the largest delay whose cell has a stronger drive
# takes the next one.
proc stronger_master {inst} {
  if {![regexp {^(sg13g2_\w+?)_(\d+)$} [[$inst getMaster] getName] -> base drive]} {
    return NULL
  }
  foreach next {2 4 8 16} {
    set master [[ord::get_db] findMaster ${base}_$next]
    if {$next > $drive && $master ne "NULL"} {
      return $master
    }
  }
  return NULL
}

set room_target [expr {$eco_room + $route_repair_margin}]
for {set round 0} {$round < $eco_room_rounds} {incr round} {
  set path [eco_room_path]
  if {[get_property $path slack] >= $room_target} {
    break
  }
  set best NULL
  set best_delay 0
  set previous 0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {[get_property $pin direction] eq "output" && $inst ne "NULL" && ![$inst isDoNotTouch]
        && [stronger_master $inst] ne "NULL" && $arrival - $previous > $best_delay} {
      set best $inst
      set best_delay [expr {$arrival - $previous}]
    }
    set previous $arrival
  }
  if {$best eq "NULL"} {
    break
  }
  $best swapMaster [stronger_master $best]
}
set room_after [get_property [eco_room_path] slack]
puts [format "ECO room %.3f ns after %d sizing rounds" $room_after $round]

# CHANGED CELLS
set changed {}
set touched [dict create]
set present [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set present $name 1
  if {[dict exists $base_cells $name]} {
    lassign [dict get $base_cells $name] master x y
    lassign [$inst getLocation] now_x now_y
    if {$master eq [[$inst getMaster] getName] && $x == $now_x && $y == $now_y} {
      continue
    }
  }
  lappend changed $inst
}
dict for {name state} $base_cells {
  if {![dict exists $present $name]} {
    foreach net_name [lindex $state 3] {
      set net [$block findNet $net_name]
      if {$net ne "NULL"} {
        dict set touched $net_name $net
      }
    }
  }
}

# LEGALIZATION
# Only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
  if {$inst ni $changed && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ROUTING
# The wires of every net of a changed or removed cell are taken up and routed again.
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
set drc_report $layout_dir/route_repair_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter $route_iterations \
  -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer -verbose 1
set violations 0
if {[file exists $drc_report]} {
  set file [open $drc_report]
  set violations [regexp -all -line {^\s*violation type} [read $file]]
  close $file
}
puts "Router violations: $violations"
check_antennas

puts $report [format "eco_room %.3f after %d sizing rounds (estimated on the changed nets)" $room_after $round]
puts $report "repair cells [llength $changed] nets [dict size $touched] router_violations $violations"
close $report
save_stage detail_route
