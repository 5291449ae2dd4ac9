source [file dirname [info script]]/settings.tcl

# The layout tool's own extraction gives clock nets about a tenth more capacitance than the
# sign-off's on the same rules, so the routed layout is extracted from its DEF as the sign-off
# extracts it.
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(EXTRACT_DEF)
define_process_corner -ext_model_index 0 X
extract_wires $::env(EXTRACT_SPEF)
