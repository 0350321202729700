Release 2.2
===========

Release 2.2 adds stepping C1. Its figures come from one call on a clean checkout of commit
6368c1a, with the build folder empty: ``make signoff-c1`` (23:04 to 00:40 UTC, exit
0), then ``make b0`` and ``make GRADE=1250 gds`` in the same checkout (both exit 0, done at 00:44), so
that the released DEFs could be compared with release 2.1's.

``make signoff-c1`` built the A0 layouts (C0's footprint starts), C0's layouts and views of
both levels, then C1 in five minutes: the patched sources, the patched RTL's synthesis, the
change's two router sessions, its GDS and the two-step equivalence proof before and after
routing with its fault case. Then it ran the partition's C0 record run (R42), C1's record
run (R43) and release run (R44), C1's own checks and its hand-off views.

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
   * - R42
     - mrt_subtree-c0, record
     - SIGNOFF PASS, 29 passed
     - +105.5 ps
     - +19.5, +3.4 ps
     - 107.6 ps
     - 0.17%
     - 49.0 mW
   * - R43
     - mrt-c1, record, levels reading R42
     - SIGNOFF PASS, 30 passed
     - +101.8 ps
     - +18.6, +2.2 ps
     - 92.7 ps
     - 0.72%
     - 219.8 mW
   * - R44
     - mrt-c1, release
     - SIGNOFF PASS, 31 passed (record within 2%)
     - +101.8 ps
     - +18.6, +2.2 ps
     - 92.7 ps
     - 0.72%
     - 219.8 mW

R43's frozen check compared C1 with C0's routed top and found base layers (every cell and
fill in place), ports, pins, pin order, outline, clock tree, M8 and M9 unchanged, with 56
nets rerouted. Its figures count one cell added: the tie-high spare whose output C1 uses,
which C0's netlist writes with no pin connected. Its bench ran the patched testbench's twelve
runs on the patched RTL, and gatesim the same runs on the patched RTL's synthesized netlist
and on C1's, from three random starts and from all ones. Equivalence (against the patched
RTL's synthesis) and the RTL check (against the patched RTL) passed. Mutants were caught at
96.7% (29 of 30) and 100% of control logic (20 of 20); the draw put no mutant in the new
logic, and the one survivor inverts the entry queue's read_second_word, which
runs/mutant_survivors.rst shows to change no output.
Coverage reached 99.4% of lines and 100% of branches. Every figure of R43 equals the
working-build run R41's but the bench's simulation time, on the same C1 DEF by SHA-256
(799d5e852b293579…). The partition's R42 equals release 2.1's R35.

C1's own checks passed in the same call (runs/excerpts/own_checks_c1.txt): the ECO check
in metal mode against C0 (549,952 cells, fill included, 0 added, removed, resized or moved;
7 macros, 2,333 pins, the supply grid and 316 clock nets' wires unchanged), flat timing at
SS and FF in both modes (setup +95.7 ps, hold +20.0 and +2.9 ps, no transition over 120 ps),
scan shift through every chain, the four-state reset on the patched RTL and C1's netlist
with ID 0x4D525403, SLVT share 7.95%, hold buffers 0.92% of cell area, port buffers, B0's
bars in the C0 constraints, and the spare-cell check (33 used, 331 left, every used one
wired in). The proof's two steps were equivalent before and after routing, and the first
step found the read-clear fault different. The hand-off views of C1 were written under
build/handoff/C1/mrt.

Released layouts rebuilt
------------------------

.. list-table:: SHA-256 of the DEFs rebuilt in the release 2.2 checkout against release 2.1
   :header-rows: 1

   * - DEF
     - Release 2.2 checkout
     - Release 2.1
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

C1's DEF (799d5e852b293579…) equals that of the working build from which M4 and R41 came.
In the same checkout sign-off's frozen check on the top's B0 still refuses a final layout
equal to its start (signoff/pending).

What went wrong on the way
--------------------------

All of it happened in the working build before the call (runs/c1_layouts.rst). The first
netlist change left the flag's output at 173 ps and the core reset's complement at 121 ps at
global route, and buffers from the same clusters fixed both. The port buffer rule failed in
the project's check and in sign-off (R40), since csr_wdata[1] met the multiplexer directly;
a spare buffer now stands at the port. The first equivalence jobs stayed inconclusive (E1
to E5), because the tool's ladder does not prove a register behind a clock gate against one
behind a multiplexer; the proof now goes through a bridge netlist (E6). A0's synthesis had
removed write data bit 1, which the plan had not counted; the register port site's spare
flip-flop holds it (review row 39). Nothing failed in the call itself.

What went unchecked
-------------------

* Sign-off's DRC samples windows of the GDS. The kit's whole-GDS rules were not run on C1.
* The bench's one-cycle test of a set and a clear of EMPTY_BITMAP in the same core cycle
  rests on accesses started at the same register clock phase being performed in the same
  core cycle. That holds for this RTL and the bench says so, but the specification does not
  state it.
* A register reset during a write to ERROR is not tested, since the specification lets such
  a write take effect or not.
* The bridge step of the proof compares two netlists that differ in one flip-flop's clock and
  data pins. Timing of that flip-flop is left to sign-off's timing and crossing checks.
* The SRAM's timing view is typical only, so figures on SRAM paths, power and IR drop are
  estimates.
