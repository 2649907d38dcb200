# Memory clocks from copies of the lanes' clock gates, sourced by the clock
# tree stage with the memories off their nets and the trees built

# Each memory gets a copy of the gate that clocked it, beside its clock pin
# and on the gate's enable and scan enable, so gating stays as the RTL has it
# and the lane's gated tree keeps only its registers. The copy takes its
# clock from a buffer that stands beside a net of the tree above the gate,
# so the long wire to the memory hangs on that buffer alone. Of the gate's
# clock net and the nets above it, through buffers, the net and buffer size
# whose arrival comes nearest to the lane's registers less the memory's
# advance, within the tree's slew, are kept. The copy is the smallest gate
# that drives the memory's clock pin within that slew.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# registers below a clock net, through buffers, inverters and clock gates
proc gated_registers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[regexp {^(BUF|INV)} [$master getName]]} {
      set found [concat $found [gated_registers [[$inst findITerm Y] getNet]]]
    } elseif {[string match ICG* [$master getName]]} {
      set found [concat $found [gated_registers [[$inst findITerm GCLK] getNet]]]
    } elseif {[$master isSequential] && ![$master isBlock]} {
      lappend found [list $inst [[$iterm getMTerm] getName]]
    }
  }
  return $found
}

# The feed buffer drives the copy straight, or through the repeater, which
# then stands halfway between them.
proc feed_stages {stages} {
  upvar buffer buffer repeater repeater copy copy feed_net feed_net repeater_net repeater_net
  foreach pin [list [$buffer findITerm Y] [$repeater findITerm A] [$repeater findITerm Y]] {
    $pin disconnect
  }
  if {$stages == 1} {
    [$buffer findITerm Y] connect $feed_net
    return
  }
  [$buffer findITerm Y] connect $repeater_net
  [$repeater findITerm A] connect $repeater_net
  [$repeater findITerm Y] connect $feed_net
  lassign [$buffer getLocation] buffer_x buffer_y
  lassign [$copy getLocation] copy_x copy_y
  $repeater setLocation [expr {($buffer_x + $copy_x) / 2}] [expr {($buffer_y + $copy_y) / 2}]
}

proc mean_arrival {registers} {
  set total 0.0
  foreach register $registers {
    set total [expr {$total + [clock_arrival {*}$register]}]
  }
  return [expr {$total / [llength $registers]}]
}

proc clock_slew {inst pin_name} {
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} "[$inst getName]/$pin_name"]]
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

