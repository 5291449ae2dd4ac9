source [file dirname [info script]]/settings.tcl

load_stage scan_swap

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Metal1 rails and Metal5 straps both run east to west, so each joins the TopMetal1 straps,
# which are the block's supply pins. Each Metal5 strap lies between two rails, and a VDD and
# VSS strap share a pair of rows: spread apart or over rails, the straps blocked the rails'
# via stacks to TopMetal1 (PDN-0179).
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer Metal5 -width $strap_m5_width -pitch $strap_m5_pitch \
  -offset [expr {$row_height / 2}] -spacing [expr {$row_height - $strap_m5_width}]
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $strap_tm1_width -pitch $strap_tm1_pitch \
  -offset $strap_tm1_offset -extend_to_core_ring
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {Metal5 TopMetal1}

# MACRO GRID
# The macros' supply pins stand upright on Metal4; Metal5 straps cross them.
define_pdn_grid -macro -name sram_grid -cells $sram_master -voltage_domains CORE \
  -halo {0 0} -grid_over_boundary
add_pdn_stripe -grid sram_grid -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch \
  -offset [expr {$sram_strap_pitch / 4}]
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage grid
