Surviving mutants of release 1.1
================================

The release runs of 1.1 left five mutants alive in the partition's draw (R12) and one in the
top's draw (R14). The top's bench now catches two of them. Two more only move the partition's
credit grant, which the top's ports see at most as a later first cell after a core reset, and a
bench at the partition's own ports now catches both. Formal runs show that the last two change
no output of their module.

We read each mutant from sign-off's mutated netlist, since two of them are not what their
one-line text suggests. Mutant 8 leaves the reset value of head_valid alone and inverts the
value that head_valid takes in a cycle without a head load. Mutant 2 inverts the whole next
value of read_second_word, reset included. The partition's draw mutates the module
``mrt_subtree``, so in the top's bench each of its mutants sits in all four partitions.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Draw
     - What it changes
     - Outcome
   * - 17
     - partition, all
     - u_leaf2.sent_flit_number is not reset
     - caught, test=core_reset,seed=3
   * - 97
     - partition, control
     - leaf queue 0 grants 16 of its 32 cell credits after reset
     - caught, test=multicast,seed=2
   * - 8
     - partition, all
     - u_level4_node1.head_valid toggles while the head is idle
     - proved to change no output of the node (formal)
   * - 2
     - top, all
     - u_subtree2.u_entry_queue.read_second_word is inverted in every other cycle
     - proved to change no output of the queue (formal)
   * - 90
     - partition, control
     - the partition's grant starts 2 cycles early
     - changes no port of the top (written argument), caught by the partition bench,
       seed=3,part_index=1
   * - 23
     - partition, all
     - the partition's grant starts 8 cycles late
     - first cells after a core reset leave up to 4 cycles later at the top (written argument and
       measurement), caught by the partition bench, seed=3,part_index=1

Mutants the bench now catches
-----------------------------

Mutant 17 keeps the leaf's count of flits sent through a core reset, so a cell after the
reset pulses stat_sent at the wrong flit. The core reset run already stopped one broadcast
cell after two flits, which shows the fault only when the count kept is 2 or 3. The run now
resets the core again two flits into that cell and stops the next cell after two flits as
well, so one of the two cells is counted early whatever count the leaf kept. Sign-off's run of
the mutant, from all flip-flops at one::

    ERROR: cycle 20395: register CELLS_SENT[2] reads 0x00000001, expected 0x00000000
    ERROR: cycle 20989: register CELLS_SENT[10] reads 0x00000001, expected 0x00000000

Mutant 97 clears bit 1 of the owed count before each decrement, so the count goes 32, 31, 28,
27, 24 and so on, and leaf queue 0 grants only 16 cells after reset. It never returns too
many credits, so the queue does not overfill. Its sibling group stalls early instead. The
multicast run blocked one random group, which fell on no leaf position 0 in the two listed
seeds, and its partition comparison cannot see a fault that all four partitions share. It now
blocks one group at each leaf position, each in a partition of its own::

    ERROR: cycle 9928: group 5 stalled after 26 cells, before the queues for blocked group 4 were full (40)

Both were first applied by hand in a scratch copy of rtl/, with a plusarg that switches on one
mutant at sign-off's instances, and failed with the same lines in Verilator from all ones.
All ten runs passed on that copy with no mutant and on the RTL as it stands.

Mutants proved to change no output
----------------------------------

Under mutant 8, an idle head_valid toggles every cycle, but in every write-phase cycle it
equals the original's, and the node reads, admits, writes and drops only in write-phase
cycles. This holds because the partition's phase flip-flop is 1 in reset and toggles after
(rtl/mrt_subtree.sv:70). Under mutant 2, read_second_word equals the original's in every
read-phase cycle and is inverted in every write-phase cycle, and the queue reads only in
read-phase cycles, since the level-3 node runs on the opposite phase. Its cell credit is
therefore unchanged.

``make check-mutant-proofs`` runs both as miters in sby (abc pdr), from reset, with the
partition's phase flip-flop and every other input free. The node's four outputs, drop
included, are proved equal in 57 s. The queue's credit and empty flag are proved equal in 9 s
with the macro as a black box, and a select shows that read_second_word reaches neither the
read data nor the macro's pins. Each has a bad input that must fail, and does::

    mutant_node_proof] DONE (PASS, rc=0)
    mutant_node_wrong_phase] summary:   failed assertion ... mutant_node_miter.sv:83.5-83.34 step 5
    mutant_queue_proof] DONE (PASS, rc=0)
    mutant_queue_read_in_any_phase] summary:   failed assertion ... mutant_queue_miter.sv:84.5-84.38 step 195

