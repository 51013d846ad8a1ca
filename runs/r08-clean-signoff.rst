r08: make signoff from a clean checkout
=======================================

A fresh clone with an empty build folder and a home folder of its own first ran ``make PNR_THREADS=8 signoff`` at commit 30d177e. It built synthesis and both layouts and then stopped at the hand-off views, since make had no rule saying that the final stage writes the netlist and the SPEF. With that rule added (27b8c68) the same clone ran again in 25 min 33 s, reusing the synthesis and layout stages, whose inputs had not changed. That run built the GDS and hand-off views and ran the sign-off command on the slice and on the top, the project's own checks, the layout targets on both final layouts and the SLVT share::

   SIGNOFF PASS dxb_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS dxb: 31 passed; not applicable: lock, frozen, antenna
   ir at clock cells: every figure within its limit
   own checks: all passed
   layout: every check passed
   sign-off: every level and every own check passed

``lock`` is not applicable in a clone, which has no lock folder beside it. The ``record`` check passed on both levels against ``runs/signoff.csv``.

Every figure equals r07's to the last digit given: setup slack +35.7 and +35.8 ps, hold slack +9.6 and +12.0 ps, static drop 0.136%/0.171% and 1.062%/1.190%, power 18.05 and 97.79 mW, 23,006 and 13,891 placed cells, flat timing +24.8 ps setup and +6.4 ps hold, skew 73.8 ps. The flow therefore repeats exactly at a pinned thread count.

The same checkout's CI command (``.ci/run`` with an empty ``HOME``) passed in 10 min 24 s while this run shared the machine.
