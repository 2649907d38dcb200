# edec revision C at the 900 MHz grade, functional mode (ps, fF)

# Only the core period changes. The scan port budgets, the reset bound and
# the crossing bound follow it; the bitstream and token budgets and fab_clk
# stay as they are.
set core_period 1111
source constraints/edec_budgets.sdc

source constraints/edec_clocks.sdc
source constraints/edec_rev_c_memories.sdc

# Functional mode holds the scan enable low.
set_case_analysis 0 [get_ports scan_en]

source constraints/edec_ports.sdc
