Shift constraints and clock transition
======================================

Two targets of the specification were held by nothing that could fail. The shift constraints of
both levels held scan_en at 1 by case analysis (the func constraints hold it at 0), so the 4 ns
input budget on scan_en in shift timed no path, and the wires from the scan_en pin to every scan
flip-flop's SE pin and every clock gate's test enable were timed in no sign-off mode. And the
80 ps clock transition was held only by a list read by eye: flat timing printed pins over a limit
of 80 ps or less as clock_slew_misses but failed only on data misses, and sign-off's electrical
check judged a queue RAM's clock pin behind its clock gate against the data limit. This record
gives the constraint trials, the new checks, what they read on each released configuration, and
the sign-off runs R60 to R83 that judged every configuration again.

All runs below read the layouts that a build from an empty build folder made with the layout
inputs of commit aa56201 (unchanged to 8dbfaf8);
every released DEF equals release 2.4's by SHA-256 (A0 top 730d884a…, partition e5900813…, B0
partition 5c3ead28…, 1250 8bf40099… and 39a1c057…, C0 615d2a54… and c1dea7cf…, C1 799d5e85…,
D0 fe5ba536…, E0 14b8cc47… and 92579439…).

Constraint trials
-----------------

Each trial was judged on the A0 top with ``signoff run signoff/mrt.toml --only
sdc,constrained,exceptions,slack`` (the timing groups alone) and with flat timing in shift.

.. list-table::
   :header-rows: 1

   * - Trial
     - Shift constraints
     - Result
   * - T1
     - scan_en free, its 4 ns budget against clk; the register port's crossing bounds clock to
       clock, as in func
     - Flat setup in shift -4154.4 ps at SS: scan_en reaches the 66 reg_clk flip-flops of chain
       19, and the 943 ps crossing bound from clk to reg_clk counts its 4 ns input delay.
   * - T2
     - T1, with the same budget against reg_clk (``-add_delay``) and false paths on each
       clock's launch of scan_en into the other clock's flip-flops
     - Flat timing passed. Sign-off failed constrained ("clk to reg_clk: no bound on the paths
       to u_csr_port.access_address[0]$_DFF_P_/SE ... and 64 more; reg_clk to clk: ... 3063
       more") and exceptions ("2 of 11 exceptions match no path in any mode").
   * - T3
     - T1, with ``set_max_delay 10000 -ignore_clock_latency`` from scan_en to reg_clk
     - Sign-off failed sdc: "limits/shift: set_max_delay: 10 (at most 0.943)", the locked
       bound on crossings.
   * - T4
     - T1, with the crossing bounds starting from each side's registers (``all_registers
       -clock``) in the shared constraints of both modes
     - Sign-off's sdc, constrained, exceptions and slack passed, and flat timing too (scan_en
       into chain 19: hold +215.8 ps at FF, setup +5428 ps at SS). But the tops of A0, 1250, C0
       and C1 rebuilt to new DEFs (A0 f7e0c957…): the flow frees scan_en in func, so its hold
       into chain 19, cut by the clock-to-clock form, became a path of the flow's hold repair.
   * - T5
     - T4's register form in shift alone; func keeps the clock-to-clock form, both moved from
       the shared file into each mode's file at the same place
     - Every released DEF rebuilt equal to release 2.4's. Kept (commit aa56201).

Sign-off's treatment of clock pins
----------------------------------

In sign-off's own timer session on E0's routed partition and parasitics at SS, with the
constraints as read and the clock-path limit lowered to 40 ps (``set_max_transition 40
-clock_path [all_clocks]``), ``report_check_types -max_slew -violators`` reported no pin. With a
design-wide 40 ps it reported 40,866, the queue RAMs' clock gates among them at 72 to 78 ps. So
the electrical check holds clock pins to the design-wide data limit (160 ps on A0, 120 ps from B0
on) and never to the 80 ps clock-path limit; its clocks check holds clock pins to 60 ps at TT
alone. The router's timer, which the project's checks use, applies the clock-path limit to the
same pins. The row ``own:clock_transition:clock_path_limit`` in signoff/pending names this, and
the project's clock transition check stands in.

The checks
----------

``make check-shift-clocks`` (scripts/shift_clocks.sh) reads each level of each released
configuration alone, the top flat over its partitions' netlists and parasitics, and runs:

* scripts/clock_transition.tcl, in func and shift at SS and FF: every Liberty clock pin of every
  cell and SRAM (flip-flops, clock gates and the queue RAMs' clock pins, behind a gate or not)
  against 80 ps, whether or not the timer counts the pin on a clock path. A pin that no clock
  reaches is counted, and fails where it is a RAM's.
* scripts/flat_timing.tcl in shift at SS and FF, which now reports scan_en's worst setup and hold
  and fails where no path from scan_en is timed; flat timing also fails on clock-path transition
  misses, as on data ones.

Its planted cases run first and must fail on their words: E0's partition netlist with the entry
queue's RAM clock gate made ICGx1 ("1 clock pins over 80 ps in func at SS:
u_entry_queue.u_ram.u_macro/clk 239.8"), and E0's partition shift constraints with scan_en held
at 1 again ("no setup path from scan_en is timed in shift at SS"). Both failed as they must.

.. list-table:: make check-shift-clocks on the build of 10b966d: worst clock pin at SS (FF), in ps; no pin over 80 in either mode
   :header-rows: 1

   * - Configuration, level
     - Flip-flops
     - Clock gates
     - Queue RAMs
   * - A0 and B0, partition
     - 56.6 (31.1)
     - 44.2 (27.4)
     - 45.5 (23.7)
   * - A0 and B0, top flat
     - 60.6 (33.0)
     - 44.2 (27.4)
     - 47.6 (25.5)
   * - 1250, partition
     - 55.7 (30.6)
     - 38.5 (25.6)
     - 45.2 (23.4)
   * - 1250, top flat
     - 60.6 (33.7)
     - 41.4 (29.2)
     - 46.3 (24.3)
   * - C0, partition
     - 74.0 (40.9)
     - 54.3 (40.2)
     - 45.4 (23.6)
   * - C0 and C1, top flat
     - 74.0 (40.9)
     - 54.3 (40.2)
     - 48.7 (26.5)
   * - D0, top flat
     - 74.0 (40.9)
     - 58.2 (44.1)
     - 45.9 (24.3)
   * - E0, partition
     - 62.8 (37.8)
     - 77.0 (52.6)
     - 55.1 (28.0)
   * - E0, top flat
     - 63.9 (37.8)
     - 77.0 (52.6)
     - 55.1 (28.0)

E0's worst clock pin is the clock pin of a queue RAM's clock gate (77.0 ps at SS; sign-off's
timer read 77.9 ps on u_leaf_queue0's gate in the session above), and its gated RAM clock pins
read at most 55.1 ps. The same figures hold in shift.

.. list-table:: scan_en in shift from the same call: worst slack in ps, setup at SS, hold at SS and FF
   :header-rows: 1

   * - Configuration, level
     - Setup SS
     - Hold SS
     - Hold FF
   * - A0, partition / top
     - +4920.2 / +4325.1
     - +64.0 / +44.5
     - +36.0 / +17.8
   * - B0, partition / top
     - +4920.3 / +4325.1
     - +58.8 / +39.5
     - +30.8 / +13.2
   * - 1250, partition / top
     - +5236.2 / +4337.1
     - +44.4 / +148.5
     - +23.8 / +76.9
   * - C0, partition / top
     - +5041.1 / +4010.8
     - +37.8 / +70.8
     - +20.2 / +37.4
   * - C1, top
     - +4010.4
     - +70.4
     - +37.1
   * - D0, top
     - +3908.4
     - +37.1
     - +17.0
   * - E0, partition / top
     - +5236.2 / +4337.3
     - +72.2 / +43.3
     - +31.3 / +17.3

The worst scan_en hold is at the top's ingress flit registers and, on D0, at spare flip-flops.
With scan_en free, shift also times every functional path at the 10 ns clocks; its hold equals
func's, since the edges and the paths are the same (runs/excerpts/flat_timing_shift.txt gives
flat timing of every top in both modes). Excerpts of the check are in
runs/excerpts/shift_clocks.txt.

Sign-off runs
-------------

``make signoff-all`` ran the five partition record runs first (R60 to R64, all SIGNOFF PASS with
the figures of release 2.4, and 36,066 to 36,135 timed endpoints against 29,785 to 29,831). The
first two top record runs, R65 (A0) and R66 (1250), failed one check: crossings found the reset
synchronizers' first stages unlisted in shift ("unlisted/shift: 2 crossings with no [[crossing]]
entry: reg_rst_n ... rst_n ..."), since with scan_en free their functional inputs are live there;
sign-off had not searched shift before ("mode shift only shifts scan chains"). The four top runs
then under way were stopped, commit 8dbfaf8 lists the reset crossings for shift in every top
configuration, and the top runs started again.

.. list-table:: Release 2.5 runs (figures equal release 2.4's; excerpts in runs/excerpts/release_2_5_runs.txt)
   :header-rows: 1

   * - Run
     - Configuration
     - Verdict
     - Setup SS
     - Hold SS, FF
   * - R60, R69
     - mrt_subtree-e0, record and release
     - PASS (29), PASS (30)
     - +153.0
     - +21.4, +4.1
   * - R61, R75
     - mrt_subtree-c0, record and release
     - PASS (29), PASS (30)
     - +105.5
     - +19.5, +3.4
   * - R62, R68
     - mrt_subtree-b0, record and release
     - PASS (29), PASS (30)
     - +180.5
     - +16.7, +3.1
   * - R63, R70
     - mrt_subtree, record and release
     - PASS (28), PASS (29)
     - +180.7
     - +15.4, +6.5
   * - R64, R67
     - mrt_subtree-1250, record and release
     - PASS (28), PASS (29)
     - +86.9
     - +19.6, +3.5
   * - R65, R66
     - mrt and mrt-1250, first records
     - FAIL (28 passed; crossings)
     -
     -
   * - R71, R79
     - mrt-e0, record over R60 and release
     - PASS (30), PASS (31)
     - +90.8
     - +10.3, +2.4
   * - R72, R80
     - mrt-d0, record over R61 and release
     - PASS (29), PASS (30)
     - +81.5
     - +18.2, +0.7
   * - R73, R81
     - mrt-c1, record over R61 and release
     - PASS (30), PASS (31)
     - +101.8
     - +18.6, +2.2
   * - R74, R82
     - mrt-c0, record over R61 and release
     - PASS (30), PASS (31)
     - +101.8
     - +18.6, +2.2
   * - R76, R83
     - mrt-1250, record over R64 and release
     - PASS (29), PASS (30)
     - +69.0
     - +9.6, +0.4
   * - R77, R84
     - mrt, record over R63 and release
     - PASS (29), PASS (30)
     - +87.2
     - +26.6, +8.7
   * - R78
     - mrt-b0, record over R62
     - OPEN (29 passed; frozen, 'tool:')
     - +87.2
     - +21.6, +3.7

Every figure equals release 2.4's; shift's hold equals func's in every run, and the tops time
22,482 to 22,549 endpoints against 19,351 to 19,397. B0's top stays OPEN on the frozen check,
whose refusal of a final layout equal to its start was seen again.
