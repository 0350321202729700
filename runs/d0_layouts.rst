Stepping D0: the spine at 48.384 um
===================================

D0's top was laid out at the plan's first width, 48.384 um (plan, section "Stepping D0"), from
the synthesis of D0's patched RTL with C0's constraints: 10,459 cells, 3,087 registers, 6,106 um2,
the clock met by 2 ps in synthesis's estimate. Every layout ran the whole flow at 8 threads in
about 20 s to global route. The partition is C0's, unchanged. Figures are the flow's own at SS
with C0's constraints, and the cuts come from ``scripts/spine_cuts.py`` on the global route.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - Layout
     - Change
     - Global route
     - Setup, hold (flow)
     - Result
   * - N1
     - C0's arrangement at 48.384 um: ingress queue and root queue 0 on the west side (MY), root
       queue 1 on the east side (R0), middle band 40 um, write-data forks at the mean of both
       pin faces
     - overflow 1 (one vertical gcell edge, 18 of 18 tracks, at 135.1, 217.2 um)
     - +34.4 ps, +0.4 ps
     - stopped before detailed routing
   * - N2
     - root queue 1 flipped (MX), so that its read data face the east node north of it; forks
       at root queue 0's pin face
     - overflow 0
     - +26.2 ps, +2.1 ps
     - detailed routing refused: no access point on 521 pins of root queue 1
   * - N3
     - the flipped RAM moved 24 nm up onto the M4 grid
     - overflow 0
     - +72.9 ps at global route; +74.9 ps, +2.1 ps routed
     - routed, 0 router violations; signed off in R45

Cause and fix
-------------

N1's one overflowing edge lies in the pin-face strip east of root queue 0, at its south edge,
and the nets on it include a write-data fork (``fork205``). The fork buffers stood at the mean of
both root queues' pin faces, which on D0 is in the middle band, so each of the 256 write-data bits
came down past root queue 0 to its fork and went back up to root queue 0's pins: two crossings of
the densest cut per bit. Root queue 1's read data left at its south end and ran north along its
strip to the east node. Both are placement of logic, not width, so N2 moved the forks to root queue
0's pin face (``fork_buffer_place north``) and flipped root queue 1. The congestion maps show the
strip beside root queue 0 still the hottest place on the die, but under capacity.

.. image:: d0/layout1_congestion.png
   :width: 30%

.. image:: d0/layout2_congestion.png
   :width: 30%

.. image:: d0/layout3_congestion.png
   :width: 30%

N1, N2 and N3 from the left.

Flipping a RAM about its horizontal axis puts each pin at the RAM's height less its place in the
view. The read data's first pin is 0.060 um above the RAM's edge, on the M4 grid of 0.048 um with
its offset of 0.012 um, so the flipped pin at 46.740 um fell half a track off the grid, and the
router found no access point on any of the RAM's pins. N3 computes the RAM's place from one pin and
the M4 track grid and moves it up by 24 nm.

Cuts at the middle band (N3)
----------------------------

::

  cut root_queue0 south edge at y 217.440: M3 202/309 M5 425/1008 M7 282/756 (wires/tracks, before straps)
  FIGURE cut_wires root_queue0_south_edge 908 of 2073 tracks (44%)
  cut root_queue1 north edge at y 177.432: M3 188/310 M5 364/1008 M7 256/756 (wires/tracks, before straps)
  FIGURE cut_wires root_queue1_north_edge 806 of 2074 tracks (39%)

The plan counted about 860 wires at each edge. The strip's M3 is the fullest layer at root queue
0's south edge, at 65% before straps. The spine was not widened, since no layout showed the strip
as the cause of an overflow.

Sign-off of N3 (R45, working build)
-----------------------------------

``signoff run signoff/mrt-d0.toml`` in two calls with ``--only`` in the working build, on the
layout that the files of commit 3d3a2ed rebuild: every group but mutants and drc (27 passed), then
mutants and drc (2 passed). Frozen, rebuilt and faults do not apply, and record is left to the
release runs.

.. list-table::
   :header-rows: 1

   * - Figure
     - C1 (R43)
     - D0 (R45)
   * - Die area
     - 99,274 um2
     - 93,134 um2
   * - Setup at SS
     - +101.8 ps
     - +81.5 ps
   * - Hold at SS, FF (10 ps)
     - +18.6, +2.2 ps
     - +18.2, +0.7 ps
   * - Worst data slew
     - 92.7 ps
     - 81.8 ps
   * - IR drop
     - 0.72%
     - 0.78%
   * - Power at TT
     - 219.8 mW
     - 220.1 mW
   * - Wire length (top)
     - 203,810 um
     - 222,719 um
   * - Placed cells (top)
     - 18,446
     - 20,196
   * - Mutants
     - 96.7%, control 100%
     - 96.7%, control 100%

The worst hold is at FF on the ingress queue's write-data pins (``u_ingress.upper_flit[127]`` to
``wd_in[255]``), the same class as on C0 and C1. The ingress queue's clock lands 20 ps after its
goal of 50 ps ahead of the registers' mean arrival (487.5 ps against 467.1 ps at SS), which takes
that much hold from those pins. The flow read +2.1 ps there and flat timing with the partitions'
netlists and parasitics +2.1 ps. The project's own checks (``make GRADE=d0 checks-d0``) passed on
N3, with flat timing at +74.9 ps setup and +17.9 and +2.1 ps hold at SS and FF.

Unchecked: the kit's whole-GDS DRC was not run on D0. Sign-off's DRC ran the deck on 192 of the
die's 960 windows.
