r32: speed grade 2, first implementation at 1.2 GHz
===================================================

Both grade 2 levels were synthesized for 833.333 ps and laid out afresh on the working build, five times in all, each pass taken through sign-off or stopped by an own check. The code of commit 41197c9 gave the last pass. Grade 1's shared scripts changed three times on the way (commits a52fd3a, e0a0434 and a8ca81a), and each time ``make release-check`` rebuilt the stages that read them and found releases 1.0 to 1.5 equal to their hashes before the change was committed.

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Standard-cell area
     - SLVT
     - Estimate at the period
     - Latest path
   * - ``dxb_slice`` at 941 ps (run r31)
     - 20,128
     - 2,965.8 um2
     - 14.9%
     - met, 6 ps to spare
     - ``gain_i`` to the gain's first stage
   * - ``dxb_slice_g2`` at 833 ps
     - 20,908
     - 3,039.8 um2
     - 17.9%
     - met, 1 ps to spare
     - the mixer's ``out_q`` to the gain's first stage
   * - ``dxb`` (``rtl/dxb.f``) at 941 ps (run r31)
     - 6,769
     - 1,030.6 um2
     - 0.2%
     - met, 2 ps to spare
     - ``u_delay.wave`` to ``u_delay.mem_addr``
   * - ``dxb_g2`` at 833 ps, last pass
     - 7,151
     - 1,054.8 um2
     - 1.6%
     - met, 1 ps to spare
     - a slice's ``scan_out`` to a top ``scan_out`` pin

The top is synthesized again whenever the slice's slow view changes, and gave 7,151 to 7,160 cells over the five passes. Neither level's synthesis relaxed its clock in the first pass or the last, and the last pass's messages are in ``tools/logs/r32-grade2-synthesis.txt``. The slice's first synthesis, with grade 1's slice budgets of 600 ps for the top's side, missed by 22 ps on ``drn_valid``; with 500 ps for the top's side and 333 ps for the slice it met.

Passes
------

- The first top floorplan put the scan pins of chains 0 to 7 in the north channel, beside ``clk_core``. The requirements put the test pins on the south edge, so they went back there before any sign-off run.
- Pass 1: rows ending at strap pairs, the top's straps at 2.7 um, each memory's clock buffer centred on the nearest VDD strap. Sign-off passed on both levels (slice +36.9 ps setup, +7.7 ps hold; top +35.6 and +12.3 ps), but the slice failed the feed rule: four pieces read up to 1.054 mV along the rail in the channels between the banks. At a row's end the nearest strap left no room for the BUFx24 beside it, and legalizing put the buffer's middle 0.8 um from its feed.
- Pass 2: each memory's clock buffer on the nearest strap where it fits whole in a row. The slice passed the feed rule (0.898 mV), but the top's delay memories have only narrow rows beside their pins, and their buffers went 22.6 to 72.5 um away. The clock transition check failed at 77.0 ps at SS on delay memory 5's buffer input, and flat setup fell from +27.2 to +6.1 ps.
- Pass 3: a strap at most one pitch further than the nearest, else the nearest. The buffers stood 0.8 to 6.0 um from their pins, but flat timing failed at ``scan_out[0]``, -19.6 ps: chain 0 ended on a frame-buffer flop behind a clock gate, clocked 42 ps after the mean arrival that the budget of 416.7 ps counts from. The clock transition was 60.3 ps at SS at delay memory 6's buffer input.
- Pass 4: chains end on the ungated flop nearest their scan output, and the top's tree aims at 40 ps, as the slice's does. Flat setup +5.7 ps (``scan_out[5]``), transition within its limit, sign-off passed (slice +29.0 and +10.7 ps, top +45.6 and +12.0 ps). The slice failed the feed rule again: bank 2's buffer stayed at its row's end, since the nearest strap where it fit lay just over one pitch beyond the nearest strap, and read 1.078 mV, and a tree buffer midway between two strap pairs 2.7 um apart read 1.011 mV on a 73 um piece.
- Pass 5: the slice's straps every 2.16 um, and a memory buffer may stand up to two pitches further than the nearest strap. Every check passed.

