r43: DXB-C, first routed pass and freeze
========================================

Both DXB-C levels were synthesized and laid out from release 1.5's RTL on their own floorplans, on the working build of commit ec39207 (the layouts of commits dc4a31f and ec39207 are byte for byte the same), and signed off: first without the recorded figures, then with ``signoff run --record``, which wrote the rows of ``runs/signoff.csv``. The first pass met every target of part 1 with no lever applied, so the outlines are frozen on it. Grade 1, grade 2 and DXB-LR stayed as released: ``make release-check`` found releases 1.0 to 3.0 equal to their hashes after the changes to the Makefile and the layout check.

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Standard-cell area
     - SLVT
   * - ``dxb_slice``
     - 20,121
     - 2,965.8 um2
     - 14.9%
   * - ``dxb_slice_c``
     - 20,121
     - 2,965.8 um2
     - 14.9%
   * - ``dxb``, release 1.5's RTL
     - 6,757
     - 1,030.6 um2
     - 0.2%
   * - ``dxb_c``, with the DXB-C slice's slow view
     - 6,755
     - 1,030.0 um2
     - 0.5%

The slice's netlist equals grade 1's byte for byte. Both estimates at the period are met.

Layout
------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``dxb_slice_c``
     - ``dxb_c``
   * - Outline
     - 110.70 x 55.35 um, 6,127.2 um2 (release 1.5: 126.36 x 63.18 um, 7,983.4 um2)
     - 257.04 x 171.45 um, 44,069.5 um2 (release 1.5: 288.36 x 192.24 um, 55,434.3 um2), 20.5% less
   * - Utilization, layout check
     - 67.0% placed, 70.4% on the final layout (limit 69 to 71%)
     - 72.8% placed, 73.5% final (slices counted whole)
   * - Global placement density
     - 0.766, the movable cells filling 66.6% of the trimmed rows
     - 0.620, 13.5% fill
   * - Standard cells on the final layout, spares included, without taps, fill and decap
     - 23,237, 3,546.8 um2 in sign-off (release 1.5: 23,194, 3,550.4 um2)
     - 14,370, 1,874.6 um2 (release 1.5: 12,330, 1,710.7 um2)
   * - SLVT
     - 10.86%
     - 4.48%
   * - Spares
     - 11 clusters, 121 cells (0.52%), every cell within 18.8 um
     - 13 clusters, 143 cells (1.01%), within 28.2 um
   * - Decap
     - 7,715 cells, 84.0% of the free area
     - 25,017 cells, 97.7%, none in the keep-out
   * - Detailed routing
     - 0 violations
     - 0 violations

Global route per layer
----------------------

Usage of each layer at the route stage's global route, after the tree, against release 1.5's own route stage.

.. list-table::
   :header-rows: 1

   * - Layer
     - ``dxb_slice_c``
     - ``dxb_slice``
     - ``dxb_c``
     - ``dxb``
   * - M2
     - 22.56%
     - 17.33%
     - 12.01%
     - 6.85%
   * - M3
     - 33.42%
     - 26.68%
     - 10.49%
     - 7.04%
   * - M4
     - 38.51%
     - 29.42%
     - 19.14% (1 edge over)
     - 12.63%
   * - M5
     - 21.56%
     - 17.84%
     - 8.14%
     - 5.49%
   * - M6
     - 27.40%
     - 22.21%
     - 18.53%
     - 12.85%
   * - M7
     - 
     - 
     - 5.13%
     - 2.76%

The slice's tightest spot reads 99% of what detailed routing can fill, at (20.5, 49.0) um beside the route table's memories. The top after placement routes globally with no overflow (``make groute-dxb_c``). ``runs/pictures/dxb_slice_c_congestion.png`` maps the slice's routed track usage per 1.08 um tile, the busiest layer's in each: median 27.0%, 95th percentile 55.9%, most 91.8%.

Path families
-------------

Worst setup at SS in func by stage, in ps, from ``make c-path-families`` (``runs/reports/dxb_c_path_families.txt``). Release 1.5's own stages are timed with grade 1's constraints, its top with the released slice's views. Every family of every stage has no failing endpoint, but release 1.5's placed slice (the gain and mixer first stage, -22.4 ps).

.. list-table::
   :header-rows: 1

   * - Family
     - ``dxb_slice_c`` place / clock / route
     - ``dxb_slice`` place / clock / route
   * - Accumulate loop
     - 58.5 / 24.2 / 33.6
     - 82.3 / 59.5 / 64.1
   * - Gain and mixer first stage
     - 8.2 / 28.9 / 25.7
     - -22.4 / 31.5 / 35.2
   * - Gain and mixer second stage
     - 20.5 / 36.5 / 27.3
     - 19.0 / 41.1 / 41.2
   * - Ports
     - 182.1 / 77.6 / 78.7
     - 139.4 / 86.2 / 89.4

