# edec functional ECO for release 1.2 on the kit update's routed database

source flow/common.tcl

# updated kit views, as for the kit-update ECO
set kit_update_dir build/kit_update
proc updated_view {path} {
  set copy [file join $::kit_update_dir lib [file tail $path]]
  if {[file exists $copy]} {
    return $copy
  }
  return $path
}
set slow_libs [lmap lib $slow_libs { updated_view $lib }]
set fast_libs [lmap lib $fast_libs { updated_view $lib }]
set update_rc_script [file join $kit_update_dir setRC.tcl]
set rc_rules [file join $kit_update_dir rcx_patterns.rules]
set start_dir $::env(ECO2_START)
set patch_file $::env(ECO2_PATCH)
set chains_file $::env(ECO2_CHAINS)
foreach file [list $update_rc_script $rc_rules $patch_file $chains_file [file join $start_dir final.odb]] {
  if {![file exists $file]} {
    stop_flow "$file is missing"
  }
}

read_kit
read_db [file join $start_dir final.odb]
set_layer_settings
source $update_rc_script
set_wire_rc -clock -layer $clock_wire_layer
set ::clock_tree_built 1
read_constraints $flow_sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]

# start snapshot
set start_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [is_fill_or_tap $master]} continue
  dict set start_cells [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getOrient]]
}
set start_total [dict size $start_cells]
set start_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set pins [lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]]
  dict set start_nets [$net getName] $pins
}

# withdrawn cells of the kit update
set banned_patterns {
  INVxp33_ASAP7_75t_SL INVxp67_ASAP7_75t_SL INVx1_ASAP7_75t_SL
  BUFx2_ASAP7_75t_SL HB1xp67_ASAP7_75t_SL
  FAx1_ASAP7_75t_* MAJIxp5_ASAP7_75t_* MAJx2_ASAP7_75t_* MAJx3_ASAP7_75t_*
}
proc banned_instances {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    foreach pattern $::banned_patterns {
      if {[string match $pattern $name]} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}
if {[llength [banned_instances]] > 0} {
  stop_flow "the start database holds withdrawn cells"
}

proc extract_and_read {name} {
  set spef [file join $::build_dir $name.spef]
  extract_parasitics -ext_model_file $::rc_rules
  write_spef $spef
  read_spef $spef
}
extract_and_read eco2_start
write_figures eco2_start

# unit regions, as global placement drew them
set core [$block getCoreArea]
set stacks {}
set stack_top [$core yMin]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  regexp {^u_lane([0-3])\.(u_[a-z0-9]+)\.} [$inst getName] -> lane memory
  dict set stacks $lane $memory [$inst getBBox]
  set stack_top [expr {max($stack_top, [[$inst getBBox] yMax])}]
}
set margin [dbu $region_margin]
set band_edge [expr {$stack_top + [dbu $north_band_gap]}]
set unit_boxes {}
foreach lane {0 1 2 3} {
  set west [lmap memory {u_desc0 u_desc1} { dict get $stacks $lane $memory }]
  set east [lmap memory {u_sym u_hist0 u_hist1} { dict get $stacks $lane $memory }]
  set channel_west [expr {[tcl::mathfunc::max {*}[lmap box $west { $box xMax }]] + $margin}]
  set channel_east [expr {[tcl::mathfunc::min {*}[lmap box $east { $box xMin }]] - $margin}]
  dict set unit_boxes u_lane$lane [list $channel_west [$core yMin] $channel_east $band_edge]
}
dict set unit_boxes u_packet [list [$core xMin] $band_edge [$core xMax] [$core yMax]]
dict set unit_boxes u_table [dict get $unit_boxes u_packet]

proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}

proc unit_of {name} {
  return [lindex [split $name .] 0]
}

# registers by their source name
set register_insts {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^(.*)\$_[A-Z0-9_]+_$} $name -> register]} {
    dict set register_insts $register $inst
  }
}

