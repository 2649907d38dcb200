# Floorplan and placement targets of edec, checked on one DEF

source flow/settings.tcl

# targets
set target_utilization 0.54
set utilization_tolerance 0.01
set target_aspect 1.5
set aspect_tolerance 0.01
set keepout_shares {0.2 0.25}
set min_clearance 2.5
set min_row_width 14.0
set south_band 8.0
set edge_tolerance 0.5
set signal_range {M2 M7}
set supply_pin_layer M9
set keepout_free_layers {M1 M2 M3 M4}
set max_fast_vt_share 0.32
set banned_masters {
  INVxp33_ASAP7_75t_SL INVxp67_ASAP7_75t_SL INVx1_ASAP7_75t_SL
  BUFx2_ASAP7_75t_SL HB1xp67_ASAP7_75t_SL
  FAx1_ASAP7_75t_* MAJIxp5_ASAP7_75t_* MAJx2_ASAP7_75t_* MAJx3_ASAP7_75t_*
  DFFHQx4_ASAP7_75t_*
}
set pin_sides {
  top {fab_clk fab_rst_n bs_*}
  left {core_clk core_rst_n scan_en scan_in*}
  right {scan_out*}
  bottom {tok*}
}
set macro_orients {u_desc0 MY u_desc1 MY u_sym R0 u_hist0 R0 u_hist1 R0}
# Least share of a unit's cells inside its own placement region. The table
# builder and packet unit held 98.6% or more at every stage, and 95% leaves
# room for the cells that legalization shifts across the band edge.
set region_targets {
  u_lane? 0.90 u_lane?.context_map 0.90 u_output.u_stream? 0.90 u_table 0.95 u_packet 0.95
}
set region_units 14

set failures 0
proc result {name passed figure} {
  global failures
  if {$passed} {
    puts [format "PASS %-28s %s" $name $figure]
  } else {
    puts [format "FAIL %-28s %s" $name $figure]
    incr failures
  }
}

foreach name {CHECK_DEF CHECK_STAGE} {
  if {![info exists ::env($name)]} {
    puts "FAIL $name is not set"
    exit 1
  }
}
set stage $::env(CHECK_STAGE)
if {$stage ni {floorplan placed}} {
  puts "FAIL CHECK_STAGE must be floorplan or placed"
  exit 1
}
if {![file exists $::env(CHECK_DEF)]} {
  puts "FAIL $::env(CHECK_DEF) does not exist"
  exit 1
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
puts "Checking $::env(CHECK_DEF) as a $stage design"

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set unit [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {double($value) / $::unit}]
}
proc overlap {box xmin ymin xmax ymax} {
  return [expr {[$box xMin] < $xmax && $xmin < [$box xMax] && [$box yMin] < $ymax && $ymin < [$box yMax]}]
}
proc covers {box xmin ymin xmax ymax} {
  return [expr {[$box xMin] <= $xmin && [$box yMin] <= $ymin && [$box xMax] >= $xmax && [$box yMax] >= $ymax}]
}
proc routing_level {name} {
  return [[$::tech findLayer $name] getRoutingLevel]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]

# outline
set aspect [expr {$core_width / $core_height}]
result aspect_ratio [expr {abs($aspect - $target_aspect) <= $aspect_tolerance}] \
  [format "%.3f x %.3f um, %.3f (target %.2f)" $core_width $core_height $aspect $target_aspect]

set cell_area 0.0
set macro_area 0.0
set cells 0
set fast_cells 0
set banned {}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
    continue
  }
  # fill counts toward neither the utilization nor the threshold mix
  if {[$master getType] eq "CORE_SPACER"} continue
  set cell_area [expr {$cell_area + $area}]
  incr cells
  if {[string match *$fast_vt_suffix [$master getName]]} {
    incr fast_cells
  }
  foreach pattern $banned_masters {
    if {[string match $pattern [$master getName]]} {
      dict incr banned [$master getName]
    }
  }
}
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
set figure [format "%.1f %% (cells and taps %.0f um2, macros %.0f um2)" [expr {100 * $utilization}] $cell_area $macro_area]
if {$stage eq "floorplan"} {
  result utilization [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] "$figure (target [expr {100 * $target_utilization}] %)"
} else {
  puts [format "     %-28s %s" utilization $figure]
}

# keep-out
set keepout_xmin [expr {[$die xMax] - round([lindex $keepout_shares 0] * [$die dx])}]
set keepout_ymin [expr {[$die yMax] - round([lindex $keepout_shares 1] * [$die dy])}]
set keepout [list $keepout_xmin $keepout_ymin [$die xMax] [$die yMax]]
puts [format "     %-28s %.3f %.3f to %.3f %.3f um" keep-out {*}[lmap value $keepout { um $value }]]

