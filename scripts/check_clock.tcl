source [file join [file dirname [info script]] .. flow settings.tcl]

set max_skew 0.3                         ;# ns between registers of one clock, each corner
set max_insertion 3.0                    ;# ns at the slow corner
set min_lead(slow) 0.69                  ;# hold into the macros at each corner
set min_lead(fast) 0.29
set max_lead_slow [expr {$macro_lead + $macro_lead_tolerance}]
set spare_reach 150.0                    ;# um around the leaves' registers
# On the ECO's layout the reserved slots and room are taken, and the leaves must only stay
# within the fanout limit.
set eco_applied [expr {[info exists ::env(ECO_APPLIED)] && $::env(ECO_APPLIED)}]
set failures 0

# A miss whose key stands in signoff/pending is open, not failed; a listed key under which
# nothing misses fails, since its row must go.
set pending_keys {}
set pending_file [file join [file dirname [info script]] .. signoff pending]
if {[file exists $pending_file]} {
  set file [open $pending_file]
  foreach line [split [read $file] \n] {
    if {[llength $line] && ![string match #* [lindex $line 0]]} {
      lappend pending_keys [lindex $line 0]
    }
  }
  close $file
}
set own_keys {clock_skew}
set missed_keys {}
set open_items 0

proc verdict {ok message {key ""}} {
  if {$ok} {
    puts "PASS $message"
  } elseif {$key ne "" && $key in $::pending_keys} {
    puts "OPEN $message (listed as $key)"
    lappend ::missed_keys $key
    incr ::open_items
  } else {
    puts "FAIL $message"
    incr ::failures
  }
}

define_corners slow fast
set ::timing_corners {slow fast}
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints

# PARASITICS
# A routed layout is extracted; a placed one is estimated.
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  define_process_corner -ext_model_index 0 X
  set spef [file join $layout_dir check clock.spef]
  file mkdir [file dirname $spef]
  extract_wires $spef
  read_corner_spefs $spef
} else {
  estimate_parasitics -placement
}
puts "Parasitics: [expr {$routed ? "extracted" : "estimated from placement"}]"
report_worst_slack -max
report_worst_slack -min

# LEAVES
lassign [mouth_box] mouth_x0 mouth_y0 mouth_x1 mouth_y1
set largest 0
set largest_mouth 0
foreach net [clock_network clk] {
  set sinks [clock_sinks $net]
  set largest [expr {max($largest, [llength $sinks])}]
  foreach sink $sinks {
    lassign [iterm_location $sink] x y
    if {$x >= $mouth_x0 && $x <= $mouth_x1 && $y >= $mouth_y0 && $y <= $mouth_y1} {
      set largest_mouth [expr {max($largest_mouth, [llength $sinks])}]
      break
    }
  }
}
verdict [expr {$largest <= $leaf_size}] "largest clk leaf $largest sinks (at most $leaf_size)"
set mouth_limit [expr {$eco_applied ? $leaf_size : $mouth_leaf_size}]
verdict [expr {$largest_mouth <= $mouth_limit}] \
  "largest clk leaf in the mouth region $largest_mouth sinks (at most $mouth_limit)"

# Row area inside a box, and the part of it in gaps between cells (fill aside) that are at
# least one scan flop wide.
proc free_area {box} {
  lassign $box x0 y0 x1 y1
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::scan_flop]
  set flop_width [expr {double([$master getWidth]) / [$block getDbUnitsPerMicron]}]
  set cells {}
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [string match sg13g2_fill_* $name] || [string match sg13g2_decap_* $name]} {
      continue
    }
    lassign [box_um [$inst getBBox]] u0 v0 u1 v1
    if {$u1 > $x0 && $u0 < $x1 && $v1 > $y0 && $v0 < $y1} {
      lappend cells [list $u0 $v0 $u1 $v1]
    }
  }
  set total 0.0
  set free 0.0
  foreach row [$block getRows] {
    lassign [box_um [$row getBBox]] u0 v0 u1 v1
    set left [expr {max($x0, $u0)}]
    set right [expr {min($x1, $u1)}]
    if {$right <= $left || $v1 <= $y0 || $v0 >= $y1} {
      continue
    }
    set height [expr {$v1 - $v0}]
    set total [expr {$total + ($right - $left) * $height}]
    set taken {}
    foreach cell $cells {
      lassign $cell c0 d0 c1 d1
      if {$d1 > $v0 && $d0 < $v1 && $c1 > $left && $c0 < $right} {
        lappend taken [list $c0 $c1]
      }
    }
    set edge $left
    foreach span [lsort -real -index 0 $taken] {
      lassign $span c0 c1
      if {$c0 - $edge >= $flop_width} {
        set free [expr {$free + ($c0 - $edge) * $height}]
      }
      set edge [expr {max($edge, $c1)}]
    }
    if {$right - $edge >= $flop_width} {
      set free [expr {$free + ($right - $edge) * $height}]
    }
  }
  return [list $free $total]
}

