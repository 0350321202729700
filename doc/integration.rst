Integration notes
=================

These notes are for the chip integration team that places four ``mrt`` trees, one per
ingress quadrant, between the quadrant arbiters and the crossbar.

Resets
------

rst_n must also reset the multicast arbiter's end of the ingress link and the crossbar's
ends of the sixteen egress links. A credit link can restart only from both ends at once,
because each end's credit count is meaningful only against the other's. After its own
reset each receiver grants its whole capacity and each sender's count starts at zero.
Hold rst_n low for at least 16 clk cycles, with clk running. Counting edges as under Core
reset in the interface (edge 0 is the first rising edge of clk that samples rst_n high),
eg_credit pulses sampled before edge 19 are ignored, so the crossbar must send its first
grant after a core reset to be sampled at edge 19 or later. The arbiter must be out of
reset to count the first in_credit pulse, sampled at edge 27. A crossbar whose reset is
stretched as the tree's and which then waits 8 cycles before its first grant meets this.

reg_rst_n may be asserted alone at any time. It returns the register port to idle and
leaves traffic untouched.

Links
-----

The arbiter may send a cell only against a credit received earlier, and must send it
whole. A cell started without a credit is dropped and flagged. The crossbar must count
its input buffer per egress group in flits and grant at most 32 flits per group.

Clocks
------

clk is 1.06 GHz and reg_clk 100 MHz, with no phase relation between them. Both must run
during reset, since the design has no asynchronous reset inside. In scan shift both run
at 100 MHz with test_mode high and scan_en high while the chains shift. The shift
constraints time scan_en against clk with a 4 ns input budget, setup and hold, into every
scan flip-flop and clock gate, the reg_clk flip-flops of chain 19 among them.

Pins
----

The ingress link, credits, register port, clocks, resets and scan pins are on the north
edge of ``mrt``, on M5. Egress groups 0 to 7 are on the west edge and 8 to 15 on the east
edge, numbered north to south, on M6, each group's 130 pins (data, valid, credit) in one
run. Every port has a buffer in the top. The egress ports' buffers (BUFx6f) stand in a
1.296 um column of rows along the west and east die edges, each within a row of its pin,
so the chip sees the top's own buffer at every port. Port budgets count from the mean
clock arrival at the design's registers, not from the clk pin. The die is
251.424 x 394.848 um on A0 to C1 and 235.872 x 394.848 um on D0 and E0, and the top routes
signals on M1 to M7.

Power
-----

VDD and VSS are one domain at 0.7 V (0.63 V at SS). The top's mesh is 1.6 um straps on
M8 and M9 at a 21.6 um pitch, and the supply pins are the 12 M9 straps of each net. The
chip's bumps must feed them along their length. The static drop budget is 1.5% for the
top, fed at its M9 straps, and 0.5% inside each partition. At the typical corner the
workload run draws about 220 mW on A0 to D0, of which each partition takes about 49 mW. E0 draws
less (below). Each SRAM
counts with the power of its model's Liberty and, on top of that, the 3 mW that the
specification sets for it and sign-off adds.

Hand-off views
--------------

``make handoff`` builds the views of A0 and B0 for each level under build/handoff/REV/LEVEL
from the routed databases. The views are written by the router, one corner per session.
``make signoff`` builds them too. Release 1.2's were built in its clean run
(runs/release_1_2.rst), and equal release 1.1's in layout.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Notes
   * - Database and GDS
     - LEVEL.odb, LEVEL.gds
     - The GDS holds the kit's cells and, at the top, the partitions' GDS; the SRAM cells
       are empty, since the kit has no layout for them
   * - Abstract
     - LEVEL.lef
     - Pins and obstructions of the routed level; the partition's abstract is the same in
       A0 and B0
   * - Timing models
     - LEVEL_SS.lib, LEVEL_TT.lib, LEVEL_FF.lib
     - Written from the functional constraints without port drivers
   * - Netlist
     - LEVEL.v
     - Gate level, with the partitions as instances at the top
   * - Parasitics
     - LEVEL_SS.spef, LEVEL_TT.spef, LEVEL_FF.spef
     - The kit has one set of extraction rules, so the three corners carry the same
       parasitics
   * - Constraints
     - LEVEL.func.sdc, LEVEL.shift.sdc
     - Each mode as the timer reads it, with B0's 10 ps hold uncertainty and 120 ps data
       transition in the B0 set

The speed grade 1250 has one revision. ``make GRADE=1250 handoff`` writes the same views
of each level from the grade's routed databases under build/1250/handoff/1250/LEVEL, with
the grade's constraints (0.800 ns, 10 ps of hold uncertainty, 120 ps of data transition).
``make signoff-1250`` builds them too. Release 2.0's were built by that call on a clean
checkout of commit 4a09707, the call of sign-off runs R28 to R31 (runs/release_2_0.rst). The grade's partition has the same pins and outline as the
1.06 GHz partition, but its own netlist, layout and timing models: a top of one grade must
be built with the partition views of the same grade.

