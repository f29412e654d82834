signoff_03: make signoff from a clean checkout, SIGNOFF PASS
============================================================

This is the closure run. A fresh clone of commit ``b86b265``, with an empty build folder, ran
every step in one command::

    make signoff

That is synthesis, the layout to GDS, the hand-off views, the whole sign-off run into
``build/signoff/scrubbird`` and the project's own checks on the final netlist and DEF. The clone
stood at ``/var/cache/scrubbird/clean_03/repo``. The whole command took 2 h 01 min of wall time,
with 15 GB of peak memory, and the layout steps about 12 minutes of it. The commit holds the
locked limits with the frozen outline as a goal (die area at most 48,225 um2).

The synthesized netlist and the final DEF are byte-identical to those of the build behind
signoff_02, and every figure of the run equals that run's. The ``record`` check held all 22
recorded figures, so nothing was recorded again.

Report excerpt
--------------

::

    N/A   lock         (no locked copy beside the clone, so nothing was compared)
    PASS  bench        13 of 13 items passed, 113 s
    PASS  mutants      2 of 2 items passed, 254 s
    PASS  gatesim      18 of 18 items passed, 1070 s
    PASS  lvs          7 of 7 items passed, 1385 s
    PASS  drc          3 of 3 items passed, 1434 s
    PASS  slack        42 of 42 items passed, 1793 s
    PASS  ir           2 of 2 items passed, 2474 s
    PASS  clocks       16 of 16 items passed, 6220 s
    PASS  sdc          23 of 23 items passed, 6226 s
    PASS  routing      6 of 6 items passed, 6715 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS scrubbird: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock check had nothing to compare, because the clone's parent folder holds no locked copy.
The release run ``release_1_0`` compares it.

The own checks that followed also passed::

    scan shift: 17 chains of up to 1512 flops, 24323 scan flops in all, at least 64 bits checked at each scan_out: PASS
    x check (RTL): 0 unknown values in 1365 core and 120 APB samples after both resets, rst_n alone and apb_presetn alone: PASS
    x check (netlist): 0 unknown values in 1365 core and 120 APB samples after both resets, rst_n alone and apb_presetn alone: PASS
    targets: SLVT 0 of 86589 cells, 0.0% (at most 28%) PASS, utilization 45.4%, die 277.776 x 173.610 um (1.600:1), floorplan check PASS: PASS

Figures
-------

Figures marked "estimate" rest on the SRAM's typical-only timing view or on its abstract, which
has no layout.

==================================  ===================  ===================  ==============
Figure                              signoff_02           signoff_03           Limit
==================================  ===================  ===================  ==============
setup slack, func SS                +38.9 ps             +38.9 ps             >= 0
setup slack, shift SS               +153.5 ps            +153.5 ps            >= 0
hold slack, func and shift FF       +7.2 ps              +7.2 ps              >= 0
hold slack, func and shift SS       +18.0 ps             +18.0 ps             >= 0
setup into and out of the SRAMs     not listed           +260.6, +353.6 ps    >= 0, estimate
hold into the SRAMs, FF             not listed           +10.8 ps             >= 0, estimate
TNS, setup and hold                 0                    0
clock skew                          18.8 ps              18.8 ps
port skew to the mean               12.4 ps              12.4 ps              30 ps
clock latency, SS                   279 ps               279 ps
clock slew                          26.5 ps              26.5 ps              60 ps
die area                            48,225 um2           48,225 um2           48,225 um2
utilization                         45.4%                45.4%                46%
cell area                           14,662 um2           14,662 um2
router violations                   0                    0                    0
DRC markers, judged rules           0                    0                    0, 101 of 504 windows
DRC markers, stock rules            54,174               54,174               not judged
LVS                                 pass                 pass                 SRAMs as black boxes
static IR drop, VDD and VSS         1.12%, 0.94%         1.12%, 0.94%         3%, estimate
power, workload window (TT)         88.2 mW              88.2 mW              SRAM part estimate
SRAM power                          25.1 mW              25.1 mW              estimate
cells after synthesis               70,997               70,997               150,000
mutants caught                      27 of 30             28 of 30             26
control mutants caught              not listed           20 of 20             14
lines and branches covered          100%, 99.1%          100%, 99.1%          90%
==================================  ===================  ===================  ==============

signoff_02 caught 27 of 30 mutants. The bench gained sharper status checks between the two runs
(``runs/signoff_02.rst``, After this run), which catch the status snapshot mutant.

