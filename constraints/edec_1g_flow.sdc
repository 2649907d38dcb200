# edec 1 GHz grade, implementation constraints (ps, fF)

# Functional clocks with the scan enable left free. An ICG whose SE is held
# high passes no clock edge in the timer, so holding scan_en would leave the
# gated registers untimed, and shift paths would get no hold repair.
set core_period 1000
source constraints/edec_budgets.sdc

source constraints/edec_clocks.sdc
source constraints/edec_ports.sdc
