Pupuke-MRT interface
====================

Pupuke-MRT takes 64-byte multicast cells from the quadrant's multicast arbiter on one
128-bit link and sends a copy of each cell to every egress port group named in the
cell's destination bitmap, over sixteen 128-bit links to the crossbar. This document
gives what is seen at the ports and registers of the top level ``mrt`` and of the
partition ``mrt_subtree``, fully enough to verify the design from it. The internal
structure is in the plan.

Cell format
-----------

A cell is 64 bytes carried as four 128-bit flits, flit 0 first. Byte ``b`` of the cell
is in flit ``b / 16`` at bits ``[127 - 8 * (b % 16) -: 8]``, so flit 0 bits [127:120]
hold byte 0 and flit 3 bits [7:0] hold byte 63.

.. list-table:: Header and trailer fields
   :header-rows: 1

   * - Field
     - Flit and bits
     - Meaning
   * - Destination bitmap
     - flit 0 [15:0]
     - Bit ``g`` selects egress group ``g``.
   * - Egress group
     - flit 0 [19:16]
     - Written by the tree with the number of the egress group that sends the copy.
       Its arriving value is ignored.
   * - Payload
     - all other bits of flits 0 to 3 above flit 3 [31:0]
     - Carried unchanged.
   * - CRC
     - flit 3 [31:0]
     - CRC-32 of bytes 0 to 59, bit ``i`` of the field equal to bit ``i`` of the CRC value.

The CRC is the IEEE 802.3 CRC-32: reflected polynomial 0xEDB88320, initial value
0xFFFFFFFF, final inversion, bytes taken in order from byte 0, each byte least
significant bit first. It is the value that ``zlib.crc32`` returns for bytes 0 to 59
(the check value for the ASCII string "123456789" is 0xCBF43926).

The tree changes only the egress group field and the CRC field. Each copy leaves with

``crc_out = crc_in ^ crc32(stamped bytes 0..59) ^ crc32(arriving bytes 0..59)``

where ``crc_in`` is the arriving CRC field. A cell that arrives with a correct CRC
therefore leaves with a correct CRC, and a cell that arrives damaged leaves damaged.

Top-level ports
---------------

.. list-table:: mrt ports
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - clk
     - in
     - 1
     -
     - Core clock, 1.06 GHz (0.943 ns).
   * - rst_n
     - in
     - 1
     - async
     - Core reset, active low, at least 16 clk cycles low.
   * - reg_clk
     - in
     - 1
     -
     - Register port clock, 100 MHz, asynchronous to clk.
   * - reg_rst_n
     - in
     - 1
     - async
     - Register port reset, active low, at least 4 reg_clk cycles low.
   * - in_valid
     - in
     - 1
     - clk
     - An ingress flit is on in_data.
   * - in_data
     - in
     - 128
     - clk
     - Ingress flit.
   * - in_credit
     - out
     - 1
     - clk
     - One-cycle pulse that grants one cell of ingress buffer.
   * - eg_valid
     - out
     - 16
     - clk
     - Bit ``g``: a flit for egress group ``g`` is on eg_data.
   * - eg_data
     - out
     - 2048
     - clk
     - Bits [128g+127:128g] carry the flit of egress group ``g``.
   * - eg_credit
     - in
     - 16
     - clk
     - Bit ``g``: one-cycle pulse that grants one flit of crossbar buffer to group ``g``.
   * - csr_req
     - in
     - 1
     - reg_clk
     - Register access request, held until csr_ack.
   * - csr_write
     - in
     - 1
     - reg_clk
     - 1 for a write, 0 for a read. Held with csr_req.
   * - csr_addr
     - in
     - 8
     - reg_clk
     - Register word address. Held with csr_req.
   * - csr_wdata
     - in
     - 32
     - reg_clk
     - Write data. Held with csr_req.
   * - csr_ack
     - out
     - 1
     - reg_clk
     - One-cycle pulse that completes an access.
   * - csr_rdata
     - out
     - 32
     - reg_clk
     - Read data in the csr_ack cycle of a read, zero in every other cycle.
   * - scan_en
     - in
     - 1
     -
     - Scan shift enable. 0 in functional mode. In shift, timed against clk with a 4 ns
       input budget.
   * - test_mode
     - in
     - 1
     -
     - Test mode. 0 in functional mode.
   * - scan_in
     - in
     - 20
     -
     - Scan chain inputs.
   * - scan_out
     - out
     - 20
     -
     - Scan chain outputs.

