# edec clock trees

source flow/common.tcl

read_kit
read_db [file join $build_dir place.odb]
set_layer_settings
read_constraints $flow_sdc

set block [ord::get_db_block]

# The memories come off their clock nets while the trees are built, so that
# the builder balances the registers alone, and go back on their lane's tree
# afterwards at a planned advance.
set memory_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  dict set memory_clocks [$inst getName] [[$pin getNet] getName]
  $pin disconnect
}

clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_skew $clock_max_skew -max_slew $clock_max_slew

# nets of the tree below a net that drive registers
proc leaf_nets {net} {
  set found {}
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[regexp {^(BUF|INV)} [$master getName]]} {
      set found [concat $found [leaf_nets [[[$iterm getInst] findITerm Y] getNet]]]
    } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
      incr sinks
    }
  }
  if {$sinks > 0} {
    lappend found $net
  }
  return $found
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  stop_flow "clock net [$net getName] has no driver"
}

proc clock_arrival {inst pin_name} {
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} "[$inst getName]/$pin_name"]]
  return [get_property $pin arrival_max_rise]
}

if {$memory_clock_gates} {
  source flow/memory_clock_gates.tcl
} else {
  # Each memory gets a clock buffer of its own in the channel in front of its
  # clock pin. A memory's clock pin loads as much as sixty registers, so two of
  # them on a shared leaf broke the clock slew limit.
  set memory_buffer [[ord::get_db] findMaster $memory_clock_buffer]
  set buffer_width [micron [$memory_buffer getWidth]]
  set memory_buffers {}
  dict for {name net_name} $memory_clocks {
    set inst [$block findInst $name]
    set pin [$inst findITerm clk]
    lassign [$pin getAvgXY] placed pin_x pin_y
    set best ""
    set best_distance 1e12
    foreach leaf [leaf_nets [$block findNet $net_name]] {
      lassign [[driver $leaf] getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      stop_flow "no leaf of the tree below $net_name for $name"
    }

    set label [string map {. _} [regsub {\.u_mem$} $name {}]]
    set buffer [odb::dbInst_create $block $memory_buffer clkbuf_$label]
    set memory_net [odb::dbNet_create $block clknet_$label]
    $memory_net setSigType CLOCK
    [$buffer findITerm A] connect $best
    [$buffer findITerm Y] connect $memory_net
    $pin connect $memory_net

    set box [$inst getBBox]
    if {$pin_x >= [$box xMax]} {
      set x [expr {[micron $pin_x] + $macro_halo}]
    } else {
      set x [expr {[micron $pin_x] - $macro_halo - $buffer_width}]
    }
    $buffer setLocation [dbu $x] $pin_y
    $buffer setPlacementStatus PLACED
    dict set memory_buffers $name $buffer
  }

  # The memories need about 50 ps of hold at every corner, at every input. We
  # clock them earlier than the registers around them by a planned advance, so
  # that the writes meet hold without delay cells and the read paths gain the
  # same time. Each memory buffer may move up its lane's tree, through buffers
  # only so that it stays below the lane's clock gate. Above the leaf it stands
  # beside the driver that feeds it, so that the long wire to the memory hangs
  # on its own output and the tree's other branches keep their load. The net
  # and buffer size whose arrival comes nearest to the leaf registers' less the
  # advance are kept.
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement

  set memory_buffer_masters [lmap name $memory_clock_buffers { [ord::get_db] findMaster $name }]
  dict for {name buffer} $memory_buffers {
    set memory [$block findInst $name]
    set input [$buffer findITerm A]
    set leaf_net [$input getNet]
    set pin_location [$buffer getLocation]

    set leaf_arrival 0.0
    set registers 0
    foreach iterm [$leaf_net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && [$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
        set leaf_arrival [expr {$leaf_arrival + [clock_arrival [$iterm getInst] [[$iterm getMTerm] getName]]}]
        incr registers
      }
    }
    set leaf_arrival [expr {$leaf_arrival / $registers}]
    set target [expr {$leaf_arrival - $memory_clock_advance}]

    set feeds [list $leaf_net]
    set feed $leaf_net
    while {1} {
      set feed_driver ""
      foreach iterm [$feed getITerms] {
        if {[$iterm isOutputSignal]} {
          set feed_driver [$iterm getInst]
        }
      }
      if {$feed_driver eq "" || ![string match BUF* [[$feed_driver getMaster] getName]]} break
      set feed [[$feed_driver findITerm A] getNet]
      lappend feeds $feed
    }

    set best {}
    set best_error 1e9
    foreach feed $feeds {
      $input disconnect
      $input connect $feed
      if {$feed eq $leaf_net} {
        $buffer setLocation {*}$pin_location
      } else {
        $buffer setLocation {*}[[driver $feed] getLocation]
      }
      foreach master $memory_buffer_masters {
        $buffer swapMaster $master
        estimate_parasitics -placement
        set error [expr {abs([clock_arrival $memory clk] - $target)}]
        if {$error < $best_error} {
          set best [list $feed $master [$buffer getLocation]]
          set best_error $error
        }
      }
    }
    lassign $best feed master location
    $input disconnect
    $input connect $feed
    $buffer swapMaster $master
    $buffer setLocation {*}$location
    estimate_parasitics -placement
    puts [format "  %-26s %-18s on %-32s %6.1f ps, leaf registers %6.1f ps" $name [$master getName] \
      [$feed getName] [clock_arrival $memory clk] $leaf_arrival]
  }
}

# buffer levels and widest fanout below the scan enable
proc fanout_tree {net depth} {
  set sinks 0
  set levels $depth
  set buffers 0
  set widest 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      lassign [fanout_tree [[$inst findITerm Y] getNet] [expr {$depth + 1}]] below_sinks below_levels below_buffers below_widest
      incr sinks $below_sinks
      incr buffers [expr {$below_buffers + 1}]
      set levels [expr {max($levels, $below_levels)}]
      set widest [expr {max($widest, $below_widest)}]
    } else {
      incr sinks
    }
  }
  set widest [expr {max($widest, [llength [$net getITerms]] - 1)}]
  return [list $sinks $levels $buffers $widest]
}

repair_clock_nets
detailed_placement
check_placement -verbose
connect_supplies

# Port budgets follow the trees from here on. Read again, the scan enable's
# first delay replaces both of the first read's, which the timer notes.
set ::clock_tree_built 1
read_constraints $flow_sdc {STA-9738}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_clock_latency
lassign [fanout_tree [[$block findBTerm scan_en] getNet] 0] sinks levels buffers widest
write_figures clock_tree [list "scan enable" "$sinks sinks, $buffers buffers in $levels levels, fanout at most $widest"]
save_stage clock_tree