set memory_buffer_masters [lmap name $memory_clock_buffers { [ord::get_db] findMaster $name }]
set memory_gate_masters [lmap name $memory_clock_gate_cells { [ord::get_db] findMaster $name }]
set memory_gates {}
dict for {name net_name} $memory_clocks {
  set memory [$block findInst $name]
  set gate [driver [$block findNet $net_name]]
  if {![string match ICG* [[$gate getMaster] getName]]} {
    stop_flow "$name is clocked by [$gate getName], not by a clock gate"
  }
  set registers [gated_registers [$block findNet $net_name]]
  if {[llength $registers] == 0} {
    stop_flow "no registers below [$gate getName]"
  }

  # the copy beside the clock pin
  set label [string map {. _} [regsub {\.u_mem$} $name {}]]
  set copy [odb::dbInst_create $block [$gate getMaster] clkgate_$label]
  foreach pin_name {ENA SE} {
    [$copy findITerm $pin_name] connect [[$gate findITerm $pin_name] getNet]
  }
  set memory_net [odb::dbNet_create $block clknet_$label]
  $memory_net setSigType CLOCK
  [$copy findITerm GCLK] connect $memory_net
  [$memory findITerm clk] connect $memory_net

  lassign [[$memory findITerm clk] getAvgXY] placed pin_x pin_y
  set box [$memory getBBox]
  set copy_width [micron [[$copy getMaster] getWidth]]
  # Pins sit on the memory's west or east edge, by its orientation.
  if {$pin_x - [$box xMin] > [$box xMax] - $pin_x} {
    set x [expr {[micron $pin_x] + $macro_halo}]
  } else {
    set x [expr {[micron $pin_x] - $macro_halo - $copy_width}]
  }
  $copy setLocation [dbu $x] $pin_y
  $copy setPlacementStatus PLACED

  # its feed buffer
  set buffer [odb::dbInst_create $block [lindex $memory_buffer_masters 0] clkbuf_$label]
  set feed_net [odb::dbNet_create $block clkfeed_$label]
  $feed_net setSigType CLOCK
  [$buffer findITerm Y] connect $feed_net
  [$copy findITerm CLK] connect $feed_net
  $buffer setPlacementStatus PLACED
  set input [$buffer findITerm A]

  # A repeater halfway to the copy serves a feed too far off for one buffer.
  set repeater [odb::dbInst_create $block [[ord::get_db] findMaster $memory_feed_repeater] clkrep_$label]
  set repeater_net [odb::dbNet_create $block clkmid_$label]
  $repeater_net setSigType CLOCK
  $repeater setPlacementStatus PLACED

  # The root buffer's input is the clock port's net, which stays unloaded.
  set feeds {}
  set feed [[$gate findITerm CLK] getNet]
  while {1} {
    lappend feeds $feed
    set feed_driver [driver $feed]
    if {![string match BUF* [[$feed_driver getMaster] getName]]} break
    set feed [[$feed_driver findITerm A] getNet]
    if {[llength [$feed getBTerms]] > 0} break
  }

  # the smallest gate that drives the memory's clock pin within the slew
  $input connect [lindex $feeds 0]
  $buffer setLocation {*}[[driver [lindex $feeds 0]] getLocation]
  set gate_master ""
  foreach candidate $memory_gate_masters {
    $copy swapMaster $candidate
    estimate_parasitics -placement
    if {[clock_slew $memory clk] <= $clock_max_slew} {
      set gate_master $candidate
      break
    }
  }
  if {$gate_master eq ""} {
    stop_flow "no gate copy drives the clock pin of $name within $clock_max_slew ps"
  }

  set register_arrival [mean_arrival $registers]
  set advance [memory_clock_advance $name]
  set target [expr {$register_arrival - $advance}]
  set best {}
  set best_error 1e9
  foreach feed $feeds {
    $input disconnect
    $input connect $feed
    $buffer setLocation {*}[[driver $feed] getLocation]
    foreach stages {1 2} {
      feed_stages $stages
      foreach master $memory_buffer_masters {
        $buffer swapMaster $master
        estimate_parasitics -placement
        set error [expr {abs([clock_arrival $memory clk] - $target)}]
        if {$error < $best_error && [clock_slew $copy CLK] <= $memory_feed_max_slew &&
            ($stages == 1 || [clock_slew $repeater A] <= $memory_feed_max_slew)} {
          set best [list $feed $stages $master]
          set best_error $error
        }
      }
    }
  }
  if {$best eq ""} {
    stop_flow "no feed of $name keeps the clock slew within $memory_feed_max_slew ps"
  }
  lassign $best feed stages master
  $input disconnect
  $input connect $feed
  $buffer swapMaster $master
  $buffer setLocation {*}[[driver $feed] getLocation]
  feed_stages $stages
  if {$stages == 1} {
    odb::dbInst_destroy $repeater
    odb::dbNet_destroy $repeater_net
  }
  estimate_parasitics -placement
  set arrival [clock_arrival $memory clk]
  set register_arrival [mean_arrival $registers]
  puts [format "  %-26s %-18s %-18s x%d on %-28s %6.1f ps, lane registers %6.1f ps, advance %5.1f ps (planned %s)" \
    $name [$gate_master getName] [$master getName] $stages [$feed getName] $arrival $register_arrival \
    [expr {$register_arrival - $arrival}] $advance]
  dict set memory_gates $name $copy
}
