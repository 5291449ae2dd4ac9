source [file dirname [info script]]/settings.tcl

load_stage grid
read_constraints
set block [ord::get_db_block]
lassign [core_box] core_llx core_lly core_urx core_ury
set field [field_geometry]
lassign [dict get $field box] field_llx field_lly field_urx field_ury
set channels [dict get $field channels]

# UNITS OF THE CELLS
# Cells that share a net with the signal pins of one channel's macros belong to that channel,
# and those at the derivative's header macro to the header queue.
set labels {}
set header [header_macro]
foreach macro [sram_instances] {
  lassign [box_um [$macro getBBox]] x0 y0 x1 y1
  if {$macro eq $header} {
    set macro_row header
  }
  for {set row 0} {$row < [llength $channels]} {incr row} {
    lassign [lindex $channels $row] c0 d0 c1 d1
    if {abs($y1 - $d0) < 1.0 || abs($y0 - $d1) < 1.0} {
      set macro_row $row
    }
  }
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > $label_fanout} {
      continue
    }
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      set label [expr {$macro_row eq "header" ? "header" : "channel_$macro_row"}]
      if {[dict exists $labels $inst] && [dict get $labels $inst] ne $label} {
        dict set labels $inst free
      } else {
        dict set labels $inst $label
      }
    }
  }
}

# The queue's entries, group registers and the 175 MHz grade's group select copies are split
# by index between the north and south strips, so that each group's read mux stays in one
# strip; the shared select and read registers sit with the sequencer, between the strips. Without such names the queue is halved as found.
set queue_count {}
set queue_cells 0
foreach inst [instances_of $unit_pattern(queue)] {
  foreach key $queue_split {
    if {[regexp "\\.$key\\\[(\\d+)\\\]" [plain_name $inst] -> index]} {
      if {![dict exists $queue_count $key] || $index >= [dict get $queue_count $key]} {
        dict set queue_count $key [expr {$index + 1}]
      }
    }
  }
}

foreach inst [$block getInsts] {
  set name [plain_name $inst]
  if {[dict exists $labels $inst] || [[$inst getMaster] isBlock] || ![regexp {[./]} $name]} {
    continue
  }
  set scope [top_scope $name]
  set label free
  foreach unit {ingress queue store mouth fold port reset lane} {
    foreach pattern $unit_pattern($unit) {
      if {[string match $pattern $scope]} {
        set label $unit
      }
    }
    if {$label ne "free"} {
      break
    }
  }
  if {$label eq "store"} {
    set label mouth
  } elseif {$label eq "queue" && $header ne ""} {
    set label header
  } elseif {$label eq "queue"} {
    set label [expr {[dict size $queue_count] ? "mouth" : "queue_[lindex {north south} [expr {[incr queue_cells] % 2}]]"}]
    foreach key $queue_split {
      if {[regexp "\\.$key\\\[(\\d+)\\\]" $name -> index]} {
        set label [expr {2 * $index < [dict get $queue_count $key] ? "queue_north" : "queue_south"}]
      }
    }
  } elseif {$label eq "lane"} {
    set label free
    if {[regexp {(\d+)} $scope -> lane]} {
      set label lane_$lane
    }
  }
  dict set labels $inst $label
}
spread_labels labels

set members {}
dict for {inst label} $labels {
  dict lappend members $label $inst
}

proc members_of {label} {
  if {[dict exists $::members $label]} {
    return [dict get $::members $label]
  }
  return {}
}

proc cell_area {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  return [expr {$area / [um 1] / [um 1]}]
}

proc seed_cells {label boxes} {
  set area [box_area $boxes]
  set insts [members_of $label]
  foreach inst $insts {
    set pick [expr {rand() * $area}]
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      set pick [expr {$pick - ($x1 - $x0) * ($y1 - $y0)}]
      if {$pick <= 0} {
        break
      }
    }
    $inst setLocation [um [expr {$x0 + rand() * ($x1 - $x0)}]] [um [expr {$y0 + rand() * ($y1 - $y0)}]]
    $inst setPlacementStatus PLACED
  }
  set cells [cell_area $insts]
  puts [format "Start box %-9s %6d cells %9.0f um2 in %9.0f um2 (%.0f%%)" $label \
    [llength $insts] $cells $area [expr {100.0 * $cells / max($area, 1.0)}]]
}

