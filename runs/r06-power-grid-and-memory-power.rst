r06: power grid and memory power
================================

The slice failed its static IR drop in r04, and the top's first analysis (``signoff run signoff/dxb.toml --only power,ir --out build/signoff/dxb.ir_1``) read 8.38% on VDD and 7.65% on VSS against its 1.8%. Two causes were found and fixed.

Grid
----

The analysis takes each memory's current from the middle of its thin M4 supply pins. In the slice the drop sat in the two-cut M4 to M5 vias, the narrow M5 straps over the banks and the M4 pin between strap and middle. Each memory's clock buffer also stood at the end of a rail that stops short of its memory, fed from one side only.

* Slice: M5 and M6 strap pitch halved to 2.7 um (M6 0.288 um wide, now 23 pin shapes a rail), memory straps widened to 0.216 um at a 0.96 um pitch so that each via to an M4 pin is an eight-cut bar, and each memory clock buffer placed on a VDD strap (commits 018fe2a, 8f3d1a9).
* Top: M7 straps at 5.4 um with a VDD and VSS pair across the middle of each slice, M8 and M9 straps 2 um wide at 6 um, the slice's memory straps over the delay memories, and the bump list written again from the new M9 straps (commit a0481b0).

Timing after the grid change, at the final stage: slice +26.8 ps setup at SS and +11.0 ps hold at FF, top +40.0 ps and +12.6 ps, router DRC 0 on both.

Memory power
------------

Sign-off adds the ``macro_mw`` estimate to the power that the memory's Liberty view gives, and the kit's views carry placeholder energies and leakage. A bank counted 7.06 mW and a route-table memory 4.19 mW instead of 1.2 mW, so memories made 40.8 of the slice's 50.4 mW. The specification takes the estimate in place of the placeholder, so sign-off now reads the memories through copies of the kit's views with their power tables and leakage at zero (``make memory-views``, ``scripts/memory_power_view.py``, commit dd469c6). Timing tables are unchanged.

Results
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Power
     - VDD drop
     - VSS drop
     - Limit
   * - dxb_slice
     - r04, old grid, placeholder memory power
     - 50.4 mW
     - 1.00%
     - 1.38%
     - 0.6%
   * - dxb_slice
     - ``dxb_slice.ir_1``, new grid, placeholder memory power
     - 50.5 mW
     - 0.19%
     - 0.28%
     - 0.6%
   * - dxb_slice
     - whole sign-off, new grid, estimate alone
     - 18.1 mW
     - 0.13%
     - 0.17%
     - 0.6%
   * - dxb
     - ``dxb.ir_1``, old grid, placeholder memory power
     - 250.9 mW
     - 8.38%
     - 7.65%
     - 1.8%
   * - dxb
     - ``dxb.ir_3``, new grid, placeholder memory power
     - 250.9 mW
     - 2.91%
     - 3.25%
     - 1.8%

The slice's whole run with the new grid and the estimate alone ended in SIGNOFF PASS::

   PASS  ir           2 of 2 items passed, 590 s
   drop/VDD: 0.13229 % (at most 0.6), 0.926 mV at u_accum_u_bank3_u_ram_clock1415 (117.828, 61.29)
   drop/VSS: 0.17143 % (at most 0.6), 1.2 mV at u_accum_u_bank1_u_ram_clock1413 (90.828, 61.56)
   SIGNOFF PASS dxb_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Every IR figure rests on the memory power estimate and is an estimate.

The top's whole run on the same layout (``signoff run signoff/dxb.toml --record``) passed IR at 97.9 mW::

   PASS  ir           2 of 2 items passed, 529 s
   drop/VDD 1.0671 % (at most 1.8), 7.47 mV at u_slice2 (75.036, 32.636)
   drop/VSS 1.1916 % (at most 1.8), 8.34 mV at u_slice0 (75.036, 159.22)

It failed DRC, on a rule that the slice's own run had not sampled::

   FAIL  drc          3 of 4 items passed, 734 s
           fail rule/M4.W.3: 326 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (40.34, 10.88) in dxb ...

The markers sit at the route-table and bank memories of slices 2 and 3, where each via from a 0.216 um memory strap to an M4 pin left an M4 shape 0.096 um tall, an even multiple of the minimum width. The memory straps went back to 0.12 um at the new 0.96 um pitch on both levels (commit after a0481b0), the width that r04 and r05 had passed DRC with. The sign-off runs of that layout are r07.
