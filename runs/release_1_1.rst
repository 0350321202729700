Closing runs for release 1.1
============================

A clean clone of commit 742b195, with an empty build folder, ran ``make signoff`` once, on
15 cores, with nothing started or copied by hand. It synthesized both levels, built both A0
layouts to GDS with their views (L18 and L19), ran both B0 ECOs (E9 and E10), then the four
record runs, the four release runs, ``make checks``, ``make checks-b0`` and ``make
handoff``. The layouts and ECO results equal the working build's byte for byte (their DEFs
were compared). The call took 2 h 51 min (22:31 to 01:22) on 15 cores, with up to four sign-off runs side by side, and ended with exit 2: every target passed but the top's B0 record run, which is open (below).

.. list-table::
   :header-rows: 1

   * - Run
     - Configuration
     - Flags
     - Verdict
   * - R8
     - signoff/mrt_subtree.toml
     - ``--record``
     - SIGNOFF PASS, 28 passed
   * - R9
     - signoff/mrt_subtree-b0.toml
     - ``--record``
     - SIGNOFF PASS, 29 passed (frozen compared)
   * - R10
     - signoff/mrt.toml
     - ``--record``
     - SIGNOFF PASS, 29 passed
   * - R11
     - signoff/mrt-b0.toml
     - ``--record``
     - SIGNOFF OPEN, 29 passed, open: frozen (signoff/pending)
   * - R12
     - signoff/mrt_subtree.toml
     - ``--release``
     - SIGNOFF PASS, 29 passed
   * - R13
     - signoff/mrt_subtree-b0.toml
     - ``--release``
     - SIGNOFF PASS, 30 passed
   * - R14
     - signoff/mrt.toml
     - ``--release``
     - SIGNOFF PASS, 30 passed

The top's B0 release run was not started: make runs a release run only after its record
run has passed, and R11 stands open on the frozen check, since the top's ECO found nothing to
repair on L19 and its B0 layout equals A0's (eco_b0.rst). Its levels check passed on the
partition's B0 run (R9). The top's runs counted each partition with the 48.96 mW of its own
run.

Figures
-------

.. list-table:: Sign-off figures (record runs; the release runs read the same)
   :header-rows: 1

   * - Figure
     - mrt_subtree A0 (R8)
     - mrt_subtree B0 (R9)
     - mrt A0 (R10)
     - mrt B0 (R11)
   * - Setup WNS at SS (ps)
     - +180.7
     - +180.5
     - +87.2
     - +87.2
   * - Hold WNS at SS and FF (ps)
     - +15.4, +6.5 (5 ps)
     - +16.7, +3.1 (10 ps)
     - +26.6, +8.7 (5 ps)
     - +21.6, +3.7 (10 ps)
   * - Worst slew at SS (ps)
     - 121.3 (at most 160)
     - 106.2 (at most 120)
     - 78.9 (at most 160)
     - 78.9 (at most 120)
   * - Static drop
     - 0.19%
     - 0.19%
     - 0.72%
     - 0.72%
   * - Power at TT (mW)
     - 48.96
     - 48.97
     - 219.59
     - 219.63
   * - Cell area (um2)
     - 3,852.2
     - 3,856.1
     - 2,690.9
     - 2,690.9
   * - DRC, LVS
     - pass
     - pass
     - pass
     - pass

Sign-off's excerpts are runs/excerpts/LEVEL_signoff_R8.txt to R14.

Own checks
----------

Selected lines of ``make checks`` and ``make checks-b0`` on the same build (all of them in
excerpts/own_checks_4.txt)::

    FIGURE utilization_pct 55.08 (target 56% within 2 points)
    FIGURE utilization_pct 55.14 (target 56% within 2 points)
    FIGURE hold_buffer_area_pct 0.36 (149 cells, 14.2 of 3903.2 um2)
    FIGURE hold_buffer_area_pct 1.13 (390 cells, 32.7 of 2887.1 um2)
    FIGURE eco_cells_added 26 removed 0 resized 73 moved 63 touched 115 of 21245 (0.541%)
    FIGURE eco_largest_move_um 3.294 (input4572)
    FIGURE eco_cells_added 0 removed 0 resized 0 moved 0 touched 0 of 18567 (0.000%)
    FIGURE flat_func_SS setup_wns_ps 70.7 setup_tns_ps 0.0 hold_wns_ps 15.2 hold_tns_ps 0.0
    FIGURE flat_func_FF setup_wns_ps 272.9 setup_tns_ps 0.0 hold_wns_ps 8.6 hold_tns_ps 0.0
    FIGURE flat_func_FF setup_wns_ps 269.0 setup_tns_ps 0.0 hold_wns_ps 4.2 hold_tns_ps 0.0
    FIGURE flat_func_FF data_slew_misses 0 clock_slew_misses 0 ()
    FIGURE scan_chains_failing 0
    FIGURE unknown_output_samples 0
    FIGURE port_buffers top 2312 partition 0 missing 0
    proved equal

The first two utilization lines are A0 and B0 of the partition, the hold-buffer lines B0 of
both levels, and the flat-timing lines A0 at SS and FF, then B0 at FF (the FF lines of A0 and
B0 also count data transitions against 160 and 120 ps). Every check of ``make checks`` and
``make checks-b0`` passed; the equivalence verdicts are those of both B0 netlists.

Hand-off
--------

``make handoff`` ran in the same call and wrote every view of A0 and B0 at both levels
under build/handoff: database, GDS, LEF, Liberty and SPEF at SS, TT and FF, the netlist,
and the SDC of each mode (doc/integration.rst).

What went wrong on the way
--------------------------

* The first clean run (A1, commit adb8089, layouts L14 and L15) failed both partition
  record runs on static drop, 0.57% of VDD against the partition's 0.5% share. The M5 grid
  now starts at the channel's row ends (a0_own_margins.rst). Its top runs did not start,
  since each needs its partition's run to pass.
* A2 (commit 734e4c6) was stopped during its checks once a trial on the same layouts (T12)
  found the partition's clk wire at 122.5 ps against B0's 120 ps. A3 (commit dddd426), which
  moved the root buffers to their pins, was stopped during its checks once its flat timing
  read 81 ps at the next clock level inside each partition (82 ps in the partition alone),
  over the 80 ps clock limit. A buffer beside each pin now drives the
  root buffers.
* A4 (commit 231e59c) reached its record runs, and its ECO check then failed on a scan
  flip-flop that the partition's ECO had shifted by one site. The ECO now locks its frozen
  cells for the whole round (commit 742b195), and A4 was stopped.
* Stopping a ``make signoff`` with ``pkill make`` left its sign-off runs going in the
  removed checkout. Two of them kept writing into the next clean run's build folder, through
  the build link, until they were stopped by their process group, and that folder's
  sign-off output was removed before the new run reached it. Later runs were started in a
  session of their own and stopped by process group.
