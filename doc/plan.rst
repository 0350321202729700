Pupuke-MRT design plan
======================

Pupuke-MRT is the multicast replication tree of one ingress quadrant of the 64-port
switch. It takes 64-byte cells from the quadrant's multicast arbiter on one 128-bit
link and delivers a copy of each cell to every egress port group named in the cell's
16-bit destination bitmap, over sixteen 128-bit links to the crossbar. It runs at
1.06 GHz (0.943 ns) in ASAP7 and is built as one hardened partition, ``mrt_subtree``,
placed four times, and a top level, ``mrt``. What is seen at the ports and registers is
given in the interface document. This plan gives the structure behind it, the clocking
and floorplan, and how the main sizes and margins were found.

Data flow
---------

A cell moves down a binary tree of nodes and queues. Each queue is one
fakeram7_64x256 macro behind the wrapper ``mrt_queue_ram``, 64 words of 256 bits, which
is 32 cells at two flits a word. Each node holds the head word of its input queue and
writes it into one or both of its two branch queues.

.. list-table:: Units
   :header-rows: 1

   * - Unit
     - Level
     - Count
     - SRAMs
   * - Ingress cell buffer
     - top
     - 1
     - 1
   * - Root node (16 to 8 + 8) and its two branch queues
     - top
     - 1
     - 2
   * - Second-level node (8 to 4 + 4)
     - top
     - 2
     - 0
   * - Register port, register file and counters
     - top
     - 1
     - 0
   * - Entry queue
     - partition
     - 1 each
     - 1
   * - Third-level node (4 to 2 + 2) and its two branch queues
     - partition
     - 1 each
     - 2
   * - Fourth-level node (2 to 1 + 1) and its two leaf queues
     - partition
     - 2 each
     - 4
   * - Leaf unit (stamp, CRC, egress buffer)
     - partition
     - 4 each
     - 0

The second-level nodes' branch queues are the partitions' entry queues, so a
second-level node sends its words over a flit link into the partition. That gives 3
SRAMs in the top and 7 in each partition, 31 in all.

Bitmap slices
~~~~~~~~~~~~~

The bitmap in flit 0 is never rewritten. Each node reads its own slice of it and splits
the slice into halves, as the dynamic-length bitmap tag does in Li, Venkatesan and Heys,
"Design and implementation of a scalable switch architecture for efficient high-speed
data multicasting", section 4.3. The low half (lower bit numbers) is branch 0.

.. list-table:: Slices
   :header-rows: 1

   * - Node
     - Slice
     - Branch 0
     - Branch 1
   * - Root
     - [15:0]
     - [7:0], west pair
     - [15:8], east pair
   * - Second level, west and east
     - [7:0] and [15:8]
     - partitions 0 and 2
     - partitions 1 and 3
   * - Third level in partition p
     - [4p+3:4p]
     - [4p+1:4p]
     - [4p+3:4p+2]
   * - Fourth level k in partition p
     - [4p+2k+1:4p+2k]
     - leaf 2k
     - leaf 2k+1

Because both branch queues take the same word, a node on an odd branch still finds its
own bits in place. A cell with bitmap 0x0100, for example, goes to branch 1 at the root
and the east second-level node reads bits [15:8], which hold the 1. This was the first
finding of the plan's review.

Queue phases and cut-through
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A single-port SRAM can write or read in one cycle, not both. Each queue therefore
alternates a write cycle and a read cycle, which gives one word each way every two
cycles, or one flit per cycle. Each level has one phase flip-flop that toggles every
cycle from reset. A node reads its input queue in the same cycles in which it writes its
branch queues, so queues of adjacent levels run in opposite phases. A word read at edge
``n`` is on the SRAM output after it, captured in the node's head register at ``n + 1``
and written into the branch queues at ``n + 2``, when the next read is issued as well.
The queue's address is chosen by the phase flip-flop between its write and read pointers,
never by the enables, to keep the SRAM address pins off the admission path.

A word written in one cycle can be read in the next, so a cell cuts through every queue
a word at a time and the tree adds no store-and-forward delay.

Node admission and credits
~~~~~~~~~~~~~~~~~~~~~~~~~~

On word 0 of a cell the node ORs each half of its slice. The two results are computed
when the word is loaded into the head register and kept in two flip-flops. The node
admits the cell only when every branch it needs holds a cell credit, takes those
credits, and writes the word into every needed branch in the same cycle. Word 1 follows
to the same branches without a check, because its space was taken with word 0. Only the
head cell can stall, so a blocked branch stalls its sibling only after its own queue is
full. The root drops a cell whose bitmap is empty, counts it, and reads it through so
that its ingress credit returns.

The admission decision is the one-cycle loop that sets the clock. Its inputs are the two
needs flip-flops and the two credit-available flip-flops. Its outputs are the branch
SRAMs' chip and write enables, the input queue's next read (issued when the head is
empty or is being written out) and the credit counters. The write data comes straight
from the head register, which both branch queues share, so the decision never drives a
256-bit enable.

Every link, internal or external, uses the same credit rule. The receiver counts the
credits it owes, starting at its whole capacity when its reset ends, and sends one
pulse per cycle while the count is not zero, starting 8 cycles after its reset ends. The
initial grant and later returns therefore never collide on the one-bit wire. Every
sender's counter resets to zero. A queue owes one more credit each time its reader reads
word 1 of a cell. Cell credits are used inside the tree and on the ingress link, and
flit credits on the egress links, where the crossbar counts its input buffer in flits.

Leaf unit
~~~~~~~~~

The leaf reads its leaf queue and splits each word into two flits. It writes its egress
group number, ``4p + k`` for leaf ``k`` of partition ``p``, into flit 0 bits [19:16].
Over a cell of fixed length the CRC is affine in the cell's bits, so the leaf updates the
CRC by XORing in a fixed linear function of the changed field bits and never computes a
fresh CRC over the data. The 31 SRAMs have no ECC, so this keeps any damage done inside
the tree visible to the crossbar. The leaf also checks each arriving cell with a
128-bit-per-cycle CRC engine and pulses ``stat_crc_error`` on a mismatch, which the top
counts per egress. A failing cell is still stamped, updated and sent.

Flits wait in an egress buffer of ``EGRESS_DEPTH`` flits (planned at 4, 2 to 6 allowed)
until the leaf holds an egress credit. The leaf reads a word only when the buffer has
room for it, counting the words already in flight, so the buffer depth sets how much
slack the leaf has but not its rate.

Rates and latency
~~~~~~~~~~~~~~~~~

The root reads one word every two cycles and a cell has two words, so it accepts one
cell every four cycles at any fan-out. Every node below keeps that rate, and each leaf
queue gives one flit per cycle to its egress while the egress has credits.

The latency is bounded at 31 cycles, from the edge that samples a cell's first flit to the
edge that launches a copy's first flit, for a cell whose flits arrive in consecutive
cycles. The RTL takes 21 or 22 cycles. The measured latency is printed by the bench's
workload run.

Model checking
~~~~~~~~~~~~~~

Two Murphi models in model/ check the credit rules before the RTL relies on them
(``make model``, outside CI). The first is the cell credit link across the partition
boundary, with one register on each side for data and credit, a 2-cell queue, the
8-cycle grant delay and core resets of any length at either end, where either end may
see the reset one cycle after the other. The second is one binary node cycle by cycle,
with its input queue, head register, admission, credit counters, branch queues of 1 or 2
cells and readers that may block. They check queue overflow, credits beyond capacity,
framing, order, a conservation invariant (credit, owed, pulse in flight and cells held
add up to the capacity) and that all traffic drains.

Both pass with resets of two cycles or more. A one-cycle reset fails in two ways: a credit
pulse launched by the partition survives the top's reset, and a sender one cycle late
sends the second word of a cell into a receiver that has just restarted framing. The
models settled these points, which the RTL follows.

* The grant delay counts the first cycle out of reset as cycle 0, so the first credit
  pulse is in its output register in cycle 8.
* The valid and credit registers on each side of a boundary are reset by their own
  side's reset. A credit reaching a sender in reset, or a word reaching a receiver in
  reset, is dropped without error.