# the patch, one Tcl list an item
set patch_nets {}
set patch_cells {}
set patch_changes {}
set patch_registers {}
set handle [open $patch_file]
foreach line [split [read $handle] \n] {
  if {[string trim $line] eq ""} continue
  switch [lindex $line 0] {
    net { lappend patch_nets [lindex $line 1] }
    cell { lappend patch_cells [lrange $line 1 end] }
    change { lappend patch_changes [lrange $line 1 end] }
    register { lappend patch_registers [lrange $line 1 end] }
    default { stop_flow "unread patch line: $line" }
  }
}
close $handle

remove_fillers
set_global_routing_layer_adjustment {*}$lower_layer_adjustment
set_global_routing_layer_adjustment {*}$shared_data_adjustment
set_global_routing_layer_adjustment {*}$upper_layer_adjustment
global_route -start_incremental

# new nets and cells of the patch
proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    set net [[ord::get_db_block] findNet [string map {[ \\[ ] \\]} $name]]
  }
  if {$net eq "NULL"} {
    stop_flow "the patch names a net $name that the database lacks"
  }
  return $net
}
foreach name $patch_nets {
  odb::dbNet_create $block $name
}
set new_insts {}
foreach cell $patch_cells {
  set pins [lassign $cell name master_name]
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    stop_flow "no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect [find_net $net]
  }
  lappend new_insts $inst
}

# changed pins take their new nets
foreach change $patch_changes {
  lassign $change kind name pin net_name
  switch $kind {
    register {
      if {![dict exists $register_insts $name]} {
        stop_flow "register $name is not in the database"
      }
      set inst [dict get $register_insts $name]
    }
    gate - pin {
      set inst [find_inst $name]
    }
    default {
      stop_flow "the patch changes a $kind ($name), which this stage does not edit"
    }
  }
  if {$inst eq "NULL"} {
    stop_flow "instance $name is not in the database"
  }
  set iterm [$inst findITerm $pin]
  $iterm disconnect
  $iterm connect [find_net $net_name]
  puts "changed $kind $name/$pin"
}

# New registers are scan flops. Each first takes the clock net of a register
# that the new netlist clocks alike, and after placement the leaf and chain
# of its nearest neighbour on the same clock gate.
set scan_enable [[$block findBTerm scan_en] getNet]
set new_registers {}
foreach register $patch_registers {
  set outputs [lassign $register name target_master data clock_like]
  if {![dict exists $scan_flop_map $target_master]} {
    stop_flow "new register $name is a $target_master, which has no scan twin"
  }
  # odb keeps the brackets of a flattened name escaped, as synthesis's own
  # registers have them
  set inst [odb::dbInst_create $block [$db findMaster [dict get $scan_flop_map $target_master]] \
    [string map {[ \\[ ] \\]} $name]]
  [$inst findITerm D] connect [find_net $data]
  foreach {pin net} $outputs {
    if {$pin ne "QN"} {
      stop_flow "new register $name needs $pin, which the scan flop lacks"
    }
    [$inst findITerm QN] connect [find_net $net]
  }
  set twin [dict get $register_insts $clock_like]
  [$inst findITerm CLK] connect [[$twin findITerm CLK] getNet]
  [$inst findITerm SE] connect $scan_enable
  lappend new_insts $inst
  lappend new_registers $inst
}

