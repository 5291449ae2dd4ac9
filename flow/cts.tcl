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

# CHANNEL BRANCHES
# Metal1 to Metal4 are closed over the macros, Metal5 runs east-west and the column gap is
# full of the macros' own wires, so a clock net can leave a channel only at its ends. The tree
# builder does not see that and joins registers in a channel with registers beyond a row of
# macros, whose nets then run round the field. Each channel's registers and clock gates are
# hung on a buffer of their own at the channel's east end, which the tree builder reaches from
# outside the field and balances like a clock gate. The derivative's header channel is open
# only at its ends too, and takes a branch of its own.
set field [field_geometry]
lassign [dict get $field box] field_x0 field_y0 field_x1 field_y1
set clock_net [[$block findBTerm clk] getNet]
set branches {}
set row 0
foreach channel [dict get $field channels] {
  lappend branches $row $channel
  incr row
}
if {[header_channel] ne ""} {
  lappend branches header [header_channel]
}
foreach {row channel} $branches {
  lassign $channel x0 y0 x1 y1
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $channel_clock_buffer] channel_clock_$row]
  [$buffer findITerm A] connect $clock_net
  set branch [odb::dbNet_create $block channel_clock_${row}_out]
  $branch setSigType CLOCK
  [$buffer findITerm X] connect $branch
  set moved 0
  foreach iterm [$clock_net getITerms] {
    if {[$iterm isOutputSignal] || [$iterm getInst] eq $buffer} {
      continue
    }
    lassign [iterm_location $iterm] x y
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      $iterm disconnect
      $iterm connect $branch
      incr moved
    }
  }
  $buffer setLocation [um [expr {$x1 + $macro_halo + 2.0}]] [um [expr {($y0 + $y1) / 2}]]
  $buffer setPlacementStatus PLACED
  set_dont_touch [get_cells channel_clock_$row]
  puts "Channel $row clock branch: $moved clock pins"
}
detailed_placement

# REGISTER TREE
# Without a skew limit the builder spends skew on timing, and the routed skew then passed the
# plan's 0.3 ns.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_size $leaf_size -sink_clustering_max_diameter $leaf_diameter \
  -distance_between_buffers $clock_buffer_distance -max_skew $clock_max_skew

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

# LEAF SPLIT
# A leaf is split in two by a copy of its buffer on the same input net, so both halves keep
# the leaf's delay. The loads are cut by position, the east or north half moving. A parent
# net that is already at the fanout limit is split the same way first.
proc split_leaf {net} {
  set block [ord::get_db_block]
  set driver [net_driver $net]
  set parent [[$driver findITerm A] getNet]
  set grandparent [net_driver $parent]
  if {[net_fanout $parent] >= $::leaf_size && $grandparent ne "NULL" && [is_clock_repeater $grandparent]} {
    split_leaf $parent
    set parent [[$driver findITerm A] getNet]
  }
  set placed {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lassign [iterm_location $iterm] x y
      lappend placed [list $x $y $iterm]
    }
  }
  set placed [lsort -real -index 1 [lsort -real -index 0 $placed]]
  set moved [lrange $placed [expr {[llength $placed] / 2}] end]
  set name "[plain_name $driver]_half"
  for {set index 1} {[$block findInst $name] ne "NULL"} {incr index} {
    set name "[plain_name $driver]_half$index"
  }
  set twin [odb::dbInst_create $block [$driver getMaster] $name]
  [$twin findITerm A] connect $parent
  set half [odb::dbNet_create $block "${name}_out"]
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
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# MOUTH LEAVES
# A leaf with a register in the mouth region takes at most six of them.
lassign [mouth_box] mouth_x0 mouth_y0 mouth_x1 mouth_y1
set split 0
set gate_leaves {}
foreach net [clock_network clk] {
  set sinks [clock_sinks $net]
  if {[llength $sinks] <= $mouth_leaf_size} {
    continue
  }
  set in_mouth 0
  foreach sink $sinks {
    lassign [iterm_location $sink] x y
    if {$x >= $mouth_x0 && $x <= $mouth_x1 && $y >= $mouth_y0 && $y <= $mouth_y1} {
      set in_mouth 1
    }
  }
  if {!$in_mouth} {
    continue
  }
  set driver [net_driver $net]
  if {$driver eq "NULL" || ![is_clock_repeater $driver]} {
    lappend gate_leaves [$net getName]
    continue
  }
  split_leaf $net
  incr split
}
puts "Mouth leaves split: $split"
if {[llength $gate_leaves]} {
  puts "Mouth leaves on clock gates, left whole: $gate_leaves"
}

# ECO LEAVES
# The blanking ECO hangs its flops on the leaves below these gates once the tree is frozen.
# The fullest leaf is split until the free slots below each gate suffice.
foreach {gate slots} $eco_leaf_slots {
  while 1 {
    set free 0
    set fullest NULL
    set most 1
    foreach net [gate_leaves $gate] {
      set fanout [net_fanout $net]
      set free [expr {$free + max(0, $leaf_size - $fanout)}]
      set driver [net_driver $net]
      if {$driver eq "NULL" || ![is_clock_repeater $driver]} {
        continue
      }
      if {[net_fanout [[$driver findITerm A] getNet]] < $leaf_size && $fanout > $most} {
        set most $fanout
        set fullest $net
      }
    }
    if {$free >= $slots} {
      break
    }
    if {$fullest eq "NULL"} {
      error "below $gate only $free free leaf slots, and no leaf can be split"
    }
    split_leaf $fullest
  }
  puts "ECO leaves below $gate: $free free slots (at least $slots)"
}

