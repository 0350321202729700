Stepping E0: RAM clock gates, layouts and trials
================================================

E0's partition is laid out from the synthesis of E0's patched RTL in C0's outline, with C0's
constraints and settings, and its top on D0's floorplan over four of them. Each of the seven queue
RAMs of the partition and the three of the top now takes its clock through a clock gate enabled by
``write_phase | ~empty``, and the partition's input flit register loads only with a flit. Layouts
P1 to P10 are partition layouts that ran to global route, where their standard-cell power was
estimated on a sign-off run's activity. R49 to R53 are sign-off trials in the working build, not
record runs, and all but R52 ran only the groups named below (``--only``). Power is at TT on the
workload run. Setup is sign-off's at SS and hold at FF unless stated, with C0's constraints (10 ps
of hold uncertainty).

RAM clock gates
---------------

On the workload run a gated RAM clock toggles about 1.37e9 times a second against the clock's
2.12e9, so each RAM is clocked on about 65% of edges: every write-phase cycle, and every
read-phase cycle of a queue that holds a word. The partition's SRAM Liberty power fell from
21.005 mW in R46 to 14.098 mW in each of R49, R50 and R51. The model charges 1.345 pJ on every
clock edge whether or not the chip enable is set, so this saving is what the model reads and not
what a real memory would give.

The gate stands where C0's and D0's RAM clock buffer stood, beside the RAM's clock pin, and is
tapped from the register tree so that the RAM clock lands 50 ps ahead of the registers' mean
arrival at SS.

Why D0's ingress queue was late
    On D0's released top the goal was 467.1 ps, and the ingress queue's clock landed at 487.5 ps
    (+20.4 ps), root queue 0's at 483.6 ps (+16.5 ps) and root queue 1's at 460.0 ps (-7.1 ps).
    Near the ingress queue's pin the tree held a leaf net at 429.6 ps, 28 um away, and upper nets
    at 392 to 407 ps, 33 to 52 um away. The BUFx6f buffer adds a fixed 49.4 ps or so, so the leaf
    tap lands about 18 ps late and an upper tap about 18 ps early. The tap cost (the arrival error
    plus 0.5 ps per um) kept the leaf tap, and with one buffer size the three correction rounds had
    nothing better to choose from. The 20 ps came straight off hold at the ingress queue's
    write-data pins at FF, D0's worst hold at +0.7 ps. C0's partition shows the same spread on a
    smaller scale: goal 213.7 ps, arrivals 207.1 to 229.8 ps, leaf queue 3 at +16.1 ps.

First tries
    We first chose the tap by predicted arrival, the tap's arrival plus a fixed gate delay, among
    the tree nets within 60 um of the pin and then within 150 um. The measured RAM clocks came out
    -30 to +40 ps from their goals. Placing the gate at its tap, with a long gated clock wire to
    the RAM, let repair take the partition from 22,172 to 24,587 cells. A gate left at its
    synthesis size (ICGx1) once put root queue 1 at +27.7 ps at the top.

Fix
    The gate stays beside the pin. For each RAM the tree stage takes the cheapest taps by the
    tap cost (three at first, six once the gate size was fixed, below), tries ICGx3, ICGx4 and
    ICGx5 on each, measures the arrival at the RAM's pin with
    placement parasitics, and keeps the closest, stopping at the first within 8 ps. The first
    target takes 40 ps through the gate. Three correction rounds then search again for any RAM
    still more than 8 ps off, from a target moved by its error. Every search tries the listed
    sizes, so no gate keeps its synthesis size.