Line 83 of the node's miter compares drop, and line 84 of the queue's compares the credit.

Mutants that move the partition's grant
---------------------------------------

This part is a written argument, not a formal run. Edges are counted as in the interface
specification, section Core reset. grant_count is read only while grant_enable is low
(rtl/mrt_subtree.sv:82 to 84), so both mutants change only the edge at which grant_enable
rises. Mutant 90 counts 0, 3, 6, 5, 4, 7 and mutant 23 takes 15 counts to reach 7. grant_enable
goes only to the seven queues, where it gates credit_send (rtl/mrt_queue.sv:88), so every queue
sends the same credits, earlier or later.

.. list-table:: First cycles after a core reset
   :header-rows: 1

   * - Event
     - Original
     - Mutant 90
     - Mutant 23
   * - Partition's grant_enable rises at edge
     - 26
     - 24
     - 34
   * - Level-2 node holds a credit for the partition from cycle
     - 30
     - 28
     - 38
   * - Level-3 and level-4 nodes hold credits from cycle
     - 29
     - 27
     - 37

A node reads its count only through credit_available in its admission (rtl/mrt_node.sv:97).
No cell can be at a node before these cycles. The first in_credit pulse is in cycle 26, the
earliest first flit that the ingress accepts is sampled at edge 27, and from edge 27 or 28
the first word reaches the ingress queue at edge 30, because that queue writes only in every
other cycle. The first cell after a reset then has its head at the level-2 node in cycle 35,
at the level-3 node in cycle 41 and at the level-4 node in cycle 44 (read by a scratch
probe in the core reset run).

Under mutant 90 every count is at least the original's, and the original's is already above
zero when the first head arrives. It stays above zero, since the queue returns one credit a
cycle until its owed count first reaches zero and the node takes at most one every four
cycles. From then on both queues return one credit per cell read in the same cycle. Every
admission is the same, so no port of the top changes. A scratch run that folds every output
in every cycle into one digest gave the original's digest for mutants 90, 8 and 2 in all ten
runs, and another for mutant 23 in nine of them.

Under mutant 23 a head that reaches the level-2 node before cycle 38 waits, for two
write-phase cycles at most. The partition's own nodes get their credits before any head can
reach them. The new first-cell check in the core reset run measures it::

    first cell after the reset, bitmap 0xffff, first flit at edge 28: latency 25 cycles

The original gives 21 cycles, and the bound of the interface specification, section
Throughput and latency, is 31. The section Partition ports does pin the partition's grant at
8 cycles after its reset, so both mutants break it at up_credit. That port lies inside the
top, and the partition's sign-off bench is the top's bench, which may not reach inside the
design. Only a bench at the partition's own ports can see it, and the partition bench below
is that bench.

The partition bench
-------------------

``tb/mrt_subtree_tb.sv`` drives mrt_subtree alone, as the interface specification describes its
ports. Sign-off runs it as an extra bench of both partition configurations, with three seeds on
partitions 0, 3 and 1. Each run resets the partition three times for 16 to 49 cycles, once in
mid-traffic, and drives noise on up_valid and eg_credit while rst_n is low. Edges are counted
from the first rising edge that samples rst_n high. After each reset the bench checks that
up_credit stays low up to edge 7 and is high in every cycle from edge 8 to edge 39, and that it
never sends more pulses than the 32 granted and one for each cell sent.

About 30 cells go through in each run, with random bitmaps that name at least one of the
partition's groups, idle cycles between flits, and crossbars that grant 32 flits and return one
for each flit received. The first cell after the last reset starts at the edge that ends the
first up_credit pulse, and one crossbar grants from edge 0. Every copy is compared with the
model's egress copy on its own leaf and in order, the egress group field and the CRC each on
their own. After each drain the bench checks one up_credit pulse for each cell and the
stat_sent and stat_crc_error counts. A run takes under 600 cycles.

The interface specification, section Partition ports, now also names the edge of the first
up_credit pulse, which the earlier text gave only through the top's edges 18 and 26. The RTL
already sent it there.

Both mutants were first applied by hand to a scratch copy of rtl/ and run in the simulator with
the three seeds. Every run failed on its first reset and passed on the RTL as it stands. The
runs with seed 1 on partition 0 fail first with::

    mutant 90: ERROR: cycle 31: up_credit pulse at edge 6 after reset, before the grant, which starts at edge 8
    mutant 23: ERROR: cycle 33: up_credit low at edge 8 after reset, the 32-cell grant runs from edge 8 to 39