Scan chains 0 to 15 are the partitions' chains (chain ``4p + k`` is chain ``k`` of
partition ``p``). Chains 16 to 18 hold the top's clk flip-flops and chain 19 its reg_clk
flip-flops. Every scan flip-flop has only an inverting output, so a chain may invert.

Ingress link
------------

A flit is transferred in each cycle in which in_valid is high at a rising edge of clk.
Flits are counted into cells, four to a cell, starting from the first flit after the
core reset ends. The arbiter may leave idle cycles between the flits of a cell.

Credits are counted in cells. The tree grants 32 cells after each core reset. It sends
one in_credit pulse in each cycle in which it owes a credit, INGRESS_EN is set and
test_mode is low. It owes 32 credits when its core reset ends and starts sending them 8
cycles later. It owes one more each time a cell leaves the ingress buffer, whether the
cell is forwarded or dropped for an empty bitmap. The arbiter may start a cell in any
cycle after it has received a credit for it, and must send the cell whole.

The tree counts the credits it has sent and the cells it has received. A cell whose
first flit arrives while no credit is outstanding is dropped whole, all four flits, and
sets ERROR.INGRESS_OVERRUN. The dropped cell returns no credit. Framing is kept, so the
next four flits form the next cell. A credit counts as outstanding from the rising edge
that ends its pulse, so a first flit sampled at that same edge is already covered by it.

A cell whose bitmap is zero is dropped by the tree after it leaves the ingress buffer,
and counted in CELLS_DROPPED.

Egress links
------------

Egress group ``g`` sends a flit in each cycle in which eg_valid[g] is high, with the
flit on eg_data[128g+127:128g]. The four flits of a cell leave in order, one per cycle
while the tree holds credits, except that a copy of a cell whose flits 2 and 3 arrived
late waits between its flits 1 and 2 until they have arrived. Cells leave each group in
the order in which they arrived at the ingress. There is no order between groups.

Credits are counted in flits. The tree's credit count for a group is zero when its core
reset ends, rises by one for each eg_credit pulse and falls by one for each flit sent. A
flit is sent only while the count is above zero. A pulse and a flit in the same cycle
both take effect. The count saturates at 32. A pulse that would raise it above 32 is
lost and sets ERROR.EGRESS_CREDIT_OVERFLOW[g]. The count is kept one cycle inside each
port: a pulse counts in the cycle after it is sampled and a flit in the cycle before it is
presented, and "the same cycle" and the limit of 32 are judged there. The crossbar
therefore grants at most 32 flits per group, with its first grant after a core reset as
stated under Core reset.

eg_data is undefined while eg_valid is low.

Throughput and latency
----------------------

With no backpressure the ingress accepts one cell every 4 cycles at any fan-out, and
each egress group sends one flit per cycle. The latency from the rising edge that
samples the first flit of a cell at in_data to the rising edge that launches the first
flit of a copy onto eg_data with eg_valid high (the crossbar samples it one edge later)
is at most 31 cycles for a cell whose flits arrive in consecutive cycles, when no other
traffic is present and the group holds credits. The RTL takes 21 or 22 cycles.

Backpressure
------------

A group that grants no credits holds back only its own cells at first. Every queue in the
tree holds 32 cells, and a cell waits at a node only while a queue that it needs is full, so
the other groups keep receiving cells until the queues on the blocked group's path are full
up to the node where its path and theirs part. Groups 2k and 2k+1 part at a fourth-level
node, the two pairs of a partition at its third-level node, the two partitions of each half
at a second-level node, and groups 0 to 7 and 8 to 15 at the root.

For example, with every cell sent to all 16 groups and group b granting only its first 32
flits, b receives 8 cells and any other group g receives at least 8 + 32(1 + n) cells
before it stalls. n is 0 when g and b share a fourth-level node, 1 when they share only a
partition, 2 when they share only a second-level node, and 3 otherwise. Once b grants
again, every group receives every cell, in order.

Core reset
----------

rst_n resets the core domain. It is asynchronous at the pin and passes a two-stage
synchronizer. Count as edge 0 the first rising edge of clk that samples rst_n high.
The top's core logic is held in reset through edge 17 and leaves reset at edge 18, and
each partition leaves reset one edge later, at edge 19. The core logic therefore stays
in reset for at least 16 cycles after any rst_n pulse that is sampled low at all.

