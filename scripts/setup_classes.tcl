# Worst setup slack at SS by class of path, on sign-off's extraction, with
# the level's functional constraints

source flow/settings.tcl

proc fail {message} {
  puts "ERROR: $message"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default ne ""} {
    return $default
  }
  fail "$name is not set"
}

proc need_file {path} {
  if {![file isfile $path]} {
    fail "$path is missing"
  }
  return $path
}

# inputs
set database [need_file [setting CLASS_DATABASE]]
set spef [need_file [setting CLASS_SPEF]]
set out_file [setting CLASS_OUT]
set kit_dir [setting CLASS_KIT none]

# The 1 GHz levels and revision C take the updated kit's Liberty; the SRAMs
# keep their one view.
set libs [lmap lib $slow_libs {
  if {$kit_dir eq "none" || $lib in $macro_libs} {
    need_file $lib
  } else {
    need_file [file join $kit_dir lib [file tail $lib]]
  }
}]

# design
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $libs {
  read_liberty $lib
}
read_db $database
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
if {[catch {read_spef $spef} message]} {
  fail "$spef could not be read: $message"
}

# A loaded driver without parasitics times as a bare pin and flatters the path.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated 0
foreach line [split $annotation \n] {
  if {![regexp {^\s+(\S+)$} $line -> name]} continue
  set driver [expr {[string first / $name] >= 0 ? [get_pins $name] : [get_ports $name]}]
  set net [get_nets -quiet -of_objects $driver]
  if {$net in {"" NULL}} continue
  if {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    incr unannotated
  }
}
if {$unannotated > 0} {
  fail "$spef leaves $unannotated loaded drivers of $database without parasitics"
}

# registers and memories
set memory_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] in $macro_masters} {
    lappend memory_cells [get_cells [$inst getName]]
  }
}
if {[llength $memory_cells] == 0} {
  fail "no memory of $macro_masters in $database"
}
set memory_names [lmap cell $memory_cells { get_full_name $cell }]

proc flop_pins {kind clock} {
  set pins {}
  foreach pin [all_registers -$kind -clock [get_clocks $clock]] {
    if {[get_full_name [get_property $pin instance]] ni $::memory_names} {
      lappend pins $pin
    }
  }
  if {[llength $pins] == 0} {
    fail "no register $kind on $clock"
  }
  return $pins
}

set memory_clocks [get_pins -of_objects $memory_cells -filter "name == clk"]
set memory_inputs {}
foreach pin [get_pins -of_objects $memory_cells -filter "direction == input"] {
  if {[get_property $pin name] ne "clk"} {
    lappend memory_inputs $pin
  }
}
set data_inputs [lsearch -all -inline -not -exact [all_inputs] [get_ports core_clk]]
set data_inputs [lsearch -all -inline -not -exact $data_inputs [get_ports fab_clk]]

# Register classes leave out the memories and the ports. The port rows hold
# paths of both clocks, the resets and scan enable among them.
set classes [list \
  core_to_core [list -from [flop_pins clock_pins core_clk] -to [flop_pins data_pins core_clk]] \
  memory_read [list -from $memory_clocks] \
  memory_inputs [list -to $memory_inputs] \
  port_inputs [list -from $data_inputs] \
  port_outputs [list -to [all_outputs]] \
  fab_to_fab [list -from [flop_pins clock_pins fab_clk] -to [flop_pins data_pins fab_clk]] \
  fab_to_core [list -from [flop_pins clock_pins fab_clk] -to [flop_pins data_pins core_clk]] \
  core_to_fab [list -from [flop_pins clock_pins core_clk] -to [flop_pins data_pins fab_clk]] \
  any [list]]

set lines [list [format "period %.1f" [get_property [get_clocks core_clk] period]]]
foreach {class options} $classes {
  set path [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack {*}$options] 0]
  if {$path eq ""} {
    fail "no path of class $class"
  }
  set slack [get_property $path slack]
  set from [get_full_name [get_property $path startpoint]]
  set to [get_full_name [get_property $path endpoint]]
  puts [format "%-13s %8.1f ps  %s to %s" $class $slack $from $to]
  lappend lines [format "class %s slack %.1f from %s to %s" $class $slack $from $to]
}

set out [open $out_file w]
puts $out [join $lines \n]
close $out
puts "written $out_file"
