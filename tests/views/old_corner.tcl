source [file join [file dirname [info script]] .. .. flow settings.tcl]

# The slow corner's views as release 1.1 extracted them, for the timing check that must fail on
# them: the layout tool's own extraction with the database's cut resistances, and the rule tables
# scaled by 1.17 in resistance and 1.12 in capacitance.
set old_dir $::env(OLD_VIEWS_DIR)
foreach lib $slow_libs {
  read_liberty $lib
}
read_db $layout_dir/final.odb

# RULES
set res_scale 1.17
set cap_scale 1.12
set rules $old_dir/extraction_slow.rules
set source [open $extraction_rules]
set target [open $rules w]
set number {([-+0-9.eE]+)}
set resistance_table 0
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

# VIEWS
extract_parasitics -ext_model_file $rules
write_spef $old_dir/vdu_slow.spef
read_spef $old_dir/vdu_slow.spef
set ::clock_tree_built 1
read_sdc $::env(VIEWS_MODEL_SDC)
write_timing_model -library_name vdu_slow -cell_name vdu $old_dir/vdu_slow.lib
