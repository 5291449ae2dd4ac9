source [file dirname [info script]]/settings.tcl

load_stage macros
lassign [core_box] core_llx core_lly core_urx core_ury
set die [box_um [[ord::get_db_block] getDieArea]]
set die_width [lindex $die 2]
set die_height [lindex $die 3]
set field [field_geometry]
set channels [dict get $field channels]

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return [lsort -unique $names]
}

# FROZEN PINS
# The 175 MHz grade takes the 150 MHz grade's slot, so its pins are those of release 1.2's
# routed base, as written by scripts/pins_from_def.py.
if {$frozen_pins ne ""} {
  source $frozen_pins
  save_stage pins
  exit
}

# DERIVED PINS
# The derivative keeps release 1.2's pins, edges and order on its smaller outline. West pins
# keep their height above the lowest channel, so that they still face the channel mouths.
# East and north pins keep their offset from the middle of their edge, but for pins within
# 400 um of a corner, which keep their distance from that corner. Every shift is a whole number
# of track pitches.
if {$flow_level eq "vduc"} {
  set release_die {2755.20 1527.12}
  set release_channel_low 404.04          ;# the lowest channel of release 1.2
  set pitch_x [expr {2 * $track_pitch_x}]
  set pitch_y [expr {2 * $track_pitch_y}]
  proc whole {value pitch} {
    return [expr {round($value / $pitch) * $pitch}]
  }
  set file [open flow/pins_release.tcl]
  set placed 0
  foreach line [split [read $file] \n] {
    if {![regexp {^place_pin -pin_name \{(\S+)\} -layer (\S+) -location \{(\S+) (\S+)\} -pin_size \{(\S+) (\S+)\}} $line \
        -> name layer x y width height]} {
      continue
    }
    lassign $release_die old_width old_height
    if {$x < 1.0} {
      set y [expr {$y + [whole [expr {[lindex $channels 0 1] - $release_channel_low}] $pitch_y]}]
    } elseif {$x > $old_width - 1.0 && $y < $old_height - 1.0} {
      set x [expr {$x + $die_width - $old_width}]
      set y [expr {$y + [whole [expr {($die_height - $old_height) / 2}] $pitch_y]}]
    } else {
      set y [expr {$y + $die_height - $old_height}]
      if {$x < 400.0} {
      } elseif {$x > $old_width - 400.0} {
        set x [expr {$x + $die_width - $old_width}]
      } else {
        set x [expr {$x + [whole [expr {($die_width - $old_width) / 2}] $pitch_x]}]
      }
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
    incr placed
  }
  close $file
  puts "Derived $placed pins from release 1.2's"
  save_stage pins
  exit
}

# EDGES
# Detection inputs face the west mouths of the channels, results leave at the centre of
# the east edge, and the register port sits at the centre of the north edge.
set west_low [lindex $channels 0 1]
set west_high [lindex $channels end 3]
set_io_pin_constraint -pin_names [port_names $west_pins] -region left:$west_low-$west_high

set east_low [expr {$die_height / 2 - $res_span / 2}]
set east_high [expr {$die_height / 2 + $res_span / 2}]
set_io_pin_constraint -pin_names [port_names $east_pins] -region right:$east_low-$east_high

set cfg_low [expr {$die_width / 2 - $cfg_span / 2}]
set cfg_high [expr {$die_width / 2 + $cfg_span / 2}]
set_io_pin_constraint -pin_names [port_names {cfg_*}] -region top:$cfg_low-$cfg_high
set other_north [port_names [lsearch -all -inline -not $north_pins cfg_*]]
set_io_pin_constraint -pin_names $other_north -region top:*

place_pins -hor_layers $pin_hor_layer -ver_layers $pin_ver_layer -exclude bottom:* -corner_avoidance 20

save_stage pins
