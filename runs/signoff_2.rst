Whole sign-off of both levels
=============================

Runs S3 and S4 used the layouts of commit 9e3eba2 (L9 and L10), in that order, since the
top's levels check needs the partition's passing run on the same GDS and RTL.

``signoff run signoff/mrt_subtree.toml --record`` (S3)::

    SIGNOFF PASS mrt_subtree: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    figures: ... die_area_um2=17972 cell_area_um2=3906.6 power_mw=49.132 setup_slack_ns=0.16811 hold_slack_ns=0.013406

``signoff run signoff/mrt.toml --record`` (S4)::

    FAIL  electrical   12 of 13 items passed
            fail port_buffers: 2080 ports meet logic with no buffer or pad between: ... [open: tool: ...]
    PASS  ir           2 of 2 items passed, 878 s
    PASS  drc          3 of 3 items passed, 1538 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    figures: ... die_area_um2=99274 cell_area_um2=2244.9 power_mw=218.96 setup_slack_ns=0.04081 hold_slack_ns=0.013118
    SIGNOFF OPEN mrt (not signed off): 28 passed; open: electrical; not applicable: frozen, antenna, rebuilt, faults, record

The top is open on one item, the tool row for port buffers (``top_port_buffers.rst``),
for which ``make check-port-buffers`` stands in and passes. Its IR analysis loaded each
partition with 49.13 mW, the power of run S3. Full excerpts are in excerpts/.

Before these runs, the top's DRC (on layout L7) had found 11,395 markers of rule M4.W.3
(no M4 width at an even multiple of 24 nm), which the partition's run S2 had missed in
its sampled windows. A check of that rule over the whole partition GDS found 26,352: the
M4-M5 via arrays onto the SRAMs' 96 nm supply bars drew M4 landings as tall as the bars.
One single-cut via per crossing fixed them, and the SRAM cells, which have no layout in
the kit, are left empty in the GDS. Both levels' DRC then passed. A run of the flow's
whole KLayout deck on the partition GDS, outside sign-off, was stopped unfinished after
30 minutes and gave no result.
