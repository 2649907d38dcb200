# edec routed hold pass: one round on the routed extraction

source flow/common.tcl

set input $::env(HOLD_ROUTE_INPUT)
set round $::env(HOLD_ROUTE_ROUND)
set round_dir $::env(HOLD_ROUTE_DIR)
if {![file exists $input]} {
  stop_flow "$input is missing"
}
file mkdir $round_dir
# The stop's test runs a routed layout with no round left.
if {[info exists ::env(HOLD_ROUTE_ROUNDS)]} {
  set routed_hold_rounds $::env(HOLD_ROUTE_ROUNDS)
}

# The first round reads the routed database, later ones the spliced DEF of
# the round before.
read_kit $flow_corners
if {[file extension $input] eq ".odb"} {
  read_db $input
} else {
  read_def $input
}
set_layer_settings
set ::clock_tree_built 1
read_constraints $flow_sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Extraction drops the router's patches, so the database is written first.
write_db [file join $round_dir routed.odb]

# Nets that the repair changes are estimated from the placement, and every
# other net keeps its extracted wire.
estimate_parasitics -placement
set spef [file join $round_dir routed.spef]
extract_parasitics -ext_model_file $rc_rules
write_spef $spef
read_spef $spef

proc worst_slack {corner side} {
  set worst ""
  foreach clock {core_clk fab_clk} {
    set slack [lindex [clock_slack $clock $corner $side] 0]
    if {$slack eq "none"} {
      stop_flow "no $side path of $clock at the $corner corner"
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc hold_figures {label} {
  set lines {}
  foreach corner {typical fast} {
    lappend lines [format "%-8s hold %-7s %8.1f ps" $label $corner [worst_slack $corner min]]
  }
  lappend lines [format "%-8s setup %-6s %8.1f ps" $label slow [worst_slack slow max]]
  return $lines
}

set report [hold_figures extracted]
set hold_typical [worst_slack typical min]
set hold_fast [worst_slack fast min]
report_checks -path_delay min -corner typical -group_path_count 3 -endpoint_path_count 1 -fields {cap slew} -digits 1
report_checks -path_delay min -corner fast -group_path_count 3 -endpoint_path_count 1 -fields {cap slew} -digits 1

proc write_report {lines} {
  set handle [open [file join $::round_dir hold_route.txt] w]
  puts $handle [join $lines \n]
  close $handle
  puts [join $lines \n]
}

# The routed layout meets the bar: it becomes the stage's database.
if {$hold_typical >= $routed_hold_goal && $hold_fast >= $routed_hold_goal} {
  lappend report "round $round: hold met at TT and FF, no repair"
  write_report $report
  file copy -force [file join $round_dir routed.odb] [file join $build_dir hold_route.odb]
  write_def [file join $build_dir hold_route.def]
  file copy -force $spef [file join $build_dir hold_route.spef]
  write_figures hold_route [list "rounds" [expr {$round - 1}]]
  exit 0
}
if {$round > $routed_hold_rounds} {
  lappend report "round $round: no round left"
  write_report $report
  stop_flow [format "hold on the routed extraction is %.1f ps at TT and %.1f ps at FF after %d rounds, under the %.1f ps bar" \
    $hold_typical $hold_fast $routed_hold_rounds $routed_hold_goal]
}

# cells and pins before the repair
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
  foreach bterm [$net getBTerms] {
    lappend pins PIN/[$bterm getName]
  }
  return [lsort $pins]
}
set start_pins {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set start_pins [$net getName] [net_pins $net]
  }
}

# Hold is repaired to the goal and what the reroute of the new nets takes.
# Setup keeps its margin, so only paths with setup slack to spare get cells.
repair_timing -hold -hold_margin [expr {$routed_hold_goal + $routed_hold_reroute}] \
  -setup_margin $routed_hold_setup_margin -skip_cell_moves -skip_size_down
lappend report {*}[hold_figures repaired]

# Only new and resized cells are legalized. Every other cell is locked, and
# gets its own status back afterwards.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} continue
  if {[dict get $start_cells $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} continue
  lappend locked $inst [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
detailed_placement

# Pin access under held wire
# The held nets' wire stays where it is, so a new cell whose pins have no
# free M2 track left to a via cannot be routed. Such a cell is legalized
# again away from that spot, under a placement blockage that is removed
# afterwards.
set tech [[ord::get_db] getTech]
set m2 [$tech findLayer M2]
set v1 [$tech findLayer V1]
set m2_tracks [lsort -integer [[lindex [lmap grid [$block getTrackGrids] {
  if {[$grid getTechLayer] ne $m2} continue
  set grid
}] 0] getGridY]]
set track_origin [lindex $m2_tracks 0]
set track_pitch [expr {[lindex $m2_tracks 1] - $track_origin}]
set bin_size [dbu 2.0]

proc new_cells {} {
  return [lmap inst [$::block getInsts] {
    if {[dict exists $::start_cells [$inst getName]]} continue
    set inst
  }]
}

# held M2 and V1 shapes in the bins around the given cells
proc held_shapes {cells} {
  set bins {}
  foreach inst $cells {
    set box [$inst getBBox]
    for {set x [expr {[$box xMin] / $::bin_size - 1}]} {$x <= [$box xMax] / $::bin_size + 1} {incr x} {
      for {set y [expr {[$box yMin] / $::bin_size - 1}]} {$y <= [$box yMax] / $::bin_size + 1} {incr y} {
        dict set bins $x,$y {}
      }
    }
  }
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  foreach net [$::block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL" || [$via getBottomLayer] ne $::m1} continue
        lassign [$shape getViaXY] x y
        set layer V1
        set rect [list [expr {$x - 9}] [expr {$y - 9}] [expr {$x + 9}] [expr {$y + 9}]]
      } else {
        if {[$shape getTechLayer] ne $::m2} continue
        set box [$shape getBox]
        set layer M2
        set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
      lassign $rect x0 y0 x1 y1
      for {set x [expr {$x0 / $::bin_size}]} {$x <= $x1 / $::bin_size} {incr x} {
        for {set y [expr {$y0 / $::bin_size}]} {$y <= $y1 / $::bin_size} {incr y} {
          if {[dict exists $bins $x,$y]} {
            dict lappend bins $x,$y [list $layer [$net getName] {*}$rect]
          }
        }
      }
    }
  }
  return $bins
}

proc hits {bins net_name layer x0 y0 x1 y1} {
  for {set x [expr {$x0 / $::bin_size}]} {$x <= $x1 / $::bin_size} {incr x} {
    for {set y [expr {$y0 / $::bin_size}]} {$y <= $y1 / $::bin_size} {incr y} {
      if {![dict exists $bins $x,$y]} continue
      foreach item [dict get $bins $x,$y] {
        lassign $item shape_layer shape_net a0 b0 a1 b1
        if {$shape_layer ne $layer || $shape_net eq $net_name} continue
        if {$a0 < $x1 && $x0 < $a1 && $b0 < $y1 && $y0 < $b1} {
          return 1
        }
      }
    }
  }
  return 0
}

# A pin is open if some M2 track across it is free at the pin and on one side
# of it, with no other net's V1 beside the via spot.
proc pin_open {bins iterm} {
  set net [$iterm getNet]
  set net_name [expr {$net eq "NULL" ? "" : [$net getName]}]
  set inst [$iterm getInst]
  set transform [odb::dbTransform]
  $transform setOrient [$inst getOrient]
  $transform setOffset [$inst getOrigin]
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach geometry [$mpin getGeometry] {
      if {[$geometry getTechLayer] ne $::m1} continue
      set rect [odb::Rect]
      $rect init [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]
      $transform apply $rect
      set x [expr {([$rect xMin] + [$rect xMax]) / 2}]
      set first [expr {int(ceil(double([$rect yMin] - $::track_origin) / $::track_pitch))}]
      for {set track $first} {$::track_origin + $track * $::track_pitch <= [$rect yMax]} {incr track} {
        set y [expr {$::track_origin + $track * $::track_pitch}]
        if {[hits $bins $net_name M2 [expr {$x - 30}] [expr {$y - 12}] [expr {$x + 30}] [expr {$y + 12}]]} continue
        if {[hits $bins $net_name V1 [expr {$x - 45}] [expr {$y - 45}] [expr {$x + 45}] [expr {$y + 45}]]} continue
        if {![hits $bins $net_name M2 [expr {$x - 150}] [expr {$y - 12}] $x [expr {$y + 12}]] ||
            ![hits $bins $net_name M2 $x [expr {$y - 12}] [expr {$x + 150}] [expr {$y + 12}]]} {
          return 1
        }
      }
    }
  }
  return 0
}

set m1 [$tech findLayer M1]
set shut_blockages {}
set shut_total 0
for {set attempt 1} {$attempt <= 5} {incr attempt} {
  set cells [new_cells]
  set bins [held_shapes $cells]
  set shut {}
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial]} continue
      if {![pin_open $bins $iterm]} {
        lappend shut $inst
        break
      }
    }
  }
  puts "pin access, attempt $attempt: [llength $shut] of [llength $cells] new cells shut in"
  if {[llength $shut] == 0} break
  incr shut_total [llength $shut]
  foreach inst $shut {
    set box [$inst getBBox]
    lappend shut_blockages [odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    $inst setPlacementStatus PLACED
  }
  foreach {inst status} $locked {
    $inst setPlacementStatus LOCKED
  }
  detailed_placement
  foreach {inst status} $locked {
    $inst setPlacementStatus $status
  }
}
foreach blockage $shut_blockages {
  odb::dbBlockage_destroy $blockage
}
if {[llength $shut] > 0} {
  stop_flow "[llength $shut] new cells still have a pin shut in by held wire after 5 placements"
}

