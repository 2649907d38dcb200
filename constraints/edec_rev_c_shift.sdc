# edec revision C, scan shift mode (ps, fF)

set core_period 10000
set fab_period 10000
set bitstream_delay [expr {0.4 * $fab_period}]
set token_delay [expr {0.4 * $core_period}]
set core_scan_delay [expr {0.4 * $core_period}]
set fab_scan_delay [expr {0.4 * $fab_period}]
set core_reset_delay [expr {0.4 * $core_period}]
set fab_reset_delay [expr {0.4 * $fab_period}]

source constraints/edec_clocks.sdc
source constraints/edec_rev_c_memories.sdc

# Shift mode holds the scan enable high.
set_case_analysis 1 [get_ports scan_en]

source constraints/edec_ports.sdc