# MACRO BRANCH
# A trunk from the root buffer's output to the middle of the field, one buffer there, and
# one in the middle of each channel for the four macros whose pins face it, and for the
# derivative's header macro one in the middle of its channel.
set root_net [[$root findITerm X] getNet]
lassign [box_um [$root getBBox]] root_x root_y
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
set header [header_macro]
if {$header ne ""} {
  lassign [header_channel] c0 d0 c1 d1
  set channel_net [add_clock_buffer macro_clock_channel_header $macro_clock_buffer $centre_net \
    [expr {($c0 + $c1) / 2}] [expr {($d0 + $d1) / 2}]]
  set pin [$header findITerm A_CLK]
  $pin disconnect
  $pin connect $channel_net
}
if {[$macro_clock getITermCount] > 0} {
  error "[$macro_clock getITermCount] macro clock pins face no channel"
}
odb::dbNet_destroy $macro_clock

# PROPAGATED CLOCKS
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# LATE GATES
# In the derivative the builder gave the read stream's merge gate a leaf buffer of its own,
# which only delayed the gate's registers, the tree's last, to 0.38 ns of skew at the slow
# corner. While the skew is above the target, the clock gate above the last register moves
# up the tree a stage, to the input net of the buffer that drives it.
proc upstream_gate {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return NULL
    }
    if {[[$driver getMaster] getName] eq $::clock_gate_cell} {
      return $driver
    }
    if {![is_clock_repeater $driver]} {
      return NULL
    }
    set net [[$driver findITerm A] getNet]
  }
  return NULL
}

proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return $net
    }
    set input [expr {[[$driver getMaster] getName] eq $::clock_gate_cell ? "CLK" : "A"}]
    if {[$driver findITerm $input] eq "NULL"} {
      return NULL
    }
    set net [[$driver findITerm $input] getNet]
  }
  return NULL
}

if {$late_gate_skew ne ""} {
  set port_net [[$block findBTerm clk] getNet]
  set registers {}
  foreach inst [$block getInsts] {
    if {[string match $scan_flop_pattern [[$inst getMaster] getName]] && \
        ![string match ${spare_prefix}* [$inst getName]] && [clock_root $inst] eq $port_net} {
      lappend registers $inst
    }
  }
  for {set round 0} {$round < 4} {incr round} {
    set early 1e9
    set late -1
    set last NULL
    foreach inst $registers {
      set arrival [pin_arrival "[$inst getName]/CLK" slow max]
      if {$arrival < 0} {
        continue
      }
      set early [expr {min($early, $arrival)}]
      if {$arrival > $late} {
        set late $arrival
        set last $inst
      }
    }
    puts [format "Register clock skew at slow %.3f ns, last %s" [expr {$late - $early}] [$last getName]]
    if {$late - $early <= $late_gate_skew} {
      break
    }
    set gate [upstream_gate $last]
    if {$gate eq "NULL"} {
      break
    }
    set pin [$gate findITerm CLK]
    set leaf [$pin getNet]
    set buffer [net_driver $leaf]
    if {$buffer eq "NULL" || ![is_clock_repeater $buffer]} {
      break
    }
    set parent [[$buffer findITerm A] getNet]
    if {[net_fanout $parent] >= $leaf_size} {
      break
    }
    $pin disconnect
    $pin connect $parent
    puts "Clock gate [$gate getName] moved from [$buffer getName] to [$parent getName]"
    if {[net_fanout $leaf] == 0} {
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $leaf
    }
    estimate_parasitics -placement
  }
}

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

# Delay buffers go in ahead of the centre buffer, each of the size that brings the mean lead
# nearest the target, until no size brings it nearer. The target is set above the lead that
# the routed layout must show, by what routing took off it in trials.
proc lead_error {} {
  lassign [macro_lead] lead_min lead_max
  return [expr {abs(($lead_min + $lead_max) / 2 - $::lead_target)}]
}

set centre [$block findInst macro_clock_centre]
set lead_target [expr {$macro_lead + $macro_lead_routing}]
set error [lead_error]
for {set added 0} {$added < $macro_delay_limit} {incr added} {
  lassign [macro_lead] lead_min lead_max
  puts [format "Macro lead %.3f to %.3f ns with %d delay buffers (target %.2f)" $lead_min $lead_max \
    $added $lead_target]
  set best {}
  foreach master $macro_delay_buffers {
    set delayed [add_clock_buffer macro_clock_delay_$added $master [[$centre findITerm A] getNet] \
      $centre_x $centre_y]
    [$centre findITerm A] disconnect
    [$centre findITerm A] connect $delayed
    estimate_parasitics -placement
    set trial [lead_error]
    if {$trial < $error} {
      set error $trial
      set best $master
    }
    set buffer [$block findInst macro_clock_delay_$added]
    [$centre findITerm A] disconnect
    [$centre findITerm A] connect [[$buffer findITerm A] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $delayed
  }
  if {$best eq ""} {
    break
  }
  set delayed [add_clock_buffer macro_clock_delay_$added $best [[$centre findITerm A] getNet] \
    $centre_x $centre_y]
  [$centre findITerm A] disconnect
  [$centre findITerm A] connect $delayed
  estimate_parasitics -placement
}
lassign [macro_lead] lead_min lead_max
puts [format "Macro lead %.3f to %.3f ns with %d delay buffers (target %.2f)" $lead_min $lead_max \
  $added $lead_target]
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
