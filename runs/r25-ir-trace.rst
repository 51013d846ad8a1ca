r25: tracing the top's IR figure at delay memory 5's clock buffer
==================================================================

Sign-off's IR check of the top read 1.095% of VDD at ``u_delay_u_mem5_u_ram_clock3592`` in release 1.2 (run r23), against 0.938% in release 1.1 (run r20), with the same supply wires, vias and power. Release 1.2 only added spares and replaced fill by decap. We ran sign-off's IR check alone (``signoff run signoff/dxb.toml --only ir`` with an output folder each) on a scratch clone whose ``[files]`` DEF was an edited copy of release 1.2's final top, built from run r23's files. Every run read the same total power, 98.5 mW.

.. list-table::
   :header-rows: 1

   * - DEF
     - VDD at the buffer
     - Worst top VDD
     - Worst top VSS
   * - Release 1.2 as built (same voltages as r23)
     - 1.095% (7.668 mV)
     - 1.095%, at the buffer
     - 1.204%, at ``u_slice0``
   * - Release 1.2, every decap and filler replaced by release 1.1's fillers
     - 0.938% (6.564 mV)
     - 1.075%, at ``u_slice2``
     - 1.204%
   * - Release 1.2 without the 143 spares and their nets
     - 1.095%
     - 1.095%
     - 1.204%
   * - Release 1.2 without the decap of the strip between delay memories 4 and 5
     - 1.095%
     - 1.095%
     - 1.204%
   * - Release 1.1 (run r20)
     - 0.938%
     - 1.075%
     - 1.204%
   * - Release 1.2 with release 1.1's fillers in that strip alone
     - 0.938%
     - 1.075%
     - 1.204%
   * - Release 1.2 with release 1.1's fillers in the two rows of the buffer's rail alone
     - 0.938%
     - 1.075%
     - 1.204%

A first run without the spares kept their routed nets without pins, and sign-off's extraction stopped on them (``syntax error`` in its SPEF). The run in the table removed the nets too.

The buffer stands at the east end of the 6 um strip. Its VDD rail there runs from x = 168.75 to 174.744 um as M1 and M2 joined along their length by one via array, and is fed at x = 169.672 um alone. The M5 strap at 175.07 um lies beyond the rail's end. The drop at the feed is 3.71 mV in both releases, and along the rail to the buffer 2.85 mV in release 1.1 and 3.96 mV in release 1.2. In every run only the 7 pins of that rail at y = 116.91 um moved by more than 0.15 mV.

Sign-off's analysis makes a node on M1 at every instance's supply pin, fill and decap included, and then merges nodes about 0.216 um apart. Release 1.1's fillers, with a pin every 0.108 um, pulled the M1 nodes off the M2 nodes, so that the vias joined nodes 0.03 to 0.18 um apart and each link carried about 9 uA along the rail (``VDD.current.csv``: 5 aligned and 46 offset links on the buffer's rail). With the wider decap the nodes line up (25 aligned and 5 offset) and the vias carry almost nothing, so the rail reads as M1 and M2 in parallel. We worked the rail out by hand as M1 and M2 in parallel, at the resistances that sign-off sets and the pin currents of the run, and got 3.94 mV from the feed to the buffer. Release 1.2's figure is therefore the faithful one, and release 1.1's was about 1.1 mV low. The merge distance is taken from the analysis tool's published source, which may differ from the installed build.

Two findings stay open. A figure at the end of a rail fed from one end moves by about 1.1 mV, 0.16% of VDD, with the kind of fill cells on it. About 3.9 mV of the buffer's 7.67 mV is drop along that rail, which a second feed at its east end should cut. Release 1.3 changes no supply wire, so that was not tried. VSS was not traced, and the whole-block analysis, which reads 1.540% at the buffer in both releases, was not compared rail by rail.
