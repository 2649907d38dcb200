# Metal-only ECO: the changed nets routed on M2 to M5 around a held layout

source flow/common.tcl

set patched_def $::env(METAL_ROUTE_DEF)
set nets_file $::env(METAL_ROUTE_NETS)
set kept_file $::env(METAL_ROUTE_KEPT)
foreach file [list $patched_def $nets_file $kept_file] {
  if {![file exists $file]} {
    stop_flow "$file is missing"
  }
}
set bottom_layer_name M2
set top_layer_name [expr {[info exists ::env(METAL_ROUTE_TOP)] ? $::env(METAL_ROUTE_TOP) : "M5"}]

proc elapsed {start} {
  return [format "%.1f s" [expr {([clock milliseconds] - $start) / 1000.0}]]
}

# A list holds one net name a line; # starts a comment.
proc read_names {path} {
  set names {}
  set handle [open $path]
  foreach line [split [read $handle] \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {![regexp {^\S+$} $line]} {
      stop_flow "unread line in $path: $line"
    }
    lappend names $line
  }
  close $handle
  return $names
}

proc find_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  }
  if {$net eq "NULL"} {
    stop_flow "no net $name in the patched DEF"
  }
  return $net
}

# technology and cells alone, since the route is not timed
set step_start [clock milliseconds]
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $patched_def
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer $top_layer_name] getRoutingLevel]
set start_insts [llength [$block getInsts]]
puts "read: [elapsed $step_start]"

set changed {}
foreach name [read_names $nets_file] {
  set net [find_net $name]
  if {[$net isSpecial]} {
    stop_flow "changed net $name is a supply net"
  }
  dict set changed [$net getName] $net
}
if {[dict size $changed] == 0} {
  stop_flow "$nets_file names no net"
}
set kept {}
foreach name [read_names $kept_file] {
  set net [find_net $name]
  if {![dict exists $changed [$net getName]]} {
    stop_flow "kept net $name is not a changed net"
  }
  dict set kept [$net getName] $net
}

# Pins of a net, as INSTANCE/PIN or PIN/NAME
proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
  foreach bterm [$net getBTerms] {
    lappend pins PIN/[$bterm getName]
  }
  return [lsort $pins]
}
set start_pins {}
dict for {name net} $changed {
  dict set start_pins $name [net_pins $net]
}

# Shapes of a wire: {segment LAYER XMIN YMIN XMAX YMAX PATCH} or {via VIA X Y}
proc wire_shapes {wire} {
  set shapes {}
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lappend shapes [list via $via {*}[$shape getViaXY]]
    } else {
      set box [$shape getBox]
      lappend shapes [list segment [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$iterator isPatch]]
    }
  }
  return $shapes
}

proc add_special_shape {swire shape} {
  lassign $shape kind object a b c d
  if {$kind eq "via"} {
    odb::dbSBox_create $swire $object $a $b NONE
  } else {
    odb::dbSBox_create $swire $object $a $b $c $d NONE
  }
}

# Highest routing level that a wire shape reaches
proc shape_level {shape} {
  lassign $shape kind object
  if {$kind eq "via"} {
    return [[$object getTopLayer] getRoutingLevel]
  }
  return [$object getRoutingLevel]
}

# held nets
# Every other net becomes special, with its wire as special wire, because
# the detailed router loads regular wire as its own and moves it to make
# way, clock trunks on M4 to M7 included. Special wire stays where it is.
set step_start [clock milliseconds]
set held_nets 0
set held_shapes 0
set bare_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    foreach shape [wire_shapes $wire] {
      add_special_shape $swire $shape
      incr held_shapes
    }
    odb::dbWire_destroy $wire
    incr held_nets
  } else {
    incr bare_nets
  }
  $net setSpecial
}
puts "held: $held_nets nets with $held_shapes shapes, $bare_nets nets without wire, [elapsed $step_start]"

