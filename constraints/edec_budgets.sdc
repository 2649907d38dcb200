# Functional budgets from the core period that the mode's file sets (ps)

set fab_period 1250
set bitstream_delay 560
set token_delay 390
set core_scan_delay [expr {0.4 * $core_period}]
set fab_scan_delay [expr {0.4 * $fab_period}]
set core_reset_delay 0
set fab_reset_delay 0
