hold_02: where the hold buffers of release 1.3 sit, and what the new layout returned
====================================================================================

Release 1.3's layout (``route_07``) holds 5,267 hold buffers, against 7,546 in release 1.1's
layout and 6,817 when release 1.2's own flow scripts lay out the same RTL in full. Hold repair
named 5,280 instances ``hold*``, of which 13 in front of SRAM write data pins were sized up to
``BUFx2`` and are not counted here, as in `hold_01 <hold_01.rst>`_. The flow changed in five ways
for this layout:

- The scan chains are walked again after the tree, gate group by gate group.
- The two gates of each stage pair (the fronthaul's first and second stage in each half, and
  ``u_local.u_gate`` with ``u_reduction.u_operand_gate``) are fed from one tree net.
- A ``BUFx6f`` cell at the clock root keeps the mean clock arrival where it was.
- Hold margins are set by class: 9 ps on internal paths, 12 ps on input ports, and 15 ps on the
  fronthaul and core scan inputs after global routing. Release 1.1 asked 15 ps of every path and
  25 ps of those inputs.
- A hold repair on the routed layout pads every endpoint under 8 ps. It found none and added no
  cell.

We counted the buffers with ``scripts/hold_classes.py`` and timed them as hold_01 did, in a timer
session on sign-off's layout, parasitics and Liberty views of ``so_r07a`` with the committed
constraints, once with the derates and once with them set to 1. The session's worst hold slack
matches sign-off's (+7.1 ps at FF and +26.3 ps at SS). Release 1.1's figures are hold_01's.

Hold buffers by class
---------------------

The stage split goes by instance name, as in hold_01. The clock tree stage's database holds
``hold10117`` to ``hold12759`` (2,643 buffers, as its repair reports), and every later name came
from global routing. The 13 that were sized up to ``BUFx2`` all came from the tree stage's repair,
so the column "After tree" adds up to 2,630.

==============================  ===============  ===============  ===============  ===============  ==============================
Class                           Buffers          Endpoints        After tree       After routing    Largest groups, release 1.3
                                1.1 / 1.3        1.1 / 1.3        1.1 / 1.3        1.1 / 1.3
==============================  ===============  ===============  ===============  ===============  ==============================
input port registers            2,943 / 3,063    1,649 / 1,659    1,354 / 1,257    1,589 / 1,806    ``fh_in_data`` 736,
                                                                                                    ``cha_up_flit`` 640,
                                                                                                    ``loc_in_flit`` 637,
                                                                                                    ``chb_up_flit`` 505,
                                                                                                    ``par_dn_flit`` 356,
                                                                                                    ``chb_dn_ready`` 104,
                                                                                                    ``scan_in`` 20
scan shift steps (SI)           2,724 / 801      2,582 / 652      2,125 / 587      599 / 214        into gated entries 711
writes into gated entries (D)   0 / 0            0 / 0            0 / 0            0 / 0
fronthaul stage to stage        734 / 557        500 / 466        427 / 313        307 / 244        first to second stage
others                          1,145 / 846      736 / 662        618 / 473        527 / 373        SRAM write data 324, local
                                                                                                    stage into the reduction's
                                                                                                    operand registers 320,
                                                                                                    behind the uplink gate 107,
                                                                                                    ungated registers 86
total                           7,546 / 5,267    5,467 / 3,439    4,524 / 2,630    3,022 / 2,637
==============================  ===============  ===============  ===============  ===============  ==============================

Of the 2,637 buffers after routing, 2,425 came from the global route stage's repair and 212 from
the hook that sets the port budgets again. 5,097 of the 5,267 stand in plain strings right in
front of a single pin. The scan steps sort by how the two flops share the tree:

===========================  ===============  ===================  ============
Shift step                   Steps            With hold buffers    Hold buffers
                             1.1 / 1.3        1.1 / 1.3            1.1 / 1.3
