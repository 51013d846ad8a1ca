# A register that the top does not have
set port_reference_pin {u_delay.wave_copy[15]$_DFF_P_/CLK}
