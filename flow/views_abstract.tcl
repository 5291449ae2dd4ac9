source [file dirname [info script]]/settings.tcl

set views_dir $::env(VIEWS_DIR)
read_db $layout_dir/final.odb

# ABSTRACT
# Every layer that the block uses is blocked over the whole outline, TopMetal1 included, so
# that the top neither routes through the block nor squeezes between its straps. TopMetal2
# and its vias stay free for the top's grid.
write_abstract_lef -bloat_occupied_layers $views_dir/vdu.lef

# NETLIST
write_verilog -remove_cells [concat $fill_cells {sg13g2_decap_*}] $views_dir/vdu.v
