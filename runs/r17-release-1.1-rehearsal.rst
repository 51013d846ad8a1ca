r17: release 1.1 from a clean checkout, rehearsal
=================================================

A fresh clone of commit dc80dfd, with an empty build folder and a home folder of its own, ran every step of a release. Its code is the release's but for a later clean-up of the patch scripts (commit 93aad5e), after which the working build gave the same final DEF of the top, byte for byte (sha256 32d353f1...).

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - ``make PNR_THREADS=8 signoff``
     - 26 min 27 s
     - exit 0, every step passed
   * - ``make PNR_THREADS=8 handoff``
     - 1 min 0 s
     - exit 0
   * - ``make own-tests handoff-test-sdc handoff-test-activity reports-test``
     - 1 min 45 s
     - exit 0, every check failed on its bad input
   * - ``signoff run signoff/dxb_slice.toml --release``
     - 6 min 8 s
     - ``SIGNOFF PASS dxb_slice: 28 passed``
   * - ``signoff run signoff/dxb.toml --release``
     - 10 min 0 s
     - ``SIGNOFF PASS dxb: 32 passed``

::

   release 1.0: the slice's views and the top's start are those of release 1.0
   frozen_except: signoff/dxb.toml lists every cell that the patch removed, and no other
   SIGNOFF PASS dxb_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dxb: 32 passed; not applicable: lock, antenna
   own checks: all passed
   sign-off: every level and every own check passed

The worst paths showed that sign-off's worst setup path at the top is now the input ``scan_in[0]`` into slice 0 (43.4 ps), which had no note in ``runs/reports/path_notes.txt``; the note was added. CI's command passed on a clean clone of the same commit in 5 min 15 s. The lock check is not applicable in a clone, which has no lock folder beside it.
