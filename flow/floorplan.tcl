# edec floorplan

source flow/common.tcl

read_kit
read_verilog [file join $build_dir synth.v]
link_design edec
read_constraints $flow_sdc

set block [ord::get_db_block]
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $site_name]
  if {$site ne "NULL"} break
}
set site_width [micron [$site getWidth]]
set row_height [micron [$site getHeight]]

# area after scan and taps
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
  } else {
    set cell_area [expr {$cell_area + [master_area $master]}]
  }
}
set scan_area 0.0
set scan_count 0
foreach inst [scan_candidates] {
  set master [$inst getMaster]
  set twin [[ord::get_db] findMaster [dict get $scan_flop_map [$master getName]]]
  set scan_area [expr {$scan_area + [master_area $twin] - [master_area $master]}]
  incr scan_count
}

# Taps stand about every four tap distances in a row (alternate rows are
# offset), plus an endcap at both ends of each of up to three row pieces.
set tap_area [master_area [[ord::get_db] findMaster $tap_master]]
set core_width 0.0
set core_height 0.0
set tap_allowance 0.0
for {set pass 0} {$pass < 4} {incr pass} {
  set core_area [expr {($cell_area + $scan_area + $tap_allowance + $macro_area) / $target_utilization}]
  set column_step [expr {4 * $site_width}]
  set core_width [expr {round(sqrt($core_area * $aspect_ratio) / $column_step) * $column_step}]
  set core_height [expr {round($core_width / $aspect_ratio / $row_height) * $row_height}]
  set rows [expr {round($core_height / $row_height)}]
  set tap_allowance [expr {$rows * (ceil($core_width / (4.0 * $tap_distance)) + 6) * $tap_area}]
}
if {[llength $frozen_core_size] == 2} {
  lassign $frozen_core_size core_width core_height
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]

puts "Outline"
puts [format "  standard cells         %9.1f um2" $cell_area]
puts [format "  scan swap (%5d flops) %9.1f um2" $scan_count $scan_area]
puts [format "  taps (estimate)        %9.1f um2" $tap_allowance]
puts [format "  macros                 %9.1f um2" $macro_area]
puts [format "  core %.3f x %.3f um (%.3f:1), die %.3f x %.3f um" \
  $core_width $core_height [expr {$core_width / $core_height}] $die_width $die_height]

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
set_layer_settings

# keep-out in the die's northeast corner
set keepout_x [expr {$core_margin + floor(($die_width * (1 - $keepout_width_share) - $core_margin) / $site_width) * $site_width}]
set keepout_y [expr {$core_margin + floor(($die_height * (1 - $keepout_height_share) - $core_margin) / $row_height) * $row_height}]
set keepout [list $keepout_x $keepout_y $die_width $die_height]
puts [format "  keep-out %.3f %.3f to %.3f %.3f um" {*}$keepout]

odb::dbBlockage_create $block {*}[lmap value $keepout { dbu $value }]
foreach layer_name $keepout_layers {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  odb::dbObstruction_create $block $layer {*}[lmap value $keepout { dbu $value }]
}

# halo, rounded out to whole sites west and whole rows south
set rows_end_x $keepout_x
set rows_end_y $keepout_y
if {$keepout_halo > 0} {
  set halo_west [expr {ceil($keepout_halo / $site_width - 1e-6) * $site_width}]
  set halo_south [expr {ceil($keepout_halo / $row_height - 1e-6) * $row_height}]
  set rows_end_x [expr {$keepout_x - $halo_west}]
  set rows_end_y [expr {$keepout_y - $halo_south}]
  puts [format "  keep-out halo %.3f um west, %.3f um south (spacing %.3f um)" $halo_west $halo_south $keepout_halo]

  # The routers keep their wires the spacing itself from the keep-out. An
  # obstruction over the whole rounded halo would face the rails' ends 0.018 um
  # away, inside M2's end-of-line keep-out of 0.031 um.
  foreach layer_name $keepout_layers {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    odb::dbObstruction_create $block $layer \
      {*}[lmap value [list [expr {$keepout_x - $keepout_halo}] [expr {$keepout_y - $keepout_halo}] $die_width $die_height] { dbu $value }]
  }
}

# Rows that reach into the keep-out or its halo end at the halo's west edge.
# So does the row just below, whose upper rail would otherwise run along it.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[micron [$box yMax]] < $rows_end_y - 0.5 * $row_height || [micron [$box xMax]] <= $rows_end_x} continue
  set name [$row getName]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  set spacing [$row getSpacing]
  set sites [expr {([dbu $rows_end_x] - [lindex $origin 0]) / $spacing}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites $spacing
}