* Admission uses the credit count before the pulse returning in the same cycle, and the
  counter takes both.
* A head waits only when a needed branch has no credit. That branch then holds its whole
  capacity, or its freed credits are on their way back, so "a blocked branch stalls its
  sibling only after its own queue is full" includes the few cycles of the return path.

Each counterexample is a bench run. The one-cycle reset is ``test=short_reset``, a reset
of one end alone is ``test=core_reset``, and a cell whose word 0 takes a branch's last
credit is part of ``test=multicast``.

Clocks and resets
-----------------

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - clk
     - 0.943 ns
     - Core, both levels
   * - reg_clk
     - 10 ns
     - Register port, top only, asynchronous to clk

Both resets are active low and asynchronous at the pins, and each passes a two-stage
synchronizer (``mrt_sync``) in its own domain. Flip-flops use synchronous reset or
none, because ASAP7's scan flip-flops have no asynchronous reset. The clocks must
therefore run during reset. The core reset is stretched to at least 16 cycles after the
synchronizer releases it. The top registers it once more for each partition, so each
partition leaves reset one cycle after the top and its ``rst_n`` is a timed synchronous
input.

The stretch matters at the partition boundary. If the top's reset could last a single
cycle, the partition, still out of reset at the edge where the top resets, could launch
an ``up_credit`` pulse that the top captures after its own reset has ended. The
second-level node would then hold 33 credits for a 32-cell entry queue. With at least 16
cycles of reset at both levels, any pulse launched before the partition's reset is
captured while the top is still in reset.

A core reset alone empties every queue and clears all credits, counters and registers.
A register reset alone returns the register port to idle while traffic goes on. The
register port crosses into the core with a four-phase request and acknowledge, each
through ``mrt_sync``. Address, write flag and data are held in reg_clk flip-flops while
the request is up, and read data in core flip-flops while the acknowledge is up. The
core's acknowledge and read-data flip-flops are reset only while the synchronized
request is low, so an access accepted before a core reset completes with the data read
before it. After its own reset the register side takes a new request only once the
synchronized acknowledge has been low for two cycles.

Modes, scan and clock gating
----------------------------

The modes are func (scan_en and test_mode at 0) and shift (test_mode at 1, both clocks at
10 ns). In shift, scan_en is left free and timed against clk with its 4 ns budget, setup
and hold, into every scan enable and clock-gate test enable, chain 19's reg_clk
flip-flops included. test_mode holds the SRAMs' chip enables low and keeps in_credit and
eg_valid low. Full scan uses ASAP7's SDFH flip-flops, which have only an inverting output, so
chains invert. The flip-flops are mapped to DFFHQN cells in synthesis, swapped to their
SDFH twins after the floorplan and stitched by location after the first global
placement. Chains stay within one clock domain, the reg_clk flip-flops are on a chain of
their own, and no chain ends on a synchronizer's first stage.

Wide registers with enables (head registers, flit buffers and 32-bit counters) are
clocked through ``mrt_clock_gate``, which wraps the kit's ICG cell with scan_en on its
test enable. A gated register with a reset uses load OR reset as its gate enable, so the
reset reaches it.

Floorplan
---------

The top is a rectangle with two partition pairs flanking a central spine. The west pair
(``u_subtree0`` north, ``u_subtree1`` south) is mirrored (MY) and the east pair
(``u_subtree2``, ``u_subtree3``) is in R0, so every partition takes its entry on the edge
facing the spine and puts its four egress ports on the outer edge. The spine holds the
ingress registers and buffer near the north edge, then the root node, the two root
branch queues and the two second-level nodes at mid-height, next to the partitions'
entry pins. Clocks, resets, ingress, credits, register port and scan pins are on the
north edge. Egress groups 0 to 7 leave on the west edge and 8 to 15 on the east edge,
numbered north to south. Channels between partitions are at most 10 um. Every top port
has a buffer in the top, because chip integration times and assembles the block by the
top's own views. The egress ports' buffers stand in a column of rows along the west and
east die edges, between each partition's outer edge and the die edge, one buffer per
row next to its partition pin and its port (see Port buffer columns below).

In the partition (R0 view) the west column holds the entry queue and the two third-level
queues with their pins facing east, and the east column holds the four leaf queues with
their pins facing west. The channel between them holds the entry registers, the nodes,
the queue controllers and the leaf units, so every macro faces both its writer and its
reader. The macros' pins are on M4 on one vertical edge and each macro blocks M1 to M4.
The egress buses cross the leaf queues on M6, the only free horizontal layer over a
macro, so the eg pins are on M6 on the east edge and the M6 straps leave room for them.
The four leaf queues stack to 187.2 um, so the core is at least 194 um tall with halos.
The macros sit flush with the core edge, because short rows beside a macro get no taps.

Partitions route signals on M1 to M6 and the top on M1 to M7. M8 and M9 carry the top's
power mesh, which joins each partition's M6 supply pins through M7.

Sizes and margins
-----------------

Partition outline
~~~~~~~~~~~~~~~~~

Utilization is standard-cell area, taps included, over core area less macro area,
measured on the routed design, with a target of 56%. Scan flip-flops (SDFHx1 at
0.365 um2 against 0.292 um2 for DFFHQNx1), the clock tree and repair buffers all count,
so the outline is sized from the scan-inserted netlist with an allowance for the tree
and repair. The seven macros take 7 x 33.25 x 46.8 = 10,892 um2.

The floorplan stage computes the outline from the netlist it reads. For the synthesized
partition (15,975 cells) it found 2,879 um2 of cells and 455 um2 more for the 6,236 scan
flip-flops. With an allowance of 16% for the tree and repair, calibrated on the first
routed runs, the cells to place come to about 3,915 um2. With the core 194.4 um tall
(the leaf queues' 187.2 um, halos and a whole number of 2.16 um steps, where rows and M4
tracks meet), a first pass gives (3,915 / 0.56 + 10,892) / 194.4 = 92.0 um. The taps of
that core (1,614 of 0.029 um2, 47 um2) are then added, which gives
(3,962 / 0.56 + 10,892) / 194.4 = 92.42 um, rounded up to 92.448 um on the 0.432 um
grid. The routed partition measures 55.8%.

.. list-table:: Outlines
   :header-rows: 1

   * - Level
     - Die
     - Area
   * - mrt_subtree (die = core)
     - 92.448 x 194.4 um
     - 17,972 um2
   * - mrt
     - 251.424 x 394.848 um
     - 99,274 um2

The top's width is two partitions, the 63.936 um spine (three macros and a logic channel)
and a 1.296 um port buffer column at the west and east edges. Its height is two
partitions, a 4.128 um gap between them and 0.96 um at the north and south edges. The
offsets keep the partitions' M4 and M6 pins on the top's tracks. The columns' width was
taken from the spine, which runs at about 11% standard-cell utilization, so the die keeps
the outline frozen with the RTL (251.424 x 394.848 um).

Port buffer columns
~~~~~~~~~~~~~~~~~~~

Each partition has 520 egress pins on its outer edge (four groups of 128 data bits, a
valid and a credit), all on M6. They come in runs of about eight pins at a 0.256 um pitch,
with a gap of about 1 um every 2.7 um where the partition's own M6 supply straps reach
its edge. A column of rows runs along each die edge for the die's full height, 1,460 rows
of 0.27 um. A partition's edge spans 720 of them, so its 520 buffers take 72% of the
rows and each row holds at most one buffer. A row holds a tap at the die edge and one
buffer (BUFx6f, 0.54 um) at its other end, and stops 0.108 um short of the partition,
whose obstructions begin on M1 at its edge. The 0.108 um tap is within the 30 um tap
distance of every cell of the row.

The buffers are placed by script before global placement, port by port in leaf order
(partition, group, bit), each in the free row nearest to its partition pin, and then
fixed, together with their nets, so that no later step moves, resizes or rebuffers them.
With eight pins for every ten rows, no buffer lies more than about one row from its pin.
A placement blockage over each column keeps every other cell out of it, and the
floorplan check fails on any cell there but a tap or a port buffer.

