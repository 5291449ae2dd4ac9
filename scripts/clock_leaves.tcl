# Histogram of the clock tree's leaves of a finished layout: for each clock, the number of
# leaf nets with each count of register and macro clock pins, as rows of
# "clock sinks leaves" in LEAF_TABLE.
source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(LEAF_DEF)

set table [open $::env(LEAF_TABLE) w]
puts $table "clock\tsinks\tleaves"
foreach clock {clk cfg_clk} {
  set histogram [dict create]
  foreach net [clock_network $clock] {
    set sinks [llength [clock_sinks $net]]
    if {$sinks > 0} {
      dict incr histogram $sinks
    }
  }
  foreach sinks [lsort -integer [dict keys $histogram]] {
    puts $table "$clock\t$sinks\t[dict get $histogram $sinks]"
  }
}
close $table
