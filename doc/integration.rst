Integration notes
=================

These notes are for the chip integration team that places four ``mrt`` trees, one per
ingress quadrant, between the quadrant arbiters and the crossbar.

Resets
------

rst_n must also reset the multicast arbiter's end of the ingress link and the crossbar's
ends of the sixteen egress links. A credit link can restart only from both ends at once,
because each end's credit count is meaningful only against the other's. After its own
reset each receiver grants its whole capacity, starting 8 cycles after the reset ends,
and each sender's count starts at zero. Hold rst_n low for at least 16 clk cycles, with
clk running, so that every end of every link is in reset at the same time.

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
at 100 MHz with scan_en and test_mode high.

Pins and views
--------------

The ingress link, credits, register port, clocks, resets and scan pins are on the north
edge of ``mrt``. Egress groups 0 to 7 are on the west edge and 8 to 15 on the east edge,
numbered north to south. Every port has a buffer (BUFx4f) in the top. The egress ports'
buffers stand in a 1.296 um column of rows along the west and east die edges, each within
a row of its pin, so a port's load at chip level sees the top's own buffer. The hand-off views (GDS, LEF, Liberty for each corner, netlist,
SPEF and SDC) are built by ``make views``. Port budgets count from the mean clock arrival
at the design's registers, not from the clk pin.
