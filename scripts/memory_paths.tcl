# Worst setup paths of each memory at SS, by leg, on one stage's database
#
# For every SRAM instance the report gives the worst setup slack at SS of
# the paths that start at its read data and of the paths that end at its
# inputs, with their endpoints, and for each lane the worst path into the
# registers that the symbol memory's read data feeds. The wires are the
# placement's estimate (MEMPATH_PARASITICS=placement), the global routes'
# (global_route, on a database saved with its guides) or a SPEF file. The
# level's settings (LEVEL_SETTINGS) give the functional constraints, so a
# revision C database is timed at its 1.6 derate. It stops on a missing
# input, a memory kind that the database lacks or a leg with no path.
#
#   MEMPATH_DATABASE=build/edec_rev_c/global_route.odb MEMPATH_PARASITICS=global_route \
#     MEMPATH_OUT=build/edec_rev_c/memory_paths_global_route.txt LEVEL_SETTINGS=flow/edec_rev_c.tcl \
#     BUILD_DIR=build/edec_rev_c (the layout tool) scripts/memory_paths.tcl

source flow/common.tcl

foreach name {MEMPATH_DATABASE MEMPATH_PARASITICS MEMPATH_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop_flow "$name is not set"
  }
}
set database $::env(MEMPATH_DATABASE)
set parasitics $::env(MEMPATH_PARASITICS)
set out_file $::env(MEMPATH_OUT)
if {![file isfile $database]} {
  stop_flow "$database is missing"
}

read_kit slow
read_db $database
set_layer_settings
# Before the clock trees (MEMPATH_PARASITICS=placement) the clocks are ideal,
# so the memories' clock advances do not show yet.
if {$parasitics ne "placement"} {
  set ::clock_tree_built 1
}
read_sdc $func_sdc
if {$parasitics ne "placement"} {
  set_propagated_clock [all_clocks]
}

switch -- $parasitics {
  placement { estimate_parasitics -placement }
  global_route { estimate_parasitics -global_routing }
  default {
    if {![file isfile $parasitics]} {
      stop_flow "$parasitics is neither placement, global_route nor a SPEF file"
    }
    read_spef $parasitics
  }
}

# memories by instance
set memories {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] in $macro_masters} {
    lappend memories [$inst getName]
  }
}
set kinds [lsort -unique [lmap name $memories { get_property [get_cells $name] ref_name }]]
foreach kind $macro_masters {
  if {$kind ni $kinds} {
    stop_flow "no instance of $kind in $database"
  }
}
set memories [lsort $memories]

proc worst_path {args} {
  set paths [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack {*}$args]
  if {[llength $paths] == 0} {
    return ""
  }
  return [lindex $paths 0]
}

proc path_line {label path} {
  if {$path eq ""} {
    stop_flow "$label has no path"
  }
  return [format "%-44s %8.1f ps  %s -> %s" $label [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

set lines {}
lappend lines [format "memory paths at SS on %s, wires: %s, constraints: %s" \
  [file tail $database] [file tail $parasitics] $func_sdc]
lappend lines [format "block worst setup %.1f ps" [get_property [worst_path] slack]]
set worst_read ""
set worst_input ""
foreach name $memories {
  set cell [get_cells $name]
  set inputs {}
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $pin name] ne "clk"} {
      lappend inputs $pin
    }
  }
  set read [worst_path -from $cell]
  set input [worst_path -to $inputs]
  lappend lines [path_line "$name read data" $read]
  lappend lines [path_line "$name inputs" $input]
  foreach kind {read input} {
    set path [set $kind]
    set worst [set worst_$kind]
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
      set worst_$kind $path
    }
  }
}

# The symbol memory's read data by endpoint register, lane by lane
set symbol_ends {token_underrun consumed hybrid_count hybrid_token hybrid_direct token_overflow token_length}
if {[info exists ::env(MEMPATH_SYMBOL_ENDS)]} {
  set symbol_ends $::env(MEMPATH_SYMBOL_ENDS)
}
foreach name $memories {
  if {![regexp {^(u_lane[0-9]+)\.u_sym\.} $name -> lane]} continue
  set cell [get_cells $name]
  foreach end $symbol_ends {
    set pins [get_pins -quiet "${lane}.${end}*/D"]
    if {[llength $pins] == 0} {
      stop_flow "no register $lane.$end in $database"
    }
    set path [worst_path -from $cell -to $pins]
    if {$path ne ""} {
      lappend lines [path_line "$name to $end" $path]
    }
  }
}
lappend lines [path_line "worst from any memory's read data" $worst_read]
lappend lines [path_line "worst into any memory's inputs" $worst_input]

foreach line $lines {
  puts $line
}
file mkdir [file dirname $out_file]
set handle [open $out_file w]
puts $handle [join $lines \n]
close $handle

# the worst memory path of each side in full
report_checks -path_delay max -from [get_cells $memories] -fields {slew cap fanout} -digits 1
puts "MEMORY PATHS WRITTEN to $out_file"
