power_01 and route_09: threshold voltage recovery on the routed layout
======================================================================

Release 1.3 keeps 2,273 hold buffers fewer than release 1.2, yet ``signoff_07`` measured
64.46 mW of workload power against release 1.2's 64.13 mW. ``runs/signoff_06.rst`` (Power and
IR drop) found why: the hold buffers drew only 1.2 mW together, since each delays one low-load
pin, while the other repair buffers, the clock tree and the flops drew a little more. This record
takes the power down by another route.

The cause
---------

The flow gives every flop and clock buffer the first threshold voltage that it is given (LVT),
and the flops draw 18.1 mW, more than any group but the SRAMs. Setup repair put most logic on
RVT already: of the 55,960 placed cells of ``route_08``, 26,243 were LVT, 22,902 of them the
scan flops. An RVT twin has the same footprint, pins and pin shapes, so it takes an LVT cell's
place in the routed layout with no change to a wire. In the kit's TT Liberty the SDFHx1's clock
pin draws about 6% less internal power in RVT, and its clock pin loads the tree 3% less
(0.477 against 0.492 fF); an RVT cell is slower, which costs setup and only adds hold.

The stage
---------

``flow/hooks/vt_recovery.tcl`` runs in the hold repair stage on the routed layout, once the
routed wires are extracted and timed at both corners, and before the hold repair rounds. Every
LVT cell of type CORE with an RVT twin is a candidate, but for the cells that drive a clock net
(the tree, the clock gates and the SRAM clock buffers), ties and cells marked dont_touch (the
spares). In steps of 200, 150, 110 and 80 ps, every candidate whose pins all keep at least that
much setup slack takes its RVT twin, and then every recovered cell on a path left under 35 ps
goes back to LVT, until no path is. The flow's extraction read setup 5.7 ps worse than sign-off's
on ``route_08`` (41.2 against 46.9 ps), so 35 ps in the flow should keep about 40 ps at sign-off.
The stage stops the flow if a path under the floor has no recovered cell on it, if twenty passes
leave one, or if slew and capacitance violations rise. A copy of the stage with a floor of 45 ps,
over the 41.2 ps that the routed layout starts from, stopped the flow as it should, in a scratch
copy of the build (``[ERROR FLW-0981] 1 paths under the setup floor of 45 ps with no recovered
cell on them``).

::

    [INFO FLW-0980] threshold voltage recovery: 24849 LVT cells may take RVT, 1385 clock cells keep LVT, worst setup 41.23 ps, electrical violations 0
    [INFO FLW-0983] step 200 ps: 19871 cells to RVT, 0 back to LVT, 19871 in all, worst setup 41.35 ps
    [INFO FLW-0983] step 150 ps: 1410 cells to RVT, 0 back to LVT, 21281 in all, worst setup 35.31 ps
    [INFO FLW-0983] step 110 ps: 1224 cells to RVT, 102 back to LVT, 22403 in all, worst setup 35.36 ps
    [INFO FLW-0983] step 80 ps: 913 cells to RVT, 335 back to LVT, 22981 in all, worst setup 35.41 ps
    [INFO FLW-0985] threshold voltage recovery: 22981 cells to RVT, 22029 of them flops
    [INFO FLW-0970] round 1: 0 hold endpoints under 8 ps, worst 9.91 ps

``route_09`` is ``route_08`` with this stage: every stage up to detailed routing is the same, and
3,262 cells stay LVT.

Partial sign-off run
--------------------

``so_vt`` (``signoff run signoff/scrubbird.toml --only power,slack,electrical``, 11 minutes) on
``route_09`` passed all three checks. ``make clock-mean`` on its parasitics put the mean
arrivals within 5 ps of release 1.2's.

==========================================  ==================  ==================
Figure                                      signoff_07          so_vt
                                            (``route_08``)      (``route_09``)
==========================================  ==================  ==================
power, workload window at TT                64.46 mW            63.34 mW
sequential cells                            18.09 mW            17.09 mW
clock network                               6.62 mW             6.57 mW
combinational cells                         14.63 mW            14.55 mW
leakage                                     0.59 mW             0.54 mW
setup at SS, ``func`` and ``shift``         +46.9, +85.5 ps     +46.8, +66.1 ps
hold at FF and SS, both modes               +7.3, +25.9 ps      +9.6, +26.3 ps
mean arrival of ``clk``, SS and FF          291.6, 178.0 ps     291.4, 177.9 ps
mean arrival of ``apb_pclk``, SS and FF     90.1, 50.2 ps       90.0, 50.1 ps
hold buffers (``make hold-classes``)        5,273               5,273
==========================================  ==================  ==================

The power falls by 1.12 mW, 0.79 mW under release 1.2's, almost all of it in the flops. The
worst setup path of ``shift`` at SS, from ``test_mode`` under an 889 ps ``set_max_delay`` into
``u_control.counts``, lost 19.4 ps to the RVT flops at its end and keeps 66.1 ps. Hold at FF
gained 2.4 ps. The figures of the whole sign-off run on ``route_09`` are ``signoff_08``'s
(``runs/signoff_08.rst``).
