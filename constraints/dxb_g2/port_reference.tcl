# PORT REFERENCE
# Flat timing of the whole block and the hand-off constraints count the
# top's port budgets from this one register's clock pin, in every mode (in
# shift it takes scan_clk through the clock mux). A session sets it before it
# reads a mode's constraints; sign-off's own sessions leave it unset and
# count from the register nearest the mean arrival of the top's registers,
# which the candidates share to within hundredths of a ps.
#
# Rule: the top's register nearest the mean clock arrival of the top's own
# registers at SS in func, on the grade's layout at its freeze (run r33,
# spare_final, the clock tree as sign-off reads it), recorded here by name
# and kept. It looks at no slack and does not move with later arrival
# changes; each flat record gives its arrival against the mean.
set port_reference_pin {u_delay.wave[15]$_DFF_P_/CLK}
