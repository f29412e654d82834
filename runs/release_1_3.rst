release_1_3: release 1.3 from a clean checkout of b115fce, SIGNOFF PASS with the release bars
=============================================================================================

A fresh clone of commit ``b115fce``, release 1.3, with an empty build folder (a link to a cache
folder), ran::

    make signoff SIGNOFF_FLAGS=--release

It took 45 minutes, 36 of them in the sign-off run. The make target built the RTL's netlist,
rebuilt release 1.1 from commit ``cc63481`` in ``build/base_1_1`` (``scrubbird.def: OK`` against
``eco/base_1_1.sha256``) as the start of the frozen check, built release 1.3's layout
(``route_09``) from the netlist, ran the whole sign-off with the release bars, wrote the views,
read them back and ran the project's own checks. The final DEF is byte-identical to that of the
working build that ``signoff_08`` judged (SHA-256 ``769ed5be53a975e8...``).

Report excerpt
--------------

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  frozen       4 of 4 items passed, 320 s
    PASS  ir           2 of 2 items passed, 959 s
    PASS  sdc          23 of 23 items passed, 2156 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS scrubbird: 30 passed; not applicable: antenna, rebuilt, levels, faults

The lock was compared, and every figure lies within 2% of ``runs/signoff.csv``. The frozen check
kept release 1.1's ports, pins, pin order and outline. After the sign-off run ``make signoff``
printed ``lef check: PASS``, the four mean arrivals within 5 ps of release 1.2's and
``clock-mean-bad`` refusing means 10 ps later, ``hold buffers: 5273 against at most 5500: PASS``,
the own checks (scan shift through 17 chains, X checks on RTL and netlist, targets, skid and
queue depth runs, the three proofs), ``read-back timing: PASS``, ``model against flat: PASS``
and ``pin views: PASS``, with ``u_broadcast.u_skid_det.g_entry[4].stored[44]`` as the reference
of ``clk`` in both hand-off SDC files (0.017 ps late at SS, 0.070 ps late at FF).

Figures beside release 1.2
--------------------------

==========================================  ===================  ===================
Figure                                      release_1_2          release_1_3
==========================================  ===================  ===================
setup slack at SS, ``func``                 +57.3 ps             +46.8 ps
setup slack at SS, ``shift``                +90.0 ps             +66.1 ps
hold slack at FF, both modes                +6.8 ps              +9.6 ps
hold slack at SS, both modes                +24.0 ps             +26.3 ps
port registers from the mean, at most       13.1 ps              16.2 ps
clock skew of ``clk``                       23.3 ps              31.8 ps
mean arrival of ``clk``, SS and FF          293.9, 177.6 ps      291.4, 177.9 ps
mean arrival of ``apb_pclk``, SS and FF     90.8, 51.4 ps        90.0, 50.1 ps
placed cells                                58,261               55,960
hold buffers (``make hold-classes``)        7,546                5,273
input port, scan shift                      2,943, 2,724         2,987, 812
fronthaul stage, other                      734, 1,145           621, 853
cell area                                   11,941.7 um2         11,798.5 um2
utilization                                 46.1%                45.7%
power, workload window at TT                64.1 mW              63.3 mW
static IR drop, VDD and VSS                 1.13%, 0.96%         0.93%, 0.83%
DRC, judged markers                         0, 89 of 442         0, 89 of 442 windows
router violations                           0                    0
cells after synthesis                       40,867               40,867
mutants caught, control                     29 of 30, 20 of 20   29 of 30, 20 of 20
spares                                      46 groups, 460, 46   46 groups, 460, 46
                                            ties, none used      ties, none used
==========================================  ===================  ===================

The figures are those of ``signoff_08`` to the digit, since the layout is the same.
``runs/hold_02.rst`` sets the hold buffers by class against the estimates of ``hold_01`` (on
``route_07``, six fewer than here), ``runs/ir_01.rst`` gives the supply straps over the banks,
and ``runs/power_01.rst`` the threshold voltage recovery.

An earlier release run, of commit ``f8d3683`` (``route_08``, before the recovery), in a clone
outside the project's usual place, also gave SIGNOFF PASS (29 passed, the lock not applicable
there since the locked files were out of its reach) with the figures of ``signoff_07``, and its
views read back. It is not a release: release 1.3 is ``b115fce``.

Not run or unchecked
--------------------

The SRAM has a typical timing view and no layout, so paths through it, its power and DRC and LVS
over it are estimates, and the IR drop rests on the specification's 3 mW for each bank. The kit
has no antenna rules. The DRC deck ran on 89 of 442 windows, in which 20 of the 46 M7 straps over
the banks lie in part. The IR drop is static, fed over all M9 pin shapes. With the kit's Liberty as
shipped, a timer that holds ``scan_en`` at 1 leaves the registers behind the clock gates, and now
also the hand-off's reference register of ``clk``, untimed in ``shift``; the held read-back rows
and an integrator time that mode with the gates' arcs unconditional (``doc/integration.rst``).
