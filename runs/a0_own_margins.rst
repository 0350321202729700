A0 at its own margins
=====================

Release 1.0 repaired A0 with 10 ps of hold margin beyond A0's 5 ps uncertainty and slew to
112 ps, which are B0's figures. Its B0 ECO then found nothing to change, and sign-off's
frozen check could not judge B0. These runs rebuilt both levels with margins taken from A0's
own needs, and with the structure that keeps B0's ECO small. They ran in the working build,
eight router threads, from commit 1f087c3 onwards. The layouts of release 1.1 are L18 and L19
(commit 742b195), and T1 to T19 are sign-off runs limited to the checks named.

First rebuild (W1)
------------------

The first rebuild took 4 ps of hold margin in the partition and 2 ps at the top, slew 5% under
160 ps, and one BUFx4f at each fork of shared write data (768 nets in the partition and 256 at
the root). The forks first went in after global placement, where timing-driven placement had
already buffered 505 of the 768 nets, so they now go in before it. The first version also
buffered the RAMs' shared clock net, which gave hold -915 ps; the forks now take the RAMs'
write-data pins alone.

W1 measured what A0 needs. Sign-off (T1, T2) read the partition's hold at FF as 11.8 ps, the
same as the flow, and the top's 4.4 ps against the flow's 3.5. Flat timing read 7.8 ps, 4.0 ps
below the partition alone. The partition's worst slew in sign-off was 139.2 ps against the
flow's 147.9 at the same pin.

The dry run of the ECO then found nothing for B0's hold at the top::

    FIGURE plan hold_endpoints_below_2_ps_FF 3 (0 at queue RAM pins)
    FIGURE plan cells_added 0 resized 0 planned 0 budget 564 reserve 564

The top's padded ends sat at 11 to 19 ps with a margin of 2 ps. The router's hold repair
pads every end that meets hold narrowly by a further 10 to 15 ps of its own, as its log says
(tools/README.rst). That hidden pad was most of the guard band that release 1.0 had carried.
Hold repair now pads only ends that miss the margin.

The three ends below the target were the egress credits, which enter the partition from the
top's fixed port buffer column. The partition alone read +17.4 ps on them under B0's
constraints and the top -1.5 ps, so the credit reaches the partition 19 ps earlier at FF
than its budget of 0 with a port driver says. No cell can go on the top's side, so the
partition's hold budget for eg_credit is -20 ps and the partition pads these paths itself.

Global route (W2)
-----------------

With hold repair to the margin alone the partition's global route left 1 track of overflow,
then 2 after the credit budget changed, at x 35 to 39 um and y 81 to 84 um, beside the west
pin face. The congestion map showed the third-level pair's 256 forks gathered there: that
pair stands 147 um apart (the entry queue lies between), so their forks share one height. The
M4 adjustment went from 0.1 to 0.05, and each fork keeps two free sites on either side. A
first try that only moved the forks' starting place changed nothing, since global placement
places every cell afresh, and a try with M6 at 0.05 left the same overflow, so neither was
kept. Overflow is 0 at both levels since.

Reference register (W3)
-----------------------

Sign-off on W3 and its ECO (T3 to T6) failed A0 in the partition and B0 at the top::

    hold/func/FF -7.5e-05 ns (at least 0), scan_in[3] to second_flit[88]$_DFF_P_/SI
    hold/func/FF -0.000477 ns (at least 0), u_ingress.upper_flit[13]$_DFF_P_/QN to u_ingress_queue.u_ram.u_macro/wd_in[141]

The flow had timed the first path at +4.9 ps. Port budgets count from the register whose
clock arrival lies nearest the mean at every loaded corner. The flow loaded SS and FF and
took ``u_leaf0.u_egress_buffer.g_entry[4].data[29]`` (148.0 ps at FF), and sign-off, with
SS, TT and FF, took ``u_leaf3.u_egress_buffer.g_entry[1].data[66]`` (143.2 ps), so every
input's hold was 4.8 ps better in the flow. The stages and the ECO now time SS, TT and FF
together, as sign-off does. The top's margin went to 1 ps, since sign-off read its hold
0.6 ps below the flow's.

L14 and L15: static drop
------------------------

L14 and L15 (commit c28598b) passed every timing, slew and frozen item in T7 to T10, and B0's
placement, routing, DRC and LVS in D1 and D2. The first clean run of ``make signoff`` on them
(A1) then failed the partition's static drop in both record runs::

    fail drop/VDD: 0.57014 % (at most 0.5), 3.99 mV at clkbuf_leaf_1_clk (37.098, 45.63)

