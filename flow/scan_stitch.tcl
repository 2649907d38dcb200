# edec scan stitching by location

source flow/common.tcl

read_db [file join $build_dir global_place.odb]

set block [ord::get_db_block]
set core_chains 15
set fab_chain 15

source flow/scan_common.tcl

# flops by clock domain
set synchronizers {}
set handle [open [file join $build_dir synchronizers.txt]]
foreach name [split [read $handle] \n] {
  if {$name ne ""} {
    dict set synchronizers $name 1
  }
}
close $handle

set domains {core_clk {} fab_clk {}}
set left_out {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match SDFH* $master]} {
    if {[string match DFF* $master]} {
      dict incr left_out $master
    }
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $synchronizers $name]} {
    stop_flow "synchronizer flop $name is a scan flop"
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {![dict exists $domains $root]} {
    stop_flow "scan flop $name is clocked from $root"
  }
  dict lappend domains $root [concat [list $inst] [center $inst]]
}

# Rows of flops sorted by y, taken in turn west to east and back.
proc serpentine {flops passes} {
  set count [llength $flops]
  set by_y [lsort -integer -index 2 [lsort -integer -index 1 $flops]]
  set order {}
  for {set pass 0} {$pass < $passes} {incr pass} {
    set first [expr {$pass * $count / $passes}]
    set last [expr {($pass + 1) * $count / $passes - 1}]
    set row [lsort -integer -index 1 [lrange $by_y $first $last]]
    if {$pass % 2 == 1} {
      set row [lreverse $row]
    }
    lappend order {*}$row
  }
  return $order
}

# Passes of about sqrt(3 / density) apart keep the hops along and across a
# pass alike. The count is odd, so that each chain runs from the west edge
# (scan_in) to the east edge (scan_out).
proc pass_count {flops} {
  set xs [lmap flop $flops { lindex $flop 1 }]
  set ys [lmap flop $flops { lindex $flop 2 }]
  set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
  set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  set pitch [expr {sqrt(3.0 * $width * $height / [llength $flops])}]
  set passes [expr {max(1, round($height / $pitch))}]
  if {$passes % 2 == 0} {
    incr passes
  }
  return $passes
}

# Core flops fall into 15 horizontal strips of equal count, one a chain.
set chains {}
set core_flops [lsort -integer -index 2 [dict get $domains core_clk]]
set core_count [llength $core_flops]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $core_count / $core_chains}]
  set last [expr {($chain + 1) * $core_count / $core_chains - 1}]
  set strip [lrange $core_flops $first $last]
  dict set chains $chain [serpentine $strip [pass_count $strip]]
}
set fab_flops [dict get $domains fab_clk]
dict set chains $fab_chain [serpentine $fab_flops [pass_count $fab_flops]]

# stitching
# The RTL ties scan_out low, and the port buffer behind each output keeps
# its place: only its input moves from the tie to the chain.
proc connect_scan_out {port net} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm $port] getNet]
  set source [driver $port_net]

  # Where synthesis gives the port a tie of its own, a port buffer takes the
  # tie's place.
  if {$source ne "" && [string match TIELO* [[[$source getInst] getMaster] getName]]} {
    set tie [$source getInst]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::scan_out_buffer] \
      [string map {[ _ ] {}} ${port}_buffer]]
    $source disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    $buffer setLocation {*}[$tie getLocation]
    $buffer setPlacementStatus PLACED
    odb::dbInst_destroy $tie
    return
  }

  while {$source ne ""} {
    set inst [$source getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|HB)} $master]} {
      stop_flow "$port is driven by $master, expected a port buffer behind a tie"
    }
    set input [$inst findITerm A]
    set input_net [$input getNet]
    set tie [driver $input_net]
    if {$tie ne "" && [string match TIELO* [[[$tie getInst] getMaster] getName]]} {
      $input disconnect
      $input connect $net
      if {[llength [$input_net getITerms]] == 1 && [llength [$input_net getBTerms]] == 0} {
        odb::dbInst_destroy [$tie getInst]
        odb::dbNet_destroy $input_net
      }
      return
    }
    set source $tie
  }
  stop_flow "$port has no tie to replace"
}

dict for {chain flops} $chains {
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach flop $flops {
    set inst [lindex $flop 0]
    connect_si $inst $previous
    set previous [output_net $inst]
  }
  connect_scan_out "scan_out\[$chain\]" $previous
}

# Each chain is traced back from the database: from scan_in, every net
# must feed exactly one SI, and the last QN must reach scan_out.
proc trace_chain {chain} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set names {}
  while {1} {
    set loads [lmap iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] ne "SI"} continue
      set iterm
    }]
    if {[llength $loads] == 0} break
    if {[llength $loads] > 1} {
      stop_flow "chain $chain: net [$net getName] feeds [llength $loads] SI pins"
    }
    set inst [[lindex $loads 0] getInst]
    lappend names [$inst getName]
    set net [[$inst findITerm QN] getNet]
  }
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set reached 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] findITerm Y] ne "NULL"} {
      if {[[[$iterm getInst] findITerm Y] getNet] eq $port_net} {
        set reached 1
      }
    }
  }
  if {!$reached} {
    stop_flow "chain $chain does not end on scan_out\[$chain\]"
  }
  return $names
}

# checks and figures
set on_chains {}
set list_lines {}
puts "Scan chains"
puts [format "  %5s %-8s %6s %10s %10s" chain clock flops "wire um" "hop max"]
dict for {chain flops} $chains {
  set domain [expr {$chain == $fab_chain ? "fab_clk" : "core_clk"}]
  set traced [trace_chain $chain]
  set listed [lmap flop $flops { [lindex $flop 0] getName }]
  if {$traced ne $listed} {
    stop_flow "chain $chain in the database differs from its list"
  }
  set wire 0
  set hop_max 0
  set previous {}
  foreach flop $flops {
    set inst [lindex $flop 0]
    set root [clock_root [[$inst findITerm CLK] getNet]]
    if {$root ne $domain} {
      stop_flow "chain $chain ($domain) holds [$inst getName] on $root"
    }
    if {[dict exists $on_chains [$inst getName]]} {
      stop_flow "[$inst getName] is on two chains"
    }
    dict set on_chains [$inst getName] $chain
    if {$previous ne ""} {
      set hop [expr {abs([lindex $flop 1] - [lindex $previous 1]) + abs([lindex $flop 2] - [lindex $previous 2])}]
      set wire [expr {$wire + $hop}]
      set hop_max [expr {max($hop_max, $hop)}]
    }
    set previous $flop
  }
  dict set lengths $chain [llength $flops]
  puts [format "  %5d %-8s %6d %10.1f %10.2f" $chain $domain [llength $flops] [micron $wire] [micron $hop_max]]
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
if {$scan_flops != [dict size $on_chains]} {
  stop_flow "$scan_flops scan flops, [dict size $on_chains] on chains"
}

# Chains of a domain must be within one flop of its mean.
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
puts "  $scan_flops scan flops on chains"
dict for {master count} $left_out {
  puts [format "  %-24s %6d left off" $master $count]
}

set handle [open [file join $build_dir scan_chains.txt] w]
puts $handle [join $list_lines \n]
close $handle

write_verilog -remove_cells [list $tap_master] [file join $build_dir stitch.v]
save_stage stitch
