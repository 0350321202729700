B0 hold and slew ECO
====================

B0 adds the aging guard band to A0: 10 ps of hold uncertainty at every corner and a data
transition limit of 120 ps. The ECO script of each level (``eco/mrt_subtree.tcl``,
``eco/mrt.tcl``, run by ``make b0``) reads the routed A0 database under the B0 constraints
(``constraints/*.b0.*.sdc``) with SS, TT and FF loaded, and repairs in one round on the
extracted wires: slew first (a driver resized or a net's load split), then hold on the
ends that miss the target, with the fill taken out. New and resized cells are legalized with
every other cell locked, only the nets they touch lose their wires, and the router wires them
again. The stage then writes the B0 database and DEF before extraction, and fails unless its
layout meets setup and hold at SS and FF and 120 ps of data slew. The partition runs first,
and the top's ECO reads the partition's B0 timing views.

The partition keeps 4 ps of hold in hand, as its A0 flow does, and the top 3 ps, since
sign-off read the top's B0 hold up to 2.8 ps below the ECO's own figure. Both keep 10% of
the 120 ps, since the repair judges the nets it makes on estimated wires, and one read
122.6 ps once routed against 114 ps planned. The ECO uses no delay cell, since the kit's
list of cells not to use keeps the HB cells out.

Release 1.1 (E9 and E10)
------------------------

E9 ran on the partition's layout L18 and E10 on the top's L19, in the clean build of release
1.1 (release_1_1.rst). Both layouts, and both ECO results, are byte for byte those of the
working build. Their report lines::

    eco: data slew 125.3 ps, hold 2.0 ps, 0 capacitance and 0 fanout misses: repair
    eco: 219 nets touched, 168 wires cleared
    eco: 26 added, 0 removed, 73 resized, 63 moved, largest move 3.29 um

    eco: data slew 74.3 ps, hold 4.2 ps, 0 capacitance and 0 fanout misses: nothing to repair

In the partition the slew repair took the four nets above 120 ps (125.3 ps at worst) and the
18 between 108 and 120 ps, and hold repair the 71 ends below 4 ps at FF, none of them at a
queue RAM. It resized 73 cells, 62 of them the partition's input port buffers and 69 of
them to BUFx4, and added 26 (24 BUFx2, one BUFx3, one BUFx5). Of the 63 moved cells, 47 are
resized cells that the legalizer placed again and 16 are unchanged neighbours that the repair
shifted to make room, 3.29 um at most. Flip-flops, macros and the clock tree are locked for
the whole round: a first run of this ECO shifted one scan flip-flop by a site, and the ECO
check failed on it.

The top needed nothing: with the partition's B0 views its worst hold at FF with 10 ps is
+4.2 ps, above the 3 ps target, and its worst data slew 74.3 ps. Its B0 database is written
by its own ECO stage, and equals A0's. Sign-off's frozen check refuses to compare a layout
with itself, so the top's B0 run stands open on that check (signoff/pending), and
``make check-eco-mrt`` stands in. On the two layouts before L19 the top's ECO had 67 and 1
hold ends to mend, all at the ingress queue's write-data pins (E6 and E8).

We also tried the routed A0 database as the frozen start in place of its DEF, in a scratch
copy of signoff/mrt-b0.toml run with ``--only frozen``. Sign-off's reader cannot open the
router's database::

    error run: openroad exited with 1: Error: incompatible database schema revision 0.139 > 0.129

So the DEF stays the start, and no change was made to the top's layout to give the check
something to compare.

.. list-table:: Before and after (ECO figures on its own extraction; sign-off figures from the release 1.1 runs)
   :header-rows: 1

   * - Figure
     - mrt_subtree A0 (L18)
     - mrt_subtree B0 (E9)
     - mrt A0 (L19)
     - mrt B0 (E10)
   * - Hold WNS at SS and FF with 10 ps, ECO (ps)
     - +10.2, +2.0
     - +18.0, +4.0
     - +22.3, +4.2
     - same layout
   * - Hold WNS at FF, sign-off, R8 to R11 (ps)
     - +6.5 (5 ps)
     - +3.1 (10 ps)
     - +8.7 (5 ps)
     - +3.7 (10 ps)
   * - Worst data slew, ECO, and nets above 120 ps
     - 125.3 ps, 4
     - 107.6 ps, 0
     - 74.3 ps, 0
     - same layout
   * - Worst slew at SS, sign-off (ps)
     - 121.3 (at most 160)
     - 106.2 (at most 120)
     - 78.9 (at most 160)
     - 78.9 (at most 120)
   * - Setup WNS at SS, sign-off (ps)
     - +180.7
     - +180.5
     - +87.2
     - +87.2
   * - Flat timing: setup at SS, hold at FF (ps)
     -
     -
     - +70.7, +8.6 (5 ps)
     - +70.3, +4.2 (10 ps)
   * - Cells added, resized, moved; touched and share (ECO check)
     -
     - 26, 73, 63; 115 of 21,245 (0.541%)
     -
     - 0, 0, 0; 0 of 18,567
   * - Largest move
     -
     - 3.29 um
     -
     - none
   * - Hold-buffer area (share of cell area)
     - 0.35% (145 cells)
     - 0.36% (149 cells)
     - 1.13% (390 cells)
     - same layout

The partition's abstract written from E9 equals A0's byte for byte (``make mrt_subtree-b0``
compares them), so the top keeps it.

Earlier ECOs of release 1.1
---------------------------

On L14 and L15 the ECO (E5, E6) added 52 cells and resized 7 in the partition and added 67
hold buffers at the top, at the ingress queue's write-data pins, and sign-off's frozen check
compared both with their A0 starts and passed (T9, T10). On L16 and L17 (E7, E8) the
partition's ECO first failed its own closure check, one new net at 122.6 ps, and with 10% of
slew in hand added 37 and resized 7; the top added one hold buffer. Those layouts were
replaced for the partition's static drop and its clock port's wire (a0_own_margins.rst).

Own checks
----------

``make checks-b0`` holds the rest against the A0 start: ``check-eco-mrt_subtree`` and
``check-eco-mrt`` (cells touched, largest move, no register added or changed, macros, pins,
supply wires and vias, clock tree), the B0 constraint bars, the hold-buffer share against
10%, SLVT, the partition's utilization, flat timing with the B0 constraints (which also
counts every data transition over 120 ps), port buffers, equivalence of both B0 netlists
with the RTL, and the scan chains through them. ``make check-eco-cases`` saw the ECO check
fail on a moved SRAM, on a moved VDD stripe and on a case beyond every limit::

    PASS eco_moved_macro_bad fails: FAIL macros unchanged: 1 macros, 1 changed u_ram
    PASS eco_moved_strap_bad fails: FAIL power grid unchanged: special nets of 83 characters differ
    PASS eco_beyond_limits_bad fails: FAIL cells touched: 5 of 102 cells, 4.902% (at most 3.0%)

Flat timing with the B0 constraints on the A0 layouts fails, as it must::

    FAIL 184 pins over their data transition limit in func at SS: {u_subtree0/rebuffer2229/A 151.74} ...
    FAIL flat timing misses in func at FF

Release 1.0's empty ECO
-----------------------

Release 1.0 repaired A0 with 10 ps of hold margin and slew to 112 ps, B0's own figures, and
the router padded every narrow hold end by a further 10 to 15 ps of its own. Its ECO (E3 and
E4 on L12 and L13) found nothing to repair at either level (hold at FF with 10 ps +9.3 and
+9.2 ps, worst slew 111.7 and 76.6 ps), so each B0 layout equalled A0's and sign-off's frozen
check stopped with "frozen.start is the final layout itself". That ECO was replaced by the one
above once A0 was rebuilt at its own margins (a0_own_margins.rst). Earlier trials on L9 and
L10 had run the hold path once with a 12 ps margin (290 and 167 hold buffers, routed clean),
which found that hold repair needs the fill out first.

Not checked
-----------

* The reset simulation runs on the synthesized netlists, which B0 does not change, and was
  not run on the B0 layouts.
* Sign-off's DRC samples windows of each layout; the whole KLayout deck was not run on the
  B0 GDS.
