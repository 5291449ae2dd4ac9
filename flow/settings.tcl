# LIBRARIES
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_master RM_IHPSG13_1P_256x32_c2_bm_bist
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set sram_lef $sram_dir/lef/$sram_master.lef
set slow_libs [list \
  $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $sram_dir/lib/${sram_master}_slow_1p08V_125C.lib]
set layout_dir $::env(LAYOUT_DIR)
set flow_level [expr {[info exists ::env(FLOW_LEVEL)] ? $::env(FLOW_LEVEL) : "vdu"}]  ;# vdu, vdu175 or vduc

set_thread_count $::env(LAYOUT_THREADS)

# FLOORPLAN
set core_size [dict get {vdu {2735.04 1504.44} vdu175 {2735.04 1504.44} vduc {2493.12 1368.36}} \
  $flow_level]                           ;# um: release 1.0's outline, and the derivative's from its RTL freeze
set site CoreSite
set row_height 3.78
set core_margin_x 10.08                  ;# 21 Metal2 pitches
set core_margin_y 11.34                  ;# three rows, so the core starts on the row grid
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_pitch_x 0.48
set track_pitch_y 0.42
set supply_layer TopMetal1
set signal_layers Metal2-Metal5
set clock_layers Metal2-Metal5

# MACRO FIELD
set field_offset_x [dict get {vdu 100.0 vdu175 100.0 vduc 45.0} $flow_level]  ;# from the west core edge
set field_columns 2
set field_pairs 3
set column_gap 30.0
set channel_height 70.0                  ;# rounded to whole rows
set pair_gap 10.0
set macro_halo 4.0
set rail_macro_spacing 0.6               ;# Metal1 to a wide obstruction
set header_channel_height 40.0           ;# the derivative's header macro, below a column
set header_column 0                      ;# below the west column, so the east column's foot stays open to lane 3

# PINS
set pin_hor_layer Metal3
set pin_ver_layer Metal4
set north_pins {clk rst_n scan_en test_mode scan_in* scan_out* cfg_*}
set west_pins {det_*}
set east_pins {res_*}
set res_span 400.0                       ;# centred on the east edge
set cfg_span 600.0                       ;# centred on the north edge
set frozen_pins [dict get {vdu {} vdu175 flow/pins_release.tcl} \
  [expr {[info exists ::env(SDC_PREFIX)] ? $::env(SDC_PREFIX) : "vdu"}]]  ;# the 175 MHz grade's, from release 1.2

# SCAN
set plain_flops {sg13g2_dfrbp_1 sg13g2_dfrbp_2 sg13g2_dfrbpq_1 sg13g2_dfrbpq_2}
set scan_flop sg13g2_sdfrbpq_1                ;# synthesis leaves QN unused, and the QN flop is 5.4 um2 larger
set scan_flop_with_qn sg13g2_sdfrbp_1
set scan_flop_pattern sg13g2_sdfrbp*     ;# repairs may size the scan flops
set scan_enable_pin SCE
set scan_data_pin SCD
set scan_out_gate sg13g2_and2_2            ;# scan_out is 0 unless scan_en is 1
set scan_chains 16
set scan_clock_chains {clk 15 cfg_clk 1}

# POWER GRID
set rail_width 0.44
set strap_m5_width 2.2
set strap_m5_pitch 75.6
set strap_tm1_width 2.2
set strap_tm1_pitch 75.6
set strap_tm1_offset 13.6
set sram_strap_width 1.8
set sram_strap_pitch 24.0

