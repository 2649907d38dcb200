# edec scan chains stitched again by clock leaf

source flow/common.tcl

read_kit
read_db [file join $build_dir clock_tree.odb]
set_layer_settings

set block [ord::get_db_block]
set core_chains 15
set fab_chain 15

source flow/scan_common.tcl

# The first stitch, by location, joins neighbours on different leaves of the
# trees. Across leaves the clocks differ by the skew and the derate of their
# own branches, so those links need hold buffers, while links within a leaf
# share the whole clock path. The chains are therefore cut again from groups
# of flops that share a leaf net, keeping the ports, the balance and the
# fab_clk chain of the first stitch.

proc is_buffer {inst} {
  return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}

proc si_loads {net} {
  return [lmap iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] ne "SI"} continue
    set iterm
  }]
}

# chain heads and tails from the ports
set heads {}
set tails {}
for {set chain 0} {$chain <= $fab_chain} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  while {[llength [si_loads $net]] == 0} {
    set loads [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]
    set next ""
    if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
      set next [[[[lindex $loads 0] getInst] findITerm Y] getNet]
    }
    if {$next eq ""} {
      stop_flow "scan_in\[$chain\] reaches no SI pin through buffers alone"
    }
    set net $next
  }
  dict set heads $chain $net

  # The chain's tail is the scan_out port's own buffer. Repair may have
  # rebuilt the path behind it from cells that functional logic shares, so
  # the restitch connects only that buffer's input.
  set source [driver [[$block findBTerm "scan_out\[$chain\]"] getNet]]
  if {$source eq "" || ![regexp {^(BUF|HB)} [[[$source getInst] getMaster] getName]]} {
    stop_flow "scan_out\[$chain\] is not driven by a buffer"
  }
  dict set tails $chain [[$source getInst] findITerm A]
}

# Every input pin but the scan inputs and the scan_out buffers' inputs, with
# what drives it, to prove afterwards that the restitch changed no functional
# connection
proc pin_drivers {} {
  set skip {}
  for {set chain 0} {$chain <= $::fab_chain} {incr chain} {
    set source [driver [[[ord::get_db_block] findBTerm "scan_out\[$chain\]"] getNet]]
    lappend skip [[$source getInst] findITerm A]
  }
  set drivers {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SI" || $iterm in $skip} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      set source [driver $net]
      set from [expr {$source eq "" ? [$net getName] : "[[$source getInst] getName]/[[$source getMTerm] getName]"}]
      dict set drivers "[$inst getName]/[[$iterm getMTerm] getName]" $from
    }
  }
  return $drivers
}
set drivers_before [pin_drivers]

# flops by clock domain and leaf
set domains {core_clk {} fab_clk {}}
set leaf_of {}
set links 0
set links_across 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set leaf [[$inst findITerm CLK] getNet]
  set root [clock_root $leaf]
  if {![dict exists $domains $root]} {
    stop_flow "scan flop [$inst getName] is clocked from $root"
  }
  dict lappend domains $root [concat [list $inst] [center $inst] [list [$leaf getName]]]
  dict set leaf_of [$inst getName] [$leaf getName]

  set source [driver [[$inst findITerm SI] getNet]]
  if {$source ne "" && [string match SDFH* [[[$source getInst] getMaster] getName]]} {
    incr links
    if {[[[$source getInst] findITerm CLK] getNet] ne $leaf} {
      incr links_across
    }
  }
}
puts "First stitch: $links flop-to-flop links, $links_across of them across clock leaves"

# Leaf groups with their centres, as {flops x y}
proc leaf_groups {flops} {
  set members {}
  foreach flop $flops {
    dict lappend members [lindex $flop 3] $flop
  }
  set groups {}
  dict for {leaf list} $members {
    set x [expr {[tcl::mathop::+ {*}[lmap flop $list { lindex $flop 1 }]] / [llength $list]}]
    set y [expr {[tcl::mathop::+ {*}[lmap flop $list { lindex $flop 2 }]] / [llength $list]}]
    lappend groups [list $list $x $y]
  }
  return $groups
}

proc is_spare {flop} {
  return [string match spare_* [[lindex $flop 0] getName]]
}