The column's supply is a small grid of its own, joined to the top's mesh:

.. list-table:: Column supply
   :header-rows: 1

   * - Layer
     - Shapes
     - Joins
   * - M1, M2
     - Row rails, 0.018 um
     - M5 at every row
   * - M5
     - One VDD and one VSS strap, 0.12 um, over the rows for the full height
     - M2 rails and M6 straps
   * - M6
     - One VDD and one VSS strap, 0.288 um, across the column at the height of each of
       the partition's own M6 supply pins (every 2.7 um), read from its abstract
     - M5 and M7
   * - M7
     - One VDD and one VSS strap, 0.288 um, over the column for the full height
     - M6 straps and every M8 strap that crosses the column
   * - M8, M9
     - The top's mesh, 1.6 um straps at a 21.6 um pitch
     - M7

The M6 straps take the partition's own supply pin heights, in the gaps between pin runs,
so no egress pin track is taken and their spacing to the egress pins is the partition's.
Each VDD and VSS strap on M5 is joined upward every 2.7 um, and M7 meets a strap of each
net every 21.6 um. The first attempt at such buffers (run L7) fed 195 um of 0.12 um M5
from one end and dropped 22%. For a current spread evenly along a strap, the drop grows
with the square of the length between feeds, so feeds every 2.7 um on M5 bring that
strap's share to well under 0.01%, and the M7 strap, fed every 21.6 um, to about 0.1%.
The columns add 2,080 port buffers and 2,920 taps to the top, about 330 um2 of cells.

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

Budgets count from the mean clock arrival at a level's registers, and the top's tree is
balanced to the insertion delay in the partitions' timing views, so the two sides of a
crossing see little skew. Every crossing between the top and a partition is registered
on both sides, except the egress links, which pass from a partition register through the
top's port buffer to the die edge, and whose top budgets count from the mean clock
arrival at the partition's registers, as sign-off measures them. The period less the 28 ps setup uncertainty is split between the two
sides of each crossing, and the egress links keep the top's budgets plus the top's port
buffer in the column and its short wires.

.. list-table:: Partition budgets (func)
   :header-rows: 1

   * - Partition ports
     - Direction
     - Budget outside
     - Left inside
     - Derivation
   * - up_valid, up_data
     - in
     - 470 ps
     - 445 ps
     - About half the period. The top's side holds the second-level node's output
       flip-flop and about 150 um of buffered route across the spine.
   * - rst_n
     - in
     - 300 ps
     - 615 ps
     - A top flip-flop drives the pin alone, while inside the reset reaches every
       register through a buffer tree.
   * - eg_credit
     - in
     - 470 ps
     - 445 ps
     - The top's 425 ps plus 45 ps for the top's port buffer in the column and its short
       wires. BUFx6f takes 34 ps at SS into 10 fF with a 40 ps input slew (35 ps with
       5% OCV) by the kit's tables. Its hold budget is -20 ps (see A0 repair margins).
   * - up_credit, stat_*
     - out
     - 470 ps
     - 445 ps
     - About half the period, from a partition flip-flop straight to the pin.
   * - eg_valid, eg_data
     - out
     - 515 ps
     - 400 ps
     - The top's 470 ps plus the same 45 ps.
   * - scan_in, scan_en, test_mode, scan_out
     - in, out
     - 560 ps
     - 355 ps
     - The top's 40% of the period (380 ps) plus 180 ps of route from the north edge.
   * - part_index
     - in
     - static
     -
     - Tied at the top, bounded by one period with no hold check.

"Left inside" is 943 - 28 - budget. The budget outside is the top's side of the
crossing. For the up link its 470 ps cover the top's output flip-flop, about 150 um of
buffered route across the spine and the partition's pin. In shift mode every port has
4 ns, as at the top.

IR drop
~~~~~~~

The 2% per rail is shared between the levels, because their drops add: 1.5% for the top
(bumps modelled as feed points on M9) and 0.5% inside a partition, fed at its M6 supply
pins, with 3 mW for each SRAM. In the top's analysis each partition draws the power
measured at its own sign-off run.

The partition's grid is M1 and M2 rails, M5 straps of 0.12 um every 3.24 um and M6 straps
of 0.288 um every 2.7 um, which are its supply pins. Its first grid had 0.216 um M5
straps every 2.16 um and dropped 0.16%, well inside its share, but the via stacks from
every rail up to those straps took up to half the vertical tracks of the channel between
the RAM columns, where global routing overflowed. The thinner grid trades some of that
margin for routing room.

The M5 pairs start 0.7 um from the core's west edge, so that one pair stands at 36.34 um,
just inside the first sites of the rows east of the west RAMs' halo, and one at 55.78 um,
just inside the east rows' ends. With the pairs 0.3 um from the edge, the first one east
of the west RAMs fell in their halo, where no row reaches it, and the first 2.9 um of
every west row was fed along its thin rails alone. A clock leaf buffer, a RAM clock buffer
and the leaf's CRC logic there dropped 0.57% (run A1, runs/a0_own_margins.rst).

Clock ports
~~~~~~~~~~~

Each clock port drives one BUFx12f beside its pin, which drives the tree's root buffer
where the tree builder placed it, among its sinks. The port's own wire then stays short:
timed from the modelled port driver, the partition's clk wire had read 122.5 ps, above
B0's 120 ps data limit that sign-off applies to it, and the top's clk and reg_clk wires
90 ps, above the 80 ps clock limit. With the buffer at the pin all three read 79 ps.

A0 repair margins
~~~~~~~~~~~~~~~~~

A0 is repaired to its own targets, 5 ps of hold uncertainty and 160 ps of data slew. The
flow's margins beyond them cover only what A0 itself needs, measured against sign-off and
against flat timing on the layouts that led to release 1.1 (runs/a0_own_margins.rst).

.. list-table:: A0 repair margins
   :header-rows: 1

   * - Margin
     - Partition
     - Top
     - Measured difference
   * - Hold beyond 5 ps
     - 4 ps
     - 1 ps
     - Flat timing reads the partition's hold 4.0 ps worse than the partition alone, and
       sign-off reads its port paths up to 1.9 ps worse than the flow. At the top,
       sign-off read hold 0.6 ps below the flow, and flat timing reads the top's paths no
       worse than the top with the partitions' views.
   * - Slew under 160 ps
     - 5% (152 ps)
     - 5% (152 ps)
     - Sign-off read data slew 10 ps below the flow's extraction (141.7 against
       151.7 ps), so the 5% only keeps room for nets that the last routes move after the
       repair.

Hold repair pads only the ends that miss the margin. The router otherwise pads every end
that meets hold narrowly by another 10 to 15 ps of its own, so release 1.0 carried more
margin than its flow named.

The flow times SS, TT and FF together once the tree is built. Port budgets count from
the register whose clock arrival lies nearest the mean at every corner, and with TT left
out the flow took another register than sign-off, 4.8 ps away at FF.

The egress credit comes to the partition from the top's port buffer column, whose cells
and nets are fixed, so no hold cell can go on the top's side of that crossing. At FF it
reaches the partition 19 ps earlier than a budget of 0 with the partition's port driver
says, so the partition's hold budget for eg_credit is -20 ps and the partition pads these
paths itself.

Room for the B0 ECO
~~~~~~~~~~~~~~~~~~~

B0 adds 5 ps of hold uncertainty and lowers the data slew limit to 120 ps by an ECO on the
routed A0 databases. It may touch 3% of a level's cells as the ECO check counts them,
without fill and taps: 637 of the partition's 21,245 and 557 of the top's 18,567 on L18 and
L19 (the top's 2,080 fixed port buffers count). A0 is built so that this stays small, by
structure and room and not by repairing toward B0's figures.

Shared write data
    Each node's head register writes both of its branch queues, whose pins stand 46.8 um
    (the leaf pairs) to 147 um (the third-level pair) apart, with 5 fF at each pin. With
    only the smallest repairs that meet A0, such a net lands at 120 to 150 ps at SS (design
    review, row 23), so B0 would need one change on each of the partition's 768 nets. The placement stage puts one BUFx4f at
    each fork (768 in the partition and 256 at the root), and each queue pin then sees a
    short branch from a strong driver. The third-level pair's 256 forks gather beside the
    west pin face, so each fork keeps three free sites on either side.

Room at the pin faces
    The queue RAMs' input pins are the hold-critical ends. A soft placement band beyond
    each pin face's halo keeps global placement off the first micron, and 45.6 to
    60.1 um2 of fill stays within 5 um of each partition RAM's pin face (30.7 to 40.3 um2
    at the top, ``make report-pin-face-room-LEVEL`` on L18 and L19), enough for some 200
    buffers at each face. The ECO takes the fill out before it places, and puts it back
    afterwards.

