Closing runs for release 2.0
============================

Release 2.0 adds the speed grade 1250: both levels at 1.25 GHz (0.800 ns) from the RTL,
outlines, pins and floorplan of the 1.06 GHz design, with 10 ps of hold uncertainty and
120 ps of data transition in its own constraints from the start. Its code is that of commit
2aa67f0; the later commits up to 4a09707 add records and documents only. The 1.06 GHz
design stays as released in 1.2.

A clean clone of commit 4a09707, with an empty build folder, ran on 15 cores, with nothing
started or copied by hand:

* ``make gds b0``, the 1.06 GHz A0 layouts and B0 ECOs of both levels, in 2 min 33 s, and
* beside it ``make signoff-1250``, which built the grade's layouts and views of both levels
  in build/1250, then ran the record runs R28 (partition) and R29 (top), the release runs
  R30 and R31, ``make GRADE=1250 checks-grade`` and ``make GRADE=1250 handoff``, what was
  ready side by side.

The call started at 13:40 and ended at 15:04 (1 h 23 min) with exit 0.

.. list-table::
   :header-rows: 1

   * - Run
     - Configuration
     - Flags
     - Verdict
   * - R28
     - signoff/mrt_subtree-1250.toml
     - ``--record``
     - SIGNOFF PASS, 28 passed
   * - R29
     - signoff/mrt-1250.toml
     - ``--record``
     - SIGNOFF PASS, 29 passed (levels read R28's report)
   * - R30
     - signoff/mrt_subtree-1250.toml
     - ``--release``
     - SIGNOFF PASS, 29 passed (record compared)
   * - R31
     - signoff/mrt-1250.toml
     - ``--release``
     - SIGNOFF PASS, 30 passed (record compared)

Every record figure of R28 equals that of R24, the partition's record run of the first clean
call below, whose excerpt is kept; of R25, the top's, only the verdict was kept. Both layouts
of the grade came out of this call byte for byte as in the working build (SHA-256
39a1c057b5c5fea1... for the partition's DEF, 8bf40099f264c51c... for the top's).

Figures of the grade
--------------------

.. list-table:: Speed grade 1250, runs R28 to R31 and the own checks of the same call
   :header-rows: 1

   * - Figure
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
   * - Data transition, worst pin at SS (clock 80 ps)
     - 120 ps
     - 108.1 ps, an SRAM write-data pin (R28)
     - 80.2 ps (R29); flat: no pin over in any mode or corner
   * - SLVT share of cells
     - 28%
     - 2.30% (474 of 20,584)
     - 7.64% (1,408 of 18,440)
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
   * - Channels between partitions
     - 10 um
     -
     - 4.13 um
   * - Placed cells
     - 
     - 20,584
     - 18,440; 100,776 in all
   * - Cell area
     -
     - 3,903.3 um2
     - 2,739.0 um2
   * - Power at TT, workload run at 0.8 ns
     -
     - 53.6 mW (R28)
     - 240.2 mW (R29), each partition counted with its 53.56 mW
   * - Die area (frozen outline)
     - 17,972 and 99,275 um2
     - 17,972 um2
     - 99,274 um2
   * - Mutants caught, all and control logic
     - 85%, 70%
     - 96.7%, 100% (R28); 93.3%, 95.0% by the top's bench alone (R30)
     - 96.7%, 100% (R29)
   * - Line coverage
     -
     - 100% (R28), 99.0% (R30)
     - 99.4% (R29)

The placed cells in all are the top's and four times the partition's. The thinnest figure
is the top's hold at FF, +0.4 ps, from a statistics counter's output to the scan input of
another counter's flip-flop, a shift path that func mode times too. The own checks (scan
shift through all 4 and 20 chains, the four-state reset on RTL and netlist of both levels,
port buffers, the bars check and its bad case) passed; their lines are in
excerpts/own_checks_grade_1250.txt. Sign-off's excerpts are excerpts/mrt_subtree-1250_signoff_R28.txt,
mrt-1250_signoff_R29.txt, mrt_subtree-1250_release_R30.txt and mrt-1250_release_R31.txt.

The hand-off views of both levels (database, GDS, LEF, Liberty and SPEF at SS, TT and FF,
netlist, and SDC of each mode) were written under build/1250/handoff/1250 in this call.

