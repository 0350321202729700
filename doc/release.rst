Release 1.0
===========

Release 1.0 of Pupuke-MRT is commit 32fe4de. It delivers two revisions of the tree
from the RTL frozen at commit ca1bb87: A0, and B0 with the aging guard band (10 ps of hold
uncertainty and a 120 ps data transition). The figures come from the closing runs R1 to R7
on one build of a clean checkout of commit 52161d5 (runs/release_1.rst).

What is signed off
------------------

* A0, both levels: SIGNOFF PASS (R1, R3) and the release check (R5, R7).
* B0, both levels: every check passes but two that cannot judge an ECO without a change.
  The B0 ECO found nothing to repair, so the B0 layouts equal A0's and sign-off's frozen
  check refuses to compare them; the top's levels check then fails on the partition's open
  run. Both stand in signoff/pending as tool rows, with ``make check-eco-mrt_subtree`` and
  ``make check-eco-mrt`` in their place, and B0 is therefore not signed off by the command.

What changed since the last landing
-----------------------------------

* Every top port has a buffer in the top: the egress ports' 2,080 buffers stand in a
  1.296 um column of rows along each die edge, with a supply grid of its own (worst static
  drop in the columns 0.33%).
* Global routing ends with no overflow at both levels, with the route gate at zero; the
  partition's M5 grid is thinner (0.12 um straps every 3.24 um).
* The node and queue invariants run again as assertions bound from the bench, with seven
  deliberate faults that each trip one.
* The B0 ECO, its constraints, sign-off configurations and own checks, and the hand-off
  views of both revisions (``make handoff``).

Known limits
------------

* The SRAM has a typical-only timing view, no power model and no layout, so every figure
  on an SRAM path is an estimate and the SRAM cells are empty in the GDS.
* The leaf relies on the SRAM holding its read data across write cycles.
* Sign-off's DRC samples windows of the layout; the whole KLayout deck was not run.
