B0 hold and slew ECO
====================

B0 adds the aging guard band to A0: 10 ps of hold uncertainty at every corner and a data
transition limit of 120 ps. The ECO script of each level (``eco/mrt_subtree.tcl``,
``eco/mrt.tcl``, run by ``make b0``) reads the routed A0 database under the B0 constraints
(``constraints/*.b0.*.sdc``), repairs slew and then hold in one round on the extracted
wires, and routes only the nets whose pins changed.

The A0 flow repairs hold to 10 ps beyond A0's uncertainty and slew to 30% under A0's
160 ps, so both A0 layouts reach B0's targets without change. The ECO keeps 5% of the
slew limit in hand (114 ps) for the difference between the flow's extraction and
sign-off's, and 5 ps of hold in the partition (2 ps at the top), since hold inside a
partition reads a few ps worse in flat timing than alone.

Release layouts (E3 and E4)
---------------------------

E3 ran on the partition's layout L12 and E4 on the top's layout L13, built from a clean
checkout of commit 52161d5 by ``make signoff``. Neither found anything to repair::

    eco: data slew 111.7 ps, hold 9.3 ps, 0 capacitance and 0 fanout misses: nothing to repair
    eco: data slew 76.6 ps, hold 9.2 ps, 0 capacitance and 0 fanout misses: nothing to repair

So each B0 database is its A0 database, written again, and the partition's B0 timing
views are written from it. Sign-off figures are R1 and R3 for A0 and R2 and R4 for B0
(runs/release_1.rst); the ECO's own figures are from its report on the flow's extraction.

.. list-table:: Before and after, release layouts
   :header-rows: 1

   * - Figure
     - mrt_subtree A0 (L12)
     - mrt_subtree B0 (E3)
     - mrt A0 (L13)
     - mrt B0 (E4)
   * - Hold WNS at SS with 10 ps, sign-off (ps)
     - +28.5
     - +28.5
     - +31.0
     - +31.0
   * - Hold WNS at FF with 10 ps, sign-off (ps)
     - +9.2
     - +9.2
     - +8.9
     - +8.9
   * - Endpoints below zero, total hold slack
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0
   * - Worst data slew, ECO report (ps)
     - 111.7 (``rebuffer3989/A``)
     - 111.7
     - 76.6 (``rebuffer2235/A``)
     - 76.6
   * - Worst slew in sign-off at SS (ps)
     - 108.8 (``rebuffer1161/A``)
     - 108.8, at most 120
     - 96.3 (``clkbuf_0_reg_clk/A``)
     - 96.3, at most 120
   * - Nets above 120 ps
     - 0
     - 0
     - 0
     - 0
   * - Worst setup slack at SS, sign-off (ps)
     - +157.4
     - +157.4
     - +23.9
     - +23.9
   * - Flat timing, setup at SS and hold at FF (ps)
     -
     -
     - +19.6 and +14.2 (5 ps)
     - +19.6 and +9.2 (10 ps)
   * - Cells added, resized, moved
     -
     - 0, 0, 0 of 21,780 (0%)
     -
     - 0, 0, 0 of 17,421 (0%)
   * - Largest move
     -
     - 0 um
     -
     - 0 um
   * - Hold-buffer area (share of cell area)
     - 1.64% (802 cells)
     - 1.64%
     - 1.69% (582 cells)
     - 1.69%

The B0 layouts equal A0's, so sign-off's frozen check stops with "frozen.start is the
final layout itself" at both levels. It stands in signoff/pending as a tool row, with
``make check-eco-mrt_subtree`` and ``make check-eco-mrt`` in its place, and so does the
top's levels check, which needs the partition's B0 run to say PASS.

Earlier layouts (E1 and E2)
---------------------------

Run E1 started from the partition's layout L9 and run E2 from the top's layout L10 (both of
commit 9e3eba2), with E1's timing views. B1 and B2 are their sign-off runs. These layouts
were superseded by L12 and L13.

E1 found two nets between 114 and 116 ps. The slew repair split the load of one with a new
buffer (``load_slew7636``) and resized two buffers on the other (``load_slew7363`` to SLVT,
``rebuffer1623`` to LVT). Three cells of 22,161 were touched and none moved; the router
rewired 5 nets and moved 123 neighbours' wires (sign-off's ``nets_rerouted``), and its DRC
report is empty. E2 found nothing to repair, so the top's database was A0's, written again.

.. list-table:: E1, partition (sign-off with 10 ps of hold uncertainty; A0 hold is S3's less 5 ps)
   :header-rows: 1

   * - Figure
     - A0 (L9)
     - B0 (E1)
   * - Hold WNS at SS and FF (ps)
     - +28.6, +8.4
     - +28.6, +8.4
   * - Worst data slew, ECO report (ps)
     - 115.6 (``load_slew7419/A``)
     - 113.2 (``load_slew5408/A``)
   * - Worst slew in sign-off, SS (ps)
     - 119 (``clkbuf_0_clk/A``)
     - 117.9 (``clkbuf_0_clk/A``)
   * - Worst setup slack, SS (ps)
     - +168.1
     - +168.0
   * - Cells added, resized, moved
     -
     - 1, 2, 0 (3 of 22,161, 0.014%)
   * - Hold-buffer area
     - 1.59%
     - 1.59%

The worst slew that sign-off reported on L9 was the clock pin's wire into the tree's root
buffer, which it times against the data limit. It is part of the frozen clock tree and met
the B0 limit by 2 ps. On E2 flat timing under the B0 constraints gave setup +34.2 ps at SS
and hold +27.6 ps at SS and +4.9 ps at FF, and sign-off (B2) read hold +8.1 ps at FF.

Trial rounds
------------

Since neither level needed hold repair, the repair path was tried once on each of L9 and
L10 with a hold margin of 12 ps in a scratch folder, and not kept. On the partition it
inserted 290 hold buffers for 287 endpoints and routed them with no violation (hold at FF
+12.0 ps). On the top a first trial inserted nothing: hold repair found no room in the
filled rows, and still removed the wires of the 24 nets it had tried, so that the final
extraction stopped on 24 open nets (tools/README.rst has the router's messages). The round
now takes the fill out before any repair, and runs only where the slack or slew asks for
it, so that a level that meets B0 keeps its fill and wires. The second trial on the top
inserted 167 hold buffers, resized 3 cells, moved them by 0.54 um at most, and routed
clean (hold at FF +10.5 ps).

Own checks
----------

``make checks-b0`` on E3 and E4 passed (excerpts/own_checks_3.txt)::

    FIGURE eco_cells_added 0 removed 0 resized 0 moved 0 touched 0 of 21780 (0.000%)
    FIGURE eco_cells_added 0 removed 0 resized 0 moved 0 touched 0 of 17421 (0.000%)
    FIGURE hold_buffer_area_pct 1.64 (802 cells, 64.6 of 3939.1 um2)
    FIGURE flat_func_FF setup_wns_ps 274.7 setup_tns_ps 0.0 hold_wns_ps 9.2 hold_tns_ps 0.0
    PASS constraints/mrt.b0.func.sdc: hold uncertainty 10.0 ps on clk, reg_clk, data transition 120.0 ps

Each failed once on a bad input in tests/cases: ``eco_beyond_limits_bad.def`` against
``eco_start.def`` fails all eight ECO limits (``eco_within_limits_good.def`` passes),
``hold_buffers_over_limit_bad.def`` fails the hold-buffer share (11.11%), the constraints
``mrt_hold_40ps_bad`` fail flat timing (hold -25.1 ps at FF) and the B0 bars, and the A0
functional SDC fails the B0 bars (5 ps, 160 ps)::

    FAIL cells touched: 5 of 102 cells, 4.902% (at most 3.0%)
    FAIL largest move: 6.000 um, u_3 (at most 5.0 um)
    FAIL no register added: 1 added r_2
    FAIL hold buffers take 11.11% of cell area, above 10%
    FAIL flat timing misses in func at FF
    FAIL constraints/mrt.func.sdc: clk hold uncertainty 5 ps, B0 needs 10.0

The partition's abstract written from the B0 layout equals A0's byte for byte (``make
mrt_subtree-b0`` compares them). Equivalence of both B0 netlists with the RTL gave
EQUIVALENT (``make eq-b0-mrt_subtree eq-b0-mrt``), and the scan chains shift through both.

Sign-off
--------

B1 (partition, E1) gave SIGNOFF PASS, with the frozen check comparing E1 with L9
(``cells_added=1 cells_removed=0 cells_resized=2 cells_moved=0 nets_rerouted=123``). B2
(top, E2) stopped the frozen check with "frozen.start is the final layout itself", as R2
and R4 do on the release layouts.

A trial configuration with A0's SDCs (5 ps) and B0 clock entries of 10 ps still passed the
sdc check's uncertainty items. The locked limits give every clock of each mode its bar, the
first entry that matches binds, and a later named entry only tightens an entry whose name
and modes are both ``*``, so the B0 configurations cannot raise that bar. The 10 ps and the
120 ps therefore stand in the B0 SDCs alone, which timing and slew read (the slew items say
``at most 0.12``), and ``make check-b0-bars`` holds those SDCs to them.

Not checked
-----------

* The reset simulation runs on the synthesized netlists, which B0 does not change, and
  was not run on the B0 layouts.
* Neither release layout needed hold repair, so the hold path of the round has run only in
  the trials, on the earlier layouts L9 and L10.
