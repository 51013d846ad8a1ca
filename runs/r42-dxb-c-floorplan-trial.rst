r42: DXB-C, floorplan trial and bump grid
==========================================

Before the slice outline was fixed, release 1.5's top netlist (the synthesis of release 1.5's RTL with the released slice's slow view, ``build/dxb/synth/synth.v``) was placed in DXB-C's top outline around the DXB-C slice's abstract and globally routed (``make c-floorplan-trial``). The slice was DXB-C's first pass at 110.70 x 55.35 um, whose layout run r43 signs off. The grid of the feed rule stood in the trial, straps every 2.7 um on the top's M5 and M6, so their tracks and the pin escape over the memory bodies on M5 and M6 counted in the global route, with the router's reserve of 25% on every layer. Each attempt changed the top's settings alone and was judged at global route after placement. The code of commit ec39207 holds the third.

Outline
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Slice
     - 110.70 x 55.35 um, 201 rows of 2,030 sites, core 109.62 x 54.27 um
   * - Top
     - 257.04 x 171.45 um (1.4992:1), 44,069.5 um2, 20.5% below release 1.5's 55,434.3 um2
   * - Channels between the slices and to the east and west edges
     - 11.856, 11.892 and 11.892 um after the slices' snap to the M5 grid
   * - Keep-out
     - x 73.68 to 97.68 um, y 73.725 to 97.725 um
   * - Band
     - 58.59 um with the slices 1.08 um off the north and south edges, 60.75 um with them flush
   * - Rows beside the memories
     - 6.1 um above and below with the edge gap, 7.2 um flush (release 1.5: 8.7 um)

Attempts
--------

- Attempt 1, the review's first arrangement: all eight memories east of the keep-out in the order 0, 1, 4, 5, 2, 3, 6, 7, four pin channels of 5.704 um sharing the width left, no rows in the channels, memory 7 at the core's east edge and the composite pins above and below it. 34 gcell edges overflowed, the tightest at (159.6, 61.6) um in the strip between slice 3's pin edge and memories 4 and 5 (104% of what detailed routing can fill). The placed setup of the trial netlist read +3.7 ps at SS and -39.3 ps on the global route.
- Attempt 2: memories 0 and 1 as a facing pair west of the keep-out (x 30.94 to 72.56 um), where the band held only the ingress, decoder and broadcast, and the six others east of it with grade 1's 8.1 um channels and the width left shared between the gap after memory 5 and the band's east end. One track over on one M6 edge, at (161.9, 61.6) um, over slice 3's carrier pins.
- Attempt 3: attempt 2 with the slices flush on the north and south die edges, which gives the band 2.16 um. The core then reaches those edges, and the pins there keep clear of the M5 straps (a test pin beside a strap left one spacing fault in an earlier run). One track over on one M4 edge, at (145.9, 62.7) um. This is DXB-C's floorplan.

Two more tries on attempt 3, with the working tree's settings changed by hand and not kept, did not remove the last track: a global-placement density of 0.5 or 0.4 in place of 0.62 (two and one tracks over), and the memory row moved 1.08 or 2.16 um north to widen the south strip (two and four tracks over, and -22.4 ps of setup at 2.16 um). The hot spot moves along the south strip between x = 134 and 166 um, where slice 3's 64 carrier pins stand at 0.24 um pitch under the memory row, and it is left open. DXB-C's own netlist on attempt 3 routes globally with no overflow after placement, and run r43 routes both levels with no violation.

Global route per layer
----------------------

Usage of each layer, and overflowed edges, at global route. Release 1.5's top is grade 1's ``route`` stage after the tree.

