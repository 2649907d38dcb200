# edec hand-off views read in a two-copy top, against the block's own timing

source flow/settings.tcl

set corner $::env(VIEWS_CORNER)
set step $::env(VIEWS_STEP)
set view_dir $::env(VIEW_DIR)
set database [file join $::env(VIEWS_BUILD) final.odb]
set out_dir $::env(VIEWS_OUT)
set own_file [file join $out_dir own_$corner.txt]
set views_sdc [file join $view_dir edec.sdc]

proc fail {message} {
  puts "VIEWS CHECK FAILED at $::corner: $message"
  exit 1
}

proc require_file {path} {
  if {![file isfile $path] || ![file readable $path]} {
    fail "$path is missing or unreadable"
  }
  if {[file size $path] == 0} {
    fail "$path is empty"
  }
}

# A view that reads with warnings (a port not found, a table dropped) is not
# usable, so every warning of a read stops the check.
proc read_strict {name command} {
  set log [file join $::out_dir read_${::step}_$::corner.log]
  log_begin $log
  set failed [catch {uplevel #0 $command} message]
  log_end
  if {$failed} {
    fail "$name did not read: $message"
  }
  set handle [open $log]
  set text [read $handle]
  close $handle
  set warnings [regexp -all -inline -line {^(?:Warning|\[WARNING|\[ERROR).*$} $text]
  if {[llength $warnings] > 0} {
    fail "$name raised [llength $warnings] warnings, first: [lindex $warnings 0]"
  }
}

if {$corner ni {slow typical fast}} {
  fail "no corner $corner"
}
if {$step ni {block top}} {
  fail "no step $step"
}
file mkdir $out_dir

# report parsing

# A report_checks text as one dict a path. Exception marks a path that a
# set_max_delay or set_min_delay times instead of its clocks.
proc parse_paths {text} {
  set paths {}
  foreach chunk [lrange [split [string map {Startpoint: \x01} $text] \x01] 1 end] {
    if {![regexp {^\s*(\S+)\s*\(([^)]*)\)} $chunk -> start start_text] ||
        ![regexp {Endpoint:\s*(\S+)\s*\(([^)]*)\)} $chunk -> end end_text]} {
      fail "unparsed path: [string range $chunk 0 200]"
    }
    set launch ""
    set capture ""
    regexp {clocked by (\S+)$} $start_text -> launch
    if {![regexp {clocked by (\S+)$} $end_text -> capture]} {
      regexp {clock (\S+)$} $end_text -> capture
    }
    set path [dict create start $start end $end launch $launch capture $capture exception 0 \
      launch_edge 0.0 launch_latency 0.0 capture_latency 0.0 port_arrival "" arrival "" margin "" slack ""]
    set section data
    foreach line [split $chunk \n] {
      if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[v^]?\s*(\S.*)$} $line -> delay time what]} {
      } elseif {[regexp {^\s*(-?[0-9.]+)\s+[v^]?\s*(\S.*)$} $line -> time what]} {
        set delay ""
      } else {
        continue
      }
      switch -regexp -- $what {
        {^data arrival time} {
          if {$section eq "data"} {
            dict set path arrival $time
            set section required
          }
        }
        {^data required time} {
          set section summary
        }
        {^slack} {
          dict set path slack $time
        }
        {^clock \S+ \((rise|fall) edge\)} {
          if {$section eq "data"} {
            dict set path launch_edge $time
          }
        }
        {^clock network delay} {
          if {$section eq "data"} {
            dict set path launch_latency $delay
          } elseif {$section eq "required"} {
            dict set path capture_latency $delay
          }
        }
        {^library (setup|hold|recovery|removal) time} {
          dict set path margin $delay
        }
        {^(max|min)_delay} {
          dict set path exception 1
        }
        { \(in\)$} {
          if {$section eq "data"} {
            dict set path port_arrival $time
          }
        }
      }
    }
    if {[dict get $path arrival] eq "" || [dict get $path slack] eq ""} {
      fail "unparsed path from $start to $end"
    }
    lappend paths $path
  }
  return $paths
}

