# edec timing view and parasitics of one corner

source flow/common.tcl

set corner $::env(VIEW_CORNER)
set libs [dict get [list slow $slow_libs typical $typical_libs fast $fast_libs] $corner]
set view_dir [file join $build_dir views]

# An ECO's views are timed with the updated kit's Liberty and extraction rules.
set update_rc_script ""
if {[info exists ::env(KIT_UPDATE_DIR)]} {
  set kit_update_dir $::env(KIT_UPDATE_DIR)
  set libs [lmap lib $libs {
    set copy [file join $kit_update_dir lib [file tail $lib]]
    expr {[file exists $copy] ? $copy : $lib}
  }]
  set rc_rules [file join $kit_update_dir rcx_patterns.rules]
  set update_rc_script [file join $kit_update_dir setRC.tcl]
  foreach file [list $rc_rules $update_rc_script] {
    if {![file exists $file]} {
      stop_flow "$file is missing"
    }
  }
}

# One corner a session, because with several corners loaded the fast view
# gets the slow corner's clock-to-output, which hides hold misses at the top.
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $libs {
  read_liberty $lib
}
read_db [file join $build_dir final.odb]
set_layer_settings
if {$update_rc_script ne ""} {
  source $update_rc_script
}
set ::clock_tree_built 1
read_constraints [file join $view_dir edec.sdc]
set_propagated_clock [all_clocks]

set spef [file join $view_dir edec_$corner.spef]
extract_parasitics -ext_model_file $rc_rules
write_spef $spef
read_spef $spef

report_slack_by_clock
write_timing_model -library_name edec_$corner [file join $view_dir edec_$corner.lib]
