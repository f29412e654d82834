release_2_0: release 2.0 from a clean checkout of cd568e3, SIGNOFF PASS with the release bars
=============================================================================================

A fresh clone of commit ``cd568e3``, release 2.0, beside the project's checkout and with an empty
build folder (a link to a cache folder), ran::

    make signoff SIGNOFF_FLAGS=--release

It took 59 minutes, 45 of them in the sign-off run. The make target built the RTL's netlist,
rebuilt release 1.1 from commit ``cc63481`` in ``build/base_1_1`` (``scrubbird.def: OK`` against
``eco/base_1_1.sha256``) as the start of the frozen check, built release 2.0's layout
(``route_13``) from the netlist, ran the whole sign-off of ``scrubbird_1g25`` with the release
bars, wrote the views, read them back and ran the project's own checks. The final DEF is
byte-identical to that of the working build that ``signoff_11`` judged (SHA-256
``aa222e68abdebd48...``).

Report excerpt
--------------

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  frozen       4 of 4 items passed, 301 s
    PASS  slack        42 of 42 items passed, 513 s
    PASS  gatesim      22 of 22 items passed, 586 s
    PASS  ir           2 of 2 items passed, 1044 s
    PASS  clocks       16 of 16 items passed, 2720 s
    PASS  sdc          23 of 23 items passed, 2723 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS scrubbird_1g25: 30 passed; not applicable: antenna, rebuilt, levels, faults

The lock was compared, nothing was pending, and every figure lies within 2% of
``runs/signoff.csv``. The frozen check kept release 1.1's ports, pins, pin order and outline.
After the sign-off run ``make signoff`` printed ``lef check: PASS`` (3,411 pins with 3,432 shapes
and 13 obstruction layers equal to release 1.2's summary), the mean arrivals of ``clk`` at
295.6 and 178.3 ps (+1.7 and +0.7 ps from the die's 293.9 and 177.6 ps) and of ``apb_pclk`` at
89.9 and 49.8 ps (-0.9 and -1.6 ps), ``clock-mean-bad`` refusing means 10 ps later, ``hold
buffers: 5132 against at most 5500: PASS``, the own checks at the grade's period (scan shift
through 17 chains, X checks on RTL and netlist, targets with SLVT 0 of 56,802 cells and
utilization 46.0%, the skid and queue depth runs, the sequencer, queue and ``config_refused``
proofs), ``read-back timing: PASS`` (setup at SS 1.50 ps under sign-off's in both modes, within
2 ps), ``model against flat: PASS`` and ``pin views: PASS``, with
``u_broadcast.u_skid_a.g_entry[2].stored[55]`` as the reference of ``clk`` in both hand-off SDC
files (0.003 ps late at SS, 0.205 ps early at FF).

Figures beside release 1.3
--------------------------

==========================================  ===================  ===================
Figure                                      release_1_3          release_2_0
==========================================  ===================  ===================
period of ``clk``                           889 ps               800 ps
setup slack at SS, ``func``                 +46.8 ps             +31.6 ps
setup slack at SS, ``shift``                +66.1 ps             +34.8 ps
hold slack at FF, both modes                +9.6 ps              +9.4 ps
hold slack at SS, both modes                +26.3 ps             +30.6 ps
port registers from the mean, at most       16.2 ps              13.7 ps
clock skew of ``clk``                       31.8 ps              27.3 ps
mean arrival of ``clk``, SS and FF          291.4, 177.9 ps      295.6, 178.3 ps
mean arrival of ``apb_pclk``, SS and FF     90.0, 50.1 ps        89.9, 49.8 ps
placed cells                                55,960               56,802
LVT, RVT, SLVT cells                        3,262, 52,698, 0     5,562, 51,240, 0
hold buffers (``make hold-classes``)        5,273                5,132
input port, scan shift                      2,987, 812           3,224, 715
fronthaul stage, other                      621, 853             396, 797
cell area                                   11,798.5 um2         11,894.8 um2
utilization                                 45.7%                46.0%
power, workload window at TT                63.3 mW              69.3 mW
leakage at TT                               0.54 mW              0.54 mW
static IR drop, VDD and VSS                 0.93%, 0.83%         0.99%, 0.87%
DRC, judged markers                         0, 89 of 442         0, 89 of 442 windows
router violations                           0                    0
cells after synthesis                       40,867               41,918
mutants caught, control                     29 of 30, 20 of 20   29 of 30, 20 of 20
spares                                      46 groups, 460, 46   46 groups, 460, 46
                                            ties, none used      ties, none used
==========================================  ===================  ===================

The figures are those of ``signoff_11`` to the digit, since the layout is the same; the cell
counts are ``make check-targets``'s, without taps and fillers. The worst setup path of each class
is in ``runs/closure_01.rst``, the clock tree's changes in ``runs/route_13.rst``, and the DRC
draws of further windows of this layout in ``runs/drc_02.rst`` (13 more draws, all clean, 304 of
442 windows in all).

Not run or unchecked
--------------------

The SRAM has a typical timing view and no layout, so paths through it, its power and DRC and LVS
over it are estimates. The kit has no antenna rules. The DRC deck ran on 89 of 442 windows in
this run; with the 13 further draws of ``drc_02`` 304 windows were checked, and 37 of the 46
M7 straps over the banks lie in at least one of them. Seeds 15 to 42 were not run on this
layout. The IR drop is static, fed over all M9 pin shapes. With the kit's Liberty as shipped, a
timer that holds ``scan_en`` at 1 leaves the registers behind the clock gates untimed in
``shift``; the held read-back rows and an integrator time that mode with the gates' arcs
unconditional (``doc/integration.rst``). The protocol model does not hold the configuration load
until the APB reset has ended (the model is locked).
