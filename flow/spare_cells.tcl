# Spare cell groups for metal-only changes, sourced by global placement after
# the timed pass, with the logic placed and the regions gone

set block [ord::get_db_block]
set core [$block getCoreArea]

# group cells
set spare_kinds {}
foreach {kind name} [concat $spare_group $spare_ties] {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    stop_flow "spare cell $name is not in the kit"
  }
  if {![string match *_L $name]} {
    stop_flow "spare cell $name is not a low threshold cell"
  }
  foreach pattern $dont_use_cells {
    if {[string match $pattern $name]} {
      stop_flow "spare cell $name is don't-use ($pattern)"
    }
  }
  dict set spare_kinds $kind $master
}
if {![dict exists $spare_kinds flop] || ![dict exists $spare_kinds tiehi] || ![dict exists $spare_kinds tielo]} {
  stop_flow "a spare group needs a flop, tiehi and tielo"
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [micron [expr {([$box xMin] + [$box xMax]) / 2}]] [micron [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# header decode
# The configuration registers (error_mask and the others that take_config
# loads) share one clock gate. Its enable logic reads the cell that decodes a
# configuration header at the head (a NAND5 two cells up, and in the fixed
# RTL's netlist a NOR5 four cells up), whose output also drives the head pop.
set mask_clocks {}
foreach inst [$block getInsts] {
  if {[string match u_packet.u_parse.error_mask* [$inst getName]]} {
    dict set mask_clocks [[[$inst findITerm CLK] getNet] getName] 1
  }
}
if {[dict size $mask_clocks] != 1} {
  stop_flow "error_mask registers on [dict size $mask_clocks] clock nets, expected one"
}
set config_gate [net_driver [$block findNet [lindex [dict keys $mask_clocks] 0]]]
if {$config_gate eq "" || ![string match ICG* [[$config_gate getMaster] getName]]} {
  stop_flow "error_mask registers are not clocked by a clock gate"
}

# cells feeding a net, buffers looked through, to the given depth
proc fanin_cells {net depth} {
  set source [net_driver $net]
  if {$source eq "" || $depth == 0} {
    return {}
  }
  if {[regexp {^(BUF|HB)} [[$source getMaster] getName]]} {
    return [fanin_cells [[$source findITerm A] getNet] $depth]
  }
  set found [list $source]
  foreach iterm [$source getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend found {*}[fanin_cells [$iterm getNet] [expr {$depth - 1}]]
    }
  }
  return $found
}

lassign $spare_header_decode decode_pattern decode_depth
set decodes [lsort -unique [lmap inst [fanin_cells [[$config_gate findITerm ENA] getNet] $decode_depth] {
  if {![string match $decode_pattern [[$inst getMaster] getName]]} continue
  set inst
}]]
if {[llength $decodes] != 1} {
  stop_flow "[llength $decodes] $decode_pattern cells in the enable logic of [$config_gate getName], expected the header decode alone"
}
set header_decode [lindex $decodes 0]
puts "Header decode [$header_decode getName] ([[$header_decode getMaster] getName]) enables [$config_gate getName]"

# clocks by region
# A lane's groups take the lane's gated clock; the north band's groups take
# the packet unit's clock, that of the configuration gate; and the south
# band's take the clock that the output unit's registers share.
set clock_nets {}
foreach lane {0 1 2 3} {
  set gate [$block findInst u_lane$lane.u_gate.u_icg]
  if {$gate eq "NULL"} {
    stop_flow "lane $lane has no clock gate u_lane$lane.u_gate.u_icg"
  }
  set net [[$gate findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    stop_flow "the clock gate of lane $lane drives no net"
  }
  dict set clock_nets lane$lane $net
}
dict set clock_nets north [[$config_gate findITerm CLK] getNet]

set output_clocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match u_output.* [$inst getName]] || ![$master isSequential] || [string match ICG* [$master getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  if {$net ne "NULL" && [llength [$net getBTerms]] > 0} {
    dict incr output_clocks [$net getName]
  }
}
if {[dict size $output_clocks] == 0} {
  stop_flow "no register of the output unit sits on a clock port"
}
set output_clock [lindex [lsort -stride 2 -index 1 -integer -decreasing $output_clocks] 0]
dict set clock_nets south [$block findNet $output_clock]
dict for {region net} $clock_nets {
  if {$net eq "NULL"} {
    stop_flow "no clock net for the spare flops of $region"
  }
}

# zones, in um, from the placed memories
set stacks {}
set stack_top [$core yMin]
set stack_bottom [$core yMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {![regexp {^u_lane([0-3])\.(u_[a-z0-9]+)\.} [$inst getName] -> lane memory]} {
    stop_flow "memory [$inst getName] belongs to no lane"
  }
  set box [$inst getBBox]
  dict set stacks $lane $memory [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { micron $value }]
  set stack_top [expr {max($stack_top, [$box yMax])}]
  set stack_bottom [expr {min($stack_bottom, [$box yMin])}]
}
set core_box [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] { micron $value }]
lassign $core_box core_west core_south core_east core_north
set band_edge [expr {[micron $stack_top] + $north_band_gap}]
set south_top [expr {[micron $stack_bottom] - $macro_halo}]
lassign [lmap value [keepout_box] { micron $value }] keepout_west keepout_south

# Each lane channel runs from the south band up to the north band, with the
# free part of the column above the descriptor stack beside it. The zones
# reach to the memories' halos, not only to the regions' edges, because
# repair puts cells there too. The south band under the memories holds the
# output unit's cells and the clock trees' lower buffers beside the channels,
# and repair buffers anywhere along it.
set zones {}
foreach lane {0 1 2 3} {
  set west [lmap memory {u_desc0 u_desc1} { dict get $stacks $lane $memory }]
  set east [lmap memory {u_sym u_hist0 u_hist1} { dict get $stacks $lane $memory }]
  set channel_west [expr {[tcl::mathfunc::max {*}[lmap box $west { lindex $box 2 }]] + $macro_halo}]
  set channel_east [expr {[tcl::mathfunc::min {*}[lmap box $east { lindex $box 0 }]] - $macro_halo}]
  set column_west [tcl::mathfunc::min {*}[lmap box $west { lindex $box 0 }]]
  set west_top [expr {[tcl::mathfunc::max {*}[lmap box $west { lindex $box 3 }]] + $macro_halo}]
  lappend zones lane$lane [list $channel_west $south_top $channel_east $band_edge]
  lappend zones "lane$lane top" [list $column_west $west_top $channel_west $band_edge]
}
lappend zones north [list $core_west $band_edge $keepout_west $core_north]
lappend zones "north east" [list $keepout_west $band_edge $core_east $keepout_south]
lappend zones south [list $core_west $core_south $core_east $south_top]

# anchors
# A box is covered by rows of anchors, every other row shifted by half a
# pitch or none, along or across the box, with the fewest anchors that reach
# all of it. A shifted row has an anchor more, on the box's ends.
proc anchor_rows {x0 y0 width height rows columns shifted reach} {
  set pitch [expr {double($width) / $columns}]
  if {$rows == 1} {
    if {$shifted || $pitch / 2 + $height / 2.0 > $reach} {
      return {}
    }
    set anchors {}
    for {set k 0} {$k < $columns} {incr k} {
      lappend anchors [list [expr {$x0 + ($k + 0.5) * $pitch}] [expr {$y0 + $height / 2.0}]]
    }
    return $anchors
  }
  if {$shifted} {
    set gap [expr {2 * $reach - $pitch / 2}]
    set edge [expr {$reach - min($pitch / 2, $pitch / 4 + $gap / 2)}]
  } else {
    set gap [expr {2 * $reach - $pitch}]
    set edge [expr {$reach - $pitch / 2}]
  }
  if {$gap <= 0 || $edge < 0} {
    return {}
  }
  set span [expr {2 * $edge + ($rows - 1) * $gap}]
  if {$span < $height} {
    return {}
  }
  set scale [expr {$height / $span}]
  set anchors {}
  for {set row 0} {$row < $rows} {incr row} {
    set y [expr {$y0 + $scale * ($edge + $row * $gap)}]
    if {$shifted && $row % 2 == 1} {
      for {set k 0} {$k <= $columns} {incr k} {
        lappend anchors [list [expr {$x0 + $k * $pitch}] $y]
      }
    } else {
      for {set k 0} {$k < $columns} {incr k} {
        lappend anchors [list [expr {$x0 + ($k + 0.5) * $pitch}] $y]
      }
    }
  }
  return $anchors
}

# Of equal counts, rows without the shift are taken, which keep the anchors
# off the box's edges.
proc cover_box {box reach} {
  set best {}
  set best_key Inf
  foreach turned {0 1} {
    lassign $box x0 y0 x1 y1
    if {$turned} {
      lassign $box y0 x0 y1 x1
    }
    for {set rows 1} {$rows <= 12} {incr rows} {
      for {set columns 1} {$columns <= 30} {incr columns} {
        foreach shifted {0 1} {
          set anchors [anchor_rows $x0 $y0 [expr {$x1 - $x0}] [expr {$y1 - $y0}] $rows $columns $shifted $reach]
          set key [expr {2 * [llength $anchors] + $shifted}]
          if {$anchors eq "" || $key >= $best_key} continue
          set best_key $key
          if {$turned} {
            set anchors [lmap anchor $anchors { lreverse $anchor }]
          }
          set best $anchors
          set pattern [format "%d %s%s of %d%s" $rows [expr {$turned ? "column" : "row"}] [expr {$rows > 1 ? "s" : ""}] \
            $columns [expr {$shifted ? ", shifted" : ""}]]
        }
      }
    }
  }
  if {$best eq ""} {
    stop_flow "no rows of anchors cover $box"
  }
  return [list $best $pattern]
}

set plan_reach [expr {$spare_reach - $spare_spread}]
set groups {}
proc add_group {zone anchor clock} {
  global groups
  lappend groups [dict create zone $zone anchor $anchor clock $clock]
}
proc zone_clock {zone} {
  if {[regexp {^(lane[0-3])} $zone -> lane]} {
    return $lane
  }
  return [expr {$zone eq "south" ? "south" : "north"}]
}

set zone_lines {}
foreach {zone box} $zones {
  lassign [cover_box $box $plan_reach] anchors pattern
  foreach anchor $anchors {
    add_group $zone $anchor [zone_clock $zone]
  }
  lappend zone_lines [list $zone $box [llength $anchors] $pattern]
}

# Manhattan distance from a point to the farthest of a set of points, from
# the set's extremes of x + y and x - y
proc extremes {points} {
  set us [lmap point $points { expr {[lindex $point 0] + [lindex $point 1]} }]
  set vs [lmap point $points { expr {[lindex $point 0] - [lindex $point 1]} }]
  return [list [tcl::mathfunc::min {*}$us] [tcl::mathfunc::max {*}$us] [tcl::mathfunc::min {*}$vs] [tcl::mathfunc::max {*}$vs]]
}
proc reach_of {x y limits} {
  lassign $limits umin umax vmin vmax
  set u [expr {$x + $y}]
  set v [expr {$x - $y}]
  return [expr {max($u - $umin, $umax - $u, $v - $vmin, $vmax - $v)}]
}
proc nearest_reach {x y group_limits} {
  set best Inf
  foreach limits $group_limits {
    set best [expr {min($best, [reach_of $x $y $limits])}]
  }
  return $best
}

# Groups by 10 um bucket, each in the buckets within 40 um of it, so that a
# point is measured against its neighbours alone. Reaches beyond 30 um read
# as no group.
proc bucket_groups {group_limits} {
  set buckets {}
  foreach limits $group_limits {
    lassign $limits umin umax vmin vmax
    set x [expr {($umin + $umax + $vmin + $vmax) / 4}]
    set y [expr {($umin + $umax - $vmin - $vmax) / 4}]
    for {set i [expr {int(floor(($x - 40) / 10))}]} {$i <= int(floor(($x + 40) / 10))} {incr i} {
      for {set j [expr {int(floor(($y - 40) / 10))}]} {$j <= int(floor(($y + 40) / 10))} {incr j} {
        dict lappend buckets $i,$j $limits
      }
    }
  }
  return $buckets
}
proc bucket_reach {x y buckets} {
  set key [expr {int(floor($x / 10))}],[expr {int(floor($y / 10))}]
  if {![dict exists $buckets $key]} {
    return Inf
  }
  return [nearest_reach $x $y [dict get $buckets $key]]
}
proc inside {box x y} {
  lassign $box x0 y0 x1 y1
  return [expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}]
}

# logic placed now
set logic_points {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [is_fill_or_tap $master]} continue
  lappend logic_points [centre $inst]
}

