source [file dirname [info script]]/settings.tcl

# The routed base is read from its own folder; this stage writes into the ECO's folder.
set base_dir $::env(BASE_LAYOUT_DIR)
define_corners slow fast
set ::timing_corners {slow fast}
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
read_db $base_dir/final.odb
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer
set block [ord::get_db_block]
set db_master [ord::get_db]

# BASE STATE
# The master and place of every cell, fill included, to prove that the change is one of metal
# and vias only.
set base_cells [dict create]
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  dict set base_cells [$inst getName] [list [[$inst getMaster] getName] $x $y [$inst getOrient]]
}
global_route -start_incremental

# REGISTER NAMES
# Every register that a spare flop takes must be one of the patched RTL's, and its output net
# takes that register's name. Base registers are found by their names before the '$'.
set file [open $::env(ECO_NETLIST)]
set eco_text [read $file]
close $file
set synthesized [dict create]
foreach {match name} [regexp -all -inline -line {^\s*sg13g2_\w+\s+\\(\S+\$\S+)\s+\(} $eco_text] {
  dict set synthesized [lindex [split $name \$] 0] $name
}
set registers [dict create]
foreach inst [$block getInsts] {
  set name [plain_name $inst]
  if {[string first \$ $name] > 0} {
    dict set registers [lindex [split $name \$] 0] $inst
  }
}

proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc register {name} {
  if {![dict exists $::registers $name]} {
    error "no register $name in the base"
  }
  return [dict get $::registers $name]
}

proc location {inst} {
  lassign [$inst getLocation] x y
  return [list $x $y]
}

# SPARES
# Free spares by master. A spare is free while its output is open.
set free [dict create]
foreach inst [$block getInsts] {
  if {[string match ${spare_prefix}* [$inst getName]] && [[$inst getFirstOutput] getNet] eq "NULL"} {
    dict lappend free [[$inst getMaster] getName] $inst
  }
}
set used {}

proc spare_zone {inst} {
  if {![regexp "^${::spare_prefix}(\[a-z\]+)\[0-9\]+_" [$inst getName] -> zone]} {
    error "[$inst getName] is no spare"
  }
  return $zone
}

# The free spare of a kind nearest the place given, with its pins freed for the change.
proc take {kind place} {
  set master ""
  foreach {name cell ties} $::spare_kinds {
    if {$name eq $kind} {
      set master $cell
    }
  }
  if {$master eq "" || ![dict exists $::free $master] || [llength [dict get $::free $master]] == 0} {
    error "no free spare $kind left"
  }
  set best ""
  set best_distance 1e18
  foreach inst [dict get $::free $master] {
    set distance [distance [centre $inst] $place]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $inst
    }
  }
  dict set ::free $master [lsearch -all -inline -not -exact [dict get $::free $master] $best]
  $best setDoNotTouch 0
  lappend ::used $best
  return $best
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# EDIT HELPERS
# Every net that gains or loses a pin is kept, so that its routing can be redone. The tie nets
# were kept from repair, and give up their spare pins here.
set touched [dict create]

proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] $net
  }
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    error "cannot add net $name"
  }
  touch $net
  return $net
}

proc attach {cell pin net} {
  set iterm [$cell findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
    $old setDoNotTouch 0
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

proc output {cell pin name} {
  set net [new_net $name]
  attach $cell $pin $net
  return $net
}

proc pin_net {cell pin} {
  return [[$cell findITerm $pin] getNet]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Of the nets given, the one nearest the place whose loads stay within the fanout limit.
proc net_with_room {nets place} {
  set best NULL
  set best_distance 1e18
  foreach net $nets {
    if {[net_fanout $net] >= $::leaf_size} {
      continue
    }
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] ok x y
      if {$ok && [distance [list $x $y] $place] < $best_distance} {
        set best_distance [distance [list $x $y] $place]
        set best $net
      }
    }
  }
  if {$best eq "NULL"} {
    error "no net with a free load near $place"
  }
  return $best
}

# Nets on one pin of the registers given, without repeats.
proc nets_of {cells pin} {
  set nets [dict create]
  foreach cell $cells {
    set net [pin_net $cell $pin]
    if {$net ne "NULL"} {
      dict set nets [$net getName] $net
    }
  }
  return [dict values $nets]
}

proc has_room {nets} {
  foreach net $nets {
    if {[net_fanout $net] < $::leaf_size} {
      return 1
    }
  }
  return 0
}

# Scan enable nets of every design register. The derivative's scan enable tree left its port
# front end's nets full, so a holding flop there takes the nearest net with room anywhere.
proc all_scan_enable_nets {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $::scan_flop_pattern [[$inst getMaster] getName]] && \
        ![string match ${::spare_prefix}* [$inst getName]]} {
      lappend cells $inst
    }
  }
  return [nets_of $cells $::scan_enable_pin]
}