.. list-table::
   :header-rows: 1

   * - Layer
     - Attempt 1
     - Attempt 2
     - Attempt 3
     - ``dxb`` release 1.5, route
   * - M2
     - 10.42% (7)
     - 11.25%
     - 11.27%
     - 6.85%
   * - M3
     - 10.24%
     - 10.11%
     - 10.30%
     - 7.04%
   * - M4
     - 16.50% (23)
     - 18.04%
     - 18.42% (1)
     - 12.63%
   * - M5
     - 7.57%
     - 7.12%
     - 7.16%
     - 5.49%
   * - M6
     - 16.39% (4)
     - 17.83% (1)
     - 17.33%
     - 12.85%
   * - M7
     - 5.88%
     - 4.94%
     - 4.89%
     - 2.76%
   * - Total
     - 10.27% (34)
     - 10.43% (1)
     - 10.45% (1)
     - 7.19%

Fill by unit
------------

Cells of each unit placed in attempt 3 and how full the rows are in the 5.4 um bins that its cells occupy (``make c-unit-fill``). Synthesis names most gates of the flat top by number, and those count as unnamed logic.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Area (um2)
     - Fill of its bins
   * - unnamed logic
     - 8,425
     - 733.2
     - 27.4%
   * - ``u_broadcast``
     - 552
     - 201.3
     - 33.7%
   * - ``u_rounding``
     - 520
     - 190.8
     - 42.5%
   * - ``u_delay``
     - 412
     - 147.1
     - 57.3%
   * - ``u_egress``
     - 247
     - 91.0
     - 46.6%
   * - ``u_frame_queue``
     - 174
     - 62.7
     - 48.8%
   * - ``u_decoder``
     - 166
     - 59.6
     - 48.0%
   * - ``u_ingress``
     - 163
     - 59.4
     - 26.4%

In attempt 1 the rounding, frame queue and egress filled 55.4%, 60.2% and 53.6% of their bins in the narrow strips.

Bump grid
---------

The whole block's static IR drop on attempt 3 at 1.25 times the virus power, with release 1.5's instance powers at their new places (``make c-floorplan-ir``). Of release 1.5's 108.116 mW, 102.819 mW (95.1%) went to instances of the same name and 5.296 mW was spread by unit over the cells of the unit, so the clock tree's power, which has no namesake before the top's tree is built, lies on the unit's cells. The figures are estimates.

.. list-table::
   :header-rows: 1

   * - Grid
     - Rail
     - Worst drop
     - Worst clock cell
     - Margins west / east
   * - Centred columns
     - VDD
     - 1.056% (7.39 mV)
     - 1.056%, ``u_slice2/clkbuf_leaf_69_clk`` at (81.4, 17.8) um
     - 28.52 / 28.52 um
   * - Centred columns
     - VSS
     - 1.087% (7.61 mV)
     - 1.087%, ``u_slice0/clkbuf_leaf_69_clk`` at (81.4, 153.4) um
     - 28.52 / 28.52 um
   * - Anchored on the monitor
     - VDD
     - 1.141% (7.99 mV)
     - 1.087%, ``u_slice1/clkbuf_leaf_114_clk`` at (230.3, 165.0) um
     - 10.68 / 46.36 um
   * - Anchored on the monitor
     - VSS
     - 1.107% (7.75 mV)
     - 1.041%, ``u_slice0/clkbuf_leaf_66_clk`` at (65.7, 122.6) um
     - 10.68 / 46.36 um

Both grids hold 16 bumps, 8 a net, and both stay under the 3% rail limit and the 2% clock-cell limit. The grid anchored on the monitor is worst under its 46 um east margin (slice 1's bank 3 memory at (241.6, 162.6) um), and the centred grid, whose margins are equal, is taken. The review's estimate of 1.95 to 2.1% at the east clock buffers assumed the slices 1.08 um off the edges and the memories in one row east of the monitor. Sign-off's first points of the southmost bump row lay 1.275 um below the VDD straps' ends, so points beyond a strap's end are left out (225 points).

Open
----

- The trial leaves one track over on one gcell edge (M4) at global route, where the rule allows none.
- 4,746 instances (1.540 mW) matched by name are of another cell function in the trial, since synthesis reuses numbered names, and the top's clock-tree power is spread over its units' cells, so the drop at clock buffers is likely understated.
