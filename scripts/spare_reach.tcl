# Spare cell groups of edec_spare on a placed or routed database
# (SPARE_DATABASE, .odb or .def) against the flow's list (SPARE_LIST)

source flow/settings.tcl

set failures 0
proc result {name passed figure} {
  global failures
  puts [format "%s %-24s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $figure]
  if {!$passed} {
    incr failures
  }
}
proc give_up {message} {
  puts "FAIL $message"
  puts "SPARE CHECK FAILED"
  exit 1
}

foreach name {SPARE_DATABASE SPARE_LIST} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    give_up "$name is not set"
  }
  if {![file exists $::env($name)]} {
    give_up "$::env($name) does not exist"
  }
}
set database $::env(SPARE_DATABASE)
set chains_file [expr {[info exists ::env(SPARE_CHAINS)] ? $::env(SPARE_CHAINS) : ""}]
if {$chains_file ne "" && ![file exists $chains_file]} {
  give_up "$chains_file does not exist"
}
set spef [expr {[info exists ::env(SPARE_SPEF)] ? $::env(SPARE_SPEF) : ""}]
if {$spef ne "" && ![file exists $spef]} {
  give_up "$spef does not exist"
}

# the flow's list: the header decode, each group with its anchor and clock,
# and each cell with its place in um
set header_line {}
set planned_groups {}
set planned_cells {}
set handle [open $::env(SPARE_LIST)]
set number 0
while {[gets $handle line] >= 0} {
  incr number
  set words [split [string trim $line]]
  switch -- [lindex $words 0] {
    header {
      if {[llength $words] != 3} {
        give_up "$::env(SPARE_LIST):$number: cannot read '$line'"
      }
      set header_line [lrange $words 1 end]
    }
    group {
      if {[llength $words] != 6 || ![string is double [lindex $words 3]] || ![string is double [lindex $words 4]]} {
        give_up "$::env(SPARE_LIST):$number: cannot read '$line'"
      }
      lassign $words - label zone x y clock
      dict set planned_groups $label [dict create zone [string map {_ " "} $zone] clock $clock]
    }
    cell {
      if {[llength $words] != 7 || ![string is double [lindex $words 5]] || ![string is double [lindex $words 6]]} {
        give_up "$::env(SPARE_LIST):$number: cannot read '$line'"
      }
      lassign $words - label kind master name x y
      dict set planned_cells $name [dict create group $label kind $kind master $master x $x y $y]
    }
    default {
      give_up "$::env(SPARE_LIST):$number: cannot read '$line'"
    }
  }
}
close $handle
if {[dict size $planned_groups] == 0 || [dict size $planned_cells] == 0 || $header_line eq ""} {
  give_up "$::env(SPARE_LIST) lists no header, group or cell"
}
set group_kinds [lsort [dict keys [concat $spare_group $spare_ties]]]
dict for {name cell} $planned_cells {
  if {![dict exists $planned_groups [dict get $cell group]]} {
    give_up "$name belongs to group [dict get $cell group], which the list does not hold"
  }
}

# database
if {$spef ne ""} {
  foreach lib $slow_libs {
    read_liberty $lib
  }
}
if {[file extension $database] eq ".odb"} {
  read_db $database
} else {
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  read_def $database
}
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
puts "Checking the spare groups of $database against $::env(SPARE_LIST)"

proc um {value} {
  return [expr {double($value) / $::unit}]
}
proc centre {inst} {
  set box [$inst getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
proc driver {net} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}
# the net above a net, through buffers and inverters, as far as it goes
proc source_nets {net} {
  set nets {}
  while {$net ne "NULL" && $net ne ""} {
    lappend nets [$net getName]
    set inst [driver $net]
    if {$inst eq "" || ![regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} break
    set net [[$inst findITerm A] getNet]
  }
  return $nets
}

# spares present, unresized and in place
set missing {}
set resized {}
set moved {}
set moved_most 0.0
set whole_members {}
dict for {name cell} $planned_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend missing $name
    continue
  }
  if {[[$inst getMaster] getName] ne [dict get $cell master]} {
    lappend resized "$name is [[$inst getMaster] getName]"
    continue
  }
  lassign [$inst getLocation] x y
  set shift [expr {abs([um $x] - [dict get $cell x]) + abs([um $y] - [dict get $cell y])}]
  if {$shift > 0.0005 || ![$inst isPlaced]} {
    lappend moved [format "%s by %.3f um" $name $shift]
    set moved_most [expr {max($moved_most, $shift)}]
    continue
  }
  dict lappend whole_members [dict get $cell group] [dict get $cell kind] $inst
}
result spares_present [expr {[llength $missing] == 0}] "[expr {[dict size $planned_cells] - [llength $missing]}] of [dict size $planned_cells] [lrange $missing 0 4]"
result spares_unresized [expr {[llength $resized] == 0}] "[llength $resized] resized [lrange $resized 0 4]"
result spares_in_place [expr {[llength $moved] == 0}] [format "%d moved, at most %.3f um %s" [llength $moved] $moved_most [lrange $moved 0 4]]

