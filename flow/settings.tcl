# edec implementation settings, read by every stage and by the floorplan check

# A level other than the released ones names its own settings file in
# LEVEL_SETTINGS, read after this one. The values here are the released
# levels', and every stage takes the build folder from BUILD_DIR.
set level_settings ""
if {[info exists ::env(LEVEL_SETTINGS)]} {
  set level_settings $::env(LEVEL_SETTINGS)
}

# constraints by mode
set flow_sdc constraints/edec_flow.sdc
set func_sdc constraints/edec_func.sdc
set shift_sdc constraints/edec_shift.sdc

# Constraints that synthesis reads, where a level's differ from the layout
# stages' flow_sdc; empty for every level up to revision B, which synthesize
# with flow_sdc.
set synth_sdc ""

# Folder of an updated kit (Liberty copies, layer RC and extraction rules)
# that the whole flow uses, empty for the installed kit
set level_kit_dir ""

# Corners that repair, routing and fill load. The released levels time setup
# at the slow corner and hold at the fast one. Placement and the clock trees
# always take these two.
set flow_corners {slow fast}

# kit
if {[info exists ::env(PLATFORM_DIR)]} {
  set platform_dir $::env(PLATFORM_DIR)
} else {
  set platform_dir $::env(FLOW_HOME)/platforms/asap7
}
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_masters {fakeram7_64x256 fakeram_256x64}
set macro_lefs [lmap master $macro_masters { string cat $platform_dir/lef/$master.lef }]
set macro_libs [lmap master $macro_masters { string cat $platform_dir/lib/NLDM/$master.lib }]

# Liberty by threshold, LVT first so that it gives the flops
proc kit_libs {vt corner} {
  set dir $::platform_dir/lib/NLDM
  return [list \
    $dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
    $dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
    $dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
    $dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib \
    $dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz]
}
set synth_libs [concat [kit_libs LVT SS] $macro_libs]
set slow_libs [concat [kit_libs LVT SS] [kit_libs SLVT SS] $macro_libs]
set typical_libs [concat [kit_libs LVT TT] [kit_libs SLVT TT] $macro_libs]
set fast_libs [concat [kit_libs LVT FF] [kit_libs SLVT FF] $macro_libs]

# Cells that the next kit release drops, adder cells and the one flop
# without a scan twin stay unused from synthesis through every repair.
set dont_use_cells {
  INVxp33_ASAP7_75t_SL INVxp67_ASAP7_75t_SL INVx1_ASAP7_75t_SL
  BUFx2_ASAP7_75t_SL HB1xp67_ASAP7_75t_SL
  FAx1_ASAP7_75t_* MAJIxp5_ASAP7_75t_* MAJx2_ASAP7_75t_* MAJx3_ASAP7_75t_*
  DFFHQx4_ASAP7_75t_*
}

# Scan flops come from the swap after the floorplan.
set synth_dont_use_cells [concat $dont_use_cells {SDF*_ASAP7_75t_*}]

# The released levels' units keep the ports of the RTL, so a constant stops at
# a unit border and the logic behind it stays (status fields, the scratch
# inputs of lanes 1 to 3). At 1 synthesis folds such constants into the unit
# that reads them.
set synth_border_constants 0

# thresholds
set fast_vt_suffix _SL
set fast_vt_max_share 0.32

# floorplan
set site_name asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25
# The outline was derived from the netlist until the RTL froze, and is
# held at that core size ({width height} in um) since.
set frozen_core_size {283.392 189.000}
set target_utilization 0.54
set aspect_ratio 1.5
set core_margin 1.08
set south_band 8.0
set macro_halo 2.0
set stack_gap_tracks 20
set channel_min_width 14.0
set keepout_width_share 0.2
set keepout_height_share 0.25
set keepout_min_clearance 2.5
set keepout_layers {M1 M2 M3 M4}
# Spacing (um) that the block's M1 to M4 keep from the keep-out's west and
# south edges, rounded out to whole sites and rows, 0 for none
set keepout_halo 0

# scan swap
set scan_flop_map {
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
}
set reset_sync_master DFFASRHQNx1_ASAP7_75t_L
# a chain's port buffer where synthesis left the port on a tie of its own
set scan_out_buffer BUFx2_ASAP7_75t_L

# routing
set signal_layers M2-M7
set clock_layers M4-M7
set pin_horizontal_layer M4
set pin_vertical_layer M5

# Capacity kept back in global routing for pin access and vias. The
# descriptor memories of a lane share their write data nets, so some 500
# nets run 47 um up each west stack's pin edge, and M3 keeps less there.
# The upper layers keep less too, because a horizontal net across a lane's
# macro wall has M6 alone.
set lower_layer_adjustment {M2-M4 0.20}
set shared_data_adjustment {M3 0.12}
set upper_layer_adjustment {M5-M7 0.10}