# One figure of a port against one clock, from the worst path of each path
# group, counted from the clock at the block's clock pin as a Liberty arc is.
# In the block that pin is the port, so the clock network delay belongs to the
# figure. In the top it is only where the timer puts the copy's clock pin, so
# it is taken out. A clocked path wins over one that a set_max_delay governs.
proc measure {check port clock} {
  set port_object [get_ports $port]
  set clock_object [get_clocks $clock]
  switch $check {
    setup { set range [list -from $port_object -to $clock_object -path_delay max] }
    hold  { set range [list -from $port_object -to $clock_object -path_delay min] }
    late  { set range [list -from $clock_object -to $port_object -path_delay max] }
    early { set range [list -from $clock_object -to $port_object -path_delay min] }
  }
  with_output_to_variable text {report_checks {*}$range -group_path_count 1 -digits 3}
  if {[string trim $text] eq ""} {
    fail "the $check report of $port against $clock is empty"
  }
  if {[string match "*No paths found*" $text]} {
    return {}
  }
  set best {}
  foreach path [parse_paths $text] {
    set capture_latency [expr {$::step eq "block" ? [dict get $path capture_latency] : 0.0}]
    set launch_latency [expr {$::step eq "block" ? 0.0 : [dict get $path launch_latency]}]
    switch $check {
      setup - hold {
        if {[dict get $path capture] ne $clock || [dict get $path margin] eq ""} continue
        if {[dict get $path port_arrival] eq ""} {
          fail "no arrival at $port in its $check report"
        }
        set data_delay [expr {[dict get $path arrival] - [dict get $path port_arrival]}]
        if {$check eq "setup"} {
          set value [expr {$data_delay - $capture_latency - [dict get $path margin]}]
        } else {
          set value [expr {$capture_latency - $data_delay + [dict get $path margin]}]
        }
      }
      late - early {
        if {[dict get $path launch] ne $clock} continue
        set value [expr {[dict get $path arrival] - [dict get $path launch_edge] - $launch_latency}]
      }
    }
    set clocked [expr {[dict get $path launch] eq [dict get $path capture] && ![dict get $path exception]}]
    set candidate [list $value [expr {$clocked ? "clocked" : "exception"}]]
    if {$best eq "" || [better $check $candidate $best]} {
      set best $candidate
    }
  }
  return $best
}

proc better {check candidate best} {
  lassign $candidate value kind
  lassign $best best_value best_kind
  if {$kind ne $best_kind} {
    return [expr {$kind eq "clocked"}]
  }
  if {$check eq "early"} {
    return [expr {$value < $best_value}]
  }
  return [expr {$value > $best_value}]
}

