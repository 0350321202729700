Stepping C1: the metal-only change and its proof
================================================

C1 adds ERROR bit 1 (EMPTY_BITMAP) and the revision code 0x03 to the routed C0 top by
reconnecting spares (plan, section "Stepping C1"). Each layout below is one run of
``eco/c1.tcl`` on C0's routed top (C9), edit stage then route stage, at 8 threads. The
edit stage takes about 8 s and the route stage 7 s. Figures are the stage's own timing at
SS and FF with C0's constraints.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Spares
     - Changed nets
     - Worst slew on them
     - Result
   * - M1
     - first netlist change, global route only
     - 27
     - 48
     - 173.2 ps at the read-back's NAND2 (the flag's QN, 47 um from an SDFHx1), 120.8 ps on
       the core reset's complement (106 um)
     - slew over 120 ps; stopped before detailed routing
   * - M2
     - BUFx2 behind the flag's QN, the core reset's complement behind the core reset
       site's BUFx12f, address bit 1 made by XOR and tie high at the register port and
       buffered, the ERROR strobe behind a BUFx2
     - 32
     - 54
     - 90.2 ps (global route), 88.5 ps routed
     - routed with 0 DRC and 0 antenna faults; no cell moved. The project's port buffer
       check and sign-off's electrical check (run R40) failed: csr_wdata[1] met the
       multiplexer's AO22 with no buffer
   * - M3
     - BUFx12f as csr_wdata[1]'s port buffer
     - 33
     - 55
     - 99.7 ps at the port buffer's input (the port's driving cell into BUFx12f)
     - passes; the port net's slew is the highest of the change
   * - M4
     - the port buffer is the BUFx2 and address bit 1 takes the BUFx12f
     - 33
     - 55
     - 86.7 ps at the port buffer
     - released layout of C1

On M4 the changed nets hold 575 um of routed wire, setup is +96.8 ps at SS and hold +2.9 ps
at FF for the whole top (C0's own paths), and the new paths have at least 16.6 ps of hold at
FF (write data bit 1's multiplexer, register clock) and 120.7 ps of setup at SS (the read
multiplexer into bit 1).

::

    c1: netlist change: 549952 cells, fill included, as in C0
    FIGURE c1_edit spares_used 33 nets_changed 55
    c1: routing: 549952 cells, fill included, as in C0
    FIGURE c1 changed_net_wire_um 574.5
    FIGURE c1 hold_wns_SS_ps 19.9 hold_tns_SS_ps 0.0 setup_wns_SS_ps 96.8
    FIGURE c1 hold_wns_FF_ps 2.9 hold_tns_FF_ps 0.0 setup_wns_FF_ps 287.2
    FIGURE c1 data_slew_worst_ps 86.7 at spare_register_port_buf0/A nets_over_120_ps 0

Equivalence
-----------

The first proofs ran as one job, the patched RTL against the change's netlist of M2, as for
the other netlists. None decided.

.. list-table::
   :header-rows: 1

   * - Run
     - Job
     - Result
   * - E1
     - hints from the patched RTL's synthesis
     - inconclusive in 35 s; the ladder left one point undecided, the next state of bit 1 of
       the read data register, and found no partner for write data bit 1
   * - E2
     - hints from A0's synthesis, whose structure C1's netlist keeps
     - the same
   * - E3
     - E1 with the core and register resets named and held 24 cycles
     - no answer in 25 minutes; stopped
   * - E4
     - no hints; clock gates as enables; crossings best effort; mode settled (four jobs)
     - inconclusive, no relation between the registers found
   * - E5
     - E1 with the hints' register map pointing the flag and write data bit 1 at their
       spare flip-flops
     - the read data point is decided; the ladder leaves write data bit 1's next state
       undecided, with and without clock gates taken as enables
   * - E6
     - two jobs: the patched RTL against a bridge netlist (C1's, with write data bit 1's
       flip-flop on the RTL's gated clock loading the port), with E5's map; then the
       bridge against C1's netlist
     - equivalent in 3 s and 2 s; the same on the routed netlist of M4

The cause is write data bit 1: the RTL keeps it behind the register port's clock gate, C1
behind a multiplexer on the ungated clock. The ladder proves gated registers only against
gated registers, and without the ladder the whole top does not resolve. In a small design of
one gated flip-flop and its multiplexed stand-in the tool proved the pair in either form, so
the two steps of E6 split the problem where each part is proved. E6 fails as it should on a
copy of C1's netlist whose read term skips the read clear (review row 37):

::

    rtl: found different
    bridge: proved equal

What went unchecked here: the bridge step is a proof between two netlists that differ in one
flip-flop's clock and data pins. It says nothing about the clock gate's timing, which
sign-off's crossing and timing checks cover.