# UNIT REGIONS
# Patterns match the top scope of a cell's hierarchical name.
set unit_pattern(ingress) {u_ingress}
set unit_pattern(queue) {u_header_queue}
set unit_pattern(store) {u_channel_store}
set unit_pattern(mouth) {u_read_sequencer u_regs}
set unit_pattern(lane) {*lane*}
set unit_pattern(fold) {u_fold_selector u_egress}
set unit_pattern(port) {u_cfg_port u_cfg_reset}
set unit_pattern(reset) {u_main_reset}
set queue_split {g_entry group_data g_group} ;# registers split by index between the two strips
set label_fanout 12
set label_rounds 60
set mouth_width [dict get {vdu 160.0 vdu175 160.0 vduc 90.0} $flow_level]  ;# east of the field, for the sequencer and read stream
set ingress_span [dict get {vdu channels vdu175 channels vduc field} $flow_level]  ;# the west strip's fence
set mouth_density 50                     ;# percent
set queue_density 0.45
set lane_count 4
set fold_box_size {300.0 500.0}
set port_box_size {300.0 60.0}
set reset_box_size {40.0 40.0}

# PLACEMENT
set place_density [dict get {vdu 0.66 vdu175 0.66 vduc 0.70} $flow_level]
set strip_density [dict get {vdu {} vdu175 {} vduc {10 40}} $flow_level]  ;# percent, the derivative's strips: far ends, beside the east column
set register_group_gates {u_header_queue.g_entry*.u_gate.u_cell u_egress.g_entry*.u_gate.u_cell}
set register_group_weight 10               ;# weight of a group's gated clock net; 30 and 100 clumped the queue strips
set group_select_pattern {u_header_queue.g_group*.group_select*} ;# the 175 MHz grade's select copies
set setup_margin 0.0
set repair_max_slew 1.0
set repair_rounds 2

# CONGESTION ESTIMATE
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# COMMON PROCEDURES
proc read_libraries {} {
  foreach lib $::slow_libs {
    read_liberty $lib
  }
}

proc load_stage {stage} {
  read_libraries
  read_db $::layout_dir/$stage.odb
}

proc save_stage {stage} {
  write_db $::layout_dir/$stage.odb
  write_def $::layout_dir/$stage.def
}

# WIRE PARASITICS
# The sign-off extracts each corner in a session of its own, from the routed layout, with the
# kit's nominal rules (the platform's rule file is that same file), each cut layer at the
# resistance that the technology LEF gives it, and no other change; it then scales all wire
# capacitance by the corner's factor through the SPEF's capacitance unit and leaves resistance
# as extracted. The flow's estimates, its routed timing, the clock check and the hand-off views
# take these factors, and extract_wires below, from here alone.
set wire_cap_scale {slow 1.12 typ 1.0 fast 0.88}
set extraction_rules $platform_dir/rcx_patterns.rules
set timing_corners {}

proc set_corner_rc {} {
  set file [open $::platform_dir/setRC.tcl]
  set lines [split [read $file] "\n"]
  close $file
  foreach line $lines {
    if {![regexp {^\s*(set_layer_rc|set_wire_rc)\s+(.*)-capacitance\s+(\S+)(.*)$} $line -> command head cap tail]} {
      continue
    }
    if {[llength $::timing_corners]} {
      foreach corner $::timing_corners {
        set scaled [expr {$cap * [dict get $::wire_cap_scale $corner]}]
        $command {*}$head -capacitance $scaled {*}$tail -corner $corner
      }
    } else {
      $command {*}$head -capacitance [expr {$cap * [dict get $::wire_cap_scale slow]}] {*}$tail
    }
  }
}

# The sign-off mode's constraints of the speed grade in SDC_PREFIX (vdu, or vdu175 at 175 MHz).
proc mode_sdc {mode} {
  set prefix [expr {[info exists ::env(SDC_PREFIX)] ? $::env(SDC_PREFIX) : "vdu"}]
  return constraints/${prefix}_$mode.sdc
}

proc read_constraints {{sdc ""}} {
  read_sdc [expr {$sdc eq "" ? $::env(FLOW_SDC) : $sdc}]
  source $::platform_dir/setRC.tcl
  set_corner_rc
}

