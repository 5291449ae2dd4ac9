source [file join [file dirname [info script]] .. flow settings.tcl]

set views_dir $::env(VIEWS_DIR)
set mode $::env(VIEWS_MODE)
set failures 0

proc verdict {ok message} {
  puts "[expr {$ok ? "PASS" : "FAIL"}] $::mode: $message"
  if {!$ok} {
    incr ::failures
  }
}

# Runs a script at the top level and returns what it printed, warnings and errors included.
proc printed {script} {
  set ::printed_script $script
  set ::printed_error ""
  sta::with_output_to_variable ::printed_text {
    if {[catch {uplevel #0 $::printed_script} message]} {
      set ::printed_error $message
    }
  }
  return [string trim "$::printed_text\n$::printed_error"]
}

# NETLIST
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_libraries
read_verilog $views_dir/vdu.v
link_design vdu

# TIMING MODELS
# Each reads as a library that holds the block's cell.
foreach corner {slow typ fast} {
  set text [printed [list read_liberty $views_dir/vdu_$corner.lib]]
  set cells [get_lib_cells -quiet vdu_$corner/vdu]
  verdict [expr {$text eq "" && [llength $cells] == 1}] \
    "timing model $corner reads as vdu_$corner/vdu[expr {$text eq "" ? "" : ": $text"}]"
}

# CONSTRAINTS
# The mode's SDC reads on the netlist without a warning, its clocks are propagated, and the
# timer finds nothing unconstrained.
set ::clock_tree_built 1
set text [printed [list read_sdc $views_dir/vdu_$mode.sdc]]
verdict [expr {$text eq ""}] "vdu_$mode.sdc reads without a message[expr {$text eq "" ? "" : ": $text"}]"

foreach clock {clk cfg_clk} {
  set found [get_clocks -quiet $clock]
  set ok [expr {[llength $found] == 1}]
  if {$ok} {
    set period [get_property $found period]
    set ok [expr {[get_property $found is_propagated] && [llength [get_property $found sources]] == 1}]
    verdict $ok "clock $clock of $period ns, propagated, on port [get_full_name [get_property $found sources]]"
  } else {
    verdict 0 "no clock $clock"
  }
}

# Spare flops have their clocks tied low, so the timer lists them as unclocked. That list may
# hold only spare flops' clock pins on tie-low cells; every other message fails.
proc tied_low {pin} {
  set net [get_nets -quiet -of_objects [get_pins -quiet $pin]]
  if {$net eq ""} {
    return 0
  }
  foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
    if {[get_property [get_cells -of_objects $driver] ref_name] eq $::tie_low_cell} {
      return 1
    }
  }
  return 0
}

set text [printed {check_setup -verbose}]
set other {}
set spare_clocks 0
set stray_clocks {}
set in_unclocked 0
foreach line [split $text \n] {
  if {[regexp {^Warning: There are \d+ unclocked register/latch pins\.$} $line]} {
    set in_unclocked 1
  } elseif {$in_unclocked && [regexp {^\s+(\S+)$} $line -> pin]} {
    if {[string match ${spare_prefix}*/CLK $pin] && [tied_low $pin]} {
      incr spare_clocks
    } else {
      lappend stray_clocks $pin
    }
  } else {
    set in_unclocked 0
    lappend other $line
  }
}
set other [string trim [join $other \n]]
verdict [expr {[llength $stray_clocks] == 0}] \
  "unclocked register pins: $spare_clocks tied spare flop clocks[expr {[llength $stray_clocks] ? ", and [join [lrange $stray_clocks 0 4] {, }]" : ""}]"
verdict [expr {$other eq ""}] "check_setup is clean[expr {$other eq "" ? "" : ": [string range $other 0 400]"}]"

puts "$failures failures"
if {$failures} {
  exit 1
}