# placement and repair
set place_density 0.60
# Lane regions keep this gap to their memories, where their rows begin, and
# the north band starts 2 um above the tallest stack. The wider gap leaves
# the memories' pin edges to their wires: at 2 um, global route overflowed
# there by a track on M6 in one run of two.
set region_margin 4.0
set north_band_gap 2.0
set setup_margin 25
# 1 has placement build the scan enable's buffer tree by plan, not by repair
set scan_enable_tree 0
# spare cells
# 1 has global placement put groups of spare cells over the placed logic
set spare_cells 0
# kinds and cells of a group, and its two tie cells
set spare_group {
  invx2 INVx2_ASAP7_75t_L invx4 INVx4_ASAP7_75t_L bufx2 BUFx2_ASAP7_75t_L bufx4 BUFx4_ASAP7_75t_L
  nand2 NAND2xp5_ASAP7_75t_L nor2 NOR2xp33_ASAP7_75t_L and2 AND2x4_ASAP7_75t_L or2 OR2x4_ASAP7_75t_L
  aoi22 AOI22xp5_ASAP7_75t_L oai22 OAI22xp5_ASAP7_75t_L xor2 XOR2xp5_ASAP7_75t_L xnor2 XNOR2xp5_ASAP7_75t_L
  flop SDFHx1_ASAP7_75t_L
}
set spare_ties {tiehi TIEHIx1_ASAP7_75t_L tielo TIELOx1_ASAP7_75t_L}
# Every logic cell must have a whole group within this Manhattan distance (um,
# to the group's farthest cell), and one group must stand this close to the
# packet unit's header decode. A group packs within the spread of its anchor,
# so anchors are planned at the reach less the spread.
set spare_reach 20.0
set spare_header_reach 10.0
# The header decode is the one cell of this kind within this many cells
# (buffers looked through) of the configuration clock gate's enable.
set spare_header_decode {NAND5* 2}
set spare_spread 1.5
# Most scan links (QN straight into the next SI) start 5 to 20 ps over hold at
# FF, so each point of hold margin costs hundreds of delay cells. 15 ps covers
# the 4 ps that routing takes and leaves 9 ps at sign-off for a top's timing.
set hold_margin 15
# 1 has the placement estimate price the port nets at port_net_rc (kohm/um and
# fF/um), in place of the signal wire's values
set port_net_estimate 0
# Port nets run at the die edge with little wire beside them. On release 1.4's
# edec_spare, extraction found 0.116 fF/um on them against 0.19 fF/um on the
# other nets, and most of their length is on M4 to M6.
set port_net_rc {0.0198 0.116}

# clock trees
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set memory_clock_buffer BUFx8_ASAP7_75t_L
set memory_clock_buffers {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
# The memories are clocked this much ahead of their leaf's registers at the
# slow corner (about 44 ps at fast), which covers the write inputs' hold.
set memory_clock_advance 70
# advances by memory (u_sym, u_desc0 and so on) where a level plans them apart
set memory_clock_advances {}
# Each memory is clocked by a copy of its lane's clock gate beside it, on
# the gate's enable, instead of a buffer on the lane's gated clock.
set memory_clock_gates 0
# A copy's feed may run to 80 ps at SS, about 55 ps at typical, because its
# long wire ends on one clock pin.
set memory_feed_max_slew 80
set memory_feed_repeater BUFx12f_ASAP7_75t_L
set memory_clock_gate_cells {ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L ICGx6p67DC_ASAP7_75t_L ICGx8DC_ASAP7_75t_L}
set clock_max_skew 30
# The tree aims at this slew at the slow corner, which leaves about 40 ps at
# typical, where the limit of 60 ps applies.
set clock_max_slew 60

# routed hold pass
# 1 has hold repaired on the routed extraction after detailed routing, with
# only the new and split nets routed again, before fill
set routed_hold_pass 0
# Hold at TT and FF on the flow's own extraction must reach the goal (ps).
# The repair aims past it by what the new wires take once routed, keeps the
# setup margin, and runs at most this many rounds.
set routed_hold_goal 6.0
set routed_hold_reroute 5.0
set routed_hold_setup_margin 10.0
set routed_hold_rounds 3

# finishing
# Decoupling cells take every gap that they fit, plain fill the rest.
set decap_cells {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx1_ASAP7_75t_L}
set fill_cells [concat $decap_cells {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}]
set rc_rules $platform_dir/rcx_patterns.rules
set layer_rc_script $platform_dir/setRC.tcl
set gds_files [list $platform_dir/gds/asap7sc7p5t_28_L_220121a.gds $platform_dir/gds/asap7sc7p5t_28_SL_220121a.gds]
set klayout_tech $platform_dir/KLayout/asap7.lyt

# level settings and kit
if {$level_settings ne ""} {
  source $level_settings
}
if {$level_kit_dir ne ""} {
  # The equivalence checker opens no path through a symbolic link.
  set level_kit_dir [file normalize $level_kit_dir]
  proc level_kit_view {path} {
    set copy [file join $::level_kit_dir lib [file tail $path]]
    if {[file exists $copy]} {
      return $copy
    }
    return $path
  }
  foreach name {synth_libs slow_libs typical_libs fast_libs} {
    set $name [lmap lib [set $name] { level_kit_view $lib }]
  }
  set layer_rc_script [file join $level_kit_dir setRC.tcl]
  set rc_rules [file join $level_kit_dir rcx_patterns.rules]
}