.. list-table:: RAM clock arrival at SS against its goal (50 ps before the registers' mean)
   :header-rows: 1

   * - Layout
     - Goal
     - RAM clocks
     - Off the goal
   * - C0 partition, released
     - 213.7 ps
     - 207.1 to 229.8 ps
     - -6.6 to +16.1 ps (leaf queue 3)
   * - D0 top, released
     - 467.1 ps
     - 460.0 to 487.5 ps
     - -7.1 to +20.4 ps (ingress queue)
   * - E0 partition, t3 layout
     - 227.3 ps
     - 221.0 to 235.0 ps
     - -6.3 to +7.7 ps (leaf queue 0)
   * - E0 top, t3a layout
     - 471.2 ps
     - 472.1 to 477.9 ps
     - +0.9 to +6.7 ps (ingress queue)

From the tree stage's RAM clock reports (``5_cts.ram_clocks.rpt``)::

  register_mean_arrival_ss 277.3 goal 227.3
  u_entry_queue.u_ram.u_macro arrival_ss 221.0 gate u_entry_queue.u_ram_gate.u_icg ICGx5_ASAP7_75t_L on clknet_1_1__f_clk
  u_leaf_queue0.u_ram.u_macro arrival_ss 235.0 gate u_leaf_queue0.u_ram_gate.u_icg ICGx5_ASAP7_75t_L on clknet_1_1__f_clk
  u_leaf_queue3.u_ram.u_macro arrival_ss 225.3 gate u_leaf_queue3.u_ram_gate.u_icg ICGx3_ASAP7_75t_L on clknet_1_0__f_clk

  register_mean_arrival_ss 521.2 goal 471.2
  u_ingress_queue.u_ram.u_macro arrival_ss 477.9 gate u_ingress_queue.u_ram_gate.u_icg ICGx4_ASAP7_75t_L on clknet_6_2__f_clk
  u_root_queue0.u_ram.u_macro arrival_ss 472.1 gate u_root_queue0.u_ram_gate.u_icg ICGx4_ASAP7_75t_L on clknet_6_1__f_clk
  u_root_queue1.u_ram.u_macro arrival_ss 477.2 gate u_root_queue1.u_ram_gate.u_icg ICGx4_ASAP7_75t_L on clknet_6_0__f_clk

Gate size and slew (R49)
------------------------

The first trial, R49, allowed every gate size from ICGx1 to ICGx5. On level 3 queue 1 the search
took ICGx2, which drives the RAM's clock pin (25 fF) too slowly::

  FAIL  electrical   11 of 13 items passed, 123 s
          fail slew/func/SS: 2 pins over; worst u_level3_queue1.u_ram_gate.u_icg/GCLK 0.1626 ns (at most 0.12), u_level3_queue1.u_ram.u_macro/clk 0.1221 ns (at most 0.12)

The sizes were then ICGx3 to ICGx5 (``ram_clock_gate_cells``) at both levels, and R50 to R55
passed electrical. The release has ICGx5 alone, for the clock transition (below).

The flow's power estimate
-------------------------

``scripts/flow_power.tcl`` loads a layout stage at TT with global-route parasitics, sets each pin's
transition density and duty from a sign-off run's activity file, and reports power. Pins that the
run did not see, such as buffers added since, take the density propagated to them. On P1, whose
netlist is R49's, it read 7.40 mW of standard cells where R49 read 7.177 mW, so it reads about
0.2 mW high. At the top it read D0's layout at 6.15 mW against R47's 6.031 mW.

The estimate only holds while the netlist's names match those of the run whose activity it reads.
After a new synthesis, such as the flit register's RTL change, it no longer applies, and the E0
top's estimates on D0's activity match names only in part. It also misled us on the clock tree:
P4's tree read 0.16 mW below P1's, but in sign-off the tree changes raised the clock network (R50
against R51, below). No change is kept on the estimate alone.

Standard-cell attempts
----------------------

The target is 10% below C0's partition, at most 6.290 mW. E0's first layout read 7.177 mW in R49,
above C0's 6.989 mW, and three kinds of change were tried.

.. list-table:: Partition layouts at global route, estimate on R49's activity
   :header-rows: 1

   * - Layout
     - Change
     - Standard cells, estimate
     - Setup, hold (flow)
     - Overflow
   * - P1
     - RAM clock gates with C0's settings (R49's netlist)
     - 7.40 mW
     - +146.4, -6.4 ps
     - 0
   * - P2
     - P1 with ``repair_timing -recover_power 100``
     - 7.41 mW (1 cell resized)
     - +152.0, -2.0 ps
     - 1
   * - P3
     - tree of BUFx4, BUFx6f and BUFx8, root BUFx8 (C0: BUFx4 to BUFx12f, root BUFx12f)
     - 7.31 mW
     - +105.8, +2.2 ps
     - 2
   * - P4
     - P3 with sink clustering, 24 sinks in 40 um
     - 7.24 mW
     - +50.7, -0.4 ps
     - 0
   * - P5
     - P3 with sink clustering, 32 sinks in 60 um
     - 7.31 mW
     - +87.5, +3.5 ps
     - 2
   * - P6
     - P4 with BUFx4f fork buffers (C0: BUFx6f)
     - 7.01 mW
     - +113.3, +2.2 ps
     - 1
   * - P7
     - P6 with fork padding 4
     - 6.97 mW
     - +117.0, +4.2 ps
     - 1
   * - P8
     - P6 with fork padding 5
     - 6.94 mW
     - +49.9, -1.7 ps
     - 3
   * - P9
     - P4 with BUFx5 fork buffers
     - 7.27 mW
     - +141.1, +3.5 ps
     - 2
   * - P10
     - P4 with BUFx4f on the 512 near forks and BUFx6f on the third-level pair
     - 7.20 mW
     - +108.5, -2.9 ps
     - 1

