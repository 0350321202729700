Partition global route
======================

The partition's global route ended with an overflow of 10 tracks (run L9), and the route
gate let up to 10 through. We looked for the cause in the congestion report, the route
segments and the placement, with the aim of zero overflow and the gate at 0. Placement
changes alone brought it to 2 tracks. Narrower and fewer M5 straps, with the vertical
layers' adjustments lowered, brought it to 0 (run L12), and the gate is now at 0 at both
levels.

Cause
-----

Every overflowing edge is a vertical one in the channel between the two RAM columns, and
most of them lie in the gcell row at y = 98.0 to 98.6 um, beside the bottom corner of the
entry queue's pin face. Counting the route segments across a horizontal line through the
channel shows it full from wall to wall: 12 tracks of M3 and 10 of M5 in every plain
gcell column, which is all that the layer adjustments leave. M5 over the east RAM column
stays almost empty (6 tracks at y = 98.7 um). Three data flows meet at the corner:

* the write bus of the third-level node, one net per bit to both third-level queues, so
  each of its 256 nets runs from y = 20 to 179 um along the west face;
* the entry queue's read data, whose pins start at y = 98.45 um, down to the node's
  registers just below the corner;
* the entry queue's write data, which climbs from the ingress registers in the west gap.
  M3 ends at the RAM's bottom edge, so these wires must step into the full channel there.

The other edges lie in gcell columns under an M5 strap. The M2 to M5 via stack at every
rail blocks M3 under the strap as well, which leaves 8 or 9 vertical tracks there against
22 in a plain column. The first such column past the west halo (x = 37.0 um) also holds
the densest cells in the channel, because cells pile up at the halo edge next to the RAM
pins. It overflowed in nine of the twelve routes that we compared.

The incremental global route after repair did nothing. It was opened after the repairs
had made their edits, so it found no changed nets. The full route that follows gives the
same result with or without it.

Fix, first part: placement
--------------------------

* A soft blockage band of 1 um now lies beyond the pin halo of all seven queues. The west
  column's faces also carry a queue's writes together with the reads of the node behind it,
  and on that side the band covers the crowded strap column.
* Global placement now reads the same layer adjustments as global route, so that it
  judges congestion against the capacity that the router will have.
* The empty incremental global route after repair was removed.

Two further ideas were tried and dropped. Routing the queue write buses on M5 and M6 only
halved the channel edges at capacity (6.2% to 3.1% of them), and with no adjustment on M5
and M6 it gave an overflow of 0. But detailed routing of those guides began with 194,704
violations on nearly every net and stopped, so the idea cannot be used as it stands.
Dropping the assignment at detailed route, or keeping the old adjustments, made no
difference. With M5 and M6 unadjusted alone the overflow rose to 23. A partial blockage
(50% density) in place of the soft band failed the placement check.

Congestion report, before (run L9, first two of ten entries)::

    violation type: Horizontal congestion
        comment: capacity:17 usage:18 congestion:1
        bbox = (54.1500, 152.1900) - (54.7200, 152.7600) on Layer -
    violation type: Vertical congestion
        comment: capacity:8 usage:9 congestion:1
        bbox = (41.0400, 40.4700) - (41.6100, 41.0400) on Layer -

After (both entries)::

    violation type: Vertical congestion
        comment: capacity:8 usage:9 congestion:1
        bbox = (37.0500, 98.0400) - (37.6200, 98.6100) on Layer -
    violation type: Vertical congestion
        comment: capacity:11 usage:12 congestion:1
        bbox = (38.7600, 98.0400) - (39.3300, 98.6100) on Layer -

Results of the first part
-------------------------

Runs at 4 threads from the same netlist. Flow timing is the flow's own, at SS.

.. list-table::
   :header-rows: 1

   * - Run
     - Global-route overflow
     - WNS at global route (ps)
     - WNS after finish (ps)
     - Hold
     - Router DRC
     - Cells
   * - Before (L9)
     - 10
     - +130.1
     - +153.0
     - met
     - 0
     - 23,775
   * - After
     - 2
     - +134.2
     - +157.2
     - met
     - 0
     - 23,795

The figures after global route come from a copy of the flow with the gate at 2, since
the gate at 0 stops it. That copy routed with no violation and no antenna fault. No GDS
was made with the gate at 0, and sign-off was not run on this layout.

The overflow of this router moves by a few tracks with small changes. Three other seeds
of the router's random draw gave 1 to 3 tracks on the old layout. The band alone gave 4,
the placement adjustments alone 4, and both together 2. Figures under about 5 tracks
therefore do not rank ideas on their own, and the share of channel edges at capacity was
the steadier measure.

Fix, second part: the strap columns and the adjustments
-------------------------------------------------------

Both remaining edges lay in the strap column at x = 39.2 um, beside the entry queue's
bottom corner, with a capacity of 11 or 12 tracks against 22 in a plain column. The via
stacks from every rail up to the 0.216 um M5 straps took the rest. The partition's static
drop was 0.16% (run S3) against its 0.5% share, so the grid had room to give. Three runs
from the same netlist at 8 threads:

.. list-table::
   :header-rows: 1

   * - Run
     - M5 straps
     - M3, M5 adjustment
     - Overflow
     - Where
   * - G1
     - 0.12 um every 2.16 um
     - 0.2, 0.1
     - 9
     - channel edges at 22 of 22, and strap columns at 14 to 18
   * - G2
     - 0.216 um every 2.16 um
     - 0.1, 0.05
     - 2
     - strap column at x = 39.2 um, capacity 12
   * - G3 (L12)
     - 0.12 um every 3.24 um
     - 0.1, 0.05
     - 0
     -

Narrow straps alone left the plain channel edges full at the old adjustments (G1), and
the lower adjustments alone left the strap columns (G2). Together, with a third fewer strap
columns, nothing overflows. Detailed routing of L12 ends with no violation, so the lower
adjustments hold back enough for it. L12 has 23,394 cells at 55.6% utilization and a flow
WNS of +153.5 ps. Its sign-off (run S6) measured a static drop of 0.32% on VDD and 0.25%
on VSS, against 0.16% and 0.14% on the old grid and the partition's share of 0.5%, with
setup at +157.4 ps and hold at +14.2 ps.

The top's M5 straps are 0.12 um every 5.4 um, so its strap columns cost it little. Its
global route ended at 0 tracks on run L11, and its gate is at 0 as well.