Routing room
    Both levels reach global route with no overflow at a gate of 0, so the nets that the
    ECO touches can be routed again without detours.

Before A0 was frozen, the ECO ran as a dry run (``make b0-plan``) on each A0 database
under B0's constraints:

.. list-table:: B0's expected work on L18 and L19
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - Hold ends below the ECO's target (4 ps, 3 ps) at SS
     - 0
     - 0
   * - Hold ends below the ECO's target at FF
     - 71 (none at queue RAM pins)
     - 0
   * - Nets between the ECO's slew target (108 ps) and 160 ps
     - 22
     - 0
   * - Cells that the repair plans
     - 99 (26 added, 73 resized)
     - 0
   * - Budget and reserve
     - 637, 538 left
     - 557, all left

The top needs no change for B0 on L19: with the partition's B0 views its worst hold at FF
with 10 ps is +4.2 ps and its worst data slew 74.3 ps. On the two layouts before it the
top's ECO had 67 and 1 ends to mend, at the ingress queue's write-data pins, so whether the
top needs any B0 cell depends on where its A0 repair happens to leave those ends.

Speed grade 1250
~~~~~~~~~~~~~~~~

The grade runs the core clock at 1.25 GHz (0.800 ns) from the same RTL, outlines, pins,
floorplan and grid as the 1.06 GHz design, which stays as released. It is built after the
aging guard band was approved, so its own flow meets B0's figures from the start (10 ps of
hold uncertainty at SS and FF, 120 ps of data transition, 80 ps on clocks) and it has no
ECO. Its constraints are ``constraints/LEVEL.1250.MODE.sdc``, its settings
``flow/LEVEL-1250.tcl`` (read over the level's own), and it builds in ``build/1250`` with
``make GRADE=1250``. Throughput, egress drain and latency are counted in cycles and do not
change.

Period budget
    Of the 800 ps, the 28 ps of setup uncertainty leave 772 ps for clock-to-output, logic,
    wire and setup, and the 5% OCV applies to all of it. On the release layouts this was
    enough inside the partition (+32 ps at 0.800 ns) but not at the top (-57 ps) or flat
    (-57 ps), and every miss was on the statistics counters' 32-bit increments
    (runs/grade_1250_start.rst).

Port budgets
    The crossings keep the shares that the 1.06 GHz budgets gave, derived again from both
    sides. Budgets that come from the top's budgets in ps keep their values, since the
    top's budgets do not scale with the period.

.. list-table:: Partition budgets of the grade (func)
   :header-rows: 1

   * - Partition ports
     - Direction
     - Budget outside
     - Left inside
     - Derivation
   * - up_valid, up_data
     - in
     - 400 ps
     - 372 ps
     - Half the period. On the release layout at 0.800 ns the partition's side of this
       link used at most 170 ps of its 372 ps.
   * - rst_n
     - in
     - 300 ps
     - 472 ps
     - Kept, since the reset tree inside used at most 370 ps on the release layout.
   * - eg_credit
     - in
     - 470 ps
     - 302 ps
     - The top's 425 ps plus 45 ps for its port buffer and wires, unchanged in ps.
       Its hold budget stays -20 ps.
   * - up_credit, stat_*
     - out
     - 400 ps
     - 372 ps
     - Half the period, from a partition flip-flop straight to the pin.
   * - eg_valid, eg_data
     - out
     - 515 ps
     - 257 ps
     - The top's 470 ps plus the same 45 ps. The partition's egress registers used at most
       225 ps of it on the release layout, the closest of its crossings.
   * - scan_in, scan_en, test_mode, scan_out
     - in, out
     - 500 ps
     - 272 ps
     - The top's 40% of the period (320 ps) plus 180 ps of route from the north edge.

"Left inside" is 800 - 28 - budget. The time a side used is what is left inside less the
class's worst slack on L18 timed at 0.800 ns.

Repair margins
    The grade keeps the 1.06 GHz design's margins beyond its own targets, 4 ps of hold in
    the partition and 1 ps at the top, and 5% of slew (114 ps), because they come from the
    measured differences between the flow and sign-off and between a partition alone and
    flat timing, which the grade measures again: on its first layouts the partition's worst
    hold at FF read +4.6 ps alone and +4.6 ps in flat timing, and the top's +1.5 ps both
    ways.

Fixes by class
    The fixes were taken in the order that costs least. Synthesis against the grade's own
    constraints built the counters' carries for 0.800 ns, which closed the top's worst
    class with no change to placement, clock tree or RTL. In the partition the 120 ps
    transition made the placer keep 540 um2 of repair buffers and setup repair add some
    3,500 more, which took utilization to 59%. The grade's partition settings leave the
    placer's repairs virtual and restrict setup repair behind the tree to sizing and logic
    rebuilding, stopped at zero, and the partition then ends at 55.8%. The clock tree and
    the RTL were not touched, and the spine's macros stay where the 1.06 GHz floorplan puts
    them.

SRAM clocks
    Each queue RAM's clock advance was set from that RAM's slack on the first grade layout,
    input setup at SS, input hold at FF with 10 ps, and read data. Every RAM's inputs had
    over 130 ps of setup with the 50 ps advance, so each keeps 50 ps: taking advance off
    would only move hold to the pin faces, and more of it would take setup from the inputs
    for read data that already has 300 ps to spare.

Stepping C0
~~~~~~~~~~~

Neither released base carries spare cells, and B0's top is its A0, so a functional fix after
tapeout would need new base masks. C0 is the next base of both levels at 1.06 GHz. It carries
spare cells, so that a later fix can be made in the metal layers alone, and its flow meets
B0's figures from the start (10 ps of hold uncertainty at SS and FF, 120 ps of data
transition, 80 ps on clocks). Everything else is the released block's: C0 lays out A0's
netlists, and keeps the outlines, pins, floorplans, macro places, grids and port buffer
columns, so it drops in where A0 stands. It is variant ``c0`` (``make GRADE=c0``), with
constraints ``constraints/LEVEL.c0.MODE.sdc``, settings ``flow/LEVEL-c0.tcl`` read over the
level's own, the spare plan ``flow/spares-LEVEL.tcl`` and the build folder ``build/c0``.

Where fixes land
    A late fix is most often in control logic: a register bit and its decode, an enable, a
    condition in a node's admission or credit logic, or a gate on a link's valid or credit.
    It is seldom on a 128-bit or 256-bit data bus. So a spare site stands at each unit's
    control logic, found by query as the mean place of the unit's narrow registers (16 bits
    or fewer, which leaves the data buses out), and at the link controls, found from the
    ports and port buffers. No site is given by coordinates.

.. list-table:: Spare sites
   :header-rows: 1

   * - Level
     - Sites
     - Found by
     - Cluster
   * - mrt_subtree
     - entry link, entry queue, third-level node and its two queues, both fourth-level
       nodes, the four leaf units and the four leaf queues (15)
     - the unit's narrow registers; the entry link's are the partition's own registers
     - logic
   * - mrt_subtree
     - egress link of each group (4)
     - the group's eg_valid and eg_credit pins
     - link
   * - mrt
     - ingress, ingress queue, register block (core side), register port (reg_clk side),
       core reset, root node and its two queues, both second-level nodes, the four partition
       links (15)
     - the unit's narrow registers
     - logic
   * - mrt
     - north link controls (1)
     - the in_valid and in_credit pins
     - logic
   * - mrt
     - column site of each egress group (16)
     - the group's eg_valid and eg_credit port buffers, in the column rows they leave free
     - column
   * - mrt
     - both ends of the channel between each pair of partitions (4)
     - the gap between the pair, beside the spine and in the column
     - channel

