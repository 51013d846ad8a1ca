[frozen]
start = "start.def"
keep = ["placement"]
reason = "a list that lacks one of the three removed cells"
# BEGIN removed cells, written by scripts/eco/frozen_except.py
except = [
  # 1 cells: release 1.0 input logic of the decoder's outcome, in which opcode 4 was reserved; the new netlist's logic replaces it
  "_00001_",
  # 1 cells: release 1.0 input logic of the port register, which had no mute and zero in status bytes 6 and 7; the new netlist's logic replaces it
  "_00002_",
]
# END removed cells
