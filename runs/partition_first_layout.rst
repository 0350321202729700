First partition layout
======================

The first layout of the synthesized partition (run L1) stopped at global route with an
overflow of 5,867 tracks. The core was narrow and about 3,000 hold buffers crowded the
SRAM pin faces, because the SRAMs ask 50 ps of hold on every input and their clock
pins hung on the same tree as the registers.

Fixes, all in run L2:

* Each SRAM clock pin got its own buffer, fed from the tree so that the SRAM clock arrives
  about 50 ps before the registers' mean. This trades some setup margin at the SRAM
  inputs, which had plenty, for their hold.
* Scan chains were ordered so that flip-flops behind one clock gate follow each other.
  Hold buffers on scan inputs fell from 2,381 to 7.
* A 3 um halo on the SRAM pin side and a soft blockage along the leaf queues' face keep
  cells off the pin access.
* The growth allowance for tree and repair was calibrated to 0.16 of the scan netlist's
  area, which brings the routed utilization to 55.5 to 56.4%.

The first power grid, stock straps 5.4 um apart, gave 1.41% static drop against the
partition's 0.5%. M5 straps 0.216 um wide every 2.16 um and M6 straps every 2.7 um brought
the flow's own estimate to 0.36% (VDD) and 0.40% (VSS), and sign-off measured a pass
(run S1).

Run L2 then routed with a global-route overflow of 3 tracks. That figure counts use
beyond the tracks held back by the layer adjustments, and no edge was short of real
tracks. Detailed route ended with no violation and no antenna fault, at WNS +162.5 ps.
