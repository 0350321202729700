Release 2.3
===========

Release 2.3 of Pupuke-MRT is the code of commit 88c741c; later commits add records, documents,
notes and a missing prerequisite of ``make b0`` only. It adds stepping D0, a new top: C1's function (ERROR bit 1 EMPTY_BITMAP)
synthesized into ordinary logic, the revision code 0x04 in ID (0x4D525404), and a spine 15.552 um
narrower than C0's, so that the die is 235.872 x 394.848 um (93,134 um2, 6.2% less). The partition
is C0's, unchanged. D0's RTL is the frozen RTL with C1's patch and ``eco/d0_rtl.patch``, and its
testbench and reference model are C1's patched copies with ``eco/d0_bench.patch``, which changes
only the expected ID. The figures come from one ``make signoff-d0`` on a clean checkout of commit
88c741c: runs R46 to R48 (runs/release_2_3.rst).

What is signed off
------------------

* D0 of the top: SIGNOFF PASS on signoff/mrt-d0.toml (R47, its levels check reading the
  partition's C0 run R46), and the release check passes (R48). Its goal on die_area_um2 is
  95,010 um2. It has no [frozen] table, since its outline is new.
* The equivalence proof of D0's synthesized and routed netlists against D0's RTL, one job each.
* C1 as in release 2.2, C0 as in release 2.1, the speed grade 1250 as in release 2.0, and the
  1.06 GHz A0 and B0 as in release 1.2. Their DEFs, rebuilt in the same checkout, equal release
  2.2's byte for byte. B0 of the top stays open on sign-off's frozen check (a tool row in
  signoff/pending, with ``make check-eco-mrt`` standing in).

What is new
-----------

* The specification gives D0's ID and says that EMPTY_BITMAP exists where the revision code is
  0x03 or more. The integration notes say that D0 is not a drop-in for C0 or C1, give its
  outline and the pins that move, and tell software to test for a revision code of 0x03 or more.
* ``make GRADE=d0`` builds D0's top in build/d0 over C0's partition, ``make GRADE=d0 checks-d0``
  runs the project's checks on it, ``make GRADE=d0 handoff`` writes its views, and ``make
  signoff-d0`` does all of it from a clean checkout.
* The top's floorplan places its queue RAMs from an arrangement in the settings. A RAM whose
  reader stands north of it is flipped, and moved onto the M4 grid. A level may put the shared
  write data's fork at the northern pin face. A0, B0, the grade 1250, C0 and C1 keep their
  places and DEFs.
* The floorplan check reads a stepping's settings and holds the spine's width, its RAMs' order,
  sides and orientation, the north pins' centre and the column supply, with two planted faults
  that fail it. ``scripts/spine_figures.tcl`` measures die area, spine width, the spine's
  standard-cell utilization and wire length, and ``scripts/spine_cuts.py`` reads wires against
  tracks at the middle band's edges.

D0 spends 20.3 ps of C0's setup slack (+81.5 ps against +101.8 ps at SS) and 1.5 ps of its hold
at FF (+0.7 ps against +2.2 ps), the latter at the ingress queue's write-data pins, whose clock
lands 20 ps after its goal (plan, section "Stepping D0"). The SRAM's timing view is still typical
only, so figures on SRAM paths, power and IR drop remain estimates.

Release 2.2
===========

Release 2.2 of Pupuke-MRT is the code of commit 6368c1a; later commits add records,
documents and the picture target ``make c1-picture`` only. It adds stepping C1, the first
functional change made in metal on C0: ERROR bit 1 (EMPTY_BITMAP), a sticky flag set by every
cell dropped for an empty bitmap, and the revision code 0x03 in ID (0x4D525403). The change is
an RTL patch to the register file and package (``eco/c1_rtl.patch``), with the testbench and
reference model changed by ``eco/c1_bench.patch``, and a script on C0's routed top
(``eco/c1.tcl``) that wires 33 spare cells to existing nets. Only wires and vias change. The
figures come from one ``make signoff-c1`` on a clean checkout of commit 6368c1a: runs R42 to
R44 (runs/release_2_2.rst).

What is signed off
------------------

* C1 of the top: SIGNOFF PASS on signoff/mrt-c1.toml (R43, its levels check reading the
  partition's C0 run R42), and the release check passes (R44). Its [frozen] table against
  C0's routed top keeps base_layers, ports, pins, pin order, outline, the clock tree, M8
  and M9. The partition is C0's, unchanged.
* The equivalence proof of C1's netlist against the patched RTL, before routing and after
  (``make c1``), in two steps through a bridge netlist; it fails on a copy whose read term
  skips the read clear.
* C0 as in release 2.1, the speed grade 1250 as in release 2.0, and the 1.06 GHz A0 and B0
  as in release 1.2. Their DEFs, rebuilt in the same checkout, equal release 2.1's byte for
  byte. B0 of the top stays open on sign-off's frozen check (a tool row in signoff/pending,
  with ``make check-eco-mrt`` standing in).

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
* ``make c1`` builds C1 in build/c1 (patched sources, the patched RTL's synthesis, the change
  in two router sessions, GDS and the proofs), ``make checks-c1`` runs the project's checks
  on it, ``make handoff-c1`` writes its views, and ``make signoff-c1`` does all of it from a
  clean checkout. The spare-cell check lists the spares that a change used.

C1 changes no sign-off figure of C0's timing, power or IR drop (R43 against release 2.1's
R36). Its new paths have 120.7 ps of setup slack or more at SS and 16.6 ps of hold or more at
FF in the flow's own timing of layout M4 (runs/c1_layouts.rst). A0's synthesis had removed write data
bit 1, so C1 holds it in a spare flip-flop on the register clock (review row 39). The SRAM's
timing view is still typical only, so figures on SRAM paths, power and IR drop remain
estimates.