# Resistance of each cut layer, in ohms a cut, as the technology LEF gives it.
proc cut_resistances {} {
  set file [open $::tech_lef]
  set found {}
  set layer ""
  set cut 0
  foreach line [split [read $file] "\n"] {
    if {[regexp {^LAYER\s+(\S+)} $line -> name]} {
      set layer $name
      set cut 0
    } elseif {$layer ne "" && [regexp {^\s+TYPE\s+CUT\s*;} $line]} {
      set cut 1
    } elseif {$cut && [regexp {^\s+RESISTANCE\s+(\S+)\s*;} $line -> ohms]} {
      dict set found $layer $ohms
    } elseif {[regexp {^END\s+(\S+)} $line -> name] && $name eq $layer} {
      set layer ""
      set cut 0
    }
  }
  close $file
  if {[dict size $found] == 0} {
    error "no cut resistance in $::tech_lef"
  }
  return $found
}

# The nominal extraction of the routed layout, as the sign-off makes it. The platform's wire
# settings (set_layer_rc -via) rewrite the cut layers' resistance in the database to the
# estimator's values, a tenth of the LEF's, so the LEF's are set for the extraction and the
# estimator's put back after it.
proc extract_wires {spef} {
  set tech [ord::get_db_tech]
  set kept {}
  dict for {name ohms} [cut_resistances] {
    set layer [$tech findLayer $name]
    lappend kept $layer [$layer getResistance]
    $layer setResistance $ohms
  }
  extract_parasitics -ext_model_file $::extraction_rules
  write_spef $spef
  foreach {layer ohms} $kept {
    $layer setResistance $ohms
  }
}

# A corner's copy of the nominal extraction, with its capacitance unit scaled.
proc write_scaled_spef {from to scale} {
  set in [open $from]
  set out [open $to w]
  while {[gets $in line] >= 0} {
    if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
      puts $out "*C_UNIT [expr {$value * $scale}] $unit"
      break
    }
    puts $out $line
  }
  fcopy $in $out
  close $in
  close $out
}

proc corner_spef {spef corner} {
  set scaled [file rootname $spef]_$corner.spef
  write_scaled_spef $spef $scaled [dict get $::wire_cap_scale $corner]
  return $scaled
}

proc read_corner_spefs {spef} {
  foreach corner $::timing_corners {
    read_spef -corner $corner [corner_spef $spef $corner]
  }
}

proc um {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc plain_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

proc top_scope {name} {
  regexp {^([^./]*)} $name scope
  return $scope
}

proc instances_of {patterns} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set scope [top_scope [plain_name $inst]]
    foreach pattern $patterns {
      if {[string match $pattern $scope]} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

proc sram_instances {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::sram_master} {
      lappend found [list [plain_name $inst] $inst]
    }
  }
  return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
}

proc box_um {box} {
  set scale [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$box xMin]) / $scale}] [expr {double([$box yMin]) / $scale}] \
    [expr {double([$box xMax]) / $scale}] [expr {double([$box yMax]) / $scale}]]
}

# Field outline and channels as placed, found from the macros' boxes and orientations.
proc field_geometry {} {
  set macros [sram_instances]
  set llx 1e9
  set lly 1e9
  set urx -1e9
  set ury -1e9
  set channels {}
  foreach inst $macros {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    set llx [expr {min($llx, $x0)}]
    set lly [expr {min($lly, $y0)}]
    set urx [expr {max($urx, $x1)}]
    set ury [expr {max($ury, $y1)}]
    if {[$inst getOrient] ne "MX"} {
      continue
    }
    foreach upper $macros {
      lassign [box_um [$upper getBBox]] u0 v0 u1 v1
      if {[$upper getOrient] eq "R0" && abs($u0 - $x0) < 1.0 && $v0 > $y1 && $v0 - $y1 < 200.0} {
        lappend channels [list $x0 $y1 $x1 $v0]
      }
    }
  }
  set rows {}
  foreach channel [lsort -real -index 1 $channels] {
    lassign $channel x0 y0 x1 y1
    if {[llength $rows] && abs([lindex $rows end 1] - $y0) < 1.0} {
      lset rows end 0 [expr {min([lindex $rows end 0], $x0)}]
      lset rows end 2 [expr {max([lindex $rows end 2], $x1)}]
    } else {
      lappend rows $channel
    }
  }
  return [dict create box [list $llx $lly $urx $ury] channels $rows]
}

