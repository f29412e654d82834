closure_01: timing closure of the 1.25 GHz grade at 800 ps
==========================================================

This record gathers the closure of release 2.0 from release 1.3's layout to the closed layout
``route_13``, by the classes of setup endpoint that ``make setup-classes`` sorts (the class of
the startpoint, functional mode, SS, on sign-off's SS parasitics of each layout), with each
change and what failed on the way. The details stand in the records named in each row.

Classes before and after each change
------------------------------------

Each cell gives the endpoints within 89 ps of failing, those failing and the worst slack in ps.
Release 1.3's layout at 800 ps is the starting point; ``route_11`` is the grade's first layout
(synthesis and the whole flow at 800 ps, no RTL change, ``runs/route_10_11.rst``); ``route_13``
adds the RTL fix of the configuration load and the clock tree changes (``runs/route_13.rst``,
``runs/signoff_10_11.rst``). ``route_12`` (the RTL fix alone) was judged by sign-off's slack
check only (+9.3 ps), not by class.

======================  ========================  ========================  ========================
Class                   release 1.3 at 800 ps     ``route_11``              ``route_13``
======================  ========================  ========================  ========================
Downstream readies      800 / 598 / -43.7         692 / 0 / +33.9           743 / 0 / +33.2
Input ports             878 / 28 / -37.7          718 / 0 / +24.8           656 / 0 / +35.6
Reduction               241 / 241 / -41.1         241 / 0 / +36.9           230 / 0 / +41.3
``fill_bank``           533 / 72 / -37.1          0 / 0 / none              335 / 0 / +58.8
Queue and sequencer     832 / 101 / -37.2         264 / 0 / +32.2           228 / 0 / +43.9
Other                   108 / 48 / -28.6          24 / 0 / +51.4            82 / 0 / +46.6
All                     -43.7                     +24.8                     +33.2
Sign-off's setup, SS    not run at 800 ps         +17.3 (``signoff_09``)    +31.6 (``signoff_11``)
======================  ========================  ========================  ========================

Changes, in order
-----------------

=====================================  ===========================================  ==========================
Change                                 Path or figure it was made for               Record
=====================================  ===========================================  ==========================
Period from ``design.json``, SDC       every period-derived figure (G6)             ``c7e10cd``
bounds and scan budget follow it
Recovery floor 4% of the period,       release 1.3's layout enters the stage near   ``runs/route_10_11.rst``
fails only on its own swaps (G2)       -48 ps at 800 ps
Synthesis and layout at 800 ps         all 1,088 failing endpoints of release       ``runs/route_10_11.rst``
                                       1.3's layout (readies, reduction, queue,
                                       ``fill_bank``, input ports)
Hold margin 12 ps for input ports      ``par_dn_flit[120]`` into                    ``runs/route_10_11.rst``
on the routed layout                   ``u_broadcast.edge_flit[120]``, +5.4 ps at
                                       FF at sign-off
RTL: configuration load waits for      gate-level ``test=leaf`` (a port open 10     ``runs/signoff_09.rst``,
the APB reset (``8cc5a93``)            cycles after the core reset), not a timing   commit ``8cc5a93``
                                       path
Local and operand gates unpaired       ``u_reduction.operand_header_b[23]`` 49.6    ``runs/route_13.rst``
                                       ps after the mean (window 40 ps)
Sink clusters at most 40 um            mean ``clk`` 311.3 / 192.1 ps against        ``runs/route_13.rst``
                                       293.9 / 177.6; 6,978 hold buffers
Recovery stage finds swapped flops     swapped flops on a path under the floor      ``runs/route_13.rst``
by the timer's name                    were never put back
=====================================  ===========================================  ==========================

No RTL change was made for timing. The reduction keeps its stages (G1): its worst path runs from
``u_reduction.operand_a[104]`` into ``u_reduction.sum_flit[106]`` at +41.3 ps, with the operand
branch of the tree 6.6 ps before the tree's mean at FF. The readies keep their stage as well (G3):
their worst path runs from ``chb_dn_ready`` into ``u_broadcast.u_skid_b.out_flit[158]`` at
+33.2 ps. 77 hold buffers stand at the D pins of the skid output registers, 2 of them on a path
from a ready pin (counted on ``route_13``'s netlist; not counted on earlier layouts); the
readies' setup at SS and hold at FF both pass at sign-off. The ``shift`` paths from ``test_mode`` and the reset pins
(G4) are held to the 800 ps bound with no buffer tree and no exception: the worst is +34.8 ps,
from ``test_mode`` into ``u_child_b.u_ingress.drop_event``. The 21 input-port endpoints of G5 lie
in the input port class, whose worst is +35.6 ps.

Threshold voltage (G2): 5,562 LVT, 51,240 RVT and no SLVT cell of 56,802 (``make
check-targets``), 24,967 of them taken to RVT by the recovery stage. Leakage at TT is 0.54 mW, as
in release 1.3, and the static drop 0.99% on ``VDD`` and 0.87% on ``VSS``.

What failed
-----------

- ``signoff_09`` (``route_11``): the gate-level runs of ``test=leaf`` (fixed in the RTL by
  ``8cc5a93``) and the port register window (fixed in the tree by ``route_13``).
- ``route_12``: the mean arrival of ``clk`` 18.7 / 15.9 ps late, 6,978 hold buffers, an operand
  register 46.7 ps after the mean.
- Trials ``C2`` and ``D`` of ``route_13`` stopped in the recovery stage (FLW-0981). The stage's
  fault with bus-indexed names was found and fixed; ``D``'s stop remains untraced.
- ``signoff_10`` failed only on the pending row of the port register window that nothing failed
  under any more.
