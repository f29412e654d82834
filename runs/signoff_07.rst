signoff_07: release 1.3's layout with the SRAM bank straps, whole sign-off, SIGNOFF PASS
========================================================================================

This run judged ``route_08`` (``runs/ir_01.rst``) in the working build: release 1.3's layout
``route_07`` with a VDD and a VSS M7 strap in every 5.4 um over each SRAM bank, added ahead of
global routing, so that placement and the clock tree are ``route_07``'s. It ran at commit
``c400c4c`` with ``make signoff SIGNOFF_FLAGS=--record``, which runs::

    signoff run signoff/scrubbird.toml --out build/signoff/scrubbird --record

and then the views, their read-back and the project's own checks, whose scripts for the hand-off
constraints and the read-back are those of commit ``3fa13f9``. The sign-off run took 35 minutes
(2,107 s). Its figures differ from
``signoff_06``'s by less than 2%, but its layout is new, so ``--record`` renewed
``runs/signoff.csv`` (commit ``f8d3683``).

Report excerpt
--------------

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  bench        15 of 15 items passed, 90 s
    PASS  equiv        6 of 6 items passed, 175 s
    PASS  mutants      2 of 2 items passed, 220 s
            note: survivor 5 (all): rtl/bank_sequencer.sv:98: 'free != '0' stuck at 1 ...
    PASS  frozen       4 of 4 items passed, 293 s
    PASS  grid         7 of 7 items passed, 306 s
    PASS  lvs          7 of 7 items passed, 408 s
    PASS  slack        42 of 42 items passed, 449 s
    PASS  routing      6 of 6 items passed, 680 s
    PASS  drc          3 of 3 items passed, 704 s
            note: the deck ran on 89 of the die's 442 windows; --seed draws others
    PASS  ir           2 of 2 items passed, 869 s
            note: static, with ideal supplies: VDD over its 11 pin shapes on M9; VSS over its 12 pin shapes on M9
    PASS  clocks       16 of 16 items passed, 2105 s
    PASS  sdc          23 of 23 items passed, 2107 s
    N/A   record       23 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS scrubbird: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check compared the layout with release 1.1's final DEF as ``make eco-base`` rebuilds
it: ports, pins, pin order and outline are unchanged.

Figures
-------

==========================================  ==================  ==================  ==================
Figure                                      Release 1.2         signoff_06          signoff_07
                                            (``signoff_05``)    (``route_07``)      (``route_08``)
==========================================  ==================  ==================  ==================
setup at SS, ``func`` and ``shift``         +57.3, +90.0 ps     +48.8, +112.4 ps    +46.9, +85.5 ps
hold at FF, both modes                      +6.8 ps             +7.1 ps             +7.3 ps
hold at SS, both modes                      +24.0 ps            +26.3 ps            +25.9 ps
mean clock arrival of ``clk``, SS and FF    293.9, 177.6 ps     291.6, 178.1 ps     291.6, 178.0 ps
mean arrival of ``apb_pclk``, SS and FF     90.8, 51.4 ps       89.8, 50.0 ps       90.1, 50.2 ps
port registers from the mean, at most       13.1 ps             16.7 ps             16.1 ps
clock skew of ``clk``                       23.3 ps             30.9 ps             31.9 ps
placed cells                                58,261              55,954              55,960
hold buffers (``make hold-classes``)        7,546               5,267               5,273
cell area                                   11,941.7 um2        11,802.7 um2        11,798.5 um2
utilization                                 46.1%               45.7%               45.7%
power, workload window at TT                64.13 mW            64.58 mW            64.46 mW
static IR drop, ``VDD`` and ``VSS``         1.13%, 0.96%        1.12%, 1.00%        0.94%, 0.83%
wire length                                 716,494 um          723,563 um          725,294 um
router violations, DRC markers judged       0, 0                0, 0                0, 0
==========================================  ==================  ==================  ==================

The mean arrivals are ``make clock-mean``'s on this run's parasitics, all within 5 ps of release
1.2's (``clk`` -2.3 and +0.4 ps, ``apb_pclk`` -0.7 and -1.3 ps). ``make clock-mean-bad`` refused
means 10 ps later. The worst setup path of ``shift`` at SS runs from ``test_mode``, bounded by
``set_max_delay`` 889 ps, to ``u_control.counts[1][14]`` through the reset bypass logic, with
85.5 ps to spare. Placement and tree are ``route_07``'s, so the 27 ps that this path lost came at
global routing or later, where the new straps are the only change in the inputs.

Power and IR drop
-----------------

The static drop is 6.55 mV (0.94%) on VDD, at child B's bank 0, and 5.83 mV (0.83%) on VSS, at a
clock buffer near the centre (x = 128.7 um, y = 56.7 um), within release 1.2's 1.13% and 0.96%.
The die's share at the block's pins may therefore stay at 1.87% on VDD and 2.04% on VSS as in
release 1.2. Power fell by 0.11 mW against ``signoff_06`` and stays 0.33 mW over release 1.2's:
clock network 6.62 mW, sequential cells 18.09 mW, combinational cells 14.63 mW, SRAMs 25.13 mW,
leakage 0.59 mW. ``runs/signoff_06.rst`` (Power and IR drop) gives where the difference from
release 1.2 lies. The SRAM's share rests on the specification's 3 mW for each macro and is an
estimate.

DRC over the new straps
-----------------------

The 89 window files ``drc/window*.gds`` of this run hold, whole, the shapes within 0.6 um of their
windows, and 20 of the 46 new M7 straps appear in them, each over part of its length, with the
vias there. No marker was judged in any window. The router's checker, which sign-off's routing
check runs over the whole die, found no violation.

Views and own checks
--------------------

After the sign-off run, ``make signoff`` built the views from its parasitics and ran the project's
checks, all of which passed:

- ``make lef-check``: 3,411 pins with 3,432 shapes and 13 obstruction layers, equal to release
  1.2's summary.
- ``make hold-classes``: 5,273 hold buffers, all in a class, against at most 5,500; input port
  2,987, scan shift 812, fronthaul stage 621, other 853. ``hold-classes-bad`` refused a limit of
  1,000.
- ``make checks``: scan shift of the 17 chains (22,902 scan flops), the X checks of RTL and
  netlist, the targets (SLVT 0 of 55,960 cells, utilization 45.7%), the skid, queue and
  sequencer checks and the three property proofs.
- ``make views-check``: the read-back of timing, the Liberty models against flat timing (92 rows,
  none beyond 2 ps), the LEF and the pin order. Every held timing row lies within 0.46 ps of
  sign-off, now that the shift file counts from the same reference register as the functional
  one (``doc/integration.rst``, Read-back of the views).

Not run or unchecked
--------------------

The DRC deck ran on 89 of 442 windows. The SRAMs are black boxes in DRC and LVS, and their timing
and power rest on a typical view and the specification's figure. The kit has no antenna rules.
