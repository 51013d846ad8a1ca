r26: a first release run of 1.3, without the new RTL's synthesis
=================================================================

A fresh clone of commit 8353978, with an empty build folder and a home folder of its own, ran ``make PNR_THREADS=8 signoff`` (22 min 1 s). ``make release-check`` found the starts of releases 1.0, 1.1 and 1.2 equal to their hashes, the slice passed, and every own check passed, but the top failed:

::

   SIGNOFF PASS dxb_slice: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF FAIL dxb (not signed off): 29 passed; failed: gatesim, size, equiv, record; not applicable: antenna
   fail measured: 1 recorded figures were not measured: synth_cells

Sign-off's ``files.synth``, the synthesis of the top's current RTL, was never built. Up to release 1.2 release 1.1's patch stage read that netlist, so every layout build made it. Since release 1.3 the patch reads the synthesis of ``release/1.1/`` instead, and no stage needs the new RTL's, so only the working build, where it had been made by hand, held one. The size, equivalence and gate-level checks could not run, and the record check missed the cell count.

``make signoff`` now builds the top's synthesis beside the hand-off views. ``make handoff`` and every own check's bad input had passed in this run as well (42 s and 1 min 50 s). The run was stopped before its ``--release`` runs, which would have failed the same way, and run r27 repeated it on the fixed commit.