proc make_region {name type boxes} {
  set region [odb::dbRegion_create [ord::get_db_block] $name]
  $region setRegionType $type
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [um $x0] [um $y0] [um $x1] [um $y1]
  }
  set area [box_area $boxes]
  set group [odb::dbGroup_create $region $name]
  set insts [members_of $name]
  foreach inst $insts {
    $group addInst $inst
  }
  seed_cells $name $boxes
  set cells [cell_area $insts]
  puts [format "Region %-10s %-9s %6d cells %9.0f um2 in %9.0f um2 (%.0f%%)" $name $type \
    [llength $insts] $cells $area [expr {100.0 * $cells / max($area, 1.0)}]]
}

# CHANNELS
# Every unit's cells start at random places in its boxes, drawn from a fixed seed.
expr {srand(1)}
for {set row 0} {$row < [llength $channels]} {incr row} {
  lassign [lindex $channels $row] c0 d0 c1 d1
  make_region channel_$row EXCLUSIVE [list [list $field_llx $d0 $field_urx $d1]]
}
if {$header ne ""} {
  make_region header EXCLUSIVE [list [header_channel]]
}

# CAPTURE FLOPS
# Each read data pin drives its capture flop over a few microns: the read path leaves under
# a nanosecond after the macro's access time, and the pins take little load. The flops go to
# the two rows at the pin edge, alternately, and stay fixed.
set captured 0
foreach macro [sram_instances] {
  lassign [box_um [$macro getBBox]] x0 y0 x1 y1
  set pins_up [expr {[$macro getOrient] eq "MX"}]
  set rows {}
  foreach row [$block getRows] {
    lassign [box_um [$row getBBox]] r0 s0 r1 s1
    set distance [expr {$pins_up ? $s0 - $y1 : $y0 - $s1}]
    if {$r0 <= $x0 && $r1 >= $x1 && $distance >= 0 && $distance < 2.5 * $row_height} {
      lappend rows [list $distance $row]
    }
  }
  set rows [lmap entry [lsort -real -index 0 $rows] {lindex $entry 1}]
  set flops {}
  foreach iterm [$macro getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getITermCount] != 2} {
      continue
    }
    foreach other [[$iterm getNet] getITerms] {
      set flop [$other getInst]
      if {[string match $scan_flop_pattern [[$flop getMaster] getName]] && [[$other getMTerm] getName] eq "D"} {
        set pin [$iterm getBBox]
        lappend flops [list [expr {([$pin xMin] + [$pin xMax]) / 2}] $flop]
      }
    }
  }
  set next_free [list 0 0]
  set index 0
  foreach entry [lsort -integer -index 0 $flops] {
    lassign $entry centre flop
    set slot [expr {$index % 2}]
    set row [lindex $rows $slot]
    set site [[$row getSite] getWidth]
    set origin [lindex [$row getOrigin] 0]
    set width [[$flop getMaster] getWidth]
    set x [expr {$origin + (($centre - $width / 2 - $origin) / $site) * $site}]
    set x [expr {max($x, [lindex $next_free $slot])}]
    $flop setOrient [$row getOrient]
    $flop setLocation $x [lindex [$row getOrigin] 1]
    $flop setPlacementStatus FIRM
    lset next_free $slot [expr {$x + $width}]
    incr index
    incr captured
  }
}
puts "Fixed $captured capture flops at their read data pins"

# MERGED READ STREAM
# The sequencer, the read-stream register and the register file sit at the channels' east
# mouths, below full density, so that the ECO's flops and gates find room there.
set mouth_x0 [expr {$field_urx + $macro_halo}]
set mouth_x1 [expr {$field_urx + $mouth_width}]
set mouth_box [list $mouth_x0 $field_lly $mouth_x1 $field_ury]
make_region mouth EXCLUSIVE [list $mouth_box]
set sparse [odb::dbBlockage_create $block [um $mouth_x0] [um $field_lly] [um $mouth_x1] [um $field_ury]]
$sparse setMaxDensity $mouth_density

