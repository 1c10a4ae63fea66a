# Top constraints with a tightened lane output budget

# Read the mode's constraints as flat timing does
source constraints/mstb.sdc

# Leave dn0_valid 10 ps of the link cycle outside the chip, so that its
# setup check fails on any layout. The reference pin is the one the budgets
# above count from, so the entry replaces their 400 ps
set_output_delay {*}[at_mean_arrival link_clk] -max 990 -add_delay [get_ports dn0_valid]