# whole groups: every kind present, unresized and in place
set whole {}
set broken {}
dict for {label group} $planned_groups {
  set members [expr {[dict exists $whole_members $label] ? [dict get $whole_members $label] : {}}]
  if {[lsort [dict keys $members]] ne $group_kinds} {
    lappend broken $label
    continue
  }
  dict set whole $label $members
}
result groups_whole [expr {[llength $broken] == 0}] "[dict size $whole] of [dict size $planned_groups] [lrange $broken 0 9]"

# ties, open outputs, the flop's pins and the keep marks
set scan_enable [[$block findBTerm scan_en] getNet]
set faults {}
set is_database [expr {[file extension $database] eq ".odb"}]
dict for {label members} $whole {
  set ties [list [dict get $members tiehi] [dict get $members tielo]]
  dict for {kind inst} $members {
    set name [$inst getName]
    if {$is_database && [$inst isDoNotTouch] != ($kind ne "flop")} {
      lappend faults "$name dont_touch [$inst isDoNotTouch]"
    }
    if {$kind in {tiehi tielo}} continue
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {[$iterm isOutputSignal]} {
        if {$kind ne "flop" && $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
          lappend faults "$name/$pin drives [$net getName]"
        }
        continue
      }
      if {![$iterm isInputSignal]} continue
      if {$kind eq "flop" && $pin ne "D"} continue
      if {[driver $net] ni $ties} {
        lappend faults "$name/$pin is not on its group's tie"
      }
    }
  }
  set flop [dict get $members flop]
  if {[lindex [source_nets [[$flop findITerm SE] getNet]] end] ne [$scan_enable getName]} {
    lappend faults "[$flop getName]/SE is not on scan_en"
  }
  set clock [dict get $planned_groups $label clock]
  if {$clock ni [source_nets [[$flop findITerm CLK] getNet]]} {
    lappend faults "[$flop getName]/CLK is not below $clock"
  }
  if {[[$flop findITerm SI] getNet] eq [[$flop findITerm QN] getNet]} {
    lappend faults "[$flop getName] is on no chain"
  }
}
result spare_connections [expr {[llength $faults] == 0}] "[llength $faults] faults [lrange $faults 0 4]"
if {!$is_database} {
  puts "     note: a DEF carries no dont_touch marks, so they were not checked"
}

# chains
# A spare flop must be beside a scan flop of its own clock leaf wherever the
# leaf has another one. A spare flop that the tree left alone on its leaf
# can only be linked across leaves, on both sides, so it is listed with its
# neighbours and passes.
if {$chains_file ne ""} {
  set chain_faults {}
  set neighbours {}
  set handle [open $chains_file]
  set number 0
  while {[gets $handle line] >= 0} {
    incr number
    set words [split [string trim $line]]
    if {[llength $words] < 2 || ![string is integer -strict [lindex $words 0]]} {
      give_up "$chains_file:$number: cannot read '$line'"
    }
    set chain [lindex $words 0]
    set names [lrange $words 1 end]
    set index 0
    foreach name $names {
      if {[dict exists $neighbours $name]} {
        lappend chain_faults "$name is on two chains"
      }
      set before [expr {$index == 0 ? "scan_in\[$chain\]" : [lindex $names [expr {$index - 1}]]}]
      set after [expr {$index == [llength $names] - 1 ? "scan_out\[$chain\]" : [lindex $names [expr {$index + 1}]]}]
      dict set neighbours $name [list $chain $before $after]
      incr index
    }
  }
  close $handle
  if {[dict size $neighbours] == 0} {
    give_up "$chains_file lists no chain"
  }

  # The list drops the backslashes of escaped names.
  proc find_flop {name} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} {
      set inst [$::block findInst $name]
    }
    return $inst
  }

  set shared 0
  set alone_lines {}
  dict for {label members} $whole {
    set flop [dict get $members flop]
    set name [$flop getName]
    if {![dict exists $neighbours $name]} {
      lappend chain_faults "$name is on no chain"
      continue
    }
    set leaf [[$flop findITerm CLK] getNet]
    if {$leaf eq "NULL"} {
      lappend chain_faults "$name/CLK is on no net"
      continue
    }
    set others 0
    set sinks 0
    foreach iterm [$leaf getITerms] {
      if {![$iterm isInputSignal]} continue
      incr sinks
      if {[$iterm getInst] ne $flop && [[$iterm getInst] findITerm SI] ne "NULL"} {
        incr others
      }
    }

    lassign [dict get $neighbours $name] chain before after
    set beside 0
    foreach other [list $before $after] {
      if {[regexp {^scan_(in|out)\[[0-9]+\]$} $other]} continue
      set inst [find_flop $other]
      if {$inst eq "NULL"} {
        lappend chain_faults "$other, beside $name on chain $chain, is not in the database"
      } elseif {[[$inst findITerm CLK] getNet] eq $leaf} {
        set beside 1
      }
    }
    if {$others == 0} {
      lappend alone_lines [list $name [$leaf getName] $sinks $chain $before $after]
    } elseif {$beside} {
      incr shared
    } else {
      lappend chain_faults "$name has no neighbour on [$leaf getName]"
    }
  }
  result spare_flops_on_leaves [expr {[llength $chain_faults] == 0}] \
    "$shared of [dict size $whole] beside a scan flop of their leaf, [llength $alone_lines] the leaf's only scan flop [lrange $chain_faults 0 4]"
  if {[llength $alone_lines] > 0} {
    puts "     spare flops alone on their clock leaf, linked across leaves"
    puts [format "       %-16s %-36s %5s %5s  %s" flop leaf sinks chain "before / after"]
    foreach line [lsort -index 0 $alone_lines] {
      lassign $line name leaf sinks chain before after
      puts [format "       %-16s %-36s %5d %5d  %s / %s" $name $leaf $sinks $chain $before $after]
    }
  }
}

