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

set text [printed {check_setup -verbose}]
verdict [expr {$text eq ""}] "check_setup is clean[expr {$text eq "" ? "" : ": [string range $text 0 400]"}]"

puts "$failures failures"
if {$failures} {
  exit 1
}
