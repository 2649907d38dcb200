# edec functional mode (ps, fF)

set core_period 1111
source constraints/edec_budgets.sdc

source constraints/edec_clocks.sdc

# Functional mode holds the scan enable low.
set_case_analysis 0 [get_ports scan_en]

source constraints/edec_ports.sdc