proc worst_slack {ports side direction} {
  set worst ""
  if {[llength $ports] == 0} {
    return $worst
  }
  foreach path [find_timing_paths -$direction $ports -path_delay $side -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# the block's own timing

if {$step eq "block"} {
  set libs [dict get [list slow $slow_libs typical $typical_libs fast $fast_libs] $corner]
  # An ECO's views were timed with the updated kit's Liberty, and so is its
  # own timing.
  if {[info exists ::env(VIEWS_KIT)] && $::env(VIEWS_KIT) ne ""} {
    set kit_libs [file join $::env(VIEWS_KIT) lib]
    if {![file isdirectory $kit_libs]} {
      fail "$kit_libs is missing"
    }
    set libs [lmap lib $libs {
      set copy [file join $kit_libs [file tail $lib]]
      expr {[file exists $copy] ? $copy : $lib}
    }]
  }
  set spef [file join $view_dir edec_$corner.spef]
  foreach file [concat $tech_lef $cell_lefs $macro_lefs $libs [list $database $views_sdc $spef]] {
    require_file $file
  }

  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  foreach lib $libs {
    read_liberty $lib
  }
  read_db $database
  read_strict $views_sdc [list read_sdc $views_sdc]
  read_strict $spef [list read_spef $spef]

  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set clocks [lmap clock [all_clocks] { get_name $clock }]

  set inputs {}
  set outputs {}
  set lines {}
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in $clock_ports} {
      lappend lines [list port $name clock]
    } else {
      lappend lines [list port $name input]
      lappend inputs $port
    }
  }
  foreach port [all_outputs] {
    lappend lines [list port [get_full_name $port] output]
    lappend outputs $port
  }
  set paths_file [file join $out_dir own_paths_$corner.rpt]
  file delete $paths_file
  foreach side {max min} {
    lappend lines [list slack inputs $side [worst_slack $inputs $side from]]
    lappend lines [list slack outputs $side [worst_slack $outputs $side to]]
    report_checks -from $inputs -path_delay $side -digits 3 >> $paths_file
    report_checks -to $outputs -path_delay $side -digits 3 >> $paths_file
  }

  # The Liberty arc is the largest requirement over a port's registers. The
  # worst path by slack only finds it once clock reconvergence pessimism is
  # off, since the credit differs from register to register.
  set ::sta_crpr_enabled 0
  foreach {ports checks} [list $inputs {setup hold} $outputs {late early}] {
    foreach port $ports {
      set name [get_full_name $port]
      foreach clock $clocks {
        foreach check $checks {
          set result [measure $check $name $clock]
          if {$result ne ""} {
            lappend lines [list $check $name $clock [format %.3f [lindex $result 0]] [lindex $result 1]]
          }
        }
      }
    }
  }

  set handle [open $own_file w]
  puts $handle [join $lines \n]
  close $handle
  puts "Own timing of $database at $corner: [llength $lines] lines in $own_file"
  exit 0
}

# the top

set view_lef [file join $view_dir edec.lef]
set view_lib [file join $view_dir edec_$corner.lib]
foreach file [concat $tech_lef $cell_lefs [list $view_lef $view_lib $views_sdc $own_file]] {
  require_file $file
}

set own_ports {}
set own {}
set own_slacks {}
set handle [open $own_file]
foreach line [split [read $handle] \n] {
  if {$line eq ""} continue
  switch [lindex $line 0] {
    port { dict set own_ports [lindex $line 1] [lindex $line 2] }
    setup - hold - late - early { dict set own [lrange $line 0 2] [lrange $line 3 4] }
    slack { dict set own_slacks [lrange $line 1 2] [lindex $line 3] }
    default { fail "unparsed line in $own_file: $line" }
  }
}
close $handle
if {[dict size $own] == 0 || [dict size $own_ports] == 0} {
  fail "$own_file holds no port timing"
}

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_strict $view_lef [list read_lef $view_lef]
read_strict $view_lib [list read_liberty $view_lib]

set master [[ord::get_db] findMaster edec]
if {$master eq "NULL"} {
  fail "$view_lef has no edec"
}
if {[get_lib_cells -quiet edec_$corner/edec] eq ""} {
  fail "$view_lib has no cell edec in library edec_$corner"
}

