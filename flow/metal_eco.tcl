# edec_metal: the error mask fix wired from the base's spare cells
#
# Connections change and nothing else: no cell is added, removed, resized or
# moved. The changed nets are listed for the held-mask route.

source flow/common.tcl

set base_dir $::env(METAL_BASE)
set base_db [file join $base_dir final.odb]
if {![file exists $base_db]} {
  stop_flow "$base_db is missing"
}

read_kit
read_db $base_db
set block [ord::get_db_block]

proc is_signal {iterm} {
  return [expr {[$iterm getSigType] ni {POWER GROUND}}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  stop_flow "[$inst getName] has no output"
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    stop_flow "no instance $name"
  }
  return $inst
}

# header decision
# The configuration registers share one clock gate, whose enable is the
# header decision or a reset. Up from error_mask[0]'s clock through the tree
# to that gate, then back through its enable to the header decode.
set net [[[find_inst {u_packet.u_parse.error_mask[0]$_SDFFE_PP0P_}] findITerm CLK] getNet]
set gate ""
for {set step 0} {$step < 12} {incr step} {
  set inst [driver_of $net]
  if {$inst eq ""} break
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set gate $inst
    break
  }
  set net [[$inst findITerm A] getNet]
}
if {$gate eq ""} {
  stop_flow "no clock gate above error_mask\[0\]"
}
set enable_driver [driver_of [[$gate findITerm ENA] getNet]]
set decode_net ""
foreach iterm [$enable_driver getITerms] {
  if {[$iterm isOutputSignal] || ![is_signal $iterm]} continue
  set source [driver_of [$iterm getNet]]
  if {$source ne "" && [string match NAND5* [[$source getMaster] getName]]} {
    if {$decode_net ne ""} {
      stop_flow "two header decodes behind [$enable_driver getName]"
    }
    set decode_net [$iterm getNet]
  }
}
if {$decode_net eq ""} {
  stop_flow "no header decode behind [$enable_driver getName]"
}
set decode [driver_of $decode_net]
set decode_loads {}
foreach iterm [$decode_net getITerms] {
  if {![$iterm isOutputSignal]} {
    lappend decode_loads $iterm
  }
}
puts "clock gate [$gate getName], enable [$enable_driver getName]"
puts "header decode [$decode getName] ([[$decode getMaster] getName]), net [$decode_net getName],\
  [llength $decode_loads] loads"

# held status words, from the two valid registers' inverted outputs
set held_nets {}
foreach name {u_packet.u_parse.status_valid$_SDFFE_PP0P_ u_table.status_valid$_SDFFE_PP0P_} {
  set iterm [[find_inst $name] findITerm QN]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    stop_flow "$name has no QN net"
  }
  lappend held_nets [$iterm getNet]
}

# spares
# The nearest unused spare of each kind to the header decode. A spare is
# unused while its inputs sit on its group's tie nets and its output is open.
proc spare_free {inst} {
  foreach iterm [$inst getITerms] {
    if {![is_signal $iterm]} continue
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
        return 0
      }
    } elseif {$net eq "NULL" || ![string match TIE* [[[driver_of $net] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}

lassign [$decode getLocation] decode_x decode_y
proc nearest_spare {pattern} {
  global decode_x decode_y used_spares
  set best ""
  set best_distance 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    if {![string match $pattern [[$inst getMaster] getName]]} continue
    if {[$inst getName] in $used_spares || ![spare_free $inst]} continue
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $decode_x) + abs($y - $decode_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    stop_flow "no free spare $pattern"
  }
  lappend used_spares [$best getName]
  puts [format "spare %s (%s) %.1f um from the header decode" [$best getName] \
    [[$best getMaster] getName] [micron $best_distance]]
  return $best
}
set used_spares {}
set held_gate [nearest_spare NAND2*]
set decision_gate [nearest_spare OR2x4*]

# A spare in use is logic like any other, so it and the tie nets that it
# leaves lose the base's dont_touch.
foreach inst [list $held_gate $decision_gate] {
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 0
    }
  }
}

# changed nets: the spares' tie nets, the nets they join, and the new ones
set changed {}
foreach inst [list $held_gate $decision_gate] {
  foreach iterm [$inst getITerms] {
    if {[is_signal $iterm] && ![$iterm isOutputSignal]} {
      dict set changed [[$iterm getNet] getName] 1
    }
  }
}

# the fix
# held = valid(packet unit) | valid(builder), from the inverted outputs, off
# the decision's leg; the decision's inverted output then takes held as a
# second term, and every load of the old decision moves behind it.
proc reconnect {inst pin net} {
  set iterm [$inst findITerm $pin]
  $iterm disconnect
  $iterm connect $net
}
set held_net [odb::dbNet_create $block eco_config_held]
set decision_net [odb::dbNet_create $block eco_take_config_n]
set held_inputs [lmap iterm [$held_gate getITerms] {
  expr {[is_signal $iterm] && ![$iterm isOutputSignal] ? [[$iterm getMTerm] getName] : [continue]}
}]
set decision_inputs [lmap iterm [$decision_gate getITerms] {
  expr {[is_signal $iterm] && ![$iterm isOutputSignal] ? [[$iterm getMTerm] getName] : [continue]}
}]
if {[llength $held_inputs] != 2 || [llength $decision_inputs] != 2} {
  stop_flow "the spares are not two-input gates"
}
foreach pin $held_inputs net $held_nets {
  reconnect $held_gate $pin $net
}
reconnect $held_gate [[[output_iterm $held_gate] getMTerm] getName] $held_net
foreach iterm $decode_loads {
  $iterm disconnect
  $iterm connect $decision_net
}
reconnect $decision_gate [lindex $decision_inputs 0] $decode_net
reconnect $decision_gate [lindex $decision_inputs 1] $held_net
reconnect $decision_gate [[[output_iterm $decision_gate] getMTerm] getName] $decision_net

foreach net [concat [list $decode_net $held_net $decision_net] $held_nets] {
  dict set changed [$net getName] 1
}
foreach name [dict keys $changed] {
  if {[$block findNet $name] eq "NULL"} {
    stop_flow "changed net $name is gone"
  }
}

# A changed net with wire above M5 keeps that wire through the reroute.
proc upper_wire {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  set shape [odb::dbShape]
  while {[$shapes next $shape]} {
    set layer [expr {[$shape isVia] ? [[$shape getTechVia] getTopLayer] : [$shape getTechLayer]}]
    if {[$layer getRoutingLevel] > 5} {
      return 1
    }
  }
  return 0
}
set kept [lmap name [dict keys $changed] {
  expr {[upper_wire [$block findNet $name]] ? $name : [continue]}
}]

foreach {file names} [list changed_nets.txt [dict keys $changed] kept_nets.txt $kept] {
  set handle [open [file join $build_dir $file] w]
  if {[llength $names] > 0} {
    puts $handle [join [lsort $names] \n]
  }
  close $handle
}
# the fix's pins: the header decode's output, then each spare's
set handle [open [file join $build_dir fix_pins.txt] w]
foreach inst [list $decode $held_gate $decision_gate] {
  puts $handle "[$inst getName]/[[[output_iterm $inst] getMTerm] getName]"
}
close $handle
set handle [open [file join $build_dir spares_used.txt] w]
foreach inst [list $held_gate $decision_gate] {
  puts $handle "[$inst getName] [[$inst getMaster] getName]"
}
close $handle
puts "[dict size $changed] changed nets, [llength $kept] with wire above M5"

write_def [file join $build_dir patched.def]
write_verilog [file join $build_dir patched.v]