# Groups are taken south to north and poured into the chains in turn. A
# group that overflows its chain is split by height, so that at most one
# group a chain boundary is cut.
proc fill_chains {groups chain_count} {
  set total [tcl::mathop::+ {*}[lmap group $groups { llength [lindex $group 0] }]]
  set chains {}
  set chain 0
  set parts {}
  set filled 0
  set capacity [expr {$total / $chain_count}]
  foreach group [lsort -real -index 2 [lsort -real -index 1 $groups]] {
    set flops [lsort -integer -index 2 [lindex $group 0]]
    while {[llength $flops] > 0} {
      set room [expr {$capacity - $filled}]

      # A cut that would leave a spare flop by itself on a chain trades it
      # for the next flop of its leaf, so that the spare keeps a neighbour on
      # its own leaf. A group cut into two single flops cannot be helped.
      set count [llength $flops]
      set lone ""
      if {$room == 1 && $count > 2} {
        set lone 0
        set mate 1
      } elseif {$room == $count - 1 && $count > 2} {
        set lone $room
        set mate [expr {$room - 1}]
      }
      if {$lone ne "" && [is_spare [lindex $flops $lone]] && ![is_spare [lindex $flops $mate]]} {
        set flops [lreplace $flops [expr {min($lone, $mate)}] [expr {max($lone, $mate)}] \
          [lindex $flops [expr {max($lone, $mate)}]] [lindex $flops [expr {min($lone, $mate)}]]]
      }

      set taken [lrange $flops 0 [expr {$room - 1}]]
      set flops [lrange $flops $room end]
      lappend parts $taken
      incr filled [llength $taken]
      if {$filled == $capacity && $chain < $chain_count - 1} {
        lappend chains $parts
        set parts {}
        set filled 0
        incr chain
        set capacity [expr {($chain + 1) * $total / $chain_count - $chain * $total / $chain_count}]
      }
    }
  }
  lappend chains $parts
  if {[llength $chains] != $chain_count || $filled != $capacity} {
    stop_flow "filled [llength $chains] chains, expected $chain_count"
  }
  return $chains
}

