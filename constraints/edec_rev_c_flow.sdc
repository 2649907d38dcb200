# edec revision C, implementation constraints (ps, fF)

# The 1 GHz grade's implementation constraints with the memories derated as
# revision C's sign-off times them. The scan enable is left free, as in the
# 1 GHz grade's own file.
set core_period 1000
source constraints/edec_budgets.sdc

source constraints/edec_clocks.sdc
source constraints/edec_rev_c_memories.sdc
source constraints/edec_ports.sdc
