r09: one clock skew figure
==========================

The top's closure excerpt gave a clock skew of 52.7 ps at SS over 18,174 clock pins, while the own check (``make own-skew``) gives 73.8 ps at SS and 40.3 ps at FF over 18,190 pins on the r07 layouts. No script or make rule in the repository writes the excerpt's skew lines. They came in with the rest of the excerpt after r03, whose other lines are r03's too (top setup slack +44.47 ps at SS, 12,621 placed cells).

Rebuild of the r03 layouts
--------------------------

We built both levels again from the commit that added the excerpt (029d33e), in a folder of their own under ``build/``, with ``make PNR_THREADS=4 final-dxb_slice abstract-dxb_slice`` (42 s) and ``make PNR_THREADS=4 final-dxb`` (31 s, the top's synthesis included). ``make timing-dxb TIMING_STAGE=final`` on the rebuilt top repeats the excerpt's lines to the last digit::

   dxb final func: SS setup: worst slack 44.47 tns 0.00 SS hold: worst slack 37.58 tns 0.00 FF setup: worst slack 241.85 tns 0.00 FF hold: worst slack 12.48 tns 0.00

The own checks were then run on the rebuilt layouts through their netlist and SPEF variables::

   skew across the hierarchy at SS: 52.7 ps, limit 100 ps: pass
   skew across the hierarchy at FF: 28.6 ps, limit 100 ps: pass

Cause
-----

Every minimum and maximum in the excerpt's skew lines comes out again from the own check's arrivals on the rebuilt layouts, taken over the same pins, so both took the same arrival: flat, rising edge, midway between early and late, in func. Only the pin count differs. The excerpt counted one clock pin per memory, 28 in the slices, and its slice memory range (378.6 to 400.8 ps at SS) is the own check's without the register files' write clocks. Each slice holds four register files with a read and a write clock, so the own check counts 16 more pins. A write clock ends paths just as a read clock does, so we keep them. They lie inside the range that the registers set and move no skew figure.

The whole change of the figure comes from the layouts. Between r03 and r07 each memory clock buffer moved onto a VDD strap, both power grids changed and the top was synthesized again against the new slice view. At SS the top's earliest pin now arrives 29.5 ps after the slices' earliest, where at r03 it arrived 10.1 ps after, and the earliest pins of the four slice copies now lie 12.3 ps apart against 4.8 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Excerpt, r03 layouts
     - Own check, r03 layouts rebuilt
     - Own check, r07 layouts
   * - Skew across the hierarchy, SS / FF
     - 52.7 / 28.6 ps
     - 52.7 / 28.6 ps
     - 73.8 / 40.3 ps
   * - Clock pins
     - 18,174
     - 18,190
     - 18,190
   * - Earliest / latest arrival at SS
     - 362.1 / 414.7 ps
     - 362.1 / 414.7 ps
     - 385.6 / 459.4 ps
   * - Top's own pins / each slice copy's pins, SS
     - 42.5 ps / not given
     - 42.5 / 39.7 ps
     - 44.2 / 39.2 ps

Fix
---

We keep the own check's definition and state it in the specification (section Clocks, modes and reset, Clock skew). The excerpt's flat timing and skew lines are now the own checks' output on the rebuilt layouts. Its flat setup slack at FF changes from 248.64 to 243.5 ps, since the own check gives 243.5 ps, and the script that wrote 248.64 ps is not in the repository. The other flat figures agree (24.7 and 29.3 ps at SS, 11.0 ps hold at FF).

The own check measures func alone. We timed the r07 layouts' arrivals in shift and bist as well, through the own check's timer script with ``MODE=shift`` and ``MODE=bist``. Both gave 73.8 ps at SS, and 40.2 ps (shift) and 40.3 ps (bist) at FF, so func stands for every mode.

The sign-off command reports a clock skew of its own for each level timed alone, with the slices as macros at the top. ``signoff run signoff/<level>.toml --only clocks`` on the r07 layouts gave 39.2 ps for the slice and 46.1 ps for the top, as r07 recorded. That figure is not the skew across the hierarchy and has no limit in the specification, so the records of r03, r05 and r07 now name which figure each gives.

Not checked
-----------

The rebuild ran at four threads where r03 ran at eight. The matching timing lines show that the layouts are the same, but no file of the two builds was compared. The sign-off command ran only its ``clocks`` check here.
