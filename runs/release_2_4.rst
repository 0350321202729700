Release 2.4
===========

Release 2.4 adds stepping E0. Its figures come from one call on a clean checkout of commit
a3d3667, with the build folder empty: ``make signoff-e0`` (08:47 to 10:09 UTC, exit 2, on its last step alone: below). Beside it in the
same checkout, once E0's layouts were built, ``make gds``, ``make b0``, ``make GRADE=1250 gds``,
``make GRADE=c0 gds`` and ``make c1`` rebuilt the released layouts (08:52 to 08:59, each exit 0),
so that their DEFs could be compared with release 2.3's.

``make signoff-e0`` built C0's partition and D0's top, the starts of E0's frozen tables and
footprint checks, then E0's patched sources, the synthesis of E0's RTL at both levels, E0's
partition with its views and parasitics and E0's top over it, to GDS and parasitics. Then it ran
the partition's record run (R56) and release run (R58), the top's record run (R57, its levels
check reading R56) and release run (R59), E0's own checks and E0's hand-off views side by side,
and last the power-share check and its planted reports.

A first call, on commit 4bc2999, was stopped at 08:46 after its partition record run had passed.
Its layouts drove four RAM clock pins from ICGx3 gates at 83 to 85 ps at SS, over B0's 80 ps
clock transition, which sign-off's electrical check judged against the 120 ps data limit (run
record "Stepping E0: RAM clock gates, layouts and trials"). Commit a3d3667 makes every RAM
gate ICGx5, and the call was started again from an empty build folder.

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
   * - R56
     - mrt_subtree-e0, record
     - SIGNOFF PASS, 29 passed
     - +153.0 ps
     - +21.4, +4.1 ps
     - 110.3 ps
     - 0.19%
     - 41.95 mW
   * - R57
     - mrt-e0, record, levels reading R56
     - SIGNOFF PASS, 30 passed
     - +90.8 ps
     - +10.3, +2.4 ps
     - 109.5 ps
     - 0.83%
     - 188.99 mW
   * - R58
     - mrt_subtree-e0, release
     - SIGNOFF PASS, 30 passed (record within 2%)
     - +153.0 ps
     - +21.4, +4.1 ps
     - 110.3 ps
     - 0.19%
     - 41.95 mW
   * - R59
     - mrt-e0, release
     - SIGNOFF PASS, 31 passed (record within 2%)
     - +90.8 ps
     - +10.3, +2.4 ps
     - 109.5 ps
     - 0.83%
     - 188.99 mW

R56 and R57 met their power goals (46.2 and 207.4 mW) and the outline goals, and their frozen
tables found no change: the partition's ports, pins, pin order and outline against C0's routed
partition, and the top's ports, pins, pin order, outline, M8 and M9 against D0's routed top. The
bench ran E0's patched testbench's twelve runs on E0's RTL, with the queue checker bound, and
gatesim the same runs on E0's synthesized and routed netlists (24 items at each level). Bench
figures equal D0's: 4 cycles a cell, 1 flit a cycle at each egress, 22 cycles of latency.
Coverage was 100% of lines and branches in the partition, and 99.4% of lines and 100% of
branches at the top.

Mutants were caught at 96.7% (29 of 30) and 100% of control (20 of 20) in the partition, and at
93.3% (28 of 30, one proved equivalent, three set aside) and 95% of control (19 of 20) at the
top, against limits of 85% and 70%. Besides the entry queue's read_second_word, which
runs/mutant_survivors.rst shows to change no output, two mutants survived at the top, and both
hold a clock gate open: the test enable of a leaf queue's RAM gate inverted, and ``~empty`` stuck
at 1 in a RAM gate's enable. A gate held open clocks the RAM on cycles whose chip enable is low,
which changes no port cycle and only the RAM's power. The bench, which stays as released apart
from the expected ID, cannot see them, and no project check was added for them in this release.

.. code-block:: text

   goals power_mw 188.99 (at most 207.4)
   levels mrt_subtree build/signoff/mrt_subtree-e0/report.json says PASS
   frozen layer/M8 0 changes
   frozen layer/M9 0 changes

Power
-----

``make GRADE=e0 check-power-shares`` read both record runs against the reference figures of R46
and R47 (runs/e0/reference_power.json):

.. list-table:: Power at TT on the workload run (mW)
   :header-rows: 1

   * - Share
     - Partition C0 (R46)
     - Partition E0 (R56)
     - Top D0 (R47)
     - Top E0 (R57)
   * - Total
     - 48.994
     - 41.951 (-14.4%)
     - 220.096
     - 188.986 (-14.1%)
   * - The top's own share (at most 22.6)
     -
     -
     - 24.121
     - 21.182
   * - SRAM adders
     - 21.000
     - 21.000
     - 9.000
     - 9.000
   * - SRAM Liberty
     - 21.005
     - 14.099 (-32.9%)
     - 9.090
     - 6.390 (-29.7%)
   * - Clock network
     - 1.052
     - 0.988
     - 0.877
     - 0.902
   * - Registers
     - 2.710
     - 2.602
     - 1.426
     - 1.430
   * - Combinational
     - 3.227
     - 3.263
     - 3.727
     - 3.459
   * - Standard cells (at most 6.290, 5.428)
     - 6.989
     - 6.852 (-2.0%)
     - 6.031
     - 5.791 (-4.0%)

The top's own share and both totals meet their targets. The standard cells miss theirs at both
levels, and the check reads each miss OPEN from its row in signoff/pending:

