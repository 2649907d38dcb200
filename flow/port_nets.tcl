# Placement estimate of the port nets, which run along the die edge

# Signal nets with a block pin, clock inputs left out
proc port_net_names {} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      dict set clock_ports [get_full_name $source] 1
    }
  }
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] == 0} continue
    set name [$net getName]
    if {![dict exists $clock_ports $name]} {
      dict set names $name 1
    }
  }
  return $names
}

# Copies the port nets of one estimate SPEF into another file, with their
# capacitance and resistance scaled. The name map is copied whole, because
# the nets' connections name instances through it.
proc scale_port_nets {source target names capacitance_factor resistance_factor} {
  set input [open $source]
  set output [open $target w]
  set map {}
  set section header
  set keep 0
  set kept 0
  while {[gets $input line] >= 0} {
    if {[string match {\*D_NET *} $line]} {
      set section net
      lassign $line - id total
      set name [expr {[dict exists $map $id] ? [dict get $map $id] : $id}]
      set keep [dict exists $names $name]
      if {$keep} {
        incr kept
        puts $output "*D_NET $id [expr {$total * $capacitance_factor}]"
      }
      continue
    }
    switch -- $section {
      header {
        if {[regexp {^(\*[0-9]+) (\S+)$} $line -> id name]} {
          dict set map $id $name
        }
        puts $output $line
      }
      net {
        if {!$keep} continue
        if {$line eq "*CAP"} {
          set part cap
        } elseif {$line eq "*RES"} {
          set part res
        } elseif {[string match {\**} $line] || $line eq ""} {
          set part other
        } elseif {$part eq "cap" && [llength $line] == 3} {
          lassign $line index node value
          set line "$index $node [expr {$value * $capacitance_factor}]"
        } elseif {$part eq "res" && [llength $line] == 4} {
          lassign $line index from to value
          set line "$index $from $to [expr {$value * $resistance_factor}]"
        } elseif {$part in {cap res}} {
          close $input
          close $output
          stop_flow "unparsed line in $source: $line"
        }
        puts $output $line
      }
    }
  }
  close $input
  close $output
  return $kept
}

# The placement estimate of every net, with the port nets given the per-um
# resistance and capacitance that extraction finds on them. The resizer
# estimates the nets that it changes afresh with the signal wire's values,
# so the stages call this again after each repair.
proc estimate_port_nets {} {
  global port_net_estimate port_net_rc
  if {!$port_net_estimate} {
    estimate_parasitics -placement
    return
  }

  lassign $port_net_rc resistance capacitance
  set names [port_net_names]
  if {[dict size $names] == 0} {
    stop_flow "no port net to estimate"
  }
  set prefix [file join $::build_dir port_nets]
  estimate_parasitics -placement -spef_file $prefix.spef
  foreach scene [sta::scenes] {
    set corner [$scene name]
    set source ${prefix}_$corner.spef
    if {![file isfile $source]} {
      stop_flow "no estimate SPEF $source"
    }

    # kohm/um and fF/um against the signal wire's ohm/m and F/m
    set capacitance_factor [expr {$capacitance * 1e-9 / [est::wire_signal_capacitance $scene]}]
    set resistance_factor [expr {$resistance * 1e9 / [est::wire_signal_resistance $scene]}]
    if {$capacitance_factor <= 0.2 || $capacitance_factor > 1.5 || $resistance_factor <= 0.2 || $resistance_factor > 1.5} {
      stop_flow [format "port net factors %.3f (C) and %.3f (R) at %s are out of range" \
        $capacitance_factor $resistance_factor $corner]
    }
    set target ${prefix}_${corner}_scaled.spef
    set kept [scale_port_nets $source $target $names $capacitance_factor $resistance_factor]
    if {$kept != [dict size $names]} {
      stop_flow "$source holds $kept of [dict size $names] port nets"
    }
    read_spef -corner $corner $target
    file delete $source $target
  }
  puts [format "port nets: %d estimated at %.4f kohm/um and %.3f fF/um" [dict size $names] $resistance $capacitance]
}

# Hold repair that keeps the port nets' estimate. A pass that splits a port
# net leaves it on the signal wire's values, so passes are repeated while a
# path from a port is under the margin on the corrected estimate.
proc repair_hold_port_nets {margin} {
  repair_timing -hold -hold_margin $margin
  if {!$::port_net_estimate} {
    return
  }
  for {set pass 1} {$pass <= 3} {incr pass} {
    estimate_port_nets
    set worst [port_hold_slack]
    puts [format "port paths after hold repair %d: worst hold %.1f ps" $pass $worst]
    if {$worst >= $margin} {
      return
    }
    repair_timing -hold -hold_margin $margin
  }
  estimate_port_nets
}

# Worst hold slack of the paths from input ports and to output ports, over
# the loaded corners
proc port_hold_slack {} {
  set paths [concat \
    [find_timing_paths -from [all_inputs] -path_delay min -group_path_count 1] \
    [find_timing_paths -to [all_outputs] -path_delay min -group_path_count 1]]
  if {[llength $paths] == 0} {
    stop_flow "no hold path at a port"
  }
  return [tcl::mathfunc::min {*}[lmap path $paths { get_property $path slack }]]
}