===========================  ===============  ===================  ============
same leaf net                21,227 / 21,102  1,014 / 0            1,014 / 0
same gate, other leaf        77 / 960         33 / 16              33 / 16
ungated, other leaf          94 / 146         74 / 22              79 / 30
from one gate to another     1,306 / 645      1,287 / 586          1,417 / 720
ungated to gated             92 / 19          74 / 16              82 / 18
gated to ungated             88 / 13          88 / 12              99 / 17
from ``scan_in``             17 / 17          10 / 13              23 / 20
===========================  ===============  ===================  ============

The 21,102 steps within one leaf net now hold without any buffer. Their slack at FF is 16.9 ps
at the median and 13.2 ps at the least (``so_r07a``).

Arrival differences and derates
-------------------------------

Medians over each class's buffers, in ps, on ``route_07`` with the parasitics of ``so_r07a``. The
columns mean what they mean in hold_01. No buffer stands on a step within one leaf net, so the
steps between leaves of one gate take that row's place.

==============================  =====  =======  ======  ======  ======  ======  ===========
Class, FF                       Tree   Charged  Credit  Clock   Data    Ranges  Slack (min)
                                                        derate  derate
==============================  =====  =======  ======  ======  ======  ======  ===========
input port registers            0.8    29.2     0.0     17.8    3.9     10.5    34.1 (11.6)
scan, from one gate to another  0.2    14.4     12.9    8.6     2.5     6.2     22.9 (13.0)
scan, same gate, other leaf     3.1    8.4      22.1    3.3     2.5     1.6     24.1 (15.5)
fronthaul stage to stage        1.6    14.7     13.8    7.4     2.9     5.7     25.6 (15.3)
local stage to operand          11.9   25.4     13.8    8.0     3.2     5.4     23.2 (13.6)
behind the uplink gate          8.1    27.8     7.2     12.1    3.8     7.6     31.8 (19.7)
SRAM write data                 -11.8  7.9      7.2     12.4    5.8     6.6     45.5 (16.6)
==============================  =====  =======  ======  ======  ======  ======  ===========

==============================  =====  =======  ======  ======  ======  ======  =============
Class, SS                       Tree   Charged  Credit  Clock   Data    Ranges  Slack (min)
                                                        derate  derate
==============================  =====  =======  ======  ======  ======  ======  =============
input port registers            -1.3   47.0     0.0     29.0    8.1     19.4    98.7 (40.3)
scan, from one gate to another  0.1    26.6     20.9    14.4    5.0     12.9    57.9 (32.2)
scan, same gate, other leaf     2.5    11.4     40.0    5.0     4.9     2.9     64.1 (49.0)
fronthaul stage to stage        2.1    26.7     23.2    12.6    5.7     12.1    69.1 (46.1)
local stage to operand          18.9   44.2     23.2    13.6    6.5     11.6    67.1 (47.3)
behind the uplink gate          6.1    41.1     12.7    19.8    7.6     15.3    89.7 (67.0)
SRAM write data                 -18.5  11.4     12.7    19.0    11.6    11.4    152.8 (94.6)
==============================  =====  =======  ======  ======  ======  ======  =============

FF still sets the repair. Every buffered endpoint keeps at least 29.6 ps at SS. The buffers sit
well above the margin because a single ``HB1xp67`` delays a path by about 15 ps at FF. Without
their buffers the scan steps would keep 3.2 ps at FF at the median, the stage paths 4.0 ps and
the inputs -4.9 ps.

The flow's last repair, on its global-route estimate, and sign-off agree on the buffered
endpoints. The loss is the flow's slack minus sign-off's at FF, with the port margins of the
flow's constraints (3 ps on the inputs, 6 ps on the held ones) added back:

==========================  =========  ===========  ===========  ==================  ========
Class, FF                   Endpoints  Flow, last   Sign-off     Loss median, p90,   Over
                                       repair       (min)        max                 10 ps
                                       (min)
