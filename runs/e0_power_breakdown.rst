Stepping E0: where the power of C0's partition and D0's top goes
=================================================================

Stepping E0 is meant to take power out of both levels, so its first record splits the power of
the released levels it starts from: the C0 partition in R46 (48.994 mW) and the D0 top in R47
(220.096 mW, of which 195.975 mW are its four partitions as R47 counts them). Both figures are
sign-off's own, at TT on the workload run (test=workload, seed=1, mode func). We read them from
sign-off's per-instance power of each run, its own clock and register groups, the run's pin
activity and the routed netlist, so that every share below adds up to report.json's figures. These
figures replace the plan's estimates for E0, which put each partition at 21.0 mW of SRAM adder,
about 20.9 mW of SRAM Liberty power and about 7.1 mW of standard cells, and the top's own share at
9.0, 8.9 and 6.2 mW.

What was run
------------

In the build folder of the release 2.3 call, which holds R46 and R47::

  python3 scripts/power_breakdown.py breakdown build/signoff/mrt_subtree-c0
  python3 scripts/power_breakdown.py breakdown build/signoff/mrt-d0
  python3 scripts/power_breakdown.py shares --partition build/signoff/mrt_subtree-c0 \
      --top build/signoff/mrt-d0 --reference-partition build/signoff/mrt_subtree-c0 \
      --reference-top build/signoff/mrt-d0

The breakdown takes the routed netlist from the run's level (``build/c0/mrt_subtree/pnr/8_finish.v``
and ``build/d0/mrt/pnr/8_finish.v``) and the 3 mW SRAM adder from each level's limits file
(``power.macro_mw``). Both breakdowns agreed with report.json on power, macro power, the three
groups and the three kinds to 0.01 mW, and exited 0::

  PASS mrt_subtree-c0 power_mw: 48.994 mW from the tables agrees with report.json's 48.994 mW
  PASS mrt_subtree-c0 macro_power_mw: 42.005 mW from the tables agrees with report.json's 42.005 mW
  PASS mrt-d0 power_mw: 220.096 mW from the tables agrees with report.json's 220.096 mW
  PASS mrt-d0 macro_power_mw: 214.065 mW from the tables agrees with report.json's 214.065 mW

R47's macro power holds its three SRAMs (Liberty and adder) and four partitions at R46's
48.994 mW each, which the script checks against R46's own report.

The levels
----------

.. list-table:: Power at TT on the workload run (mW)
   :header-rows: 1

   * - Share
     - Partition C0 (R46)
     - Plan, partition
     - Top D0 own share (R47)
     - Plan, top
   * - SRAM adders
     - 21.000
     - 21.0
     - 9.000
     - 9.0
   * - SRAM Liberty
     - 21.005
     - about 20.9
     - 9.090
     - 8.9
   * - Standard cells
     - 6.989
     - about 7.1
     - 6.031
     - 6.2
   * - Total
     - 48.994
     -
     - 24.121
     -

The adders are the specification's 3 mW on each of the partition's seven SRAMs and the top's
three. They cannot change, so the rest of this record ranks everything else.

SRAMs
-----

.. list-table:: SRAM power by part (mW)
   :header-rows: 1

   * - Part
     - Partition C0, 7 SRAMs (R46)
     - Top D0, 3 SRAMs (R47)
   * - Clock pin
     - 19.968
     - 8.558
   * - ce_in and we_in
     - 0.032
     - 0.016
   * - Read-data switching
     - 0.103
     - 0.129
   * - Leakage
     - 0.902
     - 0.387
   * - Liberty total
     - 21.005
     - 9.090
   * - Adders
     - 21.000
     - 9.000

Each SRAM's clock pin takes 2.853 mW in both runs. The SRAM's Liberty charges 1.345 pJ on each
clk transition, with no when condition on the chip enable, so every clock edge is charged
whether or not ce_in is set. A change that stops the SRAM's clock will therefore save what this
model reads for the edges removed, and the SRAM part of any saving is the model's figure, not one
measured on a real memory. The split by pin comes from the Liberty's internal energy times the
run's toggle rate on each pin, which reproduces sign-off's internal power of every SRAM.

Note that sign-off's SRAM internal power holds the clock pin, ce_in and we_in alone. The Liberty
also gives the addr_in and wd_in buses an internal energy, which at the run's toggle rates comes to
2.250 mW in the partition and 1.159 mW at the top, and none of it is in sign-off's figures.

Standard cells by group and kind
--------------------------------

The groups are sign-off's own (clock network, registers, and the rest as combinational).