The worst node was a clock leaf buffer beside a RAM clock buffer at the west rows' first
sites, among the leaf's CRC logic. The partition's M5 straps started 0.3 um from the core's
edge, so the first VDD strap east of the west RAMs stood at 35.94 um, inside the RAMs'
halo, where no row reaches it. The first 2.9 um of every west row was fed along its thin M1
and M2 rails alone. An offset of 0.7 um puts a strap pair at 36.34 um, just inside the west
rows, and one at 55.78 um, just inside the east rows' ends. A static analysis of the new
layout with A1's instance powers read 0.17%, and global route still ended with no overflow.
Release 1.0's partition, on the same grid, had read 0.32%, at a RAM clock buffer alone.

L16 and L17: the clock port's wire
----------------------------------

On L16 and L17 (commit 87c4844) B0's sign-off of the partition (T12) failed on a net that
B0 must leave alone::

    fail slew/func/SS: 2 pins over; worst clkbuf_0_clk/A 0.1225 ns (at most 0.12), clk 0.122 ns (at most 0.12)

The tree builder had put the clock's root buffer among its sinks, so the port's own wire
ran far, and sign-off times it as data from the modelled port driver. Flat timing had shown
the same at the top (clk and reg_clk 90 ps against the 80 ps clock limit). The first fix
moved each clock port's root buffer beside its pin once the tree was built (commit dddd426),
and all three wires read 79 ps. The B0 ECO on L16 also failed its own closure check once, with one new net at
122.6 ps against the 114 ps it had planned on estimated wires, so the ECO keeps 10% of the
slew limit in hand.

L18 and L19
-----------

The release layouts (commit 231e59c) keep the M5 offset of 0.7 um and put a BUFx12f
beside each clock pin, which drives the tree's root buffer where the tree builder placed it:
moving the root buffer itself to the pin, as L16 and L17 did, stretched its output net to
82 ps at the next level, over the 80 ps clock limit. The straps at the row ends added via
stacks beside the west pin face, where global route first left 2 tracks of overflow and then
1 at (36.5, 82.1 um); the forks now keep three free sites each side and M2's adjustment is
0.25 in place of 0.3, and global route ends with no overflow. Sign-off on L18 and L19 (T17 to
T19) passed every item it ran, with the partition's static drop at 0.19%. The ECO check then
found one scan flip-flop of E9 shifted by a site, by a repair beside a buffer it inserted;
the ECO now locks its frozen cells for the whole round (commit 742b195), which changed E9
and not the A0 layouts.

.. list-table:: A0 against release 1.0 (L12 and L13)
   :header-rows: 1

   * - Figure
     - mrt_subtree 1.0
     - mrt_subtree L18
     - mrt 1.0
     - mrt L19
   * - Hold buffers, share of cell area
     - 802, 1.64%
     - 0.35% (145 cells)
     - 582, 1.69%
     - 1.13% (390 cells)
   * - Logic cells (ECO check's count)
     - 21,780
     - 21,245
     - 17,421
     - 18,567
   * - Cell area, sign-off (um2)
     - 3,892.0
     - 3,852.2
     - 2,571.3
     - 2,690.9
   * - Utilization
     - 55.64%
     - 55.08%
     -
     -
   * - Setup WNS at SS, sign-off (ps)
     - +157.4
     - +180.7
     - +23.9
     - +87.2
   * - Hold WNS at FF, sign-off (ps)
     - +14.2
     - +6.5
     - +13.9
     - +8.7
   * - Worst slew at SS, sign-off (ps)
     - 108.8
     - 121.3
     - 96.3
     - 78.9
   * - Power at TT, sign-off (mW)
     - 49.0
     - 49.0
     - 219.4
     - 219.6
   * - Static drop, sign-off
     - 0.32%
     - 0.19%
     - 0.88%
     - 0.72%
   * - SLVT share
     - 0.59%
     - 0.40%
     - 4.49%
     - 6.12%

Sign-off read hold at FF 0.45 ps below the flow in the partition (+6.55 against +7.0 ps) and
0.5 ps below it at the top (+8.66 against +9.2 ps), inside both levels' margins. The forks
took the top's worst setup path, the root's write data, off the critical list (+23.9 to
+87.2 ps). The top's logic count rose by its 256 forks and two clock port buffers. Sign-off
figures are the release runs R8 and R10 (release_1_1.rst), which equal T17 and T18.

The dry run on L18 and L19::

    FIGURE plan hold_endpoints_below_4_ps_FF 71 (0 at queue RAM pins)
    FIGURE plan nets_between_108_and_160_ps 22
    FIGURE plan cells_added 26 resized 73 planned 99 budget 637 reserve 538
    FIGURE plan hold_endpoints_below_3_ps_FF 0 (0 at queue RAM pins)
    FIGURE plan nets_between_108_and_160_ps 0
    FIGURE plan cells_added 0 resized 0 planned 0 budget 557 reserve 557

On L18 the 71 hold ends below the target are all inside the partition, none at a queue
RAM, and the repair plans mostly resized cells (73) ahead of them. At the top every end
keeps at least 4.2 ps with 10 ps of uncertainty at FF, so B0 needs no change there
(eco_b0.rst).
