route_13: the clock tree of the 1.25 GHz grade brought back to the die's mean arrival
======================================================================================

``route_12`` (release 2.0's RTL, commit ``8cc5a93``) left three targets of the grade open: the
mean arrival of ``clk`` (312.6 / 193.5 ps at SS / FF on sign-off's parasitics, against release
1.2's 293.9 / 177.6 ps within 5 ps), two reduction operand registers 46.7 ps after the mean
(sign-off's window is 40 ps), and 6,978 hold buffers against at most 5,500. All three follow the
clock tree, so this record changes only the tree and judges each change on the flow's own
extraction of the final layout (``make flow-skew SKEW_STAGE=6_final SKEW_PARASITICS=extracted``)
and on ``make hold-classes``, before any sign-off run. ``route_13`` is the layout that takes the
chosen changes (commits ``59adc46``, ``04be4a7`` and ``ab9c871``); its sign-off figures are
``signoff_11``'s, SIGNOFF PASS (``runs/signoff_10_11.rst``).

Every run below is the whole flow on the same synthesized netlist of release 2.0's RTL, each in a
working folder of its own, on 4 threads (``route_13`` itself on 8; its final DEF is byte for
byte that of the 4-thread run ``E``). The tree trials are the tree stage alone, run on ``B``'s
placement.

Where the late tree came from
-----------------------------

The tree builder, left to its own sink clusters, built ``clk`` one level deeper than release 1.3's
tree (depth 7 to 9, 1,249 buffers), with 310.4 to 328.4 ps of latency at the tree stage. The
stage pair of ``u_local.u_gate`` and ``u_reduction.u_operand_gate`` fed both gates from one net,
and at 800 ps the operand branch below it ended late: that branch held the late port registers
and 913 hold buffers. The ``BUFx6f`` at the clock root, which release 1.3 needed to come up to
the die's mean, then put the grade's tree later still.

Full layouts
------------

Mean arrivals and the port registers' latest offset from the mean are the flow's extraction of
each final layout; setup is the flow's worst at SS after the threshold voltage recovery.

====  ===========================================  ===============  ============  ===========  =========
Run   Change (each from the one above unless       Mean ``clk``     Latest port   Hold         Setup
      said)                                        SS / FF (ps)     register,     buffers      (ps)
                                                                    SS / FF (ps)
====  ===========================================  ===============  ============  ===========  =========
base  ``route_12``'s settings                      311.3 / 192.1    46.8 / --     6,978        +5.4
A     the local / operand stage pair removed       310.2 / 191.6    19.8 / 21.7   6,460        +10.7
B     A, no root delay cell                        298.5 / 184.1    21.5 / 22.7   6,617        +3.3
C1    B, leaf slew aim 45 ps                       297.3 / 181.1    16.9 / 15.7   5,705        +14.3
C2    B, leaf slew aim 55 ps                       stopped          --            --           --
D     B, sink clusters at most 60 um               stopped          --            --           --
E     A, sink clusters at most 40 um               294.4 / 176.9    12.1 / 13.1   5,132        +25.2
====  ===========================================  ===============  ============  ===========  =========

``C2`` and ``D`` stopped in the recovery stage (FLW-0981, below). ``base`` is ``route_12``'s flow
rebuilt in a working folder; its FF offset was not read. ``A``
moves the mean by only 1 ps but takes the operand registers back into the window and the
operand branch's hold buffers from 913 to 279. Taking the root delay cell out (``B``) moves the
mean by 11.7 / 7.5 ps, still 4.6 / 6.5 ps over the die's figure, and costs setup on the ready
paths.

Tree trials
-----------

The tree stage alone on ``B``'s placement, timed on the placement's estimate of that stage
(``SKEW_STAGE=4_cts``), which reads about 12 / 8 ps later than the final extraction. None has
the root delay cell.

=================================  ===============  ===============  ============  ========  =====
Option of the tree builder         Mean ``clk``     Range at SS      Latest port   Buffers   Depth
                                   SS / FF (ps)     (ps)             register,
                                                                     SS / FF (ps)
=================================  ===============  ===============  ============  ========  =====
none (``B``)                       310.5 / 192.5    300.9 to 329.2   18.7 / 19.1   1,249     7-9
leaf slew aim 30 ps                301.0 / 185.0    294.2 to 328.1   27.1 / 15.8   1,691     9-11
leaf slew aim 25 ps                327.2 / 198.0    316.2 to 355.4   28.2 / 18.7   1,807     9-10
no timing-driven skew              311.7 / 190.0    303.5 to 363.3   51.6 / 31.1   1,404     7-8
sink clusters at most 80 um        303.9 / 186.1    294.5 to 344.6   40.7 / 21.4   1,434     7-9
sink clusters at most 60 um        304.4 / 184.6    297.6 to 317.4   13.0 / 8.6    1,421     7-8
sink clusters at most 50 um        304.2 / 184.1    297.3 to 334.9   30.7 / 19.0   1,457     7-9
sink clusters at most 40 um        293.6 / 176.9    286.0 to 304.2   10.5 / 12.6   1,429     7-9
slew aim 30 ps, clusters 60 um     296.3 / 181.5    289.6 to 310.2   13.8 / 9.1    1,517     8-9
=================================  ===============  ===============  ============  ========  =====

Two further trials changed nothing or made it later: clock gate copies allowed (the same tree
as ``B``) and 100 um between tree buffers (315.1 to 332.6 ps at the tree stage). The cluster
span is not monotonic in its effect, but 40 um gave the earliest tree and the tightest port
window, 12.4 ps of mean arrival earlier at SS than ``B``, about as much as the root delay cell
adds. ``E`` therefore keeps the root delay cell and takes 40 um clusters.

The recovery stage's stop
-------------------------

``C2`` and ``D`` stopped in the threshold voltage recovery stage with paths under the 32 ps
floor and no recovered cell found on them. Tracing ``D``'s path (into
``u_broadcast.u_skid_b.out_flit[258]``, 31.88 ps, above the floor before any swap) found a
fault in the stage: the timer names instances without the escapes that the database keeps in
bus indices, so a swapped flop on such a path was never found and put back. Commit ``04be4a7``
finds swapped cells by the timer's name. It changes ``route_13`` (835 cells put back at the
80 ps step, where ``E`` put back 416; 24,967 cells on RVT, 21,133 of them flops), but ``D``
still stops on the same path after it, with no swapped cell on the path. Two scratch copies of
the stage, not kept, also put back the swapped cells on the leaf clock nets of the path's two
registers and on the nets of the path without bus indices (those with indices were not looked
up), and then kept the registers beside the port budgets' reference register out of the swaps;
the first stopped on the same path at 31.88 ps, the second at 31.75 ps. The cause is not found.
``D`` was not carried on, since ``E`` met every target that ``D`` was tried for.

route_13
--------

``route_13`` is ``E`` with the recovery stage's fix. On the flow's extraction:

==================================  =====================  =====================
Figure                              ``route_13``           ``route_12``
==================================  =====================  =====================
Mean ``clk`` at SS / FF             294.4 / 176.9 ps       311.3 / 192.1 ps
Mean ``apb_pclk`` at SS / FF        88.5 / 49.3 ps         not read
Port registers from the mean, SS    -5.4 to +12.1 ps       up to +46.8 ps
Tree depth, buffers (tree stage)    7 to 9, 1,429          7 to 9, 1,249
Hold buffers (make hold-classes)    5,132                  6,978
- input ports                       3,224                  3,712
- scan shift                        715                    not read
- fronthaul stage                   396                    not read
- other                             797                    not read
Worst setup (flow, SS)              +25.2 ps               +5.4 ps
Cells on RVT after recovery         24,967                 not read
Global route, edges over capacity   13                     not read
Router violations                   0                      0
==================================  =====================  =====================

What was not done here: no sign-off run judged ``A`` to ``E``; their figures are the flow's own.
The trials' working folders are not kept.
