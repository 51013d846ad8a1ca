r12: release 1.0 from a clean checkout
======================================

A fresh clone of commit a3ed9ee, with an empty build folder and a home folder of its own, ran the sign-off of release 1.0 in one go, 42 min 24 s in all. The build started from nothing, synthesis included.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - ``make PNR_THREADS=8 signoff``
     - 25 min 32 s
     - exit 0, every step passed
   * - ``make PNR_THREADS=8 handoff``
     - 13 s
     - exit 0, every view present and every hand-off SDC timing alike
   * - ``signoff run signoff/dxb_slice.toml --release``
     - 6 min 42 s
     - SIGNOFF PASS
   * - ``signoff run signoff/dxb.toml --release``
     - 9 min 56 s
     - SIGNOFF PASS

The verdicts of ``make signoff``::

   SIGNOFF PASS dxb_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dxb: 31 passed; not applicable: lock, frozen, antenna
   ir at clock cells: every figure within its limit
   block IR: every figure within its limit
   own checks: all passed
   layout: every check passed
   sign-off: every level and every own check passed

The release runs gave::

   SIGNOFF PASS dxb_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dxb: 31 passed; not applicable: lock, frozen, antenna

The lock check is not applicable in a clone, which has no lock folder beside it. In the working copy ``signoff lock`` gives LOCK PASS. ``signoff/pending`` holds no row. Sign-off's record check passed at both levels against ``runs/signoff.csv``, which r11 wrote.

Every figure equals r11's on the same layouts, with the whole-block IR drop and the clock-cell shares as the mended power session gave them at commit e5b424b. The README's figures were compared with this run's reports one by one, and the excerpts in ``runs/reports/`` (``dxb_slice_signoff.txt``, ``dxb_signoff.txt``, ``own_checks.txt``, ``ir_block.txt``) and the drop maps come from it.

.. list-table::
   :header-rows: 1

   * - Figure
     - dxb_slice
     - dxb
   * - Setup slack, SS (ps)
     - +40.3
     - +43.0
   * - Hold slack, FF (ps)
     - +9.7
     - +12.4
   * - Static drop per rail, each level alone, at virus power (%)
     - 0.175 VDD, 0.219 VSS
     - 1.074 VDD, 1.204 VSS
   * - Static drop of the whole block at 1.25 times virus power (%)
     -
     - 1.537 VDD, 1.163 VSS, both levels flat
   * - Power at TT (mW)
     - 18.29
     - 98.43
   * - Cells placed
     - 23,007
     - 11,834

CI's command, ``.ci/run``, ran on another clean clone of a3ed9ee with an empty HOME and passed in 6 min 0 s.

After the run
-------------

The final netlists, DEFs and SPEFs of both levels and the virus dump of this run are byte for byte those of the working build that r11 left (compared by SHA-256). Two reports were taken on them after the release runs:

- ``make clock-latency`` on this run's build, for the integration notes (``runs/reports/clock_latency.txt``).
- A read-back of the hand-off activity, which ``make handoff`` now does itself (``handoff-check-activity``). It ran on the working build after the change, and the SAIF gave the dump's power to the printed digit (``runs/reports/activity.txt``).

A review of the change after the run found these, all mended in documents and checks only, with no effect on the layouts or the sign-off runs:

- The window is 1,920 cycles of the simulator's 942 ps clock, not 1,922.
- ``make -j signoff`` could start both sign-off runs at once. The steps now run one at a time whatever ``-j`` says.
- The clock-cell check could read the whole-block voltages of an earlier run after a failed one. The whole-block check now removes its outputs first.
- Two limit comparisons had never been seen to fail: the whole-block report's own limits and the top's share at the slices' clock cells. ``make own-test-ir-block-limits`` and ``make own-test-ir-share`` now show both failing on small hand-written inputs.
- The clock-cell check now also fails when sign-off's power corner differs from the whole-block analysis's. The flat layout writer fails on a rail without bumps, and the dump's window fails without a time scale.