Release 2.1
===========

Release 2.1 of Pupuke-MRT is the code of commit 6c94f44. It adds stepping C0, the next base
of both levels at 1.06 GHz. C0 lays out the A0 netlists of the frozen RTL (commit ca1bb87)
in A0's outlines, pins, floorplans, macro places, grids and port buffer columns, so it is a
drop-in replacement for the released block. Its constraints carry B0's 10 ps of hold
uncertainty and 120 ps of data transition from the start, and it carries spare cells at
both levels, so that a later fix can be made in the metal layers alone. The figures come
from one ``make signoff-c0`` and one ``make signoff-trial`` on a clean checkout of commit
6c94f44: runs R35 to R39 (runs/release_2_1.rst).

What is signed off
------------------

* C0 at both levels: SIGNOFF PASS on signoff/mrt_subtree-c0.toml (R35) and
  signoff/mrt-c0.toml (R36), with the release check passing on both (R37, R38). Each
  configuration has a [frozen] table against the released A0 layout of its level.
* The speed grade 1250 as in release 2.0, and the 1.06 GHz design as in release 1.2: A0 of
  both levels and B0 of the partition. Their DEFs, rebuilt in the same checkout, equal
  release 2.0's byte for byte. B0 of the top stays open on sign-off's frozen check (a tool
  row in signoff/pending, with ``make check-eco-mrt`` standing in).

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
* ``make GRADE=c0 ...`` builds and checks C0 in build/c0, and ``make signoff-c0`` signs it off
  from a clean checkout. Its own checks add the spare-cell check with planted faults, the
  footprint check against A0 and the bars check with an 80 ps clock transition.
* A trial metal-only change on the C0 top (``make signoff-trial``, not for release) and the
  ECO check's metal-only mode, which compares every cell, the supply wires and the clock
  nets' wires with the base.

C0 needed no RTL change. Its thinnest figure is the top's hold at FF, +2.2 ps in sign-off
and +2.9 ps flat with 10 ps of uncertainty. The SRAM's timing view is still typical only,
so figures on SRAM paths, power and IR drop remain estimates.

Release 2.0
===========

Release 2.0 of Pupuke-MRT is the code of commit 2aa67f0. It adds the speed grade 1250: both
levels at 1.25 GHz (0.800 ns) from the RTL (frozen at commit ca1bb87), outlines, pins,
floorplan and power grid of the 1.06 GHz design. The grade taped out after the aging guard
band was approved, so its constraints carry B0's 10 ps of hold uncertainty and 120 ps of
data transition from the start, and it has one revision and no ECO. The figures come from
one ``make signoff-1250`` on a clean checkout of commit 4a09707 (records and documents only
after 2aa67f0): runs R28 to R31 (runs/release_2_0.rst).

What is signed off
------------------

* The grade at both levels: SIGNOFF PASS on signoff/mrt_subtree-1250.toml (R28) and
  signoff/mrt-1250.toml (R29), with the release check passing on both (R30, R31).
* The 1.06 GHz design as in release 1.2: A0 of both levels and B0 of the partition. Its
  A0 and B0 DEFs, rebuilt in the same call, equal release 1.2's byte for byte. B0 of the
  top stays open on sign-off's frozen check (a tool row in signoff/pending, with ``make
  check-eco-mrt`` standing in).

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
* ``make GRADE=1250 ...`` builds and checks the grade in build/1250; ``make signoff-1250``
  signs it off from a clean checkout. The bars check holds every grade SDC to 0.800 ns,
  10 ps and 120 ps, and fails on its bad case.
* Sign-off configurations of the grade with a goal on period_ns at 0.800, and its hand-off
  views (doc/integration.rst).

The grade needed no RTL change. Its thinnest figure is the top's hold at FF, +0.4 ps on a
scan-input path (R29). Its known limits are those of release 1.2: the SRAM's typical-only
timing view and missing power model, and sign-off's DRC sampling windows of the die. The
kit's metal and via rules from M1 up ran on the grade partition's whole GDS and broke none
that sign-off judges; its front-end rules, and the top's whole layout, were not run.

Release 1.2
===========

Release 1.2 of Pupuke-MRT is the code of commit 483bbcd. Its RTL (frozen at commit ca1bb87),
constraints and layouts are those of release 1.1, and its layouts equal 1.1's byte for byte.
The figures come from one ``make signoff`` on a clean checkout of commit 483bbcd: runs R15 to
R21 (runs/release_1_2.rst). They equal release 1.1's but for the bench's own figures.

What is signed off
------------------

The same as in release 1.1. A0 of both levels and B0 of the partition give SIGNOFF PASS
(R15, R17, R16) and pass the release check (R19, R21, R20). B0 of the top stands open on
sign-off's frozen check (R18), since its ECO needs no change on this layout.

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

* The SRAM has a typical-only timing view, no power model and no layout, so every figure
  on an SRAM path is an estimate and the SRAM cells are empty in the GDS.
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

* The SRAM has a typical-only timing view, no power model and no layout, so every figure
  on an SRAM path is an estimate and the SRAM cells are empty in the GDS.
* The leaf relies on the SRAM holding its read data across write cycles.
* Sign-off's DRC samples windows of the layout; the whole KLayout deck was not run.
