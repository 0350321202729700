Release 2.3
===========

Release 2.3 adds stepping D0. Its figures come from one call on a clean checkout of commit
88c741c, with the build folder empty: ``make signoff-d0`` (03:43 to 05:12 UTC, exit 0), then ``make b0``,
``make GRADE=1250 gds``, ``make GRADE=c0 gds`` and ``make c1`` in the same checkout, so that the
released DEFs could be compared with release 2.2's. ``make b0`` stopped at first (below); the
others passed by 05:16, and ``make gds`` then ``make b0`` passed at 05:22.

``make signoff-d0`` built the A0 partition (the C0 partition's frozen start), C0's partition
with its views and parasitics, then D0's patched sources, the synthesis of D0's RTL and D0's top
over C0's partition, to GDS and parasitics. Then it ran the partition's C0 record run (R46), D0's
record run (R47) and release run (R48), D0's own checks with their two equivalence jobs, and D0's
hand-off views, the last three side by side.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Configuration
     - Verdict
     - Setup
     - Hold SS, FF (10 ps)
     - Worst data slew
     - IR drop
     - Power at TT
   * - R46
     - mrt_subtree-c0, record
     - SIGNOFF PASS, 29 passed
     - +105.5 ps
     - +19.5, +3.4 ps
     - 107.6 ps
     - 0.17%
     - 49.0 mW
   * - R47
     - mrt-d0, record, levels reading R46
     - SIGNOFF PASS, 29 passed
     - +81.5 ps
     - +18.2, +0.7 ps
     - 81.8 ps
     - 0.78%
     - 220.1 mW
   * - R48
     - mrt-d0, release
     - SIGNOFF PASS, 30 passed (record within 2%)
     - +81.5 ps
     - +18.2, +0.7 ps
     - 81.8 ps
     - 0.78%
     - 220.1 mW

R47 read D0's die as 235.872 x 394.848 um (93,134 um2), within its goal of 95,010 um2 and the
locked outline goal of 99,275 um2. Its bench ran D0's patched testbench's twelve runs on D0's
RTL, among them the reads of ID (0x4D525404) and of ERROR bit 1, and gatesim the same runs on
D0's synthesized and routed netlists, from three random starts and from all ones. Equivalence
(routed against synthesized) and the RTL check (against D0's RTL) passed. Mutants were caught at
96.7% (29 of 30) and 100% of control logic (20 of 20); the one survivor inverts the entry
queue's read_second_word, which runs/mutant_survivors.rst shows to change no output. Coverage
reached 99.4% of lines and 100% of branches. The top has 20,196 placed cells (2,834.7 um2) and 222,719 um of routed wire.
The worst hold is at FF on the ingress queue's write-data pins, from ``u_ingress.upper_flit``
(plan, section "Stepping D0"). Every figure of R47 equals the working-build run R45's, on the same
D0 DEF by SHA-256 (fe5ba536f904aa89…), and R46's equal release 2.2's R42.

D0's own checks passed in the same call (runs/excerpts/own_checks_d0.txt): B0's bars in C0's
constraints; the floorplan check on D0's placed top (spine 48.384 um, the RAMs' order, sides and
orientation, north pins centred, 2,080 port buffers, the column supply at 1,728 pin shapes, keep-
outs, layers, four chains over 3,103 scan flip-flops), which failed as it must on its two planted
faults; the spine figures of D0 and C0; the cuts at the middle band (908 and 806 wires); flat
timing at SS and FF in both modes (setup +74.9 ps, hold +17.9 and +2.1 ps, no transition over
120 ps); scan shift through every chain; the four-state reset on D0's RTL and routed netlist with
ID 0x4D525404; SLVT share 5.64%; channels 4.13 um; hold buffers 1.97% of cell area; port buffers;
the spare-cell check (364 spares in 36 sites) with its three planted faults; and equivalence of
D0's synthesized and routed netlists with D0's RTL, both proved equal. The hand-off views of D0
were written under build/d0/handoff/D0/mrt.

.. list-table:: Spine figures from ``scripts/spine_figures.tcl`` in the same call
   :header-rows: 1

   * - Figure
     - D0
     - C0
   * - Die
     - 235.872 x 394.848 um, 93,133.6 um2
     - 251.424 x 394.848 um, 99,274.3 um2
   * - Spine
     - 48.384 um
     - 63.936 um
   * - Standard cells in the spine
     - 2,617.5 um2, 18.13% of the spine less its RAMs
     - 2,535.7 um2, 12.32%
   * - Routed signal wire of the top
     - 223,021 um
     - 203,613 um

Released layouts rebuilt
------------------------

.. list-table:: SHA-256 of the DEFs rebuilt in the release 2.3 checkout against release 2.2
   :header-rows: 1

   * - DEF
     - Release 2.3 checkout
     - Release 2.2
   * - mrt_subtree A0
     - e5900813f671953d…
     - e5900813f671953d…
   * - mrt A0
     - 730d884a2ca430ec…
     - 730d884a2ca430ec…
   * - mrt_subtree B0
     - 5c3ead28ed2ccc99…
     - 5c3ead28ed2ccc99…
   * - mrt B0 (equal to A0)
     - 730d884a2ca430ec…
     - 730d884a2ca430ec…
   * - mrt_subtree-1250
     - 39a1c057b5c5fea1…
     - 39a1c057b5c5fea1…
   * - mrt-1250
     - 8bf40099f264c51c…
     - 8bf40099f264c51c…
   * - mrt_subtree C0
     - c1dea7cf8636301e…
     - c1dea7cf8636301e…
   * - mrt C0
     - 615d2a54e16ef4e1…
     - 615d2a54e16ef4e1…
   * - mrt C1
     - 799d5e852b293579…
     - 799d5e852b293579…

D0's DEF (fe5ba536f904aa89…) equals that of the working build from which N3 and R45 came. In
the same checkout sign-off's frozen check on the top's B0 was not run again; it was run in the
working build for this release and still refuses a final layout equal to its start
(signoff/pending).

What went wrong on the way
--------------------------

All of it happened in the working build before the call (runs/d0_layouts.rst). The first layout
at 48.384 um overflowed by one track at root queue 0's south edge, because the shared write data
forked in the middle band and crossed that edge twice. The second, with the fork at root queue
0's pin face and root queue 1 flipped, routed globally but the detailed router found no access to
the flipped RAM's pins, half a track off the M4 grid. The third moved it onto the grid and routed
clean. The floorplan check, first run on C0's top for D0's new checks, failed on the spare plan's
column cells in the port buffer columns, which C0's plan puts there; the check now lets the plan's
column clusters stand.

In the call itself, ``make b0`` stopped after the partition's ECO: its last step compares the B0
partition's abstract with A0's, and ``make signoff-d0`` had built the A0 partition's layout but
not its views, which ``make b0`` did not name as a prerequisite. ``make gds`` built them, and
``make b0`` then passed with the same DEFs. Commit c434fc4 adds the missing prerequisite.

What went unchecked
-------------------

* Sign-off's DRC samples windows of the GDS (192 of 960 on D0). The kit's whole-GDS rules were not
  run on D0.
* The cut reader counts nets that cross each cut in the global route against the vertical tracks
  in the spine before straps, and treats the RAM and its halo as blocking M1 to M4 alone.
* The spine was not laid out at any width above 48.384 um, since no layout showed the pin-face
  strip as the cause of an overflow.
* The SRAM's timing view is typical only, so figures on SRAM paths, power and IR drop are
  estimates.
