Runs
====

One row for each run that decided something. Run r06, which changed the power grid and the memory power model, is recorded in its own file and moved no row of this table. Run r09, which built the r03 layouts again to trace two clock skew figures, moved none either, nor did run r15, which traced the top's three setup figures on r14's layouts, or run r19, which drew more mutants at the top on r18's layouts, or run r25, which traced an IR figure on r23's layouts, or run r34, which ran sign-off's release bars on the grade 2 layouts of r33. Timing is at the slow corner with 5% OCV and the project's constraints. Figures of layouts before extraction use placement parasitics and ideal clocks.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - r01
     - dxb_slice
     - synthesis
     - +6 (estimate)
     - 0
     - n/a
     - n/a
     - n/a
     - 2,966
   * - r01
     - dxb
     - synthesis
     - +7 (estimate)
     - 0
     - n/a
     - n/a
     - n/a
     - 996
   * - r02
     - dxb_slice
     - placement
     - -2.07
     - -2.07
     - -7.63
     - 0.099
     - n/a
     - not recorded
   * - r02
     - dxb
     - placement
     - -100.95, then -47.96
     - -404.53, then -47.96
     - -8.66
     - 0.099
     - n/a
     - not recorded
   * - r03
     - dxb_slice
     - GDS
     - +24.7
     - 0
     - +11.0 (FF)
     - 0
     - 0
     - 3,537
   * - r03
     - dxb
     - GDS
     - +44.5
     - 0
     - +12.5 (FF)
     - 0
     - 0
     - 1,682
   * - r04
     - dxb_slice
     - whole sign-off
     - +31.2
     - 0
     - +10.4 (FF)
     - 0
     - 0
     - 3,537
   * - r05
     - dxb
     - whole sign-off
     - +53.7
     - 0
     - +11.9 (FF)
     - 0
     - 0
     - 1,682
   * - r07
     - dxb_slice
     - SIGNOFF PASS
     - +35.7
     - 0
     - +9.6
     - 0
     - 0
     - 3,517
   * - r07
     - dxb
     - SIGNOFF PASS
     - +35.8
     - 0
     - +12.0
     - 0
     - 0
     - 1,788
   * - r08
     - both
     - SIGNOFF PASS from a clean checkout
     - as r07
     - 0
     - as r07
     - 0
     - 0
     - as r07
   * - r10
     - dxb_slice
     - GDS, sign-off slack, electrical and clocks
     - +40.3
     - 0
     - +9.7
     - 0
     - 0
     - not recorded
   * - r10
     - dxb
     - GDS
     - +15.7 (flow)
     - 0
     - +12.8 (FF, flow)
     - 0
     - 0
     - not recorded
   * - r11
     - dxb_slice
     - SIGNOFF PASS, own checks pass
     - +40.3
     - 0
     - +9.7
     - 0
     - 0
     - 3,529
   * - r11
     - dxb
     - SIGNOFF PASS, own checks pass
     - +43.0
     - 0
     - +12.4
     - 0
     - 0
     - 1,636
   * - r12
     - dxb_slice
     - SIGNOFF PASS and release, clean checkout of a3ed9ee
     - +40.3
     - 0
     - +9.7
     - 0
     - 0
     - 3,529
   * - r12
     - dxb
     - SIGNOFF PASS and release, clean checkout of a3ed9ee
     - +43.0
     - 0
     - +12.4
     - 0
     - 0
     - 1,636
   * - r13
     - both
     - SIGNOFF PASS, own checks pass, clean checkout of 3472415
     - as r12
     - 0
     - as r12
     - 0
     - 0
     - as r12
   * - r14
     - both
     - SIGNOFF PASS, own checks pass, clean checkout of a3ed9ee (release 1.0 rebuilt)
     - as r12
     - 0
     - as r12
     - 0
     - 0
     - as r12
   * - r16
     - dxb
     - patched top, SIGNOFF PASS after ``--record``
     - +42.9
     - 0
     - +12.5
     - 0
     - 0
     - 1,698
   * - r17
     - dxb
     - SIGNOFF PASS and release, clean checkout of dc80dfd
     - +43.4
     - 0
     - +12.5
     - 0
     - 0
     - 1,694
   * - r18
     - dxb
     - SIGNOFF PASS and release 1.1 on both levels, clean checkout of 74dd35e
     - +43.4
     - 0
     - +12.5
     - 0
     - 0
     - 1,694
   * - r20
     - dxb
     - SIGNOFF PASS and release 1.1 on both levels, clean checkout of ec551ac (bench with 12 runs)
     - +43.4
     - 0
     - +12.5
     - 0
     - 0
     - 1,694
   * - r21
     - dxb_slice
     - spares and decap, SIGNOFF PASS on the working build; two own checks failed on the spare flops
     - +40.3
     - 0
     - +9.7
     - 0
     - 0
     - 3,550
   * - r21
     - dxb
     - spares and decap, SIGNOFF PASS on the working build
     - +43.4
     - 0
     - +12.5
     - 0
     - 0
     - 1,711
   * - r22
     - dxb_slice
     - SIGNOFF PASS and release 1.2 rehearsal on both levels, clean checkout of d298a92
     - +40.3
     - 0
     - +9.7
     - 0
     - 0
     - 3,550
   * - r22
     - dxb
     - SIGNOFF PASS and release 1.2 rehearsal on both levels, clean checkout of d298a92
     - +43.4
     - 0
     - +12.5
     - 0
     - 0
     - 1,711
   * - r23
     - dxb_slice
     - SIGNOFF PASS and release 1.2 on both levels, clean checkout of 1da3a68
     - +40.3
     - 0
     - +9.7
     - 0
     - 0
     - 3,550
   * - r23
     - dxb
     - SIGNOFF PASS and release 1.2 on both levels, clean checkout of 1da3a68
     - +43.4
     - 0
     - +12.5
     - 0
     - 0
     - 1,711
   * - r24
     - dxb_slice
     - SIGNOFF PASS on both levels, working build of 8ef273f
     - +40.3
     - 0
     - +9.7
     - 0
     - 0
     - 3,550
   * - r24
     - dxb
     - SIGNOFF PASS on both levels, release 1.3 metal patch, working build of 8ef273f
     - +42.7
     - 0
     - +11.5
     - 0
     - 0
     - 1,711
   * - r26
     - dxb_slice
     - SIGNOFF PASS, release run of 8353978 stopped at the top
     - +40.3
     - 0
     - +9.7
     - 0
     - 0
     - 3,550
   * - r26
     - dxb
     - SIGNOFF FAIL: the new RTL's synthesis was not built, so size, equivalence and gate level failed
     - +42.7
     - 0
     - +11.5
     - 0
     - 0
     - 1,711
   * - r27
     - dxb_slice
     - SIGNOFF PASS and release 1.3 on both levels, clean checkout of 590eb1a
     - +40.3
     - 0
     - +9.7
     - 0
     - 0
     - 3,550
   * - r27
     - dxb
     - SIGNOFF PASS and release 1.3 on both levels, clean checkout of 590eb1a
     - +42.7
     - 0
     - +11.5
     - 0
     - 0
     - 1,711
   * - r28
     - dxb_slice
     - SIGNOFF PASS, release 1.4's threshold swaps in the working build at 1b0fedd
     - +29.8
     - 0
     - +9.6
     - 0
     - 0
     - 3,550
   * - r28
     - dxb
     - SIGNOFF PASS, release 1.4's threshold swaps in the working build at 1b0fedd
     - +42.0
     - 0
     - +11.3
     - 0
     - 0
     - 1,711
   * - r29
     - dxb_slice
     - SIGNOFF PASS and release 1.4 on both levels, clean checkout of 913e8e0
     - +29.8
     - 0
     - +9.6
     - 0
     - 0
     - 3,550
   * - r29
     - dxb
     - SIGNOFF PASS and release 1.4 on both levels, clean checkout of 913e8e0
     - +42.0
     - 0
     - +11.3
     - 0
     - 0
     - 1,711
   * - r30
     - dxb_slice
     - SIGNOFF PASS, release 1.5's supply feeds in the working build at 1192df1, the slice as in release 1.4
     - +29.8
     - 0
     - +9.6
     - 0
     - 0
     - 3,550
   * - r30
     - dxb
     - SIGNOFF PASS, release 1.5's supply feeds in the working build at 1192df1
     - +42.0
     - 0
     - +11.1
     - 0
     - 0
     - 1,711
   * - r31
     - dxb_slice
     - SIGNOFF PASS and release 1.5 on both levels, clean checkout of 2ca2e49
     - +29.8
     - 0
     - +9.6
     - 0
     - 0
     - 3,550
   * - r31
     - dxb
     - SIGNOFF PASS and release 1.5 on both levels, clean checkout of 2ca2e49
     - +42.0
     - 0
     - +11.1
     - 0
     - 0
     - 1,711
   * - r32
     - dxb_slice_g2
     - SIGNOFF PASS at 1.2 GHz, working build, fifth pass
     - +31.9
     - 0
     - +10.5
     - 0
     - 0
     - 3,734
   * - r32
     - dxb_g2
     - SIGNOFF PASS at 1.2 GHz, working build, fifth pass
     - +35.1
     - 0
     - +10.8
     - 3
     - 0
     - 1,760
   * - r33
     - dxb_slice_g2
     - SIGNOFF PASS at 1.2 GHz, clean checkout of 75912f7, equal to r32
     - +31.9
     - 0
     - +10.5
     - 0
     - 0
     - 3,734
   * - r33
     - dxb_g2
     - SIGNOFF PASS at 1.2 GHz, clean checkout of 75912f7, equal to r32
     - +35.1
     - 0
     - +10.8
     - 3
     - 0
     - 1,760
   * - r35
     - dxb_slice_g2
     - SIGNOFF PASS at 1.2 GHz after the threshold stages, working build
     - +28.5
     - 0
     - +10.8
     - 0
     - 0
     - 3,734
   * - r35
     - dxb_g2
     - SIGNOFF PASS at 1.2 GHz after the threshold stages, working build
     - +30.3
     - 0
     - +10.8
     - 3
     - 0
     - 1,760
   * - r36
     - dxb_slice_g2
     - SIGNOFF PASS at 1.2 GHz, release 2.0, clean checkout of fd3a503, equal to r35
     - +28.5
     - 0
     - +10.8
     - 0
     - 0
     - 3,734
   * - r36
     - dxb_g2
     - SIGNOFF PASS at 1.2 GHz, release 2.0, clean checkout of fd3a503, equal to r35
     - +30.3
     - 0
     - +10.8
     - 3
     - 0
     - 1,760
   * - r37
     - dxb_lr
     - SIGNOFF PASS, DXB-LR's first routed pass and freeze, working build of 003de17
     - +72.3
     - 0
     - +11.9
     - 1
     - 0
     - 2,057
   * - r38
     - dxb_lr
     - SIGNOFF PASS, clean checkout of 8a69d08, equal to r37
     - +72.3
     - 0
     - +11.9
     - 1
     - 0
     - 2,057
   * - r39
     - dxb_lr
     - SIGNOFF PASS, DXB-LR's closure to release 3.0 (spares, threshold stages, composite registers at their pins), working build of 1ba455c
     - +39.0
     - 0
     - +12.5
     - 0
     - 0
     - 2,166
   * - r40
     - dxb_lr
     - SIGNOFF PASS and ``--release``, release 3.0, clean checkout of 1ba455c, equal to r39
     - +39.0
     - 0
     - +12.5
     - 0
     - 0
     - 2,166
   * - r41
     - dxb_lr
     - SIGNOFF PASS on all five levels, clean checkout of 0d435b4 with release 3.0's hashes, equal to r39
     - +39.0
     - 0
     - +12.5
     - 0
     - 0
     - 2,166
   * - r42
     - dxb_c
     - global route of the floorplan trial: release 1.5's top netlist in DXB-C's outline, three memory arrangements, bump grid chosen by the floorplan's IR
     - +46.0 (third arrangement, global route)
     - 0
     - n/a
     - 1
     - n/a
     - 1,191
   * - r43
     - dxb_slice_c
     - SIGNOFF PASS, DXB-C's first routed pass and freeze, working build of ec39207
     - +34.3
     - 0
     - +8.4
     - 0
     - 0
     - 3,547
   * - r43
     - dxb_c
     - SIGNOFF PASS, DXB-C's first routed pass and freeze, working build of ec39207
     - +23.6
     - 0
     - +12.4
     - 1
     - 0
     - 1,875
   * - r44
     - all seven levels
     - SIGNOFF PASS on all seven levels, clean checkout of f3a0f09, DXB-C's files equal to r43
     - +23.6 (dxb_c)
     - 0
     - +8.4 (dxb_slice_c)
     - 1 (dxb_c)
     - 0
     - 3,547 and 1,875
   * - r45
     - dxb_slice
     - SIGNOFF PASS, release 1.6 (release 1.4's layout), bist_en timed at 600.0 ps
     - +25.3
     - 0
     - +9.6
     - 0
     - 0
     - 3,550
   * - r45
     - dxb
     - SIGNOFF PASS, release 1.6, bist stage: 118 cells one or two thresholds down
     - +33.7
     - 0
     - +11.1
     - 0
     - 0
     - 1,711
   * - r45
     - dxb_slice_g2
     - SIGNOFF PASS, release 2.1, bist stage: 15 cells
     - +28.5
     - 0
     - +10.8
     - 0
     - 0
     - 3,734
   * - r45
     - dxb_g2
     - SIGNOFF PASS, release 2.1, bist stage: 123 cells
     - +30.3
     - 0
     - +10.8
     - 0
     - 0
     - 1,760
   * - r45
     - dxb_lr
     - SIGNOFF OPEN, bist stage: 189 cells and sizing, bist_en pending
     - -32.8 (bist)
     - -377
     - +12.5
     - 0
     - 0
     - 2,172
   * - r45
     - dxb_slice_c
     - SIGNOFF PASS, signed off again with bist_en timed
     - +34.3
     - 0
     - +7.2
     - 0
     - 0
     - 3,547
   * - r45
     - dxb_c
     - SIGNOFF PASS, signed off again with bist_en timed
     - +23.6
     - 0
     - +12.4
     - 1
     - 0
     - 1,875
   * - r46
     - dxb_lr
     - sign-off's timing checks only, a trial of the bist stage with two clock buffers of about 30 ps ahead of both composite branches: port skew 60.2 ps against 47.1
     - +3.1
     - 0
     - +9.8
     - n/a
     - n/a
     - n/a
   * - r46
     - dxb_lr
     - SIGNOFF PASS, bist stage with its own edits (chains to the slices, three clock buffers, 14 hold buffers), under the release margin, not released
     - +1.6
     - 0
     - +11.0
     - 0
     - 0
     - 2,173
   * - r47
     - dxb_slice
     - SIGNOFF PASS, the released slice (release 1.4's layout) signed off again on a new machine
     - +25.3
     - 0
     - +9.6
     - 0
     - 0
     - 3,550
   * - r47
     - dxb
     - SIGNOFF PASS, feed fill stage: six M3 patches over the notches of release 1.5's jogged feeds, not released
     - +34.4
     - 0
     - +11.1
     - 0
     - 0
     - 1,711