Sign-off's runs of the two mutants, from all flip-flops at one, fail with the same lines at
cycles 38 and 40 of seed 3 on partition 1. The grant of mutant 90 also ends 2 cycles early, so
up_credit is low at edges 38 and 39 as well.

Each other check of the bench was seen to fail once on a change of its own in the scratch copy.
Every change below failed all three seeds.

.. list-table::
   :header-rows: 1

   * - Change
     - First line, seed 1 on partition 0
   * - every queue owes 33 credits after reset
     - up_credit pulse 33 after reset with 0 cells sent, more than the 32 granted and one per
       cell read
   * - a queue returns no credit for a cell read
     - 32 up_credit pulses after reset for 8 cells, expected the 32 granted and one per cell read
   * - leaf 1 stamps the group of leaf 0
     - leaf 1 cell 0: egress group field 0, expected 1
   * - the leaf keeps the arriving CRC field
     - leaf 1 cell 0: CRC 0xfea63a66, expected 0xd17e7b06
   * - stat_sent pulses on every second flit
     - leaf 0: 12 stat_sent pulses for 6 cells
   * - up_valid is sampled during reset
     - leaf 0 cell 0: CRC 0x9ab53e2b, expected 0x3bef826a
   * - leaf queue 1 is written from the other level-4 node
     - leaf 1 cell 1: CRC 0xdbb8119a, expected 0x79557807

Figures
-------

The runs bench_sub and bench_top are ``signoff run CONFIG -j 3 --only
lock,design,bench,coverage,mutants`` on the files of commit 19084e1, which holds the new tests
of the top's bench. Run partition_bench of commit b06125f is the same command with ``-j 4`` on
the partition's configuration, which now holds the partition bench. The draws are the same as
in R12 and R14.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Mutants, all
     - Mutants, control
     - Bench
     - Bench simulation (s)
     - Lines, branches
   * - R12, commit 742b195
     - mrt_subtree
     - 90% (27 of 30)
     - 90% (18 of 20)
     - 13 of 13
     - 8.3
     - 99.0%, 100%
   * - bench_sub, commit 19084e1
     - mrt_subtree
     - 93.3% (28 of 30)
     - 95% (19 of 20)
     - 13 of 13
     - 10.7
     - 99.0%, 100%
   * - partition_bench, commit b06125f
     - mrt_subtree
     - 96.7% (29 of 30)
     - 100% (20 of 20)
     - 13 of 13
     - 10.0
     - 100%, 100%
   * - R14, commit 742b195
     - mrt
     - 96.7% (29 of 30)
     - 100% (20 of 20)
     - 14 of 14
     - 9.4
     - 99.4%, 100%
   * - bench_top, commit 19084e1
     - mrt
     - 96.7% (29 of 30)
     - 100% (20 of 20)
     - 14 of 14
     - 9.2
     - 99.4%, 100%

The ten runs take 287,367 clk cycles against 284,717 before, 0.9% more (1,771 in the core
reset run and 879 in the two multicast runs). The simulation seconds moved more than that,
both ways, because layout runs were using the machine at the same time. No run was added,
so both design files keep their ten plusargs. ``make check-assertions`` passed all ten runs
and ``make check-faults`` all seven patches.

In run partition_bench only mutant 8 survives, which is proved above to change no output of its
node. Sign-off's bench check runs only the design's own bench, so its items and seconds are those
of the top's ten runs. The partition bench ran in the coverage and mutant checks, in 0.004 to
0.015 s a run. Lines reach 100% because idle cycles between flits on the partition's link reach
the held second flit (rtl/mrt_subtree.sv:138), which the top's link timing never does. At a
release only the design's own bench counts, and for it alone sign-off gives 93.3% and 95% of
mutants and 99.0% of lines.

Not checked
-----------

Gate-level simulation and every other sign-off check were not run on the new tests of the top's
bench or on the partition bench, and the B0 configuration of the partition was validated but not
run. Of the partition bench's checks, only the changes listed above were tried against it. The
proofs of mutants 8 and 2 cover the module with its partition's phase, and that the phase
comes from that flip-flop is read from the RTL, not proved. The argument for mutants 90 and 23
was not run formally. A first form of the queue's proof, with the macro's memory in both
copies, proved the empty flag but had decided neither the credit nor the read data after 12
minutes, and was stopped. The interface specification gives no cell capacity per group, so the
multicast run's stall bounds (40, 72 and more) rest on the plan's 32-cell queues. A mutant of
the top's draw sits in one instance, and the blocked-group phase covers four of the sixteen
groups per run.