# INPUT REGISTERS
# The input registers face the channels' west mouths. In the derivative the narrow west strip
# beside the field is theirs alone, so that no lane logic lands at the far west edge.
set west_x1 [expr {$field_llx - $macro_halo}]
if {$ingress_span eq "field"} {
  make_region ingress EXCLUSIVE [list [list $core_llx $field_lly $west_x1 $field_ury]]
} else {
  make_region ingress EXCLUSIVE [lmap row $channels {list $core_llx [lindex $row 1] $west_x1 [lindex $row 3]}]
}

# HEADER QUEUE
# The derivative's header queue stays in its macro's channel, fenced with the channels above.
# Otherwise each half of the queue fills a strip north or south of the field, reaching east as
# far as its density needs, and the west strip beside the macros on its side.
if {$header ne ""} {
  set queue_boxes {}
  set strip_x1 $core_llx
} else {
  set north_boxes {}
  set south_boxes {}
  set previous $field_lly
  foreach row [concat $channels [list [list 0 $field_ury 0 0]]] {
    set box [list $core_llx $previous $west_x1 [lindex $row 1]]
    if {$previous + [lindex $row 1] > $core_lly + $core_ury} {
      lappend north_boxes $box
    } else {
      lappend south_boxes $box
    }
    set previous [lindex $row 3]
  }
  set north_height [expr {$core_ury - $field_ury - $macro_halo}]
  set south_height [expr {$field_lly - $macro_halo - $core_lly}]
  set needed [expr {[cell_area [members_of queue_north]] / $queue_density - [box_area $north_boxes]}]
  set north_x1 [expr {min(max($mouth_x1, $core_llx + $needed / $north_height), $core_urx)}]
  set needed [expr {[cell_area [members_of queue_south]] / $queue_density - [box_area $south_boxes]}]
  set south_x1 [expr {min(max($mouth_x1, $core_llx + $needed / $south_height), $core_urx)}]
  lappend north_boxes [list $core_llx [expr {$field_ury + $macro_halo}] $north_x1 $core_ury]
  lappend south_boxes [list $core_llx $core_lly $south_x1 [expr {$field_lly - $macro_halo}]]
  make_region queue_north EXCLUSIVE $north_boxes
  make_region queue_south EXCLUSIVE $south_boxes
  set queue_boxes [concat $north_boxes $south_boxes]
  set strip_x1 $north_x1
}

# EAST SIDE
# The fold selector with the egress sits at the centre of the east edge and the register
# port front end with its reset synchronizer at the centre of the north edge, each in a
# small fence. The lanes are bands
# from the mouth region to the east edge, north to south. Fences there would close most of
# the die to repair and tree buffers, so the lanes only start from their bands and the
# placer keeps their order.
set mid_x [expr {($core_llx + $core_urx) / 2}]
set mid_y [expr {($core_lly + $core_ury) / 2}]
lassign $fold_box_size fold_width fold_height
set fold_box [list [expr {$core_urx - $fold_width}] [expr {$mid_y - $fold_height / 2}] $core_urx \
  [expr {$mid_y + $fold_height / 2}]]
lassign $port_box_size port_width port_height
set port_x0 [expr {min(max($mid_x - $port_width / 2, $strip_x1), $core_urx - $port_width)}]
set port_box [list $port_x0 [expr {$core_ury - $port_height}] [expr {$port_x0 + $port_width}] $core_ury]
make_region fold EXCLUSIVE [list $fold_box]
make_region port EXCLUSIVE [list $port_box]

# The main reset synchronizer drives every flop and must reach them all within a cycle for
# recovery, so it stands at the centre of the core, where the clock tree has its root.
lassign $reset_box_size reset_width reset_height
set reset_box [list [expr {$mid_x - $reset_width / 2}] [expr {$mid_y - $reset_height / 2}] \
  [expr {$mid_x + $reset_width / 2}] [expr {$mid_y + $reset_height / 2}]]
make_region reset EXCLUSIVE [list $reset_box]

