# edec ECO on the signed-off layout for the late kit update

source flow/common.tcl

# updated kit views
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
foreach file [list $update_rc_script $rc_rules] {
  if {![file exists $file]} {
    stop_flow "$file is missing; run scripts/kit_update.py first"
  }
}

set baseline_dir build/edec
read_kit
read_db [file join $baseline_dir final.odb]
set_layer_settings
# The kit's layer RC that set_layer_settings reads gives way to the update,
# and the clock estimate is set again after it.
source $update_rc_script
set_wire_rc -clock -layer $clock_wire_layer
set ::clock_tree_built 1
read_constraints $flow_sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# baseline snapshot
set baseline_cells {}
set baseline_status {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [is_fill_or_tap $master]} continue
  dict set baseline_cells [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getOrient]]
}
set baseline_total [dict size $baseline_cells]
set baseline_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set pins [lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]]
  dict set baseline_nets [$net getName] $pins
}

# withdrawn cells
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
set banned_found [banned_instances]
puts "banned instances in the baseline: [llength $banned_found]"

# timing at the new RC, before repair
proc extract_and_read {name} {
  set spef [file join $::build_dir $name.spef]
  extract_parasitics -ext_model_file $::rc_rules
  write_spef $spef
  read_spef $spef
}
extract_and_read eco_start
write_figures eco_start [list "banned cells" [llength $banned_found]]

remove_fillers
set_global_routing_layer_adjustment {*}$lower_layer_adjustment
set_global_routing_layer_adjustment {*}$shared_data_adjustment
set_global_routing_layer_adjustment {*}$upper_layer_adjustment
global_route -start_incremental

# A withdrawn SLVT buffer or inverter takes its LVT twin, which has the same
# footprint and pins. The adder and majority cells have no twin and need new
# logic, so the stage stops on them.
set db [ord::get_db]
foreach inst $banned_found {
  set name [[$inst getMaster] getName]
  if {![regsub {_SL$} $name _L twin_name] || [string match *MAJ* $name] || [string match FA* $name]} {
    stop_flow "[$inst getName] is a $name, which has no drop-in replacement"
  }
  $inst swapMaster [$db findMaster $twin_name]
  puts "[$inst getName]: $name -> $twin_name"
}

# ECO repair: sizes and buffers only, no logic rebuilt and no cells moved, so
# that the netlist stays comparable and untouched cells keep their places.
set eco_setup_margin 5
set eco_hold_margin 5
repair_timing -setup -setup_margin $eco_setup_margin -skip_remap -skip_cell_moves \
  -skip_gate_cloning -skip_last_gasp -skip_placing_again
repair_timing -hold -hold_margin $eco_hold_margin -hold_missed_only -skip_cell_moves
repair_design

# A cell whose inputs are all tied has a constant output, so our timer gives
# it no slew and the repair leaves it, but sign-off times its output slew all
# the same. At the updated RC one such NOR4xp25 in the packet unit drove its
# 7 fF to 335 ps at SS against a limit of 320 ps. Each constant cell takes
# the next larger cell of its function and threshold. The strongest ones
# loaded their own drivers past the limit.
set constant_cells 0
foreach inst [$block getInsts] {
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} "[$inst getName]/Y"]]
  if {$pin eq "" || [get_property $pin slew_max_rise] > 1.0} continue
  set name [[$inst getMaster] getName]
  regexp {_[A-Z]+$} $name suffix
  set area [expr {[[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
  set next ""
  set next_area Inf
  foreach cell [sta::find_equiv_cells [lindex [get_lib_cells */$name] 0]] {
    set candidate [get_name $cell]
    set master [$db findMaster $candidate]
    if {![string match *$suffix $candidate] || [get_property $cell dont_use] || $master eq "NULL"} continue
    set candidate_area [expr {[$master getWidth] * [$master getHeight]}]
    if {$candidate_area > $area && $candidate_area < $next_area} {
      set next $candidate
      set next_area $candidate_area
    }
  }
  if {$next ne ""} {
    $inst swapMaster [$db findMaster $next]
    puts "[$inst getName]: $name -> $next (constant output)"
    incr constant_cells
  }
}
puts "constant cells sized up: $constant_cells"

if {[llength [banned_instances]] > 0} {
  stop_flow "the repair used withdrawn cells"
}

# Unchanged cells are locked so that legalization moves only new and resized
# cells, and get their own status back afterwards.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $baseline_cells $name]} continue
  lassign [dict get $baseline_cells $name] master x y orient
  if {[[$inst getMaster] getName] ne $master || [list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} continue
  lappend locked $inst [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach {inst status} $locked {
  $inst setPlacementStatus $status
}
check_placement -verbose

# changed cells against the baseline
set added {}
set resized {}
set moved {}
set present {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [is_fill_or_tap $master]} continue
  set name [$inst getName]
  dict set present $name 1
  if {![dict exists $baseline_cells $name]} {
    lappend added $inst
    continue
  }
  lassign [dict get $baseline_cells $name] old_master x y orient
  if {[$master getName] ne $old_master} {
    lappend resized $inst
  } elseif {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
    lappend moved $inst
  }
}
set removed [lmap name [dict keys $baseline_cells] { if {[dict exists $present $name]} continue; set name }]
set changed [expr {[llength $added] + [llength $removed] + [llength $resized] + [llength $moved]}]
set change_share [expr {100.0 * $changed / $baseline_total}]

set handle [open [file join $build_dir eco_changes.txt] w]
foreach {kind list} [list added $added resized $resized moved $moved] {
  foreach inst $list {
    puts $handle "$kind [$inst getName] [[$inst getMaster] getName]"
  }
}
foreach name $removed {
  puts $handle "removed $name [lindex [dict get $baseline_cells $name] 0]"
}
close $handle

# Nets whose pins changed, moved or were resized lose their wires, so that
# the router draws them again from the incremental global routes.
set touched {}
foreach inst [concat $added $resized $moved] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set pins [lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]]
  if {![dict exists $baseline_nets $name] || [dict get $baseline_nets $name] ne $pins} {
    dict set touched $name $net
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

set violation_report [file join $build_dir eco_route_drc.rpt]
detailed_route -output_drc $violation_report -verbose 1
set handle [open $violation_report]
set violations [regexp -all -line {^\s*violation type} [read $handle]]
close $handle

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

# timing views' constraints, without the input driving cells as for the baseline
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

# kit files for the GDS merge; the layouts and LEFs are unchanged
set inputs [open [file join $build_dir gds_inputs.txt] w]
puts $inputs "tech $klayout_tech"
foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
  puts $inputs "lef $lef"
}
foreach gds $gds_files {
  puts $inputs "gds $gds"
}
close $inputs

# figures at the new RC
extract_and_read final
write_figures eco [list \
  "banned cells" [llength [banned_instances]] \
  "router violations" $violations \
  "nets rerouted" [dict size $touched] \
  "baseline cells" $baseline_total \
  "cells added" [llength $added] \
  "cells removed" [llength $removed] \
  "cells resized" [llength $resized] \
  "cells moved" [llength $moved] \
  "changed cells" [format "%d (%.2f %% of the baseline, %.0f %% of the 8 %% allowance)" \
    $changed $change_share [expr {100 * $change_share / 8.0}]]]

if {$violations > 0} {
  stop_flow "detailed routing left $violations violations, see $violation_report"
}
if {$change_share > 8.0} {
  stop_flow [format "changed cells are %.2f %% of the baseline, over 8 %%" $change_share]
}