==========================  =========  ===========  ===========  ==================  ========
input port registers        1,659      31.0 (17.0)  32.0 (11.6)  -0.1, 4.8, 15.7     16
scan shift steps            652        22.2 (14.8)  22.0 (13.0)  0.0, 2.3, 9.1       0
fronthaul stage to stage    466        23.0 (14.7)  24.2 (15.3)  -1.1, 0.7, 3.8      0
others                      662        36.1 (16.9)  36.7 (13.6)  1.7, 5.5, 14.3      6
==========================  =========  ===========  ===========  ==================  ========

Sign-off's worst hold path at FF carries no hold buffer at all. It is SRAM write data, with the
SRAM model's 50 ps hold, behind the new root cell::

     1    2.2314    0.0052    0.0099    0.0134 ^ clock_root_delay/Y (BUFx6f_ASAP7_75t_L)
    ...
                    0.0133    0.0005    0.1692 ^ u_child_a.u_ingress.flit_r1[35]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     2    1.3974    0.0150    0.0313    0.2005 ^ u_child_a.u_ingress.flit_r1[35]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     1    0.8296    0.0080    0.0068    0.2073 v _41886_/Y (INVx1_ASAP7_75t_R)
     2   23.6848    0.0491    0.0219    0.2292 v rebuffer3459/Y (BUFx3_ASAP7_75t_R)
                    0.0412    0.0081    0.2373 v u_child_a.u_bank0.u_macro/wd_in[35] (fakeram7_64x256)
    ...
                    0.0203    0.0031    0.1865 ^ u_child_a.u_bank0.u_macro/clk (fakeram7_64x256)
                              0.0080    0.1945   clock uncertainty
                             -0.0144    0.1802   clock reconvergence pessimism
                              0.0500    0.2302   library hold time
                                        0.0071   slack (MET)

What the full layout returned
-----------------------------

hold_01 gave an estimate for each cause in its section "What a full layout would change". The
table sets what ``route_07`` returned beside it. The margins and the tree pairs both act on the
stage paths, so their shares there are not separated.

=====================  ===============  ==========================================================
Cause                  hold_01's        What ``route_07`` returned
                       estimate
=====================  ===============  ==========================================================
scan order within      about 930        843 fewer. The chains change gate group 677 times
gates                  fewer            (1,486 in release 1.1), and those steps hold 755 buffers
                                        against 1,598. The walk left 52 changes more than the
                                        625 of the estimate, and a change now takes 1.12
                                        buffers against 1.08. The charge on a gate to gate
                                        step stayed at 14.4 ps at FF, since the two clock
                                        paths still part about 89 ps above the flops.
tree across the gates  about 250        Not returned as estimated. The fronthaul stage fell by
                       fewer (161       177 buffers, but only 34 endpoints, and the operand
                       fronthaul and    registers by 334. Both rose against release 1.2's own
                       52 operand       flow (535 and 224), and ``route_07b``, without the local
                       endpoints)       and operand pair, had 278 behind the operand gate against
                                        320 with it.
the 15 ps margin       about 1,400      The 1,014 buffers on steps within one leaf net are all
                       fewer            gone. On the new layout 253 buffers (241 endpoints) sit on
                                        internal endpoints that would keep 10 ps at both corners
                                        without them, against about 1,400 in release 1.1.
                                        Internal buffers fell from 4,603 to 2,204, which is
                                        2,399 with the scan order and the pairs included.
input port registers   report only      3,063 buffers on 1,659 endpoints, against 2,943 on 1,649.
                                        The charge stayed at 29.2 ps at FF with no credit, and
                                        the port registers sit 0.8 ps after the mean. The lower
                                        margins for the fronthaul and core scan inputs cut
                                        ``fh_in_data`` from 1,223 to 736 buffers, and ``route_06``
                                        at 15 and 25 ps had 3,345. The link inputs rose
                                        (``loc_in_flit`` 426 to 637, ``cha_up_flit`` 500 to 640),
                                        for a reason not traced here.
