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