# The derivative's header macro and its one-sided channel, between its pin edge and the back
# of the macro above it; empty where there is no header macro.
proc header_macro {} {
  foreach inst [sram_instances] {
    if {[string match u_header_queue* [plain_name $inst]]} {
      return $inst
    }
  }
  return {}
}

proc header_channel {} {
  set header [header_macro]
  if {$header eq ""} {
    return {}
  }
  lassign [box_um [$header getBBox]] x0 y0 x1 y1
  set top 1e9
  foreach inst [sram_instances] {
    lassign [box_um [$inst getBBox]] u0 v0 u1 v1
    if {$inst ne $header && abs($u0 - $x0) < 1.0 && $v0 >= $y1} {
      set top [expr {min($top, $v0)}]
    }
  }
  return [list $x0 $y1 $x1 $top]
}

proc core_box {} {
  return [box_um [[ord::get_db_block] getCoreArea]]
}

proc subtract_box {box hole} {
  lassign $box x0 y0 x1 y1
  lassign $hole h0 k0 h1 k1
  if {$h0 >= $x1 || $h1 <= $x0 || $k0 >= $y1 || $k1 <= $y0} {
    return [list $box]
  }
  set pieces {}
  if {$k0 > $y0} {
    lappend pieces [list $x0 $y0 $x1 $k0]
  }
  if {$k1 < $y1} {
    lappend pieces [list $x0 $k1 $x1 $y1]
  }
  set mid0 [expr {max($y0, $k0)}]
  set mid1 [expr {min($y1, $k1)}]
  if {$h0 > $x0} {
    lappend pieces [list $x0 $mid0 $h0 $mid1]
  }
  if {$h1 < $x1} {
    lappend pieces [list $h1 $mid0 $x1 $mid1]
  }
  return $pieces
}

# Repairs put new cells where their loads are, and some take the group of their driver. Before
# legalization every cell takes the fence that it stands in, or none, so that no cell is
# pulled back across the die into the fence of its driver. A cell left over a macro or a
# keep-out joins the nearest fence, since the field is closed all round by fences.
proc fit_fences_by_location {} {
  set block [ord::get_db_block]
  set fences {}
  foreach region [$block getRegions] {
    if {[$region getRegionType] ne "EXCLUSIVE"} {
      continue
    }
    set group [lindex [$region getGroups] 0]
    foreach box [$region getBoundaries] {
      lappend fences [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $group]
    }
  }
  set obstacles {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [$blockage getMaxDensity] == 0} {
      set box [$blockage getBBox]
      lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set joined 0
  set released 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced] || [$inst isFixed]} {
      continue
    }
    set old [$inst getGroup]
    if {$old ne "NULL" && [[$old getRegion] getRegionType] ne "EXCLUSIVE"} {
      continue
    }
    lassign [$inst getLocation] x y
    set new NULL
    foreach fence $fences {
      lassign $fence x0 y0 x1 y1 group
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        set new $group
        break
      }
    }
    if {$new eq "NULL"} {
      foreach obstacle $obstacles {
        lassign $obstacle x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
          set nearest 1e12
          foreach fence $fences {
            lassign $fence f0 g0 f1 g1 group
            set distance [expr {max($f0 - $x, 0, $x - $f1) + max($g0 - $y, 0, $y - $g1)}]
            if {$distance < $nearest} {
              set nearest $distance
              set new $group
            }
          }
          break
        }
      }
    }
    if {$new eq $old} {
      continue
    }
    if {$old ne "NULL"} {
      $old removeInst $inst
      incr released
    }
    if {$new ne "NULL"} {
      $new addInst $inst
      incr joined
    }
  }
  puts "Fences by location: $joined cells joined, $released released"
}

