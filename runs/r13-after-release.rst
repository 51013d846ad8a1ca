r13: make signoff with the checks mended after release 1.0
==========================================================

The review after r12 changed checks, bad inputs and documents, but no layout script (r12, After the run). A fresh clone of commit 3472415, with an empty build folder and a home folder of its own, ran them from nothing:

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - ``make PNR_THREADS=8 signoff``
     - 26 min 1 s
     - exit 0, every step passed
   * - ``make PNR_THREADS=8 handoff``
     - 1 min 9 s
     - exit 0, the hand-off SDC and activity checks passed again
   * - ``make own-tests handoff-test-sdc handoff-test-activity``
     - 1 min 51 s
     - exit 0, every check failed on its bad input

::

   hand-off sdc: every level, mode and corner times alike from the hand-off SDC
   hand-off activity: the SAIF gives the dump's power: block power: 1024106 instances, 108.84 mW at TT with the memory estimates
   SIGNOFF PASS dxb_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dxb: 31 passed; not applicable: lock, frozen, antenna
   own checks: all passed
   sign-off: every level and every own check passed
   own check tests: every check failed on its bad input

The final DEFs and the virus dump are byte for byte r12's, the whole-block IR report is the same line for line, and every figure in both sign-off reports equals r12's but the simulator's run time. The release runs (``--release``) were not repeated. CI's command passed on a clean clone of the same commit in 5 min 19 s.
