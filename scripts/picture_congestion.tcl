source [file join [file dirname [info script]] .. flow settings.tcl]

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $layout_dir/global_route.def
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [box_um [$block getDieArea]]

# GCELL GRID
# The DEF gives the grid lines only. Capacity and usage are those of the flow's global route,
# which scripts/dump_gcells.tcl reads from global_route.odb in the layout tool, since this
# tool cannot read that database.
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  error "no gcell grid in $layout_dir/global_route.def"
}
set columns [$grid getGridX]
set rows [$grid getGridY]
set file [open $layout_dir/global_route_gcells.txt]
set lines [split [string trimright [read $file]] "\n"]
close $file
if {[lindex $lines 0] ne "columns $columns" || [lindex $lines 1] ne "rows $rows"} {
  error "the gcell dump does not fit the grid of $layout_dir/global_route.def"
}
set layers {}
set index 2
while {$index < [llength $lines]} {
  lassign [lindex $lines $index] key name
  set layer [$tech findLayer $name]
  if {$key ne "layer" || $layer eq "NULL" || $index + [llength $columns] >= [llength $lines]} {
    error "unexpected or short layer in the gcell dump at line [expr {$index + 1}]"
  }
  lappend layers $layer
  lassign {0 0 0 0} capacity usage overflow crowded
  for {set x 0} {$x < [llength $columns]} {incr x} {
    set values [lindex $lines [incr index]]
    if {[llength $values] != 2 * [llength $rows]} {
      error "line [expr {$index + 1}] of the gcell dump has [llength $values] values"
    }
    set y 0
    foreach {cap use} $values {
      $grid setCapacity $layer $x $y $cap
      $grid setUsage $layer $x $y $use
      incr capacity $cap
      incr usage $use
      if {$use > $cap} {
        incr overflow [expr {$use - $cap}]
        incr crowded
      }
      incr y
    }
  }
  set total($layer) [list $capacity $usage $overflow $crowded]
  incr index
}
set signal_levels [expr {[[$tech findLayer $max_signal_layer] getRoutingLevel] \
  - [[$tech findLayer $min_signal_layer] getRoutingLevel] + 1}]
if {[llength $layers] != $signal_levels} {
  error "the gcell dump holds [llength $layers] layers, not $signal_levels"
}

# OVERFLOW BY LAYER
set report [open $layout_dir/vdu_congestion.txt w]
puts $report "Global route of the flow in $layout_dir/global_route.odb, adjustments $route_adjustments"
puts $report "Usage counts the tracks that the adjustments and obstructions take."
puts $report ""
puts $report [format "%-8s %10s %10s %9s %7s" Layer Capacity Usage Overflow Gcells]
set sum {0 0 0 0}
foreach layer $layers {
  puts $report [format "%-8s %10d %10d %9d %7d" [$layer getName] {*}$total($layer)]
  set sum [lmap a $sum b $total($layer) {expr {$a + $b}}]
}
puts $report [format "%-8s %10d %10d %9d %7d" Total {*}$sum]
close $report

# HEAT MAP
# Each gcell shows the fuller of its two directions, usage over capacity summed over the layers
# of that direction. The macros show as closed gcells.
gui::set_heatmap Routing Layer All
gui::set_heatmap Routing Alpha 255
gui::set_heatmap Routing ShowLegend 1
set plain [list \
  -display_option {Layers/* false} \
  -display_option {Nets/* false} \
  -display_option {Instances/StdCells/* false} \
  -display_option {Instances/Physical/* false} \
  -display_option {Misc/Instances/Names false} \
  -display_option {Misc/Instances/Pins false} \
  -display_option {Misc/Instances/Blockages false} \
  -display_option {{Heat Maps/Routing Congestion} true}]
save_image -area $die -width 1600 {*}$plain [file normalize $layout_dir/vdu_congestion.png]
