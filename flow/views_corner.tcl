source [file dirname [info script]]/settings.tcl

set views_dir $::env(VIEWS_DIR)
set corner $::env(VIEWS_CORNER)

# One corner a session: with several loaded, the fast model takes the slow clock-to-output.
foreach lib [dict get $corner_libs $corner] {
  read_liberty $lib
}
read_db $layout_dir/final.odb

# PARASITICS
# The corner's copy of the final layout's extraction, scaled as the sign-off scales it.
write_scaled_spef $views_dir/nominal/vdu.spef $views_dir/vdu_$corner.spef [dict get $wire_cap_scale $corner]
read_spef $views_dir/vdu_$corner.spef

# TIMING MODEL
# The functional constraints without their driving cells, which would add the slow library's
# buffer to every arc.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_MODEL_SDC)
report_checks -path_delay min_max -format end -group_path_count 1 -digits 3
write_timing_model -library_name vdu_$corner -cell_name vdu $views_dir/vdu_$corner.lib