Kinds
    The mix covers a small register with its write decode and read-back, and a gate on a
    few link control signals. The kit has no multiplexer cell, so a multiplexer is an AO22
    with an inverter on its select. Its flip-flops have only an inverting output, so a
    register bit may need an inverter too, and each logic cluster has two.

.. list-table:: Spare kinds
   :header-rows: 1

   * - Kind
     - Kit cell
     - Width
     - Clusters
   * - flip-flop
     - SDFHx1_ASAP7_75t_L
     - 1.350 um
     - logic
   * - 2-input NAND, NOR, AND, OR
     - NAND2x1, NOR2x1, AND2x2, OR2x2 (_ASAP7_75t_L)
     - 0.324 um
     - logic, link, column
   * - AND-OR, multiplexer
     - AO21x1, AO22x1
     - 0.324, 0.486 um
     - logic
   * - OR-AND
     - OA21x2
     - 0.378 um
     - logic
   * - XOR
     - XOR2x1
     - 0.648 um
     - logic
   * - inverter
     - INVx2
     - 0.216 um
     - logic (2), link, column, channel
   * - weak buffer
     - BUFx2
     - 0.270 um
     - logic
   * - strong buffer
     - BUFx6f in the partition, BUFx12f at the top
     - 0.540, 0.972 um
     - all
   * - tie high
     - TIEHIx1
     - 0.162 um
     - logic
   * - tie low, which ties the cluster's inputs
     - TIELOx1
     - 0.162 um
     - all

A logic cluster holds 15 cells (one of each kind, two inverters and its tie), a link or column
cluster 7 (strong buffer, NAND2, NOR2, AND2, OR2, inverter, tie) and a channel end 3 (strong
buffer, inverter, tie).

Counts
    The top's count is set near 2% of its cells: 16 logic clusters, 16 column sites and 4
    channel ends give 364 cells (40.9 um2), 1.97% of the 18,446 that the spare-cell check
    counts. The partition's count is set by the room under 56%. Repaired to B0's figures
    without spares, the first C0 partition read 54.4% at global route, which leaves about
    110 um2 of its 6,950 um2 free area. A0 gained nothing more from global route to the
    routed layout (55.1% at both). 15 logic and 4 link clusters give 253 cells (26.9 um2,
    0.39 points), 1.21% of its 20,834 cells, so the routed partition stays below 56% with
    room for the spread between layouts (54.92% on the released C0 layout).

Reach
    The spare-cell check measures, for every register and link control buffer, the distance
    along routable paths to the nearest spare of each kind. In the partition that is the
    Manhattan distance. At the top a column and the spine meet only through the channel
    between a pair or along the north or south edge, since no top wire crosses a partition
    from east to west (M7 is vertical, M8 and M9 carry power and the partitions block M1 to
    M6), so a path between them runs through the nearer of those crossings. The plan's
    bounds come from the C0 layouts with some room.

