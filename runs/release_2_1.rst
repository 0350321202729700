Release 2.1
===========

Release 2.1 adds stepping C0. Its figures come from one call on a clean checkout of commit
6c94f44, with the build folder empty: ``make signoff-c0`` (17:51 to 19:22 UTC, exit 0), then ``make
signoff-trial``, ``make b0`` and ``make GRADE=1250 gds`` in the same checkout (all exit 0, done at 19:33), so that the
released DEFs could be compared with release 2.0's.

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
   * - R35
     - mrt_subtree-c0, record
     - SIGNOFF PASS, 29 passed
     - +105.5 ps
     - +19.5, +3.4 ps
     - 107.6 ps
     - 0.17%
     - 49.0 mW
   * - R36
     - mrt-c0, record, levels reading R35
     - SIGNOFF PASS, 30 passed
     - +101.8 ps
     - +18.6, +2.2 ps
     - 92.7 ps
     - 0.72%
     - 219.8 mW
   * - R37
     - mrt_subtree-c0, release
     - SIGNOFF PASS, 30 passed
     - +105.5 ps
     - +19.5, +3.4 ps
     - 107.6 ps
     - 0.17%
     - 49.0 mW
   * - R38
     - mrt-c0, release
     - SIGNOFF PASS, 31 passed
     - +101.8 ps
     - +18.6, +2.2 ps
     - 92.7 ps
     - 0.72%
     - 219.8 mW
   * - R39
     - mrt-c0-trial, ``--only frozen,timing,placement,routing,grid``
     - SIGNOFF PARTIAL, 12 of 12 run passed
     - +76.0 ps
     - +18.6, +2.2 ps
     - 98.9 ps
     -
     -

Both levels' frozen checks compared C0 with the released A0 layout and passed (4 items in
the partition, 6 at the top with M8 and M9). Mutants were caught at 96.7% (100% of control
logic) at both levels in R35 and R36, and throughput (4.00 cycles per cell, 1.00 cycle per
flit) and latency (22 cycles) are the RTL's. The record and release runs equal the
working-build runs R33 and R34 figure for figure, on layouts equal by SHA-256.

R39 judged the trial with a later metal-only change's frozen table: base_layers, ports,
pins, pin order, outline, clock tree, M8 and M9 all unchanged against C0, no cell added,
moved, removed or resized, and 23 nets rerouted (the ECO check counts 22 nets whose pins or
wires differ; sign-off's count is its own). Its setup is the trial path, to eg_valid[7].

The same call ran C0's own checks, all passing (runs/excerpts/own_checks_c0.txt), and
wrote C0's hand-off views under build/c0/handoff/c0.

Released layouts rebuilt
------------------------

.. list-table:: SHA-256 of the DEFs rebuilt in the release 2.1 checkout against release 2.0
   :header-rows: 1

   * - DEF
     - Release 2.1 checkout
     - Release 2.0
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

The C0 DEFs of the call (partition c1dea7cf8636301e…, top 615d2a54e16ef4e1…) equal those of the working build
from which C8 and C9 were recorded, and the trial's DEF equals T1's (09a0ccae94b875dd…).

What went wrong on the way
--------------------------

All of it happened in the working build before the call (runs/c0_layouts.rst). C0's first
partition placement kept the placer's repair buffers (58.7%), global route overflowed by
two gcells at the west units' mouth onto the channel, and the first sign-off of the
partition (R32) failed on the slew of the inverted test_mode net, which the flow held
constant and never repaired. C0's settings answer each, and a lower placement density and
a larger RAM clock advance were tried and had no effect. C0's first run of its own checks
failed the four-state reset because it looked for synthesized netlists in build/c0, where
C0 has none; the check now runs on C0's routed netlists (commit c1e35be). Nothing failed
in the call itself.

What went unchecked
-------------------

* The trial matches no RTL, so equivalence and the bench were not run on it, and its
  function was not simulated. Sign-off's DRC was not run on its GDS; the router reported
  no violation.
* Sign-off's DRC samples windows of each GDS. The kit's metal and via rules from M1 up ran
  on the C0 partition's whole GDS of this call after it ended (``make GRADE=c0
  drc-metal-mrt_subtree``, 32 minutes with 4 threads) and left 13,482 markers, in the same
  rules as the grade's and release 1.2's runs of that target. Each rule is among those whose
  markers R35's DRC lists in its violations file as broken by stock blocks too and does not
  judge:

  .. list-table::
     :header-rows: 1

     * - Rule
       - Markers
     * - V4.M5.AUX.2
       - 8,725
     * - M4.S.5
       - 3,318
     * - M5.S.5
       - 1,360
     * - M4.S.3, M4.S.4
       - 42, 28
     * - M1.S.2
       - 5
     * - V5.M6.AUX.2, V2.M3.AUX.2
       - 3, 1

  No rule outside that list was broken. The top's whole GDS was not run, nor the kit's
  front-end rules on any layout.
* The SRAM has a typical timing view only and no layout, so SRAM paths are estimates, as in
  every release. Power and IR drop are estimates too, since the SRAM's share of them is the
  model's Liberty power and the specification's 3 mW for each SRAM.

  Correction, release 2.4: this item said that the SRAM had no power model, which was
  wrong. Its Liberty has internal power on the clock pin (1.345 pJ on each edge, with or
  without chip enable), 0.013 pJ on its other inputs and 128.9 uW of leakage, and sign-off
  adds power.macro_mw, 3 mW for each SRAM instance, on top. The power note of R35 to R38
  says as much ("the power of fakeram7_64x256 is only what Liberty and power.macro_mw
  state"). The runs' figures are unchanged.
* Reach is measured to cell centres along Manhattan paths and the top's crossings; no
  route was drawn for any spare other than the trial's.