The 1.06 GHz design rebuilt
---------------------------

The grade changed no 1.06 GHz RTL, constraint or setting, and each shared script only where
the 1.06 GHz commands stay the same. The DEFs that ``make gds b0`` wrote in this call were
compared by SHA-256 with those of a clean clone of release 1.2 (commit 483bbcd), built with
the same command on the same machine in the same session:

.. list-table::
   :header-rows: 1

   * - DEF
     - Release 2.0 call (first 16 hex digits)
     - Release 1.2 rebuild
   * - mrt_subtree A0, build/mrt_subtree/pnr/8_finish.def
     - e5900813f671953d
     - equal
   * - mrt A0, build/mrt/pnr/8_finish.def
     - 730d884a2ca430ec
     - equal
   * - mrt_subtree B0, build/mrt_subtree/eco/9_eco.def
     - 5c3ead28ed2ccc99
     - equal
   * - mrt B0, build/mrt/eco/9_eco.def
     - 730d884a2ca430ec
     - equal

The full sums, the same in both builds::

    e5900813f671953db53c21934847c845c43ee30359e8e404cf06de9a2fc952ba  build/mrt_subtree/pnr/8_finish.def
    730d884a2ca430ec4d8c99510930fd399a6a405a53618adaf91c0f7e4a623671  build/mrt/pnr/8_finish.def
    5c3ead28ed2ccc9906477e5c6e8a388f049a06f33716691a825f469f46872243  build/mrt_subtree/eco/9_eco.def
    730d884a2ca430ec4d8c99510930fd399a6a405a53618adaf91c0f7e4a623671  build/mrt/eco/9_eco.def

The first clean call of ``make signoff-1250`` (below) gave the same four sums.

The top's B0 DEF equals its A0 DEF, since its ECO finds nothing to repair on this layout
(signoff/pending). Sign-off's frozen check, tried again on these B0 layouts with signoff
1.6d, still refuses to compare a layout with itself, so that row stays a tool row with
``make check-eco-mrt`` standing in.

What went wrong on the way
--------------------------

* The first grade layout (G1) placed the partition at 58.8% against 56%: the placer's
  timing repair and setup repair's buffers grew it. G2 left the placer's repair virtual
  (59.0%, and hold missed at global route), and G3 repaired setup by sizing alone: 55.8%,
  with setup and hold met (runs.rst, grade_1250_start.rst).
* The first sign-off runs of the grade, R22 and R23 on the working build, failed: the
  power workload ran at the 1.06 GHz period (0.943 ns) against func's 0.8 ns, and power
  and IR drop failed (the grade's configurations run it at 0.8 ns since 2aa67f0); the top's GDS had not
  been built, so DRC and LVS failed; and the top's run started before the partition's had
  ended, so its levels check found no report. ``make signoff-1250`` orders them.
* A first clean call of ``make signoff-1250`` on a clone of 2aa67f0 passed R24 (partition
  record, 28 passed), R25 (top record, 29 passed) and R26 (partition release, 29 passed),
  with the own checks and the hand-off views, and with the 1.06 GHz DEFs byte for byte as
  in this call. The session ended while its top release run R27 was running, and the
  machine was replaced with an empty build folder, so R27 has no verdict. Excerpts of R24
  and R26 are kept (excerpts/mrt_subtree-1250_signoff_R24.txt, _release_R26.txt). The call
  above repeats it.

Not checked
-----------

* Sign-off's DRC samples windows of the die (40 of 200 on the partition, 208 of 1,040 on
  the top) and does not judge the rules that stock blocks break too. The kit's whole
  KLayout deck was not run on the grade's GDS, nor its metal and via rules
  (``make drc-metal-mrt_subtree`` was not run on the grade).
* The top's sign-off notes that design.json's flow SDC names the 1.06 GHz constraints,
  which the grade's modes do not list. The grade's modes read the grade's SDCs, and the
  sdc check passed on them; design.json, which the 1.06 GHz design shares, was not changed.
* SRAM paths, power and IR drop rest on the SRAM's typical-only timing view and missing
  power model, as in release 1.2. Gate-level simulation runs the top's bench only; the
  partition's own bench runs on RTL.
* The grade has one revision; no ECO stage was needed or run.