set inside {}
foreach row [$block getRows] {
  if {[overlap [$row getBBox] {*}$keepout]} {
    lappend inside "row [$row getName]"
  }
}
foreach inst [$block getInsts] {
  if {[overlap [$inst getBBox] {*}$keepout]} {
    lappend inside "instance [$inst getName]"
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![overlap $box {*}$keepout]} continue
      if {[$box isVia]} {
        lappend inside "grid via of [$net getName]"
      } elseif {[[$box getTechLayer] getName] in $keepout_free_layers} {
        lappend inside "[[$box getTechLayer] getName] grid wire of [$net getName]"
      }
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {![overlap $shape {*}$keepout]} continue
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set layer [[$via getBottomLayer] getName]
    } else {
      set layer [[$shape getTechLayer] getName]
    }
    if {$layer in $keepout_free_layers} {
      lappend inside "$layer wire of [$net getName]"
    }
  }
}
result keepout_contents [expr {[llength $inside] == 0}] "[llength $inside] objects inside [lrange $inside 0 9]"

set blocked {}
foreach layer_name $keepout_free_layers {
  set found 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq $layer_name && [covers $box {*}$keepout]} {
      set found 1
    }
  }
  if {$found} {
    lappend blocked $layer_name
  }
}
result keepout_routing_blockage [expr {$blocked eq $keepout_free_layers}] "blocked on $blocked (target $keepout_free_layers)"

# keep-out halo, around the floorplan's own placement blockage
if {$keepout_halo > 0} {
  set blockages [$block getBlockages]
  set site NULL
  foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $site_name]
    if {$site ne "NULL"} break
  }
  if {[llength $blockages] != 1 || $site eq "NULL"} {
    result keepout_halo 0 "[llength $blockages] placement blockages (expected 1), site $site_name [expr {$site eq {NULL} ? {missing} : {found}}]"
  } else {
    set box [[lindex $blockages 0] getBBox]
    set halo_west [expr {round(ceil($keepout_halo / [um [$site getWidth]] - 1e-6) * [$site getWidth])}]
    set halo_south [expr {round(ceil($keepout_halo / [um [$site getHeight]] - 1e-6) * [$site getHeight])}]
    set west_strip [list [expr {[$box xMin] - $halo_west}] [$box yMin] [$box xMin] [$box yMax]]
    set south_strip [list [expr {[$box xMin] - $halo_west}] [expr {[$box yMin] - $halo_south}] [$box xMax] [$box yMin]]
    proc in_halo {shape} {
      return [expr {[overlap $shape {*}$::west_strip] || [overlap $shape {*}$::south_strip]}]
    }
    set top_level [routing_level [lindex $keepout_free_layers end]]
    set near {}
    set kinds {}
    set rows 0
    foreach row [$block getRows] {
      incr rows
      if {[in_halo [$row getBBox]]} {
        lappend near "row [$row getName]"
        dict incr kinds rows
      }
    }
    set instances 0
    foreach inst [$block getInsts] {
      incr instances
      if {[in_halo [$inst getBBox]]} {
        lappend near "instance [$inst getName]"
        dict incr kinds instances
      }
    }
    set grid_shapes 0
    foreach net [$block getNets] {
      foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
          if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
              set via [$shape getBlockVia]
            }
            if {[[$via getBottomLayer] getRoutingLevel] > $top_level} continue
            set what "grid via [$via getName] of [$net getName]"
          } else {
            set layer [[$shape getTechLayer] getName]
            if {$layer ni $keepout_free_layers} continue
            set what "$layer grid wire of [$net getName]"
          }
          incr grid_shapes
          if {[in_halo $shape]} {
            lappend near [format "%s at %.3f %.3f" $what [um [$shape xMin]] [um [$shape yMin]]]
            dict incr kinds "grid shapes"
          }
        }
      }
    }
    if {$rows == 0 || $instances == 0 || $grid_shapes == 0} {
      lappend near "nothing to check ($rows rows, $instances instances, $grid_shapes grid shapes)"
    }
    set figure [format "%.3f um west, %.3f um south (spacing %.3f um); %d rows, %d instances, %d M1-M4 grid shapes checked, %d within" \
      [um $halo_west] [um $halo_south] $keepout_halo $rows $instances $grid_shapes [llength $near]]
    if {[llength $near] > 0} {
      append figure " ([join [lmap {kind count} $kinds { string cat "$count $kind" }] {, }]) [lrange $near 0 9]"
    }
    result keepout_halo [expr {[llength $near] == 0}] $figure
  }
} else {
  puts [format "     %-28s %s" keepout_halo "not checked, no halo set"]
}