# Scan enable nets of the neighbours and of every register below the gate.
proc scan_enable_nets {gate neighbours} {
  set cells $neighbours
  foreach net [gate_leaves $gate] {
    foreach sink [clock_sinks $net] {
      if {![string match ${::spare_prefix}* [[$sink getInst] getName]]} {
        lappend cells [$sink getInst]
      }
    }
  }
  return [nets_of $cells $::scan_enable_pin]
}

# A spare flop for the patched RTL's register, clocked from a free slot of the gate's leaves.
# Without a reset net its reset stays on its high tie. Its output net takes the register's name.
proc new_flop {register gate place data reset neighbours} {
  if {![dict exists $::synthesized $register]} {
    error "synthesis of the patched RTL has no register $register"
  }
  set flop [take flop $place]
  set at [centre $flop]
  attach $flop D $data
  attach $flop CLK [net_with_room [gate_leaves $gate] $at]
  if {$reset ne ""} {
    attach $flop RESET_B $reset
  }
  set enable_nets [scan_enable_nets $gate $neighbours]
  set fallback [expr {![has_room $enable_nets]}]
  if {$fallback} {
    set enable_nets [all_scan_enable_nets]
  }
  set enable [net_with_room $enable_nets $at]
  if {$fallback} {
    set nearest 1e18
    foreach iterm [$enable getITerms] {
      lassign [$iterm getAvgXY] ok x y
      if {$ok} {
        set nearest [expr {min($nearest, [distance [list $x $y] $at])}]
      }
    }
    puts [format "Scan enable from elsewhere: %s on %s, %.1f um from its nearest pin" [$flop getName] \
      [$enable getName] [expr {$nearest / double([um 1])}]]
  }
  attach $flop $::scan_enable_pin $enable
  lappend ::new_flops $flop
  return [list $flop [output $flop Q [escaped $register]]]
}
set new_flops {}

proc gate {name kind place inputs output_pin} {
  set cell [take $kind $place]
  foreach {pin net} $inputs {
    attach $cell $pin $net
  }
  return [output $cell $output_pin ${name}_out]
}

# WRITE DATA HOLDING
# Bits 11:2 of the write data were unread in the base, so their holding flops and port buffers
# come from spares: the strong buffers under the pins and the port zone's flops beside bit 1, on
# the holding gate's leaves. These flops have no reset.
set hold_gate u_cfg_port.u_hold_gate.u_cell
set hold_place [location [register u_cfg_port.hold_wdata\[1\]]]
set hold_neighbours [list [register u_cfg_port.hold_wdata\[0\]] [register u_cfg_port.hold_wdata\[1\]] \
  [register u_cfg_port.hold_we]]
set hold_data [dict create]
dict set hold_data 0 [pin_net [register u_cfg_port.hold_wdata\[0\]] Q]
dict set hold_data 1 [pin_net [register u_cfg_port.hold_wdata\[1\]] Q]
set hold_flops {}
for {set bit 2} {$bit < 12} {incr bit} {
  set port [$block findBTerm "cfg_wdata\[$bit\]"]
  set port_net [$port getNet]
  lassign [box_um [[lindex [$port getBPins] 0] getBBox]] x0 y0 x1 y1
  set input [gate "cfg_wdata_${bit}_input" buffer \
    [list [um [expr {($x0 + $x1) / 2}]] [um [expr {($y0 + $y1) / 2}]]] [list A $port_net] X]
  lassign [new_flop "u_cfg_port.hold_wdata\[$bit\]" $hold_gate $hold_place $input "" \
    $hold_neighbours] flop q
  lappend hold_flops $flop
  dict set hold_data $bit $q
}

# ADDRESS DECODE
# One decode of hold_addr gives the hits on 0x0014 and on 0x0000 (VERSION). The write enable
# of the field needs no serve term: the read data gate's clock runs only at a serving edge.
set rdata_places {}
for {set bit 0} {$bit < 12} {incr bit} {
  lappend rdata_places [location [register u_regs.rdata_hold\[$bit\]]]
}
set decode_place [list [expr {round([::tcl::mathop::+ {*}[lmap place $rdata_places {lindex $place 0}]] / 12.0)}] \
  [expr {round([::tcl::mathop::+ {*}[lmap place $rdata_places {lindex $place 1}]] / 12.0)}]]
for {set bit 0} {$bit < 16} {incr bit} {
  set address($bit) [pin_net [register u_cfg_port.hold_addr\[$bit\]] Q]
}
set write [gate eco_hold_we_buffer buffer $decode_place [list A [pin_net [register u_cfg_port.hold_we] Q]] X]
set upper [gate eco_address_zero_upper nor4 $decode_place \
  [list A $address(15) B $address(14) C $address(13) D $address(12)] Y]