check_placement -verbose
connect_supplies

set added {}
set changed_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    lappend added $inst
    lappend changed_cells $inst
  } elseif {[dict get $start_cells $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    lappend changed_cells $inst
  }
}
set resized_or_moved [expr {[llength $changed_cells] - [llength $added]}]
if {[llength $changed_cells] == 0} {
  stop_flow "hold misses the bar and the repair changed no cell"
}

# New nets, nets whose pins changed, and the nets of changed cells lose their
# wire and are routed again.
set changed_nets {}
foreach inst $changed_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed_nets [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $start_pins $name] || [dict get $start_pins $name] ne [net_pins $net]} {
    dict set changed_nets $name $net
  }
}
foreach net [dict values $changed_nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

set handle [open [file join $round_dir changed_nets.txt] w]
puts $handle [join [lsort [dict keys $changed_nets]] \n]
close $handle
close [open [file join $round_dir kept_nets.txt] w]
set handle [open [file join $round_dir added_cells.txt] w]
foreach inst $added {
  puts $handle "[$inst getName] [[$inst getMaster] getName]"
}
close $handle
write_def [file join $round_dir patched.def]

lappend report "round $round: [llength $added] cells added, $resized_or_moved resized or moved, [dict size $changed_nets] nets to route, $shut_total placements moved for pin access"
write_report $report
