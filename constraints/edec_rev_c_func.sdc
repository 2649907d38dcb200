# edec revision C, functional mode (ps, fF)

set core_period 1000
source constraints/edec_budgets.sdc

source constraints/edec_clocks.sdc
source constraints/edec_rev_c_memories.sdc

# Functional mode holds the scan enable low.
set_case_analysis 0 [get_ports scan_en]

source constraints/edec_ports.sdc
