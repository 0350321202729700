C0 layouts
==========

Stepping C0 lays out A0's netlists with B0's figures in its own constraints and spare cells
placed after global placement. These are the working-build layouts that set its settings,
C1 to C9, and the first sign-off runs on them. Flow figures are the flow's own: setup WNS at
SS, hold WNS over SS and FF with 10 ps of uncertainty, utilization as the flow reports it.

.. list-table::
   :header-rows: 1

   * - Run
     - Level, change
     - Stage
     - Setup WNS
     - Hold WNS
     - Overflow
     - Cells
     - Utilization
   * - C1
     - partition, A0's settings with the spares
     - placement
     - +102.5
     - +18.0
     -
     - 25,614
     - 58.7%
   * - C2
     - placer's repairs left virtual
     - global route
     - +75.3
     - +2.8
     - 2
     - 22,515
     - 54.7%
   * - C3
     - C2 without spares
     - global route
     - +81.3
     - +5.1
     - 2
     - 22,299
     - 54.4%
   * - C4
     - C2 with M4 at its whole capacity
     - GDS
     - +78.4
     - +4.4
     - 0
     - 22,480
     - 54.6%
   * - C5
     - C4 with test_mode freed in the flow
     - GDS
     - +137.2
     - +4.2
     - 0
     - 22,637
     - 54.9%
   * - C6
     - C4 with one slew repair of the static test_mode net
     - global route
     - +48.3
     - +4.2
     - 3
     - 22,477
     - 54.6%
   * - C7
     - C6 with BUFx6f forks and A0's layer adjustments
     - GDS
     - +156.7
     - +5.0
     - 0
     - 22,471
     - 55.0%
   * - C8
     - C7 with the four egress link sites (253 spares)
     - GDS
     - +95.7
     - +4.0
     - 0
     - 22,448
     - 54.9%
   * - C9
     - top on C8 (364 spares)
     - GDS
     - +96.8
     - +2.9
     - 0
     - 25,174 with taps
     - 12.9% of the die

Placement
    With A0's settings the 120 ps transition made the timing-driven placer keep its own
    repair buffers, 3,100 more cells than A0 at placement (C1), as it had done for the speed
    grade. Leaving them virtual (C2) brought placement back to 21,537 cells and 52.9%.

Global route overflow
    C2 left two gcells over capacity at x = 34.2 to 35.3 um, y = 83.8 um, where the west
    units meet the channel. C3 shows that the spares are not the cause: without them two
    other gcells a few um away overflowed. The nets there are write data on its way from the
    third-level node's forks to both third-level queues, 147 um apart, and slew repair had
    split each 75 um branch with a BUFx3 near the channel (682 slew buffers in the strip x =
    30 to 40 um, against 61 in the whole A0 partition). Two settings had no effect: a lower
    placement density, which the placer raises to the 0.67 that the free area allows, and
    60 ps of RAM clock advance, which the tree cannot give since its earliest taps already
    arrive within 12 ps of the 50 ps goal. M4 at its whole capacity (C4) routed, but only
    just: the next change to placement (C6) overflowed again at the same place, as did
    routability-driven placement (no change to placement) and M2 at 0.2 (overflow 1). The
    fork buffer BUFx6f (C7) took 128 of the 2,797 cells out of that strip and routed with
    A0's adjustments and better setup, so C4's M4 setting was dropped.

The test_mode net
    The first sign-off of C4 (R32, record run in the working build) failed electrical on
    7 pins at 316 ps (SS) on one net: the inverted test_mode from an INVx1 over 80 um. Func
    holds test_mode at 0, so the flow's slew repair never saw that net. Freeing test_mode in
    the flow like scan_en (C5) repaired it but let paths through the test clamps into hold
    repair, which added 208 hold buffers. The flow now frees it for one slew repair before
    routing and holds it again (C6 onwards). The rest of R32 passed as far as it ran (frozen,
    equivalence, LVS, routing, slack, rtl, power, coverage); it was replaced by R33 before its
    verdict.

Egress link sites
    The spare-cell check on C4 put the worst reach at 87 um, from the egress credit buffers at
    the south edge to the fourth leaf's cluster. The plan's egress link sites (C8) bring the small
    gates within 42 um of every register and link buffer. The larger kinds stay with the
    logic clusters, and a leaf's egress data register at the north edge is 105 um from the
    nearest (the plan bounds that at 110 um).

The top
    C9 placed its 364 spares as planned and routed with no overflow and no router DRC. It
    needed no setting beyond the margins.