set clearance 1e9
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMax] <= $keepout_xmin} continue
  set clearance [expr {min($clearance, [um [expr {$keepout_ymin - [$box yMax]}]])}]
}
result keepout_clearance [expr {$clearance >= $min_clearance}] [format "%.3f um (at least %.1f)" $clearance $min_clearance]

# rows
set narrowest 1e9
foreach row [$block getRows] {
  set narrowest [expr {min($narrowest, [um [[$row getBBox] dx]])}]
}
result row_width [expr {$narrowest >= $min_row_width}] [format "narrowest %.3f um (at least %.1f)" $narrowest $min_row_width]

# pins
set misplaced {}
set stream_spans {}
set low_level [routing_level [lindex $signal_range 0]]
set high_level [routing_level [lindex $signal_range 1]]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set expected ""
  dict for {side patterns} $pin_sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set expected $side
      }
    }
  }
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  if {[llength $boxes] == 0} {
    lappend misplaced "$name unplaced"
    continue
  }
  foreach box $boxes {
    set sides {}
    if {[$box yMax] >= [$die yMax]} { lappend sides top }
    if {[$box yMin] <= [$die yMin]} { lappend sides bottom }
    if {[$box xMin] <= [$die xMin]} { lappend sides left }
    if {[$box xMax] >= [$die xMax]} { lappend sides right }
    if {$expected ni $sides} {
      lappend misplaced "$name on [join $sides /] (expected $expected)"
    }
    if {[overlap $box {*}$keepout] || ("top" in $sides && [$box xMax] > $keepout_xmin) || ("right" in $sides && [$box yMax] > $keepout_ymin)} {
      lappend misplaced "$name in the keep-out's span"
    }
    set level [[$box getTechLayer] getRoutingLevel]
    if {$level < $low_level || $level > $high_level} {
      lappend misplaced "$name on [[$box getTechLayer] getName]"
    }
    if {[regexp {^tok([0-3])_} $name -> stream]} {
      dict lappend stream_spans $stream [$box xMin] [$box xMax]
    }
  }
}
result pin_sides [expr {[llength $misplaced] == 0}] "[llength $misplaced] misplaced [lrange $misplaced 0 9]"

set order_faults {}
set column_width [expr {[$core dx] / 4.0}]
for {set stream 0} {$stream < 4} {incr stream} {
  if {![dict exists $stream_spans $stream]} {
    lappend order_faults "stream $stream has no pins"
    continue
  }
  set xs [dict get $stream_spans $stream]
  set west [tcl::mathfunc::min {*}$xs]
  set east [tcl::mathfunc::max {*}$xs]
  set column_west [expr {[$core xMin] + $stream * $column_width}]
  if {$west < $column_west || $east > $column_west + $column_width} {
    lappend order_faults "stream $stream outside lane $stream's column"
  }
  if {$stream > 0 && [dict exists $stream_spans [expr {$stream - 1}]]} {
    if {$west <= [tcl::mathfunc::max {*}[dict get $stream_spans [expr {$stream - 1}]]]} {
      lappend order_faults "stream $stream not east of stream [expr {$stream - 1}]"
    }
  }
}
result south_order [expr {[llength $order_faults] == 0}] "[llength $order_faults] faults [lrange $order_faults 0 9]"

set supply_layers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict set supply_layers [$bterm getName] [[$box getTechLayer] getName] 1
    }
  }
}
set supply_ok [expr {[dict size $supply_layers] == 2}]
dict for {name layers} $supply_layers {
  if {[dict keys $layers] ne $supply_pin_layer} {
    set supply_ok 0
  }
}
if {$stage eq "placed" || [dict size $supply_layers] > 0} {
  result supply_pins $supply_ok "[dict size $supply_layers] supply nets with pins on [lsort -unique [concat {*}[lmap {name layers} $supply_layers { dict keys $layers }]]] (target $supply_pin_layer)"
}