# Synthesis keeps hierarchical names on registers only. Every other cell takes the unit of
# most of its neighbours over small nets, round by round, until no cell changes.
proc spread_labels {labels_name} {
  upvar $labels_name labels
  set neighbours {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $labels $inst] || [[$inst getMaster] isBlock]} {
      continue
    }
    set near {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > $::label_fanout} {
        continue
      }
      foreach other [$net getITerms] {
        set cell [$other getInst]
        if {$cell ne $inst} {
          lappend near $cell
        }
      }
    }
    dict set neighbours $inst $near
  }
  for {set round 0} {$round < $::label_rounds} {incr round} {
    set changed 0
    set known $labels
    dict for {inst near} $neighbours {
      set votes {}
      foreach cell $near {
        if {[dict exists $known $cell]} {
          dict incr votes [dict get $known $cell]
        }
      }
      if {[dict size $votes] == 0} {
        continue
      }
      set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
      dict set labels $inst $best
      dict unset neighbours $inst
      incr changed
    }
    if {$changed == 0} {
      break
    }
  }
  puts "Labelled cells by neighbours in $round rounds, [dict size $neighbours] left without a unit"
}

proc box_area {boxes} {
  set area 0.0
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set area [expr {$area + ($x1 - $x0) * ($y1 - $y0)}]
  }
  return $area
}

# PLACED CHECK
# The placed design is judged in each sign-off mode at the slow corner with ideal clocks, and may
# miss by 5% of the mode's clock period, which the clock tree's and global route's repairs take
# back.
set placed_allowance 0.05

proc placed_report {title report} {
  set period [get_property [get_clocks clk] period]
  set file [open $report w]
  puts $file "# $title"
  puts $file "worst slack [format %.3f [expr {[sta::worst_slack_cmd max] * 1e9}]] ns"
  puts $file "allowed [format %.3f [expr {-$::placed_allowance * $period}]] ns"
  puts $file "total negative slack [format %.3f [expr {[sta::total_negative_slack_cmd max] * 1e9}]] ns"
  foreach group {clk cfg_clk asynchronous} {
    foreach path [find_timing_paths -path_group $group -sort_by_slack -group_path_count 1] {
      puts $file [format "worst slack in %s %.3f ns at %s" $group [get_property $path slack] \
        [get_full_name [get_property $path endpoint]]]
    }
  }
  close $file
  puts $title
  report_worst_slack -max
  report_tns
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
}

# CLOCK TREE
set fast_libs [list \
  $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $sram_dir/lib/${sram_master}_fast_1p32V_m55C.lib]
set typ_libs [list \
  $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $sram_dir/lib/${sram_master}_typ_1p20V_25C.lib]
set corner_libs [dict create slow $slow_libs typ $typ_libs fast $fast_libs]
set layout_dont_use {sg13g2_fill_* sg13g2_decap_* sg13g2_antennanp sg13g2_sighold sg13g2_lgcp_1
  sg13g2_slgcp_1 sg13g2_dlh* sg13g2_dll* sg13g2_ebufn_* sg13g2_einvn_* sg13g2_sdfbbp_1}
set clock_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_root_buffer sg13g2_buf_16
set clock_gate_cell sg13g2_slgcp_1
set leaf_size 8                          ;# the library's fanout limit
set mouth_leaf_size 6                    ;# free slots for the ECO's flops
# Clock gates whose leaves take the blanking ECO's flops, with the free slots kept for them
set eco_leaf_slots {
  u_cfg_port.u_hold_gate.u_cell       10
  u_regs.u_rdata_gate.u_cell          12
  u_read_sequencer.u_info_gate.u_cell 12
}
set leaf_diameter 100.0
set clock_buffer_distance 1000.0          ;# fewer, stronger stages: least insertion delay in trials
set clock_max_skew 0.2                   ;# the tree's own, with the builder's reserve for routing
set late_gate_skew [dict get {vdu {} vdu175 {} vduc 0.22} $flow_level]  ;# ns, skew above which a late gate moves up a stage
set channel_clock_buffer sg13g2_buf_8
set macro_lead 0.8                       ;# ns at the slow corner, from the specification
set macro_lead_tolerance 0.1
set macro_trunk_spacing 400.0
set macro_clock_buffer sg13g2_buf_16
set macro_delay_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set macro_lead_routing 0.0                ;# ns that routing takes off the lead estimated on the placed tree
set macro_delay_limit 20

