r11: whole-block IR drop and sign-off on the r10 layouts
=======================================================

This run built the layouts of r10 through ``make signoff`` with two new own checks, the whole block's static IR drop (``make own-ir-block``) and the clock transition (``make own-clock-slew``), and then ran sign-off on both levels again with ``--record`` at commit de0d1e7, followed by the own checks, the layout checks and the SLVT share on the same layouts.

Whole-block IR drop
-------------------

The whole block is analysed flat, as the specification now states (Blenheim-DXB specification, Power grid and IR drop). One layout holds the top and its four slice copies, 103,862 standard cells and 36 memories, with slices 2 and 3 mirrored. Every cell draws its power from the virus window of the top's testbench on both final netlists, 108.8 mW at TT with the memories' estimate, solved at 1.25 times that power. These lines are from ``make own-ir-block`` at commit e5b424b on the r11 layouts, after the fault below was mended::

   figure                               cells worst_pct limit_pct  where
   VDD every cell and memory           103898     1.537      3.00  u_delay_u_mem5_u_ram_clock3592 at (174.2, 116.9)
   VDD clock cells of the top             185     1.537      2.00  u_delay_u_mem5_u_ram_clock3592 (buffer) at (174.2, 116.9)
   VDD clock cells of the slice           828     1.196      2.00  u_slice0/u_accum_u_bank2_u_ram_clock1398 (buffer) at (119.6, 189.3)
   VDD clock cells by missing bumps       105     0.907      2.00  u_slice0/clkbuf_3_8__f_clk (buffer) at (125.3, 145.0)
   VSS every cell and memory           103898     1.163      3.00  u_slice2/u_accum_u_bank2_u_ram_clock1398 at (119.6, 2.7)
   VSS clock cells of the top             185     1.131      2.00  u_delay_u_mem5_u_ram_clock3592 (buffer) at (174.2, 117.2)
   VSS clock cells of the slice           828     1.163      2.00  u_slice2/u_accum_u_bank2_u_ram_clock1398 (buffer) at (119.6, 2.7)
   VSS clock cells by missing bumps       102     0.879      2.00  u_slice2/clkbuf_3_8__f_clk (buffer) at (125.3, 47.5)
   block IR: every figure within its limit

In the run itself the power session read parasitics for slice 0 alone. It found the slice copies by their master's name, and after a hierarchical link each copy is a module of its own, so only the first matched. The other three copies were timed without their wires, and the block drew 104.8 mW, with 1.526% on VDD and 1.133% on VSS at worst. The session now finds the copies in the top's netlist and stops unless every loaded driver has parasitics, as the flat timing check already did.

The worst cells sit beside memories, whose estimated power is drawn at their pins: the top's clock buffer for delay memory 5 in the band, and each slice's buffer for bank 2 on the slice's memory edge. Drop maps of both rails are in ``runs/pictures/ir_VDD.png`` and ``runs/pictures/ir_VSS.png``, written by ``make own-ir-block``. Their colour runs from blue at no drop to red at the 3% limit, and black squares mark the bumps.

The check was seen to fail once on a bad input (``make own-test-ir-block``): with the M6 to M7 vias over slice 0 left out, slice 0's 23,007 cells and 7 memories are cut off from the bumps, and the analysis stops with ``block IR VDD: FAIL: PSM-0069``.

Against the per-level analyses
------------------------------

For the clock cells within 25 um of the four missing bumps, we added the slice's own drop to the top's drop at the nearest point of sign-off's top analysis, as the clock-cell check did until this run. This was a one-off calculation from the two sign-off runs' voltage files, scaled to 1.25 times the virus power:

.. list-table::
   :header-rows: 1

   * - Rail
     - Clock cells
     - Per-level sum (%)
     - Flat analysis (%)
     - Limit (%)
   * - VDD
     - 105
     - 1.475
     - 0.907
     - 2.0
   * - VSS
     - 102
     - 1.651
     - 0.879
     - 2.0

Sign-off's top analysis draws each slice copy's whole power at the middle of its supply pins, so its reading there is high rather than low. The flat analysis found more margin beside the missing bumps than the per-level one, so the grid was not changed.

Failures on the way
-------------------

- Sign-off's design check failed on both levels: ``2 places where the bench writes a file: tb/dxb_tb.sv:1295 $dumpfile, tb/dxb_tb.sv:1296 $dumpvars``. The dump had been added to the bench's virus run. It moved to a second root module, ``scripts/own/virus_dump.sv``, that only the own activity run compiles, and the bench is back as it was.
- The clock-cell check failed on the top's share over the slices, 1.204% on VSS against 1.2%. That figure was sign-off's top drop at the single point where it draws each slice copy's power. The check now takes both levels' drop at each slice clock cell from the flat analysis and the top's share as what that adds to the slice's own drop (0.782% on VDD and 0.712% on VSS at virus power, with the mended power session), and prints sign-off's point reading beside it.
- Sign-off's record check failed on the top's cell area (1,636.1 against 1,788.3 um2) and wire length, since the top was synthesized again on the slice's new timing views in r10. The two sign-off runs were repeated with ``--record``.

Results
-------

::

   SIGNOFF PASS dxb_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dxb: 31 passed; not applicable: frozen, antenna, record
   own checks: all passed
   layout: every check passed

.. list-table::
   :header-rows: 1

   * - Figure
     - r07
     - r11
   * - Setup slack, slice / top (ps)
     - +35.7 / +35.8
     - +40.3 / +43.0
   * - Hold slack at FF, slice / top (ps)
     - +9.6 / +12.0
     - +9.7 / +12.4
   * - Flat hold at FF (ps)
     - +6.4
     - +11.1
   * - Clock skew across the hierarchy at SS (ps)
     - 73.8
     - 57.7
   * - Top cells placed
     - 13,891
     - 11,834
   * - Power, slice / top (mW)
     - 18.05 / 97.79
     - 18.29 / 98.43