.. code-block:: text

   PASS top's own share: mrt-e0 21.182 mW (188.986 less its partitions' 167.805), at most 22.6 mW
   OPEN partition standard-cell power: mrt_subtree-e0 6.852 mW, 2.0% below mrt_subtree-c0's 6.989 mW (at least 10%, so at most 6.290 mW) (pending as e0:power_shares:partition_standard_cells)
   OPEN top's own standard-cell power: mrt-e0 5.791 mW, 4.0% below mrt-d0's 6.031 mW (at least 10%, so at most 5.428 mW) (pending as e0:power_shares:top_standard_cells)

The call's own last step, these two checks, failed before reading anything: the recipe named
E0's run folders by a variable set before ``SIGNOFF_OUT`` was defined, and then took each level's
folder by a name that make had already expanded, so the script was called without a run folder.
Commits d8a146e and 6b606c0 fix the recipe, and both checks were run again in the same checkout,
on the call's runs, after it (``runs/excerpts/power_shares_e0.txt``). Both breakdowns agreed with
their reports on every figure, and the planted reports behaved:

.. code-block:: text

   PASS targets_met passes
   PASS own_share fails: FAIL top's own share: mrt-own_share 23.200 mW (187.358 less its partitions' 164.158), at most 22.6 mW
   PASS cell_saving fails: FAIL partition standard-cell power: mrt_subtree-cell_saving 6.639 mW, 5.0% below mrt_subtree-c0's 6.989 mW (at least 10%, so at most 6.290 mW)
   PASS truncated fails: FAIL build/e0/checks/power_cases/truncated/signoff/mrt_subtree-truncated/power/instances.tsv: unparsed line 56888 (no line end, the file is cut short)
   PASS group_mismatch fails: FAIL mrt_subtree-group_mismatch clock_power_mw: 0.988 mW from the tables disagrees with report.json's 1.038 mW
   PASS missing_figure fails: FAIL build/e0/checks/power_cases/missing_figure/signoff/mrt_subtree-missing_figure/report.json: missing figure sequential_power_mw

The SRAM part of the saving is the model's figure: its Liberty charges 1.345 pJ on every clock
edge whether or not the chip enable is set, and the gates stop about 35% of the edges. Glitch
power is left out by sign-off, and no saving is claimed for it.

Own checks and views
--------------------

E0's own checks (excerpt ``runs/excerpts/own_checks_e0.txt``) passed: B0's bars in C0's
constraints with their bad case, the footprint of the partition against C0's and of the top
against D0's with its case, the floorplan check of both levels with two planted faults, the
spare check of both levels with their planted faults, scan shift through every chain (0 of 128
bits wrong), the four-state reset on E0's RTL and synthesized netlists, SLVT share (6.82% and
6.27%), utilization (54.89%), channels (4.13 um), hold buffers (0.67% and 1.49% of cell area),
port buffers, flat timing at SS and FF in both modes (setup +85.1 ps, hold +10.5 and +2.4 ps in
func), and four equivalence jobs that prove both levels' synthesized and routed netlists equal to
E0's RTL. The spare check's reach in the partition is read OPEN from signoff/pending (121.9 um
against 110 um at the north egress valid buffer). The hand-off views of both levels (GDS, LEF,
Liberty at SS, TT and FF, netlist, SPEF at each corner, SDC of func and shift) stand under
build/e0/handoff/E0/LEVEL.

The spine's figures, run after the call in the same checkout (``make GRADE=e0
check-spine-figures``), read 16.90% standard-cell utilization and 218,697 um of wire, against
D0's 18.13% and 222,719 um.

Released layouts
----------------

.. list-table:: SHA-256 of the DEFs rebuilt in the release 2.4 checkout, against release 2.3's
   :header-rows: 1

   * - Layout
     - DEF
     - Equal to release 2.3's
   * - A0 partition, top
     - build/mrt_subtree/pnr/8_finish.def, build/mrt/pnr/8_finish.def
     - yes, yes
   * - B0 partition, top
     - build/mrt_subtree/eco/9_eco.def, build/mrt/eco/9_eco.def
     - yes, yes
   * - Grade 1250 partition, top
     - build/1250/mrt_subtree/pnr/8_finish.def, build/1250/mrt/pnr/8_finish.def
     - yes, yes
   * - C0 partition, top
     - build/c0/mrt_subtree/pnr/8_finish.def, build/c0/mrt/pnr/8_finish.def
     - yes, yes
   * - C1 top
     - build/c1/mrt/eco/9_c1.def
     - yes
   * - D0 top
     - build/d0/mrt/pnr/8_finish.def
     - yes

E0's DEFs are 92579439... (partition) and 14b8cc47... (top), and equal those of the working
build whose trials and checks the run record "Stepping E0: RAM clock gates, layouts and trials"
gives.

What went unchecked
-------------------

* The power checks did not pass inside the call: they ran after it, in the same checkout, once
  their recipe was fixed.
* Sign-off's DRC samples windows of each GDS. The kit's whole-GDS rules were not run on E0.
* ``--early`` was run on E0's placed DEFs of both levels in the working build, whose routed DEFs
  equal the call's by SHA-256 (5 groups passed at each level), and not in the call. CI runs it on
  the partition.
* E0's RTL was compared with D0's in the working build (``make GRADE=e0 eq-e0-d0-LEVEL``), not in
  the call. The tool finds them different at the RAM clock pins, as expected, and the bench
  stands in.
* The two surviving top mutants that hold a RAM's clock gate open have no test.
* The SRAM model's power is not a real memory's, and its timing view is typical only.