set middle [gate eco_address_zero_middle nor4 $decode_place \
  [list A $address(11) B $address(10) C $address(9) D $address(8)] Y]
set lower [gate eco_address_zero_lower nor4 $decode_place \
  [list A $address(7) B $address(6) C $address(5) D $address(3)] Y]
set lowest [gate eco_address_zero_lowest nor2 $decode_place [list A $address(1) B $address(0)] Y]
set common [gate eco_address_common and4 $decode_place \
  [list A $upper B $middle C $lower D $lowest] X]
# The hit on 0x0014 takes an and4, whose fourth input stays on its high tie.
set hit_blank [gate eco_address_blank and4 $decode_place [list A $common B $address(4) C $address(2)] X]
set zero_42 [gate eco_address_zero_4_2 nor2 $decode_place [list A $address(4) B $address(2)] Y]
set hit_version [gate eco_address_version and2 $decode_place [list A $common B $zero_42] X]
set read_version [gate eco_read_version nor2b $decode_place [list A $write B_N $hit_version] Y]
foreach half {0 1} {
  set write_blank($half) [gate eco_write_blank_$half and2 $decode_place \
    [list A $hit_blank B $write] X]
  set read_blank($half) [gate eco_read_blank_$half nor2b $decode_place \
    [list A $write B_N $hit_blank] Y]
}

# FIELD
# Each bit holds through a mux and loads at a served write to 0x0014, with the main reset.
set rdata_gate u_regs.u_rdata_gate.u_cell
set rdata_neighbours {}
set main_resets {}
for {set bit 0} {$bit < 12} {incr bit} {
  lappend rdata_neighbours [register u_regs.rdata_hold\[$bit\]]
}
foreach name {dropped_beats early_headers} {
  for {set bit 0} {$bit < 16} {incr bit} {
    lappend main_resets [register u_regs.$name\[$bit\]]
  }
}
set main_reset_nets [nets_of $main_resets RESET_B]
set field_flops {}
for {set bit 0} {$bit < 12} {incr bit} {
  set place [lindex $rdata_places $bit]
  set hold_mux [take mux2 $place]
  set next [output $hold_mux X eco_blank_hold_${bit}_out]
  lassign [new_flop "u_regs.blank_mask\[$bit\]" $rdata_gate $place $next \
    [net_with_room $main_reset_nets $place] $rdata_neighbours] flop q
  attach $hold_mux A0 $q
  attach $hold_mux A1 [dict get $hold_data $bit]
  attach $hold_mux S $write_blank([expr {$bit / 6}])
  lappend field_flops $flop
  set field($bit) $q
}

# READ-BACK
# The field joins the read data at 0x0014, and VERSION's revision moves from 0x01 to 0x02.
for {set bit 0} {$bit < 12} {incr bit} {
  set holding [register u_regs.rdata_hold\[$bit\]]
  set before [pin_net $holding D]
  set place [location $holding]
  if {$bit == 8} {
    set before [gate eco_revision_$bit nor2b $place [list A $read_version B_N $before] Y]
  } elseif {$bit == 9} {
    set before [gate eco_revision_$bit or2 $place [list A $before B $read_version] X]
  }
  set after [gate eco_read_blank_bit_$bit a21o $place \
    [list A1 $read_blank([expr {$bit / 6}]) A2 $field($bit) B1 $before] X]
  attach $holding D $after
}

# SLOT MASK
# The sequencer's copy loads with the slot header at a first pass start. Like slot_k beside
# it, it has no reset.
set info_gate u_read_sequencer.u_info_gate.u_cell
set info_neighbours {}
for {set bit 0} {$bit < 8} {incr bit} {
  lappend info_neighbours [register u_read_sequencer.slot_k\[$bit\]]
}
set info_place [location [register u_read_sequencer.slot_k\[0\]]]
set slot_flops {}
for {set channel 0} {$channel < 12} {incr channel} {
  lassign [new_flop "u_read_sequencer.slot_blank\[$channel\]" $info_gate $info_place $field($channel) "" \
    $info_neighbours] flop q
  lappend slot_flops $flop
  set slot_blank($channel) $q
}

# SELECT GATES
# The last select tag of the merge loads tag_b_select & ~slot_blank.
for {set channel 0} {$channel < 12} {incr channel} {
  set tag [register u_channel_store.tag_c_select\[$channel\]]
  set select [gate eco_select_$channel nor2b [location $tag] \
    [list A $slot_blank($channel) B_N [pin_net $tag D]] Y]
  attach $tag D $select
}

