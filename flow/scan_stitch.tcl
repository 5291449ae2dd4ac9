source [file dirname [info script]]/settings.tcl

load_stage spares
read_constraints
set block [ord::get_db_block]

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {flop} {
  set iterm [$flop findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_q_[$flop getId]"]
    $iterm connect $net
  }
  return $net
}

proc remove_unloaded {net} {
  if {$net eq "NULL" || [$net getBTermCount] > 0} {
    return
  }
  set iterms [$net getITerms]
  if {[llength $iterms] > 1} {
    return
  }
  set inputs {}
  foreach iterm $iterms {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] || ![regexp {_(tielo|tiehi|buf_\d+|inv_\d+)$} [[$inst getMaster] getName]]} {
      return
    }
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_unloaded $input
  }
}

# A flop whose data comes from a port or from another clock's register may be the first
# stage of a synchronizer, and no chain ends on one.
proc samples_other_domain {flop clock} {
  foreach start [get_fanin -to [get_pins [$flop getName]/D] -startpoints_only -flat] {
    if {[get_property $start is_port]} {
      return 1
    }
    set names {}
    foreach pin [get_pins -of_objects [get_cells -of_objects $start] -filter "is_clock==1"] {
      foreach source [get_property $pin clocks] {
        lappend names [get_full_name $source]
      }
    }
    if {[llength $names] && $clock ni $names} {
      return 1
    }
  }
  return 0
}

# CHAINS BY CLOCK AND LOCATION
# Flops are taken in columns, up one column and down the next, and cut into chains of equal
# length; each clock has chains of its own.
set chain 0
foreach {clock count} $scan_clock_chains {
  set flops {}
  foreach cell [all_registers -clock $clock -edge_triggered -cells] {
    set inst [$block findInst [get_full_name $cell]]
    if {$inst ne "NULL" && [string match $scan_flop_pattern [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  lassign [core_box] core_llx core_lly core_urx core_ury
  set column_width [expr {($core_urx - $core_llx) / (4 * $count)}]
  set ordered {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set column [expr {int(($x / double([um 1]) - $core_llx) / $column_width)}]
    set key [expr {$column % 2 ? -$y : $y}]
    lappend ordered [list $column $key $flop]
  }
  set ordered [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $ordered]] {lindex $entry 2}]
  set total [llength $ordered]
  for {set part 0} {$part < $count} {incr part} {
    set first [expr {$part * $total / $count}]
    set last [expr {($part + 1) * $total / $count - 1}]
    set members [lrange $ordered $first $last]
    for {set end [expr {[llength $members] - 1}]} {$end > 0} {incr end -1} {
      if {![samples_other_domain [lindex $members $end] $clock]} {
        break
      }
    }
    set members [concat [lreplace $members $end $end] [list [lindex $members $end]]]

    set previous [port_net "scan_in\[$chain\]"]
    foreach flop $members {
      [$flop findITerm $scan_data_pin] connect $previous
      set previous [output_net $flop]
    }

    # The scan output was tied low until now. The port takes a net of its own from a gate
    # after the chain's last flop, and the tie logic that drove only the port is removed.
    # The gate holds the port at 0 in functional mode, where most last flops have no reset
    # and would show an unknown value after reset.
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tie_net [$port getNet]
    $port disconnect
    set out_net [odb::dbNet_create $block "scan_out_chain_$chain"]
    $port connect $out_net
    remove_unloaded $tie_net
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $scan_out_gate] "scan_out_gate_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm B] connect [port_net scan_en]
    [$buffer findITerm X] connect $out_net
    lassign [[lindex $members end] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "Chain $chain on $clock: [llength $members] flops, ends at [plain_name [lindex $members end]]"
    incr chain
  }
}
if {$chain != $scan_chains} {
  error "stitched $chain chains, expected $scan_chains"
}

save_stage scan_stitch