Stepping C0 is a drop-in replacement for the released block. At both levels its ports,
pin shapes, pin order and outline are A0's, as are its macro places and supply grid, and at
the top the power-only layers M8 and M9. It carries spare cells for a later metal-only fix,
and meets B0's 10 ps of hold uncertainty and 120 ps of data transition without an ECO.
``make GRADE=c0 handoff`` writes the same views of each level from C0's routed databases
under build/c0/handoff/c0/LEVEL, with C0's constraints, and ``make signoff-c0`` builds them
too. Release 2.1's were built by that call on a clean checkout of commit 6c94f44, the call of
sign-off runs R35 to R38 (runs/release_2_1.rst). C0's partition has its own layout and timing
models, so a C0 top must be built with C0's partition views.

Every spare's name begins with ``spare_``, followed by its site, its kind and a number
(``spare_registers_ff0``); the plan's section "Stepping C0" lists the sites and kinds. A
spare gate has its inputs on its site's tie cell (``spare_SITE_tie``) and its output open. A
spare flip-flop is on its domain's clock tree and in a scan chain. A metal-only change on C0
is judged with the frozen table of signoff/mrt-c0-trial.toml and ``make GRADE=c0
check-trial``, as the trial change in runs/c0_trial.rst was.

Stepping C1 drops in for C0 and for A0. It is C0's top with 33 spares wired in metal and
C0's partition unchanged, so its ports, pins, outline, cells, fill and clock tree are C0's.
Software sees one difference in the registers: ID reads 0x4D525403 (revision code 0x03,
against 0x01 on A0, B0 and C0), and ERROR bit 1 is EMPTY_BITMAP, a sticky flag set by each
cell dropped for an empty bitmap and cleared by a write of one (doc/interface.rst). Software
should read ID before it relies on the flag, and test for a revision code of 0x03 or more.
``make handoff-c1`` writes the top's views from C1's routed database under
build/handoff/C1/mrt, with C0's constraints and the C0 partition's timing models, which C1
uses as they are. ``make signoff-c1`` builds them too;
release 2.2's were built by that call on a clean checkout of commit 6368c1a, the call of
sign-off runs R42 to R44 (runs/release_2_2.rst).

Stepping D0 is not a drop-in for C0 or C1. Its function is C1's, synthesized into a new top
over C0's partition, and its die is 15.552 um narrower: 235.872 x 394.848 um (93,134 um2,
against 251.424 x 394.848 um). The pins keep their names, layers, widths, order and y places,
but two groups move in x:

.. list-table:: Pins that move on D0
   :header-rows: 1

   * - Pins
     - C0 and C1
     - D0
   * - North pins (all 251), centred on the spine
     - centre at x 125.712 um
     - centre at x 117.936 um, 7.776 um further west
   * - Egress groups 8 to 15, east edge
     - x 251.424 um
     - x 235.872 um
   * - Egress groups 0 to 7, west edge
     - x 0
     - x 0, unchanged

``make GRADE=d0 handoff`` writes the top's views from D0's routed database under
build/d0/handoff/D0/mrt, with C0's constraints and the C0 partition's timing models; D0's
abstract is build/d0/handoff/D0/mrt/mrt.lef. ``make signoff-d0`` builds them too, and release
2.3's were built by that call on a clean checkout of commit 88c741c, the call of sign-off runs
R46 to R48 (runs/release_2_3.rst). ID reads 0x4D525404 on D0 (revision code 0x04), and
EMPTY_BITMAP exists where the revision code is 0x03 or more. Software that tests for a
revision code of exactly 0x03 misses the flag on D0, and must test for 0x03 or more.

Stepping E0 drops in for D0. Its function is D0's, and its top has D0's ports, pins, pin order,
outline and M8 and M9 grid. The partition is a new layout with C0's abstract, the same ports,
pins, pin order and outline, so it stands where C0's partition stands. ID reads 0x4D525405
(revision code 0x05), and EMPTY_BITMAP exists as on D0. The power and the views are new. A clock
gate ahead of every queue RAM stops its clock in cycles in which the RAM can do nothing, and the
partition's input flit register loads only with a flit. At the typical corner the
workload run draws 188.99 mW at the top, of which each partition takes 41.95 mW (R57 and
R56). The SRAM part of that saving is the model's figure, since its Liberty charges every clock
edge, and a real memory's datasheet must give its own. E0's partition has its own layout and
timing models, so an E0 top must be built with E0's partition views. ``make GRADE=e0 handoff``
writes the views of both levels from E0's routed databases under build/e0/handoff/E0/LEVEL, with
C0's constraints, and ``make signoff-e0`` builds them too. Release 2.4's were built by that call
on a clean checkout of commit a3d3667, the call of sign-off runs R56 to R59 (run record "Release
2.4").

The SRAM (fakeram7_64x256) has a typical timing view only and no layout. Every figure on a
path that starts or ends at an SRAM is an estimate, and the flow and sign-off give such paths
10% of derate in place of 5%. The model's Liberty does carry power: 1.345 pJ of internal power
on each clock edge, charged whether or not the chip enable is asserted, 0.013 pJ on each edge
of its other inputs, and 128.9 uW of leakage. Sign-off adds the specification's 3 mW for each
SRAM instance to that, so power and IR drop are estimates too. The leaf also relies on the
SRAM holding its read data across write cycles, as the project's model does. A real memory's
datasheet must confirm its timing and that behaviour, and give its power, before tape-out.