# SCAN
# Each new flop goes into its clock's chain right after the nearest flop on its own leaf that
# has a successor, which then takes its scan input from the new flop. Where no flop on the leaf
# drives its successor directly, links through repair's buffers, delay cells and inverter
# pairs count too; the new flop then goes in after them, so that no repeater is left without
# a load.
proc scan_successor {flop depth_limit} {
  set todo [list [list [pin_net $flop Q] 0]]
  for {set depth 0} {$depth < $depth_limit && [llength $todo]} {incr depth} {
    set next {}
    foreach entry $todo {
      lassign $entry net inverted
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set master [[[$iterm getInst] getMaster] getName]
        if {[[$iterm getMTerm] getName] eq $::scan_data_pin && !$inverted} {
          return $iterm
        }
        if {[regexp {^sg13g2_(buf_\d+|dlygate\w+|inv_\d+)$} $master -> kind]} {
          set output [[$iterm getInst] getFirstOutput]
          if {$output ne "NULL" && [$output getNet] ne "NULL"} {
            lappend next [list [$output getNet] [expr {$inverted ^ [string match inv_* $kind]}]]
          }
        }
      }
    }
    set todo $next
  }
  return NULL
}

proc stitch {flop} {
  set place [location $flop]
  set best NULL
  foreach depth_limit {1 6} {
    set best_distance 1e18
    foreach sink [clock_sinks [pin_net $flop CLK]] {
      set other [$sink getInst]
      if {$other in $::new_flops} {
        continue
      }
      set successor [scan_successor $other $depth_limit]
      if {$successor ne "NULL" && [distance [location $other] $place] < $best_distance} {
        set best_distance [distance [location $other] $place]
        set best [list $other $successor]
      }
    }
    if {$best ne "NULL"} {
      break
    }
  }
  if {$best eq "NULL"} {
    error "no chain flop on the leaf of [plain_name $flop]"
  }
  lassign $best previous successor
  attach $flop $::scan_data_pin [$successor getNet]
  attach [$successor getInst] $::scan_data_pin [pin_net $flop Q]
}

foreach flop [concat $hold_flops $field_flops $slot_flops] {
  stitch $flop
}
global_connect

# FANOUT
# Nets that the stage loaded must stay within the library's fanout limit.
dict for {name net} $touched {
  if {[net_fanout $net] > $leaf_size} {
    error "net $name drives [net_fanout $net] loads, over $leaf_size"
  }
}

# ROUTING
# No cell moves, so the wires of every touched net are taken up and routed again with the rest
# left in place, on the signal layers alone.
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
set drc_report $layout_dir/eco_route_drc.rpt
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

# CELL COUNTS
# Fill counts too, since every base layer stays as it is. Any added, removed, resized or moved
# cell stops the stage.
set counts [dict create added 0 removed 0 resized 0 moved 0]
set present [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set present $name 1
  if {![dict exists $base_cells $name]} {
    dict incr counts added
    continue
  }
  lassign [dict get $base_cells $name] base_master x y orient
  lassign [$inst getLocation] now_x now_y
  if {$base_master ne [[$inst getMaster] getName]} {
    dict incr counts resized
  }
  if {$x != $now_x || $y != $now_y || $orient ne [$inst getOrient]} {
    dict incr counts moved
  }
}
dict for {name state} $base_cells {
  if {![dict exists $present $name]} {
    dict incr counts removed
  }
}

# SPARES USED
# By zone and kind, with those left free.
set usage [dict create]
foreach inst [$block getInsts] {
  if {![string match ${spare_prefix}* [$inst getName]]} {
    continue
  }
  set key [list [spare_zone $inst] [[$inst getMaster] getName]]
  if {![dict exists $usage $key]} {
    dict set usage $key {0 0}
  }
  lassign [dict get $usage $key] in_use left
  if {$inst in $used} {
    incr in_use
  } else {
    incr left
  }
  dict set usage $key [list $in_use $left]
}
set report [open $layout_dir/eco_cells.rpt w]
dict for {kind count} $counts {
  puts $report "$kind $count"
}
puts $report "spares_used [llength $used]"
puts $report "nets_rerouted [dict size $touched]"
close $report
set report [open $layout_dir/eco_spares.rpt w]
puts $report "zone kind used free"
foreach key [lsort [dict keys $usage]] {
  puts $report "$key [dict get $usage $key]"
}
close $report
puts "ECO cells: $counts, [llength $used] spares used, [dict size $touched] nets rerouted"
set eco_cell_limit 250                   ;# cells that a change may add or move, from the specification
if {[llength $used] > $eco_cell_limit} {
  error "[llength $used] spares used, over $eco_cell_limit"
}
if {[dict get $counts added] + [dict get $counts removed] + [dict get $counts resized] + [dict get $counts moved]} {
  error "the change is not one of metal and vias alone: $counts"
}

# FINAL VIEWS
write_db $layout_dir/final.odb
write_def $layout_dir/final.def
write_verilog -remove_cells $fill_cells $layout_dir/final.v