# Placement: each new cell starts at the mean of the old pins on its nets,
# kept inside its unit's region, and the legalizer moves only new cells.
proc old_neighbours {inst new_names} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || [dict exists $new_names [$other_inst getName]]} continue
      lappend points [center $other_inst]
    }
  }
  return $points
}
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# the clock gate behind a clock net, through the tree's buffers and inverters
proc clock_gate_of {net} {
  while {$net ne "NULL" && $net ne ""} {
    set source [driver $net]
    if {$source eq ""} {
      return none
    }
    set inst [$source getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return [$inst getName]
    }
    if {![string match BUF* $master] && ![string match INV* $master] && ![string match CKINV* $master]} {
      return none
    }
    set net [[lindex [lmap iterm [$inst getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }] 0] getNet]
  }
  return none
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set new_names {}
foreach inst $new_insts {
  dict set new_names [$inst getName] 1
}
# Cells with old neighbours are placed first. Cells whose nets reach only new
# cells then take the mean of those already placed, a pass at a time, so that
# a chain of new cells stays beside its anchors.
proc place_at {inst points} {
  set x [expr {round([tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / double([llength $points]))}]
  set y [expr {round([tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / double([llength $points]))}]
  set unit [unit_of [$inst getName]]
  if {[dict exists $::unit_boxes $unit]} {
    lassign [dict get $::unit_boxes $unit] xmin ymin xmax ymax
    set x [expr {min(max($x, $xmin + [dbu 5.0]), $xmax - [dbu 5.0])}]
    set y [expr {min(max($y, $ymin + [dbu 5.0]), $ymax - [dbu 5.0])}]
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
proc new_neighbours {inst placed} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst ne $inst && [dict exists $placed [$other_inst getName]]} {
        lappend points [center $other_inst]
      }
    }
  }
  return $points
}
set placed {}
set waiting {}
foreach inst $new_insts {
  set points [old_neighbours $inst $new_names]
  if {[llength $points] == 0} {
    lappend waiting $inst
    continue
  }
  place_at $inst $points
  dict set placed [$inst getName] 1
}
while {[llength $waiting] > 0} {
  set still {}
  foreach inst $waiting {
    set points [new_neighbours $inst $placed]
    if {[llength $points] == 0} {
      lappend still $inst
      continue
    }
    place_at $inst $points
    dict set placed [$inst getName] 1
  }
  if {[llength $still] == [llength $waiting]} {
    foreach inst $still {
      lassign [dict get $unit_boxes [unit_of [$inst getName]]] xmin ymin xmax ymax
      place_at $inst [list [list [expr {($xmin + $xmax) / 2}] [expr {($ymin + $ymax) / 2}]]]
      puts "placed at its region's centre: [$inst getName]"
    }
    break
  }
  set waiting $still
}

# scan: each new register joins the chain of its nearest neighbour on the
# same leaf, right after it
proc read_chains {path} {
  set chains {}
  set handle [open $path]
  while {[gets $handle line] >= 0} {
    if {[string trim $line] eq ""} continue
    lappend chains [lindex $line 0] [lrange $line 1 end]
  }
  close $handle
  return $chains
}
set chains [read_chains $chains_file]
set chain_of {}
dict for {index members} $chains {
  set position 0
  foreach member $members {
    dict set chain_of $member [list $index $position]
    incr position
  }
}
foreach inst $new_registers {
  lassign [center $inst] x y
  set clock_net [[$inst findITerm CLK] getNet]
  set best ""
  set best_distance Inf
  dict for {register other} $register_insts {
    if {![dict exists $chain_of [plain_name $other]] || $other eq $inst} continue
    lassign [dict get $chain_of [plain_name $other]] index position
    if {$position == [llength [dict get $chains $index]] - 1} continue
    set other_clock [[$other findITerm CLK] getNet]
    if {[clock_gate_of $other_clock] ne [clock_gate_of $clock_net]} continue
    lassign [center $other] ox oy
    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    stop_flow "no chain member shares the clock gate of [$inst getName]"
  }
  lassign [dict get $chain_of [plain_name $best]] index position
  set members [dict get $chains $index]
  set next [find_inst [lindex $members [expr {$position + 1}]]]
  if {$next eq "NULL"} {
    stop_flow "chain member [lindex $members [expr {$position + 1}]] is not in the database"
  }
  [$inst findITerm CLK] disconnect
  [$inst findITerm CLK] connect [[$best findITerm CLK] getNet]
  # the neighbour's branch of the scan enable tree, not the port's net
  [$inst findITerm SE] disconnect
  [$inst findITerm SE] connect [[$best findITerm SE] getNet]
  set link [[$next findITerm SI] getNet]
  [$inst findITerm SI] connect $link
  set output [[$inst findITerm QN] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block "scan_[$inst getName]_QN"]
    [$inst findITerm QN] connect $output
  }
  [$next findITerm SI] disconnect
  [$next findITerm SI] connect $output
  set members [linsert $members [expr {$position + 1}] [plain_name $inst]]
  dict set chains $index $members
  set position 0
  foreach member $members {
    dict set chain_of $member [list $index $position]
    incr position
  }
  puts "scan: [$inst getName] after [$best getName] in chain $index, on [[[$best findITerm CLK] getNet] getName]"
}
set handle [open [file join $build_dir eco2_chains.txt] w]
dict for {index members} $chains {
  puts $handle "$index $members"
}
close $handle

