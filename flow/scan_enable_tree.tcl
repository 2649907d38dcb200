# Planned buffer tree of the scan enable

# region of one sink: the lane or north band of its unit, else where it stands
proc scan_enable_region {inst x y} {
  set name [$inst getName]
  if {[regexp {^u_lane([0-3])\.} $name -> lane] || [regexp {^u_output\.u_stream([0-3])\.} $name -> lane]} {
    return lane$lane
  }
  if {[regexp {^(u_table|u_packet)\.} $name]} {
    return north
  }
  # The rest of the output unit settles in the south band beside the
  # streams, so it joins the lane whose column it stands in.
  if {$y < $::scan_enable_band_edge} {
    set core [[ord::get_db_block] getCoreArea]
    set column [expr {int(4 * ($x - [$core xMin]) / [$core dx])}]
    return lane[expr {min(max($column, 0), 3)}]
  }
  return north
}

# Items are {x y payload}. Each split cuts the longer side at the share of
# items that gives both halves whole clusters of at most cap, and a cluster
# wider than reach (dbu, 0 for no bound) is cut in two.
proc scan_enable_split {items cap {reach 0}} {
  set count [llength $items]
  set xs [lmap item $items { lindex $item 0 }]
  set ys [lmap item $items { lindex $item 1 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set clusters [expr {($count + $cap - 1) / $cap}]
  if {$reach > 0 && $count > 1 && max($width, $height) > $reach} {
    set clusters [expr {max($clusters, 2)}]
  }
  if {$clusters <= 1} {
    return [list $items]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -real -index $axis $items]
  set first [expr {round(double($count) * ($clusters / 2) / $clusters)}]
  return [concat \
    [scan_enable_split [lrange $sorted 0 [expr {$first - 1}]] $cap $reach] \
    [scan_enable_split [lrange $sorted $first end] $cap $reach]]
}

proc scan_enable_centroid {items} {
  set count [llength $items]
  set x [expr {[tcl::mathop::+ {*}[lmap item $items { lindex $item 0 }]] / $count}]
  set y [expr {[tcl::mathop::+ {*}[lmap item $items { lindex $item 1 }]] / $count}]
  return [list $x $y]
}

# halo box of the memory that covers a point (dbu), or nothing
proc scan_enable_memory_at {x y} {
  set halo [dbu $::macro_halo]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set west [expr {[$box xMin] - $halo}]
    set east [expr {[$box xMax] + $halo}]
    set south [expr {[$box yMin] - $halo}]
    set north [expr {[$box yMax] + $halo}]
    if {$x > $west && $x < $east && $y > $south && $y < $north} {
      return [list $west $south $east $north]
    }
  }
  return {}
}

# A point on a memory or its halo moves to the nearest free spot straight
# west, east, south or north, past abutting memories, so that detailed
# placement has a short way to a row.
proc scan_enable_clear_point {x y} {
  if {[scan_enable_memory_at $x $y] eq ""} {
    return [list $x $y]
  }
  set core [[ord::get_db_block] getCoreArea]
  set best {}
  foreach {axis side} {0 0 0 2 1 1 1 3} {
    set point [list $x $y]
    while {[set box [scan_enable_memory_at {*}$point]] ne ""} {
      lset point $axis [expr {[lindex $box $side] + ($side < 2 ? -1 : 1)}]
    }
    lassign $point new_x new_y
    if {$new_x <= [$core xMin] || $new_x >= [$core xMax] || $new_y <= [$core yMin] || $new_y >= [$core yMax]} continue
    set distance [expr {abs($new_x - $x) + abs($new_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $new_x $new_y]
    }
  }
  if {$best eq ""} {
    stop_flow "no free spot near [micron $x] [micron $y] for a scan enable buffer"
  }
  return [lrange $best 1 2]
}

# one buffer of the tree at a point (dbu), driving a new net of its own name
proc scan_enable_buffer {name x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::scan_enable_spine_buffer]
  lassign [scan_enable_clear_point $x $y] x y
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {round($x - [$master getWidth] / 2)}] [expr {round($y - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType SIGNAL
  [$inst findITerm Y] connect $net
  lappend ::scan_enable_tree_insts $inst
  lappend ::scan_enable_tree_nets $net
  return [list $x $y $inst]
}

proc scan_enable_drive {driver loads} {
  set net [[$driver findITerm Y] getNet]
  foreach load $loads {
    set input [$load findITerm A]
    $input disconnect
    $input connect $net
  }
}

# Leaves over the sinks of one region, then branches until the trunk can
# drive them. Returns the trunk as {x y inst}.
proc scan_enable_region_tree {region sinks} {
  global scan_enable_leaf_sinks scan_enable_fanout scan_enable_reach
  set nodes {}
  set index 0
  foreach cluster [scan_enable_split $sinks $scan_enable_leaf_sinks] {
    lassign [scan_enable_centroid $cluster] x y
    set node [scan_enable_buffer scan_enable_leaf_${region}_$index $x $y]
    set net [[[lindex $node 2] findITerm Y] getNet]
    foreach sink $cluster {
      set iterm [lindex $sink 2]
      $iterm disconnect
      $iterm connect $net
    }
    lappend nodes $node
    incr index
  }

  # Branches are added while a level has too many buffers, or spreads wider
  # than a buffer at its centre reaches both ways, and a new level still
  # gathers them.
  set depth 0
  while {[llength $nodes] > 1} {
    set clusters [scan_enable_split $nodes $scan_enable_fanout [dbu [expr {2 * $scan_enable_reach}]]]
    if {[llength $clusters] == 1 || [llength $clusters] == [llength $nodes]} break
    set above {}
    set index 0
    foreach cluster $clusters {
      lassign [scan_enable_centroid $cluster] x y
      set name scan_enable_branch_${region}_$index
      if {$depth > 0} {
        set name scan_enable_branch${depth}_${region}_$index
      }
      set node [scan_enable_buffer $name $x $y]
      scan_enable_drive [lindex $node 2] [lmap child $cluster { lindex $child 2 }]
      lappend above $node
      incr index
    }
    set nodes $above
    incr depth
  }

  lassign [scan_enable_centroid $sinks] x y
  set trunk [scan_enable_buffer scan_enable_trunk_$region $x $y]
  scan_enable_drive [lindex $trunk 2] [lmap node $nodes { lindex $node 2 }]
  return $trunk
}

proc scan_enable_net_slew {net} {
  set worst 0.0
  foreach pin [get_pins -of_objects [get_nets [$net getName]] -filter "direction==input"] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

# Each leaf takes the smallest size that meets the slew target at its SE pins.
proc scan_enable_size {leaves} {
  global scan_enable_leaf_buffers scan_enable_slew
  foreach master_name $scan_enable_leaf_buffers {
    set master [[ord::get_db] findMaster $master_name]
    foreach inst $leaves {
      $inst swapMaster $master
    }
    set failing {}
    foreach inst $leaves {
      if {[scan_enable_net_slew [[$inst findITerm Y] getNet]] > $scan_enable_slew} {
        lappend failing $inst
      }
    }
    set leaves $failing
    if {[llength $leaves] == 0} break
  }
}

# The port's buffer drives a trunk in each region, through feeds on the long
# run east. Each trunk drives branches where it has more children than
# fanout, and leaves of at most leaf_sinks SE pins. On the placement estimate
# (32 ohm/um on the updated kit) a buffer drives about reach um of wire each way at speed.
#
# The scan enable's budget is tight: its input delay is 40% of the fabric
# period (500 ps) after the fabric clock's mean arrival, and the paths to
# core registers are bounded by the core period without clock latency, so
# the tree has about 330 ps at SS behind the clock trees. Hence the fast
# threshold throughout, leaves of 32 pins and a slew target of 50 ps (the SE
# pin's setup time grows by some 20 ps from 20 to 50 ps of slew), which
# together gained about 60 ps on the worst path over low-leakage cells with
# leaves of 40 pins at 100 ps.
proc build_scan_enable_tree {{leaf_sinks 32} {fanout 12} {reach 80.0} {slew 50.0}
    {leaf_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}}
    {spine_buffer BUFx16f_ASAP7_75t_SL}} {
  global scan_enable_leaf_sinks scan_enable_fanout scan_enable_reach scan_enable_slew
  global scan_enable_leaf_buffers scan_enable_spine_buffer dont_use_cells
  set scan_enable_leaf_sinks $leaf_sinks
  set scan_enable_fanout $fanout
  set scan_enable_reach $reach
  set scan_enable_slew $slew
  set scan_enable_leaf_buffers $leaf_buffers
  set scan_enable_spine_buffer $spine_buffer
  set block [ord::get_db_block]
  set ::scan_enable_tree_insts {}
  set ::scan_enable_tree_nets {}

  foreach master_name [concat $leaf_buffers $spine_buffer] {
    foreach pattern $dont_use_cells {
      if {[string match $pattern $master_name]} {
        stop_flow "scan enable buffer $master_name is a don't-use cell"
      }
    }
  }

  # the port's own buffer from buffer_ports
  set port_net [[$block findBTerm scan_en] getNet]
  set port_loads [$port_net getITerms]
  if {[llength $port_loads] != 1} {
    stop_flow "scan_en reaches [llength $port_loads] pins, not its port buffer alone"
  }
  set root [[lindex $port_loads 0] getInst]
  if {![regexp {^(BUF|HB)} [[$root getMaster] getName]]} {
    stop_flow "scan_en drives [$root getName], which is no buffer"
  }
  $root swapMaster [[ord::get_db] findMaster $spine_buffer]
  set root_net [[$root findITerm Y] getNet]
  lappend ::scan_enable_tree_insts $root
  lappend ::scan_enable_tree_nets $port_net $root_net

  # band edge, as global placement drew it
  set stack_top [[$block getCoreArea] yMin]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set stack_top [expr {max($stack_top, [[$inst getBBox] yMax])}]
    }
  }
  set ::scan_enable_band_edge [expr {$stack_top + [dbu $::north_band_gap]}]

  # sinks by region
  set regions {}
  foreach iterm [$root_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    dict lappend regions [scan_enable_region $inst $x $y] [list $x $y $iterm]
  }

  set trunks {}
  foreach region [lsort [dict keys $regions]] {
    lappend trunks [scan_enable_region_tree $region [dict get $regions $region]]
  }

  # Feeds run on the line from the port's buffer to the farthest trunk, and
  # each trunk hangs from the nearest of them or from the port's buffer.
  set root_box [$root getBBox]
  set root_x [expr {([$root_box xMin] + [$root_box xMax]) / 2}]
  set root_y [expr {([$root_box yMin] + [$root_box yMax]) / 2}]
  set far 0
  foreach trunk $trunks {
    lassign $trunk x y
    set distance [expr {abs($x - $root_x) + abs($y - $root_y)}]
    if {$distance > $far} {
      set far $distance
      set far_x $x
      set far_y $y
    }
  }
  set steps [expr {int(ceil($far / double([dbu $scan_enable_reach])))}]
  set spine [list [list $root_x $root_y $root]]
  for {set step 1} {$step < $steps} {incr step} {
    set x [expr {$root_x + ($far_x - $root_x) * $step / $steps}]
    set y [expr {$root_y + ($far_y - $root_y) * $step / $steps}]
    set feed [scan_enable_buffer scan_enable_feed_$step $x $y]
    scan_enable_drive [lindex $spine end 2] [list [lindex $feed 2]]
    lappend spine $feed
  }
  foreach trunk $trunks {
    lassign $trunk x y inst
    set nearest [lindex $spine 0]
    foreach node $spine {
      if {abs([lindex $node 0] - $x) + abs([lindex $node 1] - $y) <
          abs([lindex $nearest 0] - $x) + abs([lindex $nearest 1] - $y)} {
        set nearest $node
      }
    }
    scan_enable_drive [lindex $nearest 2] [list $inst]
  }

  # leaf sizes
  set leaves {}
  foreach inst $::scan_enable_tree_insts {
    if {[string match scan_enable_leaf_* [$inst getName]]} {
      lappend leaves $inst
    }
  }
  estimate_parasitics -placement
  scan_enable_size $leaves

  # Repair must keep the tree. Its buffers and every net above the leaves are
  # held; the leaves' own nets stay open, so that hold repair can still delay
  # single SE pins behind them.
  set leaf_nets [lmap inst $leaves { [$inst findITerm Y] getNet }]
  set_dont_touch [get_cells [lmap inst $::scan_enable_tree_insts { $inst getName }]]
  set held_nets {}
  foreach net $::scan_enable_tree_nets {
    if {$net ni $leaf_nets} {
      lappend held_nets [$net getName]
    }
  }
  set_dont_touch [get_nets $held_nets]
  foreach inst $::scan_enable_tree_insts {
    if {![$inst isDoNotTouch]} {
      stop_flow "scan enable buffer [$inst getName] is not held"
    }
  }

  estimate_parasitics -placement
  puts "Scan enable tree"
  foreach {name value} [scan_enable_summary] {
    puts [format "  %-18s %s" $name $value]
  }
}

# Figures of the tree as it stands: sinks, buffers by level, widest fanout,
# worst slew at the SE pins and at the tree's buffers, limit violations on its
# nets, and buffers that are not the tree's own.
proc scan_enable_walk {net depth} {
  upvar 1 walk walk
  set loads 0
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    incr loads
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A"} {
      if {$depth == 0} {
        dict incr walk port
      } elseif {[regexp {^scan_enable_(feed|trunk|branch|leaf)} [$inst getName] -> kind]} {
        dict incr walk $kind
      } else {
        dict incr walk foreign
      }
      dict set walk levels [expr {max([dict get $walk levels], $depth + 1)}]
      scan_enable_walk [[$inst findITerm Y] getNet] [expr {$depth + 1}]
    } else {
      incr sinks
    }
  }
  dict incr walk sinks $sinks
  dict set walk fanout [expr {max([dict get $walk fanout], $loads)}]
  if {$depth > 0} {
    set kind [expr {$sinks > 0 ? "sink_slew" : "buffer_slew"}]
    dict set walk $kind [expr {max([dict get $walk $kind], [scan_enable_net_slew $net])}]
  }
  report_check_types -max_slew -max_capacitance -violators -net [$net getName] \
    >> [file join $::build_dir scan_enable_checks.log]
}

proc scan_enable_summary {} {
  set block [ord::get_db_block]
  set log [file join $::build_dir scan_enable_checks.log]
  close [open $log w]
  set walk {sinks 0 levels 0 fanout 0 sink_slew 0.0 buffer_slew 0.0 port 0 feed 0 trunk 0 branch 0 leaf 0 foreign 0}
  scan_enable_walk [[$block findBTerm scan_en] getNet] 0
  if {[dict get $walk sinks] == 0} {
    stop_flow "scan_en reaches no SE pin"
  }
  set handle [open $log]
  set violations [regexp -all -line {VIOLATED} [read $handle]]
  close $handle
  return [list \
    "scan enable sinks" "[dict get $walk sinks], fanout at most [dict get $walk fanout]" \
    "scan enable tree" [format "%d levels, buffers %d port, %d feed, %d trunk, %d branch, %d leaf" \
      [dict get $walk levels] {*}[lmap kind {port feed trunk branch leaf} { dict get $walk $kind }]] \
    "scan enable slew" [format "%.1f ps at SE, %.1f ps at buffers (SS), %d limit violations" \
      [dict get $walk sink_slew] [dict get $walk buffer_slew] $violations] \
    "scan enable added" "[dict get $walk foreign] buffers not of the tree"]
}
