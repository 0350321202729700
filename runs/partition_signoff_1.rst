First whole sign-off of the partition
=====================================

``signoff run signoff/mrt_subtree.toml`` on the layout of run L2 (commit 8d5de33) passed
26 checks and failed two. Excerpt (full list in ``excerpts/mrt_subtree_signoff_1.txt``)::

    FAIL  electrical   10 of 13 items passed, 154 s
            fail slew/func/SS: 1 pins over; worst u_level3_queue1.u_ram.u_macro/wd_in[175] 0.1629 ns (at most 0.16)
            fail port_buffers: 2 ports meet logic with no buffer or pad between: rst_n, up_valid
    PASS  ir           2 of 2 items passed, 756 s
    PASS  drc          3 of 3 items passed, 820 s
    ERROR record       0 of 1 items passed, 0 s
    figures: ... setup_slack_ns=0.18003 hold_slack_ns=0.010618 power_mw=49.078 ...

A run before it, on a layout of the 4-flit egress buffer, also failed equiv and rtl,
because the layout was older than the RTL. That confirmed that these checks see a stale
database.

The slew miss is on a net from a repair buffer to an SRAM data pin, 64 um long. The flow
repaired slew at global route to 112 ps (30% under the limit) on estimated wires, and the
extracted net read 169 ps in the flow's own timing. The route stage now extracts the
routed design, repairs slew and hold again and routes the changed nets once more.

The two ports fed logic directly because the flow buffered no port. Placement now puts a
buffer on every input and output.

The record check needs ``runs/signoff.csv``, which the next whole run writes with
``--record``.
