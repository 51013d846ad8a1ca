r30: release 1.5's supply feeds, through sign-off
=================================================

The survey, the feed stage and their checks were built and judged on the working build, then taken through ``make signoff`` with the code that commit 1192df1 holds. The IR comparison and the clock-cell check's report file joined the run while it went, and the comparison's reading of sign-off's figures at their printed precision came after, when ``make own-ir-release`` ran again alone. Every stage of both levels was rebuilt, since ``flow/common/setup.tcl`` changed, and ``make release-check`` found releases 1.0 to 1.4 equal to their hashes. ``release/1.4/SHA256SUMS`` was written from run r29's build, and ``release/1.4/ir_figures.tsv`` from r29's sign-off and own checks. The survey of release 1.4 reads r29's IR analysis, whose layouts these are.

First runs
----------

- The first survey took the drop from the strap, with the feed stack, as the drop along a piece. With clock leaf buffers of about 24 uA each between straps 5.4 um apart, 45 pieces of the top read over 1 mV between two feeds, and the fed rail of delay memory 5's buffer still read 1.37 mV beyond its new feed, most of it in the new stack. The bar now applies to the drop along the rail, each pin's drop less that at its nearest feed, and the table gives the drop from the strap beside it. The stacks stay in the model and set how the current splits between feeds.
- The first feed stage took the clock cells by their middles. A feed placed inside a clock buffer's span left the buffer "beyond" it, so a clock cell counts as beyond a feed only when it lies wholly beyond.
- The first sign-off run failed the top's placement check: ``check_placement: blocked layers (1): u_delay.mem_addr[38]$_DFFE_PP_``. A feed's M2 via enclosure and M3 lay over that SDFHx1, which has M2 shapes of its own, and the placer counts supply metal there as a blocked cell. The stage's check now keeps M2 and M3 off every standard cell whose master has M2 shapes.
- The same run failed the slice's frozen check with ``frozen.start is the final layout itself``: the slice takes no feed, and sign-off refuses a start that equals the final layout, also when it is a copy of it. The slice's table stays against release 1.3, and the hash check proves that the slice is release 1.4's.
- The hand-off mask rule named the comparison's folder before the make file that sets it was read, so the old mask list stayed in place without an error. The rule now expands the folder when it runs.

Survey and feeds
----------------

From ``make rail-survey`` on release 1.4's layouts with r29's IR analysis, and ``build/dxb/feed/run.log``:

::

   rail survey dxb: 2635 pieces, 9985 feeds, at 1.25 times the virus power, 27.91 ohm/um
   rail survey dxb: 71 pieces take a second feed (71 ends)
   trace: VDD rail at y = 116.910 um, u_delay_u_mem5_u_ram_clock3592 at x = 174.150 um: 4.699 mV from the strap,
     3.938 mV from the feed at x = 169.672 um, at the power of sign-off
   rail survey dxb_slice: 2 pieces take a second feed (2 ends)
   rail feeds: 0 of 2 free ends take a feed, 2 cannot
   rail feeds: 17 of 71 free ends take a feed, 54 cannot
   rail feeds: 17 feeds, 263 shapes, break no rule
   feed timing func_SS: setup 10.81 ps (start 10.81), hold 45.62 ps (start 45.62)

The model's 3.938 mV from the feed to delay memory 5's buffer agrees with the 3.94 mV worked by hand in run r25. Every feed stands in the strip between delay memories 4 and 5 and reaches the strap pair at 174.88 (VSS) and 175.07 um (VDD) in the halo gap before delay memory 5. The other 53 ends of the top face a memory whose M1 to M4 obstruction covers every strap of their net within 6 um, and the VSS end at y = 77.76 um found no place where its M3 pad kept its spacing. The slice's two ends face bank 0.

Sign-off
--------

``make PNR_THREADS=8 signoff`` took 18 min 45 s and exited with 0: ``SIGNOFF PASS dxb_slice: 30 passed``, ``SIGNOFF PASS dxb: 33 passed``, own checks all passed. The top's frozen check read 0 cells added, removed, resized or moved and 2 nets routed again, with the note ``frozen.except allows 2 changes`` on M2, V2, M3, V3, M4, V4 and M5. ``make gds-feeds`` found V2, M3, V3, M4 and V4 changed in the top cell, inside the feed boxes alone, and no other cell changed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (r29)
     - r30
   * - Sign-off setup, slice and top
     - +29.8 and +42.0 ps
     - +29.8 and +42.0 ps
   * - Sign-off hold, slice and top
     - +9.6 and +11.3 ps
     - +9.6 and +11.1 ps
   * - Flat setup and hold
     - +25.0 and +11.3 ps
     - +25.0 and +11.3 ps
   * - Whole block, VDD, every cell
     - 1.537% at delay memory 5's buffer
     - 1.192% at slice 0's bank 2 buffer
   * - Whole block, delay memory 5's buffer, VDD and VSS
     - 10.76 and 7.91 mV
     - 5.59 and 2.36 mV
   * - Sign-off, top, VDD and VSS
     - 1.094% and 1.194%
     - 1.066% and 1.194%
   * - Power at TT, slice, top and flat
     - 18.138, 97.867 and 108.12 mW
     - 18.138, 97.867 and 108.12 mW

The top's hold figure is the removal of ``rst_n`` at the reset synchronizer in shift at FF. Sign-off counts the top's port budgets from the register nearest the mean clock arrival, which moved in shift from ``u_egress.m_axis_cmp_tdata[33]`` (217.7 ps) to ``u_rounding.g_pair[5].pair[62]`` (217.4 ps). No clock pin moved by more than 0.04 ps (``make clock-moves`` against release 1.4). The flow's timer, which takes its reference with all corners loaded, saw no scene move. ``make own-ir-release`` found no IR figure above release 1.4's.

The bad inputs of the new checks (``own-test-rails``, ``own-test-feeds``, ``own-test-vt-final``, ``own-test-gds-feeds``, ``own-test-ir-release``) all failed as they must on this build. Sign-off's record was then taken again with ``--only slack,power,ir --record`` on both levels: only the top's hold slack changed in ``runs/signoff.csv``.
