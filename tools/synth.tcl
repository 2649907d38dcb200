# edec synthesis

source flow/settings.tcl
set out_dir $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

read_liberty -dont_use $synth_dont_use_cells {*}$synth_libs
read_lef $tech_lef {*}$cell_lefs {*}$macro_lefs
read_rtl -top edec {*}$::env(RTL_FILES)

# registers as in the RTL
set_reset_inputs {core_rst_n fab_rst_n}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Units keep their borders, so that cells carry their unit's name. The
# synchronizer is the only module kept below them, which tells its flops apart
# in the flat netlist and keeps them out of the scan chains.
set kept_modules {edec_packet edec_table edec_lane edec_output edec_sync}
if {$synth_border_constants} {
  # Without -in_place a unit may lose ports, so its constant inputs and
  # outputs are folded into the logic on either side.
  set_keep_hierarchy {*}$kept_modules
  set_tie_cells -per_port
} else {
  set_keep_hierarchy -in_place {*}$kept_modules
}

read_sdc -read_dir /opt/signoff [expr {$synth_sdc ne "" ? $synth_sdc : $flow_sdc}]

# Lanes 1 to 3 read no scratch data, and their unread output would take the
# read select flop with it, which set_keep_registers keeps in place.
if {$synth_border_constants} {
  set_dont_touch [get_cells u_lane*/u_copy.read_select*]
}

# Enables of 16 bits and more get a clock gate; the scan swap ties SE to scan_en.
set_clock_gating -cells ICGx2_ASAP7_75t_L -min_bits 16

synthesize -stages $out_dir/synth_stages
write_hints $out_dir/synth_hints
report_results > $out_dir/synth_results.txt
report_cell_usage > $out_dir/synth_cells.txt
report_estimate > $out_dir/synth_estimate.txt
write_netlist -flat -paths $out_dir/synth.v
write_register_record -flat $out_dir/synth_registers.tsv

# Synchronizer flops are those whose kept module lies below a unit. A source
# name holds a slash at each kept border (u_packet/u_reset.u_core_req_sync/stage1).
set record [open $out_dir/synth_registers.tsv]
set list [open $out_dir/synchronizers.txt w]
gets $record
while {[gets $record line] >= 0} {
  lassign [split $line \t] source fate instance
  if {$fate ne "kept" || ![regexp {/.*/} $source]} continue
  if {![regexp {/stage[12](\[[0-9]+\])?$} $source]} {
    error "$source is kept below a unit but is no synchronizer stage"
  }
  puts $list $instance
}
close $record
close $list