.. list-table:: Reach of the nearest spare of each kind
   :header-rows: 1

   * - Kinds
     - mrt_subtree bound
     - mrt bound
     - Worst on the C0 layouts
   * - NAND2, NOR2, AND2, OR2, inverter, strong buffer
     - 45 um
     - 50 um
     - 41.2 um (partition), 45.4 um (top)
   * - flip-flop, AO22, AO21, OA21, XOR, weak buffer, tie high
     - 110 um
     - 300 um
     - 105.1 um (partition, a leaf's egress data register at the north edge); 294.4 um
       (top, from group 15's column port buffers along the south edge to the spine)

Routes to the columns
    A net from the spine to a column runs through the channel between the partitions of a
    pair (4.128 um) or along the north or south edge, then along the column. From the
    register block to the farthest group that is about 400 um. So a strong spare buffer
    stands at each end of each channel and at each group's column site. A column row is
    1.188 um wide with its tap in it, which leaves 1.080 um beside the tap, or 0.540 um
    beside a port buffer. The plan's first figure of 1.188 um was the whole row, so the
    strongest buffer that fits is BUFx12f (0.972 um), not BUFx16f, and no flip-flop fits. A
    registered fix at an egress link uses a spine flip-flop by the channel route. In the
    trial below, BUFx12f drove a 158 um spine leg to both channels' spine ends at 96.7 ps at
    SS. The trial keeps every unbuffered stretch under 120 um, which the group sites (about
    50 um apart along a column) always allow.

How a spare is built in
    ``flow/spares.tcl`` creates the spares after global placement, before the scan stitch,
    on free sites nearest each target, and places them FIRM, so that no later step moves
    them. Every name begins with ``spare_``. A spare gate has every input on its cluster's
    tie cell and its output open, and it and its tie are don't-touch, so that no repair
    removes or resizes them. A spare flip-flop has D on the tie, CLK on its domain's clock
    port net before the tree is built (so it hangs on the ungated tree), SE on scan_en and SI
    on the scan inputs' temporary tie, so that the stitch puts it into a chain of its domain
    with its QN driving the next scan input. It is not don't-touch, since the tree builder
    stops on such a flip-flop. Spares count as cells everywhere. Hold repair names its
    buffers ``hold`` and a number, so no spare counts as a hold buffer.

C0 settings
    The repair margins beyond B0's figures stay those of A0, 4 ps of hold in the partition
    and 1 ps at the top and 5% of slew, since they come from the measured differences between
    the flow and sign-off and between a partition alone and flat timing. Three partition
    settings follow from B0's figures. With 120 ps the timing-driven placer kept its own
    repair buffers (25,614 cells and 58.7% at placement, against A0's 22,488 and 54.6%), as
    it did for the grade, so its repairs are left virtual. Slew repair then split the
    third-level forks' 75 um branches with buffers at the west units' mouth onto the
    channel, where global route left two gcells over capacity with and without the spares,
    so the fork buffer is BUFx6f. Slew repair also skipped the inverted test_mode net, which
    func holds constant, and sign-off read 316 ps there, so that port is freed for one slew
    repair before routing (``flow_static_ports``).

Frozen footprint
    Each C0 configuration has a [frozen] table against the released A0 layout of its level
    that keeps ports, pins, pin order and outline, and at the top M8 and M9.
    ``make GRADE=c0 check-footprint-LEVEL`` compares the macro places, pins and supply
    grid with A0 as well, and fails on its case with a moved macro.

A later metal-only change
    A fix on C0 keeps its base layers (the same cells in the same places, fill too) and
    changes only wires and vias. Its [frozen] table keeps base_layers, ports, pins, pin
    order, outline and the clock tree, and at the top M8 and M9. Since the router may move
    clock trunks, which the clock tree item does not compare, the project's ECO check
    (``eco_limits.py --mode metal``) also compares the supply wires and the clock nets'
    wires with C0, and flat hold at FF is timed again. The trial change (runs/c0_trial.rst)
    is such a change.

Stepping C1
~~~~~~~~~~~

C1 is the first functional change made in metal on C0. A cell dropped at the ingress for want of
a credit sets ERROR.INGRESS_OVERRUN, but a cell dropped for an empty bitmap only counts in
CELLS_DROPPED, so a read of ERROR does not show every lost cell. C1 adds ERROR bit 1,
EMPTY_BITMAP, and makes the low byte of ID the stepping's revision code, 0x03 on C1, so that
software can tell whether the flag exists. Bit 1 is chosen because ID (0x00) and ERROR (0x02)
differ only in address bit 1, so both new read terms share one decode: the low page with address
bit 0 low, and address bit 1 low or the flag set. The partition is C0's, unchanged.

From RTL patch to netlist change
    The change is written first as a patch to the register file and the package
    (``eco/c1_rtl.patch``), which make applies to a copy of the frozen RTL in
    ``build/c1/src``. It adds one register, ``u_regs.empty_bitmap_flag``, whose next state is
    ``dropped_event | (flag & !(error_clear & access_data[1]))`` under the core's synchronous
    reset, a term in bit 1 of the read multiplexer, and the revision code. In gates that is
    four pieces: the flag with its next state, the ERROR write strobe with bit 1 of the write
    data, the read-back gated by the read clear, and write data bit 1 itself. The last one is
    not in the plan's first count. A0's synthesis removed the register port's bits 1 to 15 of
    the held write data, since A0 reads none of them, so the write of one needs a flip-flop in
    the register clock domain as well as the flag's.

Existing nets, found by query
    ``eco/c1.tcl`` finds each register by its RTL name (the flip-flop whose instance name is
    the register's followed by ``$_``) and takes its QN net, which carries the complement:
    the address bits 7 to 0 and the write flag of the register port, the second stage of the
    request synchronizer, the acknowledge, the core reset and the registered drop event. The
    accept of the register port is the enable pin of its clock gate
    (``u_csr_port.u_access_gate.u_icg``), which the RTL drives with accept and nothing else.
    Write data bit 1 is the port net of csr_wdata[1], and the read data register's input is
    the D net of ``u_csr_core.read_data[1]``. No net inside merged logic is used, so the
    access strobe, the low-page decode, the ERROR select and the inverse of the read clear are
    built again from spares.

.. list-table:: Netlist change by piece
   :header-rows: 1

   * - Piece
     - Logic
     - Spares (site, kind)
   * - Write data bit 1, register clock
     - flip-flop loads ``accept ? csr_wdata[1] : held``; QN through an inverter for the held
       value; a BUFx2 as the port's buffer
     - register port: flip-flop, AO22, two inverters, weak buffer
   * - Low page, address bit 0 low
     - AND of the complements of address bits 7 to 2 and 0
     - register port: AND2, AO21, OA21; register core: AND2, AO21, OA21
   * - Address bit 1
     - XOR with a tie high as the inverter, then the strong buffer to the core side
     - register port: tie high, XOR, strong buffer
   * - Access strobe
     - synchronized request, not acknowledged, core out of reset
     - register core: inverter, AO22; ingress: AND2; core reset: strong buffer
   * - ERROR write of one to bit 1
     - low page, address bit 1, write flag and held bit 1, access
     - register port: NOR2; ingress: AO21, OA21, AO22, weak buffer
   * - Flag
     - ``!reset & (dropped | (flag & !clear))``, as OR2, NAND2 and AND2 on the complements
     - registers: flip-flop, OR2, NAND2, AND2, weak buffer to the read side
   * - Read-back of bit 1
     - ``page & (address bit 1 low | flag) & !read_clear`` ORed into the read data
       register's input
     - ingress queue: NAND2, OR2, AND2, AO21; register core: OR2

Thirty-three spares are used, all from the five logic clusters at the register port
(y = 370 um), register core, ingress and ingress queue (about y = 335 um), registers
(y = 293 um) and core reset (y = 272 um). Inputs that a step does not name stay on the
cluster's tie. The flag's flip-flop has no reset pin, so its next state ANDs in the core
reset's complement. The read clear is ``reset & !request_sync``, and its inverse
``!reset | request_sync`` is built from the same two registers (review row 37). Both used
flip-flops keep their clock on the ungated tree of their domain (reg_clk and clk) and their
place in their scan chains; their QN nets gain the new loads beside the next scan input.

Routes and slew
    Long nets get a buffer at their driver's end. The flag's QN runs 49 um to the read-back
    behind the registers site's BUFx2, the core reset's complement 71 um behind the core
    reset site's BUFx12f, and address bit 1 39 um behind the register port's BUFx12f. The
    ERROR strobe runs 48 um from the ingress site to the flag behind a BUFx2. The first
    netlist change (M1 in runs/c1_layouts.rst) left the flag's QN at 173 ps and the core
    reset's complement at 121 ps at global route, and these buffers were added for them.
    On layout M4 the changed nets hold 575 um of wire, and the worst slew on them is 86.7 ps,
    at the csr_wdata[1] port buffer.

New paths
    The flag's next state has 34.9 ps of hold at FF and 494 ps of setup at SS, the read-back
    into bit 1 has 39.9 ps of hold and 120.7 ps of setup (the read multiplexer's own path
    through the new OR), and the held write data bit has 16.6 ps of hold at FF on the
    register clock. The design's worst figures are C0's: 96.8 ps of setup at SS and 2.9 ps
    of hold at FF (layout M4). Paths from the register port's held bits into the core are
    crossings, qualified by the synchronized request as the other held bits are.

Proof
    The equivalence tool proves gated registers only against gated registers, where C1 holds
    write data bit 1 behind a multiplexer on the ungated clock. The proof therefore goes in two
    steps: the patched RTL against a bridge netlist, which is C1's netlist with that
    flip-flop clocked as the RTL's register and loading the write data directly, with the
    flag and write data bit 1 mapped to the spare flip-flops that hold them; then the bridge
    against C1's netlist. Both run on the change's netlist before routing and on the routed
    one (``make c1``). A copy of C1's netlist whose read term skips the read clear fails the
    first step.

Stepping D0
~~~~~~~~~~~

D0 is a full-layer stepping of the top. It synthesizes C1's function into ordinary logic, so the
flag and its read-back no longer hang on a chain of spares, and it gives back die area at the top,
whose spine ran at about 12% standard-cell utilization on C0 while the partitions run at 56%.
The partition is C0's, unchanged: the same layout, abstract and timing views, placed four times as
on C0. D0 is variant ``d0`` of the top (``make GRADE=d0``), with settings ``flow/mrt-d0.tcl`` read
over the top's own and the build folder ``build/d0``. Its RTL is the frozen RTL with C1's patch
and ``eco/d0_rtl.patch``, which changes the revision code to 0x04 and nothing else, applied to a
copy in ``build/d0/src``. It keeps C0's constraints, so B0's figures hold from synthesis on, and
C0's spare plan.

Outline
    Only the spine can give area back, since the width is two partitions, two port buffer columns
    and the spine, and the height is two partitions and their channel. A queue RAM in a spine of
    one RAM column takes the 3 um halo to the partition behind it, its 33.25 um, its 3 um pin-side
    halo and the 3 um halo of the partition that its pin face looks at: 42.25 um before any row.
    The rest of the width is the strip of rows on the pin face, which holds the RAM's write and
    read registers, takes its 520 pin escapes and carries the buses that pass it. On C0 that strip
    is 21.686 um. D0 lays out 48.384 um first (112 steps of 0.432 um), a strip of 6.134 um, and
    widens only where global route shows the strip as the cause, by the least width that clears
    it, to at most 53.136 um (123 steps). The east pair moves west by the spine's change, a whole
    number of 0.432 um steps, so it stays on the site and every routing track pitch.

.. list-table:: Top outlines
   :header-rows: 1

   * - Stepping
     - Spine
     - Pin-face strip
     - Die
     - Area
   * - A0, B0, C0, C1
     - 63.936 um
     - 21.686 um
     - 251.424 x 394.848 um
     - 99,274 um2
   * - D0
     - 48.384 um
     - 6.134 um
     - 235.872 x 394.848 um
     - 93,134 um2 (6.2% less)
   * - D0's upper bound
     - 53.136 um
     - 10.886 um
     - 240.624 x 394.848 um
     - 95,010 um2 (4.3% less), the sign-off goal

Spine
    The data flow sets the order from north to south, as on C0. The three RAMs stand in two
    staggered columns, and each faces its pins towards the spine's logic. Their read data pins lie
    at the RAM's south end (rd_out in the bottom 12.3 um of the R0 view), so a RAM whose reader
    stands north of it is flipped about its horizontal axis. The flipped RAM would have its pins
    half a track off the M4 grid, so the floorplan moves it 24 nm up onto the grid, found from a
    pin of the RAM and the track grid. The middle band between the root queues is 40 um, which
    keeps root queue 0 below the north partitions' entry pins (281.0 to 296.0 um) and root queue
    1 above the south ones (82.5 to 97.4 um), and leaves the root node a band of 64 um. Each
    partition's entry pins stand on its spine-facing edge, so each second-level node drives one
    bus about 90 um north and one about 105 um south. The north pins (251 at 0.096 um, 24 um)
    stay centred on the spine.

.. list-table:: D0's spine, north to south
   :header-rows: 1

   * - Band or RAM
     - y (um)
     - Holds
   * - north band
     - 374.8 to 394.8
     - north pins, ingress registers
   * - ingress queue, west side, pins east (MY)
     - 328.0 to 374.8
     - read data at its south end, towards the root node
   * - root node band, full width
     - 264.2 to 328.0
     - root node, register file, north partitions' entry pins
   * - root queue 0, west side, pins east (MY)
     - 217.4 to 264.2
     - read data at its south end, towards the west node
   * - middle band, full width
     - 177.4 to 217.4
     - both second-level nodes and their entry links
   * - root queue 1, east side, pins west, flipped (MX)
     - 130.6 to 177.4
     - read data at its north end, towards the east node
   * - south band, full width
     - 1.0 to 130.6
     - south partitions' entry pins

Shared write data
    The root node's head register writes both root queues. A0 and C0 buffer each such net at
    its fork, at the mean of both pin faces, which on D0 falls in the middle band: every bit
    then crossed root queue 0's south edge twice, once down to the fork and once back up to
    root queue 0's pins. On D0 the fork stands at root queue 0's pin face (``fork_buffer_place
    north``), so the write data to root queue 1 crosses the middle band once.

Cuts at the middle band
    The densest horizontal cuts are at the two edges of the middle band. At root queue 0's south
    edge they carry the two northbound entry buses and their credits (about 260 wires), the
    root node's write data to root queue 1 (about 266), root queue 0's read data to the west
    node (about 262), and clocks, resets, status, the register port and scan (about 80), some
    860 wires. Over the RAM only M5 and M7 run, and beside it the strip and halos add M3. At
    48.384 um the global route of layout N3 reads, before straps:

.. list-table:: Wires against tracks at the middle band's edges (N3, global route)
   :header-rows: 1

   * - Cut
     - M3
     - M5
     - M7
     - All
   * - root queue 0, south edge (217.44 um)
     - 202 / 309
     - 425 / 1,008
     - 282 / 756
     - 908 / 2,073 (44%)
   * - root queue 1, north edge (177.43 um)
     - 188 / 310
     - 364 / 1,008
     - 256 / 756
     - 806 / 2,074 (39%)

Width reached
    48.384 um, the first width laid out, because global route at that width clears without
    overflow once the logic sits where the data flow puts it. The first layout (N1 in
    ``runs/d0_layouts.rst``) overflowed by one track on one gcell edge, in the pin-face strip at
    root queue 0's south edge, among the write-data forks' nets. Moving the forks to root queue
    0's pin face and turning root queue 1's read data towards its reader cleared it (N2, N3), so
    the strip was not the cause and the spine was not widened. The strip's M3 is the fullest
    layer at that cut (65%). D0's die is 93,134 um2 against the goal of 95,010 um2.

Clock
    The core clock still enters on the north edge and runs down the spine to the four partition
    clock pins, balanced against the partitions' insertion delay, with each RAM clocked 50 ps
    ahead of the registers' mean arrival, as on C0. On N3 the registers' mean arrival at SS is
    517.1 ps (C0 453.9 ps). The ingress queue's clock lands 20 ps after its goal (487.5 ps
    against 467.1 ps), which takes that much hold from its write-data pins at FF. They are the
    design's worst hold, +0.7 ps in sign-off with 10 ps of uncertainty.

Grid in the east half
    The grid keeps C0's layers, widths and pitches, with M8 and M9 for power. The east pair and
    the east column move by 15.552 um, which is 2.88 M5 and M6 strap pitches and 1.44 M7 pitches,
    so nothing in the east half may be placed from C0's coordinates. Every connection there is
    found from its own object: the partitions' M6 supply pins run their full width and join the
    M7 straps wherever these cross them, each RAM's M4 bars join the M5 straps wherever these
    cross them, the east column's M5 pair is mirrored from the die's east edge, its M7 straps
    stand at their offsets from that edge, and its M6 straps are cut to the partition's own M6
    supply pins, found by query. The floorplan check holds the column supply (an M6 strap across
    the column at each of the partitions' 1,728 M6 supply pin shapes, and one full-height M7
    strap of each net in each column), and sign-off's grid and IR checks read the rest.

Spares
    C0's spare plan (``flow/spares-mrt.tcl``) stands unchanged: the same kinds, counts, clusters
    and rules, 364 spares, each site found from its unit's narrow registers or its ports. The
    sites follow the logic to its new places with no coordinates.

Utilization and wire
    ``scripts/spine_figures.tcl`` measures the spine's standard-cell utilization as the area of
    standard cells whose centre lies in the spine, fill left out, over the spine's area less the
    RAMs'. On the routed tops it reads 18.1% on D0 (2,618 um2 of cells) against 12.3% on C0
    (2,536 um2), and the top's routed signal wire is 223,021 um on D0 against 203,613 um on C0.
    Most of the difference is the shared write data. The root queues stand 40 um apart on D0
    instead of 4 um on C0, so each of the 256 bits runs about 90 um from root queue 0's pin
    face to root queue 1's, some 23,000 um by count. D0 also has 1,750 more placed cells than C1
    (20,196 against 18,446 in sign-off), mostly repair buffers on those longer nets.

Stepping E0
~~~~~~~~~~~

E0 takes power out of both levels. Its function is D0's, and the only change that software sees
is the revision code, 0x05 (ID 0x4D525405). The partition is a new layout in C0's outline with
C0's abstract (ports, pins, pin order and outline), and the top is laid out on D0's floorplan with
D0's ports, pins, outline and M8 and M9 grid, over four E0 partitions.
E0 is variant ``e0`` of both levels (``make GRADE=e0``), with settings ``flow/mrt_subtree-e0.tcl``
over C0's and ``flow/mrt-e0.tcl`` over D0's, C0's constraints and spare plans, and the build folder
``build/e0``. Its RTL is the frozen RTL with C1's and D0's patches and ``eco/e0_rtl.patch``, which
adds a clock gate ahead of each queue RAM and one on the partition's input flit register.

Where the power goes
    The run record "Stepping E0: where the power of C0's partition and D0's top goes" splits
    sign-off's power of R46 and R47 at TT on the workload run. Of the partition's 48.994 mW,
    21.000 mW are the SRAM adders, which cannot change, 21.005 mW the SRAM Liberty power and
    6.989 mW standard cells. The top's own share is 24.121 mW: 9.000, 9.090 and 6.031 mW. The SRAM
    clock pins are the largest share that can change at both levels, 19.968 of 27.994 mW in the
    partition (71%) and 8.558 of 15.121 mW at the top (57%), since the model charges 1.345 pJ on
    every clock edge, chip enable or not. Among standard cells the leaves lead in the partition
    (3.882 mW) and the entry buses (1.607 mW) and port buffer columns (1.236 mW) at the top, and
    the clock tree takes about 1 mW at each level.

Goals
    Each goal is 10% off what can change. The partition's is 46.2 mW (48.994 mW less 10% of its
    27.994 mW), the top's own share 22.6 mW (9.000 mW of adders and 90% of 15.121 mW), and the
    top's total 207.4 mW (four partitions at 46.2 mW and that share). The standard cells have a
    target of their own at 10% below C0's partition and D0's top, at most 6.290 and 5.428 mW. The
    sign-off configurations hold the totals, and the project's power-share check
    (``make GRADE=e0 check-power-shares``) the share and the standard cells.

.. list-table:: E0's changes and what each saved (mW, sign-off at TT)
   :header-rows: 1

   * - Change
     - Level
     - Before
     - After
   * - Clock gate ahead of each queue RAM
     - partition
     - SRAM Liberty 21.005 (R46)
     - 14.098 (R49 to R51)
   * - Clock gate ahead of each queue RAM
     - top
     - SRAM Liberty 9.090 (R47)
     - 6.390 (R57)
   * - Input flit register loaded only with a flit
     - partition
     - registers 2.702, clock network 1.088 (R49)
     - 2.602, 0.987 (R51)
   * - Setup repair's buffers from before the tree removed ahead of global-route repair
     - top
     - 5.97, flow estimate on E0's first top
     - 5.87, flow estimate; sign-off 5.791 mW of standard cells in all (R57), 4.0% below D0's

R51 also differs from R49 in the gate sizes and the layer adjustments (below), so the flit
register's figures are those of the two runs and not of the register alone. The partition's
standard cells read 7.177 mW in R49, 6.856 mW in R51 and 6.852 mW in the release run R56, 2.0%
below C0's, so their target is missed. The top's read 5.791 mW in R57, 4.0% below D0's. The clock tree and fork buffer changes that the flow's estimate favoured did not hold up in
sign-off or at global route, and the remaining ungated registers are the admission loop's 6-bit
pointers and credit counters, which E0 leaves alone. The miss stands in signoff/pending with R52's
figure. The run record "Stepping E0: RAM clock gates, layouts and trials" gives every attempt.

RAM clock gates
    Each queue's RAM clock passes through an ICG enabled by ``write_phase | ~empty``. The chip
    enable is ``write_enable | read_enable``, and the bench's queue checker asserts that
    write_enable rises only in write-phase cycles and read_enable only in read-phase cycles of a
    non-empty queue, so the gate is open in every cycle that the chip enable is. Both terms are
    registers, so the admission decision that forms the chip enable stays off the gate's enable
    path. On the workload run the RAMs are clocked on about 65% of edges (1.37e9 of 2.12e9 a
    second). In scan shift scan_en drives the gate's test enable, so the RAM is clocked while
    test_mode holds its chip enable low, as before. Sign-off leaves glitch power out, and the
    SRAM's saving is the model's figure, not a real memory's.

Gate timing
    The gate stands beside the RAM's clock pin, where the RAM clock buffer stood, and the RAM clock
    keeps its 50 ps advance on the registers' mean arrival at SS. The gate's own clock pin is then
    about 90 ps ahead of the registers (50 ps and its own delay, near 40 ps), so the enable, an OR
    of two registered signals, has the period less about 90 ps, far more than it needs. The
    gate is ICGx5: ICGx2 drove the RAM's 25 fF clock pin at 162.6 ps in R49, and ICGx3 at 83 to
    85 ps in the flow's extraction, over B0's 80 ps clock transition, to which sign-off's
    electrical check holds no clock pin and the project's clock transition check holds every one.
    ICGx5 reads 53 to 55 ps in the flow and at most 55.1 ps at SS in that check, whose worst E0
    pin is a gate's own clock pin at 77.0 ps. The advance still eases hold at the RAM's inputs at FF,
    which are the worst hold paths of both levels, so the RAM clock must land near its goal.

RAM clock taps
    On D0's top the ingress queue's clock landed 20.4 ps late (487.5 ps against 467.1 ps) and
    took that much from its write-data pins' hold at FF, +0.7 ps in R47. No tree net near the pin
    had the goal's arrival less the buffer's fixed 49.4 ps: the nearest leaf gave +18 ps and the
    upper nets -18 ps, and one buffer size left nothing between. E0 tried the cheapest taps with
    three gate sizes, by the arrival measured at the RAM's pin, keeping the first within 8 ps or
    else the closest, and correcting in three rounds: every RAM clock then landed within 8 ps.
    With ICGx5 alone, for the clock transition, the search takes the six cheapest taps. The top's
    three RAM clocks land at +2.0 to +7.7 ps of their goal, the ingress queue's at +2.0 ps. In the
    partition five land within 8 ps and two 13.5 and 13.9 ps early, which costs their write-data
    setup (over 130 ps of slack) and not hold.

Flit register
    The partition's 128-bit input flit register loaded on every clock. It now loads behind a gate
    enabled by the up_valid port, and holds the last flit between flits. Every reader qualifies it
    with flit_valid, which is up_valid registered on the same edge, so no port cycle changes.

Settings
    The partition lowers two of C0's layer adjustments, M2 to 0.2 and M4 to 0.0, so that global
    route clears the west units' mouth onto the channel, where C0 met the same overflow. The top
    takes out the setup repair's buffers from before the tree ahead of the repair at global route,
    which then puts back those that the routed estimate still needs (3,310 removed, about 1,200
    fewer cells in the end), lowers M4's adjustment to 0.05 for a one-track overflow at root queue
    0's south edge, where the RAM's clock gate now stands, and places its spare sites at the mean
    place of all of a unit's registers (``flow/spares-mrt-e0.tcl``), since link 3's narrow registers
    stood 75 um from its farthest data register. The partition keeps C0's spare plan; its reach
    at the north egress valid buffer, 121.9 um against 110 um, stands in signoff/pending after
    three placements (runs/e0_layouts.rst). The layer adjustments and the plan are E0's own
    settings, and the gate search and the buffer removal are switches that default off in the
    shared scripts, whose earlier paths are unchanged, so A0 to D0 must build byte for byte as
    before. The C0 partition and D0 top that ``make signoff-e0`` builds first are compared with
    release 2.3's DEFs for that.

Utilization
    The utilization check holds the partition within 2 points of 56%. Its core less the seven
    RAMs is 7,079.2 um2, so the routed partition must keep at least 3,823 um2 of cells and taps.
    C0's released layout has 3,887.7 um2 (54.92%), and a change that takes cells out for power
    must stay above that floor.

.. list-table:: E0 beside D0 at TT on the workload run and in sign-off; D0's partition is C0's
   :header-rows: 1

   * - Figure
     - Partition, D0 (R46)
     - Partition, E0 (R56)
     - Top, D0 (R47)
     - Top, E0 (R57)
   * - SRAM adders
     - 21.000 mW
     - 21.000 mW
     - 9.000 mW
     - 9.000 mW
   * - SRAM Liberty
     - 21.005 mW
     - 14.099 mW
     - 9.090 mW
     - 6.390 mW
   * - Clock network
     - 1.052 mW
     - 0.988 mW
     - 0.877 mW
     - 0.902 mW
   * - Registers
     - 2.710 mW
     - 2.602 mW
     - 1.426 mW
     - 1.430 mW
   * - Combinational
     - 3.227 mW
     - 3.263 mW
     - 3.727 mW
     - 3.459 mW
   * - Standard cells (target)
     - 6.989 mW
     - 6.852 mW, 2.0% below (6.290 mW)
     - 6.031 mW
     - 5.791 mW, 4.0% below (5.428 mW)
   * - Power (goal); the top's own share
     - 48.994 mW
     - 41.951 mW (46.2 mW)
     - 220.096 mW; 24.121 mW
     - 188.986 mW (207.4 mW); 21.182 mW (22.6 mW)
   * - Cell area
     - 3,840.6 um2
     - 3,838.6 um2
     - 2,834.7 um2
     - 2,656.8 um2
   * - Utilization (partition; top's spine)
     - 54.92%
     - 54.89%
     - 18.13%
     - 16.90%
   * - Setup at SS
     - +105.5 ps
     - +153.0 ps
     - +81.5 ps
     - +90.8 ps
   * - Hold at SS, FF (10 ps)
     - +19.5, +3.4 ps
     - +21.4, +4.1 ps
     - +18.2, +0.7 ps
     - +10.3, +2.4 ps
   * - Flat timing of both levels: setup, hold at SS and FF
     -
     -
     - +74.9, +17.9, +2.1 ps
     - +85.1, +10.5, +2.4 ps
   * - Worst data transition (limit 120 ps)
     - 107.6 ps
     - 110.3 ps
     - 81.8 ps
     - 109.5 ps
   * - Static IR drop (limit 0.5%, 1.5%)
     - 0.17%
     - 0.19%
     - 0.78%
     - 0.83%

D0's partition figures are C0's (R46; utilization from C0's own checks, release 2.1), and D0's
spine and flat timing come from the release 2.3 call. E0's come from the release 2.4 call (R56 to
R59, make signoff-e0 on commit a3d3667), its flat timing and utilization from E0's own checks in
the same call, and the spine's from ``make GRADE=e0 check-spine-figures`` run after it in the same
checkout. The top's hold at SS fell from +18.2 to +10.3 ps, and at FF rose from +0.7 to +2.4
ps.