Clock network
    A tree without BUFx12f (P3) and sink clustering (P4, P5) read up to 0.16 mW lower in the
    estimate. P4's tree went into R50, and R51 repeated R50 with C0's tree. The clock network read
    1.104 mW in R50 and 0.987 mW in R51, so the tree changes were dropped. Clustering also raised
    the partition's insertion delay to 268 to 286 ps, against 236 to 246 ps without it.

Repair buffers and fork sizes
    Power recovery in setup repair (P2) resized one cell. A placement density of 0.60 in place of
    0.62 gave the same result. Smaller fork buffers read up to 0.30 mW lower (P8 against P4), but
    every fork change left global route over capacity at the west units' mouth (below), so none
    could be routed or signed off. The fork buffer stays C0's BUFx6f.

RTL register gating
    In R49, 491 of the partition's 6,251 flip-flops had no clock gate, and they took 753 uW. The
    largest group was the input flit register, 128 flip-flops at 217.9 uW. The rest are the 6-bit
    pointers and credit counters of the admission loop, which were left alone. The flit register now
    loads behind a gate enabled by up_valid. This is a new synthesis, so only sign-off can judge it.

.. list-table:: Partition sign-off trials (mW, ps, um2)
   :header-rows: 1

   * - Run
     - Layout
     - Power
     - Standard cells (clock, registers, combinational)
     - Setup SS, hold FF
     - Cell area
   * - R46 (C0, released)
     - C0
     - 48.994
     - 6.989 (1.052, 2.710, 3.227)
     - +105.5, +3.4
     - 3,840.6
   * - R49, t1
     - P1's flow, gate sizes ICGx1 to ICGx5
     - 42.275
     - 7.177 (1.088, 2.702, 3.387)
     - +166.4, +3.9
     - 3,901.5
   * - R50, t2
     - flit register gated, P4's tree, layer adjustments
     - 42.082
     - 6.984 (1.104, 2.593, 3.287)
     - +131.1, +4.0
     - 3,866.6
   * - R51, xB
     - R50 with C0's tree
     - 41.954
     - 6.856 (0.987, 2.602, 3.267)
     - +120.6, +4.4
     -
   * - R52, t3
     - R51's settings with the measured RAM clock taps
     - 41.951
     - 6.852 (0.988, 2.602, 3.262)
     - +152.6, +3.6
     - 3,838.4

R49 ran 11 groups, timing and power among them, and failed electrical (above). R50 passed the 12
groups it ran, and R51 the 9 it ran on timing and power, without the layout groups. R52 runs every
group. Each total is the 21.000 mW of SRAM adders, 14.098 mW of SRAM Liberty power and the
standard cells. R52 passed 29 groups and failed only the record check, since a trial has no row in
``runs/signoff.csv``. It is the best standard-cell figure: 6.852 mW, 2.0% below C0's, against the
target's 10%. The partition power of 41.951 mW meets its goal of 46.2 mW by some way.

What E0 keeps: the RAM clock gates (ICGx5 in the end) with the measured tap search, the flit
register's gate, C0's clock tree and fork buffers, and the layer adjustments below. The
standard-cell target is missed, and the miss stands in signoff/pending with R52's figure and its
cause. The tree and fork changes that the estimate favoured either raised the clock network in
sign-off or overflowed, and the one large group of ungated registers was the flit register, so the
best layout took only 0.133 mW off C0's standard cells.

Overflow at the west units' mouth
---------------------------------

Every overflowing layout in the table overflowed in the same place: horizontal edges at x 34.7 to
40.5 um and y 80.9 to 85 um, where the west units meet the channel. C0 met the same overflow
there and took it out with the BUFx6f fork buffer, and the partition must reach overflow 0 before
detailed routing. E0 lowers two layer adjustments from C0's, M2 to 0.2 (C0 0.25) and M4 to 0.0
(C0 0.05), which gives global route more of those layers' tracks. R50's layout reached overflow 0
with them, and so did the t3 layout::

  6_groute: overflow 0

