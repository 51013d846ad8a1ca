# RELEASE 1.1 PATCH

# Released registers whose input logic the remote mute changes: the
# decoder's outcome, whose reserved opcodes now start at 5, and the port
# register, which zeroes muted halves and carries the mask in status bytes 6
# and 7. Registers that the new netlist adds are found without a list.
set patch_registers_changed {
  u_decoder.record_accepted*
  u_decoder.record_reason*
  u_egress.m_axis_cmp_tdata*
}

# Each new clock gate has the enable of a released gate beside it, and
# takes that gate's leaf and size.
set patch_gate_siblings [dict create \
  {u_egress.u_mask_gate.u_icg} {u_egress.u_status_gate.u_icg} \
  {u_egress.u_mute_gate.u_icg} {u_egress.u_status_gate.u_icg}]
for {set entry 0} {$entry < 4} {incr entry} {
  dict set patch_gate_siblings "u_frame_queue.g_entry\\\[$entry\\\].u_mute_gate.u_icg" \
    "u_frame_queue.g_entry\\\[$entry\\\].u_gate.u_icg"
}

set patch_lefs [concat \
  [lmap vt {R L SL} {expr {"$platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef"}}] $block_lefs]
