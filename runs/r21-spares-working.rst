r21: the first spare and decap stages through sign-off
======================================================

The spare stages were first taken through ``make PNR_THREADS=8 signoff`` on the working build, at commit ef3c986 with the bench of commit f1bba5d. Every stage of both levels was built again, since the common flow scripts had changed, and ``make release-check`` found the slice's release 1.0 views, release 1.0's routed top and release 1.1's routed top equal to their released hashes. The folded dont-touch loops of the patch stages had already left release 1.1's ``patch_eco`` database unchanged before that.

The flow's timer gave these figures after each stage (``build/<level>/<stage>/run.log``). The spare stage is timed on the released extraction, with the tie nets unextracted:

.. list-table::
   :header-rows: 1

   * - Level and stage
     - SS setup (ps)
     - FF hold (ps)
   * - dxb_slice final, release 1.0
     - +35.23
     - +11.11
   * - dxb_slice spare
     - +35.23
     - +11.11
   * - dxb_slice spare_final, extracted
     - +35.19
     - +11.12
   * - dxb patch_final, release 1.1
     - +17.56
     - +12.77
   * - dxb spare, with release 1.2's slice views
     - +17.64
     - +12.77
   * - dxb spare_final, extracted
     - +17.52
     - +12.77

The spare stage found 21.88 um2 under 54% in the slice, room for 17 clusters of 1.254 um2, and placed them with their largest cell displacement at 2.1 um from the cluster's site. At the top, 1% of the 12,185 placed cells asked for 12 clusters, and the 40 um rule, less the 3 um margin, for 13. There the legalizer moved 45 spare cells over up to 12 rows, at most 12.2 um from their site, since the band around the memories has few free sites. The first decap pass stopped twice: decap sizes alone cannot fill every gap (``DPL-0002``), and a gap beside a low-threshold cell needs a filler of that threshold (``DPL-0050``). Each gap now takes decap and filler cells of all three thresholds in one pass, largest first.

Sign-off gave ``SIGNOFF PASS dxb_slice: 30 passed`` and ``SIGNOFF PASS dxb: 33 passed``, with these frozen figures:

.. list-table::
   :header-rows: 1

   * - Level
     - Cells added
     - Removed
     - Resized
     - Moved
     - Nets routed again
   * - dxb_slice
     - 187
     - 0
     - 0
     - 0
     - 52
   * - dxb
     - 143
     - 0
     - 0
     - 0
     - 38

Two of the project's own checks failed on the spares:

- ``own-skew``: ``arrivals_SS.tsv:2: the late arrival is before the early one``. The spare flops' tied clock pins have no arrival, which the timer gives as ``inf`` and ``-inf``.
- The layout check on both final layouts: ``17 scan flops in no chain`` and ``17 scan flops off the scan_en tree`` in the slice, 13 of each at the top.

The arrivals now leave the spare flops out, and the layout check keeps them apart from the chained flops and fails on a spare that is chained or has an untied pin (commit 99bfff4). Both checks then passed on the same layouts. The hand-off SDCs of both levels came out equal, byte for byte, to release 1.1's (run r20), so every port budget keeps its reference pin.

``signoff run signoff/dxb.toml --only faults`` passed 9 of 9 with the two new planted test bugs in the fault package and the bank model. The mutant draws of this bench, 1 to 4 on each level, are in the test plan (Top-level testbench, Mutants that survive). Run r22 is the clean rehearsal of all of this.