if {[llength [banned_instances]] > 0} {
  stop_flow "the patch used withdrawn cells"
}

# Unchanged cells are locked so that legalization moves only new and resized
# cells, and get their own status back afterwards.
proc legalize_new_cells {{kept {}}} {
  if {$kept eq {}} {
    set kept $::start_cells
  }
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $kept $name]} continue
    lassign [dict get $kept $name] master x y orient
    if {[[$inst getMaster] getName] ne $master || [list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} continue
    lappend locked $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
  detailed_placement
  foreach {inst status} $locked {
    $inst setPlacementStatus $status
  }
  check_placement -verbose
}
legalize_new_cells

# ECO repair with the start's parasitics, which the timer estimates anew on
# the changed nets: only paths through the patch miss their limits, so only
# their cones take buffers and sizes.
# Start cells keep their size and place: the repair buffers and sizes only
# the patch's own cells and the buffers it adds. Its setup margin covers what
# routing takes from the placement estimates (8 to 20 ps on the first runs).
set eco_setup_margin 20
# Sign-off found pins at 356 ps of slew at SS where our timer read them under
# the 320 ps limit, so repair aims 15% below it.
set eco_slew_margin 15
proc repair_changes {{kept {}}} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[dict exists $::start_cells [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
  # Nets that reach only start cells, SRAMs and ports are outside the patch's
  # cones: repair leaves them alone, even where they lie between the old
  # limits and repair's own slew aim.
  set held_nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set outside 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![[$inst getMaster] isBlock] && ![dict exists $::start_cells [$inst getName]]} {
        set outside 0
        break
      }
    }
    if {$outside} {
      $net setDoNotTouch 1
      lappend held_nets $net
    }
  }
  puts "repair: [llength $held_nets] nets outside the patch's cones held"
  report_slack_by_clock
  repair_design -slew_margin $::eco_slew_margin
  repair_timing -setup -setup_margin $::eco_setup_margin -skip_remap -skip_cell_moves \
    -skip_gate_cloning -skip_last_gasp -skip_placing_again
  repair_timing -hold -hold_margin 5 -hold_missed_only -skip_cell_moves
  report_slack_by_clock
  if {[llength [banned_instances]] > 0} {
    stop_flow "the repair used withdrawn cells"
  }
  foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
  }
  foreach net $held_nets {
    $net setDoNotTouch 0
  }
  legalize_new_cells $kept
}

# Nets whose pins changed since a snapshot, and those of cells placed anew,
# lose their wires, so that the router draws them again from the
# incremental global routes.
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]]
  }
  return $pins
}
proc inst_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}
proc reroute_changes {before_nets before_places} {
  set block [ord::get_db_block]
  set touched {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [is_fill_or_tap [$inst getMaster]]} continue
    set name [$inst getName]
    set place [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict exists $before_places $name] && [dict get $before_places $name] eq $place} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name pins} [net_pins] {
    if {![dict exists $before_nets $name] || [dict get $before_nets $name] ne $pins} {
      dict set touched $name [$block findNet $name]
    }
  }
  foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "nets with wires removed: [dict size $touched]"
  connect_supplies
  global_route -end_incremental
  set report [file join $::build_dir eco_route_drc.rpt]
  detailed_route -output_drc $report -verbose 1
  set handle [open $report]
  set violations [regexp -all -line {^\s*violation type} [read $handle]]
  close $handle
  return [list [dict keys $touched] $violations]
}

repair_changes
lassign [reroute_changes $start_nets $start_cells] rerouted violations

