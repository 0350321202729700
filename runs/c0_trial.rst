Trial metal-only change on the C0 top
=====================================

This change is not for release. It shows that the top's spares can be reached and used in
the metal layers alone. ``make GRADE=c0 trial`` (eco/trial.tcl) takes the register block's
spare flip-flop (``spare_registers_ff0``, core clock, in chain 17) and gates eg_valid of the
nearest and the farthest egress group by route with it. Each group's spare AND2 takes the
group's valid from the partition and the flip-flop's output, and drives the group's port
buffer in place of the partition's valid. The flip-flop's D stays tied low, so its output
settles to 1 after the first clock and the gate passes the valid unchanged.

The groups were picked by route length from the flip-flop, over the spine, the channel on
the group's side and the column: group 11 is the nearest (242 um, east column, just below its
channel) and group 7 the farthest (400 um, west column, at the south end). The change
connects 11 spare cells and a port buffer input, and the router wired only the nets that
changed. Every cell kept its master and place, fill included.

.. list-table:: Route taken (run T1 on layout C9)
   :header-rows: 1

   * - Leg
     - Driver
     - Routed length
     - Slew at its loads (SS)
     - Setup at SS
     - Hold at FF
   * - flip-flop to both channels' spine ends
     - spare_registers_bufs0 (BUFx12f)
     - 157.7 um
     - 96.7 ps
     - +54.7 ps
     - +132.5 ps
   * - west channel, spine end to column end
     - spare_channel0_spine_bufs0
     - 98.4 um
     - 33.6 ps
     - +54.7 ps
     - +168.3 ps
   * - west column, channel to group 5's site
     - spare_channel0_column_bufs0
     - 74.5 um
     - 29.5 ps
     - +54.7 ps
     - +168.3 ps
   * - west column, group 5's site to group 7's
     - spare_column5_bufs0
     - 101.0 um
     - 45.0 ps
     - +54.7 ps
     - +168.3 ps
   * - group 7's site to its AND2
     - spare_column7_bufs0
     - 1.7 um
     - 9.2 ps
     - +54.7 ps
     - +168.3 ps
   * - group 7's AND2 to its port buffer
     - spare_column7_and20
     - 22.4 um
     - 40.1 ps
     - +54.7 ps
     - +73.2 ps
   * - east channel, spine end to column end
     - spare_channel1_spine_bufs0
     - 97.2 um
     - 33.2 ps
     - +117.2 ps
     - +132.5 ps
   * - east column, channel to group 11's site
     - spare_channel1_column_bufs0
     - 26.0 um
     - 14.7 ps
     - +117.2 ps
     - +132.5 ps
   * - group 11's site to its AND2
     - spare_column11_bufs0
     - 1.0 um
     - 7.1 ps
     - +117.2 ps
     - +132.5 ps
   * - group 11's AND2 to its port buffer
     - spare_column11_and20
     - 23.0 um
     - 27.6 ps
     - +117.2 ps
     - +63.8 ps

Setup is the worst path through the leg at SS with 28 ps of uncertainty, to the eg_valid
ports against their 470 ps budget. Hold is at FF with 10 ps of uncertainty. The route takes
no channel end or group site twice. The stretch from the west channel to group 7 (174 um)
is over the 120 um that the trial allows, so group 7's leg stops at group 5's site, the last
site within 120 um of the channel, and no stretch is then longer than 101 um.

Results of T1 (commit in runs/runs.rst), which the release 2.1 call repeated on the same
layouts (R39, runs/release_2_1.rst) with the same trial DEF:

* The router reported 0 violations and the antenna check none.
* The ECO check in metal mode (``make GRADE=c0 check-trial``) passed against C9: 549,952
  components unchanged, 7 macros, 2,333 pins, the supply grid and the 316 clock nets with
  their wires. Of the top's nets, 22 differ from C9: the 21 whose pins changed, and the port
  net eg_valid[7], whose wire the router laid again.
* Flat timing with the trial's netlist and parasitics (``make GRADE=c0
  check-flat-timing-trial``): func SS setup +29.0 ps and hold +19.9 ps, func FF hold +2.9 ps,
  shift SS and FF met, no data or clock slew miss. The trial path is now the top's worst
  setup path (+54.7 ps alone, +29.0 ps flat). FF hold is unchanged from C9.
* Sign-off with the frozen table of a later metal-only change (R39, ``--only
  frozen,timing,placement,routing,grid``, runs/excerpts/mrt-c0-trial_R39.txt): all 12 checks
  that it ran passed. base_layers, ports, pins, pin order, outline, clock tree, M8 and M9 are
  unchanged; setup at SS +76.0 ps, hold +18.6 ps at SS and +2.2 ps at FF, worst data slew
  98.9 ps, all with 10 ps of hold uncertainty and the 120 ps limit.
* The flow's own figures on the trial: worst data slew 96.7 ps, setup at SS +54.7 ps, hold
  at FF +2.9 ps.

What the trial cannot show: it matches no RTL, so equivalence and the bench were not run on
it. Its function (eg_valid gated by a flip-flop that settles to 1) was not simulated.
Sign-off's DRC, LVS, power and IR checks were not run on it; the router reported no
violation.
