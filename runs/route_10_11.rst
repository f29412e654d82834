route_10 and route_11: the first layouts of the 1.25 GHz grade
=================================================================

Both runs take release 1.2's RTL, unchanged, through synthesis and the whole flow at a core
period of 800 ps, set once in ``design.json``. The flow scripts are release 1.3's, with the
threshold voltage recovery floor at 4% of the period and, in ``route_11``, a hold margin of its
own for input ports in the repair stage on the routed layout. Synthesis gave 42,308 cells
(40,867 at 889 ps) and estimated the clock 23 ps short, with the worst path from
``chb_dn_ready`` into ``u_broadcast.u_skid_b.out_flit[148]``. The flow took 2.5 minutes on 8
threads.

Where the 89 ps went
--------------------

Release 1.3's layout, rebuilt from ``b115fce`` and timed at 800 ps on sign-off's SS parasitics of
that layout (``signoff run signoff/scrubbird.toml --only parasitics``), fails 1,088 functional
endpoints. ``route_11`` fails none. Both columns come from ``make setup-classes`` (the project's
own timer session on sign-off's SS parasitics, with the functional SDC at 800 ps), which sorts the
endpoints within 89 ps of failing by the class of their startpoint.

======================  ========================  ========================
Class                   release 1.3 at 800 ps     ``route_11`` (``signoff_09``)
                        under 89 / failing /      under 89 / failing /
                        worst (ps)                worst (ps)
======================  ========================  ========================
Downstream readies      800 / 598 / -43.7         692 / 0 / +33.9
Input ports             878 / 28 / -37.7          718 / 0 / +24.8
Reduction               241 / 241 / -41.1         241 / 0 / +36.9
``fill_bank``           533 / 72 / -37.1          0 / 0 / none
Queue and sequencer     832 / 101 / -37.2         264 / 0 / +32.2
Other                   108 / 48 / -28.6          24 / 0 / +51.4
All                     -43.7                     +24.8
======================  ========================  ========================

No RTL change was needed. Release 1.3's layout was sized and repaired against 889 ps, so its
paths stop where they met that clock. The grade's synthesis builds the lane logic, the ready
fan-out and the queue selects for 800 ps, and the flow's timing-driven placement and repair then
close every class. The readies and the reduction keep their stage boundaries (``doc/spec.rst``,
The 1.25 GHz grade). Sign-off's own worst setup on ``route_11`` is +17.3 ps, from
``fh_in_data[476]`` into ``u_fronthaul.first_data[476]``, 7.5 ps under the project's session,
because sign-off chooses its own reference register for the port budgets.

Threshold voltage recovery
--------------------------

The recovery stage now starts from the period (floor 32 ps) and leaves alone the 178 endpoints
that were under the floor before any swap. Its rounds on ``route_11``::

    [INFO FLW-0986] threshold voltage recovery: floor 32 ps at a period of 800 ps, 178 endpoints under it before any swap
    [INFO FLW-0980] threshold voltage recovery: 28923 LVT cells may take RVT, 1506 clock cells keep LVT, worst setup 15.83 ps, electrical violations 0
    [INFO FLW-0983] step 200 ps: 17577 cells to RVT, 0 back to LVT, 17577 in all, worst setup 15.94 ps
    [INFO FLW-0983] step 150 ps: 2486 cells to RVT, 0 back to LVT, 20063 in all, worst setup 15.94 ps
    [INFO FLW-0983] step 110 ps: 3042 cells to RVT, 340 back to LVT, 22765 in all, worst setup 15.94 ps
    [INFO FLW-0983] step 80 ps: 2169 cells to RVT, 569 back to LVT, 24365 in all, worst setup 15.94 ps
    [INFO FLW-0985] threshold voltage recovery: 24365 cells to RVT, 21196 of them flops

With release 1.3's fixed 35 ps floor the stage would have stopped at its first step, since 178
endpoints held less than that with no recovered cell on them. No cell is SLVT: the grade closes
with LVT and RVT alone.

Hold
----

``route_10``'s partial sign-off run ``so_r10`` (``--only slack,electrical,clocks``) read +5.4 ps
of hold at FF on ``par_dn_flit[120]`` into ``u_broadcast.edge_flit[120]``, where the flow's
extraction read +9.6 ps, under the grade's floor of +6.8 ps. Paths from input ports read worse at
sign-off because sign-off takes its own reference register for the port budgets. ``route_11``
repairs them to 12 ps in the stage on the routed layout (``HOLD_ECO_PORT_MARGIN``), which added
two delay cells in place of one. ``signoff_09`` then read +9.6 ps at FF and +26.7 ps at SS on
internal skid paths.

The hold buffers rose to 6,221 (``make hold-classes``), over the 5,500 that the grade may keep
and 948 more than release 1.3's 5,273. The input ports took 3,655 (2,987), of which 1,220 are on
``fh_in_data``, and the paths behind ``u_reduction.u_operand_gate`` took 960 (320 in release
1.3). The setup repair at 800 ps makes the local and operand branches of the clock tree part
further, so the stage pair of ``u_local.u_gate`` and ``u_reduction.u_operand_gate`` no longer
shares its arrival. Neither cause was tried in this run.

Figures
-------

==============================  ====================  ====================  ====================
Figure                          ``route_10``          ``route_11``          release 1.3
==============================  ====================  ====================  ====================
Setup at SS, func (sign-off)    +17.3 ps              +17.3 ps              +46.8 ps at 889 ps
Setup at SS, shift (sign-off)   +34.8 ps              +34.8 ps              +66.1 ps
Hold at FF (sign-off)           +5.4 ps               +9.6 ps               +9.6 ps
Placed cells                    58,485                58,486                55,960
LVT / RVT / SLVT cells          not counted           6,073 / 52,413 / 0    3,262 / 52,698 / 0
Hold buffers                    not counted           6,221                 5,273
Router violations               0                     0                     0
==============================  ====================  ====================  ====================

route_12
--------

``route_12`` is the same flow on the RTL that holds the configuration load until the APB reset has
ended (commit ``8cc5a93``, ``runs/signoff_09.rst``), built in a working folder of its own. Its
partial sign-off runs passed the gate-level runs on both netlists, crossings, structure and
equivalence (``so_proto``), and slack and electrical rules (``so_r12``): setup +9.3 ps (func) and
+40.8 ps (shift) at SS, hold +9.0 ps at FF and +23.4 ps at SS. On ``so_r12``'s parasitics the
mean arrival of ``clk`` is 312.6 ps at SS and 193.5 ps at FF (``make clock-mean``), 18.7 and
15.9 ps later than release 1.2's, and ``u_reduction.operand_b[218]`` lies 46.7 ps after the mean.
It has 6,978 hold buffers. The small change of netlist moved the tree by 27 ps of mean arrival,
but the operand registers end late in both runs, which points at the operand gate's branch
rather than at chance.

What failed or went unchecked: the hold buffer count is over its limit, and the gate-level runs
of ``signoff_09`` failed (``runs/signoff_09.rst``). ``route_10``'s placed cell count is
``route_11``'s less its one extra delay cell, not counted separately.