The DRC deck of the sign-off command checks 101 of the die's 504 windows of 10 um. The SRAM
power is what its Liberty and the specification's 3 mW each give, and the IR drop uses that
power, with the supply fed over all M9 pins.

Worst paths
-----------

``make worst-paths`` lists the worst endpoints of this run's timing tables.

=========  ========================================================  =======================
Slack      Ten worst hold endpoints at FF (func and shift alike)     Path
=========  ========================================================  =======================
+7.2 ps    ``u_broadcast.edge_flit[235]``                            from ``par_dn_flit``
+7.5 ps    ``u_child_a.u_ingress.flit_r1[199]``                      from ``cha_up_flit``
+8.4 ps    ``u_child_a.u_ingress.flit_r1[261]``                      from ``cha_up_flit``
+8.6 ps    ``u_local.flit[157]``                                     from ``loc_in_flit``
+8.8 ps    ``u_child_a.u_ingress.flit_r1[256]``                      from ``cha_up_flit``
+9.4 ps    ``u_child_a.u_ingress.flit_r1[26]``                       from ``cha_up_flit``
+9.8 ps    ``u_fronthaul.first_data[193]``                           from ``fh_in_data``
+9.8 ps    ``u_child_a.u_ingress.flit_r1[117]``                      from ``cha_up_flit``
+9.9 ps    ``u_fronthaul.first_data[273]``                           from ``fh_in_data``
+9.9 ps    ``u_fronthaul.first_data[312]``                           from ``fh_in_data``
=========  ========================================================  =======================

All ten are input port registers, and 97 of the 100 worst hold endpoints are. Their inputs have
a minimum delay of zero against the mean clock arrival, so the margin is the pin buffer and
wire less the hold time and the 8 ps of uncertainty. Child A's west edge has six of the ten,
spread over several lanes and the header, so no lane stands out. The first SRAM path is 19th
(+10.8 ps, write data into child A's bank 0), and it is an estimate.

=========  ========================================================  =======================
Slack      Ten worst setup endpoints at SS (func)                    Path
=========  ========================================================  =======================
+38.9 ps   ``u_reduction.sum_flit[110]``                             lane 6 adder
+42.0 ps   ``u_child_b.u_queue.spare[4]``                            from ``loc_in_valid``
+49.1 ps   ``u_control.loc_in_ready``                                from ``loc_in_valid``
+53.7 ps   ``u_reduction.sum_flit[187]``                             lane 11 adder
+54.7 ps   ``u_reduction.sum_flit[188]``                             lane 11 adder
+55.5 ps   ``u_broadcast.u_skid_b.out_flit[268]``                    from ``chb_dn_ready``
+55.9 ps   ``u_reduction.sum_flit[99]``                              lane 6 adder
+55.9 ps   ``u_reduction.sum_flit[103]``                             lane 6 adder
+56.1 ps   ``u_reduction.sum_flit[98]``                              lane 6 adder
+56.2 ps   ``u_reduction.sum_flit[100]``                             lane 6 adder
=========  ========================================================  =======================

Seven of the ten are the reduction's sum register in lanes 6 and 11, each from the local operand
of its lane. The other three start at ports with the full budget behind them: the local valid
into child B's spare count and into the local ready, and child B's downstream ready into the
select of its skid buffer's 280-bit output register. No SRAM path is near. The first ends at
child B's bank 0 address with +260.6 ps, and the SRAM read data have +353.6 ps. In shift mode the
worst setup is ``test_mode`` into child B's tracker at +153.5 ps, under its 889 ps bound.

A later ECO should keep the input port registers and the buffers in front of them where they
are. Any cell swapped to a faster one there, a port register moved further from its pin buffer,
or a later clock at child A's edge takes from the 7.2 ps of hold. Setup has its least margin in
the adders of lanes 6 and 11 and on the three port paths, so cells added near the reduction or
on ``loc_in_valid`` and the downstream readies need a timing check at SS first.

Not run or unchecked
--------------------

Antennas have no rules in the kit. The lock check had nothing to compare (see above). The SRAM
has a typical timing view and no layout, so the paths into and out of it, its power and the DRC
and LVS over it are estimates. Glitch power is left out. The two surviving mutants stand as
argued in ``doc/spec.rst`` (Mutants). The skid depth runs, the bench's premise checks and the
sequencer proof came in later commits and were run in ``release_1_0``, not here.
