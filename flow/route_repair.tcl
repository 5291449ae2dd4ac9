source [file dirname [info script]]/settings.tcl

load_stage_corners detail_route
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer
set block [ord::get_db_block]

# TIED PINS
# Synthesis ties every constant pin, the reset pins of all registers without a reset among
# them, to one cell, and repair builds a tree of buffers and inverters below it across the die.
# A few of its nets run round a row of macros once routed, and the sign-off read slews up to
# 3.4 ns on their pins. Each pin of a net whose routed wire is longer than the limit gets a tie
# cell of its own beside it, and the repeaters left without a load are removed.
proc repeater_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

set todo {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $tie_high_cell || $master eq $tie_low_cell} {
    lappend todo [list [[repeater_output $inst] getNet] [expr {$master eq $tie_high_cell}]]
  }
}

set tied {}
set tree {}
set rerouted [dict create]
global_route -start_incremental
while {[llength $todo]} {
  lassign [lindex $todo 0] net high
  set todo [lrange $todo 1 end]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  set long [expr {$wire ne "NULL" && [$wire getLength] > [um $tie_wire_limit]}]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set load [$iterm getInst]
    if {[is_clock_repeater $load]} {
      lappend tree $load
      set inverting [string match sg13g2_inv_* [[$load getMaster] getName]]
      lappend todo [list [[repeater_output $load] getNet] [expr {$inverting ? !$high : $high}]]
      continue
    }
    if {!$long} {
      continue
    }
    set master [expr {$high ? $tie_high_cell : $tie_low_cell}]
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster $master] "tie_[llength $tied]"]
    set tie_net [odb::dbNet_create $block "tie_[llength $tied]_out"]
    [repeater_output $tie] connect $tie_net
    $iterm disconnect
    $iterm connect $tie_net
    lassign [$load getLocation] x y
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    lappend tied $tie
    dict set rerouted [$net getName] $net
    dict set rerouted [$tie_net getName] $tie_net
  }
}

# Repeaters of the tied tree left without a load go, from the leaves up.
set removed 0
set again 1
while {$again} {
  set again 0
  set kept {}
  foreach inst $tree {
    set output [[repeater_output $inst] getNet]
    if {$output ne "NULL" && ([$output getITermCount] > 1 || [$output getBTermCount] > 0)} {
      lappend kept $inst
      continue
    }
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} {
      dict unset rerouted [$output getName]
      odb::dbNet_destroy $output
    }
    if {$input ne "NULL"} {
      dict set rerouted [$input getName] $input
    }
    incr removed
    set again 1
  }
  set tree $kept
}
puts "Tie cells beside pins on long tied nets: [llength $tied], repeaters removed: $removed"

# LEGALIZATION AND ROUTING
# Only the new tie cells move; the wires of the nets that changed are routed again.
set locked {}
foreach inst [$block getInsts] {
  if {$inst ni $tied && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
dict for {name net} $rerouted {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
set drc_report $layout_dir/detail_route_drc.rpt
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

save_stage route_repair
