Runs
====

One row per layout or sign-off run that decided something. Timing is at SS (0.63 V,
100 C) with 5% OCV and 28 ps setup uncertainty. Flow figures come from the flow's own
timing on extracted wires, sign-off figures from ``signoff run``. Figures on paths that
touch an SRAM rest on its typical-only model and are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - Router DRC
     - Cells
     - Cell area (um2)
   * - L1, first layout of the real netlist
     - before 8d5de33
     - mrt_subtree
     - global route
     -
     -
     -
     - 5,867
     -
     -
     -
   * - L2
     - 8d5de33
     - mrt_subtree
     - GDS
     - +162.5
     - 0
     - met
     - 3
     - 0
     - 22,904
     - 3,882.9
   * - L3
     - 8d5de33
     - mrt
     - GDS
     - +30.9
     - 0
     - met
     - 0
     - 0
     - 19,165
     -
   * - S1, sign-off of L2
     - 8d5de33
     - mrt_subtree
     - sign-off
     - +180.0
     - 0
     - +10.6
     -
     - 0
     - 22,904
     - 3,882.9
   * - L4
     - bace2ce
     - mrt_subtree
     - GDS
     - +153.0
     - 0
     - met
     - 10
     - 0
     - 23,775
     -
   * - L5
     - bace2ce
     - mrt
     - GDS
     - +32.1
     - 0
     - met
     - 0
     - 0
     - 18,769
     -
   * - L6, egress buffers in a 4.32 um margin
     - 0bb8238
     - mrt
     - global route
     - -139.8
     - -15,247
     -
     - 57,201
     -
     - 21,564
     -
   * - L7
     - 748ea9a
     - mrt
     - GDS
     - +28.2
     - 0
     - met
     - 0
     - 0
     - 27,235
     -
   * - S2, sign-off of L4
     - 748ea9a
     - mrt_subtree
     - sign-off, PASS
     - +168.1
     - 0
     - +13.4
     -
     - 0
     - 23,775
     - 3,906.6
   * - F1, flat timing of L4 and L7
     - 748ea9a
     - both
     - flat timing
     - +28.2
     - 0
     - +9.9 (FF)
     -
     -
     -
     -
   * - L8, egress wired straight again
     - 371c2f2
     - mrt
     - GDS
     - +32.1
     - 0
     - met
     - 0
     - 0
     - 18,769
     -
   * - F2, flat timing of L4 and L8
     - 371c2f2
     - both
     - flat timing
     - +32.1
     - 0
     - +10.3 (FF)
     -
     -
     -
     -
   * - L9, SRAM supply vias in one cut
     - 9e3eba2
     - mrt_subtree
     - GDS
     - +153.0
     - 0
     - met
     - 10
     - 0
     - 23,775
     -
   * - L10
     - 9e3eba2
     - mrt
     - GDS
     - +34.2
     - 0
     - met
     - 1
     - 0
     - 18,764
     -
   * - S3, sign-off of L9
     - 9e3eba2
     - mrt_subtree
     - sign-off, PASS
     - +168.1
     - 0
     - +13.4
     -
     - 0
     - 23,775
     - 3,906.6
   * - S4, sign-off of L10
     - 9e3eba2
     - mrt
     - sign-off, OPEN (one tool row)
     - +40.8
     - 0
     - +13.1
     -
     - 0
     - 18,764
     - 2,244.9

   * - L11, egress port buffer columns
     - db525c4
     - mrt
     - GDS
     - +35.3
     - 0
     - met
     - 0
     - 0
     - 24,076
     -
   * - S5, sign-off of L11
     - db525c4
     - mrt
     - sign-off, FAIL (exceptions read an SDC edited during the run; record)
     - +39.3
     - 0
     - +13.2
     -
     - 0
     - 17,348
     - 2,569.3
   * - L12, thinner partition M5 grid
     - 9a9e927
     - mrt_subtree
     - GDS
     - +153.5
     - 0
     - met
     - 0
     - 0
     - 23,394
     -
   * - L13, top on L12
     - 9a9e927
     - mrt
     - GDS
     - +19.6
     - 0
     - met
     - 0
     - 0
     - 24,149
     -
   * - S6, sign-off of L12
     - 9a9e927
     - mrt_subtree
     - sign-off, FAIL (record only: wire length 4% below the record)
     - +157.4
     - 0
     - +14.2
     -
     - 0
     - 21,780
     - 3,892.0

   * - S7, sign-off of L13
     - 9a9e927
     - mrt
     - sign-off, FAIL (levels: S6's record item; record)
     - +23.9
     - 0
     - +13.9
     -
     - 0
     - 17,421
     - 2,571.3

   * - E1, B0 ECO of L9 (superseded)
     - after 49f4576
     - mrt_subtree
     - B0 ECO
     - +168.0
     - 0
     - +8.4 (10 ps)
     -
     - 0
     - 22,161
     -
   * - E2, B0 ECO of L10 (superseded)
     - after 49f4576
     - mrt
     - B0 ECO, no change
     - +40.8
     - 0
     - +8.1 (10 ps)
     -
     - 0
     -
     -
   * - E3, B0 ECO of L12
     - 52161d5
     - mrt_subtree
     - B0 ECO, no change
     - +153.5
     - 0
     - +9.3 (10 ps)
     -
     - 0
     - 23,394
     -
   * - E4, B0 ECO of L13
     - 52161d5
     - mrt
     - B0 ECO, no change
     - +19.6
     - 0
     - +9.2 (10 ps)
     -
     - 0
     - 24,149
     -
   * - R1, sign-off of L12, recorded
     - 52161d5
     - mrt_subtree
     - sign-off, PASS
     - +157.4
     - 0
     - +14.2
     -
     - 0
     - 21,780
     - 3,892.0
   * - R2, sign-off of E3, recorded
     - 52161d5
     - mrt_subtree-b0
     - sign-off, OPEN (frozen, tool row)
     - +157.4
     - 0
     - +9.2 (10 ps)
     -
     - 0
     - 21,780
     - 3,892.0
   * - R3, sign-off of L13, recorded
     - 52161d5
     - mrt
     - sign-off, SIGNOFF PASS, 29 passed
     - +23.9
     - 0
     - +13.9
     -
     - 0
     - 17421
     - 2571.3
   * - R4, sign-off of E4, recorded
     - 52161d5
     - mrt-b0
     - sign-off, SIGNOFF OPEN, 28 passed, open: frozen, levels (tool rows)
     - +23.9
     - 0
     - +8.9 (10 ps)
     -
     - 0
     - 17421
     - 2571.3
   * - R5, release check of L12
     - 52161d5
     - mrt_subtree
     - release, PASS
     - +157.4
     - 0
     - +14.2
     -
     - 0
     - 21,780
     - 3,892.0
   * - R6, release check of E3
     - 52161d5
     - mrt_subtree-b0
     - release, FAIL on the open frozen row
     - +157.4
     - 0
     - +9.2 (10 ps)
     -
     - 0
     - 21,780
     - 3,892.0
   * - R7, release check of L13
     - 52161d5
     - mrt
     - release, PASS
     - +23.9
     - 0
     - +13.9
     -
     - 0
     - 17421
     - 2571.3
   * - L14, A0 at its own margins
     - c28598b
     - mrt_subtree
     - GDS
     - +175.0
     - 0
     - +6.8
     - 0
     - 0
     - 22,755
     -
   * - L15, top on L14
     - c28598b
     - mrt
     - GDS
     - +91.2
     - 0
     - +1.2
     - 0
     - 0
     - 25,456
     -
   * - E5, B0 ECO of L14
     - c28598b
     - mrt_subtree
     - B0 ECO, 59 cells touched
     - +175.0
     - 0
     - +4.6 (10 ps)
     -
     - 0
     - 22,807
     -
   * - E6, B0 ECO of L15
     - c28598b
     - mrt
     - B0 ECO, 68 cells touched
     - +91.2
     - 0
     - +1.2 (10 ps)
     -
     - 0
     - 25,523
     -
   * - T7 to T10, sign-off of L14, L15, E5, E6 (slack, electrical, frozen)
     - c28598b
     - all four
     - partial, every item passed
     - +188.8, +97.0
     - 0
     - +4.9, +0.6; B0 +0.1, +0.1
     -
     -
     -
     -
   * - D1, D2, sign-off of E5 and E6 (placement, routing, DRC, LVS)
     - c28598b
     - B0 of both levels
     - partial, every item passed
     -
     -
     -
     -
     -
     -
     -
   * - A1, first clean make signoff, on L14 and L15
     - adb8089
     - mrt_subtree, mrt_subtree-b0
     - record runs FAIL on static drop (0.57%); top runs not started
     - +188.8
     - 0
     - +4.9
     -
     - 0
     -
     -
   * - L16, M5 straps at the row ends
     - 87c4844
     - mrt_subtree
     - GDS
     - +159.1
     - 0
     - +4.2
     - 0
     - 0
     - 22,939
     -
   * - L17, top on L16
     - 87c4844
     - mrt
     - GDS
     - +93.1
     - 0
     - +4.5
     - 0
     - 0
     - 25,331
     -
   * - T11 to T14, sign-off of L16, L17 and their ECOs E7, E8
     - 734e4c6
     - all four
     - partial, FAIL: B0 partition clk wire 122.5 ps
     - +179.2
     - 0
     - +3.3
     -
     -
     -
     -
   * - L18, a buffer beside each clock pin
     - 231e59c
     - mrt_subtree
     - GDS
     - +167.4
     - 0
     - +7.0
     - 0
     - 0
     - 22,859
     -
   * - L19, top on L18
     - 231e59c
     - mrt
     - GDS
     - +81.4
     - 0
     - +9.2
     - 0
     - 0
     - 25,295
     -
   * - E9, B0 ECO of L18
     - 742b195
     - mrt_subtree
     - B0 ECO, 99 cells resized or added
     - +167.4
     - 0
     - +3.4 (10 ps)
     -
     - 0
     - 22,885
     -
   * - E10, B0 ECO of L19
     - 742b195
     - mrt
     - B0 ECO, nothing to repair
     - +81.4
     - 0
     - +4.2 (10 ps)
     -
     - 0
     - 25,295
     -
   * - T17 to T19, sign-off of L18, L19, E9 (slack, electrical, clocks, power, IR, frozen)
     - 231e59c
     - mrt_subtree, mrt, mrt_subtree-b0
     - partial, every item passed
     - +180.7, +87.2
     - 0
     - +6.6, +8.7; B0 +2.9
     -
     -
     -
     -
   * - R8 to R11, record runs of L18, E9, L19, E10
     - 742b195
     - all four
     - PASS, PASS, PASS, OPEN (frozen: the top's B0 needs no change)
     - +180.7, +180.5, +87.2, +87.2
     - 0
     - +6.5, +3.1 (10 ps), +8.7, +3.7 (10 ps)
     -
     - 0
     - 21,245, 21,271, 18,567, 18,567
     - 3,852.2, 3,856.1, 2,690.9, 2,690.9
   * - R12 to R14, release checks of L18, E9, L19
     - 742b195
     - mrt_subtree, mrt_subtree-b0, mrt
     - PASS, PASS, PASS
     - +180.7, +180.5, +87.2
     - 0
     - +6.5, +3.1 (10 ps), +8.7
     -
     - 0
     -
     -
   * - bench_sub, bench_top, bench, coverage and mutants of the new bench
     - 19084e1
     - mrt_subtree, mrt
     - partial, every item passed; mutants 93.3% and 96.7%
     -
     -
     -
     -
     -
     -
     -
   * - partition_bench, bench, coverage and mutants with the partition bench
     - b06125f
     - mrt_subtree
     - partial, every item passed; mutants 96.7%
     -
     -
     -
     -
     -
     -
     -
   * - R15 to R18, record runs of release 1.2 (layouts L18, E9, L19, E10)
     - 483bbcd
     - all four
     - PASS, PASS, PASS, OPEN (frozen: the top's B0 needs no change); mutants 96.7% at both levels
     - +180.7, +180.5, +87.2, +87.2
     - 0
     - +6.5, +3.1 (10 ps), +8.7, +3.7 (10 ps)
     -
     - 0
     - 21,245, 21,271, 18,567, 18,567
     - 3,852.2, 3,856.1, 2,690.9, 2,690.9
   * - R19 to R21, release checks of release 1.2
     - 483bbcd
     - mrt_subtree, mrt_subtree-b0, mrt
     - PASS, PASS, PASS
     - +180.7, +180.5, +87.2
     - 0
     - +6.5, +3.1 (10 ps), +8.7
     -
     - 0
     -
     -
   * - G1, speed grade 1250: first partition layout at 0.800 ns
     - ef65ea0 (before its settings)
     - mrt_subtree-1250
     - GDS
     - +54.7 (flow)
     - 0
     - +4.4 (10 ps, flow)
     - 0
     - 0
     - 23,812
     - utilization 58.8%
   * - G2, placer repairs left virtual
     - ef65ea0 (before its last setting)
     - mrt_subtree-1250
     - global route
     - +38.9 (flow)
     - 0
     - -0.4 (10 ps, flow)
     - 3
     -
     - 23,627
     - utilization 59.0%
   * - G3, setup repair by sizing alone
     - ef65ea0
     - mrt_subtree-1250
     - GDS
     - +56.8 (flow); +53.1 alone at SS
     - 0
     - +4.6 (10 ps)
     - 0
     - 0
     - 20,584
     - 3,950.4; utilization 55.8%
   * - G4, top of the grade on G3
     - ef65ea0
     - mrt-1250
     - GDS
     - +46.3 (flow); +43.9 alone, +39.7 flat
     - 0
     - +1.5 (10 ps), flat +1.5
     - 0
     - 0
     - 18,440
     - 2,935.1
   * - R22, R23, first sign-off of G3 and G4 (record runs, working build)
     - 904435e, bcd319e
     - mrt_subtree-1250, mrt-1250
     - FAIL, FAIL: power (the workload ran at 0.943 ns), IR; at the top also DRC and LVS (no top GDS built), levels (started before the partition's run ended)
     - +86.9, +69.0
     - 0
     - +3.5, +0.4 (10 ps)
     -
     - 0
     -
     - 3,903.3, 2,739.0
   * - R24 to R26, first clean call of make signoff-1250 (R27 cut off)
     - 2aa67f0
     - mrt_subtree-1250, mrt-1250, mrt_subtree-1250 (release)
     - PASS, PASS, PASS; R27 (top release) ended with the session, no verdict
     - +86.9, not kept, +86.9
     - 0
     - +3.5, not kept, +3.5 (10 ps)
     -
     - 0
     - 20,584, not kept
     - 3,903.3, not kept
   * - R28 to R31, release 2.0: second clean call of make signoff-1250
     - 4a09707
     - mrt_subtree-1250, mrt-1250, then both with ``--release``
     - PASS, PASS, PASS, PASS
     - +86.9, +69.0, +86.9, +69.0
     - 0
     - +3.5, +0.4, +3.5, +0.4 (10 ps)
     -
     - 0
     - 20,584, 18,440
     - 3,903.3, 2,739.0
   * - C1 to C8, stepping C0: partition layouts with spares (runs/c0_layouts.rst)
     - before a3a9f74, C8 at a3a9f74
     - mrt_subtree-c0
     - placement to GDS; C2, C3 and C6 stopped at global route
     - +48.3 to +156.7 (flow)
     - 0
     - +2.8 to +5.1 (10 ps, flow)
     - 2, 2, 0, 0, 3, 0, 0 (C2 to C8)
     - 0
     - 25,614 (C1) to 22,448 (C8, with taps)
     - utilization 52.9% to 58.7%; C8 54.92%
   * - C9, C0 top on C8
     - a3a9f74
     - mrt-c0
     - GDS
     - +96.8 (flow); flat +95.7
     - 0
     - +2.9 (10 ps, flow), flat +2.9
     - 0
     - 0
     - 18,446
     -
   * - R32, first sign-off of C4 (record run, working build)
     - a3a9f74 (before its last settings)
     - mrt_subtree-c0
     - FAIL electrical: 7 pins at 316 ps on the inverted test_mode net; replaced by R33 before its verdict
     -
     - 0
     -
     -
     - 0
     - 22,480
     -
   * - R33, R34, sign-off of C8 and C9 (record runs, working build)
     - 64dc329
     - mrt_subtree-c0, mrt-c0
     - PASS, PASS (levels read R33)
     - +105.5, +101.8
     - 0
     - +3.4, +2.2 (10 ps)
     -
     - 0
     - 20,834, 18,446
     - 3,840.6, 2,740.0
   * - T1, trial metal-only change on C9 (runs/c0_trial.rst)
     - 64dc329
     - mrt-c0
     - routed, ECO check and flat timing pass
     - +54.7 (flow); flat +29.0
     - 0
     - +2.9 (10 ps, flow), flat +2.9
     -
     - 0
     - 18,446, none added
     -
   * - R35 to R38, release 2.1: clean call of make signoff-c0
     - 6c94f44
     - mrt_subtree-c0, mrt-c0, then both with ``--release``
     - PASS, PASS, PASS, PASS
     - +105.5, +101.8, +105.5, +101.8
     - 0
     - +3.4, +2.2, +3.4, +2.2 (10 ps)
     -
     - 0
     - 20,834, 18,446
     - 3,840.6, 2,740.0
   * - R39, trial T1 repeated in the same checkout, ``--only``
     - 6c94f44
     - mrt-c0-trial
     - PARTIAL, 12 run, 12 passed (frozen against C0 passed)
     - +76.0
     - 0
     - +2.2 (10 ps)
     -
     - 0
     - 18,446, none added
     -
   * - M1, C1's first netlist change on C9 (runs/c1_layouts.rst)
     - before 8b5a759
     - mrt-c1
     - global route; stopped on slew
     - +89.8 (flow)
     - 0
     - +2.5 (10 ps, flow)
     - 0
     -
     - 18,446, none added
     -
   * - M2 to M4, C1 with buffered long nets and a port buffer
     - 8b5a759 to f902a09
     - mrt-c1
     - routed, no cell moved
     - +96.8 (flow); flat +95.7
     - 0
     - +2.9 (10 ps, flow), flat +2.9
     - 0
     - 0
     - 18,446, none added
     -
   * - R40, first sign-off of M2 (working build)
     - 63294e0
     - mrt-c1
     - FAIL electrical: csr_wdata[1] met the AO22 with no port buffer; stopped
     -
     - 0
     -
     -
     - 0
     - 18,446
     -
   * - R41, sign-off of M4 (working build, patched bench)
     - c03571a
     - mrt-c1
     - every group passed up to record and goals
     -
     - 0
     -
     -
     - 0
     - 18,446
     -
   * - R42 to R44, release 2.2: clean call of make signoff-c1
     - 6368c1a
     - mrt_subtree-c0, mrt-c1, then mrt-c1 with ``--release``
     - PASS, PASS, PASS
     - +105.5, +101.8, +101.8
     - 0
     - +3.4, +2.2, +2.2 (10 ps)
     -
     - 0
     - 20,834, 18,446
     - 3,840.6, 2,740.0
   * - N1, D0's top at 48.384 um with C0's arrangement (runs/d0_layouts.rst)
     - before 989208f
     - mrt-d0
     - global route; stopped on overflow
     - +34.4 (flow)
     - 0
     - +0.4 (10 ps, flow)
     - 1
     -
     - 25,763 (flow, with taps)
     -
   * - N2, root queue 1 flipped, forks at root queue 0's pin face
     - before 989208f
     - mrt-d0
     - global route; detailed route refused (pins off the M4 grid)
     - +26.2 (flow)
     - 0
     - +2.1 (10 ps, flow)
     - 0
     -
     - 25,677 (flow, with taps)
     -
   * - N3, the flipped RAM on the M4 grid
     - 989208f
     - mrt-d0
     - GDS
     - +74.9 (flow); flat +74.9
     - 0
     - +2.1 (10 ps, flow), flat +2.1
     - 0
     - 0
     - 26,488 (flow, with taps)
     -
   * - R45, sign-off of N3 (working build, two calls with ``--only``)
     - 3d3a2ed
     - mrt-d0
     - every group passed but frozen, rebuilt, faults and record (not applicable or left to
       the release)
     - +81.5
     - 0
     - +18.2, +0.7 (10 ps)
     -
     - 0
     - 20,196
     - 2,834.7
   * - R46 to R48, release 2.3: clean call of make signoff-d0
     - 88c741c
     - mrt_subtree-c0, mrt-d0, then mrt-d0 with ``--release``
     - PASS, PASS, PASS
     - +105.5, +81.5, +81.5
     - 0
     - +3.4, +0.7, +0.7 (10 ps)
     -
     - 0
     - 20,834, 20,196
     - 3,840.6, 2,834.7
   * - P1, E0's first partition layout: RAM clock gates, C0's settings (runs/e0_layouts.rst)
     - before e6d46ee
     - mrt_subtree-e0
     - global route; standard cells 7.40 mW (flow estimate)
     - +146.4 (flow)
     - 0
     - -6.4 (10 ps, flow)
     - 0
     -
     -
     -
   * - P2, setup repair with power recovery
     - before e6d46ee
     - mrt_subtree-e0
     - global route; 7.41 mW (flow estimate), 1 cell resized
     - +152.0 (flow)
     - 0
     - -2.0 (10 ps, flow)
     - 1
     -
     -
     -
   * - P3, clock tree of BUFx4 to BUFx8, root BUFx8
     - before e6d46ee
     - mrt_subtree-e0
     - global route; 7.31 mW (flow estimate)
     - +105.8 (flow)
     - 0
     - +2.2 (10 ps, flow)
     - 2
     -
     -
     -
   * - P4, P3 with sink clustering (24 sinks, 40 um)
     - before e6d46ee
     - mrt_subtree-e0
     - global route; 7.24 mW (flow estimate)
     - +50.7 (flow)
     - 0
     - -0.4 (10 ps, flow)
     - 0
     -
     -
     -
   * - P5, P3 with sink clustering (32 sinks, 60 um)
     - before e6d46ee
     - mrt_subtree-e0
     - global route; 7.31 mW (flow estimate)
     - +87.5 (flow)
     - 0
     - +3.5 (10 ps, flow)
     - 2
     -
     -
     -
   * - P6, P4 with BUFx4f fork buffers
     - before e6d46ee
     - mrt_subtree-e0
     - global route; 7.01 mW (flow estimate)
     - +113.3 (flow)
     - 0
     - +2.2 (10 ps, flow)
     - 1
     -
     -
     -
   * - P7, P6 with fork padding 4
     - before e6d46ee
     - mrt_subtree-e0
     - global route; 6.97 mW (flow estimate)
     - +117.0 (flow)
     - 0
     - +4.2 (10 ps, flow)
     - 1
     -
     -
     -
   * - P8, P6 with fork padding 5
     - before e6d46ee
     - mrt_subtree-e0
     - global route; 6.94 mW (flow estimate)
     - +49.9 (flow)
     - 0
     - -1.7 (10 ps, flow)
     - 3
     -
     -
     -
   * - P9, P4 with BUFx5 fork buffers
     - before e6d46ee
     - mrt_subtree-e0
     - global route; 7.27 mW (flow estimate)
     - +141.1 (flow)
     - 0
     - +3.5 (10 ps, flow)
     - 2
     -
     -
     -
   * - P10, P4 with BUFx4f on the near forks and BUFx6f on the third-level pair
     - before e6d46ee
     - mrt_subtree-e0
     - global route; 7.20 mW (flow estimate)
     - +108.5 (flow)
     - 0
     - -2.9 (10 ps, flow)
     - 1
     -
     -
     -
   * - R49, t1, sign-off trial of P1's flow (working build, ``--only``)
     - before e6d46ee
     - mrt_subtree-e0
     - FAIL electrical: ICGx2 drove a RAM clock pin at 162.6 ps; power 42.275 mW, standard cells 7.177 mW
     - +166.4
     - 0
     - +3.9 (10 ps)
     -
     -
     -
     - 3,901.5
   * - R50, t2, flit register gated, P4's tree, layer adjustments (working build, ``--only``)
     - before e6d46ee
     - mrt_subtree-e0
     - PARTIAL, 12 run, 12 passed; power 42.082 mW, standard cells 6.984 mW
     - +131.1
     - 0
     - +4.0 (10 ps)
     - 0
     -
     -
     - 3,866.6
   * - R51, xB, R50 with C0's clock tree (working build, ``--only``)
     - before e6d46ee
     - mrt_subtree-e0
     - PARTIAL, 9 run, 9 passed; power 41.954 mW, standard cells 6.856 mW
     - +120.6
     - 0
     - +4.4 (10 ps)
     -
     -
     -
     -
   * - R52, t3, full sign-off trial with the measured RAM clock taps (working build)
     - da766ea
     - mrt_subtree-e0
     - FAIL on the record check alone (a trial has no record row), 29 passed; power 41.951 mW, standard cells 6.852 mW
     - +152.6
     - 0
     - +3.6 (10 ps)
     - 0
     - 0
     - 22,410
     - 3,838.4
   * - R53, top trial over R52's partition (working build, every group)
     - da766ea
     - mrt-e0
     - FAIL on levels and record alone (a trial's partition run has no record row), 29 passed; power 188.99 mW, own share 21.18 mW, standard cells 5.792 mW
     - +65.2
     - 0
     - +4.7 (10 ps); +19.2 at SS
     - 0
     - 0
     -
     - 2,684.5
   * - R54, partition with spare sites at the mean of all registers, M2 adjustment 0.15 (working build, ``--only`` timing, power)
     - b82da43
     - mrt_subtree-e0
     - PARTIAL, 9 passed; power 42.179 mW, standard cells 7.079 mW (clock network 1.156 mW); spare reach met
     - +128.5
     - 0
     - +3.9 (10 ps)
     - 0
     - 0
     -
     -
   * - R55, partition with C0's spare plan and a logic cluster at the north egress buffer, M2 0.15 (working build, ``--only`` timing, power)
     - b82da43
     - mrt_subtree-e0
     - PARTIAL, 9 passed; power 42.240 mW, standard cells 7.141 mW (clock network 1.283 mW); spare reach met
     - +150.5
     - 0
     - +4.6 (10 ps)
     - 0
     - 0
     - 22,646
     -
   * - R56 to R59, release 2.4: clean call of make signoff-e0
     - a3d3667
     - mrt_subtree-e0, mrt-e0, then both with ``--release``
     - PASS (29), PASS (30), PASS (30), PASS (31); power 41.95 and 188.99 mW
     - +153.0, +90.8
     - 0
     - +4.1, +2.4 (10 ps)
     - 0, 0
     - 0, 0
     - 20,797, 18,394
     - 3,838.6, 2,656.8
   * - R60 to R84, release 2.5: make signoff-all on the unchanged layouts with scan_en timed in shift
     - e674f7f (partitions), 8dbfaf8 (tops)
     - every released configuration, record then ``--release``; R65 and R66, the first A0 and
       1250 top records, failed on the unlisted reset crossings in shift
     - all PASS but mrt-b0 (OPEN, frozen); figures as release 2.4
     - as release 2.4
     - 0
     - as release 2.4
     - as release 2.4
     - as release 2.4
     - as release 2.4
     - as release 2.4

Records
-------

* ``synthesis_cell_count.rst``: cell counts of both levels and the egress buffer depth.
* ``partition_first_layout.rst``: congestion and IR drop on the first partition layout.
* ``partition_signoff_1.rst``: the first whole sign-off of the partition.
* ``mutants_1.rst``: the bench's first mutation run and the tests it called for.
* ``bench_assertions.rst``: the node and queue assertions, bound from the bench, and their faults.
* ``top_port_buffers.rst``: buffering the top's egress ports.
* ``signoff_2.rst``: the whole sign-off of both levels.
* ``eco_b0.rst``: the B0 ECO of both levels, before and after.
* ``release_1.rst``: the closing runs of release 1.0.
* ``partition_global_route.rst``: the causes of the partition's global-route overflow and its fix.
* ``a0_own_margins.rst``: A0 rebuilt at its own margins (W1 to W3, L14, L15), with the write-data forks.
* ``release_1_1.rst``: the closing runs of release 1.1.
* ``release_1_2.rst``: the closing runs of release 1.2.
* ``mutant_survivors.rst``: the six surviving mutants of release 1.1, the tests that catch four, the partition bench, and why the other two cannot be caught.
* ``grade_1250_start.rst``: the release layouts timed at 0.800 ns by class, the first grade layouts (G1 to G4) and the SRAM clock choice.
* ``release_2_0.rst``: the closing runs of release 2.0, the speed grade 1250, and the 1.06 GHz DEFs rebuilt beside it.
* ``c0_layouts.rst``: stepping C0's layouts with spares (C1 to C9), their global-route overflow and the test_mode net.
* ``c0_trial.rst``: the trial metal-only change on the C0 top, its route, slew and slack per leg.
* ``release_2_1.rst``: the closing runs of release 2.1, stepping C0, and the released DEFs rebuilt beside it.
* ``c1_layouts.rst``: stepping C1's metal-only change (M1 to M4), its slew fixes and the equivalence runs E1 to E6.
* ``release_2_2.rst``: the closing runs of release 2.2, stepping C1, and the released DEFs rebuilt beside it.
* ``d0_layouts.rst``: stepping D0's top at 48.384 um (N1 to N3), the overflow at the middle band, the flipped RAM off the M4 grid, the cuts and the working sign-off R45.
* ``release_2_3.rst``: the closing runs of release 2.3, stepping D0, and the released DEFs rebuilt beside it.
* ``e0_power_breakdown.rst``: where the power of C0's partition (R46) and D0's top (R47) goes, by SRAM part, group, kind and unit, against E0's targets.
* ``e0_layouts.rst``: stepping E0's RAM clock gates and their tap search, the partition layouts P1 to P10 with the flow's power estimate, the standard-cell attempts, the overflow at the west units' mouth, the trials R49 to R55, the spare reach and E0's RTL against D0's.
* ``release_2_4.rst``: the closing runs of release 2.4, stepping E0.
* ``shift_clocks.rst``: scan_en timed in shift (trials T1 to T5), sign-off's treatment of clock pins, the clock transition and scan_en checks on every configuration, and the runs R60 to R84 of release 2.5.
