Closing runs for release 1.2
============================

Release 1.2 changes only the verification of release 1.1: the top's bench has stronger
tests, the partition has a bench at its own ports, two mutants have formal proofs, and the
interface specification says three things more precisely (mutant_survivors.rst). The RTL,
constraints and layout scripts are those of release 1.1.

A clean clone of commit 483bbcd, with an empty build folder, ran ``make signoff`` once, on
15 cores, with nothing started or copied by hand. It rebuilt both levels and both
revisions, ran the record runs R15 to R18, the release runs R19 to R21, ``make checks``,
``make checks-b0`` and ``make handoff``, which wrote every view of A0 and B0 at both levels.
Both A0 DEFs and both B0 DEFs equal those of release 1.1 byte for byte (L18, L19, E9, E10).
The call took 2 h 55 min (02:58 to 05:53) with up to four sign-off runs side by side, and a
4-thread DRC run shared the machine for its last 50 minutes. It ended with exit 2, since the
top's B0 record run is open, as in release 1.1.

.. list-table::
   :header-rows: 1

   * - Run
     - Configuration
     - Flags
     - Verdict
   * - R15
     - signoff/mrt_subtree.toml
     - ``--record``
     - SIGNOFF PASS, 28 passed
   * - R16
     - signoff/mrt_subtree-b0.toml
     - ``--record``
     - SIGNOFF PASS, 29 passed (frozen compared)
   * - R17
     - signoff/mrt.toml
     - ``--record``
     - SIGNOFF PASS, 29 passed
   * - R18
     - signoff/mrt-b0.toml
     - ``--record``
     - SIGNOFF OPEN, 29 passed, open: frozen (signoff/pending)
   * - R19
     - signoff/mrt_subtree.toml
     - ``--release``
     - SIGNOFF PASS, 29 passed
   * - R20
     - signoff/mrt_subtree-b0.toml
     - ``--release``
     - SIGNOFF PASS, 30 passed
   * - R21
     - signoff/mrt.toml
     - ``--release``
     - SIGNOFF PASS, 30 passed

Every figure of the four record runs equals that of R8 to R11 (compared figure by figure
in their report.json files), except the bench's simulation seconds and the partition's
coverage and mutant figures below. The figure table of release_1_1.rst therefore stands for
this release too. The record runs left runs/signoff.csv unchanged.

.. list-table:: Bench, coverage and mutants (partition draw in R15, R16 and R19; top draw in R17 and R21)
   :header-rows: 1

   * - Figure
     - Release 1.1 (R8, R12)
     - Record runs R15, R16
     - Release run R19 (top's bench alone)
     - Top, R17 (R10 before)
   * - Mutants caught, all
     - 90.0% (27 of 30)
     - 96.7% (29 of 30)
     - 93.3% (28 of 30)
     - 96.7% (96.7%)
   * - Mutants caught, control logic
     - 90.0% (18 of 20)
     - 100% (20 of 20)
     - 95.0% (19 of 20)
     - 100% (100%)
   * - Line coverage
     - 99.0%
     - 100%
     - 99.0%
     - unchanged

The partition's bench at its own ports counts for coverage and mutants in the record runs,
but not at a release, where only the top's bench binds. The survivors left are mutant 8 in
the partition's draw and mutant 2 in the top's, both proved by ``make
check-mutant-proofs`` to change no output of their module. In the release run the grant
mutants 23 and 90 survive as well, since only the partition's bench sees them.

Sign-off's excerpts are runs/excerpts/LEVEL_signoff_R15.txt to R21; the top's B0 excerpt
starts with its frozen item. The own checks' lines are in excerpts/own_checks_5.txt, with
the same figures as own_checks_4.txt and the two mutant proofs::

    [../../build/formal/mutant_node_proof] DONE (PASS, rc=0)
    [../../build/formal/mutant_node_wrong_phase] DONE (FAIL, rc=0)
    [../../build/formal/mutant_queue_proof] DONE (PASS, rc=0)
    [../../build/formal/mutant_queue_read_in_any_phase] DONE (FAIL, rc=0)

Each wrong-phase or any-phase task is the proof's bad input, and passes by failing.

What went wrong on the way
--------------------------

A first clean call on commit cdeebf7 was stopped by its process group 16 minutes in, once
its partition runs had started, so that the partition's bench could be part of the
release. Nothing of it was kept.

Not checked
-----------

* Gate-level simulation runs the top's bench only. The partition's bench was run on RTL.
* The kit's whole KLayout deck was again not run to its end. In its hierarchical form its
  front-end rules had not finished on the partition's GDS after 30 minutes, nor in flat
  tiles of 40 um after 40 minutes, and both runs were stopped. Its metal and via rules from
  M1 up (the deck without its well, fin, gate, active, select, contact and V0 sections, cut
  at run time) ran to the end on the partition's A0 GDS of release 1.1, whose layout this
  release keeps, in 70 minutes with 4 threads. ``make drc-metal-mrt_subtree`` repeats that
  run. Its cut deck equals the one used, line for line, and once committed (f52073e) it gave
  the same counts on the working build's copy of the same layout, in 54 minutes. They left 12,792 markers, all in rules that sign-off's DRC lists as broken by
  stock blocks too and does not judge:

  .. list-table::
     :header-rows: 1

     * - Rule
       - Markers
     * - V4.M5.AUX.2
       - 8,725
     * - M4.S.5
       - 3,026
     * - M5.S.5
       - 960
     * - M4.S.3, M4.S.4
       - 38, 34
     * - M1.S.2
       - 5
     * - V5.M6.AUX.2, V2.M3.AUX.2
       - 3, 1

  No rule outside that list was broken. The top's GDS was not run.
