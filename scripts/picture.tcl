source [file join [file dirname [info script]] .. flow settings.tcl]

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $layout_dir/final.def
set die [box_um [[ord::get_db_block] getDieArea]]
set picture_width 800                    ;# pixels; narrower pictures leave the cells out

# Cells, macros, pins and the wires on Metal2 to Metal4, without fill, the supply grid and the
# instance names. The Metal5 wires cover the whole die at this scale.
set plain [list \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} \
  -display_option [list "Instances/Physical/Fill cell" false] \
  -display_option {Layers/Metal5 false} \
  -display_option {Layers/TopMetal1 false}]
save_image -area $die -width $picture_width {*}$plain [file normalize $layout_dir/vdu_routed.png]
