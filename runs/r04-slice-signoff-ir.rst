r04: first whole sign-off of the slice
======================================

``signoff run signoff/dxb_slice.toml --record`` on the r03 layout (LANES = 2) passed 26 checks and failed one, the static IR drop::

   FAIL  ir           0 of 2 items passed, 527 s
           fail drop/VDD: 0.99986 % (at most 0.6), 7 mV at u_accum.u_bank3.u_ram (122.78, 54.384)
           fail drop/VSS: 1.3771 % (at most 0.6), 9.64 mV at u_accum.u_bank2.u_ram (102.66, 53.616)
           note: static, with ideal supplies: VDD over its 12 pin shapes on M6; VSS over its 12 pin shapes on M6

The run before it failed only on a wrongly named power workload and on the slice's unread ``test_mode`` port, which drives nothing inside the slice and is now listed with its reason. Power under the virus run is 50.4 mW (memories at their estimate of 1.2 mW each), so the figures rest on the typical-only memory views and are estimates.

Diagnosis
---------

The worst points are at the accumulator banks, which stand along the north edge and draw the memory estimate through their M4 supply pins. The block is fed only at its twelve M6 straps, and the banks' pins reach them through the M5 straps laid over each memory. The drop is the path from an M6 strap down through M5 to the banks' M4 pins and along the M1 and M2 rails under the accumulator logic beside them.

Next
----

The slice's grid needs more M6 straps and M5 straps over the banks at a finer pitch, and the rails under the accumulator need a denser via stack. This is the work of the next layout run.