The fork-size layouts P6 to P10 were not laid out again with these adjustments.

Top trial (R53)
---------------

R53 ran every group on the top's t3 layout over the partition's t3 layout (R52), in the working
build. It passed 29 and failed two that a trial must fail: levels, since R52 is a trial whose
verdict is FAIL on its missing record row, and record. The top drops the setup repair's buffers
from before the tree ahead of the repair at global route (``remove_setup_buffers``): 3,310 were
removed, and the routed top ended with about 1,200 fewer cells. Its flow estimate on D0's activity
read 5.97 mW on E0's first top and 5.87 mW with this, against D0's 6.15 mW. Hold at the top's
global route ranged from -36.8 ps (over a partition with sink clustering) to -2.4 ps, and the route
stage repaired it each time.

.. list-table:: Top trial against D0
   :header-rows: 1

   * - Figure
     - D0 (R47)
     - E0 trial (R53)
   * - Power at TT
     - 220.096 mW
     - 188.99 mW
   * - Own share
     - 24.121 mW
     - 21.18 mW
   * - SRAM Liberty
     - 9.090 mW
     - 6.391 mW
   * - Standard cells (clock, registers, combinational)
     - 6.031 mW (0.877, 1.426, 3.727)
     - 5.792 mW (0.897, 1.426, 3.469)
   * - Setup at SS
     - +81.5 ps
     - +65.2 ps
   * - Hold at SS, FF
     - +18.2, +0.7 ps
     - +19.2, +4.7 ps
   * - Worst clock slew
     -
     - 42.2 ps
   * - Cell area
     - 2,834.7 um2
     - 2,684.5 um2
   * - Die
     - 93,133.6 um2
     - 93,133.6 um2
   * - Frozen against D0 (ports, pins, pin order, outline, M8, M9)
     -
     - passed

Hold at FF gained 4.0 ps. D0's worst hold was at the ingress queue's write-data pins, whose clock
now lands 6.7 ps after its goal instead of 20.4 ps. The top's standard cells came out 4.0% below
D0's, against the 10% target (at most 5.428 mW). The largest shares left are the port buffer
columns (2,048 BUFx6f, 1.233 mW, of which 0.771 mW is the switching of the egress ports' load and
wire), the slew repeaters on the spine's long nets (BUFx2 to BUFx5, about 1.0 mW) and the entry
buses' registers (0.433 mW), all on valid data. With BUFx4f in the columns the flow's estimate on
E0's own activity read 5.710 mW against 5.926 mW, but global route left a one-track overflow in
the spine (x 130 um, y 237 um), so the columns keep BUFx6f.

The project's own checks and the last layouts
---------------------------------------------

``make GRADE=e0 checks-e0`` on the t3 layouts found three things.

* The scan shift and four-state reset simulations stopped at elaboration: the run-time cell models
  held ICGx1 to ICGx3 only, and the RAM clock gates are ICGx3 to ICGx5. ``scripts/cell_models.py``
  now writes ICGx4 and ICGx5 too. Every chain then shifted with 0 of 128 bits wrong at both
  levels.
* The top's spare check failed on reach: link 3's data register at (138.3, 117.0 um) stood 75 um
  from the nearest small spares, over the 50 um bound. Its site stands at the mean place of the
  link's narrow registers, which E0's placement put north, at (124.5, 180.1 um), against D0's
  (123.7, 127.7 um). E0's top plan (``flow/spares-mrt-e0.tcl``) puts each site at the mean place
  of all of a unit's registers, and reach then passed (3,121 registers and link buffers within
  reach).
* The partition's spare check failed on reach: the egress valid buffer of group 0 at the north edge
  (55.7, 193.5 um) stood 120.0 to 121.9 um from the nearest spares of the logic kinds, over the
  110 um bound. C0's leaf 0 cluster stood 107.8 um from that point, and E0's 121.9 um.

Two partition plans met the reach, and both were dropped for what they did to the layout. Each
moved enough cells to leave a one-track overflow at the west units' mouth, which M2's adjustment at
0.15 cleared, and sign-off then read more clock network power.