# The LEF, the Liberty and the block must have the same ports.
set lef_ports {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  dict set lef_ports [$mterm getName] [string tolower [$mterm getIoType]]
}
set lib_ports [lmap pin [get_lib_pins edec_$corner/edec/*] { get_full_name $pin }]
dict for {name direction} $own_ports {
  if {![dict exists $lef_ports $name]} {
    fail "$view_lef lacks the port $name"
  }
  if {[dict get $lef_ports $name] ne [string map {clock input} $direction]} {
    fail "$view_lef has $name as [dict get $lef_ports $name], the block as $direction"
  }
  if {$name ni $lib_ports} {
    fail "$view_lib lacks the port $name"
  }
}
if {[dict size $lef_ports] != [dict size $own_ports] || [llength $lib_ports] != [dict size $own_ports]} {
  fail "the block has [dict size $own_ports] ports, the LEF [dict size $lef_ports], the Liberty [llength $lib_ports]"
}

# top netlist, two copies with shared clocks and the other ports once a copy
set clock_ports [dict keys [dict filter $own_ports value clock]]
set copies {a b}
set directions {}
set bits {}
dict for {name direction} $lef_ports {
  set base $name
  set index ""
  regexp {^(.*)\[([0-9]+)\]$} $name -> base index
  dict set directions $base $direction
  dict lappend bits $base $index
}
set top_ports {}
set declarations {}
set connections {}
dict for {base direction} $directions {
  set indices [dict get $bits $base]
  set range ""
  if {[lindex $indices 0] ne ""} {
    set width [llength $indices]
    if {[lindex [lsort -integer $indices] end] != $width - 1} {
      fail "the bus $base has bits [lsort -integer $indices]"
    }
    set range "\[[expr {$width - 1}]:0\] "
  }
  if {$base in $clock_ports} {
    lappend top_ports $base
    lappend declarations "  $direction $range$base;"
    foreach copy $copies {
      dict lappend connections $copy ".$base\($base\)"
    }
    continue
  }
  foreach copy $copies {
    lappend top_ports ${copy}_$base
    lappend declarations "  $direction $range${copy}_$base;"
    dict lappend connections $copy ".$base\(${copy}_$base\)"
  }
}
set top_file [file join $out_dir edec_pair_$corner.v]
set handle [open $top_file w]
puts $handle "module edec_pair ([join $top_ports {, }]);"
puts $handle [join $declarations \n]
foreach copy $copies {
  puts $handle "  edec edec_$copy ([join [dict get $connections $copy] {, }]);"
}
puts $handle "endmodule"
close $handle

read_verilog $top_file
link_design edec_pair

# top constraints
#
# The hand-off SDC is applied to both copies' ports. Its port delays count
# from a reference register inside the block, which the top cannot name. The
# top's clocks stay ideal instead, and the timer puts each copy's clock pin
# early by the Liberty's clock tree path, so that the block's registers see
# about the top's edge. The global derates stay, because the Liberty's
# clock-to-output arcs carry none. Derates of the block's memories are dropped.
proc copy_ports {statement} {
  global copies
  set result ""
  while {[regexp -indices {\[get_ports \{([^\}]*)\}\]} $statement whole names]} {
    set listed {}
    foreach name [string range $statement {*}$names] {
      if {[llength [get_ports -quiet [lindex $copies 0]_$name]] > 0} {
        foreach copy $copies {
          lappend listed ${copy}_$name
        }
      } else {
        lappend listed $name
      }
    }
    append result [string range $statement 0 [lindex $whole 0]-1] "\[get_ports {$listed}\]"
    set statement [string range $statement [lindex $whole 1]+1 end]
  }
  return $result$statement
}

set handle [open $views_sdc]
set sdc_text [string map [list "\\\n" " "] [read $handle]]
close $handle
set statements {}
foreach line [split $sdc_text \n] {
  if {![regexp {^\s*([^#\s]\S*)} $line -> command]} continue
  switch $command {
    current_design - set_propagated_clock {}
    create_clock - set_clock_uncertainty {
      lappend statements $line
    }
    set_timing_derate {
      if {![string match {*\[get_*} $line]} {
        lappend statements $line
      }
    }
    set_input_delay - set_output_delay - set_load - set_driving_cell - set_input_transition -
    set_max_delay - set_min_delay - set_false_path - set_multicycle_path {
      regsub {\s-reference_pin \[get_pins \{[^\}]*\}\]} $line "" line
      if {[regexp {get_pins|get_cells|get_nets} $line]} {
        fail "$views_sdc names an object inside the block: $line"
      }
      lappend statements [copy_ports $line]
    }
    default {
      fail "unexpected statement in $views_sdc: $line"
    }
  }
}
set top_sdc [file join $out_dir edec_pair_$corner.sdc]
set handle [open $top_sdc w]
puts $handle [join $statements \n]
close $handle
read_strict $top_sdc [list read_sdc $top_sdc]

# Liberty against the block, port by port

proc group_name {port} {
  regsub {\[[0-9]+\]$} $port {[*]} port
  regsub {^tok[0-9]_} $port {tok*_} port
  return $port
}

set problems {}
set rows {}
dict for {key own_result} $own {
  lassign $key check port clock
  lassign $own_result own_value kind
  set values {}
  foreach copy $copies {
    set result [measure $check ${copy}_$port $clock]
    if {$result eq ""} {
      lappend problems "no $check arc of $port against $clock in copy $copy"
      continue
    }
    lappend values [lindex $result 0]
  }
  if {[llength $values] != [llength $copies]} continue
  if {abs([lindex $values 0] - [lindex $values 1]) > 0.001} {
    lappend problems "the copies differ in $check at $port: $values"
  }
  set lib_value [lindex $values 0]
  dict lappend rows [list $check [group_name $port] $clock $kind] \
    [list $port $lib_value $own_value [expr {$lib_value - $own_value}]]
}

set lines {}
lappend lines "Views in $view_dir against [file tail $database] at $corner (ps)"
lappend lines [format "%-6s %-14s %-9s %-9s %5s %9s %9s %7s %7s  %s" \
  check "port group" clock kind ports Liberty own diff "max |d|" "at port"]
foreach check {setup hold late early} {
  foreach key [lsort [dict keys $rows "$check *"]] {
    set ports [dict get $rows $key]
    set index [expr {$check eq "early" ? 0 : "end"}]
    set lib_worst [lindex [lsort -real [lmap row $ports { lindex $row 1 }]] $index]
    set own_worst [lindex [lsort -real [lmap row $ports { lindex $row 2 }]] $index]
    set widest [lindex [lsort -real -decreasing -index 1 \
      [lmap row $ports { list [lindex $row 0] [expr {abs([lindex $row 3])}] }]] 0]
    lappend lines [format "%-6s %-14s %-9s %-9s %5d %9.1f %9.1f %+7.1f %7.1f  %s" \
      {*}$key [llength $ports] $lib_worst $own_worst [expr {$lib_worst - $own_worst}] \
      [lindex $widest 1] [lindex $widest 0]]
  }
}

# worst slack at the top's ports, per copy, beside the block's own
proc slack_text {slack} {
  return [expr {$slack eq "" ? "none" : [format %.1f $slack]}]
}

lappend lines ""
lappend lines [format "%-8s %13s %13s %13s %13s" slack "input setup" "input hold" "output setup" "output hold"]
foreach copy $copies {
  set inputs [get_ports -quiet -filter "direction == input" ${copy}_*]
  set outputs [get_ports -quiet -filter "direction == output" ${copy}_*]
  set figures {}
  foreach ports [list $inputs $inputs $outputs $outputs] side {max min max min} direction {from from to to} {
    set slack [worst_slack $ports $side $direction]
    if {$slack eq ""} {
      lappend problems "copy $copy has no $side path $direction its ports"
    }
    lappend figures [slack_text $slack]
  }
  lappend lines [format "%-8s %13s %13s %13s %13s" "copy $copy" {*}$figures]
}
set inputs [get_ports -filter "direction == input" a_*]
set outputs [get_ports -filter "direction == output" a_*]
set paths_file [file join $out_dir top_paths_$corner.rpt]
file delete $paths_file
foreach side {max min} {
  report_checks -from $inputs -path_delay $side -digits 3 >> $paths_file
  report_checks -to $outputs -path_delay $side -digits 3 >> $paths_file
}
set figures [lmap key {{inputs max} {inputs min} {outputs max} {outputs min}} {
  slack_text [dict get $own_slacks $key]
}]
lappend lines [format "%-8s %13s %13s %13s %13s" block {*}$figures]

set table_file [file join $out_dir views_$corner.txt]
set handle [open $table_file w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]

if {[llength $problems] > 0} {
  foreach problem $problems {
    puts "  $problem"
  }
  fail "[llength $problems] problems in the views"
}
puts "VIEWS CHECK PASSED at $corner"
