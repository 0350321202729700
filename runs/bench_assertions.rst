Node and queue assertions in the bench
======================================

The seven invariants that were taken out of the node and queue RTL are checked again, from
the testbench side. Two checker modules in tb/ hold them, and tb/mrt_assertions.sv binds one
to every instance of ``mrt_node`` and ``mrt_queue``. The RTL is unchanged.

.. list-table::
   :header-rows: 1

   * - Bound to
     - Assertion
     - Message
   * - mrt_node, each branch
     - ``!credit_taken || credit_count != 0``
     - node: credit taken on branch N with a count of zero
   * - mrt_node, each branch
     - ``!branch_credit || credit_count != CREDIT_CAPACITY``
     - node: credit returned on branch N with a full count
   * - mrt_node
     - ``!input_read || write_phase``
     - node: input read outside a write phase
   * - mrt_node
     - ``!head_load || !write_phase``
     - node: head loaded in a write phase
   * - mrt_queue
     - ``!write_enable || write_phase``
     - queue: write outside a write phase
   * - mrt_queue
     - ``!read_enable || (!write_phase && !empty)``
     - queue: read in a write phase or from an empty queue
   * - mrt_queue
     - ``!write_enable || empty || write_pointer != read_pointer``
     - queue: write into a full queue

Enabling
--------

Each assertion is disabled while ``mrt_tb.assertions_enabled`` is clear or its module's own
``reset`` is not 0. The bench sets the flag at the first edge that samples ``rst_n`` high,
which is 18 edges before the top and 19 before the partitions leave reset, so a random start
is never judged and a core reset in mid-traffic keeps them quiet until that module leaves it.
We first set the flag after the bench's start-up wait, but that wait ends 60 ns in, four
cycles after the partitions leave reset. A node that read its empty input queue in those
cycles went unjudged, so the flag moved to the bench's reset tracking.

Where they run
--------------

We first bound the checkers from ``mrt_tb.sv`` and listed them in the bench of both design
files. Sign-off's bench and gate-level simulation passed, but its design check refuses a
bench that reaches inside the design::

    FAIL  design       13 of 14 items passed, 11 s
            fail bench/inside: 2 places where the bench reaches inside the design: tb/mrt_tb.sv:57 bind mrt_node, tb/mrt_tb.sv:58 bind mrt_queue
    PASS  bench        14 of 14 items passed, 96 s

The binds therefore stay out of sign-off's bench. ``make check-assertions`` runs every bench
run of both design files (the same ten plusargs at both levels) in the simulator, on the RTL,
with the checkers and tb/mrt_assertions.sv added. The flag stays in the bench.

In that first form, gate-level simulation showed how the bind meets a netlist. Sign-off
builds the bench with the level's flattened netlist ahead of all RTL files, so the top's
netlist carries no ``mrt_node``, while the partitions stay RTL and keep their checkers (and
the reverse in the partition's runs). No assertion fired from the three random starts or from
all ones::

    mrt_subtree  PASS  gatesim      20 of 20 items passed, 463 s
    mrt          PASS  gatesim      20 of 20 items passed, 411 s

Faults
------

Each patch in tests/cases/fault_*.patch is a deliberate fault. ``make check-faults`` applies
it to a copy of rtl/ and runs ``+test=short_reset +seed=8`` with the assertions. It passes
when the run fails with the assertion that the patch names. The same run passes on the RTL
as it stands.

.. list-table::
   :header-rows: 1

   * - Patch
     - Fault
     - Named assertion
     - Also fired
   * - node_admits_without_credit
     - admission ignores branch 1's credit
     - credit taken on branch 1 with a count of zero (1)
     - write into a full queue (1)
   * - queue_extra_credit
     - a queue owes 33 credits after reset
     - credit returned on branch 1 with a full count (326)
     - branch 0 (313), write into a full queue (2)
   * - node_reads_in_any_phase
     - input read without the phase
     - input read outside a write phase (42)
     - queue read (42), head loaded (39), full queue (2)
   * - node_loads_head_late
     - head loaded two cycles after the read
     - head loaded in a write phase (89)
     -
   * - node_writes_in_any_phase
     - branch write without the phase
     - write outside a write phase (7)
     - write into a full queue (2)
   * - node_reads_empty_queue
     - input read without the empty flag
     - read in a write phase or from an empty queue (59)
     - both credit assertions on both branches
   * - queue_empty_late
     - empty flag set one read late
     - write into a full queue (83)
     -

An input read outside the node's phase is a read in its queue's write phase, so those two
assertions always fire together.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Binds in sign-off's bench
     - Binds in the assertion runs
   * - design, mrt and mrt_subtree
     - FAIL (bench/inside)
     - PASS, 14 of 14
   * - bench, mrt
     - PASS, 14 of 14
     - PASS, 14 of 14
   * - bench, mrt_subtree
     - PASS, 13 of 13
     - PASS, 13 of 13
   * - gatesim, both levels
     - PASS, 20 of 20
     - not run
   * - check-assertions, 10 runs
     -
     - PASS
   * - check-faults, 7 patches
     -
     - PASS

Not checked
-----------

Gate-level simulation was not run again once the binds left sign-off's bench, which then
differs from the passing form only by them. Coverage and mutants were not run. The lock
check had no lock to compare with in the working copy. The netlists came from a build that
was being remade at the time.

A fault that drops the phase from the partition's entry-queue write tripped nothing, because
that write is already held to the write phase. It served as the bad input for
``check-faults``, which then failed with "exit 0 without 'queue: write outside a write
phase'", and a patch with no named assertion failed as well.
