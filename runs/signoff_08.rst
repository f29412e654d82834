signoff_08: release 1.3's layout with RVT cells where setup allows, whole sign-off, SIGNOFF PASS
================================================================================================

This run judged ``route_09`` (``runs/power_01.rst``) in the working build: ``route_08`` with the
threshold voltage recovery step in the hold repair stage, which gives 22,981 cells, 22,029 of
them flops, their RVT twins. It ran at commit ``47a5761`` with
``make signoff SIGNOFF_FLAGS=--record``, which runs::

    signoff run signoff/scrubbird.toml --out build/signoff/scrubbird --record

and then the views, their read-back and the project's own checks. The sign-off run took 36
minutes (2,165 s). The power moved by 1.7%, and ``--record`` renewed ``runs/signoff.csv``
(commit ``b115fce``, release 1.3).

Report excerpt
--------------

::

    PASS  lock         3 of 3 items passed
    PASS  mutants      2 of 2 items passed, 219 s
            note: survivor 5 (all): rtl/bank_sequencer.sv:98: 'free != '0' stuck at 1 ...
    PASS  frozen       4 of 4 items passed, 279 s
    PASS  drc          3 of 3 items passed, 709 s
            note: the deck ran on 89 of the die's 442 windows; --seed draws others
    PASS  power        4 of 4 items passed, 752 s
    PASS  routing      6 of 6 items passed, 794 s
    PASS  ir           2 of 2 items passed, 950 s
    PASS  clocks       16 of 16 items passed, 2162 s
    PASS  sdc          23 of 23 items passed, 2165 s
    N/A   record       23 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS scrubbird: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every other check (size, structure, design, bench, coverage, crossings, equiv, placement, grid,
macros, rtl, lvs, parasitics, electrical, slack, corners, gatesim, exceptions, constrained,
goals) passed too.

Figures
-------

==========================================  ==================  ==================  ==================
Figure                                      Release 1.2         signoff_07          signoff_08
                                            (``signoff_05``)    (``route_08``)      (``route_09``)
==========================================  ==================  ==================  ==================
setup at SS, ``func`` and ``shift``         +57.3, +90.0 ps     +46.9, +85.5 ps     +46.8, +66.1 ps
hold at FF, both modes                      +6.8 ps             +7.3 ps             +9.6 ps
hold at SS, both modes                      +24.0 ps            +25.9 ps            +26.3 ps
mean clock arrival of ``clk``, SS and FF    293.9, 177.6 ps     291.6, 178.0 ps     291.4, 177.9 ps
mean arrival of ``apb_pclk``, SS and FF     90.8, 51.4 ps       90.1, 50.2 ps       90.0, 50.1 ps
port registers from the mean, at most       13.1 ps             16.1 ps             16.2 ps
clock skew of ``clk``                       23.3 ps             31.9 ps             31.8 ps
placed cells                                58,261              55,960              55,960
hold buffers (``make hold-classes``)        7,546               5,273               5,273
cell area                                   11,941.7 um2        11,798.5 um2        11,798.5 um2
utilization                                 46.1%               45.7%               45.7%
power, workload window at TT                64.13 mW            64.46 mW            63.34 mW
static IR drop, ``VDD`` and ``VSS``         1.13%, 0.96%        0.94%, 0.83%        0.93%, 0.83%
wire length                                 716,494 um          725,294 um          725,294 um
router violations, DRC markers judged       0, 0                0, 0                0, 0
mutants caught                              29 of 30, 20 of 20  29 of 30, 20 of 20  29 of 30, 20 of 20
==========================================  ==================  ==================  ==================

The mean arrivals are ``make clock-mean``'s on this run's parasitics, all within 5 ps of release
1.2's (``clk`` -2.5 and +0.2 ps, ``apb_pclk`` -0.8 and -1.4 ps). Cell area and wire length are
``signoff_07``'s, since an RVT cell has its LVT twin's footprint and no wire changed. The power
splits into 6.57 mW in the clock network, 17.09 mW in the sequential cells, 14.55 mW in the
combinational cells and 25.13 mW in the SRAMs, with 0.54 mW of leakage. The SRAMs' share rests
on the SRAM's typical-only Liberty and is an estimate. It is not the specification's 3 mW for each
SRAM (12 mW for the four), which serves only the IR drop analysis. The worst VSS drop (5.78 mV) lies just below child B's bank 0
(x = 226.5 um, y = 31.9 um), and the worst VDD drop (6.54 mV) at that bank.

Views and own checks
--------------------

All passed after the sign-off run:

- ``make lef-check``: 3,411 pins with 3,432 shapes and 13 obstruction layers, equal to release
  1.2's summary.
- ``make hold-classes``: 5,273 hold buffers against at most 5,500; ``hold-classes-bad`` refused
  a limit of 1,000.
- ``make checks``: scan shift of the 17 chains (22,902 scan flops), the X checks of RTL and
  netlist, the targets (SLVT 0 of 55,960 cells, utilization 45.7%), the skid, queue and
  sequencer checks and the three property proofs.
- ``make views-check``: every held timing row within 0.22 ps of sign-off, 92 rows of Liberty
  models against flat timing with none beyond 2 ps (the largest, 1.23 ps, is the setup of
  ``loc_in_*`` at SS), the LEF and the pin order.

Not run or unchecked
--------------------

The DRC deck ran on 89 of 442 windows; 20 of the 46 M7 straps over the banks lie in part in them.
The SRAMs are black boxes in DRC and LVS, and their timing and power rest on a typical view and
the specification's figure. The kit has no antenna rules.