# Within a chain the parts run west to east, and each part is walked from
# the flop nearest the last one placed on the chain.
proc order_chain {parts x y} {
  set order {}
  set parts [lmap part $parts {
    set cx [expr {[tcl::mathop::+ {*}[lmap flop $part { lindex $flop 1 }]] / [llength $part]}]
    list $part $cx
  }]
  foreach entry [lsort -real -index 1 $parts] {
    set left [lindex $entry 0]
    while {[llength $left] > 0} {
      set best 0
      set best_distance Inf
      set index 0
      foreach flop $left {
        set distance [expr {abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y)}]
        if {$distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      set flop [lindex $left $best]
      set left [lreplace $left $best $best]
      lappend order $flop
      lassign $flop inst x y
    }
  }
  return $order
}

set chains [fill_chains [leaf_groups [dict get $domains core_clk]] $core_chains]
lappend chains {*}[fill_chains [leaf_groups [dict get $domains fab_clk]] 1]
set orders {}
set chain 0
foreach parts $chains {
  set port [[$block findBTerm "scan_in\[$chain\]"] getBBox]
  dict set orders $chain [order_chain $parts [$port xMin] [$port yMin]]
  incr chain
}

# stitching
set dropped_nets {}
dict for {chain flops} $orders {
  set previous [dict get $heads $chain]
  foreach flop $flops {
    set inst [lindex $flop 0]
    set old [[$inst findITerm SI] getNet]
    if {$old ne $previous} {
      dict set dropped_nets [$old getName] $old
    }
    connect_si $inst $previous
    set previous [output_net $inst]
  }
  set tail [dict get $tails $chain]
  set old [$tail getNet]
  if {$old ne $previous} {
    dict set dropped_nets [$old getName] $old
  }
  $tail disconnect
  $tail connect $previous
}

# Buffers and inverters that repair put on links that are gone now drive
# nothing, so they go, back to the flop that fed them.
set removed 0
set work [dict values $dropped_nets]
while {[llength $work] > 0} {
  set net [lindex $work 0]
  set work [lrange $work 1 end]
  if {[llength [$net getBTerms]] > 0} continue
  set loads [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]
  if {[llength $loads] > 0} continue
  set source [driver $net]
  if {$source eq ""} {
    odb::dbNet_destroy $net
    continue
  }
  set inst [$source getInst]
  if {![is_buffer $inst]} continue
  set input [[$inst findITerm A] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  incr removed
  lappend work $input
}
puts "Removed $removed buffers and inverters left without loads"

set changed {}
dict for {pin from} [pin_drivers] {
  if {[dict exists $drivers_before $pin] && [dict get $drivers_before $pin] ne $from} {
    lappend changed "$pin ([dict get $drivers_before $pin] became $from)"
  }
}
if {[llength $changed] > 0} {
  stop_flow "the restitch changed [llength $changed] functional connections: [lrange $changed 0 4]"
}
puts "Functional connections unchanged at [dict size $drivers_before] input pins"

# Each chain is traced again from its head net: every net must feed exactly
# one SI, and the last QN must feed the scan_out buffer.
set on_chains {}
set list_lines {}
puts "Scan chains by clock leaf"
puts [format "  %5s %-8s %6s %7s %10s" chain clock flops leaves "wire um"]
dict for {chain flops} $orders {
  set domain [expr {$chain == $fab_chain ? "fab_clk" : "core_clk"}]
  set net [dict get $heads $chain]
  set names {}
  while {1} {
    set loads [si_loads $net]
    if {[llength $loads] == 0} break
    if {[llength $loads] > 1} {
      stop_flow "chain $chain: net [$net getName] feeds [llength $loads] SI pins"
    }
    set inst [[lindex $loads 0] getInst]
    lappend names [$inst getName]
    set net [[$inst findITerm QN] getNet]
  }
  if {[[dict get $tails $chain] getNet] ne $net} {
    stop_flow "chain $chain does not end on scan_out\[$chain\]"
  }
  set listed [lmap flop $flops { [lindex $flop 0] getName }]
  if {$names ne $listed} {
    stop_flow "chain $chain in the database differs from its list"
  }

  set wire 0
  set across 0
  set previous {}
  foreach flop $flops {
    set inst [lindex $flop 0]
    if {[clock_root [[$inst findITerm CLK] getNet]] ne $domain} {
      stop_flow "chain $chain ($domain) holds [$inst getName] off its clock"
    }
    if {[dict exists $on_chains [$inst getName]]} {
      stop_flow "[$inst getName] is on two chains"
    }
    dict set on_chains [$inst getName] $chain
    if {$previous ne ""} {
      set wire [expr {$wire + abs([lindex $flop 1] - [lindex $previous 1]) + abs([lindex $flop 2] - [lindex $previous 2])}]
      if {[lindex $flop 3] ne [lindex $previous 3]} {
        incr across
      }
    }
    set previous $flop
  }
  dict set lengths $chain [llength $flops]
  dict set crossings $chain $across
  puts [format "  %5d %-8s %6d %7d %10.1f" $chain $domain [llength $flops] [expr {$across + 1}] [micron $wire]]
  lappend list_lines [join [concat [list $chain] [lmap name $listed { string map {\\ {}} $name }]]]
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
    if {![dict exists $on_chains [$inst getName]]} {
      stop_flow "[$inst getName] is on no chain"
    }
  }
}

foreach {domain first last} [list core_clk 0 [expr {$core_chains - 1}] fab_clk $fab_chain $fab_chain] {
  set counts {}
  for {set chain $first} {$chain <= $last} {incr chain} {
    lappend counts [dict get $lengths $chain]
  }
  set mean [expr {double([tcl::mathop::+ {*}$counts]) / [llength $counts]}]
  set shortest [tcl::mathfunc::min {*}$counts]
  set longest [tcl::mathfunc::max {*}$counts]
  puts [format "  %-8s %d chains, %d to %d flops, mean %.1f" $domain [llength $counts] $shortest $longest $mean]
  if {$mean - $shortest > 1.0 || $longest - $mean > 1.0} {
    stop_flow "$domain chains are unbalanced"
  }
}
set across_total [tcl::mathop::+ {*}[dict values $crossings]]
puts "  $scan_flops scan flops on chains, $across_total links across clock leaves (first stitch $links_across)"

set handle [open [file join $build_dir restitch_chains.txt] w]
puts $handle [join $list_lines \n]
close $handle

set ::clock_tree_built 1
read_constraints $flow_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
write_figures restitch [list "scan links across clock leaves" "$across_total (first stitch $links_across)" \
  "buffers removed" $removed]
save_stage restitch
