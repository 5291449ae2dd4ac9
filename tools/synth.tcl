# The ECO revision synthesizes its patched copy of the RTL into a folder of its own.
set rtl_dir [expr {[info exists ::env(SYNTH_RTL_DIR)] ? $::env(SYNTH_RTL_DIR) : "rtl"}]
set out_dir [expr {[info exists ::env(SYNTH_OUT_DIR)] ? $::env(SYNTH_OUT_DIR) : "build/synth"}]
set pdk $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set stdcell_lib $pdk/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set sram_lib $pdk/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
set flow_sdc [expr {[info exists ::env(SYNTH_SDC)] ? $::env(SYNTH_SDC) : "constraints/vdu_flow.sdc"}]
# The speed grade's structure is selected by a define (VDU_175), as the sign-off's design
# description gives it.
set defines [expr {[info exists ::env(SYNTH_DEFINES)] ? $::env(SYNTH_DEFINES) : ""}]

set_thread_count 4

# LIBRARIES
# The standard cells come first because the first library sets the units.
read_liberty $stdcell_lib
read_liberty $sram_lib
read_lef -tech $pdk/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $pdk/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $pdk/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef

# Fill, decap, antenna and hold cells belong to the layout, and scan flops
# are swapped in after the floorplan, so synthesis uses none of them. Clock
# gates come only from the instantiated wrapper.
set_dont_use {
    sg13g2_fill_* sg13g2_decap_* sg13g2_antennanp sg13g2_sighold
    sg13g2_dlygate4sd* sg13g2_sdfbbp_1 sg13g2_sdfrbp_* sg13g2_sdfrbpq_*
    sg13g2_lgcp_1
}

# REGISTERS
# Registers keep their names and polarity, and constant or equal ones stay,
# so that the check against the RTL can pair them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# DESIGN
set define_args {}
foreach define $defines {
    lappend define_args -define $define
}
read_rtl -top vdu -parameter LANES=4 {*}$define_args [lsort [glob $rtl_dir/*.sv]]
link_design vdu

# An always-enabled clock gate would otherwise be replaced by a wire.
set_dont_touch [get_cells -filter {ref_name == sg13g2_slgcp_1} *.u_cell]

read_sdc -read_dir /opt/signoff $flow_sdc

# SYNTHESIS
# The estimate of the layout knows neither the 5% OCV derate nor the long
# wires around the macro field, so the netlist aims at 80% of the period.
set_layout_estimate -figures {derate 0.05 aim 0.8}

file mkdir $out_dir
synthesize -stages $out_dir/stages

write_netlist $out_dir/vdu.v
foreach sdc [glob constraints/*.sdc] {
    file copy -force $sdc $out_dir
}

# REPORTS
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_estimate > $out_dir/estimate.rpt
report_checks -path_count 20 -format end > $out_dir/timing_end.rpt
report_checks -path_count 5 > $out_dir/timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/drv.rpt

# CELL COUNTS
set total 0
set buffers 0
set ties 0
set registers 0
set clock_gates 0
set macros 0
set cell_area 0.0
set macro_area 0.0
foreach cell [get_cells *] {
    set ref [get_property $cell ref_name]
    set area [get_property $cell area]
    incr total
    if {[get_property $cell is_macro]} {
        incr macros
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[get_property $cell is_buffer]} {
        incr buffers
    } elseif {[string match sg13g2_tie* $ref]} {
        incr ties
    } elseif {[string match sg13g2_dfrbp* $ref]} {
        incr registers
    } elseif {$ref eq "sg13g2_slgcp_1"} {
        incr clock_gates
    }
}
set report [open $out_dir/counts.rpt w]
puts $report "cells $total"
puts $report "cells_without_buffers_and_ties [expr {$total - $buffers - $ties}]"
puts $report "buffers $buffers"
puts $report "ties $ties"
puts $report "registers $registers"
puts $report "clock_gates $clock_gates"
puts $report "macros $macros"
puts $report [format "stdcell_area_um2 %.1f" $cell_area]
puts $report [format "macro_area_um2 %.1f" $macro_area]
close $report
