First mutation run
==================

``signoff run signoff/mrt.toml --only mutants,coverage`` on the bench as first written
passed both checks (coverage 3 of 3, mutants 2 of 2) but left four survivors::

    survivor 0 (all): rtl/mrt_leaf.sv:199: '!send' stuck at 1 in 'eg_credit && !send'
    survivor 2 (all): rtl/mrt_queue.sv:81: the value after 'read_second_word <= 1'b0;' inverted
    survivor 16 (all): rtl/mrt.sv:113: '!test_mode' stuck at 1 in 'grant_enable & ingress_enable & !test_mode'
    survivor 92 (control): rtl/mrt_leaf.sv:216: bit 1 of a constant inverted in 'if (reset) begin'

Each got a better test, and the design was left alone.

* The errors run sweeps a credit pulse across the first flit of a cell on every group at a
  full count of 32, and checks that the overflow flag is set exactly when the pulse is lost.
* The core reset run raises test_mode while ingress credits are owed and checks that the
  arbiter ends with 32, and gives every group two flit credits after a reset to check that
  a half-sent cell is not counted in CELLS_SENT.
* The multicast run blocks each partition in turn and checks that every partition holds
  the same number of cells when the ingress stalls, and that all of them leave intact.

The second run caught 29 of 30 mutants over all modules and 20 of 20 in control logic. The
one survivor, the inverted next value of ``read_second_word``, differs from the design
only in cycles in which the queue does not read, so no test can see it. That was checked
by comparing both at every read in all ten runs.

The new tests also found that an in_credit pulse launched in the cycle in which test_mode
rises is lost. The interface now states this, since test_mode is meant to change only in
reset or with no traffic.
