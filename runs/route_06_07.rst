route_06 and route_07: the first full layouts of release 1.3
=============================================================

Both runs take release 1.2's RTL (40,871 cells after synthesis) through the whole flow in the
outline of release 1.1. They try the changes that ``hold_01`` traced the hold buffers to:
the scan chains walked gate group by gate group after the tree, the gates of the stage pairs on
one tree net, hold margins by class, and a hold repair stage on the routed layout. The same RTL
through release 1.2's flow scripts gave 6,817 hold buffers, the count that each change is
measured against here.

route_06
--------

The first pass moved both gates of each stage pair to their midpoint before the tree was built
and fed them from one net after it. The margins were 9 ps for internal paths and 15 ps for the
input ports, with 25 ps for the fronthaul and core scan inputs after global routing. The scan
walk brought the gate changes of the chains from 1,429 (release 1.2's flow) to 645, and the
scan shift buffers from 2,772 to 812 (counted before the repair stage below was mended)::

    [INFO FLW-0953] 17 chains in tree order: gate changes 16978 to 677, leaf changes 17855 to 1783,
      flop-to-flop length 31931.01 to 66420.81 um, 0 buffers removed

The layout ended with 5,597 hold buffers, over the 5,500 that release 1.3 may keep. The input
ports took 3,345 of them, 590 more than with release 1.2's flow. Moving the gates had made the
local stage and the fronthaul's first stage later against the mean, and the operand registers
arrived 13 ps after the local stage on their shared net.

The first hold repair stage on the routed layout read -27 ps on ``par_dn_flit[4]`` and inserted
127 buffers. Its timer had seen no wires, because the layout tool hands an extraction to the
timer only through a SPEF file (``tools/README.rst``). With the extraction written and read
back, the same layout held +8.8 ps at worst, and the stage found nothing to repair. The skew
script had the same fault in its ``extracted`` mode, which gave 201 ps of mean arrival at SS
where the routed wires give 280. Both now write and read a SPEF file.

On the routed wires the mean arrival of ``clk`` was 279.7 ps at SS and 169.9 ps at FF. On release
1.2's layout the same script reads 292.5 and 176.0 ps, and with sign-off's parasitics 293.9 and
177.6 ps, the figures that the die is balanced to. The new tree was therefore about 13 ps early at
SS, outside the 5 ps that release 1.3 may move.

route_07
--------

``route_07`` leaves every gate where placement put it and only hangs the second gate of a pair
on the first one's net. A BUFx6f delay cell between the clock pin and the root buffer moves every
sink later by as much. The input ports are asked 12 ps, and the fronthaul and core scan inputs
15 ps, since the repair stage on the routed layout now catches what routing takes beyond that.
A variant ``route_07b`` left the local and operand gates to the tree's own choice.

========================================  ============  ============  ============
Figure                                    route_06      route_07      route_07b
========================================  ============  ============  ============
hold buffers                              5,597         5,267         5,104
input port                                3,345         3,063         2,989
scan shift                                not kept      801           827
fronthaul stage                           not kept      557           608
other                                     not kept      846           680
behind ``u_reduction.u_operand_gate``     not kept      320           278
repair stage on the routed layout         0 cells       0 cells       0 cells
worst hold on the routed wires            +8.8 ps       +8.9 ps       +8.4 ps
worst setup on the routed wires           +38.8 ps      +44.3 ps      +25.2 ps
mean of ``clk`` at SS                     279.7 ps      291.5 ps      290.7 ps
mean of ``clk`` at FF                     169.9 ps      177.5 ps      177.3 ps
cells, taps and spares                    not kept      11,906 um2    11,904 um2
global route, edges over capacity         not kept      14            25
router violations                         not kept      0             0
========================================  ============  ============  ============

The mean arrivals are the skew script's on the flow's own extraction. ``route_07b`` keeps 42
fewer buffers behind the operand gate. On one net the operand registers arrive later than the
local stage that launches into them, because their branch below the gate is deeper. We keep the
pair, as the plan has it, since the difference lies within what the runs vary by and ``route_07``
holds 19 ps more setup. ``route_07`` at 8 and at 6 threads gave byte-identical DEF and netlist.

A partial sign-off run on ``route_07`` (``so_r07a``: slack, clocks, electrical) passed, with
sign-off's figures::

    setup  func SS +48.8 ps   shift SS +112.4 ps
    hold   func FF  +7.1 ps   shift FF   +7.1 ps   SS +26.3 ps in both modes

The skew script on its parasitics (``make clock-mean``)::

    mean of clk at slow: 291.6 ps against 293.9 ps, -2.3 ps, within 5.0 ps
    mean of clk at fast: 178.1 ps against 177.6 ps, +0.5 ps, within 5.0 ps
    mean of apb_pclk at slow: 89.8 ps against 90.8 ps, -1.0 ps, within 5.0 ps
    mean of apb_pclk at fast: 50.0 ps against 51.4 ps, -1.4 ps, within 5.0 ps

``route_07`` is the layout of release 1.3. Setup at SS fell from release 1.2's +57.3 ps to
+48.8 ps, still met.

Not run or unchecked
--------------------

``route_06``'s layout was not kept, so its area and congestion are not given. ``route_07b`` had
no sign-off run. The TT corner was not looked at here.
