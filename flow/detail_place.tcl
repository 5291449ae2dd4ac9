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

# TIED PINS
# Synthesis ties every constant pin to one cell of each kind, among them the reset pins of the
# 15,000 registers without a reset, and repair would build a tree of buffers under it across the
# die. Each tied pin instead takes a tie cell shared with at most seven neighbours in its own
# fence, within a small box, and these nets are kept from repair.
proc tie_loads {net value} {
  set loads {}
  set repeaters {}
  set todo [list [list $net $value]]
  while {[llength $todo]} {
    lassign [lindex $todo 0] net value
    set todo [lrange $todo 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set output [repeater_output $inst]
      if {[is_clock_repeater $inst] && $output ne "NULL" && [$output getNet] ne "NULL" && \
          [[$output getNet] getBTermCount] == 0} {
        lappend repeaters $inst
        set inverting [string match sg13g2_inv_* [[$inst getMaster] getName]]
        lappend todo [list [$output getNet] [expr {$inverting ? !$value : $value}]]
      } else {
        lappend loads [list $iterm $value]
      }
    }
  }
  return [list $loads $repeaters]
}

proc repeater_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

set block [ord::get_db_block]
set tie_count 0
set tied_pins 0
set tie_nets {}
set ties {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in [list $tie_high_cell $tie_low_cell]} {
    lappend ties $inst
  }
}
set tie_master [dict create 1 [[ord::get_db] findMaster $tie_high_cell] 0 [[ord::get_db] findMaster $tie_low_cell]]
foreach inst $ties {
  set value [expr {[[$inst getMaster] getName] eq $tie_high_cell}]
  set old_net [[repeater_output $inst] getNet]
  if {$old_net eq "NULL"} {
    continue
  }
  lassign [tie_loads $old_net $value] loads repeaters

  # Groups by value and fence, then by rows of the box height, then along each row.
  set by_band {}
  foreach entry $loads {
    lassign $entry iterm load_value
    lassign [iterm_location $iterm] x y
    set group [[$iterm getInst] getGroup]
    set key [list $load_value $group [expr {int(floor($y / $tie_box))}]]
    dict lappend by_band $key [list $x $y $iterm]
  }
  foreach entry $loads {
    [lindex $entry 0] disconnect
  }
  foreach repeater $repeaters {
    odb::dbInst_destroy $repeater
  }
  odb::dbInst_destroy $inst
  dict for {key members} $by_band {
    lassign $key load_value group
    set master [dict get $tie_master $load_value]
    set chunk {}
    set members [lsort -real -index 0 $members]
    lappend members {}
    foreach member $members {
      if {[llength $chunk] && ([llength $member] == 0 || [llength $chunk] == $tie_group_size || \
          [lindex $member 0] - [lindex $chunk 0 0] > $tie_box)} {
        set tie [odb::dbInst_create $block $master tie_group_$tie_count]
        set net [odb::dbNet_create $block tie_group_${tie_count}_out]
        [repeater_output $tie] connect $net
        set sum_x 0.0
        set sum_y 0.0
        foreach entry $chunk {
          lassign $entry x y iterm
          $iterm connect $net
          set sum_x [expr {$sum_x + $x}]
          set sum_y [expr {$sum_y + $y}]
          incr tied_pins
        }
        $tie setLocation [um [expr {$sum_x / [llength $chunk]}]] [um [expr {$sum_y / [llength $chunk]}]]
        $tie setPlacementStatus PLACED
        if {$group ne "NULL"} {
          $group addInst $tie
        }
        lappend tie_nets [$net getName]
        incr tie_count
        set chunk {}
      }
      if {[llength $member]} {
        lappend chunk $member
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net getITermCount] == 0 && [$net getBTermCount] == 0} {
    odb::dbNet_destroy $net
  }
}
set_dont_touch [get_nets $tie_nets]
puts "Tied pins: $tied_pins on $tie_count tie cells"

# SPARES
# Repair, resizing, power recovery and the sweeps find the spare gates by their name and leave
# them as placed and sized. Spare flops stay free, since the clock tree builder stops at a
# flop that is not.
set spare_gates 0
foreach inst [$block getInsts] {
  if {[string match ${spare_prefix}* [$inst getName]] && [[$inst getMaster] getName] ne $scan_flop} {
    $inst setDoNotTouch 1
    incr spare_gates
  }
}
puts "Spare gates kept from repair: $spare_gates"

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
