Closing runs for release 1.0
============================

A clean clone of commit 52161d5, with an empty build folder, was built by ``make signoff``:
synthesis of both levels, both A0 layouts to GDS (L12 and L13, equal to those of the
earlier build at both levels) and both B0 ECOs (E3 and E4, eco_b0.rst). Every run below
ran on that one build.

.. list-table::
   :header-rows: 1

   * - Run
     - Configuration
     - Flags
     - Verdict
   * - R1
     - signoff/mrt_subtree.toml
     - ``--record``
     - SIGNOFF PASS, 28 passed
   * - R2
     - signoff/mrt_subtree-b0.toml
     - ``--record``
     - SIGNOFF OPEN, 28 passed, open: frozen (tool row)
   * - R3
     - signoff/mrt.toml
     - ``--record``
     - SIGNOFF PASS, 29 passed
   * - R4
     - signoff/mrt-b0.toml
     - ``--record``
     - SIGNOFF OPEN, 28 passed, open: frozen, levels (tool rows)
   * - R5
     - signoff/mrt_subtree.toml
     - ``--release``
     - SIGNOFF PASS, 29 passed
   * - R6
     - signoff/mrt_subtree-b0.toml
     - ``--release``
     - SIGNOFF FAIL, failed: frozen (an open row fails a release)
   * - R7
     - signoff/mrt.toml
     - ``--release``
     - SIGNOFF PASS, 30 passed

The top's runs counted each partition with the 48.97 mW of its own run, and found all
2,312 switching top ports buffered in the top.

What went wrong on the way
--------------------------

* ``make signoff SIGNOFF_FLAGS="--release --record"`` built everything, and sign-off then
  refused all four runs: "CI and releases compare figures with the record; write it in a
  run of your own". The record runs and the release runs were therefore run apart, with
  the same configurations, on the same build. The Makefile now says so.
* The top's first record run stopped on every timing check: "corner TT: there is no file
  build/mrt_subtree/pnr/mrt_subtree_TT.lib". ``make signoff`` built the partition's views
  at SS and FF only. The TT view was built on the same build
  (``make build/mrt_subtree/pnr/mrt_subtree_TT.lib``), and ``make signoff`` now builds
  ``views`` first (commit 3f88b26).
* A dry run of ``make signoff`` (``make -n``), made while the top's runs were going,
  executed the sign-off loop, because the recipe calls make, and wrote over R1's and R2's
  folders before it was stopped. The top's runs then found no partition run to take the
  partition's power from, counted each partition by its Liberty alone, and were stopped
  too. The folders of R5 and R6, the release runs of the same configurations on the same
  build, were copied into R1's and R2's place, and R3 and R4 were run again on them. R1's
  and R2's verdicts and figures stand in their logs (excerpts/) and in signoff.csv.
* The first ``make checks`` stopped after the first deliberate fault: merging the B0
  checks had left a line of the checks target inside the fault check's recipe. It was
  removed (commit 32fe4de), and ``make check-faults checks-b0`` then ran on the same
  build; the A0 checks before it had passed. Equivalence of both B0 netlists with the RTL
  (``make eq-b0-mrt_subtree eq-b0-mrt``) gave EQUIVALENT.
* R4's levels check needs the partition's B0 run to say PASS, which it cannot while that
  run's frozen check is open. That is a second tool row in signoff/pending.
* ``mrt-b0`` was not run with ``--release``: a release fails on any open item, as R6 shows
  for the partition.

Figures that the B0 ECO starts from
-----------------------------------

.. list-table::
   :header-rows: 1

   * - A0 figure
     - mrt_subtree (L12)
     - mrt (L13)
   * - Worst data slew (ECO report on the flow's extraction)
     - 111.7 ps
     - 76.6 ps
   * - Worst slew in sign-off at SS (R1, R3)
     - 108.8 ps
     - 96.3 ps
   * - Nets above 120 ps
     - 0
     - 0
   * - Hold WNS with 10 ps of uncertainty, SS and FF (R2, R4)
     - +28.5 ps, +9.2 ps
     - +31.0 ps, +8.9 ps
   * - Endpoints below zero there
     - 0
     - 0
   * - Setup WNS at SS (R1, R3)
     - +157.4 ps
     - +23.9 ps
   * - Hold-buffer area, share of cell area (own check)
     - 1.64%
     - 1.69%

Own checks
----------

``make checks``, ``make check-faults`` and ``make checks-b0`` on the same build, selected
lines (all of them in excerpts/own_checks_3.txt)::

    FIGURE scan_chains_failing 0
    FIGURE scan_chains_failing 0
    FIGURE unknown_output_samples 0
    FIGURE unknown_output_samples 0
    FIGURE unknown_output_samples 0
    FIGURE unknown_output_samples 0
    FIGURE slvt_share_pct 0.59 (128 of 21780 logic cells, limit 28%)
    FIGURE slvt_share_pct 4.49 (783 of 17421 logic cells, limit 28%)
    FIGURE utilization_pct 55.64 (target 56% within 2 points)
    FIGURE channel_width_max_um 4.13 (2 channels, limit 10 um)
    FIGURE hold_buffer_area_pct 1.64 (802 cells, 64.6 of 3939.1 um2)
    FIGURE hold_buffer_area_pct 1.69 (582 cells, 46.9 of 2767.5 um2)
    FIGURE flat_func_SS setup_wns_ps 19.6 setup_tns_ps 0.0 hold_wns_ps 33.7 hold_tns_ps 0.0
    FIGURE flat_func_FF setup_wns_ps 274.7 setup_tns_ps 0.0 hold_wns_ps 14.2 hold_tns_ps 0.0
    FIGURE port_buffers top 2312 partition 0 missing 0
    PASS constraints/mrt_subtree.b0.func.sdc: hold uncertainty 10.0 ps on clk, data transition 120.0 ps
    PASS constraints/mrt_subtree.b0.shift.sdc: hold uncertainty 10.0 ps on clk, data transition 120.0 ps
    PASS constraints/mrt.b0.func.sdc: hold uncertainty 10.0 ps on clk, reg_clk, data transition 120.0 ps
    PASS constraints/mrt.b0.shift.sdc: hold uncertainty 10.0 ps on clk, reg_clk, data transition 120.0 ps
    FIGURE eco_cells_added 0 removed 0 resized 0 moved 0 touched 0 of 21780 (0.000%)
    FIGURE eco_largest_move_um 0.000 (none)
    FIGURE eco_cells_added 0 removed 0 resized 0 moved 0 touched 0 of 17421 (0.000%)
    FIGURE eco_largest_move_um 0.000 (none)
    FIGURE hold_buffer_area_pct 1.64 (802 cells, 64.6 of 3939.1 um2)
    FIGURE hold_buffer_area_pct 1.69 (582 cells, 46.9 of 2767.5 um2)
    FIGURE slvt_share_pct 0.59 (128 of 21780 logic cells, limit 28%)
    FIGURE slvt_share_pct 4.49 (783 of 17421 logic cells, limit 28%)
    FIGURE flat_func_SS setup_wns_ps 19.6 setup_tns_ps 0.0 hold_wns_ps 28.7 hold_tns_ps 0.0
    FIGURE flat_func_FF setup_wns_ps 274.7 setup_tns_ps 0.0 hold_wns_ps 9.2 hold_tns_ps 0.0
    FIGURE port_buffers top 2312 partition 0 missing 0
    FIGURE scan_chains_failing 0
    FIGURE scan_chains_failing 0

Excerpts of R1 to R7 are in excerpts/ (``*_signoff_R1.txt`` and so on).