# kept wire
# A net that the fix splits keeps its wire above M5 as it was, and the
# splice writes the base's statements of that wire back into the net. The
# routers cannot use the kept wire as a connection, so the net is cut where
# that wire comes down to M5 (its landings): each landing becomes a pin,
# each pin of the net goes with its nearest landing, and each such part is
# routed as a net of its own up to its landing. The kept wire joins the
# parts, which are one net again after routing. Landings whose kept wires
# do not touch are joined at their nearest pair, as the base joined them on
# the layers below.
proc boxes_overlap {a b} {
  lassign $a layer_a ax0 ay0 ax1 ay1
  lassign $b layer_b bx0 by0 bx1 by1
  return [expr {$layer_a eq $layer_b && $ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}]
}

# metal boxes of a kept shape above M5, as {LAYER XMIN YMIN XMAX YMAX}
proc upper_boxes {shape} {
  lassign $shape kind object a b c d
  if {$kind eq "segment"} {
    return [list [list [$object getName] $a $b $c $d]]
  }
  set boxes {}
  foreach box [$object getBoxes] {
    set layer [$box getTechLayer]
    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] <= $::top_level} continue
    lappend boxes [list [$layer getName] [expr {[$box xMin] + $a}] [expr {[$box yMin] + $b}] \
      [expr {[$box xMax] + $a}] [expr {[$box yMax] + $b}]]
  }
  return $boxes
}

proc find_root {parents item} {
  while {[dict get $parents $item] != $item} {
    set item [dict get $parents $item]
  }
  return $item
}

