Speed grade 1250: the release layouts at 0.800 ns, and the first grade layouts
==============================================================================

Before any change for the grade, the release 1.2 layouts (L18, L19) were timed as they
stand with the grade's constraints (0.800 ns, 10 ps of hold uncertainty), the partition
alone, the top with the partition's SS and FF views, and the whole hierarchy flat with
every partition's netlist and parasitics. ``scripts/path_classes.tcl`` lists every endpoint
within 400 ps (setup at SS) or 60 ps (hold at FF), and ``scripts/path_classes.py`` sorts
them into the plan's classes by endpoint name. Endpoints that touch a queue RAM rest on its
typical-only model, so their figures are estimates.

Release layouts at 0.800 ns
---------------------------

.. list-table:: Worst setup slack at SS by class (ps), and endpoints below 0
   :header-rows: 1

   * - Class
     - Partition alone
     - Top alone
     - Flat
   * - Statistics counters (32-bit increments in the register block)
     -
     - -56.6 (40)
     - -56.6 (40)
   * - Scan ports in func mode
     - +89.6
     - +2.0
     - -12.3 (2)
   * - Register port crossing
     -
     - +10.6
     - +10.6
   * - Egress column
     - +32.4
     - +51.8
     - +45.7
   * - Node admission, credit loop and SRAM controls
     - +70.4
     - +37.5
     - +25.1
   * - Reset
     - +102.0
     - +78.2
     - +78.2
   * - Second-level buses and credit return
     - +202.8
     - +102.4
     - +102.4
   * - SRAM write data
     - +225.0
     - +112.7
     - +112.7

Hold at FF with 10 ps of uncertainty is +1.4 ps in the partition alone (its up-link input
registers), +4.2 ps at the top alone (the ingress queue's write data) and +3.6 ps flat. No
endpoint misses hold, since A0 repaired to 5 ps plus margins of 4 ps and 1 ps.

The top sets the work, as the plan expected, but not on the class it named first. The
worst paths at the top are the 32-bit increments of the statistics counters: the
synthesized adder of ``mrt_counter`` is a chain of 27 OR gates from bit 0's carry to bit
31 (512 ps of logic at SS), which fit 0.943 ns with some 5 ps to spare and which synthesis
at 0.943 ns had traded for area. The node admission loop has +25 ps flat and every SRAM
input more than +110 ps. The scan outputs miss in flat timing by 12 ps because the grade's
port budget is the top's 40% of 0.800 ns (320 ps) against 380 ps at 1.06 GHz.

Fixes, in the order of cost
---------------------------

Synthesis at the grade's period
    The grade synthesizes the same RTL against its own constraints. At 0.800 ns synthesis
    builds the counters' carries as a tree, and its estimate meets the period at both
    levels (14 ps short only on the partition's egress outputs, which layout closed). The
    top's counters then read +63.7 ps at SS. Synthesis gave the top 388 cells more than at
    1.06 GHz (10,714) and the partition 8 fewer (15,967).

Placement and repair of the partition (G1 to G3)
    With the grade's 120 ps transition the first partition layout (G1) came to 58.8%
    utilization against 55.1% at 1.06 GHz. The timing-driven placer had kept 540 um2 of its
    own repair buffers (330 um2 at 1.06 GHz). With those repairs left virtual (G2), placement
    ended at 52.8%, but setup repair behind the tree then added some 3,500 buffers to mend
    9 ps on three egress outputs and took it to 59.2%, although sizing alone had reached
    +2.9 ps. With setup repair limited to sizing and logic rebuilding, and stopped at zero
    (G3), the partition ends at 55.8% with +56.8 ps in the flow. Both options are the
    grade's own settings (``flow/mrt_subtree-1250.tcl``).

Top (G4 on G3)
    The top needed no setting beyond its repair margins: the new netlist and the
    partition's grade views met timing on the first layout.

SRAM clocks
    Each queue RAM's clock advance was chosen from its own slack on G3 and G4 (below). Every
    RAM's inputs keep more than 130 ps of setup with the 1.06 GHz design's 50 ps advance,
    and its hold at FF is already met, so taking any advance off would only add hold
    buffers at the pin faces, and more advance would take setup from the inputs for read
    data that already has 300 ps to spare. Every RAM keeps 50 ps.

.. list-table:: Queue RAM slack on G3 and G4 (ps; estimates on the typical-only model)
   :header-rows: 1

   * - RAM
     - Clock arrival at SS
     - Input setup at SS
     - Input hold at FF
     - Read data at SS
   * - u_entry_queue
     - 228.7
     - +207.8
     - +6.4
     - +391.2
   * - u_level3_queue0, 1
     - 233.8, 220.3
     - +279.6, +276.2
     - +40.0, +38.6
     - +363.5, +351.6
   * - u_leaf_queue0 to 3
     - 225.8 to 233.6
     - +131.8 to +304.6
     - +12.3 to +17.9
     - +464.0 to +484.3
   * - u_ingress_queue (top)
     - 395.6
     - +145.1
     - +14.3
     - +302.0
   * - u_root_queue0, 1 (top)
     - 415.6, 415.4
     - +247.5, +245.1
     - +24.7, +23.4
     - +447.4, +467.6

The registers' mean clock arrival at SS is 276.4 ps in the partition and 481.5 ps at the
top, so each RAM clock lies 43 to 57 ps (partition) and 48 to 86 ps (top) ahead of it.

Grade layouts
-------------

.. list-table:: Worst slack by class on G3 and G4 (ps)
   :header-rows: 1

   * - Class
     - Partition setup
     - Top setup
     - Flat setup
     - Flat hold at FF
   * - Scan ports in func mode
     - +64.7
     - +43.9
     - +39.7
     - +44.0
   * - Statistics counters
     -
     - +63.7
     - +63.7
     - +1.5
   * - Egress column
     - +53.1
     - +75.7
     - +65.9
     - +4.6
   * - Node admission, credit loop and SRAM controls
     - +83.5
     - +97.4
     - +103.7
     - +6.3
   * - Register port crossing
     -
     - +114.9
     - +114.9
     - +2.4
   * - SRAM write data
     - +262.7
     - +145.1
     - +145.1
     - +6.4
   * - Second-level buses and credit return
     - +191.9
     - +221.4
     - +221.4
     - +8.9

``make GRADE=1250 checks-grade`` passed on G3 and G4: scan shift through all 4 and 20
chains, the four-state reset on RTL and netlist at both levels, SLVT 2.30% and 7.64%,
utilization 55.80%, channels 4.13 um, hold buffers 0.64% and 0.98% of cell area, flat
timing in func and shift at SS and FF (setup +39.7 ps, hold +1.5 ps, no data transition
over 120 ps), port buffers, and the grade's bars with their bad case failing on the period.
