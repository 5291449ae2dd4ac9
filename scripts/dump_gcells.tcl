source [file join [file dirname [info script]] .. flow settings.tcl]

read_db $layout_dir/global_route.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  error "no gcell grid in $layout_dir/global_route.odb"
}
set columns [$grid getGridX]
set rows [$grid getGridY]
set low [[$tech findLayer $min_signal_layer] getRoutingLevel]
set high [[$tech findLayer $max_signal_layer] getRoutingLevel]

# GCELL GRID
# One line a column, capacity and usage of each gcell from south to north. The usage holds the
# tracks that the layer adjustments and the obstructions take as well as the wires.
set file [open $layout_dir/global_route_gcells.txt w]
puts $file "columns $columns"
puts $file "rows $rows"
foreach layer [$tech getLayers] {
  if {[$layer getRoutingLevel] < $low || [$layer getRoutingLevel] > $high} {
    continue
  }
  puts $file "layer [$layer getName]"
  for {set x 0} {$x < [llength $columns]} {incr x} {
    set line {}
    for {set y 0} {$y < [llength $rows]} {incr y} {
      lappend line [expr {int([$grid getCapacity $layer $x $y])}] [expr {int([$grid getUsage $layer $x $y])}]
    }
    puts $file $line
  }
}
close $file