proc distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc pin_point {pin} {
  if {[string match *ITerm* $pin]} {
    return [lrange [$pin getAvgXY] 1 2]
  }
  set box [$pin getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set parts {}
set landing_pins {}
set landing_count 0
dict for {name net} $changed {
  set wire [$net getWire]
  set shapes [expr {$wire eq "NULL" ? {} : [wire_shapes $wire]}]
  set upper {}
  foreach shape $shapes {
    if {[shape_level $shape] > $top_level} {
      lappend upper $shape
    }
  }
  if {[dict exists $kept $name] && [llength $upper] == 0} {
    stop_flow "kept net $name has no wire above $top_layer_name"
  }
  if {![dict exists $kept $name] && [llength $upper] > 0} {
    stop_flow "changed net $name has [llength $upper] shapes above $top_layer_name and is not kept"
  }
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  if {![dict exists $kept $name]} continue

  # groups of kept shapes that touch above M5
  set parents {}
  set boxes {}
  for {set index 0} {$index < [llength $upper]} {incr index} {
    dict set parents $index $index
    lappend boxes [upper_boxes [lindex $upper $index]]
  }
  for {set first 0} {$first < [llength $upper]} {incr first} {
    for {set second [expr {$first + 1}]} {$second < [llength $upper]} {incr second} {
      set touching 0
      foreach a [lindex $boxes $first] {
        foreach b [lindex $boxes $second] {
          if {[boxes_overlap $a $b]} {
            set touching 1
          }
        }
      }
      if {$touching} {
        dict set parents [find_root $parents $first] [find_root $parents $second]
      }
    }
  }

  # landings: the via's group, centre and M5 pad, and the patches on it
  set landings {}
  for {set index 0} {$index < [llength $upper]} {incr index} {
    lassign [lindex $upper $index] kind via x y
    if {$kind ne "via" || [[$via getBottomLayer] getRoutingLevel] != $top_level} continue
    set bottom [$via getBottomLayer]
    set pin_boxes {}
    foreach box [$via getBoxes] {
      if {[$box getTechLayer] eq $bottom} {
        lappend pin_boxes [list [$bottom getName] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
          [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
      }
    }
    set patches {}
    foreach shape $shapes {
      lassign $shape shape_kind layer x0 y0 x1 y1 patch
      if {$shape_kind ne "segment" || !$patch || $layer ne $bottom} continue
      if {[boxes_overlap [lindex $pin_boxes 0] [list [$layer getName] $x0 $y0 $x1 $y1]]} {
        lappend patches $shape
      }
    }
    lappend landings [dict create group [find_root $parents $index] layer $bottom boxes $pin_boxes \
      point [list $x $y] patches $patches]
  }
  if {[llength $landings] == 0} {
    stop_flow "kept net $name has no via down to $top_layer_name"
  }

  # each pin to its nearest landing
  set members {}
  foreach pin [concat [$net getITerms] [$net getBTerms]] {
    set point [pin_point $pin]
    set best 0
    for {set index 1} {$index < [llength $landings]} {incr index} {
      if {[distance $point [dict get [lindex $landings $index] point]] < \
          [distance $point [dict get [lindex $landings $best] point]]} {
        set best $index
      }
    }
    dict lappend members $best $pin
  }

  # Each landing starts a part. Landings whose kept wires do not touch are
  # joined at their nearest pair, as the base joined them on lower layers.
  set count [llength $landings]
  set part_of {}
  for {set index 0} {$index < $count} {incr index} {
    dict set part_of $index $index
  }
  while 1 {
    set joined $part_of
    for {set first 0} {$first < $count} {incr first} {
      for {set second 0} {$second < $count} {incr second} {
        if {[dict get [lindex $landings $first] group] == [dict get [lindex $landings $second] group]} {
          dict set joined [find_root $joined $first] [find_root $joined $second]
        }
      }
    }
    set closest ""
    for {set first 0} {$first < $count} {incr first} {
      for {set second 0} {$second < $count} {incr second} {
        if {[find_root $joined $first] == [find_root $joined $second]} continue
        set span [distance [dict get [lindex $landings $first] point] [dict get [lindex $landings $second] point]]
        if {$closest eq "" || $span < [lindex $closest 0]} {
          set closest [list $span $first $second]
        }
      }
    }
    if {$closest eq ""} break
    lassign $closest span first second
    dict set part_of [find_root $part_of $first] [find_root $part_of $second]
  }

  # A landing left alone in its part with no pin joins the part of the
  # nearest other landing, so that no via stands on a bare M5 pad. Its kept
  # wire then closes a ring with the new wire.
  for {set index 0} {$index < $count} {incr index} {
    if {[dict exists $members $index]} continue
    set root [find_root $part_of $index]
    set alone 1
    for {set other 0} {$other < $count} {incr other} {
      if {$other != $index && [find_root $part_of $other] == $root} {
        set alone 0
      }
    }
    if {!$alone} continue
    set point [dict get [lindex $landings $index] point]
    set best ""
    for {set other 0} {$other < $count} {incr other} {
      if {$other == $index} continue
      if {$best eq "" || [distance $point [dict get [lindex $landings $other] point]] < \
          [distance $point [dict get [lindex $landings $best] point]]} {
        set best $other
      }
    }
    if {$best eq ""} {
      stop_flow "kept net $name has one landing and no pin"
    }
    dict set part_of $root [find_root $part_of $best]
    puts "kept net $name: landing at $point has no pin, so it is wired to the landing at [dict get [lindex $landings $best] point]"
  }

  # One part keeps the net, the others are nets of their own until routed.
  # The landing is a point pin at the via, so that the new wire ends on the
  # via itself and not on the pad beside it. The pad and the old patches on
  # it are the part's own shapes, which keep its spacing and area as the
  # base had them. The via's M6 pad stays out, because the router would
  # count it alone against the M6 minimum area.
  set part_nets {}
  for {set index 0} {$index < [llength $landings]} {incr index} {
    set root [find_root $part_of $index]
    if {![dict exists $part_nets $root]} {
      if {[dict size $part_nets] == 0} {
        dict set part_nets $root $net
      } else {
        set part_name "${name}_part[dict size $part_nets]"
        if {[$block findNet $part_name] ne "NULL"} {
          stop_flow "net $part_name is in the design"
        }
        dict set part_nets $root [odb::dbNet_create $block $part_name]
      }
    }
    set part_net [dict get $part_nets $root]
    if {[dict exists $members $index]} {
      foreach pin [dict get $members $index] {
        if {[$pin getNet] ne $part_net} {
          $pin disconnect
          $pin connect $part_net
        }
      }
    }
    set bterm [odb::dbBTerm_create $part_net "${name}_landing$index"]
    $bterm setIoType INOUT
    set bpin [odb::dbBPin_create $bterm]
    set layer [dict get [lindex $landings $index] layer]
    set half [expr {[$layer getWidth] / 2}]
    lassign [dict get [lindex $landings $index] point] x y
    odb::dbBox_create $bpin $layer [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
    $bpin setPlacementStatus FIRM
    set swire [lindex [$part_net getSWires] 0]
    if {$swire eq ""} {
      set swire [odb::dbSWire_create $part_net ROUTED]
    }
    foreach box [dict get [lindex $landings $index] boxes] {
      odb::dbSBox_create $swire [dict get [lindex $landings $index] layer] {*}[lrange $box 1 4] NONE
    }
    foreach shape [dict get [lindex $landings $index] patches] {
      add_special_shape $swire $shape
    }
    lappend landing_pins $bterm
    incr landing_count
  }
  dict set parts $name [dict values $part_nets]
  puts "kept net $name: [llength $upper] shapes above $top_layer_name, [llength $landings] landings, [dict size $part_nets] parts"
}

# routing on M2 to M5
set step_start [clock milliseconds]
set_routing_layers -signal $bottom_layer_name-$top_layer_name -clock $bottom_layer_name-$top_layer_name
global_route -critical_nets_percentage 0 -verbose
puts "global route: [elapsed $step_start]"

# METAL_ROUTE_OPTIONS holds the layout tool's own options that keep the
# router from adding cells, since the ECO adds none.
set step_start [clock milliseconds]
set violation_report [file join $build_dir metal_route_drc.rpt]
set route_options [expr {[info exists ::env(METAL_ROUTE_OPTIONS)] ? $::env(METAL_ROUTE_OPTIONS) : ""}]
detailed_route -output_drc $violation_report -bottom_routing_layer $bottom_layer_name \
  -top_routing_layer $top_layer_name -verbose 1 {*}$route_options
set handle [open $violation_report]
set violations [regexp -all -line {^\s*violation type} [read $handle]]
close $handle
puts "detailed route: [elapsed $step_start]"

# Parts go back into their nets, and the landings' pins and pads are
# dropped.
foreach bterm $landing_pins {
  odb::dbBTerm_destroy $bterm
}
dict for {name part_nets} $parts {
  set net [lindex $part_nets 0]
  foreach part_net [lrange $part_nets 1 end] {
    set wire [$part_net getWire]
    if {$wire ne "NULL"} {
      if {[$net getWire] eq "NULL"} {
        odb::dbWire_create $net
      }
      [$net getWire] append $wire
    }
    foreach iterm [$part_net getITerms] {
      $iterm disconnect
      $iterm connect $net
    }
    foreach bterm [$part_net getBTerms] {
      $bterm disconnect
      $bterm connect $net
    }
    odb::dbNet_destroy $part_net
  }
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
}

# checks on the routed nets
set failures {}
if {[llength [$block getInsts]] != $start_insts} {
  lappend failures "cells went from $start_insts to [llength [$block getInsts]]"
}
set routed_length 0
dict for {name net} $changed {
  if {[net_pins $net] ne [dict get $start_pins $name]} {
    lappend failures "$name has other pins after routing"
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    if {[llength [dict get $start_pins $name]] > 1} {
      lappend failures "$name has no wire"
    }
    continue
  }
  incr routed_length [$wire getLength]
  foreach shape [wire_shapes $wire] {
    if {[shape_level $shape] > $top_level} {
      lappend failures "$name has wire above $top_layer_name"
      break
    }
  }
}

write_def [file join $build_dir metal_routed.def]

set lines [list \
  "changed nets       [dict size $changed]" \
  "kept nets          [dict size $kept] ($landing_count landings)" \
  "held nets          $held_nets ($held_shapes shapes), $bare_nets without wire" \
  [format "routed wire        %.1f um" [micron $routed_length]] \
  "router violations  $violations" \
  [format "wall time          %.0f s" [expr {([clock milliseconds] - $::stage_start) / 1000.0}]]]
set handle [open [file join $build_dir metal_route_figures.txt] w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]

if {$violations > 0} {
  lappend failures "detailed routing left $violations violations, see $violation_report"
}
if {[llength $failures] > 0} {
  stop_flow [join $failures "; "]
}