# macros
set macro_faults {}
foreach inst $macros {
  set name [$inst getName]
  if {![regexp {^u_lane([0-3])\.(u_[a-z0-9]+)\.} $name -> lane memory] || ![dict exists $macro_orients $memory]} {
    lappend macro_faults "$name belongs to no lane"
    continue
  }
  if {[$inst getOrient] ne [dict get $macro_orients $memory]} {
    lappend macro_faults "$name is [$inst getOrient] (expected [dict get $macro_orients $memory])"
  }
  set box [$inst getBBox]
  set column_west [expr {[$core xMin] + $lane * $column_width}]
  set column_east [expr {$column_west + $column_width}]
  if {[dict get $macro_orients $memory] eq "MY"} {
    set gap [um [expr {[$box xMin] - $column_west}]]
  } else {
    set gap [um [expr {$column_east - [$box xMax]}]]
  }
  if {abs($gap) > $edge_tolerance} {
    lappend macro_faults [format "%s stands %.3f um off its column edge" $name $gap]
  }
  if {$memory in {u_desc0 u_sym}} {
    set band [um [expr {[$box yMin] - [$core yMin]}]]
    if {abs($band - $south_band) > $edge_tolerance} {
      lappend macro_faults [format "%s starts %.3f um above the core (expected %.1f)" $name $band $south_band]
    }
  }
}
result macros [expr {[llength $macros] == 20 && [llength $macro_faults] == 0}] \
  "[llength $macros] placed, [llength $macro_faults] faults [lrange $macro_faults 0 9]"

# placement regions
if {$stage eq "placed"} {
  set shares {}
  set misses {}
  if {[catch {exec python3 scripts/region_shares.py --def $::env(CHECK_DEF) 2>@1} text]} {
    set reason "region_shares.py failed"
    regexp -line {^ERROR: (.*)$} $text -> reason
    lappend misses "no measurement: $reason"
  }
  foreach line [split $text \n] {
    if {![regexp {^(u_\S+)\s+(lane\d|north)\s+(\d+)\s+(\d+)\s+[\d.]+ %$} $line -> unit region total inside]} continue
    puts "     $line"
    set share [expr {double($inside) / $total}]
    dict set shares $unit $share
    foreach {pattern least} $region_targets {
      if {[string match $pattern $unit] && $share < $least} {
        lappend misses [format "%s %.1f %% in %s (at least %.0f %%)" $unit [expr {100 * $share}] $region [expr {100 * $least}]]
      }
    }
  }
  if {[dict size $shares] != $region_units} {
    lappend misses "[dict size $shares] of $region_units units measured"
  }
  set lowest {}
  foreach {pattern least} $region_targets {
    set found [lmap {unit share} $shares { if {![string match $pattern $unit]} continue; set share }]
    if {[llength $found] > 0} {
      lappend lowest [format "%s %.1f %%" $pattern [expr {100 * [tcl::mathfunc::min {*}$found]}]]
    }
  }
  result region_shares [expr {[llength $misses] == 0}] "lowest [join $lowest {, }]; [llength $misses] misses [lrange $misses 0 9]"
}

# the flow's routing layers and cell choice
set layer_faults {}
if {$signal_layers ne [join $signal_range -]} {
  lappend layer_faults "signals on $signal_layers"
}
foreach {setting range} [list clock $clock_layers pins "$pin_horizontal_layer-$pin_vertical_layer"] {
  foreach layer [split $range -] {
    set level [routing_level $layer]
    if {$level < $low_level || $level > $high_level} {
      lappend layer_faults "$setting on $layer"
    }
  }
}
set wires_out 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} continue
    set level [[$shape getTechLayer] getRoutingLevel]
    if {$level < $low_level || $level > $high_level} {
      incr wires_out
    }
  }
}
if {$wires_out > 0} {
  lappend layer_faults "$wires_out signal wires outside [join $signal_range -]"
}
result routing_layers [expr {[llength $layer_faults] == 0}] "signals $signal_layers, clocks $clock_layers, pins $pin_horizontal_layer/$pin_vertical_layer [join $layer_faults {, }]"

set unbarred {}
foreach pattern $banned_masters {
  if {$pattern ni $dont_use_cells} {
    lappend unbarred $pattern
  }
}
result dont_use_setting [expr {[llength $unbarred] == 0}] "[llength $unbarred] banned masters missing from the flow's list $unbarred"
set banned_count [tcl::mathop::+ 0 {*}[dict values $banned]]
result banned_masters [expr {$banned_count == 0}] "$banned_count instances $banned"

set fast_share [expr {$cells ? double($fast_cells) / $cells : 0.0}]
result fast_vt_share [expr {$fast_share <= $max_fast_vt_share}] \
  [format "%d of %d cells, %.1f %% (at most %.0f %%)" $fast_cells $cells [expr {100 * $fast_share}] [expr {100 * $max_fast_vt_share}]]

if {$failures > 0} {
  puts "FLOORPLAN CHECK FAILED: $failures misses"
  exit 1
}
puts "FLOORPLAN CHECK PASSED"