# TIMING REPAIR
set recover_power_percent 100
set eco_endpoint_pins {u_channel_store.tag_c_select*/D u_regs.rdata_hold*/D u_regs.nd_code*/D \
  u_cfg_port.hold_wdata*/D u_read_sequencer.slot_k*/D}
set hold_margin 0.1                      ;# hold into the SRAMs needs it

# PORT BUFFERS
# The 175 MHz grade keeps the port budgets in ns in a shorter period, and the wires from the
# north pins to the scan chains' first flops run up to 1.4 mm, which the global routes
# underestimate: a downsized buf_1 there left scan_in[5] 0.336 ns short at routing. Its port
# buffers are strong, and no repair resizes them.
set speed_grade [expr {[info exists ::env(SDC_PREFIX)] ? $::env(SDC_PREFIX) : "vdu"}]
set port_buffer_cell [dict get {vdu {} vdu175 sg13g2_buf_8} $speed_grade]
set repair_setup_margin 0.05             ;# ns, trial
set route_repair_margin 0.02             ;# ns, on the extracted routes
set route_setup_target [dict get {vdu 0.0 vdu175 0.0 vduc 0.15} $flow_level]  ;# ns, the derivative's lanes above its first pass
# The blanking ECO's endpoints keep the setup slack that a trial metal-only ECO on each grade's
# spare base took there at the slow corner: 1.75 ns at 150 MHz, where the new read-back path from
# hold_addr binds, and 1.06 ns at 175 MHz.
set eco_room_pins [concat {u_channel_store.tag_c_select*/D u_regs.nd_code*/D} \
  [lmap bit {0 1 2 3 4 5 6 7 8 9 10 11} {string cat "u_regs.rdata_hold\[$bit\]*/D"}]]
set eco_room [dict get {vdu 1.8 vdu175 1.1} $speed_grade] ;# ns
set eco_room_rounds 20

# ROUTING
set min_signal_layer Metal2
set max_signal_layer Metal5
set antenna_cell sg13g2_antennanp
set antenna_margin 10                    ;# percent
set route_iterations 64

# SPARE CELLS
# Every spare's name starts with the prefix, which is how each check tells it from the design's
# cells. Each input is tied to the value that lets the cell serve with that input unused: 1 on
# AND inputs and on the reset, 0 on the rest.
set spare_prefix spare_
set spare_kinds {
  flop   sg13g2_sdfrbpq_1     {D 0 CLK 0 SCE 0 SCD 0 RESET_B 1}
  mux2   sg13g2_mux2_1        {A0 0 A1 0 S 0}
  a21o   sg13g2_a21o_1        {A1 1 A2 1 B1 0}
  a21oi  sg13g2_a21oi_1       {A1 1 A2 1 B1 0}
  o21ai  sg13g2_o21ai_1       {A1 0 A2 0 B1 1}
  nor2b  sg13g2_nor2b_1       {A 0 B_N 1}
  nand2  sg13g2_nand2_1       {A 1 B 1}
  nor2   sg13g2_nor2_1        {A 0 B 0}
  and2   sg13g2_and2_1        {A 1 B 1}
  or2    sg13g2_or2_1         {A 0 B 0}
  nor4   sg13g2_nor4_1        {A 0 B 0 C 0 D 0}
  and4   sg13g2_and4_1        {A 1 B 1 C 1 D 1}
  inv    sg13g2_inv_1         {A 0}
  xor2   sg13g2_xor2_1        {A 0 B 0}
  buffer sg13g2_buf_8         {A 0}
  delay  sg13g2_dlygate4sd3_1 {A 0}
}
set spare_mix(grid) {flop 1 mux2 1 a21o 1 a21oi 1 o21ai 1 nor2b 1 nand2 1 nor2 1 and2 1 or2 1 nor4 1
  and4 1 inv 1 xor2 1 buffer 1 delay 1}
