source [file join [file dirname [info script]] .. flow settings.tcl]

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $layout_dir/detail_place.def
set die [box_um [[ord::get_db_block] getDieArea]]
set picture_width 800                    ;# pixels; narrower pictures leave the cells out

# Cells, macros and pins without the supply grid and the instance names, then the
# estimated routing congestion over them.
set plain [list \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false}]
save_image -area $die -width $picture_width {*}$plain [file normalize $layout_dir/vdu_placed.png]
save_image -area $die -width $picture_width {*}$plain \
  -display_option [list "Heat Maps/Estimated Congestion (RUDY)" true] \
  [file normalize $layout_dir/vdu_congestion.png]