# header decode, found from the clock gate of the configuration registers
set mask_gates {}
foreach inst [$block getInsts] {
  if {![string match u_packet.u_parse.error_mask* [$inst getName]]} continue
  set nets [source_nets [[$inst findITerm CLK] getNet]]
  set gate [driver [$block findNet [lindex $nets end]]]
  if {$gate ne "" && [string match ICG* [[$gate getMaster] getName]]} {
    dict set mask_gates [$gate getName] $gate
  }
}
if {[dict size $mask_gates] != 1} {
  give_up "error_mask registers below [dict size $mask_gates] clock gates, expected one"
}
set config_gate [lindex [dict values $mask_gates] 0]

proc fanin_cells {net depth} {
  set source [driver $net]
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
# The decode's kind and depth follow the flow's setting where the settings
# give one. The released netlists have a NAND5 two cells up.
if {![info exists spare_header_decode]} {
  set spare_header_decode {NAND5* 2}
}
lassign $spare_header_decode decode_pattern decode_depth
set decodes [lsort -unique [lmap inst [fanin_cells [[$config_gate findITerm ENA] getNet] $decode_depth] {
  if {![string match $decode_pattern [[$inst getMaster] getName]]} continue
  set inst
}]]
if {[llength $decodes] != 1} {
  give_up "[llength $decodes] $decode_pattern cells in the enable logic of [$config_gate getName], expected the header decode alone"
}
set header_decode [lindex $decodes 0]
puts [format "     %-24s %s (%s), enables %s" header_decode [$header_decode getName] \
  [[$header_decode getMaster] getName] [$config_gate getName]]

# reach
# The distance of a point to a group is that to its farthest cell, from the
# group's extremes of x + y and x - y.
proc reach_of {x y limits} {
  lassign $limits umin umax vmin vmax
  set u [expr {$x + $y}]
  set v [expr {$x - $y}]
  return [expr {max($u - $umin, $umax - $u, $v - $vmin, $vmax - $v)}]
}
set limits_by_group {}
dict for {label members} $whole {
  set points [lmap {kind inst} $members { centre $inst }]
  set us [lmap point $points { expr {[lindex $point 0] + [lindex $point 1]} }]
  set vs [lmap point $points { expr {[lindex $point 0] - [lindex $point 1]} }]
  dict set limits_by_group $label [list [tcl::mathfunc::min {*}$us] [tcl::mathfunc::max {*}$us] \
    [tcl::mathfunc::min {*}$vs] [tcl::mathfunc::max {*}$vs]]
}
if {[dict size $limits_by_group] == 0} {
  give_up "no whole group to measure from"
}
# groups by 10 um bucket, each in the buckets within 50 um
set buckets {}
dict for {label limits} $limits_by_group {
  lassign $limits umin umax vmin vmax
  set x [expr {($umin + $umax + $vmin + $vmax) / 4}]
  set y [expr {($umin + $umax - $vmin - $vmax) / 4}]
  for {set i [expr {int(floor(($x - 50) / 10))}]} {$i <= int(floor(($x + 50) / 10))} {incr i} {
    for {set j [expr {int(floor(($y - 50) / 10))}]} {$j <= int(floor(($y + 50) / 10))} {incr j} {
      dict lappend buckets $i,$j $label
    }
  }
}
proc nearest_group {x y} {
  global buckets limits_by_group
  set key [expr {int(floor($x / 10))}],[expr {int(floor($y / 10))}]
  set labels [expr {[dict exists $buckets $key] ? [dict get $buckets $key] : [dict keys $limits_by_group]}]
  set best Inf
  set best_label ""
  foreach label $labels {
    set reach [reach_of $x $y [dict get $limits_by_group $label]]
    if {$reach < $best} {
      set best $reach
      set best_label $label
    }
  }
  return [list $best $best_label]
}

set bins {5 10 15 20 Inf}
set counts [lrepeat [llength $bins] 0]
set logic 0
set worst 0.0
set worst_cell ""
set total 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP} || [regexp {^(FILLER|TAP|TIE|DECAP)} $name]} continue
  if {[dict exists $planned_cells [$inst getName]]} continue
  lassign [nearest_group {*}[centre $inst]] reach label
  incr logic
  set total [expr {$total + $reach}]
  if {$reach > $worst} {
    set worst $reach
    set worst_cell "[$inst getName] at ([join [lmap value [centre $inst] { format %.1f $value }] {, }]), group $label"
  }
  set bin 0
  while {$reach > [lindex $bins $bin]} {
    incr bin
  }
  lset counts $bin [expr {[lindex $counts $bin] + 1}]
}
if {$logic == 0} {
  give_up "no logic cell in $database"
}
puts "     logic cells by distance to the nearest whole group (um)"
set low 0
foreach high $bins count $counts {
  puts [format "       %5s to %-5s %7d  %5.1f %%" $low $high $count [expr {100.0 * $count / $logic}]]
  set low $high
}
result spare_reach [expr {$worst <= $spare_reach}] \
  [format "%d logic cells, mean %.2f um, worst %.2f um (at most %.1f): %s" $logic [expr {$total / $logic}] $worst $spare_reach $worst_cell]