.. list-table:: Partition layouts for the spare reach (sign-off, ``--only timing,power``)
   :header-rows: 1

   * - Run
     - Spare plan
     - Reach
     - Power
     - Standard cells (clock, registers, combinational)
     - Setup, hold FF
   * - R52
     - C0's
     - 121.9 um, over
     - 41.951 mW
     - 6.852 mW (0.988, 2.602, 3.262)
     - +152.6, +3.6 ps
   * - R54
     - sites at the mean of all registers, M2 0.15
     - met
     - 42.179 mW
     - 7.079 mW (1.156, 2.599, 3.324)
     - +128.5, +3.9 ps
   * - R55
     - C0's and a logic cluster at the north egress buffer, M2 0.15
     - met
     - 42.240 mW
     - 7.141 mW (1.283, 2.596, 3.262)
     - +150.5, +4.6 ps

The partition keeps C0's plan and R52's layout. The reach miss stands in signoff/pending, since a
metal fix at that buffer would draw its logic kinds from 121 um away, or from the egress group's
own link cluster 23 um away. Over R52's partition views the top, with its new plan, overflowed by
one track at root queue 0's south edge (x 131 um, y 217 um), where the RAM's clock gate now
stands beside its pin in the strip that overflowed first on D0. M4's adjustment at 0.05 (D0 0.1)
cleared it. That top, with R52's partition, is the one that the release call builds.

The RAM clock pins' transition
-------------------------------

The release call was first started on commit 4bc2999 with gate sizes ICGx3 to ICGx5. Its
partition record run passed with R52's figures (41.951 mW, +152.6 and +3.6 ps), but the electrical check's
worst data pin was the gated clock of level-3 queue 1 at 111.6 ps at SS, which sign-off judges
against the 120 ps data limit, since it does not take a RAM's clock pin behind a clock gate for a
clock path. The flow's own extraction then read every RAM clock pin behind an ICGx3 at 83 to 85
ps at SS, over B0's 80 ps clock transition, and those behind ICGx4 and ICGx5 at 64 and 54 ps,
where D0's BUFx6f gave 45 ps. That call was stopped after the partition's record run. Every gate
is now ICGx5, and with one size the search tries the six nearest taps::

  u_ingress_queue.u_ram.u_macro slew 53.2 cells ICGx5_ASAP7_75t_L fakeram7_64x256

.. list-table:: RAM clocks with ICGx5 alone (flow, SS)
   :header-rows: 1

   * - Level
     - Goal
     - Arrivals
     - Off the goal
     - RAM clock transition
   * - Partition
     - 227.3 ps
     - 213.4 to 235.0 ps
     - -13.9 to +7.7 ps
     - 53.6 to 55.1 ps
   * - Top
     - 421.2 ps
     - 423.2 to 428.9 ps
     - +2.0 to +7.7 ps
     - 53.2 to 54.0 ps

With one gate size, two of the partition's RAMs (leaf queue 3 and level-3 queue 1) land 13.5 and
13.9 ps early: no tap among the six nearest gives their goal less ICGx5's delay. An early RAM clock
takes that time from the RAM's write-data setup, where the partition has more than 130 ps, and
adds it to the hold at the RAM's inputs. At the top, whose RAM clocks the stepping was asked to
bring within the tree's tolerance, all three land within 8 ps.

E0's RTL against D0's
---------------------

``make GRADE=e0 eq-e0-d0-LEVEL`` compares E0's RTL, with D0's package so that the revision code
is D0's, against D0's synthesized netlist, which D0's release proved equal to D0's RTL. Both
levels are found different, as expected. The first difference is each queue RAM's clock pin,
which E0 drives through its clock gate: the tool compares a macro's inputs cycle by cycle, and the
gated clock differs on every cycle that the gate holds. From there the RAMs' read data and every
point behind them have no partner, and in the partition the flit register's held value leaves its
readers unpaired too. The tool cannot prove that these differences never reach a port, since that
rests on the chip enable being low whenever the gate holds and on every reader of the flit
register waiting for flit_valid. The bench stands in: the queue checker asserts the first on every
run, and every run of E0's bench, on its RTL and its netlists, passes with the same cycle counts
as D0's (bench latency 22 cycles, 4 cycles a cell, 1 flit a cycle).

What went unchecked
-------------------

* R53's setup, 16.3 ps below D0's, is not broken down here by path.
* The fork-size layouts P6 to P10 were not laid out again with the layer adjustments that R50
  took, and the BUFx4f port buffer columns were not tried with the top's later M4 adjustment.
* Glitch power is left out, since sign-off's activity comes from a run without cell delays, so no
  saving is claimed for glitches.
* The SRAM figures are the model's, which charges every clock edge. A real memory may save less
  from a stopped clock, or more.
* The estimate was checked against sign-off on one netlist at each level (P1 against R49, D0's
  layout against R47).