set spare_mix(mouth) {flop 3 mux2 2 a21o 2 nor2b 3 nor4 1 and4 1 nor2 1 and2 1 or2 1 inv 1 buffer 1 delay 1}
set spare_mix(port) {flop 3 mux2 1 a21o 1 nor2b 1 and2 1 inv 1 delay 1}
set spare_mix(fold) $spare_mix(grid)
set spare_clusters {mouth 12 port 5 fold 4}  ;# dense zones, clusters in each
set spare_grid_pitch [dict get {vdu 240.0 vdu175 240.0 vduc 280.0} $flow_level]  ;# um
set spare_strip_pitch 480.0              ;# um along the header queue strips
set spare_grid_rule [dict get {vdu box vdu175 box vduc macros} $flow_level]  ;# what the grid skips in the field
set spare_port_buffers 15                ;# strong buffers under the unread input pins
set spare_cluster_rows 2
set spare_search 120.0                   ;# um, farthest move of a cluster from its grid point

# TIE CELLS
set tie_high_cell sg13g2_tiehi
set tie_low_cell sg13g2_tielo
set tie_group_size 8                     ;# the library's fanout limit
set tie_box 40.0                         ;# um, the largest span of one tie cell's pins

# FINISH
set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}

proc load_stage_corners {stage {corners {slow fast}}} {
  define_corners {*}$corners
  set ::timing_corners $corners
  foreach corner $corners {
    foreach lib [dict get $::corner_libs $corner] {
      read_liberty -corner $corner $lib
    }
  }
  read_db $::layout_dir/$stage.odb
}

proc is_clock_repeater {inst} {
  return [regexp {^sg13g2_(buf|inv)_\d+$} [[$inst getMaster] getName]]
}

# Nets of a clock's network from its port down through buffers, inverters and clock gates.
proc clock_network {port} {
  set block [ord::get_db_block]
  set nets {}
  set todo [list [[$block findBTerm $port] getNet]]
  while {[llength $todo]} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    if {$net eq "NULL" || [dict exists $nets $net]} {
      continue
    }
    dict set nets $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] && [$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[is_clock_repeater $inst]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal]} {
            lappend todo [$out getNet]
          }
        }
      } elseif {$master eq $::clock_gate_cell && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend todo [[$inst findITerm GCLK] getNet]
      }
    }
  }
  return [dict keys $nets]
}

# Register and macro clock pins on a net, as iterms.
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isOutputSignal] || [is_clock_repeater $inst]} {
      continue
    }
    if {[[$inst getMaster] getName] eq $::clock_gate_cell && $pin eq "CLK"} {
      continue
    }
    if {$pin in {CLK A_CLK}} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# Nets below a clock gate's output, through repeaters, that drive register or macro clock pins.
proc gate_leaves {gate} {
  set inst [[ord::get_db_block] findInst $gate]
  if {$inst eq "NULL"} {
    error "no clock gate $gate"
  }
  set leaves {}
  set todo [list [[$inst findITerm GCLK] getNet]]
  while {[llength $todo]} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    if {[llength [clock_sinks $net]]} {
      lappend leaves $net
    }
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {[$iterm isInputSignal] && [is_clock_repeater $load]} {
        foreach out [$load getITerms] {
          if {[$out isOutputSignal]} {
            lappend todo [$out getNet]
          }
        }
      }
    }
  }
  return $leaves
}

# Loads on a net beside its driver.
proc net_fanout {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr count
    }
  }
  return $count
}

proc mouth_box {} {
  lassign [dict get [field_geometry] box] x0 y0 x1 y1
  return [list [expr {$x1 + $::macro_halo}] $y0 [expr {$x1 + $::mouth_width}] $y1]
}

