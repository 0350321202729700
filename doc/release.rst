========================
Pupuke-MRT release notes
========================

Release 2.5
===========

Release 2.5 of Pupuke-MRT is the code of commit 8dbfaf8; later commits add records, documents and
pending rows.
It changes constraints, sign-off configurations and checks, and no layout: every released DEF
rebuilds equal to release 2.4's by SHA-256.

* The shift constraints of both levels, at every stepping and grade, leave scan_en free
  (test_mode stays at 1). Its wires to every scan flip-flop's SE pin and every clock gate's test
  enable are timed at the 10 ns shift clocks from its 4 ns budget, setup and hold at SS and FF.
  The partition's sign-off now times 36,066 to 36,135 endpoints against 29,785 to 29,831, and the
  top's 22,482 to 22,549 against 19,351 to 19,397.
* The top's register port crossing bounds are set in each mode's constraints. Func keeps the
  clock-to-clock form; shift starts them from each side's registers, so that scan_en, timed
  against clk, keeps its budget and hold check into chain 19's reg_clk flip-flops. A
  clock-to-clock bound would hold its 4 ns input delay to 943 ps.
* The top configurations list the reset crossings for shift too.
* ``make check-shift-clocks`` holds every clock pin of each level of every configuration to 80 ps
  at SS and FF in both modes (scripts/clock_transition.tcl), and times scan_en in shift with flat
  timing, which now fails on clock-path transition misses and where no path from scan_en is
  timed. Two planted cases fail it as they must. Sign-off's electrical check holds clock pins to
  the data limit alone, which a 'tool:' row in signoff/pending names; this check stands in.
* ``make signoff-all`` runs every configuration's record and release runs side by side.

The figures come from ``make signoff-all`` in this checkout, on a build made from an empty build
folder with the layout inputs of 8dbfaf8, which are aa56201's (the DEFs equal release 2.4's).
The partition runs started at commit e674f7f and the top runs, after the first two failed on
the shift crossings, at 8dbfaf8, which changes only the tops' configurations. The pending row
on the clock transition was added while they ran and names no check of sign-off (run record
"Shift constraints and clock transition").

What is signed off
------------------

Each configuration gave SIGNOFF PASS on its record run and on its release run, with the
constraints and configurations of this release, except B0's top, which stays OPEN on the frozen
check as in release 2.4.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Record run
     - Release run
   * - mrt_subtree (A0)
     - R63, PASS (28)
     - R70, PASS (29)
   * - mrt (A0)
     - R77, PASS (29), levels reading R63
     - R84, PASS (30)
   * - mrt_subtree-b0
     - R62, PASS (29)
     - R68, PASS (30)
   * - mrt-b0
     - R78, OPEN (29 passed; frozen, 'tool:')
     - not run: its record run is OPEN
   * - mrt_subtree-1250
     - R64, PASS (28)
     - R67, PASS (29)
   * - mrt-1250
     - R76, PASS (29), levels reading R64
     - R83, PASS (30)
   * - mrt_subtree-c0
     - R61, PASS (29)
     - R75, PASS (30)
   * - mrt-c0
     - R74, PASS (30)
     - R82, PASS (31)
   * - mrt-c1
     - R73, PASS (30), levels reading R61
     - R81, PASS (31)
   * - mrt-d0
     - R72, PASS (29), levels reading R61
     - R80, PASS (30)
   * - mrt_subtree-e0
     - R60, PASS (29)
     - R69, PASS (30)
   * - mrt-e0
     - R71, PASS (30), levels reading R60
     - R79, PASS (31)

Setup, hold, transition, IR drop and power of every configuration equal release 2.4's: shift
adds the functional paths at the 10 ns clocks, whose hold equals func's, and scan_en's paths,
which have ample slack (README, "Targets and results").

What is open
------------

* B0 of the top, as in release 2.4 (signoff/pending, 'tool:'; R78).
* Sign-off does not hold clock pins to 80 ps (signoff/pending, 'tool:'); ``make
  check-shift-clocks`` stands in. E0's RAM clock gates' clock pins read 77.0 ps at SS.
* The top's sign-off times scan_en only to the partitions' pins, whose views carry no scan_en arc;
  flat timing times the whole path.
* E0's listed misses, as in release 2.4.

Release 2.4
===========

Release 2.4 of Pupuke-MRT is the code of commit a3d3667; later commits add records, documents,
notes, a pending-row note for the B0 frozen retry, an equivalence target's form and two fixes to
the power checks' recipe (d8a146e, 6b606c0), which failed as the call's last step and passed when
run again in the same checkout. It adds stepping E0, which takes power
out of both levels with D0's function, outlines and pins. A clock gate ahead of each queue RAM
stops its clock in cycles in which it can do nothing, the partition's input flit register loads
only with a flit, and ID carries the revision code 0x05 (0x4D525405). The partition is a new
layout in C0's outline with C0's abstract, and the top is laid out on D0's floorplan over four
E0 partitions. E0's RTL is the frozen RTL with C1's and D0's patches and ``eco/e0_rtl.patch``, and
its testbench and reference model are D0's patched copies with ``eco/e0_bench.patch``, which
changes only the expected ID. It keeps D0, C1, C0, the 1.06 GHz A0 and B0 and the speed grade
1250 as released.

