r19: further mutant draws at the top, and two more memory-fault runs
====================================================================

Sign-off's mutant check draws 30 mutants of all kinds and 20 of control logic. In run r18 only one of them fell in the remote-mute logic, so we drew again at the top with ``signoff run signoff/dxb.toml --only mutants --seed N`` for N = 2, 3 and 4, on run r18's build of commit 74dd35e, each with a folder of its own.

.. list-table::
   :header-rows: 1

   * - Draw
     - All
     - Control
     - Survivors
     - Remote-mute mutants
   * - 1 (run r18)
     - 96.7%
     - 95%
     - 20, 98
     - 5 (``mute_odd`` inverted), caught by ``test=delays``
   * - 2
     - 96.7%
     - 100%
     - 16
     - 97 (the frame queue's ``egress_mute_write`` pointer), caught by ``test=delays``
   * - 3
     - 93.3%
     - 95%
     - 5, 27, 97
     - 9 (``mute_store`` of entry 3 stuck at 0), caught by ``test=normal``
   * - 4
     - 93.3%
     - 90%
     - 1, 21, 101, 103
     - 15 (``mute[4]`` inverted), caught by ``test=virus``

Every draw met the limits of 85% and 70%, and each of the four mutants in the new logic was caught. Two survivors showed a gap in the bench: mutant 16 of draw 2 (the error flag of bank 2 in slice 1 stuck at 0) and mutant 27 of draw 3 (slice 1's ``bist_fail`` stuck at 0). No run planted a memory fault in slice 1 or slice 2, so a memory test broken there could not be seen. A run with the fault in every bank of slice 1 caught mutant 27 but not mutant 16, since the other three banks still reported. The memory models therefore take a second path text, and run 12 plants the fault in bank 2 of slice 1 alone. A second new run, for route-table memory 1 of slice 2, was taken out again, since sign-off's design check allows at most 12 runs (``fail bench/runs: 13 runs (at most 12)`` in CI's command).

With the 12 runs on the same build, the design, bench, gate-level, coverage, fault, macro and mutant checks passed on both levels, and draws 2 and 3 were repeated:

::

   PASS  design       14 of 14 items passed          (both levels)
   PASS  bench        16 of 16 items passed          (dxb; 15 of 15 for dxb_slice)
   PASS  gatesim      24 of 24 items passed          (both levels)
   PASS  faults       7 of 7 items passed            (dxb)
   draw 2: all 100 %, 30 of 30 caught; control 100 %, 20 of 20 caught
   draw 3: all 96.667 %, 29 of 30 caught; control 95 %, 19 of 20 caught (survivors 5 and 97)

Draw 4 was repeated with the 13 runs only, where run 13 caught none of its mutants, and gave the same rates and survivors as before (1, 21, 101, 103). Run 12 names the catch of mutants 16 and 27. The six survivors left cannot be seen at the ports, and the test plan gives the reason for each (Top-level testbench, Mutants that survive). Each reason was checked with a copy of the RTL that holds the mutant in the one instance that sign-off names, run through every run of the bench. Mutant 5 of draw 3 is seen only where an out-of-range part-select gives zero or X. The simulator of the mutant runs wraps the offset, which the mutant moves by exactly the frame's width.

These draws are a review, not sign-off. Sign-off's own draw (seed 1) is the one in the release run.
