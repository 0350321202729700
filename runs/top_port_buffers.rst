Buffering the top's egress ports
================================

The top's first sign-off run (on run L5) failed one electrical item::

    FAIL  electrical   12 of 13 items passed, 398 s
            fail port_buffers: 2080 ports meet logic with no buffer or pad between: eg_credit[0], ...

Every egress port was wired straight from a partition pin to the die edge, 0.864 um away.
Run L6 widened the west and east margins to 4.32 um and buffered every port. The
partitions' 3 um row halo left no rows in the margins, so the placer put the egress
buffers in the spine, 90 um and more from both ends of their nets::

    u_subtree0/eg_data[378] (mrt_subtree)   53.7 fF  407.1 ps
    output4187/Y (BUFx3_ASAP7_75t_SL)       59.6 fF  300.6 ps
    eg_data[378] (out)                      slew 792.9 ps, slack -326.1

and global route overflowed by 57,201 tracks. Run L7 widened the margins to 8.64 um. Their
rows then had no supply, because the grid keeps M6 clear beside the partitions' egress
pins and the margins' M5 straps have no other way up. One M6 strap now runs in the 4.1 um
gap between the north and south partitions and joins the margins' M5 straps to the spine.
Run L7 routed with no overflow at WNS +28.2 ps, with 2,080 port buffers in the margins.

Sign-off of run L7 then failed static IR drop, only in the margins::

    FAIL  ir           0 of 2 items passed, 844 s
            fail drop/VDD: 22.387 % (at most 1.5), 157 mV at output3983 (266.706, 2.43)
            fail drop/VSS: 21.905 % (at most 1.5), 153 mV at output3118 (266.706, 389.88)

The worst drop in the spine was 0.72% and in the partitions 0.73% (read from the run's
VDD.voltage.csv). The margins' egress buffers switch every cycle into 10 fF port loads,
and their current reached the grid only through 195 um of 0.12 um M5 from the gap.

Each egress pin of a partition already has the partition's own port buffer behind it,
0.864 um from the die edge, so a second buffer in the top adds area and a supply problem
and no drive. Run L8 (commit 371c2f2) went back to wiring the egress ports straight to the
partitions' pins. The electrical item stays open as a tool row in signoff/pending: the
check reads a partition as a macro and cannot see its port buffers. ``make
check-port-buffers`` stands in and finds every switching top port buffered, 232 in the
top and 2,080 by the partitions.

Port buffer columns (runs L11 and S5)
-------------------------------------

Sign-off holds the top's own ports to a buffer in the top, since chip integration times
and assembles the block by the top's views, so the partitions' buffers do not count. The
L7 attempt failed on two faults, not on the idea: the partitions' 3 um row halo left the
margins without rows, and 195 um of 0.12 um M5 fed the margins from one end. Run L11
(commit db525c4) gives each die edge a 1.296 um column of rows, taken from the spine
(64.8 to 63.936 um), so the die stays at 251.424 x 394.848 um. The rows are made by the
floorplan after the taps, with a tap at the die edge, and stop 0.108 um short of the
partition. The floorplan places each of the 2,080 BUFx6f port buffers in the free row
nearest its partition pin, in leaf order, and fixes the buffer and its nets. No buffer
lies more than 0.347 um from its pin (1_floorplan.rpt).

The column's supply is a grid of its own. An M5 pair runs the full height over the rails,
M6 straps cross the column at the heights of the partition's own M6 supply pins, in the
gaps between egress pin runs, and an M7 pair meets every M6 strap and every M8 strap
that crosses the column. The first route of it failed with 5,760 shorts, because the
column rows ran up to the partition edge, where the partition's M1 and M2 obstructions
begin; the rows now stop 0.108 um short. The joins of the column grid also kept 34 of the
core's M5 stubs under the partitions, which reached 9 nm past the die edge (34 router
violations); the power grid stage removes them.

Sign-off of L11 (run S5, partial: the SDC was edited while it ran, see below)::

    PASS  electrical   13 of 13 items passed, 533 s
    PASS  ir           2 of 2 items passed, 1674 s
    PASS  drc          3 of 3 items passed, 2232 s
    PASS  goals        4 of 4 items passed, 0 s

The static drop in the columns, read from S5's ir/VDD.voltage.csv and VSS.voltage.csv
over the cells with x below 1.296 um or above 250.128 um:

.. list-table::
   :header-rows: 1

   * - Rail
     - Worst in the columns
     - Worst in the die
     - L7 (margins)
   * - VDD
     - 0.332% (port_buffer_eg_data_121)
     - 0.731%
     - 22.4%
   * - VSS
     - 0.185% (port_buffer_eg_data_701)
     - 0.942%
     - 21.9%

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - S4 (L10, no top buffers)
     - S5 (L11, columns)
   * - electrical:port_buffers
     - fail, 2,080 ports
     - pass
   * - Setup slack, SS
     - +40.8 ps
     - +39.3 ps
   * - Hold slack, FF
     - +13.1 ps
     - +13.2 ps
   * - Static IR drop, worst rail
     - within 1.5%
     - 0.94%
   * - Cell area
     - 2,244.9 um2
     - 2,569.3 um2
   * - Die
     - 99,274 um2
     - 99,274 um2

S5 failed two items that are not the layout's. The exceptions check read the line numbers
of constraints/mrt.common.sdc after a comment had been added to it during the run, and the
record check found the cell and core areas moved by the columns; both are judged again by
the closing run. The floorplan check failed, as it should, on a DEF with one port buffer
moved into the spine and on one with an inverter moved into a column.