proc iterm_location {iterm} {
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    lassign [[$iterm getInst] getLocation] x y
  }
  set scale [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double($x) / $scale}] [expr {double($y) / $scale}]]
}

# Registers that drive a macro's inputs (through repeaters) or take its read data.
proc macro_registers {macro} {
  set found {}
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [string match A_BIST* $pin] || $pin eq "A_CLK"} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        set inst [$load getInst]
        if {$inst ne $macro && [$inst findITerm CLK] ne "NULL" && [[$load getMTerm] getName] ne "CLK"} {
          dict set found $inst 1
        }
      }
      continue
    }
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
      set driver NULL
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver [$other getInst]
        }
      }
      if {$driver eq "NULL"} {
        break
      }
      if {[$driver findITerm CLK] ne "NULL" && [[$driver getMaster] getName] ne $::clock_gate_cell} {
        dict set found $driver 1
        break
      }
      if {![is_clock_repeater $driver] && ![string match sg13g2_dlygate* [[$driver getMaster] getName]]} {
        break
      }
      set net [[$driver findITerm A] getNet]
    }
  }
  return [dict keys $found]
}

# Latest (max) or earliest (min) rising arrival at a pin in one corner, in ns; -1 if untimed.
# The name is the database's, with its escaped brackets.
proc pin_arrival {name corner min_max} {
  set pin [get_pins $name]
  set vertex [lindex [sta::Pin_vertices $pin] 0]
  set best -1
  set paths [sta::Vertex_path_iterator $vertex rise $min_max]
  while {[sta::VertexPathIterator_has_next $paths]} {
    set path [sta::VertexPathIterator_next $paths]
    if {![regexp "^\\S+ $corner " [sta::Path_tag $path]]} {
      continue
    }
    set arrival [expr {[sta::Path_arrival $path] * 1e9}]
    if {$best < 0 || ($min_max eq "max" ? $arrival > $best : $arrival < $best)} {
      set best $arrival
    }
  }
  sta::VertexPathIterator_finish $paths
  return $best
}

# Setup at the slow corner and hold at the fast one, worst of all and of each clock group.
proc report_corner_timing {} {
  foreach {corner delay} {slow max fast min} {
    set worst {}
    foreach group {{} clk cfg_clk asynchronous} {
      set options [list -path_delay $delay -corner $corner -sort_by_slack -group_path_count 1]
      if {$group ne ""} {
        lappend options -path_group $group
      }
      set paths [find_timing_paths {*}$options]
      if {[llength $paths]} {
        set path [lindex $paths 0]
        puts [format "Worst %s slack at %s%s: %.3f ns at %s" [expr {$delay eq "max" ? "setup" : "hold"}] \
          $corner [expr {$group eq "" ? "" : " in $group"}] [get_property $path slack] \
          [get_full_name [get_property $path endpoint]]]
      }
    }
  }
  puts "Total negative setup slack: [format %.3f [expr {[sta::total_negative_slack_cmd max] * 1e9}]] ns"
  puts "Total negative hold slack: [format %.3f [expr {[sta::total_negative_slack_cmd min] * 1e9}]] ns"
}

# ENDPOINT TABLE
# The worst path of every endpoint, in the layout of the sign-off's own table (side, check, port,
# slack, endpoint, startpoint) with the corner last, so that the two can be compared class by class.
proc write_endpoints {file corner delay} {
  foreach path [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack \
      -group_path_count 1000000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    set name [get_full_name $pin]
    set port [get_property $pin is_port]
    if {$port} {
      set check [expr {$delay eq "max" ? "output setup" : "output hold"}]
    } elseif {[string match *RESET_B $name]} {
      set check [expr {$delay eq "max" ? "recovery" : "removal"}]
    } else {
      set check [expr {$delay eq "max" ? "setup" : "hold"}]
    }
    puts $file [format "slack\t%s\t%s\t%d\t%.6f\t%s\t%s\t%s" $delay $check $port [get_property $path slack] $name \
      [get_full_name [get_property $path startpoint]] $corner]
  }
}