=====================  ===============  ==========================================================

The whole count went from 7,546 in release 1.1 to 5,597 in the first pass ``route_06`` (gates moved
to their pair's midpoint, port margins of 15 and 25 ps) and 5,267 in ``route_07``. ``route_07b``
had 5,104.

The fronthaul pairs are balanced, and sharing the tree net did what hold_01 expected of it. The
credit on a stage path rose from 6.4 to 13.8 ps at FF, and the charge fell from 22.4 to 14.7 ps
(the estimate was about 11). The paths part 77 ps above the capture flops, just over the
estimate's 63 to 75 ps, because the gate and the branch below it still take about 70 ps at FF. That charge, the 8 ps uncertainty and the margin still exceed the short data path
between the stages, so 417 of the 466 stage endpoints lack 10 ps without their buffers.

The local and operand pair is not balanced. The operand gate drives 840 flops and the local gate
280, and the operand registers are clocked later than the local stage at both corners. Sharing
the net raised the credit by 7.4 ps at FF, but the capture also moved 5.3 ps later (tree 6.6 to
11.9 ps), so the charge fell only from 27.4 to 25.4 ps. At SS it rose from 41.1 to 44.2 ps. The
drop behind the operand gate against release 1.1 must then come mostly from the lower margin. The clock arrivals of the flops behind each pair's gates, from the mean arrival, without
derates (``so_r07a``):

=======================================  =========  =========  =========  =========
Gate                                     Flops      FF (ps)    SS (ps)    GCLK, FF
                                                                          (ps)
=======================================  =========  =========  =========  =========
``u_fronthaul.g_half[0].u_first_gate``   256        -2.1       -1.9       -49.9
``u_fronthaul.g_half[0].u_second_gate``  256        -0.9       +1.6       -49.4
``u_fronthaul.g_half[1].u_first_gate``   256        -5.1       +0.5       -52.6
``u_fronthaul.g_half[1].u_second_gate``  256        -5.0       -1.1       -50.4
``u_local.u_gate``                       280        -4.5       -1.5       -52.7
``u_reduction.u_operand_gate``           840        +7.2       +17.0      -55.8
=======================================  =========  =========  =========  =========

The flop figures are medians. All six gates hang on the leaf nets ``clknet_leaf_6_clk``
(``g_half[0]`` and the local and operand gates) and ``clknet_leaf_8_clk`` (``g_half[1]``).
The second stage lies 1.2 and 0.1 ps after the first at FF, and the operand registers lie 11.7
ps after the local stage at FF and 18.5 ps at SS.

Lock-up latches in the scan chains were not used. One latch would go in at each gate change, 677
``DLLx1`` cells of 0.2187 um2 each, or 148.1 um2. The 755 hold buffers on those steps (654
``HB1xp67`` of 0.0583 um2, 89 ``HB2xp67`` and 12 ``HB3xp67``) take 45.7 um2. The latches would
save 78 cells and cost about 102 um2 (areas from the kit's LEF ``asap7sc7p5t_28_L_1x_220121a`` and
``asap7sc7p5t_28_R_1x_220121a``).

Not run or unchecked
--------------------

Arrivals were read in ``func`` alone, and the clock paths are taken to be the same in ``shift``.
Sign-off's endpoint slacks are the worse of both modes. The derates come from the two sets of
arrivals, without hold_01's check of sampled paths by a full path search. We did not trace why the
link inputs took more buffers than in release 1.1, nor why the scan walk left 52 more gate changes
than the estimate's 625. The margins and the pairs were changed together, so their shares on the
stage paths rest on ``route_07b`` and release 1.2's flow alone. That flow has no record of its own,
and its timing was not looked at. The routed repair's log line prints the worst slack as 0.00 ps
because it formats the timer's figure in seconds. The flow's own report after it gives +8.91 ps.
TT was not looked at.