lassign [nearest_group {*}[centre $header_decode]] header_reach header_label
set header_zone [expr {$header_label eq "" ? "none" : [dict get $planned_groups $header_label zone]}]
result header_group [expr {$header_reach <= $spare_header_reach}] \
  [format "group %s (%s) %.2f um from %s (at most %.1f)" $header_label $header_zone $header_reach [$header_decode getName] $spare_header_reach]
if {[lindex $header_line 0] ne [$header_decode getName]} {
  puts "     note: the flow planned the header group at [lindex $header_line 0]"
}

# spares by kind and region
set zones [lsort -unique [lmap {label group} $planned_groups { dict get $group zone }]]
set table {}
dict for {name cell} $planned_cells {
  dict incr table [dict get $cell kind],[dict get $planned_groups [dict get $cell group] zone]
}
puts "     spares by kind and region"
puts [format "       %-6s %s %6s" kind [join [lmap zone $zones { format %9s [string map {" " _} $zone] }]] all]
foreach kind $group_kinds {
  set row [lmap zone $zones { expr {[dict exists $table $kind,$zone] ? [dict get $table $kind,$zone] : 0} }]
  puts [format "       %-6s %s %6d" $kind [join [lmap count $row { format %9d $count }]] [tcl::mathop::+ {*}$row]]
}
set row [lmap zone $zones { llength [lmap {label group} $planned_groups { if {[dict get $group zone] ne $zone} continue; set label }] }]
puts [format "       %-6s %s %6d" groups [join [lmap count $row { format %9d $count }]] [tcl::mathop::+ {*}$row]]

# the header decision at SS: paths through the decode into the configuration
# registers' clock gate and the head pop, on the flow's final parasitics
if {$spef ne ""} {
  set ::clock_tree_built 1
  read_sdc $flow_sdc
  set_propagated_clock [all_clocks]
  source $layer_rc_script
  read_spef $spef
  set output [get_pins -of_objects [get_cells [$header_decode getName]] -filter "direction == output"]
  set paths [find_timing_paths -through $output -path_delay max -group_path_count 1000 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    give_up "no timed path through [$header_decode getName]"
  }
  puts "     header decision paths at SS, worst first"
  set shown 0
  foreach path [lsort -real -index 0 [lmap path $paths { list [get_property $path slack] [get_full_name [get_property $path endpoint]] }]] {
    if {$shown < 6} {
      puts [format "       %8.1f ps  %s" {*}$path]
    }
    incr shown
  }
  set gate_paths [find_timing_paths -through $output -to [get_pins [$config_gate getName]/ENA] -path_delay max]
  set gate_slack [expr {[llength $gate_paths] ? [format %.1f [get_property [lindex $gate_paths 0] slack]] : "none"}]
  puts [format "     %-24s worst %.1f ps over %d endpoints, at the clock gate's enable %s ps" header_decision_slack \
    [get_property [lindex $paths 0] slack] [llength $paths] $gate_slack]
}

if {$failures > 0} {
  puts "SPARE CHECK FAILED: $failures misses"
  exit 1
}
puts "SPARE CHECK PASSED"