# ECO LEAVES
# Free slots on the leaves that the blanking ECO's flops will join, and free spare flops near them.
foreach {gate slots} $eco_leaf_slots {
  set free 0
  set x0 1e9
  set y0 1e9
  set x1 -1e9
  set y1 -1e9
  set listing {}
  set most 0
  foreach net [gate_leaves $gate] {
    set fanout [net_fanout $net]
    set most [expr {max($most, $fanout)}]
    set free [expr {$free + max(0, $leaf_size - $fanout)}]
    lappend listing "[$net getName]:$fanout"
    foreach sink [clock_sinks $net] {
      lassign [iterm_location $sink] x y
      set x0 [expr {min($x0, $x)}]
      set y0 [expr {min($y0, $y)}]
      set x1 [expr {max($x1, $x)}]
      set y1 [expr {max($y1, $y)}]
    }
  }
  puts "  leaves and fanouts: $listing"
  if {$eco_applied} {
    verdict [expr {[llength $listing] > 0 && $most <= $leaf_size}] \
      "below $gate leaves of at most $most sinks (at most $leaf_size), $free free slots left"
    continue
  }
  verdict [expr {$free >= $slots}] "below $gate $free free leaf slots (at least $slots)"
  if {![llength $listing]} {
    continue
  }
  set spares 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ${spare_prefix}* [$inst getName]] || [[$inst getMaster] getName] ne $scan_flop || \
        [[$inst getFirstOutput] getNet] ne "NULL"} {
      continue
    }
    lassign [box_um [$inst getBBox]] u0 v0 u1 v1
    if {$u1 >= $x0 - $spare_reach && $u0 <= $x1 + $spare_reach && $v1 >= $y0 - $spare_reach && \
        $v0 <= $y1 + $spare_reach} {
      incr spares
    }
  }
  verdict [expr {$spares >= $slots}] [format \
    "free spare flops within %.0f um of those leaves' registers %d (at least %d)" $spare_reach $spares $slots]
}

# ECO TIMING ROOM
# The blanking change's endpoints keep the room that the flow's settings give them, which is
# what a trial metal-only ECO took there.
set room_groups [dict create]
foreach pattern [expr {$eco_applied ? {} : $eco_room_pins}] {
  dict lappend room_groups [regsub {\[\d+\]\*} $pattern {[11:0]}] $pattern
}
dict for {pattern members} $room_groups {
  set worst 1e9
  set count 0
  foreach pin [get_pins -quiet $members] {
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack > 1e20} {
      continue
    }
    set worst [expr {min($worst, $slack)}]
    incr count
  }
  verdict [expr {$count > 0 && $worst >= $eco_room}] [format \
    "setup slack at %s: %.3f ns over %d pins (at least %.2f)" $pattern $worst $count $eco_room]
}

# SKEW AND INSERTION
foreach clock {clk cfg_clk} {
  set pins {}
  foreach net [clock_network $clock] {
    foreach sink [clock_sinks $net] {
      if {[[$sink getMTerm] getName] eq "CLK"} {
        lappend pins "[[$sink getInst] getName]/CLK"
      }
    }
  }
  foreach corner {slow fast} {
    set early 1e9
    set late -1e9
    set untimed 0
    foreach pin $pins {
      set arrival [pin_arrival $pin $corner max]
      if {$arrival < 0} {
        incr untimed
        continue
      }
      if {$arrival < $early} {
        set early $arrival
        set earliest $pin
      }
      if {$arrival > $late} {
        set late $arrival
        set latest $pin
      }
    }
    verdict [expr {$untimed == 0 && [llength $pins] > 0}] \
      "$clock at $corner: [llength $pins] register clock pins, $untimed untimed"
    if {$untimed == [llength $pins]} {
      continue
    }
    set skew [expr {$late - $early}]
    verdict [expr {$skew <= $max_skew}] [format "%s skew at %s %.3f ns (insertion %.3f to %.3f ns)" \
      $clock $corner $skew $early $late] clock_skew
    puts "  earliest $earliest, latest $latest"
    if {$clock eq "clk" && $corner eq "slow"} {
      verdict [expr {$late <= $max_insertion}] [format "clk insertion at slow %.3f ns (at most %.1f)" \
        $late $max_insertion]
    }
  }
}

# MACRO LEAD
# The lead is the mean arrival at a macro's registers less the arrival at its A_CLK.
foreach corner {slow fast} {
  set leads {}
  foreach macro [sram_instances] {
    set total 0.0
    set count 0
    foreach reg [macro_registers $macro] {
      set arrival [pin_arrival "[$reg getName]/CLK" $corner max]
      if {$arrival >= 0} {
        set total [expr {$total + $arrival}]
        incr count
      }
    }
    set macro_arrival [pin_arrival "[$macro getName]/A_CLK" $corner max]
    if {$count == 0 || $macro_arrival < 0} {
      verdict 0 "[plain_name $macro] at $corner: no timed registers or clock"
      continue
    }
    lappend leads [expr {$total / $count - $macro_arrival}]
  }
  if {![llength $leads]} {
    continue
  }
  set least [tcl::mathfunc::min {*}$leads]
  set most [tcl::mathfunc::max {*}$leads]
  verdict [expr {$least >= $min_lead($corner)}] [format "macro lead at %s %.3f to %.3f ns (at least %.2f)" \
    $corner $least $most $min_lead($corner)]
  if {$corner eq "slow"} {
    verdict [expr {$most <= $max_lead_slow}] [format "macro lead at slow at most %.2f ns" $max_lead_slow]
  }
}

foreach key $own_keys {
  if {$key in $pending_keys && $key ni $missed_keys} {
    verdict 0 "$key stands in signoff/pending, but nothing misses under it"
  }
}
if {$failures} {
  puts "$failures clock checks failed"
  exit 1
}
if {$open_items} {
  puts "All clock checks passed but $open_items open ones listed in signoff/pending"
} else {
  puts "All clock checks passed"
}