# Macros: each lane is a column a quarter of the core wide. The descriptor
# memories stand at its west edge with their pins facing east, the symbol and
# history memories at its east edge with their pins facing west, and the lane
# logic fills the channel between. The stacks start on the south band, on the
# M4 track grid so that the pins land on tracks.
set column_width [expr {$core_width / 4}]
set track_step 0.048
set stack_base [expr {round(($core_margin + $south_band) / $track_step) * $track_step}]
# The memories' top pins lie within 0.2 um of their edge. Abutted, the
# memory above hems in the wires to them and the router leaves spacing
# faults there, so each stack leaves a gap of whole M4 tracks.
set stack_gap [expr {$stack_gap_tracks * $track_step}]
set west_stack {u_desc0 u_desc1}
set east_stack {u_sym u_hist0 u_hist1}
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {![regexp {^u_lane([0-3])\.(u_[a-z0-9]+)\.} [$inst getName] -> lane memory]} {
    stop_flow "macro [$inst getName] belongs to no lane"
  }
  dict set macros $lane $memory $inst
}
foreach lane {0 1 2 3} {
  set column_west [expr {$core_margin + $lane * $column_width}]
  set column_east [expr {$column_west + $column_width}]
  set y $stack_base
  foreach memory $west_stack {
    set inst [dict get $macros $lane $memory]
    $inst setOrient MY
    $inst setLocation [dbu $column_west] [dbu $y]
    $inst setPlacementStatus FIRM
    set y [expr {$y + [micron [[$inst getMaster] getHeight]] + $stack_gap}]
  }
  set y $stack_base
  foreach memory $east_stack {
    set inst [dict get $macros $lane $memory]
    set width [micron [[$inst getMaster] getWidth]]
    $inst setOrient R0
    $inst setLocation [dbu [expr {$column_east - $width}]] [dbu $y]
    $inst setPlacementStatus FIRM
    set y [expr {$y + [micron [[$inst getMaster] getHeight]] + $stack_gap}]
  }
}
if {[dict size $macros] != 4 || [llength [concat {*}[dict values $macros]]] != 40} {
  stop_flow "expected five memories in each of four lanes"
}

# clearance between the keep-out and the macros under it
set clearance 1e9
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[micron [$box xMax]] <= $keepout_x} continue
  set clearance [expr {min($clearance, $keepout_y - [micron [$box yMax]])}]
}
puts [format "  clearance under the keep-out %.3f um" $clearance]
if {$clearance < $keepout_min_clearance} {
  stop_flow "clearance under the keep-out is below $keepout_min_clearance um"
}

# taps, and rows cut around the macros
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

set narrowest 1e9
foreach row [$block getRows] {
  set box [$row getBBox]
  set narrowest [expr {min($narrowest, [micron [expr {[$box xMax] - [$box xMin]}]])}]
}
puts [format "  narrowest row %.3f um" $narrowest]
if {$narrowest < $channel_min_width} {
  stop_flow "a row is narrower than $channel_min_width um, so it may get no tap"
}

# pins
proc port_names {patterns} {
  return [lmap port [get_ports $patterns] { get_full_name $port }]
}
set north_end [expr {$keepout_x - 1.0}]
set east_end [expr {$keepout_y - 1.0}]
set_io_pin_constraint -region top:0-$north_end -pin_names [port_names {fab_clk fab_rst_n bs_*}]
set_io_pin_constraint -region left:* -pin_names [port_names {core_clk core_rst_n scan_en scan_in*}]
set_io_pin_constraint -region right:0-$east_end -pin_names [port_names {scan_out*}]
foreach lane {0 1 2 3} {
  set west_box [[dict get $macros $lane u_desc0] getBBox]
  set east_box [[dict get $macros $lane u_sym] getBBox]
  set channel_west [expr {[micron [$west_box xMax]] + $macro_halo}]
  set channel_east [expr {[micron [$east_box xMin]] - $macro_halo}]
  set stream [port_names [list tok${lane}_*]]
  set_io_pin_constraint -region bottom:$channel_west-$channel_east -pin_names $stream
  set_io_pin_constraint -group -order -pin_names $stream
}
place_pins -hor_layers $pin_horizontal_layer -ver_layers $pin_vertical_layer

# Cells are placed later, so the macros are checked here against the core
# and each other; check_placement covers them again after legalization.
set core [$block getCoreArea]
set placed_macros [lmap {lane memories} $macros { dict values $memories }]
set placed_macros [concat {*}$placed_macros]
foreach inst $placed_macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    stop_flow "macro [$inst getName] lies outside the core"
  }
  foreach other $placed_macros {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      stop_flow "macros [$inst getName] and [$other getName] overlap"
    }
  }
}

set taps 0.0
set cells_after_scan [expr {$cell_area + $scan_area}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    set taps [expr {$taps + [master_area [$inst getMaster]]}]
  }
}
set utilization [expr {($cells_after_scan + $taps + $macro_area) / ($core_width * $core_height)}]
puts [format "  taps placed            %9.1f um2" $taps]
puts [format "  utilization %.1f %%" [expr {100 * $utilization}]]

save_stage floorplan
