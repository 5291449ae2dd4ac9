source [file dirname [info script]]/settings.tcl

set views_dir $::env(VIEWS_DIR)
set mode $::env(VIEWS_MODE)

# CORNERS
# Both extremes are loaded, so that the port budgets count from the register nearest the
# mean clock arrival at each of them.
define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
read_db $layout_dir/final.odb
read_spef -corner slow $views_dir/vdu_slow.spef
read_spef -corner fast $views_dir/vdu_fast.spef

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc [mode_sdc $mode]
write_sdc -digits 4 $views_dir/vdu_$mode.sdc