# STRIPS OF THE DERIVATIVE
# Without the queue's fences the strips north and south of the field are held sparse: at full
# density the placer stretched lanes 0 and 3 along both long edges to the west edge. The strips'
# ends beside the east column, next to the mouth, take some lane logic at a moderate density;
# held as sparse as the rest, the lanes stood denser and lost timing.
if {$header ne "" && $strip_density ne ""} {
  lassign $strip_density far_density near_density
  set east_y0 $field_ury
  foreach macro [sram_instances] {
    lassign [box_um [$macro getBBox]] x0 y0 x1 y1
    if {$macro ne $header && abs($x1 - $field_urx) < 1.0} {
      set east_y0 [expr {min($east_y0, $y0)}]
    }
  }
  set near_x0 [lindex [box_um [$header getBBox]] 2]
  set north_y0 [expr {$field_ury + $macro_halo}]
  set south_y1 [expr {$field_lly - $macro_halo}]
  foreach {x0 y0 x1 y1 density} [list \
      $core_llx $north_y0 $near_x0 $core_ury $far_density \
      $core_llx $core_lly $near_x0 $south_y1 $far_density \
      $near_x0 $north_y0 $mouth_x1 $core_ury $near_density \
      $near_x0 $core_lly $mouth_x1 $south_y1 $near_density \
      $near_x0 $south_y1 $field_urx [expr {$east_y0 - $macro_halo}] $near_density] {
    set sparse_strip [odb::dbBlockage_create $block [um $x0] [um $y0] [um $x1] [um $y1]]
    $sparse_strip setMaxDensity $density
  }
}

set band [expr {($core_ury - $core_lly) / $lane_count}]
for {set lane 0} {$lane < $lane_count} {incr lane} {
  set boxes [list [list $mouth_x1 [expr {$core_ury - ($lane + 1) * $band}] $core_urx \
    [expr {$core_ury - $lane * $band}]]]
  foreach hole [concat [list $fold_box $port_box $reset_box] $queue_boxes] {
    set cut {}
    foreach box $boxes {
      set cut [concat $cut [subtract_box $box $hole]]
    }
    set boxes $cut
  }
  seed_cells lane_$lane $boxes
}
seed_cells free [list [list $mouth_x1 $core_lly $core_urx $core_ury]]

# REGISTER GROUPS
# The registers behind one clock gate share no data net, so the placer spreads a queue entry
# along its strip by bit, and the tree builder then needs a leaf for every few of them. A
# heavy weight on the gated clock net keeps each group together and the gate beside it. Gates
# beside the macros and those that keep leaf slots for the ECO are left alone.
set grouped 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $clock_gate_cell} {
    continue
  }
  set name [plain_name $inst]
  foreach pattern $register_group_gates {
    if {[string match $pattern $name]} {
      [[$inst findITerm GCLK] getNet] setWeight $register_group_weight
      incr grouped
      break
    }
  }
}
puts "Register groups held together: $grouped"

# GLOBAL PLACEMENT
set_routing_layers -signal $signal_layers -clock $clock_layers
global_placement -timing_driven -skip_initial_place -density $place_density

# GROUP SELECT COPIES
# Each of the 175 MHz grade's group select copies drives one group's multiplexer, spread along
# its strip, and the placer leaves it at the end of its loads' box nearest the read slot, up to
# 1.1 mm from its farthest load. It goes to the centre of its loads, through one level of
# repeaters, and the detailed placement legalizes it.
set centred 0
foreach inst [$block getInsts] {
  if {![string match $group_select_pattern [plain_name $inst]]} {
    continue
  }
  set loads {}
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set load [$iterm getInst]
    set output [$load getFirstOutput]
    if {[[$load getMaster] getName] ne "" && [string match {sg13g2_buf_*} [[$load getMaster] getName]] \
        && $output ne "NULL" && [$output getNet] ne "NULL"} {
      foreach next [[$output getNet] getITerms] {
        if {![$next isOutputSignal]} {
          lappend loads $next
        }
      }
    } else {
      lappend loads $iterm
    }
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $loads {
    lassign [iterm_location $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  if {[llength $loads]} {
    $inst setLocation [um [expr {$sum_x / [llength $loads]}]] [um [expr {$sum_y / [llength $loads]}]]
    incr centred
  }
}
puts "Group select copies moved to their loads' centre: $centred"

save_stage global_place
