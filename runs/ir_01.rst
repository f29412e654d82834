ir_01 and route_08: the static drop beside child B's banks
==========================================================

Release 1.3's first layout (``route_07``, signed off in ``signoff_06``) dropped 7.03 mV (1.00%)
on VSS, against release 1.2's 0.96%, which doc/integration.rst gives the block as its share of
the specification's 3%. VDD dropped 7.86 mV (1.12%, release 1.2 1.13%). This record finds the
cause, tries the fixes on ``route_07``'s routed layout, and gives ``route_08``, the layout that
takes the chosen one.

How the trials were run
-----------------------

A partial sign-off run on ``route_07`` (``so_ir``: ``--only power,ir``, 23 minutes) gave the
same figures as ``signoff_06`` (64.577 mW; VSS 7.03 mV, VDD 7.86 mV) and its per-pin voltages.
Each trial then changed the supply grid of that routed layout in a scratch OpenROAD session and
solved the drop with ``analyze_power_grid`` as that run had set it up: the instance powers of
the workload window, the kit's layer resistances, and each net fed ideally over its M9 pin
shapes. Signal wires were left as they were, so a trial says nothing of routing; the layout runs
below do. Rebuilding the grid of the routed layout with the floorplan's own script gave 7.03 mV
again, so the scratch set-up reproduces sign-off's figure. The scratch scripts are not kept,
since they drive sign-off's own drop step; every figure that a document quotes for a layout comes
from a sign-off run.

The cause
---------

The worst VSS pins lie on the rail at y = 79.92 um, between child B's two banks, at its east end
(x = 219.6 to 219.9 um), where the rail stops at the banks' keep-out. The last VSS M5 strap that
the rail meets stands at x = 218.46 um, and ``sram_clock_buffer_2`` (a BUFx8 that draws 18.3 uW,
the most of any cell near there) stands on the 1.4 um of rail past it. That end reads 0.6 mV over
the rail 3 um to the west. The whole corner stands high as well: the bank's own pins read
6.56 mV, against 6.03 mV at child A's banks. Each bank draws the specification's 3 mW through its
M4 supply bars into the M5 straps that cross it, and the core grid lifts that current to M8 and
M9 only at its M7 straps, one VDD and one VSS strap in every 21.6 um, so it first runs along the
thin M6 straps over the bank. Child B's stack has a VSS M9 strap 1.5 um inside its west edge and
the next one 10.2 um inside its east edge, and the logic beside the stack shares the first.

Trials
------

====  ================================================================  ========  ==========
Run   Change to the grid                                                VSS (mV)  VDD (mV)
====  ================================================================  ========  ==========
T0    none (the floorplan's grid rebuilt on the routed layout)          7.03      7.86 [1]_
T1    ``sram_clock_buffer_2`` moved 1 um west, onto the M5 strap        6.68      not run
T2    M7 straps over each bank, a pair every 5.4 um, in a macro grid    6.20      57.0
      that covers the bank and its keep-out
T3    as T2, the macro grid on the bank alone                           6.20      6.26
T4    as T2, a pair every 10.8 um                                       6.91      not run
T5    the core grid's M7 straps a pair every 10.8 um, whole block       6.40      not run
T6    as T3, added to the floorplan's grid as built (``-existing``)      5.81      6.56
====  ================================================================  ========  ==========

.. [1] from ``so_ir`` itself; the other VDD figures are the trials'.

- T1 confirms the local part: the rail end alone is worth 0.35 mV. It would leave the corner's
  floor as it is and take the buffer off its pin's level, so it was not taken.
- T2's grid owns the keep-out, and the core grid's rail vias in it were dropped: the rail at
  y = 32.13 um below child B's bank 0, which runs 4 um past the last M5 strap to the core's east
  edge, lost them and read 57 mV on VDD.
- T3 mends that, but pdngen then cuts the core grid's M7 straps over the banks.
- T5 spreads the same strap metal over the whole block's M7 tracks and does less.
- T6 keeps every shape of the floorplan's grid and adds 46 M7 straps (12 over each of child A's
  banks and 11 over each of child B's), with their M6-to-M7 and M7-to-M8 vias at the core grid's
  cut pitch of 78 nm. The straps stand 0.18 um or more from the core grid's M7 straps, over the
  0.072 um that M7 asks of wires this wide, and the banks' LEF obstructs M1 to M4 only. VSS then
  peaks at a clock buffer at x = 128.7 um, y = 56.7 um, away from the banks, and VDD at child B's
  bank 0. T6 was taken.

Layout runs
-----------

``route_08a`` put T3's grid into the floorplan's script. The placer's congestion estimate reads
the straps, and the placement moved a little (half-perimeter wire length 527,559.89 um against
527,598.49 um). The tree grew later: 303.6 to 326.1 ps of latency in the tree step against
``route_07``'s 295.3 to 312.5 ps, and on the flow's extraction the mean arrival of ``clk`` at SS
was 303.3 ps, 9.4 ps over the 293.9 ps that the die is balanced to, with one port register
42.1 ps after the mean. It was not carried on.

``route_08`` adds T6's straps in a hook ahead of global routing (``flow/hooks/grt_pre.tcl``), so
that placement and the tree are ``route_07``'s: ``4_cts.odb`` of both runs is the same file byte
for byte. The hook counts the new straps over each bank and stops the flow with fewer than five
of a net. A copy of the hook with a 10.8 um pitch, run on ``route_08``'s ``4_cts.odb``, stopped
there as it should (``[ERROR FLW-0960] u_child_a.u_bank0.u_macro: 3 M7 straps of VDD over the
bank, expected 5 or more``).

========================================  ==============  ==============
Figure (the flow's own extraction)        route_07        route_08
========================================  ==============  ==============
hold buffers (``make hold-classes``)      5,267           5,273
input port                                3,063           2,987
scan shift                                801             812
fronthaul stage                           557             621
other                                     846             853
repair stage on the routed layout         0 cells         0 cells
worst hold on the routed wires            +8.9 ps         +8.75 ps
mean of ``clk`` at SS and FF              291.5, 177.5    291.3, 177.2
port registers from the mean              -11.4, +15.5    -11.9, +15.4
global route, edges over capacity         14              19
router violations                         0               0
========================================  ==============  ==============

All edges over the adjusted capacity at global route have free tracks. The sign-off figures of
``route_08`` are ``signoff_07``'s (``runs/signoff_07.rst``).
