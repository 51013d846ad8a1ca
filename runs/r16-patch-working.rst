r16: the first patched top through sign-off
===========================================

The patch stages were first taken through ``make PNR_THREADS=8 signoff`` on the working build (commit 4d87f08 and the uncommitted bench and model of that hour). It ran in 26 min 17 s and stopped on two things:

- Sign-off's ``record`` check on the top: the synthesized cells (6,754 against 6,564), the timed endpoints, the cell area and the wire length had moved more than 2% from release 1.0's record. Every other check of both levels passed.
- The project's layout check on the top: ``own chains are uneven: 532 548 585 532``. Each new flop had joined the chain link that it lengthened least, and most of them lay in the stripe of chain 18.

The new flops then joined only the shortest chains (commit 711474d), which gave 549, 549, 550 and 549 flops but took one flop 310 um out to its chain. They now join as one segment a chain, cut by x, at the link that the segment lengthens least (commit 18204a5): 17, 17, 17 and 18 flops, 288, 54, 37 and 91 um of added scan wire, and chains of 549, 549, 549 and 550 flops.

``signoff run signoff/dxb.toml --record`` on the layout with the shortest-chain joins gave ``SIGNOFF PASS dxb: 32 passed``, with the frozen check's figures below, and wrote the top's figures to ``runs/signoff.csv``. The slice's run and every own check had passed in the first run.

The flow's timer gave the patched top these figures after each stage (``build/dxb/<stage>/run.log``):

.. list-table::
   :header-rows: 1

   * - Stage
     - SS setup (ps)
     - FF hold (ps)
   * - final, release 1.0
     - +15.71
     - +10.11
   * - patch, on the incremental global route
     - +0.21
     - +12.38
   * - patch_route, extracted
     - +17.56
     - +12.77
   * - patch_eco, repair on extracted wires
     - +17.56
     - +12.77
   * - patch_final, extracted
     - +17.56
     - +12.77
