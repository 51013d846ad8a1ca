# PORT REFERENCE
# Flat timing of the whole block, the threshold stages and the hand-off
# constraints count the top's port budgets from this one register's clock
# pin, in every mode (in shift it takes scan_clk through the clock mux). A
# session sets it before it reads a mode's constraints; sign-off's own
# sessions leave it unset and count from the register nearest the mean
# arrival of the top's registers.
#
# Rule (as grade 2's): the top's register nearest the mean clock arrival of
# the top's own registers at SS in func, on the layout after the spares
# (spare_final, with its extraction), recorded here by name and kept
# (make lr-port-reference prints the pick). It looks at no slack and does
# not move with later arrival changes; each flat record gives its arrival
# against the mean. Picked in run r39: 531.61 ps, +0.00 ps from the mean of
# the top's 2,601 registers.
set port_reference_pin {u_rounding.g_pair[6].pair[50]$_DFF_P_/CLK}