Last pass
---------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``dxb_slice_g2``
     - ``dxb_g2``
   * - Sign-off
     - ``SIGNOFF PASS``, 27 checks
     - ``SIGNOFF PASS``, 31 checks
   * - Setup at SS, func and bist
     - +31.9 ps, ``gain_i[52]`` to ``u_gain.ii_low[24]``
     - +35.1 ps, ``scan_in[0]`` to slice 0
   * - Hold at FF, every mode
     - +10.5 ps, ``cfg_data[2]``
     - +10.8 ps, ``u_rounding`` scan input
   * - Output setup at SS, func
     - +97.0 ps, ``drn_data[71]``
     - +48.1 ps, ``scan_out[6]``
   * - Port registers from the mean clock arrival, SS, func
     - 17.2 ps
     - 21.3 ps
   * - IR, sign-off, VDD and VSS
     - 0.146% and 0.171%
     - 1.112% and 1.264%
   * - Power, virus at TT
     - 20.84 mW
     - 112.24 mW
   * - Utilization, sign-off
     - 54.0%
     - 73.0%
   * - SLVT
     - 10.55%
     - 9.49%
   * - Feed rule, clock stage and final
     - 0.583 mV worst, none beyond a feed
     - 0.646 mV worst, none beyond a feed
   * - Rows removed at strap pairs
     - 11,265 sites
     - 86,541 sites

The placement gate held on both levels: the flow's placed setup slack was -9.1 ps on the slice and -23.2 ps on the top (the scan pins), against -41.7 ps, 5% of the period. The denser straps cost little routing: global routing ended with no overflow on the slice and 3 tracks on the top (2 on M6), against none on either level of release 1.5, and detailed routing left no violation on either level. The final netlists hold 24,931 standard cells in the slice and 13,303 at the top, against 23,194 and 12,330 in release 1.5.

Flat timing of the whole block: setup +9.9 ps at SS, hold +10.7 ps at FF; skew 73.0 ps at SS and 32.1 ps at FF; clock transition 52.0 ps in the slice and 58.5 ps at the top, at delay memory 7's buffer input. The whole block at 1.25 times the virus power reads 1.106% on VDD and 1.072% on VSS, at slice clock buffers, and the clock-cell check passes (both levels 0.885% against 1.6% at the slice's clock cells). Scan shifts through all 24 chains, and the spare and layout checks pass.

Path families
-------------

``make path-families`` and ``make path-families-grade1``, worst setup slack at SS in func, flow's timer with the sign-off constraints, in ps:

.. list-table::
   :header-rows: 1

   * - Family
     - Release 1.5 at 833 ps, placed / tree / routed
     - Grade 2, placed / tree / routed
   * - Slice: gain and mixer first stage
     - -130.3 / -76.3 / -72.6
     - -9.1 / +28.5 / +26.9
   * - Slice: gain and mixer second stage
     - -88.8 / -66.7 / -66.6
     - -6.4 / +29.2 / +42.2
   * - Slice: NCO
     - -66.5 / -51.9 / -49.4
     - +20.9 / +39.5 / +38.0
   * - Slice: accumulate loop
     - -25.6 / -48.4 / -43.8
     - +45.8 / +12.0 / +35.7
   * - Slice: ports
     - +131.6 / +78.4 / +81.6
     - +120.4 / +75.6 / +67.1
   * - Top: ports (the scan pins)
     - -20.0 / -42.5 / -38.2
     - -23.2 / -3.3 / +8.0
   * - Top: memory inputs
     - +117.1 / +63.9 / -12.1
     - +249.9 / +122.8 / +37.5
   * - Top: delay memory addressing
     - -86.8 / +79.7 / +90.4
     - +105.2 / +69.8 / +66.7
   * - Top: egress
     - +29.2 / +47.4 / -6.3
     - +146.9 / +111.3 / +113.2

The tree moved the slice's accumulate loop from +45.8 to +12.0 ps and the top's ports from -23.2 to -3.3 ps, so placement alone would have misjudged both. The grade 1 columns time release 1.5's stages, which were built for 941 ps, with grade 2's constraints; they measure what synthesis for the new period and the new floorplan gained together, not either alone.

Not run
-------

- Grade 2's hand-off views and the project's release targets on it, which belong to grade 2's release. ``signoff run --release`` ran later, in run r34.
- The placed grade 2 slice's equivalence proof in CI; sign-off's own equivalence check passed on both levels.
