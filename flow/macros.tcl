source [file dirname [info script]]/settings.tcl

load_stage floorplan
set block [ord::get_db_block]
set header [header_macro]
set macros [lsearch -all -inline -not -exact [sram_instances] $header]
if {[llength $macros] != $field_columns * $field_pairs * 2} {
  error "expected [expr {$field_columns * $field_pairs * 2}] $sram_master instances, found [llength $macros]"
}
lassign [core_box] core_llx core_lly core_urx core_ury
set master [[lindex $macros 0] getMaster]
set macro_width [expr {double([$master getWidth]) / [$block getDbUnitsPerMicron]}]
set macro_height [expr {double([$master getHeight]) / [$block getDbUnitsPerMicron]}]

# TRACK OFFSET FOR THE SIGNAL PINS
# The macro's Metal2 pins are not on one pitch, so the x offset is chosen that puts the most
# pins on a Metal2 track, with a wire of the least width inside the pin.
set pitch [um $track_pitch_x]
set grid [[ord::get_db_tech] getManufacturingGrid]
set wire_width [[[ord::get_db_tech] findLayer Metal2] getWidth]
set pins {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ne "SIGNAL"} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach geometry [$mpin getGeometry] {
      if {[[$geometry getTechLayer] getName] eq "Metal2"} {
        lappend pins [list [expr {([$geometry xMin] + [$geometry xMax]) / 2}] \
          [expr {([$geometry xMax] - [$geometry xMin] - $wire_width) / 2}]]
      }
    }
  }
}
set best_offset 0
set best_count -1
for {set offset 0} {$offset < $pitch} {incr offset $grid} {
  set count 0
  foreach pin $pins {
    lassign $pin centre slack
    set miss [expr {($centre + $offset) % $pitch}]
    if {min($miss, $pitch - $miss) <= $slack} {
      incr count
    }
  }
  if {$count > $best_count} {
    set best_count $count
    set best_offset $offset
  }
}
puts "Macro x offset [expr {double($best_offset) / [um 1]}] um puts $best_count of [llength $pins] Metal2 pins on tracks"

proc snap_x {x} {
  set pitch [um $::track_pitch_x]
  set units [um $x]
  return [expr {(($units - $::best_offset) / $pitch) * $pitch + $::best_offset}]
}

# FIELD GEOMETRY
# Channel rows and the pair pitch are whole rows. Each pin edge stands one Metal1 pitch
# beyond the channel's outer rails, which would otherwise overlap the macro's Metal1.
set rail_clearance $track_pitch_y
set channel_rows [expr {round($channel_height / $row_height) * $row_height}]
set channel [expr {$channel_rows + 2 * $rail_clearance}]
set pair_height [expr {2 * $macro_height + $channel}]
set pair_pitch [expr {ceil(($pair_height + $pair_gap) / $row_height) * $row_height}]
set field_height [expr {($field_pairs - 1) * $pair_pitch + $pair_height}]
set header_gap 0.0
if {$header ne ""} {
  set header_gap [expr {round($header_channel_height / $row_height) * $row_height + $macro_height}]
}
set first_mouth [expr {$core_lly + ($core_ury - $core_lly - $field_height - $header_gap) / 2 + $header_gap + $macro_height}]
set first_mouth [expr {$core_lly + round(($first_mouth - $core_lly) / $row_height) * $row_height - $rail_clearance}]
set column_x {}
for {set column 0} {$column < $field_columns} {incr column} {
  lappend column_x [snap_x [expr {$core_llx + $field_offset_x + $column * ($macro_width + $column_gap)}]]
}

# MACROS
# In each pair the lower macro is mirrored so that both face the channel with their pins.
set index 0
for {set pair 0} {$pair < $field_pairs} {incr pair} {
  set mouth_y [expr {$first_mouth + $pair * $pair_pitch}]
  foreach x $column_x {
    foreach {orient y} [list MX [expr {$mouth_y - $macro_height}] R0 [expr {$mouth_y + $channel}]] {
      set inst [lindex $macros $index]
      $inst setOrient $orient
      $inst setLocation $x [um $y]
      $inst setPlacementStatus FIRM
      puts [format "%-48s %s %9.3f %9.3f" [plain_name $inst] $orient [expr {double($x) / [um 1]}] $y]
      incr index
    }
  }
}

# HEADER MACRO
# The derivative's header macro stands below one column, mirrored so that its pins face the back
# of the column's lowest macro across a channel of its own.
if {$header ne ""} {
  set header_y [expr {$first_mouth - $header_gap - $macro_height}]
  set header_x [lindex $column_x $header_column]
  $header setOrient MX
  $header setLocation $header_x [um $header_y]
  $header setPlacementStatus FIRM
  puts [format "%-48s %s %9.3f %9.3f" [plain_name $header] MX [expr {double($header_x) / [um 1]}] $header_y]
  lappend macros $header
}

# KEEP-OUTS
# Cells stay off the macros' edges but for the pin edges, out of the gap between the
# columns beside the macros, and out of the gap between pairs.
proc block_area {x0 y0 x1 y1} {
  odb::dbBlockage_create [ord::get_db_block] [um $x0] [um $y0] [um $x1] [um $y1]
}

foreach inst $macros {
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  if {[$inst getOrient] eq "MX"} {
    block_area [expr {$x0 - $macro_halo}] [expr {$y0 - $macro_halo}] [expr {$x1 + $macro_halo}] $y1
  } else {
    block_area [expr {$x0 - $macro_halo}] $y0 [expr {$x1 + $macro_halo}] [expr {$y1 + $macro_halo}]
  }
}
set field [field_geometry]
lassign [dict get $field box] field_llx field_lly field_urx field_ury
set west_column_end [expr {double([lindex $column_x 0]) / [um 1] + $macro_width}]
set east_column_start [expr {double([lindex $column_x end]) / [um 1]}]
set previous_top {}
foreach row [dict get $field channels] {
  lassign $row x0 y0 x1 y1
  block_area $west_column_end [expr {$y0 - $macro_height}] $east_column_start $y0
  block_area $west_column_end $y1 $east_column_start [expr {$y1 + $macro_height}]
  if {$previous_top ne ""} {
    block_area [expr {$field_llx - $macro_halo}] $previous_top [expr {$field_urx + $macro_halo}] [expr {$y0 - $macro_height}]
  }
  set previous_top [expr {$y1 + $macro_height}]
}

# Rows in the gap between the columns are dropped: that gap only carries wires. The row
# beside each pin edge goes too, within the macro's width: its rail would stand 0.20 um from
# the macro's Metal1 obstruction, which the wide-metal rule keeps 0.60 um away.
set rail_cut [expr {$rail_macro_spacing + $rail_width / 2}]
cut_rows -halo_width_x $macro_halo -halo_width_y $rail_cut -row_min_width [expr {$column_gap + 1.0}]

save_stage macros
