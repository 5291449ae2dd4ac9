source [file dirname [info script]]/settings.tcl

load_stage_corners detail_place
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $layout_dont_use
set block [ord::get_db_block]

# FENCES
# The tree builder keeps its cells out of fences that they do not belong to, and the fences
# cover most of the west half, so a branch into the queue strips ends hundreds of microns
# from its registers. The units are placed by now, and the fences are removed.
foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# MACRO CLOCK PINS
# The macros are clocked ahead of their registers from a branch of their own, built below,
# so the tree builder must not balance them with the registers.
set macro_clock [odb::dbNet_create $block macro_clock]
$macro_clock setSigType CLOCK
foreach macro [sram_instances] {
  set pin [$macro findITerm A_CLK]
  $pin disconnect
  $pin connect $macro_clock
}

# REGISTER TREE
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_size $leaf_size -sink_clustering_max_diameter $leaf_diameter \
  -distance_between_buffers $clock_buffer_distance

# ROOT
# The tree builder leaves its root buffer at the clock pin on the north edge. It moves to the
# die centre, where the tree branches, and a buffer at the pin drives the wire down to it,
# which the port's weak driver would make slow.
set clock_port [$block findBTerm clk]
set root NULL
foreach iterm [[$clock_port getNet] getITerms] {
  set root [$iterm getInst]
}
lassign [box_um [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
$root setLocation [um [expr {($die_x0 + $die_x1) / 2}]] [um [expr {($die_y0 + $die_y1) / 2}]]
lassign [box_um [[lindex [$clock_port getBPins] 0] getBBox]] pin_x0 pin_y0 pin_x1 pin_y1
lassign [core_box] core_x0 core_y0 core_x1 core_y1
insert_buffer -net [[$clock_port getNet] getName] -buffer_cell $clock_root_buffer \
  -location [list [expr {($pin_x0 + $pin_x1) / 2}] [expr {$core_y1 - 2 * $row_height}]] \
  -buffer_name clock_input -net_name clock_input

# MOUTH LEAVES
# A leaf with a register in the mouth region and more than six of them is split in two by a
# copy of its buffer on the same input net, so both halves keep the leaf's delay.
lassign [mouth_box] mouth_x0 mouth_y0 mouth_x1 mouth_y1
set split 0
set gate_leaves {}
foreach net [clock_network clk] {
  set sinks [clock_sinks $net]
  if {[llength $sinks] <= $mouth_leaf_size} {
    continue
  }
  set placed {}
  set in_mouth 0
  foreach sink $sinks {
    lassign [iterm_location $sink] x y
    if {$x >= $mouth_x0 && $x <= $mouth_x1 && $y >= $mouth_y0 && $y <= $mouth_y1} {
      set in_mouth 1
    }
    lappend placed [list $x $y $sink]
  }
  if {!$in_mouth} {
    continue
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL" || ![is_clock_repeater $driver]} {
    lappend gate_leaves [$net getName]
    continue
  }
  set placed [lsort -real -index 1 [lsort -real -index 0 $placed]]
  set moved [lrange $placed [expr {[llength $placed] / 2}] end]
  set twin [odb::dbInst_create $block [$driver getMaster] "[plain_name $driver]_half"]
  [$twin findITerm A] connect [[$driver findITerm A] getNet]
  set half [odb::dbNet_create $block "[$net getName]_half"]
  $half setSigType CLOCK
  [$twin findITerm X] connect $half
  set sum_x 0.0
  set sum_y 0.0
  foreach entry $moved {
    lassign $entry x y sink
    $sink disconnect
    $sink connect $half
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $moved]
  $twin setLocation [um [expr {$sum_x / $count}]] [um [expr {$sum_y / $count}]]
  $twin setPlacementStatus PLACED
  incr split
}
puts "Mouth leaves split: $split"
if {[llength $gate_leaves]} {
  puts "Mouth leaves on clock gates, left whole: $gate_leaves"
}

# MACRO BRANCH
# A trunk from the root buffer's output to the middle of the field, one buffer there, and
# one in the middle of each channel for the four macros whose pins face it.
set root_net [[$root findITerm X] getNet]
lassign [box_um [$root getBBox]] root_x root_y
set field [field_geometry]
lassign [dict get $field box] field_x0 field_y0 field_x1 field_y1
set centre_x [expr {($field_x0 + $field_x1) / 2}]
set centre_y [expr {($field_y0 + $field_y1) / 2}]

proc add_clock_buffer {name master input x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$inst findITerm X] connect $output
  $inst setLocation [um $x] [um $y]
  $inst setPlacementStatus PLACED
  return $output
}

set distance [expr {abs($centre_x - $root_x) + abs($centre_y - $root_y)}]
set stages [expr {max(1, int(ceil($distance / $macro_trunk_spacing)))}]
set trunk $root_net
for {set stage 1} {$stage < $stages} {incr stage} {
  set share [expr {double($stage) / $stages}]
  set trunk [add_clock_buffer macro_clock_trunk_$stage $macro_clock_buffer $trunk \
    [expr {$root_x + $share * ($centre_x - $root_x)}] [expr {$root_y + $share * ($centre_y - $root_y)}]]
}
set centre_net [add_clock_buffer macro_clock_centre $macro_clock_buffer $trunk $centre_x $centre_y]

set channels [dict get $field channels]
for {set row 0} {$row < [llength $channels]} {incr row} {
  lassign [lindex $channels $row] c0 d0 c1 d1
  set channel_net [add_clock_buffer macro_clock_channel_$row $macro_clock_buffer $centre_net \
    $centre_x [expr {($d0 + $d1) / 2}]]
  foreach macro [sram_instances] {
    lassign [box_um [$macro getBBox]] x0 y0 x1 y1
    if {abs($y1 - $d0) < 1.0 || abs($y0 - $d1) < 1.0} {
      set pin [$macro findITerm A_CLK]
      $pin disconnect
      $pin connect $channel_net
    }
  }
}
if {[$macro_clock getITermCount] > 0} {
  error "[$macro_clock getITermCount] macro clock pins face no channel"
}
odb::dbNet_destroy $macro_clock

# PROPAGATED CLOCKS
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# MACRO LEAD
# The lead is the mean late arrival at the macros' registers less that at A_CLK, at the
# slow corner. Buffers go into the trunk ahead of the field's middle until the lead is
# within the tolerance above the target.
proc macro_lead {} {
  set leads {}
  foreach macro [sram_instances] {
    set total 0.0
    set count 0
    foreach reg [macro_registers $macro] {
      set arrival [pin_arrival "[$reg getName]/CLK" slow max]
      if {$arrival >= 0} {
        set total [expr {$total + $arrival}]
        incr count
      }
    }
    set macro_arrival [pin_arrival "[$macro getName]/A_CLK" slow max]
    if {$count == 0 || $macro_arrival < 0} {
      error "no timed registers or clock at [plain_name $macro]"
    }
    lappend leads [expr {$total / $count - $macro_arrival}]
  }
  return [list [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]
}

set centre [$block findInst macro_clock_centre]
for {set added 0} {$added <= $macro_delay_limit} {incr added} {
  lassign [macro_lead] lead_min lead_max
  puts [format "Macro lead %.3f to %.3f ns with %d delay buffers" $lead_min $lead_max $added]
  if {($lead_min + $lead_max) / 2 <= $macro_lead + $macro_lead_tolerance / 2} {
    break
  }
  set delayed [add_clock_buffer macro_clock_delay_$added $macro_delay_buffer \
    [[$centre findITerm A] getNet] $centre_x $centre_y]
  [$centre findITerm A] disconnect
  [$centre findITerm A] connect $delayed
  estimate_parasitics -placement
}
if {$lead_min < $macro_lead - $macro_lead_tolerance || $lead_max > $macro_lead + $macro_lead_tolerance} {
  puts [format "WARNING macro lead %.3f to %.3f ns is off %.2f ns" $lead_min $lead_max $macro_lead]
}
foreach inst [$block getInsts] {
  if {[string match macro_clock_* [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}

# LEGALIZATION
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_latency -clock clk
report_corner_timing
report_design_area

save_stage cts
