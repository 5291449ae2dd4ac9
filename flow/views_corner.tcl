source [file dirname [info script]]/settings.tcl

set views_dir $::env(VIEWS_DIR)
set corner $::env(VIEWS_CORNER)

# CORNER
set typ_libs [list \
  $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $sram_dir/lib/${sram_master}_typ_1p20V_25C.lib]
set corner_libs [dict create slow $slow_libs typ $typ_libs fast $fast_libs]

# One corner a session: with several loaded, the fast model takes the slow clock-to-output.
foreach lib [dict get $corner_libs $corner] {
  read_liberty $lib
}
read_db $layout_dir/final.odb

# EXTRACTION RULES
# The platform's rules are the nominal set, as in the flow. Slow and fast scale their resistance
# and capacitance by the spread of the kit's maximum and minimum rule sets about its nominal one.
# The kit's sets are not used as they stand, because they give 2.7 times the platform's
# capacitance on this layout.
set rc_scale {slow {1.17 1.12} typ {1.0 1.0} fast {0.83 0.87}}   ;# resistance, capacitance
lassign [dict get $rc_scale $corner] res_scale cap_scale
set rules $views_dir/extraction_$corner.rules
set source [open $platform_dir/rcx_patterns.rules]
set target [open $rules w]
set number {([-+0-9.eE]+)}
set resistance_table 0
# A table row holds distance, coupling, fringe and resistance, except in the RESOVER tables,
# whose first three columns are geometry.
while {[gets $source line] >= 0} {
  if {[regexp {^Metal \d+ (\S+)} $line -> kind]} {
    set resistance_table [expr {$kind eq "RESOVER"}]
  }
  if {[regexp "^$number $number $number $number\$" $line -> distance coupling fringe resistance]} {
    if {!$resistance_table} {
      set coupling [format %.6g [expr {$coupling * $cap_scale}]]
      set fringe [format %.6g [expr {$fringe * $cap_scale}]]
    }
    set line "$distance $coupling $fringe [format %.6g [expr {$resistance * $res_scale}]]"
  }
  puts $target $line
}
close $source
close $target

# PARASITICS
extract_parasitics -ext_model_file $rules
write_spef $views_dir/vdu_$corner.spef
read_spef $views_dir/vdu_$corner.spef

# TIMING MODEL
# The functional constraints without their driving cells, which would add the slow library's
# buffer to every arc.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_MODEL_SDC)
report_checks -path_delay min_max -format end -group_path_count 1 -digits 3
write_timing_model -library_name vdu_$corner -cell_name vdu $views_dir/vdu_$corner.lib