A core reset alone empties every queue and buffer, drops every cell in flight, clears
every credit count, counter and sticky flag, and sets CTRL to its reset value. While the
core is in reset, in_credit and eg_valid are low, in_valid and eg_credit are ignored,
and no register access is performed. The register port is not reset.

The first in_credit pulse after a core reset is sent in the cycle that begins at edge
26. An in_valid flit sampled at edge 18 or later is received. Since no credit is
outstanding then, a cell that starts before the first in_credit pulse is dropped as an
overrun. eg_credit pulses sampled before edge 19 are ignored, so the crossbar must send
its first grant after a core reset to be sampled at edge 19 or later. The arbiter must be
out of reset to count the first in_credit pulse, sampled at edge 27.

When a core reset begins, in_credit is sampled low from the fourth edge after the first
edge that samples rst_n low, and eg_valid from the fifth.

The arbiter's and crossbar's ends of the links must be reset by the same rst_n, since a
credit link can restart only from both ends at once. The integration notes give this
rule.

Register reset
--------------

reg_rst_n resets the register port alone and passes a two-stage synchronizer in the
reg_clk domain. A register reset alone returns the port to idle, abandons any access in
progress without raising csr_ack, and leaves the core and its traffic untouched. A write
that was in progress may or may not have taken effect. After the register reset ends,
the port takes a new request only once the core has finished any access that it had
started, which takes a few reg_clk cycles.

Register port
-------------

An access is made by raising csr_req with csr_write, csr_addr and csr_wdata, and holding
all four until csr_ack is sampled high. csr_ack is high for exactly one reg_clk cycle
per access. In that cycle csr_rdata holds the read data of a read, and it is zero in
every other cycle. From the cycle after csr_ack the requester may drop csr_req or
present the next access. Outside a core reset, csr_ack is high within 8 reg_clk cycles of
the edge that samples csr_req high, since the access crosses into the core domain and
back.

An access that the register port has taken waits while the core is in reset and is
performed once the reset ends. An access that the core performed before a core reset
began completes after it, with the data read before the reset. Since no register has a
read side effect and the sticky flags are write-one-to-clear, an access performed twice
has the same result as once.

Registers
---------

Addresses are word addresses on csr_addr. An address not in the table reads zero and
ignores writes. Writes to read-only registers and bits are ignored.

.. list-table:: Register map
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x00
     - ID
     - RO
     - 0x4D525401 (A0, B0, C0); 0x4D525403 (C1); 0x4D525404 (D0); 0x4D525405 (E0)
     - Identification word. Bits [7:0] are the stepping's revision code: 0x01 on A0, B0
       and C0, 0x03 on C1, 0x04 on D0, 0x05 on E0.
   * - 0x01
     - CTRL
     - RW
     - 0x00000001
     - Bit 0 INGRESS_EN: when clear, in_credit pulses are withheld and the owed credits
       are kept. Other bits read zero.
   * - 0x02
     - ERROR
     - W1C
     - 0x00000000
     - Bit 0 INGRESS_OVERRUN. Bit 1 EMPTY_BITMAP (revision code 0x03 or more; reads zero
       on A0, B0 and C0).
       Bit ``16 + g`` EGRESS_CREDIT_OVERFLOW for group ``g``. Other bits read zero.
   * - 0x03
     - CELLS_ACCEPTED
     - RO
     - 0
     - Cells received at the ingress with a credit, counted at the cell's first flit.
       Wraps at 2^32.
   * - 0x04
     - CELLS_DROPPED
     - RO
     - 0
     - Cells dropped for an empty bitmap, counted when the root reads the cell's first
       word, which can be before its last flit has arrived; its in_credit returns only
       after the whole cell. Wraps at 2^32.
   * - 0x10 + g
     - CELLS_SENT[g]
     - RO
     - 0
     - Cells whose last flit was sent on egress group ``g``. Wraps at 2^32.
   * - 0x20 + g
     - CRC_ERRORS[g]
     - RO
     - 0
     - Cells that arrived at egress group ``g`` with a CRC field that does not match
       bytes 0 to 59, counted when the cell's last flit enters the leaf's egress buffer,
       which can be before any of its flits is sent. Wraps at 2^32.

Counters and flags take in a port event within 3 clk cycles of the edge that samples or
presents it (ERROR.EGRESS_CREDIT_OVERFLOW is the latest, three edges after its pulse), and
a read returns the value at the cycle in which the core performs it.

