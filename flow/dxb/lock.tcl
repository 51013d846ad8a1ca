# CONFIGURATION LOCK
set metal_patch_list flow/dxb/lock_patch.txt

# The lock register and the decision registers whose terms the patch
# changed
set metal_report_pins {
  spare_07_flop0/D spare_07_flop0/SI spare_07_gate0/ENA
  u_decoder.record_accepted$_DFF_P_/D u_decoder.route_write$_DFF_P_/D
  u_decoder.record_delay_write$_DFF_P_/D u_decoder.swap_request$_DFF_P_/D
  u_decoder.record_reason[1]$_DFF_P_/D u_decoder.record_reason[2]$_DFF_P_/D
  u_rounding.g_pair[0].pair[14]$_DFF_P_/SI
}

# Registers that the patch made
set metal_registers {spare_07_flop0}