# A second round on the routed changes, whose extracted wires show what the
# placement estimates missed.
extract_and_read eco2_routed
set setup_slack [sta::worst_slack_cmd max]
set slew_misses [sta::max_slew_violation_count]
puts "after the first route: setup [format %.1f [expr {$setup_slack * 1e12}]] ps, slew misses $slew_misses"
if {$setup_slack < 0 || $slew_misses > 0} {
  set before_nets [net_pins]
  set before_places [inst_places]
  global_route -start_incremental
  # Cells of the first round stay where the router left them.
  repair_changes $before_places
  lassign [reroute_changes $before_nets $before_places] second_rerouted violations
  set rerouted [lsort -unique [concat $rerouted $second_rerouted]]
}

# changed cells against the start
set added {}
set resized {}
set moved {}
set present {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [is_fill_or_tap $master]} continue
  set name [$inst getName]
  dict set present $name 1
  if {![dict exists $start_cells $name]} {
    lappend added $inst
    continue
  }
  lassign [dict get $start_cells $name] old_master x y orient
  if {[$master getName] ne $old_master} {
    lappend resized $inst
  } elseif {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
    lappend moved $inst
  }
}
set removed [lmap name [dict keys $start_cells] { if {[dict exists $present $name]} continue; set name }]
set changed [expr {[llength $added] + [llength $removed] + [llength $resized] + [llength $moved]}]
set change_share [expr {100.0 * $changed / $start_total}]

set handle [open [file join $build_dir eco_changes.txt] w]
foreach {kind list} [list added $added resized $resized moved $moved] {
  foreach inst $list {
    puts $handle "$kind [$inst getName] [[$inst getMaster] getName]"
  }
}
foreach name $removed {
  puts $handle "removed $name [lindex [dict get $start_cells $name] 0]"
}
close $handle

# new cells outside their unit's region
set outside 0
foreach inst $added {
  set unit [unit_of [$inst getName]]
  if {![dict exists $unit_boxes $unit]} continue
  lassign [dict get $unit_boxes $unit] xmin ymin xmax ymax
  lassign [center $inst] x y
  if {$x < $xmin || $x > $xmax || $y < $ymin || $y > $ymax} {
    puts "outside its region: [$inst getName]"
    incr outside
  }
}

filler_placement $fill_cells
connect_supplies
check_placement -verbose
foreach net_name {VDD VSS} {
  check_power_grid -net $net_name
}

# final files
save_stage final
write_verilog -remove_cells $fill_cells [file join $build_dir final.v]
write_verilog -remove_cells [concat $fill_cells [list $tap_master]] [file join $build_dir final_sim.v]
write_sdc [file join $build_dir final.sdc]

file mkdir [file join $build_dir views]
set source [open [file join $build_dir final.sdc]]
set view_sdc [open [file join $build_dir views edec.sdc] w]
while {[gets $source line] >= 0} {
  if {![string match set_driving_cell* $line]} {
    puts $view_sdc $line
  }
}
close $source
close $view_sdc

set inputs [open [file join $build_dir gds_inputs.txt] w]
puts $inputs "tech $klayout_tech"
foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
  puts $inputs "lef $lef"
}
foreach gds $gds_files {
  puts $inputs "gds $gds"
}
close $inputs

extract_and_read final
report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1
report_checks -path_delay min -group_path_count 3 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -format end -slack_max 20
report_check_types -max_slew -violators
write_figures eco2 [list \
  "banned cells" [llength [banned_instances]] \
  "router violations" $violations \
  "nets rerouted" [llength $rerouted] \
  "start cells" $start_total \
  "patch cells" [llength $patch_cells] \
  "patch registers" [llength $new_registers] \
  "cells added" [llength $added] \
  "cells removed" [llength $removed] \
  "cells resized" [llength $resized] \
  "cells moved" [llength $moved] \
  "new cells outside their region" $outside \
  "changed cells" [format "%d (%.2f %% of the start, %.0f %% of the 1 %% allowance)" \
    $changed $change_share [expr {100 * $change_share / 1.0}]]]

if {$violations > 0} {
  stop_flow "detailed routing left $violations violations, see $violation_report"
}
if {$outside > 0} {
  stop_flow "$outside new cells lie outside their unit's region"
}
if {$change_share > 1.0} {
  stop_flow [format "changed cells are %.2f %% of the start, over 1 %%" $change_share]
}