ERROR.EMPTY_BITMAP is a sticky flag set by every cell that the tree drops for
an empty bitmap, the same event that CELLS_DROPPED counts: the flag sets at the edge at
which the counter counts the cell. A write with bit 1 set clears it; a flag set in the cycle of that
write stays set. A core reset alone clears it, as every sticky flag; a register reset
alone leaves it. The flag exists where the revision code in ID is 0x03 or more (C1, D0 and
E0), and software must test for that range, not for one code, before it relies on the flag. A
test for exactly 0x03 misses the flag on D0 and E0.

Concurrent events
-----------------

.. list-table:: Outcomes where requests meet
   :header-rows: 1

   * - Events in one cycle
     - Outcome
   * - Sticky flag set and a write of 1 to that bit
     - The flag stays set. No error is lost.
   * - Cell dropped for an empty bitmap and a write of 1 to ERROR bit 1 (C1, D0, E0)
     - EMPTY_BITMAP stays set, and CELLS_DROPPED counts the cell.
   * - Core reset with EMPTY_BITMAP set (C1, D0, E0)
     - The flag is clear when the reset ends. A read of ERROR that the core performed
       before the reset began completes with the flag as read.
   * - Register reset with EMPTY_BITMAP set (C1, D0, E0)
     - The flag stays set.
   * - Counter increment and a write to the counter
     - The write is ignored and the counter counts.
   * - eg_credit pulse and a flit sent on the same group
     - Both take effect, and the count is unchanged.
   * - Credit returned and credit taken on one internal branch or at the ingress
     - Both take effect.
   * - INGRESS_EN cleared in the middle of a cell
     - The cell, which holds its credit, is received whole. Only later in_credit pulses
       are withheld.
   * - Core reset during a register access
     - A performed access completes with its data. An access not yet performed waits
       for the end of the reset and is then performed.
   * - Register reset during a register access
     - The access is abandoned without csr_ack.
   * - eg_credit in the first cycle after reset
     - Counted, as stated under Core reset.
   * - Cells for one egress group from successive ingress cells
     - Sent in ingress order.
   * - Copies of one cell on several groups
     - Sent independently. The order between groups is free.

Test mode
---------

When test_mode is high, every SRAM's chip enable is held low and in_credit and eg_valid
are held low; eg_credit pulses are counted while test_mode is high. test_mode may change
only while the core is in reset, or while no cell is in the tree and the arbiter holds all
32 ingress credits. A change at any other time can lose cells and credits until the next
core reset. scan_en selects the scan path of every scan flip-flop and enables every
clock gate. Both are 0 in functional mode. Scan shift runs both clocks at 100 MHz.

Partition ports
---------------

The partition ``mrt_subtree`` serves egress groups ``4p`` to ``4p + 3``, where ``p`` is
its part_index. Its links behave as the top's, with the differences below.

.. list-table:: mrt_subtree ports
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - clk
     - in
     - 1
     - Core clock.
   * - rst_n
     - in
     - 1
     - Synchronous reset, active low, driven by a top flip-flop.
   * - part_index
     - in
     - 2
     - Partition number ``p``, tied at the top.
   * - up_valid, up_data
     - in
     - 1, 128
     - Cell link from the second-level node, as the ingress link.
   * - up_credit
     - out
     - 1
     - Entry queue credit, one cell a pulse, 32 granted after reset.
   * - eg_valid, eg_data
     - out
     - 4, 512
     - Egress groups ``4p`` to ``4p + 3`` as leaf 0 to 3.
   * - eg_credit
     - in
     - 4
     - Egress flit credits for leaves 0 to 3.
   * - stat_sent
     - out
     - 4
     - One-cycle pulse per cell whose last flit a leaf sent.
   * - stat_crc_error
     - out
     - 4
     - One-cycle pulse per cell that arrived at a leaf with a bad CRC.
   * - stat_credit_error
     - out
     - 4
     - One-cycle pulse per lost eg_credit pulse.
   * - scan_en, test_mode
     - in
     - 1, 1
     - As at the top.
   * - scan_in, scan_out
     - in, out
     - 4, 4
     - Scan chains.

All partition outputs come from flip-flops, eg_valid through an AND with test_mode. The
partition leaves reset one cycle after the top and starts its credit grant 8 cycles
after that. Since rst_n is synchronous, the partition leaves reset at the first rising
edge of clk that samples rst_n high (edge 19 under Core reset), and its first up_credit
pulse is sent in the cycle that begins 8 edges later (edge 27). Every partition input but
rst_n is registered at the partition edge. rst_n drives the partition's reset tree
directly and has its own budget.
