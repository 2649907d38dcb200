# Port budgets and exceptions shared by every mode (ps)

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fab_outside [at_mean_arrival fab_clk]

# bitstream, north edge
set_input_delay {*}$fab_outside -max $bitstream_delay [get_ports {bs_valid bs_data[*]}]
set_input_delay {*}$fab_outside -min 0 [get_ports {bs_valid bs_data[*]}]
set_output_delay {*}$fab_outside -max $bitstream_delay [get_ports {bs_ready bs_room[*]}]
set_output_delay {*}$fab_outside -min 0 [get_ports {bs_ready bs_room[*]}]

# token streams, south edge
set token_inputs [get_ports {tok0_credit tok1_credit tok2_credit tok3_credit}]
set token_outputs [get_ports {tok*_valid tok*_value[*] tok*_ctx[*]}]
set_input_delay {*}$core_outside -max $token_delay $token_inputs
set_input_delay {*}$core_outside -min 0 $token_inputs
set_output_delay {*}$core_outside -max $token_delay $token_outputs
set_output_delay {*}$core_outside -min 0 $token_outputs

# scan chains 0 to 14 on core_clk, chain 15 on fab_clk
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_outside -max $core_scan_delay $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max $core_scan_delay $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$fab_outside -max $fab_scan_delay [get_ports {scan_in[15]}]
set_input_delay {*}$fab_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$fab_outside -max $fab_scan_delay [get_ports {scan_out[15]}]
set_output_delay {*}$fab_outside -min 0 [get_ports {scan_out[15]}]

# The scan enable reaches flops of both clocks, so it is timed against each.
set_input_delay {*}$core_outside -max $core_scan_delay [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
set_input_delay {*}$fab_outside -max $fab_scan_delay -add_delay [get_ports scan_en]
set_input_delay {*}$fab_outside -min 0 -add_delay [get_ports scan_en]

# resets
set_input_delay {*}$core_outside -max $core_reset_delay [get_ports core_rst_n]
set_input_delay {*}$core_outside -min 0 [get_ports core_rst_n]
set_input_delay {*}$fab_outside -max $fab_reset_delay [get_ports fab_rst_n]
set_input_delay {*}$fab_outside -min 0 [get_ports fab_rst_n]

# Both resets are asserted asynchronously. The assertion resets the registers
# of its own domain and gates that domain's ports, the token outputs, whose
# receiver shares the core reset, and for the fabric reset the bitstream
# outputs, since the DMA is reset with the fabric. The core reset reaches the
# fabric domain only through a synchronizer and a register (on the levels
# without revision C's port mends it also gates the bitstream outputs at once).
# The release reaches only the synchronizers. So these paths are bounded by one
# core period and have no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {core_rst_n fab_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n fab_rst_n}]

# The bitstream crossing passes Gray pointers through synchronizers and reads
# its word registers only once they have settled, so every path between the two
# clocks is bounded by one core period and has no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks core_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fab_clk]
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]
