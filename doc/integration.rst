Blenheim-DXB integration notes
==============================

Blenheim-DXB is delivered as one hard macro, ``dxb``, with its four slices and 36 memories inside. A head-end chip places two copies, one for each group of 16 remotes. These notes cover what the chip needs to place, connect, time and test it. The behaviour at the ports is in the interface document (doc/interface.rst).

Hand-off views
--------------

``make handoff`` builds every view into ``build/handoff/<level>/`` from a clean checkout.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Notes
   * - Layout
     - ``dxb.gds``
     - Slice GDS merged in. The kit's SRAM abstracts have no layout, so the memories are empty cells
   * - Abstract
     - ``dxb.lef``
     - Signal pins on M4 (west and east edges) and M5 (north and south edges), supply shapes on M1 to M9
   * - Timing
     - ``dxb_SS.lib``, ``dxb_TT.lib``, ``dxb_FF.lib``
     - One session per corner, from constraints without a port driver
   * - Netlist
     - ``dxb.v``
     - With scan stitched, slices as instances of ``dxb_slice``
   * - Parasitics
     - ``dxb.spef``
     - ASAP7 has one set of extraction rules
   * - Constraints
     - ``dxb_func.sdc``, ``dxb_shift.sdc``, ``dxb_bist.sdc``
     - Written from the final layout after each mode's constraints are read, with every value a number

The slice's own views sit beside them under ``build/handoff/dxb_slice/``, for flat timing of the whole block.

Each SDC reads in a timer with the netlist, Liberty and SPEF alone. A port budget counts from the clock arrival at one register clock pin, the one nearest the mean arrival, which the file names with ``-reference_pin``. ``make handoff`` times each file alone at SS and FF and fails unless its worst setup and hold slack equal those of the mode's own constraints on the final layout.

Placement and power
-------------------

The macro is 288.36 x 192.24 um (r03). The carrier stream enters on the west edge, the composite stream leaves on the east edge, ``clk_core`` and ``rst_n`` are at the middle of the north edge, and the test pins are on the south edge with ``scan_clk`` at its middle. Signals use M1 to M7. M8 and M9 carry only power.

VDD and VSS bumps sit on a 50 um checkerboard on M9, phased so that the process and thermal monitor's centre is the centre of one grid square. The 24 x 24 um monitor keep-out is centred at one third of the width from the west edge and at mid-height. It has no cells and no M1 to M4 inside it. The four bump sites around the monitor are left out, so each rail has ten bumps. The chip's bump plan must put its bumps on these sites. The list is in ``signoff/dxb.bumps.toml``.

Clocks, modes and reset
-----------------------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - ``bist_en``
     - Clock
   * - Functional
     - 0
     - 0
     - 0
     - ``clk_core``, 1.0625 GHz
   * - Scan shift
     - 1
     - 1 while shifting
     - 0
     - ``scan_clk``, up to 100 MHz
   * - Memory BIST
     - 0
     - 0
     - 1
     - ``clk_core``

The constraints of every mode hold each pin of the clock network to a transition of 60 ps at every corner (Blenheim-DXB specification, Clock transition), and the chip's clocks are assumed to reach ``clk_core`` and ``scan_clk`` through a BUFx2 as the other inputs do.

``test_mode`` and ``bist_en`` are static and must not change while a clock runs. ``rst_n`` may assert at any time. It is synchronized inside, so its release needs no timing from the chip, and it must stay low for at least 4 cycles of ``clk_core``. After the release the block clears its memories and takes beats from the 260th edge on.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget, as delay outside the block
     - Reference
   * - ``s_axis_car_*``
     - 375 ps input delay
     - mean clock arrival at the registers
   * - ``m_axis_cmp_*``
     - 470 ps output delay
     - mean clock arrival at the registers
   * - ``scan_in``, ``scan_en``, ``scan_out``
     - 50% of ``scan_clk`` in shift, 50% of ``clk_core`` in the other modes
     -
   * - ``bist_done``, ``bist_fail``
     - 50% of ``clk_core``
     -

Every port is buffered inside the block. The budgets assume a BUFx2 driver and a 10 fF load.

Test
----

The top has 20 scan chains at its pins. Chain ``4s + c`` runs through chain ``c`` of slice ``s``, and chains 16 to 19 hold the top's own flops. ASAP7's scan flop has an inverting output, so a chain with an odd number of flops on it inverts. The chain lengths and their inversion are traced from the final netlist by ``make own-scan-dxb``.

For the memory test, raise ``bist_en`` with ``rst_n`` high and the scan controls low. ``bist_done`` rises after 2,563 cycles with ``bist_fail`` valid, and both stay until ``bist_en`` falls. Reset the block before functional use, since the test overwrites every memory.

Limits of these views
---------------------

The memories have typical timing views only. Their timing is derated by 10% at every corner, and every figure that rests on them, IR drop included, is an estimate. The block is not signed off: the README lists what is open.

Timers can differ in the arrival they take at a reference pin. On the slice's worst functional path at FF, an output delay, OpenSTA 3.1.0 took the late arrival at the pin, where the timer of the layout flow took the early arrival with clock pessimism removed. OpenSTA therefore reports more setup slack there than the flow does.
