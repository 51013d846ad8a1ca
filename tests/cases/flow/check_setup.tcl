source flow/common/procs.tcl

# A saved check text is judged alone, without a design.
if {[info exists ::env(TEXT)]} {
  set stream [open $::env(TEXT)]
  set text [read $stream]
  close $stream
  judge_setup_text $text
  exit
}

set platform $::env(FLOW_HOME)/platforms/asap7
read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
read_verilog $::env(NETLIST)
link_design dxb_case
read_constraints tests/cases/flow/case.sdc
check_constrained