.. list-table:: Standard cells by group and kind (mW)
   :header-rows: 1

   * - Group
     - Level
     - Cells
     - Internal
     - Switching
     - Leakage
     - Total
   * - Clock network
     - C0 (R46)
     - 491
     - 0.356
     - 0.694
     - 0.002
     - 1.052
   * - Registers
     - C0 (R46)
     - 6,251
     - 2.433
     - 0.260
     - 0.018
     - 2.710
   * - Combinational
     - C0 (R46)
     - 14,092
     - 0.954
     - 2.250
     - 0.023
     - 3.227
   * - All
     - C0 (R46)
     - 20,834
     - 3.743
     - 3.203
     - 0.043
     - 6.989
   * - Clock network
     - D0 (R47)
     - 332
     - 0.351
     - 0.525
     - 0.001
     - 0.877
   * - Registers
     - D0 (R47)
     - 3,103
     - 1.303
     - 0.115
     - 0.009
     - 1.426
   * - Combinational
     - D0 (R47)
     - 16,761
     - 1.497
     - 2.198
     - 0.033
     - 3.727
   * - All
     - D0 (R47)
     - 20,196
     - 3.151
     - 2.837
     - 0.043
     - 6.031

Standard cells by unit
----------------------

A cell whose name carries a unit (``u_leaf2.``, ``g_link[1].``, a register of the level's own
module, or a port buffer of the top's columns) belongs to that unit. The synthesis leaves most
combinational cells with bare names, and the flow adds buffers with none, so every other cell
takes the unit that its output nets reach in the routed netlist, or failing that the unit of its
driver. Flow cells of sign-off's clock group go to a clock tree of their own, spares stand on
their own line, and the queue controllers include the write-data forks in front of their SRAMs.

.. list-table:: Partition C0 by unit (R46)
   :header-rows: 1

   * - Unit
     - Cells
     - Clock
     - Registers
     - Combinational
     - Total (mW)
     - Share
   * - Entry queue, less its SRAM
     - 690
     - 0.000
     - 0.031
     - 0.135
     - 0.166
     - 2.4%
   * - Nodes (level 3 and level 4)
     - 1,246
     - 0.003
     - 0.396
     - 0.032
     - 0.432
     - 6.2%
   * - Queue controllers, less their SRAMs
     - 2,963
     - 0.000
     - 0.183
     - 0.830
     - 1.013
     - 14.5%
   * - Leaves, with CRC engines and egress buffers
     - 14,162
     - 0.036
     - 1.766
     - 2.081
     - 3.882
     - 55.5%
   * - Up link and subtree logic
     - 1,074
     - 0.002
     - 0.314
     - 0.149
     - 0.464
     - 6.6%
   * - Clock tree
     - 446
     - 1.011
     - 0.000
     - 0.000
     - 1.011
     - 14.5%
   * - Spare cells
     - 253
     - 0.000
     - 0.021
     - 0.000
     - 0.021
     - 0.3%
   * - Unassigned
     - 0
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.0%

.. list-table:: Top D0 by unit (R47)
   :header-rows: 1

   * - Unit
     - Cells
     - Clock
     - Registers
     - Combinational
     - Total (mW)
     - Share
   * - Ingress path, with the ingress queue less its SRAM
     - 2,440
     - 0.003
     - 0.273
     - 0.666
     - 0.942
     - 15.6%
   * - Root and second-level nodes
     - 1,832
     - 0.004
     - 0.429
     - 0.165
     - 0.597
     - 9.9%
   * - Root queues, less their SRAMs
     - 2,179
     - 0.000
     - 0.061
     - 0.446
     - 0.507
     - 8.4%
   * - Register block (register port and core, registers, counters, reset)
     - 6,287
     - 0.022
     - 0.200
     - 0.052
     - 0.275
     - 4.6%
   * - Entry buses (links out to the partitions)
     - 4,563
     - 0.005
     - 0.443
     - 1.158
     - 1.607
     - 26.6%
   * - Port buffer columns
     - 2,080
     - 0.000
     - 0.000
     - 1.236
     - 1.236
     - 20.5%
   * - Clock tree
     - 286
     - 0.843
     - 0.000
     - 0.000
     - 0.843
     - 14.0%
   * - Spare cells
     - 364
     - 0.000
     - 0.020
     - 0.001
     - 0.021
     - 0.3%
   * - Unassigned
     - 165
     - 0.000
     - 0.000
     - 0.002
     - 0.002
     - 0.0%
   * - u_subtree0 to u_subtree3
     - 4 partitions
     -
     -
     -
     - 48.994 each
     -

.. list-table:: How the cells were assigned
   :header-rows: 1

   * - Rule
     - C0 (R46)
     - D0 (R47)
   * - By name
     - 6,281 cells, 2.730 mW
     - 5,213 cells, 2.677 mW
   * - By the unit that the output nets reach
     - 12,777 cells, 2.790 mW
     - 12,254 cells, 1.903 mW
   * - By the unit of the driver
     - 1,077 cells, 0.436 mW
     - 1,914 cells, 0.584 mW
   * - Clock tree
     - 446 cells, 1.011 mW
     - 286 cells, 0.843 mW
   * - Spare cells
     - 253 cells, 0.021 mW
     - 364 cells, 0.021 mW
   * - Unassigned
     - 0 cells
     - 165 cells, 0.002 mW
   * - Reaching more than one unit (given to the one with most pins)
     - 117 cells, 0.011 mW
     - 63 cells, 0.006 mW

D0's unassigned cells reach only partitions, ports, spare cells and one another. They are the
buffers between the top's scan ports and the partitions' scan pins, the tie cells on the
partitions' part_index pins, and one chain of buffers between two spare flip-flops on a scan chain.

Shares that can change
----------------------

Everything but the 3 mW adders can change. For the top, this is its own share, since each
partition is ranked in its own run.

.. list-table:: Partition C0 (R46), 27.994 mW that can change
   :header-rows: 1

   * - Rank
     - Share
     - mW
     - Of all
   * - 1
     - SRAM clock pins
     - 19.968
     - 71.3%
   * - 2
     - Leaves
     - 3.882
     - 13.9%
   * - 3
     - Queue controllers
     - 1.013
     - 3.6%
   * - 4
     - Clock tree
     - 1.011
     - 3.6%
   * - 5
     - SRAM leakage
     - 0.902
     - 3.2%
   * - 6
     - Up link and subtree logic
     - 0.464
     - 1.7%
   * - 7
     - Nodes
     - 0.432
     - 1.5%
   * - 8
     - Entry queue
     - 0.166
     - 0.6%
   * - 9
     - SRAM read-data switching
     - 0.103
     - 0.4%
   * - 10
     - SRAM ce_in, we_in
     - 0.032
     - 0.1%
   * - 11
     - Spare cells
     - 0.021
     - 0.1%

.. list-table:: Top D0's own share (R47), 15.121 mW that can change
   :header-rows: 1

   * - Rank
     - Share
     - mW
     - Of all
   * - 1
     - SRAM clock pins
     - 8.558
     - 56.6%
   * - 2
     - Entry buses
     - 1.607
     - 10.6%
   * - 3
     - Port buffer columns
     - 1.236
     - 8.2%
   * - 4
     - Ingress path
     - 0.942
     - 6.2%
   * - 5
     - Clock tree
     - 0.843
     - 5.6%
   * - 6
     - Root and second-level nodes
     - 0.597
     - 3.9%
   * - 7
     - Root queues
     - 0.507
     - 3.4%
   * - 8
     - SRAM leakage
     - 0.387
     - 2.6%
   * - 9
     - Register block
     - 0.275
     - 1.8%
   * - 10
     - SRAM read-data switching
     - 0.129
     - 0.9%
   * - 11
     - Spare cells
     - 0.021
     - 0.1%
   * - 12
     - SRAM ce_in, we_in
     - 0.016
     - 0.1%
   * - 13
     - Unassigned
     - 0.002
     - 0.0%

The SRAM clock pins are the largest share at both levels, and they are charged by the model
alone. Among standard cells, the leaves lead in the partition, and the entry buses and port
buffer columns at the top.

E0's targets read against C0 and D0
------------------------------------

The shares check holds E0 to a top's own share of at most 22.6 mW and to standard-cell power at
least 10% below C0's partition and D0's top. With C0 and D0 given as both E0 and reference it must
fail on every rule, and it did (exit 1)::

  FAIL top's own share: mrt-d0 24.121 mW (220.096 less its partitions' 195.975), at most 22.6 mW
  FAIL partition standard-cell power: mrt_subtree-c0 6.989 mW, 0.0% below mrt_subtree-c0's 6.989 mW (at least 10%, so at most 6.290 mW)
  FAIL top's own standard-cell power: mrt-d0 6.031 mW, 0.0% below mrt-d0's 6.031 mW (at least 10%, so at most 5.428 mW)

``tests/cases/plant_power_report.py`` writes six copies of R46 and R47. The first, with both
levels' cells 15% lower and the top's SRAM internal power 10% lower (``targets_met``), passed every
rule at a top's own share of 22.359 mW. The other five failed as planted: a top's own share of
23.216 mW with both levels' cells 15% lower (``own_share``), a partition whose cells are only 5%
lower (``cell_saving``), an instances.tsv cut short in mid-line (``truncated``), a clock group
figure 0.05 mW off the tables (``group_mismatch``) and a figure removed from report.json
(``missing_figure``).

What went unchecked
-------------------

* Glitch power is left out. Sign-off's activity comes from a run without cell delays.
* The SRAM's power is only what its Liberty and the 3 mW adder state, and its views are typical
  only, so every SRAM figure here is an estimate. The buses' internal energy in the Liberty is not
  in sign-off's figures at all.
* Units are given by a rule, not by the synthesis. A cell that reaches two units goes to the one
  with most pins, which decided 117 cells (0.011 mW) in the partition and 63 (0.006 mW) at the top.
* Only TT on the workload run was split. The other corners and bench runs were not.
