signoff_06: release 1.3's new layout, whole sign-off, SIGNOFF PASS, figures recorded
====================================================================================

This run judged release 1.3's layout in the working build. The layout is ``route_07``
(``runs/route_06_07.rst``), a new full layout of release 1.2's RTL in release 1.2's footprint.
The run started at commit ``eaac9e2``, where ``scan_en`` is held at 1 in ``shift`` again, and the
commits after it up to the release commit change only documents, the hold repair stage's log line
(the same layout, byte for byte) and ``runs/signoff.csv``::

    signoff run signoff/scrubbird.toml --record --out build/signoff/scrubbird

It took 79 minutes, 63 of them in the two timer sessions that audit the constraints. The figures
of release 1.3 moved more than 2% against release 1.2's, so ``--record`` renewed
``runs/signoff.csv``.

Report excerpt
--------------

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  bench        15 of 15 items passed, 139 s
    PASS  mutants      2 of 2 items passed, 306 s
            note: survivor 5 (all): rtl/bank_sequencer.sv:98: 'free != '0' stuck at 1 ...
    PASS  equiv        6 of 6 items passed, 421 s
    PASS  frozen       4 of 4 items passed, 655 s
    PASS  lvs          7 of 7 items passed, 887 s
    PASS  slack        42 of 42 items passed, 978 s
    PASS  drc          3 of 3 items passed, 1636 s
            note: the deck ran on 89 of the die's 442 windows; --seed draws others
    PASS  ir           2 of 2 items passed, 2266 s
    PASS  clocks       16 of 16 items passed, 4696 s
    PASS  sdc          23 of 23 items passed, 4702 s
    N/A   record       23 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS scrubbird: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check compared the layout with release 1.1's final DEF as ``make eco-base`` rebuilds
it (release 1.2 has the same ports, pins and outline). Ports, pins, pin order and outline are
unchanged. Every cell may move in a new layout, and its figures show that they did
(``cells_moved=53325``, ``nets_rerouted=62501``).

Figures against release 1.2
---------------------------

==========================================  ==================  ==================
Figure                                      Release 1.2         signoff_06
                                            (``signoff_05``)
==========================================  ==================  ==================
setup at SS, ``func`` and ``shift``         +57.3, +90.0 ps     +48.8, +112.4 ps
hold at FF, both modes                      +6.8 ps             +7.1 ps
hold at SS, both modes                      +24.0 ps            +26.3 ps
mean clock arrival of ``clk``, SS and FF    293.9, 177.6 ps     291.6, 178.1 ps
mean arrival of ``apb_pclk``, SS and FF     90.8, 51.4 ps       89.8, 50.0 ps
port registers from the mean, at most       13.1 ps             16.7 ps
clock skew of ``clk``                       23.3 ps             30.9 ps
placed cells                                58,261              55,954
hold buffers (``make hold-classes``)        7,546               5,267
cell area                                   11,941.7 um2        11,802.7 um2
utilization                                 46.1%               45.7%
power, workload window at TT                64.13 mW            64.58 mW
static IR drop, ``VDD`` and ``VSS``         1.13%, 0.96%        1.12%, 1.00%
wire length                                 716,494 um          723,563 um
router violations, DRC markers judged       0, 0                0, 0
mutants caught                              29 of 30, 20 of 20  29 of 30, 20 of 20
==========================================  ==================  ==================

Power and IR drop
-----------------

The power rose by 0.45 mW although 2,266 hold buffers fewer are placed. Split by instance from
the run's ``power/instances.tsv`` against release 1.2's, the hold buffers draw 0.13 mW less,
while the other buffers that repair and placement put in draw 0.36 mW more (3,953 against 3,618
cells), the clock tree 0.17 mW more (with the root delay cell and 31 more cells) and the flops
0.10 mW more. Most hold buffers sit on scan shift paths, whose flops' outputs toggle with the
data, but each delays a single low-load pin, so together they drew only 1.2 mW in release 1.2.

The VDD drop fell to 1.12%, and the VSS drop rose from 0.96% to 1.00% (7.03 mV), at the same spot
as in release 1.2, beside child B's bank 1 at x = 219.3 um, y = 79.9 um. The cells within 12 um
of it draw the same power in both layouts (3.69 mW with the bank), so the rise comes from the
current of the rest of the block on the shared straps. Release 1.3 therefore misses its own target
of at most release 1.2's 0.96% on VSS by 0.04 points, and the die's share at the block's VSS pins
falls from 2.04% to 2.00% to hold the specification's 3%. The SRAM's share rests on the
specification's 3 mW for each macro and is an estimate.

Not run or unchecked
--------------------

The DRC deck ran on 89 of 442 windows. The SRAMs are black boxes in DRC and LVS, and their timing
and power rest on a typical view and the specification's figure. The kit has no antenna rules.
No fix of the VSS drop was tried in this run.
