Design review
=============

The plan was reviewed against the requirements before design work began, by working
concrete cases through it. Each row gives the failing case, its severity, what was done
and the bench run or flow run that covers it. Rows 14 to 16 came from a second reading of
the plan, rows 17 to 21 from the review of the changed top floorplan, in which every
egress port gets a buffer in a column along the die edge, and rows 22 to 27 from the
review of the changed B0 plan, in which A0 is repaired to its own targets and B0's guard
band comes from its ECO alone. Rows 28 and 29 come from the review of the speed grade 1250,
rows 30 to 36 from the review of stepping C0 and its spare cells, rows 37 to 39 from the
review of stepping C1, the first functional change made in metal on C0, rows 40 to 44 from
the review of stepping D0 and its narrower spine. Rows 45 to 57 cover stepping E0 and its power
changes.
Bench runs are named by their plusargs (``test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 1
     - Bitmap 0x0100: if the root rewrote the bitmap for each branch, the east
       second-level node would read bits [7:0] = 0 of a shared head word and lose the
       cell for group 8.
     - serious
     - The bitmap is never rewritten. Each node reads its own fixed slice, and both
       branch queues take the same word.
     - Bench ``test=multicast``: every single-destination bitmap and random multicast,
       every egress checked against the model.
   * - 2
     - A core reset of the tree alone leaves the crossbar holding the leaf's old flit
       credits and the arbiter with old cell credits plus a new grant of 32, and a cell
       cut mid-way misframes every later cell.
     - serious
     - rst_n resets both ends of every link, and framing restarts at reset. The tree
       ignores eg_credit sampled before edge 19 (edge 0 samples rst_n high) and sends its
       first in_credit pulse to be sampled at edge 27, so the crossbar's first grant must
       be sampled at edge 19 or later and the arbiter must be out of reset by edge 27.
       The interface's Core reset and the integration notes state the rule.
     - Bench ``test=core_reset``: core reset in mid-traffic with the partner models
       reset together, then traffic and an eg_credit pulse in the first cycle after.
   * - 3
     - A read is acknowledged, then a core reset clears the acknowledge and the read
       data, and csr_ack rises during the reset with csr_rdata = 0. After a register
       reset a stale acknowledge completes the next access at once.
     - serious
     - The core's acknowledge and read-data flip-flops are reset only while the
       synchronized request is low. After its own reset the register side waits for the
       synchronized acknowledge to be low for two cycles.
     - Bench ``test=reset_during_read`` and ``test=register_reset``, each with an access in the
       first cycle after the reset.
   * - 4
     - A bit of flit 2 flips in an SRAM. A leaf that computed a fresh CRC would hide
       the damage from the crossbar.
     - serious
     - The leaf updates the CRC incrementally from the changed field bits only, and
       checks every arriving cell with its own CRC engine, counting mismatches per
       egress.
     - Bench ``test=errors``: a cell corrupted at the ingress leaves every receiving
       group with a bad CRC and is counted in each CRC_ERRORS register.
   * - 5
     - Swapping about 4,900 flip-flops to SDFHx1 adds about 357 um2 and takes a
       partition sized from trial synthesis from 56% to about 60%, plus tree and repair.
     - serious
     - The outline is sized from the scan-inserted netlist with an allowance for tree
       and repair, and utilization is measured on the routed design.
     - The floorplan check in CI on the placed partition, and the utilization check on
       the routed partition.
   * - 6
     - Counting from the clk pin, a long trunk and the partition's tree would take most
       of the egress output budget.
     - rejected
     - Budgets count from the mean clock arrival at a level's registers, and the top's
       tree is balanced to the partitions' insertion delay. The trunk is kept short on
       M7.
     - Flat timing across the hierarchy at SS and FF, and sign-off's port budgets at the
       top.
   * - 7
     - Credit returns ORed with a running initial grant lose about six credits per link
       at each reset.
     - minor
     - Each receiver counts the credits it owes and sends one pulse per cycle while the
       count is not zero.
     - Bench ``test=core_reset``: the arbiter's credit count returns to 32 after traffic
       drains.
   * - 8
     - One ingress flit beyond the granted credits overwrites the oldest unread word and
       misframes every later cell.
     - minor
     - The tree counts outstanding ingress credits, drops a cell that starts without one
       whole, keeps framing and sets a sticky flag. Core reset is the recovery.
     - Bench ``test=errors``: a cell sent without a credit.
   * - 9
     - Software writes 0x7 to clear a live counter at 7, which has just become 8, and
       then reads 8 instead of 1.
     - minor
     - Counters are read-only and wrap. Only sticky flags are write-one-to-clear.
     - Bench ``test=registers``: counters read back under traffic.
   * - 10
     - A counter gated by its increment holds its value through a core reset, because
       its clock never ticks.
     - minor
     - A gated register with a reset uses load OR reset as its gate enable.
     - Bench ``test=reset_during_read`` (counters non-zero before the reset, zero after)
       and the four-state reset simulation.
   * - 11
     - Clearing the ingress enable between flits of a credited cell misframes every
       later cell.
     - minor
     - The enable only withholds in_credit pulses. A credited cell is always received
       whole.
     - Bench ``test=errors``: INGRESS_EN toggled in mid-traffic and in mid-cell.
   * - 12
     - Four leaf queues stack to 187.2 um in a 190 um core with no room for halos, and
       M5 is vertical, so the egress cannot cross the leaf queues on it.
     - minor
     - Core height at least 194 um. The egress crosses on M6, the eg pins are on M6, and
       the M6 straps leave room over the leaf queues.
     - The floorplan check in CI (pin sides and layers, halos) and the first global
       route's overflow.
   * - 13
     - With only the A0 hold margin at the SRAM inputs, B0's extra 5 ps of hold
       uncertainty could need about 1,100 changes in a partition against the 840 allowed.
     - minor
     - Withdrawn (row 22). Release 1.0 repaired A0 with 10 ps of hold margin and slew to
       112 ps, which put B0's guard band into A0. A0 now repairs to its own targets, and
       B0's cell count is kept small by structure and room (rows 23 to 27). Figures on
       SRAM paths rest on a typical-only model and are estimates.
     - The B0 ECO run's cell counts against 3% per level.
   * - 14
     - The top's IR-drop run loads its mesh with only its own three SRAMs and 13,000
       cells, about a tenth of the real current, since the partitions are macros in the
       top database.
     - serious
     - No change was needed. Sign-off draws each hardened partition's power from the
       partition's own sign-off run, at its supply pins.
     - The top's sign-off run. Its IR analysis loads each mrt_subtree instance with
       49.13 mW, the power of the partition's own sign-off run (S2).
   * - 15
     - An eg_credit pulse beyond the saturation count is seen only inside the leaf, and
       the partition has no output to report it, so the top's sticky flag can never be
       set.
     - serious
     - The partition has a registered output ``stat_credit_error[3:0]`` beside the
       other stat pins, and the top sets EGRESS_CREDIT_OVERFLOW from it.
     - Bench ``test=errors``: an excess credit on every egress group.
   * - 16
     - rst_n sampled low for one cycle in mid-traffic. The partition, reset one cycle
       after the top, launches an up_credit pulse that the top captures after its own
       reset, and the entry queue is granted 33 cells.
     - serious
     - The core reset is stretched to at least 16 cycles after the synchronizer at the
       top, so both levels' resets overlap, and rst_n is specified at 16 cycles or more
       for the link partners.
     - Bench ``test=short_reset``: rst_n low for one cycle and for 16 cycles in
       mid-traffic.
   * - 17
     - Egress output at SS: 943 - 28 - 470 leaves 445 ps at the die pin, of which the
       partition takes 400, so the port buffer and its wires get 45 ps. BUFx4f into 10 fF
       takes 48.7 ps at 40 ps input slew (51.1 ps with 5% OCV), a miss of about 7 ps,
       and the plan's "about 30 ps" was the typical corner's figure.
     - serious
     - The port buffer is BUFx6f, which takes 34 ps at 40 ps input slew (35 ps with OCV)
       by the SS tables, and the plan gives that derivation.
     - The top's sign-off timing on runs L11 and L13 (S5, R3: egress ports within their
       budgets) and flat timing at SS.
   * - 18
     - The B0 cell budget of "about 840 in a partition" is 3% of the requirements'
       estimate of 28,000 cells, while the routed partition has 23,775 (713), and the
       top's 390 leaves out the columns' 5,000 fixed cells.
     - moderate
     - The plan takes 3% of the routed cells of each level, without fill and taps, as
       the ECO check counts them, and the B0 ECO record counts its changes against it.
     - ``make check-eco-mrt_subtree`` and ``make check-eco-mrt`` on runs E3 and E4.
   * - 19
     - Column M6 straps placed every 2.7 um from a fixed origin drift against the
       partition's egress pins, which follow its own M6 strap pitch, and after three
       periods come within 0.060 um of a pin, under the 0.072 um spacing of a wide M6
       strap.
     - moderate
     - The column's M6 straps take the heights of the partition's own M6 supply pins,
       read from its abstract, so their spacing to the egress pins is the partition's.
     - Router DRC and sign-off DRC of runs L11 and L13 (S5, R3).
   * - 20
     - The partition width derivation gives 91.99 um, which rounds up to 92.016 um on
       the 0.432 um grid, not the 92.448 um that the partition has.
     - minor
     - The derivation left out its second pass, which adds the taps of the wider core
       (47 um2) and gives 92.42 um, rounded up to 92.448 um. The plan now shows it.
     - Floorplan report of the partition (1_floorplan.rpt).
   * - 21
     - The plan says every crossing between the levels is registered on both sides, but
       the egress links pass from a partition register through the top's buffer to the
       pin, so their budgets depend on how the top's port delays refer to the clock.
     - minor
     - The plan names the exception. The top's egress budgets count from the mean clock
       arrival at the partition's registers, as sign-off measures port budgets.
     - The top's sign-off timing (port budgets) on runs L11 and L13 (S5, R3).
   * - 22
     - Release 1.0's layouts reach B0's targets unchanged (hold at FF with 10 ps +9.2 and
       +8.9 ps, worst slew 108.8 and 96.3 ps), so A0 carries B0's guard band, the ECO
       touches no cell, and sign-off's frozen check stops on a layout compared with
       itself.
     - serious
     - A0 repairs hold 4 ps (partition) and 1 ps (top) beyond 5 ps and slew to 152 ps,
       margins measured against sign-off and flat timing, and hold repair pads only the
       ends that miss them. No B0 figure sets an A0 margin.
     - A0 sign-off of both levels (runs/release_1_1.rst), then the B0 ECO: 115 cells in the
       partition on L18, where the frozen check compares and passes; at the top 67 and 1
       cells on the two layouts before L19, and none on L19 (row 26).
   * - 23
     - Each node's head register writes both branch queues, so the partition has 768 nets
       with two 5 fF queue pins 46.8 um or more apart. Repaired only as far as A0 needs,
       they land between 120 and 150 ps at SS, and B0 would need at least 768 changes
       against its budget before any hold end.
     - serious
     - Placement puts one BUFx4f at each fork (768 in the partition, 256 at the root),
       and the dry run of the ECO records B0's expected work on each A0 database against
       the level's budget.
     - ``make b0-plan`` on L18 and L19 (99 and 0 cells planned against 637 and 557), and
       the B0 ECO's cells touched.
   * - 24
     - A delay cell on a queue pin with 5 um of wire reaches 114 ps, and ahead of an 18 fF
       fork about 320 ps. A 5 ps step needs one cell per end whatever its delay, so larger
       delay saves nothing and breaks B0's slew.
     - serious
     - The ECO uses no delay cell (the kit's list of cells not to use keeps them out),
       strong buffers stand at the forks, and the ECO's round is timed for SS slew and
       setup with the new loads before it is kept.
     - B0 sign-off slew (120 ps bar) and setup, flat timing's data slew count under the B0
       constraints, and the ECO's change list (eco_changes.rpt).
   * - 25
     - A frozen table that keeps placement fails on every legal move and on fill taken
       out, and one that keeps the grid's layers of the partition (M1, M2, M5, M6) also
       holds every signal wire on them, so the first rerouted net fails.
     - serious
     - The frozen tables keep ports, pins, pin order, outline, clock tree and logic, and
       at the top the power-only layers M8 and M9. The ECO check holds macros unmoved,
       other cells within 5 um and the supply wires and vias unchanged.
     - ``make check-eco-mrt_subtree`` and ``check-eco-mrt``, and ``make check-eco-cases``,
       which sees the check fail on a moved SRAM and on a moved strap.
   * - 26
     - A level that needs no edit has a B0 layout equal to its A0 start, which the frozen
       check refuses, and the top's levels check then fails on the partition's run.
     - minor
     - Each level's ECO stage writes its own B0 database. With A0 at its own margins the
       partition needs edits on every layout. The top needed 67 and 1 cells on the two
       layouts before L19 and none on L19, whose B0 run therefore stands open on the frozen
       check (signoff/pending), with the ECO check standing in.
     - The B0 sign-off runs of both levels (runs/release_1_1.rst).
   * - 27
     - Release 1.0's 56% included about 65 um2 of hold buffers at B0's margins. A0 at its
       own margins reads less, and B0 adds its cells again.
     - minor
     - None. Utilization is measured on both revisions against 56%.
     - The utilization check on A0 and B0.
   * - 28
     - A fix for the grade that reaches the 1.06 GHz design, such as a register on a read
       request or a spine RAM moved in a shared floorplan, re-synthesizes and re-places the
       A0 that taped out, and B0, an ECO of that A0, would then change most of the top's
       cells against its 3% budget.
     - serious
     - The 1.06 GHz RTL, constraints, settings and layouts do not change. The grade has
       its own constraints (``LEVEL.1250.MODE.sdc``), settings read over the level's
       (``flow/LEVEL-1250.tcl``) and build folder (``build/1250``). A script that both
       grades share changes only where the 1.06 GHz commands stay the same. The grade
       closed without an RTL change.
     - A clean rebuild of the 1.06 GHz A0 and B0 DEFs from the release 2.0 checkout,
       compared with release 1.2's by checksum (runs/release_2_0.rst).
   * - 29
     - The 50 ps SRAM clock advance of the 1.06 GHz design comes out of the setup slack at
       each RAM's inputs, which the admission loop's enables, addresses and write data
       may need at 0.800 ns.
     - serious
     - The grade sets each RAM's advance from its own slack on the first grade layout:
       input setup at SS, input hold at FF with 10 ps, and read data. Every RAM's inputs
       keep over 130 ps of setup with 50 ps, so each keeps it, and no hold is moved to
       the pin faces.
     - The table of queue RAM slack in runs/grade_1250_start.rst, and the grade's sign-off
       setup and FF hold in release 2.0's runs R28 to R31 (runs/release_2_0.rst).
   * - 30
     - A spare flip-flop in chain 17 has SI, SE and CLK connected and QN on the next SI, so
       a check that wants every spare input tied and its output open fails on it. Built to
       pass that check it would sit in no chain, and with SE tied low it would load D on
       every shift clock, so every bit behind it reads a constant. A don't-touch flip-flop
       also stops the tree builder.
     - serious
     - Two rules. A spare gate has every input tied and its output open. A spare
       flip-flop has D tied, CLK on the ungated tree of its domain, SI, SE and QN in a
       chain of that domain with QN driving only the next SI, and is placed FIRM but not
       don't-touch.
     - The spare-cell check on both C0 levels, which fails on a planted flip-flop with SE
       tied and on a gate with a floating input (``make GRADE=c0 check-spare-cases``), and
       scan shift through every chain with the spares in them.
   * - 31
     - No top wire crosses a partition from east to west. A fix gating eg_valid[0] from the
       register block runs down the spine, through the channel between the pair and up
       the column, and the last two legs (238 to 287 um) give about 139 ps of transition
       with no spare between.
     - serious
     - Routes run through the channel between a pair or along the north or south edge. A
       strong spare buffer stands at each end of each channel and at each group's column
       site, and no unbuffered stretch is longer than the strong buffer drives within
       120 ps.
     - The trial metal-only change on the C0 top (runs/c0_trial.rst): slew, setup at SS and
       hold at FF on every leg, and flat timing.
   * - 32
     - A column row has 1.080 um beside its tap and SDFHx1 is 1.350 um wide, so no
       flip-flop fits in a column, and flip-flop reach at the egress link buffers cannot be
       met there.
     - serious
     - A column holds only cells that fit beside its tap (2-input gates, inverters, buffers
       up to BUFx12f, ties). Flip-flop reach from a link buffer is measured along the
       channel route to the spine, and a registered link fix uses a spine flip-flop.
     - The spare-cell check's rows and reach by kind, which fails on a planted flip-flop in
       a column row.
   * - 33
     - The kit's libraries hold no multiplexer cell, so a kind "2-input multiplexer" has no
       master.
     - minor
     - A multiplexer is an AO22 with an inverter on its select, and a register bit may
       need an inverter since the flip-flops have only QN.
     - The spare-cell check, which lists kinds by kit cell.
   * - 34
     - The partition has room for a spare set under 56%, so leaving it without spares
       keeps C0 from being a base of both levels.
     - minor
     - The partition has spares too. Their count comes from the room that 56% leaves once
       the partition is repaired to B0's figures (the plan's section on C0).
     - Utilization of the routed C0 partition against 56%, spares counted.
   * - 35
     - A fresh C0 layout moves most cells and adds flip-flops, so B0's ECO limits all fail
       on it, while nothing holds its outline, pins, macros and grid to the released ones.
     - minor
     - C0's bars are B0's figures in its constraints. Each C0 configuration has a [frozen]
       table against the released A0 layout of its level (ports, pins, pin order, outline,
       and at the top M8 and M9), and the footprint check compares macros, pins and grid.
     - Both C0 sign-off runs with their [frozen] tables, and the footprint check failing on
       its case with a moved macro.
   * - 36
     - The clock tree item compares cells, places and sinks, but the router may move clock
       trunks, and top hold at FF is a few ps. A later change's table that froze neither
       the clock wires nor the grid would miss both.
     - minor
     - A later metal-only change keeps base_layers, ports, pins, pin order, outline and the
       clock tree, and at the top M8 and M9. The ECO check's metal mode compares the supply
       wires and the clock nets' wires with C0, and flat hold at FF is timed again.
     - The trial metal-only change with that table, its ECO check (which fails on its cases
       with a moved strap, a moved clock wire and a moved cell) and flat timing.
   * - 37
     - After a read of ERROR with EMPTY_BITMAP set, rst_n alone is asserted. The read data
       register loads zero in every core-reset cycle with no request pending, and its input
       already carries that clear. A netlist that ORs (ERROR select and flag) into that
       input loads bit 1 as 1 at the first reset edge where the patched RTL loads 0. No port
       shows it, so every bench run passes, and the equivalence proof fails after the layout.
       An ID bit ORed there after a read of ID does the same.
     - serious
     - Every new read term is gated with the inverse of the read clear, rebuilt from the
       core reset and synchronized request registers, before it joins bit 1's input. The
       proof runs on the change's netlist before routing.
     - The equivalence proof of C1 against the patched RTL before and after routing, C1's
       sign-off equivalence, and the proof's fault case, a copy of C1's netlist whose read
       term skips the read clear, which the proof finds different.
   * - 38
     - A revision code that sets bit 0 or any bit other than 1 needs an ID address decode of
       its own, which synthesis merged into the read multiplexer, its own clear gating and a
       second read data input broken.
     - minor
     - The revision code is 0x03 on C1 (ID 0x4D525403). Bit 1 shares the flag's decode,
       since ID and ERROR differ only in address bit 1: the term is the low page with
       address bit 0 low, and address bit 1 low or the flag set.
     - The patched bench's reads of ID on the patched RTL and on the C1 netlist, and the
       equivalence proof.
   * - 39
     - A write of one to ERROR bit 1 needs write data bit 1 held in the register domain, but
       A0's synthesis removed that register of the register port, since no bit 1 was
       written. The write-one clear cannot be built from core-side spares alone.
     - serious
     - The register port site's spare flip-flop, on the ungated register clock, holds the
       bit behind a recirculating AO22 multiplexer whose select is the register port clock
       gate's enable. It is qualified like the other held access data, and listed so in
       the crossing table. The proof runs through a bridge netlist in which that flip-flop
       is clocked as the RTL's register.
     - Bench ``test=empty_bitmap`` clears by a write of one and keeps the flag on a write of
       zero, on the patched RTL and the C1 netlist; sign-off's crossing check; the
       equivalence proof with the RTL's write data bit 1 mapped to that spare flip-flop.
   * - 40
     - The spine's floor with one RAM column was counted without the halo of the partition that
       the RAM's pin face looks at, and the densest cut without root queue 0's read data to the
       west node below it. With it, 48.384 um leaves a 6.134 um strip of rows on the pin face,
       against C0's 21.686 um, and each edge of the middle band carries about 860 wires.
     - serious
     - The plan counts 42.25 um before any row and about 860 wires at each edge of the middle
       band, names the pin-face strip as the risk, and takes the width from global route and
       its congestion map, not from the count.
     - Global route of D0's top at 48.384 um with its map and overflow (N1 to N3), and the cut
       reader at both edges (908 and 806 wires of about 2,070 tracks on N3).
   * - 41
     - A die-area goal just above the planned die leaves no room for the plan's fallback: one
       0.432 um step of the spine costs 170.6 um2, so widening at all would fail the goal.
     - serious
     - The spine is laid out at 48.384 um and may widen only where global route shows the
       pin-face strip as the cause, by the least width that clears it, to at most 53.136 um.
       The goal is the upper end, 95,010 um2, and the README gives the width reached and why.
     - Sign-off's goal on die_area_um2 in D0's configuration, and the layout records
       (``runs/d0_layouts.rst``).
   * - 42
     - The east pair moves by 15.552 um, which is not a whole number of M5, M6 or M7 strap
       pitches, so a strap, via or column supply joint placed from C0's coordinates misses the
       east partitions and the east column.
     - minor
     - Every strap, via and column supply joint in the east half is found from its own object:
       the partitions' and RAMs' supply pins, the die's east edge, and the partitions' M6
       supply pins for the column's M6 straps.
     - Sign-off's grid and IR checks on D0, and the floorplan check of the column supply, which
       fails on a copy with one column strap taken out.
   * - 43
     - Software written for C1 may test the revision code for exactly 0x03. On D0 it reads
       0x04, takes EMPTY_BITMAP as absent and leaves cells dropped for an empty bitmap
       unreported.
     - minor
     - The specification says that the flag exists where the revision code is 0x03 or more,
       and the integration notes tell software to test that range.
     - D0's bench reads ID and ERROR bit 1 on D0's RTL and netlist (``test=register_reset``,
       ``test=registers``, ``test=empty_bitmap``), the four-state reset check reads ID
       0x4D525404, and the integration notes.
   * - 44
     - On D0 the read data of root queue 1 leave at its south end while its reader, the east
       node, stands north of it, and the shared write data forked at the mean of both pin
       faces cross root queue 0's south edge twice. The first layout overflowed at that edge.
     - minor
     - Root queue 1 is flipped so that its read data face its reader, and moved onto the M4
       grid that the flip leaves it half a track off. The fork stands at root queue 0's pin
       face.
     - Layouts N1 to N3 and the floorplan check, which fails on a copy with root queue 1
       turned back.
   * - 45
     - A RAM clock gate enabled by anything less than every cycle of the chip enable stops the
       clock on a write or a read, and the queue loses or repeats a word. Enabled by the chip
       enable itself, it would put the node's admission decision on the gate's enable path.
     - serious
     - The gate's enable is ``write_phase | ~empty``, both registered. The chip enable can rise
       only in a write-phase cycle or a read-phase cycle of a non-empty queue, so the enable
       covers it in every cycle, and the admission loop is not touched.
     - The bench's queue checker, bound to every queue, which asserts write_enable only in
       write-phase cycles and read_enable only in read-phase cycles of a non-empty queue, in
       every bench run on E0's RTL, and the same runs on E0's synthesized and routed netlists
       with every egress checked against the model.
   * - 46
     - The gate's clock pin stands about 40 ps ahead of the RAM's, which keeps its 50 ps advance,
       so the enable has that much less of the period. A small gate drives the RAM's 25 fF clock
       pin slowly: ICGx2 gave 162.6 ps in the first trial.
     - minor
     - The enable is one OR of registered signals, with the period less about 90 ps to settle.
       Every gate is ICGx5, which drives the RAM's clock pin at 53 to 55 ps at SS (ICGx3 read
       83 to 85 ps, over the 80 ps clock transition), and the RAM keeps its 50 ps advance.
     - Sign-off's setup at SS and slew of each E0 run: R49 failed on the slew, R50 and R51
       passed electrical (setup +131.1 and +120.6 ps), and R56 and R57 passed (setup +153.0 and +90.8 ps, worst data transition 110.3 and
       109.5 ps).
   * - 47
     - A RAM clock that lands late takes hold from the RAM's input pins at FF, the worst hold
       of both levels. A gate adds a cell of its own delay, so a tap chosen for the buffer's
       delay misses the goal.
     - serious
     - Each gate's tap and size are chosen by the arrival measured at the RAM's pin, within
       8 ps of its goal (plan, section "Stepping E0").
     - The tree stage's RAM clock report of each layout, and hold at FF in sign-off: +3.9 to
       +4.4 ps in the partition trials R49 to R51, +4.7 ps in the top trial R53, +4.1 ps in R56
       and +2.4 ps in R57.
   * - 48
     - In scan shift the registers behind each RAM gate's enable carry scan data, so the
       enable is arbitrary, and the flit register's gate follows the up_valid port. A
       gate that obeyed its enable in shift would stop the 128 scan flip-flops of the flit
       register and break their chains.
     - serious
     - scan_en drives the test enable of both gates, so both clocks run through every shift.
       test_mode still holds every RAM's chip enable low, so no shift cycle writes a RAM.
     - The scan check on E0's routed netlists of both levels (``make GRADE=e0 checks-e0``),
       which shifts a pattern through every chain.
   * - 49
     - On D0 the ingress queue's clock lands 20.4 ps late, since no tree net near its pin has
       the goal's arrival less the buffer's fixed delay, and one buffer size leaves nothing
       between a leaf tap (+18 ps) and an upper one (-18 ps). Its write-data pins hold +0.7 ps
       at FF.
     - serious
     - E0 tries the cheapest taps by the arrival measured at the RAM's pin, keeps the first
       within 8 ps, or else the closest, with three correction rounds. With ICGx5 alone it
       tries six taps. The top's three RAM clocks land within 8 ps; two of the partition's
       land 13.5 and 13.9 ps early, which costs write-data setup, not hold.
     - The tree stage's RAM clock report of the released layouts (+2.0 to +7.7 ps at the top)
       and hold at FF in R53 (+4.7 ps) and R57 (+2.4 ps).
   * - 50
     - The flow's power estimate on a sign-off run's activity reads about 0.2 mW of standard
       cells high, holds only while the netlist's names match the run's, and favoured clock
       tree changes that sign-off found worse.
     - minor
     - The estimate only ranks layouts on one netlist. Every change kept was signed off, and
       a new synthesis is judged by sign-off alone.
     - P1 against R49 (7.40 and 7.177 mW), and R50 against R51, whose clock network read 1.104
       and 0.987 mW.
   * - 51
     - The partition's standard cells must be 10% below C0's, at most 6.290 mW. The best E0
       layout reads 6.856 mW, 1.9% below.
     - minor
     - None within E0. The clock tree, repair and fork buffer changes either raised the clock
       network in sign-off or overflowed at global route, and the only large ungated register
       group, the flit register, is gated. The miss stands in signoff/pending with R52's figure
       and its cause, and the partition still meets its goal of 46.2 mW (41.954 mW in R51).
     - The power-share check (``make GRADE=e0 check-power-shares``) on R56 and R57, which reads
       the miss OPEN from its pending row (6.852 and 5.791 mW), and its planted reports, which
       fail, in the release call.
   * - 52
     - The SRAM's Liberty charges 1.345 pJ on every clock edge with or without the chip enable,
       so a stopped clock saves what the model reads. A real memory may draw little on an idle
       edge and save far less. Sign-off also leaves glitch power out.
     - minor
     - The records and the integration notes give the SRAM part of every saving as the model's
       figure, and claim no saving for glitches. The memory's datasheet must give its power
       before tape-out.
     - The SRAM table of the run record "Stepping E0: where the power of C0's partition and
       D0's top goes", and the SRAM Liberty figure of each E0 run.
   * - 53
     - The utilization check holds the partition within 2 points of 56%. A change that takes
       cells out for power can take it under 54%, which is 3,823 um2 of cells and taps in the
       7,079.2 um2 that the RAMs leave.
     - minor
     - Every E0 partition layout must keep at least 3,823 um2 of cells and taps. C0's
       released layout has 3,887.7 um2.
     - The utilization check on E0's routed partition (``make GRADE=e0 checks-e0``) in the
       release call: 54.89%, 3,885.6 um2 of cells and taps.
   * - 54
     - E0's RTL differs from D0's in the RAM clocks and the flit register's clock, so the
       equivalence tool cannot prove E0's function equal to D0's.
     - minor
     - E0's netlists are proved against E0's RTL, and E0's RTL is held to D0's function by
       the bench, whose reference model is D0's with the expected ID changed.
     - The bench's runs on E0's RTL, with the queue checker bound, and on its synthesized and
       routed netlists, and the equivalence of both levels' synthesized and routed netlists with
       E0's RTL (``make GRADE=e0 checks-e0``).
   * - 55
     - E0's tap search and buffer removal live in the shared tree and global route scripts, so
       a change there could change the released layouts of A0, B0, the grade 1250, C0, C1 and
       D0.
     - serious
     - Both are switches that default off (``ram_clock_gate``, ``remove_setup_buffers``), and
       the earlier paths are unchanged. E0's layer adjustments are set in its own settings.
     - The released DEFs rebuilt in the release 2.4 checkout and compared with release 2.3's
       by SHA-256: all six equal.
   * - 56
     - A spare site at the mean place of a unit's narrow registers can stand far from its wide
       data registers. On E0's top, link 3's narrow registers stood 75 um from its farthest
       data register, over the 50 um reach of the small kinds.
     - minor
     - E0's top places each site at the mean place of all of a unit's registers
       (``flow/spares-mrt-e0.tcl``), with C0's kinds, clusters and counts.
     - The spare check on E0's routed top (``make GRADE=e0 check-spares-mrt``): every register
       and link buffer within reach.
   * - 57
     - On E0's partition the egress valid buffer of group 0 at the north edge stands 121.9 um
       from the nearest flip-flop and logic spares, over the 110 um reach (C0: 107.8 um).
     - minor
     - Two plans that met the reach moved the placement into an overflow and raised the clock
       network by 0.17 and 0.30 mW, so the partition keeps C0's plan, and the miss stands in
       signoff/pending. A fix at that buffer can take the egress group's link cluster, 23 um
       away, or logic spares from 121 um.
     - The spare check on E0's routed partition, which reads the reach OPEN from its pending
       row and still fails its planted faults.