.. list-table::
   :header-rows: 1

   * - Family
     - ``dxb_c`` place / clock / route
     - ``dxb`` place / clock / route
   * - Memory inputs
     - 60.0 / 8.7 / 16.5
     - 224.9 / 171.8 / 95.8
   * - Ports
     - 45.4 / 22.7 / 42.6
     - 33.9 / 11.5 / 15.7
   * - Delay memory addressing
     - 105.8 / 79.2 / 106.1
     - 21.1 / 187.5 / 198.2
   * - Memory reads
     - 186.7 / 200.4 / 132.2
     - 188.8 / 170.1 / 141.5

The slice's lane paths lose 5 to 14 ps after routing at 70% against release 1.5's 54%. The top's memory inputs lose most: memories 0 and 1 stand west of the keep-out, their pin channel (x = 47.7 to 55.8 um) about 100 um west of the median of the rounding's 520 registers (x = 152 um, from 44 to 228 um).

The placement gate holds every mode's placed setup at SS to -47.1 ps (``make c-placement-gate``): the slice reads +8.22 ps in func and bist, the top +45.35 ps.

Sign-off
--------

``SIGNOFF PASS`` on ``dxb_slice_c`` (27 checks) and on ``dxb_c`` (31 checks), the slice's sign-off run serving the top's macro, with the recorded figures (``runs/reports/dxb_c_signoff.txt``):

.. list-table::
   :header-rows: 1

   * - Figure
     - ``dxb_slice_c``
     - ``dxb_c``
   * - Setup at SS, every mode
     - +34.3 ps
     - +23.6 ps
   * - Hold at SS and FF, every mode
     - +8.4 ps
     - +12.4 ps
   * - Power, virus run at TT
     - 18.25 mW (release 1.5: 18.14 mW)
     - 98.69 mW with the slices (release 1.5: 97.87 mW)
   * - Wire length
     - 104,634 um (release 1.5: 114,793 um)
     - 146,065 um (131,967 um)

The project's own checks (``runs/reports/dxb_c_own_checks.txt``), with DXB-C's virus run at 941.176 ps:

- Scan shift through every chain on both final netlists, 4 and 20 chains, the spare flops off them.
- Flat timing across the hierarchy in every mode: setup +16.0 ps at SS, hold +11.1 ps at FF, with the port budgets counted from the register nearest the mean.
- Skew through the hierarchy 41.9 ps at SS and 23.9 ps at FF, clock transition 52.1 ps at SS (inside the slice, memory bank 0's buffer), 37.1 ps at TT and 33.9 ps at FF at the top's own cells.
- Whole-block IR at 1.25 times the virus power (109.11 mW): 1.136% on VDD and 1.190% on VSS, both at slice bank buffers, the top's clock cells 1.084% and 0.996%.
- Shares at the virus power: the slice 0.134% and 0.156% at its clock cells, the top 0.815% and 0.881% at its own and 0.775% and 0.797% over the slices'. Sign-off's own per-level figures are 0.134% and 0.156% on the slice and 1.142% and 1.268% on the top.
- Feed rule after the clock stage and on the final layouts: worst piece 0.558 and 0.546 mV on the slice, 0.601 and 0.585 mV on the top, no clock cell beyond a piece's outermost feed.
- Layout check of both final layouts against DXB-C's table: every item passes, the slice at 70.4%, the top's 16 bumps and 225 feed points on the centred grid.

Levers
------

None was needed. The first pass met setup and hold in sign-off in every mode and corner, with 10.86% and 4.48% SLVT, so placement, synthesis and thresholds stay as grade 1 has them, and DXB-C's gains are recorded against release 1.5 alone.

Freeze
------

The outlines are frozen on this pass: ``dxb_slice_c`` 110.70 x 55.35 um and ``dxb_c`` 257.04 x 171.45 um, 44,069.5 um2, under the locked goal of 45,456 um2. The RTL is release 1.5's.

Open
----

- The slice's hold is +8.4 ps in sign-off, under the +9 ps margin that part 2 must reach, and its lane paths have 25 to 34 ps in the flow's timer.
- The top's memory inputs have 16.0 ps after routing in the flow's timer, where release 1.5 has 95.8 ps.
- The floorplan trial leaves one track over on one gcell edge at global route (run r42), and the route stage of ``dxb_c`` after the tree one as well.
- CI runs DXB-C's slice through placement with its layout check and the early sign-off of both levels. The function checks are grade 1's, on the same RTL and bench.