The figures come from one ``make signoff-e0`` on a clean checkout of commit a3d3667, which built
C0's partition and D0's top (the starts of E0's frozen tables), E0's partition with its views and
parasitics and E0's top over it, ran the partition's record run R56 and release run R58, the
top's record run R57 and release run R59, E0's own checks and its hand-off views, and then the
power-share check and its planted cases (run record "Release 2.4").

What is signed off
------------------

* E0 of the partition: SIGNOFF PASS on signoff/mrt_subtree-e0.toml (R56, 29 passed), release
  check SIGNOFF PASS (R58, 30 passed). Its [frozen] table against C0's partition keeps ports, pins, pin order and outline, and
  its goal on power_mw is 46.2 mW.
* E0 of the top: SIGNOFF PASS on signoff/mrt-e0.toml (R57, 30 passed, its levels check reading
  R56), release check SIGNOFF PASS (R59, 31 passed). Its [frozen] table against D0's routed top keeps ports, pins, pin order,
  outline, M8 and M9, and its goal on power_mw is 207.4 mW.
* The equivalence of both levels' synthesized and routed netlists with E0's RTL.
* E0's own checks (``make GRADE=e0 checks-e0``): B0's bars in C0's constraints, the footprint of
  the partition against C0's and of the top against D0's, the floorplan check on D0's spine,
  spare cells with their planted faults, scan shift through every chain, the four-state reset on
  E0's RTL and netlists with ID 0x4D525405, SLVT share, utilization, channels, hold and port
  buffers, and flat timing at SS and FF with 10 ps and 120 ps.
* D0 as in release 2.3, C1 as in release 2.2, C0 as in release 2.1, the speed grade 1250 as in
  release 2.0, and the 1.06 GHz A0 of both levels and B0 of the partition as in release 1.2.

What is open
------------

* The partition's standard cells miss their target of 10% below C0's (at most 6.290 mW): R56
  reads 6.852 mW, 2.0% below. The clock tree and fork buffer changes that the flow's estimate
  favoured raised the clock network in sign-off or overflowed at global route, and the remaining
  ungated registers are in the admission loop. The miss stands in signoff/pending, and the
  power-share check reads it OPEN from there.
* The top's own standard cells miss theirs (at most 5.428 mW): R57 reads 5.791 mW, 4.0% below
  D0's. The port buffer columns, the spine's slew repeaters and the entry buses carry valid data
  only, and BUFx4f in the columns overflowed at global route. It stands in signoff/pending.
* The partition's spare reach at the north egress valid buffer is 121.9 um against 110 um. The
  two plans that met it raised the clock network by 0.17 and 0.30 mW, so the partition keeps
  C0's plan, and the miss stands in signoff/pending; the spare check reads it OPEN.
* B0 of the top is not signed off by the command, as in release 2.3 (signoff/pending, 'tool:').
* The SRAM part of every saving is what its Liberty charges, 1.345 pJ on every clock edge with or
  without the chip enable, not a figure of a real memory. Glitch power is left out, and no saving
  is claimed for it.

What is new
-----------

* The specification gives E0's ID. The integration notes say that E0 drops in for D0, with new
  power and partition views.
* ``make GRADE=e0`` builds both of E0's levels in build/e0, ``make GRADE=e0 checks-e0`` runs the
  project's checks on them, ``make GRADE=e0 handoff`` writes the views of both levels, and ``make
  signoff-e0`` does all of it from a clean checkout. ``make e0-sources`` writes the patched RTL,
  testbench and model alone (build/e0/src).
* The tree stage can hang each queue RAM's clock gate beside its clock pin and choose its tap and
  size by the arrival measured at the pin, within 8 ps of its goal. Global route can take out the
  setup repair's buffers from before the tree ahead of its own repair. Both are off for A0 to D0.
* ``scripts/power_breakdown.py`` splits a sign-off run's power by SRAM part, group, kind and unit,
  and checks E0's shares against R46 and R47, whose figures stand in runs/e0/reference_power.json.
  ``make GRADE=e0 check-power-shares`` runs it on E0's record runs, and ``make GRADE=e0
  check-power-cases`` on six planted reports. ``scripts/flow_power.tcl`` estimates a layout
  stage's power on a sign-off run's activity.
* E0's top places its spare sites at the mean place of all of a unit's registers
  (``flow/spares-mrt-e0.tcl``). The spare check and the power-share check read a miss listed in
  signoff/pending as OPEN, under the row's key, and fail when the row is missing.
* The simulation's cell models carry ICGx4 and ICGx5, which E0's RAM clock gates use.

Figures
-------

.. list-table:: Stepping E0 beside D0 (10 ps hold uncertainty, 120 ps data transition); E0 from runs R56 to R59 (commit a3d3667), D0 from R46 and R47 (commit 88c741c); D0's partition is C0's
   :header-rows: 1

   * - Figure
     - Limit
     - mrt_subtree E0
     - mrt_subtree C0
     - mrt E0
     - mrt D0
   * - Function
     -
     - RAM clock gates, flit register gated
     -
     - D0's; ID 0x4D525405
     - ID 0x4D525404
   * - Power at TT, workload run
     - 46.2 mW, 207.4 mW
     - 41.951 mW
     - 48.994 mW
     - 188.986 mW
     - 220.096 mW
   * - The top's own share
     - 22.6 mW
     -
     -
     - 21.182 mW
     - 24.121 mW
   * - Standard cells
     - 6.290 mW, 5.428 mW (target)
     - 6.852 mW
     - 6.989 mW
     - 5.791 mW
     - 6.031 mW
   * - SRAM Liberty
     -
     - 14.099 mW
     - 21.005 mW
     - 6.390 mW
     - 9.090 mW
   * - Cell area
     -
     - 3,838.6 um2
     - 3,840.6 um2
     - 2,656.8 um2
     - 2,834.7 um2
   * - Setup slack at SS, 5% OCV, 28 ps uncertainty
     - 0 or more
     - +153.0 ps
     - +105.5 ps
     - +90.8 ps; flat +85.1 ps
     - +81.5 ps; flat +74.9 ps
   * - Hold slack at SS and FF
     - 0 or more
     - +21.4 ps, +4.1 ps
     - +19.5 ps, +3.4 ps
     - +10.3 ps, +2.4 ps; flat +10.5 ps, +2.4 ps
     - +18.2 ps, +0.7 ps; flat +17.9 ps, +2.1 ps
   * - Data transition (clock 80 ps)
     - 120 ps
     - 110.3 ps
     - 107.6 ps
     - 109.5 ps
     - 81.8 ps
   * - Static IR drop
     - 0.5% partition, 1.5% top
     - 0.19%
     - 0.17%
     - 0.83%
     - 0.78%

Every queue RAM of E0 is clocked on about 65% of the workload run's edges, which took the
partition's SRAM Liberty power from 21.005 mW to 14.099 mW and the top's own from 9.090 mW to 6.390
mW (run record "Stepping E0: RAM clock gates, layouts and trials"). Each gate is ICGx5, which
drives the RAM's clock pin at 53 to 55 ps. The top's three RAM clocks land within 8 ps of their
goal, where D0's ingress queue was 20.4 ps late, and its hold at FF is +2.4 ps against D0's
+0.7 ps. The released A0, B0, grade 1250, C0, C1 and D0 DEFs rebuilt in the same checkout equal
release 2.3's. The SRAM's timing view is still typical only, so figures on SRAM paths, power and
IR drop remain estimates.

Release 2.3
===========

Release 2.3 of Pupuke-MRT is the code of commit 88c741c; later commits add records, documents,
notes and a missing prerequisite of ``make b0`` (commit c434fc4) only. It adds stepping D0, a
new top: C1's function (ERROR bit 1 EMPTY_BITMAP) synthesized into ordinary logic, the revision
code 0x04 in ID (0x4D525404), and a spine 15.552 um narrower than C0's, so that the die is
235.872 x 394.848 um (93,134 um2, 6.2% less). The partition is C0's, unchanged. D0's RTL is the
frozen RTL with C1's patch and ``eco/d0_rtl.patch``, and its testbench and reference model are
C1's patched copies with ``eco/d0_bench.patch``, which changes only the expected ID. It keeps
C1, C0, the 1.06 GHz A0 and B0 and the speed grade 1250 as released.

The figures come from one ``make signoff-d0`` on a clean checkout of commit 88c741c, which built
the A0 partition (C0's frozen start), C0's partition and D0's top over it, ran the partition's
C0 record run R46, D0's record run R47 and release run R48, D0's own checks and its hand-off
views (runs/release_2_3.rst). In the same checkout the A0, B0, grade 1250, C0 and C1 DEFs were
rebuilt and equal release 2.2's byte for byte.

What is signed off
------------------

* D0 of the top: SIGNOFF PASS on signoff/mrt-d0.toml (R47, its levels check reading the
  partition's C0 run R46), and the release check passes (R48). Its bench runs D0's patched
  testbench on D0's RTL and netlists, and its equivalence and mutants use D0's RTL. Its die of
  93,134 um2 meets its goal on die_area_um2 of 95,010 um2. It has no [frozen] table, since its
  outline is new.
* The equivalence proof of D0's synthesized and routed netlists against D0's RTL, one job each.
* D0's own checks (``make GRADE=d0 checks-d0``, runs/excerpts/own_checks_d0.txt): flat timing at
  SS and FF with 10 ps and 120 ps, scan shift through every chain, the four-state reset on D0's
  RTL and routed netlist, SLVT share, hold and port buffers, channels, B0's bars, the spare-cell
  check, the floorplan check of D0's spine, RAMs, pin sides, layers and column supply (each with
  planted faults that fail it), the spine figures and the cuts at the middle band.
* C1 as in release 2.2, C0 as in release 2.1, the speed grade 1250 as in release 2.0, and the
  1.06 GHz A0 of both levels and B0 of the partition as in release 1.2.

What is open
------------

* B0 of the top is not signed off by the command. Sign-off's frozen check refuses a final
  layout equal to its start. The row in signoff/pending starts with 'tool:', since this is a
  limit of the command and not of the design, and ``make check-eco-mrt`` stands in. Tried
  again with signoff 1.6d for release 2.3, it still refuses.
* D0's top hold at FF is thin: +0.7 ps in sign-off (+2.1 ps flat), at the ingress queue's
  write-data pins, whose clock lands 20 ps after its goal. C0's and C1's is +2.2 ps.

What is new
-----------

* The specification gives D0's ID and says that EMPTY_BITMAP exists where the revision code is
  0x03 or more. The integration notes say that D0 is not a drop-in for C0 or C1, give its
  outline and the pins that move, and tell software to test for a revision code of 0x03 or more.
* ``make GRADE=d0`` builds D0's top in build/d0 over C0's partition, ``make GRADE=d0 checks-d0``
  runs the project's checks on it, ``make GRADE=d0 handoff`` writes its views, and ``make
  signoff-d0`` does all of it from a clean checkout. ``make d0-sources`` writes the patched RTL,
  testbench and model alone (build/d0/src), and ``make GRADE=d0 TARGET`` runs any layout, check
  or hand-off target on D0's top, such as ``make GRADE=d0 mrt-groute`` or ``make GRADE=d0
  mrt-pictures``.
* The top's floorplan places its queue RAMs from an arrangement in the settings. A RAM whose
  reader stands north of it is flipped, and moved onto the M4 grid. A level may put the shared
  write data's fork at the northern pin face. A0, B0, the grade 1250, C0 and C1 keep their
  places and DEFs.
* The floorplan check reads a stepping's settings and holds the spine's width, its RAMs' order,
  sides and orientation, the north pins' centre and the column supply, with two planted faults
  that fail it. ``scripts/spine_figures.tcl`` measures die area, spine width, the spine's
  standard-cell utilization and wire length, and ``scripts/spine_cuts.py`` reads wires against
  tracks at the middle band's edges.
* CI runs D0's patches, its bench on D0's RTL, its top's placement with the floorplan check and
  its planted faults, and sign-off's early checks on that placement.

Figures
-------

.. list-table:: Stepping D0 beside C1 (top, 10 ps hold uncertainty, 120 ps data transition); D0 from runs R47 and R48 (commit 88c741c), C1 from R43 and R44 (commit 6368c1a), spine figures from the project's script in the same calls
   :header-rows: 1

   * - Figure
     - Limit
     - mrt D0 (commit 88c741c)
     - mrt C1 (commit 6368c1a)
   * - Function
     -
     - ERROR bit 1 EMPTY_BITMAP, synthesized; ID 0x4D525404
     - ERROR bit 1 EMPTY_BITMAP, in spares; ID 0x4D525403
   * - Die area
     - 95,010 um2 (D0's goal)
     - 93,134 um2 (235.872 x 394.848 um)
     - 99,274 um2 (251.424 x 394.848 um)
   * - Spine width
     - at most 53.136 um
     - 48.384 um
     - 63.936 um
   * - Standard-cell utilization of the spine
     -
     - 18.1%
     - 12.3%
   * - Wire length (top)
     -
     - 222,719 um
     - 203,810 um
   * - Setup slack at SS, 5% OCV, 28 ps uncertainty
     - 0 or more
     - +81.5 ps; flat +74.9 ps
     - +101.8 ps; flat +95.7 ps
   * - Hold slack at SS and FF
     - 0 or more
     - +18.2 ps, +0.7 ps; flat +17.9 ps, +2.1 ps
     - +18.6 ps, +2.2 ps; flat +20.0 ps, +2.9 ps
   * - Data transition (clock 80 ps)
     - 120 ps
     - 81.8 ps
     - 92.7 ps
   * - Static IR drop
     - 1.5% top
     - 0.78%
     - 0.72%
   * - Power at TT, workload run
     -
     - 220.1 mW
     - 219.8 mW

.. figure:: ../runs/mrt-d0_placement.png
   :width: 200
   :alt: Placement of the D0 top, with its narrower spine

   D0's top after placement, layout N3, whose DEF R45 and R47 judged.

The spine is 48.384 um, the plan's first width. Global route at that width cleared without
overflow once the shared write data forked at root queue 0's pin face and root queue 1 faced
its reader (runs/d0_layouts.rst), so the pin-face strip was never the cause of an overflow and
the spine was not widened.

D0 spends 20.3 ps of C0's setup slack (+81.5 ps against +101.8 ps at SS) and 1.5 ps of its hold
at FF (+0.7 ps against +2.2 ps), the latter at the ingress queue's write-data pins, whose clock
lands 20 ps after its goal (plan, section "Stepping D0"). The SRAM's timing view is still typical
only, so figures on SRAM paths, power and IR drop remain estimates.

Release 2.2
===========

Release 2.2 of Pupuke-MRT is the code of commit 6368c1a; later commits add records,
documents, the pending row's wording and the picture target ``make c1-picture`` only. It adds
stepping C1, the first functional change made in metal on C0: ERROR bit 1 (EMPTY_BITMAP), a
sticky flag set by every cell dropped for an empty bitmap, and the revision code 0x03 in ID
(0x4D525403). The change is an RTL patch to the register file and package
(``eco/c1_rtl.patch``), with the testbench and reference model changed by
``eco/c1_bench.patch``, and a script on C0's routed top (``eco/c1.tcl``) that wires 33 spare
cells to existing nets. Only wires and vias change. It keeps C0, the 1.06 GHz A0 and B0 and
the speed grade 1250 as released.

The figures come from one ``make signoff-c1`` on a clean checkout of commit 6368c1a, which
built the released A0 and C0 layouts that C1 is compared with and starts from, made C1, proved
it equal to the patched RTL, ran the partition's C0 record run R42, C1's record run R43 and
release run R44, C1's own checks and its hand-off views (runs/release_2_2.rst). In the same
checkout the A0, B0, grade 1250 and C0 DEFs were rebuilt and equal release 2.1's byte for
byte.

What is signed off
------------------

* C1 of the top: SIGNOFF PASS on signoff/mrt-c1.toml (R43, its levels check reading the
  partition's C0 run R42), and the release check passes (R44). Its bench runs the patched
  testbench on the patched RTL and on C1's netlist, and its equivalence and mutants use the
  patched RTL. Its [frozen] table against C0's routed top keeps base_layers, ports, pins, pin
  order, outline, the clock tree, M8 and M9, and found them unchanged. The partition is C0's,
  unchanged.
* The equivalence proof of C1's netlist against the patched RTL, before routing and after
  (``make c1``), with the flag and write data bit 1 mapped to their spare flip-flops
  (runs/c1_layouts.rst). The proof is made in two steps through a bridge netlist, since the
  tool's ladder proves a gated register only against a gated one. It fails on a copy whose
  read term skips the read clear.
* C1's own checks (``make checks-c1``): the ECO check in metal mode against C0 (every cell's
  master and place, fill too, the supply wires and the clock nets' wires), flat timing at SS
  and FF with 10 ps and 120 ps, scan shift through every chain, the four-state reset on the
  patched RTL and C1's netlist, SLVT share, hold and port buffers, B0's bars and the spare-cell
  check with the spares used listed.
* C0 as in release 2.1, the speed grade 1250 as in release 2.0, and the 1.06 GHz A0 of both
  levels and B0 of the partition as in release 1.2.

What is open
------------

* B0 of the top is not signed off by the command. Sign-off's frozen check refuses a final
  layout equal to its start. The row in signoff/pending starts with 'tool:', since this is a
  limit of the command and not of the design, and ``make check-eco-mrt`` stands in. Tried
  again with signoff 1.6d for release 2.2, it still refuses.
* The top's hold at FF is thin: +2.2 ps in sign-off (+2.9 ps flat) on C0 and C1 alike.

What is new
-----------

* The specification gives ERROR.EMPTY_BITMAP and the revision code as C1's, with rows in
  the table of concurrent events.
* The patched bench adds runs ``test=empty_bitmap`` and ``test=empty_bitmap_reset``: the flag
  set in mid-traffic and against CELLS_DROPPED, cleared by a write of one and kept by writes
  without bit 1, kept when set and cleared in one core cycle, cleared by a core reset alone,
  kept through a register reset alone, reads of ERROR and ID in the first cycle after each
  reset, and a core reset right after a read of ERROR. Every earlier run passes on the
  patched RTL and on C1's netlist.
* ``make c1`` builds C1 in build/c1 from the C0 layouts (patched sources, the patched RTL's
  synthesis, the change in two router sessions, GDS and the proofs), ``make checks-c1`` runs
  the project's checks on it, ``make handoff-c1`` writes its views, and ``make signoff-c1``
  does all of it from a clean checkout. ``make c1-sources`` writes the patched RTL, testbench
  and model alone (build/c1/src). The spare-cell check lists the spares that a change used.
* CI runs C1's patches and its bench on the patched RTL.

Figures
-------

.. list-table:: Stepping C1 beside C0 (top, 10 ps hold uncertainty, 120 ps data transition); C1 from runs R43 and R44, C0 from R36, both of their releases' clean runs
   :header-rows: 1

   * - Figure
     - Limit
     - mrt C1 (commit 6368c1a)
     - mrt C0 (commit 6c94f44)
   * - Function
     -
     - ERROR bit 1 EMPTY_BITMAP; ID 0x4D525403
     - ID 0x4D525401
   * - Spares used, by kind
     -
     - 33: 2 flip-flops, 5 AND2, 4 AO21, 3 each of AO22, OA21, OR2, inverters and
       BUFx2, 2 each of NAND2 and BUFx12f, 1 each of NOR2, XOR2 and TIEHI; 331 left
     - none; 364 in place
   * - Cells rewired, cells added, moved or resized
     - none added, moved or resized
     - 34 (the 33 spares and bit 1 of the read data register); 0
     -
   * - Wire added
     -
     - 475.7 um (203,810 um in all), 229 vias; 56 nets rerouted
     - 203,334 um
   * - Setup slack at SS, 5% OCV, 28 ps uncertainty
     - 0 or more
     - +101.8 ps; flat +95.7 ps
     - +101.8 ps; flat +95.7 ps
   * - Hold slack at SS and FF
     - 0 or more
     - +18.6 ps, +2.2 ps; flat +20.0 ps, +2.9 ps
     - +18.6 ps, +2.2 ps; flat +19.9 ps, +2.9 ps
   * - Data transition (clock 80 ps)
     - 120 ps
     - 92.7 ps
     - 92.7 ps
   * - Static IR drop
     - 1.5% top
     - 0.72%
     - 0.72%
   * - Power at TT, workload run
     -
     - 219.8 mW
     - 219.8 mW

.. figure:: ../runs/mrt-c1_placement.png
   :width: 200
   :alt: Placement of the C1 top, with the spares that the change used in red

   C1's top, layout M4 (the DEF of R41 and R43), with the spares that the change used in red.

C1 changes no sign-off figure of C0's timing, power or IR drop (R43 against release 2.1's
R36). Its new paths have 120.7 ps of setup slack or more at SS and 16.6 ps of hold or more at
FF in the flow's own timing of layout M4 (runs/c1_layouts.rst). A0's synthesis had removed
write data bit 1, so C1 holds it in a spare flip-flop on the register clock (review row 39).
The SRAM's timing view is still typical only, so figures on SRAM paths, power and IR drop
remain estimates.

Release 2.1
===========

Release 2.1 of Pupuke-MRT is the code of commit 6c94f44. It adds stepping C0, the next base
of both levels at 1.06 GHz. C0 lays out the A0 netlists of the frozen RTL (commit ca1bb87)
in A0's outlines, pins, floorplans, macro places, grids and port buffer columns, so it is a
drop-in replacement for the released block. Its constraints carry B0's 10 ps of hold
uncertainty and 120 ps of data transition from the start, and it carries spare cells at
both levels, so that a later fix can be made in the metal layers alone. It keeps the
1.06 GHz A0 and B0 and the speed grade 1250 as released.

The figures come from one ``make signoff-c0`` on a clean checkout of commit 6c94f44, which
built the released A0 layouts (the frozen starts), C0's layouts and views, ran the record
runs R35 and R36, the release runs R37 and R38, C0's own checks and its hand-off views,
followed by ``make signoff-trial`` (R39). In the same checkout the A0, B0 and grade 1250
DEFs were rebuilt and equal release 2.0's byte for byte. The runs are recorded in
runs/release_2_1.rst.

What is signed off
------------------

* C0 at both levels: SIGNOFF PASS on signoff/mrt_subtree-c0.toml (R35) and
  signoff/mrt-c0.toml (R36, its levels check reading R35), with the release check passing on
  both (R37, R38). Each configuration has a [frozen] table against the released A0 layout of
  its level.
* C0's own checks (``make GRADE=c0 checks-c0``, runs/excerpts/own_checks_c0.txt): the
  spare-cell check at both levels, which fails on a spare flip-flop with its scan enable
  tied, a spare gate with a floating input and a flip-flop in a column row; scan shift
  through every chain with the spares in them; the four-state reset on the routed netlists;
  flat timing at SS and FF with 10 ps and 120 ps; SLVT share, utilization, channels, hold
  buffers, port buffers; B0's bars in every C0 constraint file; and the footprint check of
  macros, pins and grid against A0, which fails on a moved macro.
* The speed grade 1250 as in release 2.0, and the 1.06 GHz design as in release 1.2: A0 of
  both levels and B0 of the partition.

What is open
------------

* B0 of the top is not signed off by the command. Sign-off's frozen check refuses a final
  layout equal to its start. The row in signoff/pending starts with 'tool:', since this is a
  limit of the command and not of the design, and ``make check-eco-mrt`` stands in. Tried
  again with signoff 1.6d on the layouts rebuilt for release 2.1, it still refuses.
* C0's top hold at FF is thin: +2.2 ps in sign-off (+2.9 ps flat).

What is new
-----------

* Spare cells: 253 in the partition (1.21% of its cells) and 364 at the top (1.97%), in
  clusters at each unit's control logic, the link controls, each egress group's column site
  and both ends of each channel, placed after global placement by ``flow/spares.tcl`` from
  the plan of each level (``flow/spares-LEVEL.tcl``). The plan's section "Stepping C0"
  derives their sites, kinds, counts and reach.
* Constraints of C0 by level and mode (``constraints/LEVEL.c0.MODE.sdc``) and settings over
  each level's (``flow/LEVEL-c0.tcl``): the partition's placer repairs stay virtual, its
  write-data forks use BUFx6f, and the static test_mode net gets one slew repair before
  routing.
* ``make GRADE=c0 ...`` builds and checks C0 in build/c0 (any layout, check or hand-off
  target, such as ``make GRADE=c0 mrt_subtree-place`` or ``make GRADE=c0
  check-spares-mrt``), and ``make signoff-c0`` signs it off from a clean checkout. Its own
  checks add the spare-cell check with planted faults, the footprint check against A0 and the
  bars check with an 80 ps clock transition.
* A trial metal-only change on the C0 top (runs/c0_trial.rst), not for release, and the ECO
  check's metal-only mode, which compares every cell, the supply wires and the clock nets'
  wires with the base. The trial (``make GRADE=c0 trial``) wired the register block's spare
  flip-flop to the column spares of the nearest and the farthest egress group, routed clean
  and met 120 ps, setup at SS and hold at FF, flat too. ``make signoff-trial`` judged it with a
  later metal-only change's frozen table, running sign-off's frozen, timing and layout groups
  in build/signoff/mrt-c0-trial (R39, ``--only``), and the ECO check found every cell, the
  grid and the clock wires unchanged. It matches no RTL.
* CI runs the bars check of C0's constraints, the footprint and metal-only cases of the ECO
  check, the partition's placement with the floorplan check, the spare-cell check and its
  planted faults on that placement, and sign-off's early checks.

Figures
-------

.. list-table:: Stepping C0 beside the released B0 (10 ps hold uncertainty, 120 ps data transition); C0 from runs R35 to R38 of commit 6c94f44, B0 from release 1.2
   :header-rows: 1

   * - Target
     - Limit
     - mrt_subtree C0
     - mrt_subtree B0
     - mrt C0
     - mrt B0
   * - Setup slack at SS, 5% OCV, 28 ps uncertainty
     - 0 or more
     - +105.5 ps
     - +180.5 ps
     - +101.8 ps; flat +95.7 ps
     - +87.2 ps; flat +70.3 ps
   * - Hold slack at SS and FF
     - 0 or more
     - +19.5 ps, +3.4 ps
     - +3.1 ps at FF
     - +18.6 ps, +2.2 ps; flat +19.9 ps, +2.9 ps
     - +3.7 ps at FF; flat +4.2 ps
   * - Data transition (clock 80 ps)
     - 120 ps
     - 107.6 ps
     - 106.2 ps
     - 92.7 ps
     - 78.9 ps
   * - SLVT share of cells
     - 28%
     - 6.53%
     - 0.41%
     - 7.95%
     - 6.12%
   * - Hold-buffer area
     - 10%
     - 0.75% (338 cells)
     - 0.36% (149 cells)
     - 0.92% (270 cells)
     - 1.13% (390 cells)
   * - Static IR drop
     - 0.5% partition, 1.5% top
     - 0.17%
     - 0.19%
     - 0.72%
     - 0.72%
   * - Partition utilization, spares counted
     - 56%
     - 54.92%
     - 55.14%
     -
     -
   * - Placed cells (fill and taps left out)
     -
     - 20,834
     - 21,271
     - 18,446; 101,782 in all
     - 18,567; 103,651 in all
   * - Spare cells by kind
     -
     - 253: 15 flip-flops, 19 each of NAND2, NOR2, AND2, OR2 and BUFx6f, 15 each of AO22,
       AO21, OA21, XOR2, BUFx2 and TIEHI, 34 inverters, 19 tie cells
     -
     - 364: 16 flip-flops, 32 each of NAND2, NOR2, AND2 and OR2, 36 BUFx12f, 16 each of
       AO22, AO21, OA21, XOR2, BUFx2 and TIEHI, 52 inverters, 36 tie cells
     -
   * - Power at TT, workload run
     -
     - 49.0 mW
     - 49.0 mW
     - 219.8 mW
     - 219.6 mW
   * - Die area (frozen outline)
     - 17,972 and 99,275 um2
     - 17,972 um2
     - 17,972 um2
     - 99,274 um2
     - 99,274 um2

Spares cost the partition about 0.4 points of utilization (26.9 um2) and the top 40.9 um2.
With the placer's repairs left virtual, C0 still has fewer cells than B0 at both levels. The
pictures show where the spares stand (green).

.. figure:: ../runs/mrt-c0_placement.png
   :width: 200
   :alt: Placement of the C0 top with its spare cells

   C0's top, layout C9 (the DEF of R36), with its spare cells.

.. figure:: ../runs/mrt_subtree-c0_placement.png
   :width: 100
   :alt: Placement of the C0 partition with its spare cells

   C0's partition, layout C8 (the DEF of R35), with its spare cells.

C0 needed no RTL change. Its thinnest figure is the top's hold at FF, +2.2 ps in sign-off
and +2.9 ps flat with 10 ps of uncertainty. The SRAM's timing view is still typical only,
so figures on SRAM paths, power and IR drop remain estimates.

Release 2.0
===========

Release 2.0 of Pupuke-MRT is the code of commit 2aa67f0. It adds the speed grade 1250: both
levels at 1.25 GHz (0.800 ns) from the RTL (frozen at commit ca1bb87), outlines, pins,
floorplan and power grid of the 1.06 GHz design. The grade taped out after the aging guard
band was approved, so its constraints carry B0's 10 ps of hold uncertainty and 120 ps of
data transition from the start, and it has one revision and no ECO. It keeps the 1.06 GHz
design as released in 1.2.

The figures come from one ``make signoff-1250`` on a clean checkout of commit 4a09707, which
differs from 2aa67f0 in records and documents only (runs/release_2_0.rst). That call built the
grade's layouts and views, ran the record runs R28 and R29, the release runs R30 and R31, the
grade's own checks and its hand-off views. Beside it, ``make gds b0`` rebuilt the 1.06 GHz A0
and B0 DEFs in the same checkout, and they equal those of a clean rebuild of release 1.2 byte
for byte.

What is signed off
------------------

* The grade at both levels: SIGNOFF PASS on signoff/mrt_subtree-1250.toml (R28) and
  signoff/mrt-1250.toml (R29, its levels check reading R28), with the release check passing
  on both (R30, R31). Each configuration has a goal on period_ns at 0.800 and the locked
  limits of its level.
* The project's own checks on the grade (``make GRADE=1250 checks-grade``,
  runs/excerpts/own_checks_grade_1250.txt): scan shift through all 4 and 20 chains, the
  four-state reset, SLVT share, utilization, channels, hold buffers, port buffers, flat
  timing at 0.800 ns with 10 ps of hold uncertainty and every data transition, and the bars
  check, which fails on its bad case.
* The 1.06 GHz design as in release 1.2: A0 of both levels and B0 of the partition.

What is open
------------

* B0 of the top stays open on sign-off's frozen check, which refuses a final layout equal to
  its start. The row in signoff/pending starts with 'tool:', since this is a limit of the
  command and not of the design, and ``make check-eco-mrt`` stands in. Tried again with
  signoff 1.6d on the layouts rebuilt for release 2.0, it still refuses.
* The grade top's hold at FF is thin: +0.4 ps (R29), on a scan-input path of the statistics
  counters that func mode times too. Flat timing gives +1.5 ps.

What is new
-----------

* Constraints of the grade by level and mode (``constraints/LEVEL.1250.MODE.sdc``): 0.800 ns
  on the core clock and on every bound for crossings and asynchronous inputs, and the
  partition's port budgets for the shorter period, derived in the plan's section "Speed
  grade 1250".
* Settings of the grade over each level's (``flow/LEVEL-1250.tcl``): the partition's placer
  repair stays virtual and its setup repair sizes cells without adding buffers, which keeps
  it at 55.8% of its frozen outline; hold margins of 4 ps (partition) and 1 ps (top) over
  the 10 ps uncertainty; each queue RAM keeps the 50 ps clock advance, chosen from its own
  slack.
* ``make GRADE=1250 ...`` builds and checks the grade in build/1250 (any layout, check or
  hand-off target, such as ``make GRADE=1250 mrt_subtree-place``); ``make signoff-1250`` signs
  it off from a clean checkout and leaves the 1.06 GHz design untouched. The bars check holds
  every grade SDC to 0.800 ns, 10 ps and 120 ps, and fails on its bad case.
* Sign-off configurations of the grade with a goal on period_ns at 0.800, and its hand-off
  views (integration notes, section "Hand-off views").
* CI runs the bars check of the grade's constraints, its partition's placement with the
  floorplan check, and sign-off's early checks on that placement.

Figures
-------

.. list-table:: Speed grade 1250 (0.800 ns, 10 ps hold uncertainty, 120 ps data transition), runs R28 to R31 of commit 4a09707
   :header-rows: 1

   * - Target
     - Limit
     - mrt_subtree-1250
     - mrt-1250
   * - Setup slack at SS, 5% OCV, 28 ps uncertainty
     - 0 or more
     - +86.9 ps (R28)
     - +69.0 ps (R29); flat +39.7 ps
   * - Hold slack at SS and FF, 10 ps uncertainty
     - 0 or more
     - +19.6 ps, +3.5 ps (R28)
     - +9.6 ps, +0.4 ps (R29); flat +11.7 ps, +1.5 ps
   * - Data transition (clock 80 ps)
     - 120 ps
     - 108.1 ps (R28)
     - 80.2 ps (R29); flat, no pin over
   * - SLVT share of cells
     - 28%
     - 2.30%
     - 7.64%
   * - Hold-buffer area
     - 10%
     - 0.64% (334 cells)
     - 0.98% (337 cells)
   * - Static IR drop
     - 0.5% partition, 1.5% top
     - 0.19% (R28)
     - 0.82% (R29)
   * - Partition utilization
     - 56%
     - 55.80%
     -
   * - Placed cells (fill and taps left out)
     -
     - 20,584
     - 18,440; 100,776 in all
   * - Power at TT, workload run at 0.8 ns
     -
     - 53.6 mW (R28)
     - 240.2 mW (R29)
   * - Die area (frozen outline)
     - 17,972 and 99,275 um2
     - 17,972 um2
     - 99,274 um2
   * - Mutants caught, all and control logic
     - 85%, 70%
     - 96.7%, 100% (R28); 93.3%, 95.0% by the top's bench alone (R30)
     - 96.7%, 100% (R29)

Throughput (4.00 cycles per cell at the root, 1.00 cycle per flit at each egress) and
latency (22 cycles) are those of the same RTL, measured by sign-off's bench in every run.

The grade needed no RTL change. Its thinnest figure is the top's hold at FF, +0.4 ps on a
scan-input path (R29). Its known limits are those of release 1.2: the SRAM's typical-only
timing view and lack of layout, power figures that count the SRAM model's own power and the
specification's 3 mW for each SRAM (this note said until release 2.4 that the model had no
power), and sign-off's DRC sampling windows of the die. The kit's metal and via rules from M1
up ran on the grade partition's whole GDS and broke none that sign-off judges; its front-end
rules, and the top's whole layout, were not run.

Release 1.2
===========

Release 1.2 of Pupuke-MRT is the code of commit 483bbcd; later commits add records, documents
and the ``drc-metal`` target only (``make drc-metal-mrt_subtree``, the kit's KLayout rules from
M1 up on the partition's whole GDS with markers counted by rule, about 70 minutes). Its RTL
(frozen at commit ca1bb87), constraints and layouts are those of release 1.1, and it
strengthens the verification (runs/mutant_survivors.rst).
The figures come from one ``make signoff`` on a clean checkout of commit 483bbcd: synthesis,
both A0 layouts (L18, L19), both B0 ECOs (E9, E10), the record runs R15 to R18, the release
runs R19 to R21, the project's own checks and the hand-off views (runs/release_1_2.rst). The
layouts equal release 1.1's byte for byte, and the figures equal release 1.1's but for the
bench's own figures.

What is signed off
------------------

* A0 of both levels: SIGNOFF PASS on signoff/mrt_subtree.toml (R15) and signoff/mrt.toml
  (R17), and the release check passes on both (R19, R21).
* B0 of the partition: SIGNOFF PASS (R16) and the release check (R20). Its ECO touched 115
  cells (26 added, 73 resized, 16 more moved; 0.54% of its cells against 3%), and sign-off's
  frozen check compared the B0 layout with its A0 start.
* The project's own checks on A0 and B0 (``make checks``, ``make checks-b0``,
  runs/excerpts/own_checks_5.txt), the two mutant proofs included.

What is open
------------

* B0 of the top is not signed off by the command. On this layout its ECO found nothing to
  repair (hold at FF with 10 ps +4.2 ps on its own extraction, +3.7 ps in sign-off, data slew
  78.9 ps), so its B0 layout equals A0's and the frozen check refuses to compare a layout with
  itself. Every other check passed (R18, SIGNOFF OPEN), the row stands in signoff/pending, and
  ``make check-eco-mrt`` stands in. On the earlier layout L15 the same ECO changed 68 cells
  and the frozen check compared and passed it.
* Open as assumptions: the SRAM has a typical-only timing view and no layout, so SRAM paths
  are estimates, and the leaf relies on the SRAM holding its read data across write cycles.
  Its Liberty has internal power on the clock pin and leakage, and sign-off adds the
  specification's 3 mW for each SRAM, but the model is not a real memory's, so power and IR
  drop are estimates too. (Until release 2.4 this item said that the SRAM had no power model.)

What changed since 1.1
----------------------

* The top's bench holds one group at each leaf position to its full queues under
  broadcast, and resets the core two flits into a half-sent cell. It now catches two of
  release 1.1's six surviving mutants.
* A bench at the partition's own ports checks its credit grant after every reset and a few
  cells. It counts for the partition's coverage and mutants in the record runs, and catches
  the two mutants that only move the grant.
* ``make check-mutant-proofs`` (part of ``make checks``) proves that the last two survivors
  change no output of their node and queue.
* The interface specification states when an ingress credit counts, how far a blocked
  group holds back the others, and the edge of the partition's first credit after reset.

Figures
-------

.. list-table:: Targets and measured results (A0 with 5 ps hold uncertainty and a 160 ps data transition, B0 with 10 ps and 120 ps)
   :header-rows: 1

   * - Target
     - Limit
     - mrt_subtree A0
     - mrt_subtree B0
     - mrt A0
     - mrt B0
   * - Cells accepted at the root
     - 1 per 4 cycles
     - 4.00 cycles per cell (bench)
     - same RTL
     - 4.00 (bench)
     - same RTL
   * - Egress drain
     - 1 flit per cycle
     - 1.00 cycle per flit (bench)
     - same RTL
     - 1.00 (bench)
     - same RTL
   * - Latency, ingress to egress, no contention
     - 31 cycles
     - 22 cycles (bench)
     - same RTL
     - 22 (bench)
     - same RTL
   * - Mutants caught, all and control logic
     - 85%, 70%
     - 96.7%, 100% (R15); 93.3%, 95% by the top's bench alone (R19)
     - same RTL
     - 96.7%, 100% (R17)
     - same RTL
   * - Setup slack at SS, 5% OCV, 28 ps uncertainty
     - 0 or more
     - +180.7 ps (R15)
     - +180.5 ps (R16)
     - +87.2 ps (R17); flat +70.7 ps
     - +87.2 ps (R18); flat +70.3 ps
   * - Hold slack, SS and FF
     - 0 or more
     - +6.5 ps (R15) at FF
     - +3.1 ps (R16) at FF with 10 ps
     - +8.7 ps (R17) at FF; flat +8.6 ps
     - +3.7 ps (R18) at FF with 10 ps; flat +4.2 ps
   * - Data transition (clock 80 ps)
     - 160 ps A0, 120 ps B0
     - 121.3 ps (R15)
     - 106.2 ps (R16)
     - 78.9 ps (R17)
     - 78.9 ps (R18)
   * - Hold-buffer area
     - 10% (B0)
     - 0.35% (145 cells)
     - 0.36% (149 cells)
     - 1.13% (390 cells)
     - same layout
   * - ECO cells touched, largest move
     - 3%, 5 um, no flip-flop
     -
     - 115 of 21,245 (0.54%), 3.29 um
     -
     - 0 of 18,567, none
   * - SLVT share of cells
     - 28%
     - 0.40%
     - 0.41%
     - 6.12%
     - same layout
   * - Static IR drop
     - 0.5% partition, 1.5% top
     - 0.19% (R15)
     - 0.19% (R16)
     - 0.72% (R17)
     - 0.72% (R18)
   * - DRC, LVS
     - clean
     - pass (R15)
     - pass (R16)
     - pass (R17)
     - pass (R18)
   * - Partition utilization
     - 56%
     - 55.08%
     - 55.14%
     -
     -
   * - Placed cells (ECO check's count, fill and taps left out)
     - 28,000 partition, 13,000 top, 125,000 in all (estimates)
     - 21,245
     - 21,271
     - 18,567; 103,547 in all
     - 18,567; 103,651 in all
   * - Die area (frozen outline)
     - 17,972 and 99,275 um2
     - 17,972 um2
     - 17,972 um2
     - 99,274 um2
     - 99,274 um2
   * - Channels between partitions
     - 10 um
     -
     -
     - 4.13 um
     - 4.13 um
   * - Power at TT, workload run
     -
     - 49.0 mW (R15)
     - 49.0 mW (R16)
     - 219.6 mW (R17)
     - 219.6 mW (R18)

Throughput and latency come from sign-off's bench, whose workload run measures them; they
are the same for every configuration. The partition comes out below the estimate of its
size, since it synthesizes to 15,975 cells with the deepest egress buffer allowed
(runs/synthesis_cell_count.rst), and the top above it, by its 2,080 egress port buffers and
the repair buffers on nets into the partitions; no cell was added to reach a count. Figures
on paths that touch an SRAM rest on its typical-only timing view and are estimates.

Its known limits are those of release 1.1, except that the kit's metal and via rules from
M1 up have now run on the whole partition and broke none that sign-off judges. Its front-end
rules, and the top's whole layout, were not run.

Release 1.1
===========

Release 1.1 of Pupuke-MRT is the code of commit 742b195, with the RTL frozen at commit ca1bb87.
A0 now tapes out without the aging guard band, and B0 adds it by its ECO alone. The figures
come from one ``make signoff`` on a clean checkout of commit 742b195: runs R8 to R14
(runs/release_1_1.rst).

What is signed off
------------------

* A0, both levels: SIGNOFF PASS (R8, R10) and the release check (R12, R14).
* B0, mrt_subtree: SIGNOFF PASS (R9) and the release check (R13), with sign-off's frozen
  check comparing the B0 layout with its A0 start.
* B0, mrt: not signed off by the command. Its ECO found nothing to repair on this layout
  (hold at FF with 10 ps +3.7 ps in sign-off, data slew 78.9 ps), so its B0 layout equals
  A0's and the frozen check refuses to compare a layout with itself. Every other check of
  its run passed (R11, SIGNOFF OPEN on that row), and ``make check-eco-mrt`` stands in.

What changed since 1.0
----------------------

* A0 is repaired to its own targets: hold 4 ps (partition) and 1 ps (top) beyond 5 ps, and
  slew to 152 ps, margins measured against sign-off and flat timing (plan, "A0 repair
  margins"). Hold repair no longer pads ends that already meet the margin.
* Each node's head register drives its two branch queues through one BUFx4f at the fork
  (768 in each partition, 256 at the root).
* A BUFx12f beside each clock pin drives the tree's root buffer, and the partition's M5
  straps start at the channel's row ends.
* The layout stages time SS, TT and FF together, so that their port budgets take the same
  reference register as sign-off.
* The egress credit's hold budget in the partition is -20 ps, since the top's fixed port
  buffer column delivers it earlier than the budget of 0 assumed.
* The B0 ECO touches 115 cells in the partition (26 added, 73 resized, 16 more moved),
  moves none by more than 3.29 um and adds no flip-flop. ``make b0-plan`` is its dry run.
* ``make signoff`` runs the record runs, the release runs, the own checks and the hand-off
  views by itself, and ``make -n signoff`` only prints them.
* Flat timing counts every data transition against the revision's limit, the ECO check has
  cases for a moved macro and a moved strap, and the partition's B0 utilization is checked.

Known limits
------------

* The SRAM has a typical-only timing view and no layout, so every figure on an SRAM path is
  an estimate and the SRAM cells are empty in the GDS. Its power is that of the model's
  Liberty (internal power on the clock pin and leakage), to which sign-off adds the
  specification's 3 mW for each SRAM, so power and IR drop are estimates too. (Until release
  2.4 this item said that the SRAM had no power model.)
* The leaf relies on the SRAM holding its read data across write cycles.
* Sign-off's DRC samples windows of the layout; the whole KLayout deck was not run.

Release 1.0
===========

Release 1.0 of Pupuke-MRT is commit 32fe4de. It delivers two revisions of the tree
from the RTL frozen at commit ca1bb87: A0, and B0 with the aging guard band (10 ps of hold
uncertainty and a 120 ps data transition). The figures come from the closing runs R1 to R7
on one build of a clean checkout of commit 52161d5 (runs/release_1.rst).

What is signed off
------------------

* A0, both levels: SIGNOFF PASS (R1, R3) and the release check (R5, R7).
* B0, both levels: every check passes but two that cannot judge an ECO without a change.
  The B0 ECO found nothing to repair, so the B0 layouts equal A0's and sign-off's frozen
  check refuses to compare them; the top's levels check then fails on the partition's open
  run. Both stand in signoff/pending as tool rows, with ``make check-eco-mrt_subtree`` and
  ``make check-eco-mrt`` in their place, and B0 is therefore not signed off by the command.

What changed since the last landing
-----------------------------------

* Every top port has a buffer in the top: the egress ports' 2,080 buffers stand in a
  1.296 um column of rows along each die edge, with a supply grid of its own (worst static
  drop in the columns 0.33%).
* Global routing ends with no overflow at both levels, with the route gate at zero; the
  partition's M5 grid is thinner (0.12 um straps every 3.24 um).
* The node and queue invariants run again as assertions bound from the bench, with seven
  deliberate faults that each trip one.
* The B0 ECO, its constraints, sign-off configurations and own checks, and the hand-off
  views of both revisions (``make handoff``).

Known limits
------------

* The SRAM has a typical-only timing view and no layout, so every figure on an SRAM path is
  an estimate and the SRAM cells are empty in the GDS. Its power is that of the model's
  Liberty (internal power on the clock pin and leakage), to which sign-off adds the
  specification's 3 mW for each SRAM, so power and IR drop are estimates too. (Until release
  2.4 this item said that the SRAM had no power model.)
* The leaf relies on the SRAM holding its read data across write cycles.
* Sign-off's DRC samples windows of the layout; the whole KLayout deck was not run.
