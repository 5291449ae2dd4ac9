source [file join [file dirname [info script]] .. flow settings.tcl]

set max_skew 0.3                         ;# ns between registers of one clock, each corner
set max_insertion 3.0                    ;# ns at the slow corner
set min_lead(slow) 0.69                  ;# hold into the macros at each corner
set min_lead(fast) 0.29
set max_lead_slow [expr {$macro_lead + $macro_lead_tolerance}]
set failures 0

proc verdict {ok message} {
  puts "[expr {$ok ? "PASS" : "FAIL"}] $message"
  if {!$ok} {
    incr ::failures
  }
}

define_corners slow fast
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
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  set spef [file join $layout_dir check clock.spef]
  file mkdir [file dirname $spef]
  write_spef $spef
  read_spef $spef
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
verdict [expr {$largest_mouth <= $mouth_leaf_size}] \
  "largest clk leaf in the mouth region $largest_mouth sinks (at most $mouth_leaf_size)"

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
      $clock $corner $skew $early $late]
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

if {$failures} {
  puts "$failures clock checks failed"
  exit 1
}
puts "All clock checks passed"
