r01: first synthesis of both levels
===================================

Both levels were synthesized at the slow corner (0.63 V, 100 C) with LVT, RVT and SLVT cells offered and the 941 ps clock in the constraints, from the RTL at commit fd0051f (``make synth-dxb_slice``, ``make synth-dxb``). The slice was also synthesized with its LANES parameter edited to 1 in a scratch copy.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Cells
     - Registers
     - SLVT share
     - Estimate
   * - dxb_slice, LANES = 1
     - 11,839
     - not recorded
     - 11.1%
     - 26,000
   * - dxb_slice, LANES = 2
     - 20,128
     - 4,002
     - 14.9%
     - 26,000
   * - dxb, own logic (slices as blocks)
     - 6,560
     - 2,130
     - 0.2%
     - 14,000

The synthesis log reads::

   [FLOW-040] 20128 cells, 4002 of them registers, area 3480.9; the clock of 941 ps is met with 6 ps to spare
   [FLOW-040] 6560 cells, 2130 of them registers, area 21897.2; the clock of 941 ps is met with 7 ps to spare

Cell counts include the macros, and the top's area includes the four slice blocks.

Decision
--------

LANES = 2 comes nearest the slice estimate of 26,000 cells, and it doubles the throughput to 56 route-samples per composite sample. LANES was set to 2 in the RTL. The top's own logic is less than half its estimate: its datapath is narrow and its storage is in the eight delay memories, so the planned size was corrected rather than the design changed. Both levels stay far below the locked ceilings (52,000 and 28,000 cells).

The slice's latest path runs through the first stage of the gain multiplier (``gain_i`` to ``u_gain.ii_low``), and the top's through the delay read address. Both have under 10 ps of margin by the synthesis estimate, so placement was the next judge.
