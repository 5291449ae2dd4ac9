# Setup and hold slack at the pins in PINS (space-separated), in the mode of SDC at the slow or
# fast corner (CORNER), on a routed DEF with its extracted SPEF.
source [file join [file dirname [info script]] .. flow settings.tcl]

foreach lib [dict get $corner_libs $::env(CORNER)] {
  read_liberty $lib
}
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(DEF)
read_spef $::env(SPEF)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
foreach name $::env(PINS) {
  set pin [get_pins $name]
  foreach {kind flag} {setup max hold min} {
    set path [find_timing_paths -to $pin -path_delay $flag]
    if {[llength $path] == 0} {
      puts "FAIL $name: no $kind path"
      continue
    }
    puts [format "%s %s %s slack %.3f ns" $::env(CORNER) $name $kind [get_property [lindex $path 0] slack]]
  }
}