# The header group stands on the decode.
add_group header [centre $header_decode] north
lappend zone_lines [list header [centre $header_decode] 1 {}]

# sites
# Each cell of a group takes the free site nearest its anchor, the widest
# first, in the rows within a few microns. Taps and the groups placed before
# hold their sites, and other cells give way in detailed placement. The
# groups are firm from here on: merely placed, 646 of 1,080 cells moved by up
# to a row in the first legalization.
set row_list {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_list [list [micron [$box xMin]] [micron [$box yMin]] [micron [$box xMax]] [micron [$box yMax]] \
    [micron [[$row getSite] getWidth]] [$row getOrient]]
}
set taken {}
foreach inst [$block getInsts] {
  if {![$inst isFixed] || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend taken [list [micron [$box xMin]] [micron [$box yMin]] [micron [$box xMax]] [micron [$box yMax]]]
}
# taken boxes by row, filled as the rows are first searched
set taken_by_row {}
proc row_taken {index} {
  global taken_by_row taken row_list
  if {![dict exists $taken_by_row $index]} {
    lassign [lindex $row_list $index] x0 y0 x1 y1
    dict set taken_by_row $index [lmap box $taken {
      lassign $box bx0 by0 bx1 by1
      if {$bx1 <= $x0 || $bx0 >= $x1 || $by1 <= $y0 || $by0 >= $y1} continue
      list $bx0 $bx1
    }]
  }
  return [dict get $taken_by_row $index]
}

proc free_at {index x width} {
  foreach span [row_taken $index] {
    lassign $span x0 x1
    if {$x < $x1 - 1e-6 && $x + $width > $x0 + 1e-6} {
      return 0
    }
  }
  return 1
}

set search [expr {$spare_spread + 3.0}]
proc rows_near {ax ay} {
  global row_list search
  set found {}
  set index 0
  foreach row $row_list {
    lassign $row x0 y0 x1 y1
    if {abs(($y0 + $y1) / 2 - $ay) <= $search && $x1 >= $ax - $search && $x0 <= $ax + $search} {
      lappend found $index
    }
    incr index
  }
  return $found
}

proc place_cell {ax ay width candidates} {
  global row_list search
  set best {}
  set best_cost Inf
  foreach index $candidates {
    lassign [lindex $row_list $index] x0 y0 x1 y1 site
    set dy [expr {abs(($y0 + $y1) / 2 - $ay)}]
    set first [expr {round(($ax - $width / 2 - $x0) / $site)}]
    for {set step 0} {$step <= 2 * $search / $site} {incr step} {
      foreach sign {1 -1} {
        set x [expr {$x0 + ($first + $sign * $step) * $site}]
        if {$x < $x0 - 1e-6 || $x + $width > $x1 + 1e-6} continue
        set cost [expr {abs($x + $width / 2 - $ax) + $dy}]
        if {$cost < $best_cost && [free_at $index $x $width]} {
          set best [list $index $x]
          set best_cost $cost
        }
      }
      if {$step * $site > $best_cost} break
    }
  }
  return $best
}

# cells by kind, the widest first, and the tie of each input
set member_order [lsort -real -decreasing -index 1 [lmap {kind master} $spare_kinds {
  list $kind [micron [$master getWidth]]
}]]
set high_kinds {nand2 and2 aoi22}

set scan_enable [[$block findBTerm scan_en] getNet]
set spare_lines {}
set group_limits {}
set widest_spread 0.0
set index 0
foreach group $groups {
  set label [format g%02d $index]
  dict set group label $label
  lassign [dict get $group anchor] ax ay
  set candidates [rows_near $ax $ay]
  set members {}
  foreach entry $member_order {
    lassign $entry kind width
    set master [dict get $spare_kinds $kind]
    set site [place_cell $ax $ay $width $candidates]
    if {$site eq ""} {
      stop_flow "no free site for spare $kind of group $label near ($ax, $ay)"
    }
    lassign $site row_index x
    lassign [lindex $row_list $row_index] x0 y0 x1 y1 site_width orient
    set inst [odb::dbInst_create $block $master spare_${label}_$kind]
    $inst setOrient $orient
    $inst setLocation [dbu $x] [dbu $y0]
    $inst setPlacementStatus FIRM
    set rows_taken [dict get $taken_by_row $row_index]
    dict set taken_by_row $row_index [lappend rows_taken [list $x [expr {$x + $width}]]]
    dict set members $kind $inst
    lappend spare_lines [list cell $label $kind [$master getName] [$inst getName] [format %.3f $x] [format %.3f $y0]]
  }

  # Inputs of the AND-type gates go to the high tie and the rest to the low
  # one, so each tie carries about half of the group's inputs.
  set high [odb::dbNet_create $block spare_${label}_high]
  set low [odb::dbNet_create $block spare_${label}_low]
  [[dict get $members tiehi] findITerm H] connect $high
  [[dict get $members tielo] findITerm L] connect $low
  dict for {kind inst} $members {
    if {$kind in {tiehi tielo flop}} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect [expr {$kind in $high_kinds ? $high : $low}]
      }
    }
  }

  # The flop is a scan flop as the swap leaves them: SI on its own QN until
  # the stitch, SE on the scan enable, and its D tied.
  set flop [dict get $members flop]
  set clock [dict get $clock_nets [dict get $group clock]]
  set flop_output [odb::dbNet_create $block spare_${label}_flop_QN]
  [$flop findITerm D] connect $low
  [$flop findITerm CLK] connect $clock
  [$flop findITerm SE] connect $scan_enable
  [$flop findITerm QN] connect $flop_output
  [$flop findITerm SI] connect $flop_output

  # Repair, buffer removal and fill keep the logic and its ties. The flop
  # stays free of that mark, because the clock tree builder stops on it.
  set keep [lmap {kind inst} $members { if {$kind eq "flop"} continue; $inst getName }]
  set_dont_touch [concat $keep [list [$high getName] [$low getName]]]

  set centres [lmap {kind inst} $members { centre $inst }]
  set limits [extremes $centres]
  set spread [reach_of $ax $ay $limits]
  set widest_spread [expr {max($widest_spread, $spread)}]
  lappend group_limits $limits
  dict set group limits $limits
  lset groups $index $group
  lappend spare_lines [list group $label [string map {" " _} [dict get $group zone]] [format %.3f $ax] [format %.3f $ay] \
    [$clock getName]]
  incr index
}

# reach
# Anchors planned at the reach less the spread put every point of the zones
# within the reach of a whole group. Every row's centre line, where the
# cells' centres lie, is sampled each half micron to show it, and the logic
# placed now in the rows must lie within the reach too.
set buckets [bucket_groups $group_limits]
set worst 0.0
set worst_point {}
foreach row $row_list {
  lassign $row x0 y0 x1 y1
  set y [expr {($y0 + $y1) / 2}]
  for {set x $x0} {$x <= $x1} {set x [expr {$x + 0.5}]} {
    set reach [bucket_reach $x $y $buckets]
    if {$reach > $worst} {
      set worst $reach
      set worst_point [list $x $y]
    }
  }
}
set worst_logic 0.0
foreach point $logic_points {
  lassign $point x y
  set covered 0
  foreach {zone box} $zones {
    if {[inside $box $x $y]} {
      set covered 1
      break
    }
  }
  if {!$covered} continue
  set worst_logic [expr {max($worst_logic, [bucket_reach $x $y $buckets])}]
}

set header_reach [reach_of {*}[centre $header_decode] [dict get [lindex $groups end] limits]]

puts "Spare groups"
puts [format "  %-12s %-40s %6s  %s" zone "box (um)" groups anchors]
foreach line $zone_lines {
  lassign $line zone box count pattern
  puts [format "  %-12s %-40s %6d  %s" $zone [join [lmap value $box { format %.2f $value }]] $count $pattern]
}
set cell_count [expr {[llength $groups] * [dict size $spare_kinds]}]
puts [format "  %d groups of %d cells (%d cells), planned at %.1f um, widest spread %.2f um" \
  [llength $groups] [dict size $spare_kinds] $cell_count $plan_reach $widest_spread]
puts [format "  rows: worst reach %.2f um at (%.1f, %.1f); logic placed now: worst %.2f um" $worst {*}$worst_point $worst_logic]
puts [format "  header group: %.2f um from the decode" $header_reach]

if {$widest_spread > $spare_spread} {
  stop_flow [format "a group spreads %.2f um, over the %.1f um planned" $widest_spread $spare_spread]
}
if {$worst > $spare_reach || $worst_logic > $spare_reach} {
  stop_flow [format "rows reach a whole group at %.2f um, logic at %.2f um, over %.1f um" $worst $worst_logic $spare_reach]
}
if {$header_reach > $spare_header_reach} {
  stop_flow [format "the header group stands %.2f um from the decode, over %.1f um" $header_reach $spare_header_reach]
}

set handle [open [file join $build_dir spare_cells.txt] w]
puts $handle "header [$header_decode getName] [$config_gate getName]"
puts $handle [join [lmap line $spare_lines { join $line }] \n]
close $handle

set spare_figures [list "spare groups" "[llength $groups] groups, $cell_count cells"]
