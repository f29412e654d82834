signoff_02: whole sign-off run, SIGNOFF PASS
============================================

This run took the layout of this flow from synthesis to GDS (``make synth flow-final``, eight
threads, about nine minutes) and ran the whole sign-off on a saved copy of it::

    signoff run signoff/scrubbird.toml --record -D final=build/saved/run_1636/final \
      -D synth=build/saved/run_1636/synth.v

Both modes, SS, TT and FF, with extracted parasitics and 5% OCV. The verdict was SIGNOFF PASS with
28 checks passing and none open. The run took 1 h 56 min, most of it in the constraint audit of
``sdc``, ``constrained``, ``exceptions`` and ``clocks``. ``runs/signoff.csv`` holds the 20 recorded
figures that this run wrote. A second build from the same commit gave the same netlist and a
byte-identical final DEF.

What changed since signoff_01
-----------------------------

* The supply mesh now reaches the M6 straps through 0.544 um M7 straps under the M9 straps, with
  each via array at the kit's cut pitch. The M9-to-M6 via stacks had left 1 um M7 pads (M7.W.2)
  and V6 cuts 34 nm apart (V6.S.1-2-3), 1,240 markers in all.
* The scan stitching removes the tie and buffer cells that drove the scan outputs in the
  synthesized netlist. They had stayed on the port's old net, a second driver of every
  ``scan_out``.
* Each port that meets logic after the last repair gets a buffer beside its pin, and the SRAM
  clock pins hang on the register tree. The netlist simulation, which failed on the 06:39 layout
  of signoff_01, passes on this one. Its cause there was not isolated.

Report excerpt
--------------

::

    PASS  structure    7 of 7 items passed
    PASS  bench        13 of 13 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  gatesim      18 of 18 items passed
    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        42 of 42 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  clocks       16 of 16 items passed
    PASS  routing      6 of 6 items passed
    SIGNOFF PASS scrubbird: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures
-------

==================================  ==================  ==================================  ==============
Figure                              signoff_01          signoff_02                          Limit
==================================  ==================  ==================================  ==============
setup slack, func SS                +57.5 ps            +38.9 ps                            >= 0
setup slack, shift SS               +123.2 ps           +153.5 ps                           >= 0
hold slack, func and shift FF       +1.7 ps             +7.2 ps                             >= 0
hold slack, func and shift SS       +19.9 ps            +18.0 ps                            >= 0
TNS, setup and hold                 0                   0
clock skew                          20.4 ps             18.8 ps
port skew to the mean               11.7 ps             12.4 ps                             30 ps
clock latency, SS                   262 ps              279 ps
clock slew                          29.5 ps             26.5 ps                             60 ps
utilization                         46.1%               45.4%                               46%
cell area                           14,991 um2          14,662 um2
router violations                   0                   0                                   0
DRC markers, judged rules           1,240               0                                   0
DRC markers, stock rules            not recorded        54,174                              not judged
LVS                                 pass                pass (opens, shorts, ports, wells)
static IR drop, VDD and VSS         not measured        1.12%, 0.94%                        3%
power, workload window (TT)         not measured        88.2 mW                             none
cells after synthesis               70,997              70,997                              150,000
mutants caught                      27 of 30            27 of 30                            26
lines and branches covered          100%, 99.1%         100%, 99.1%                         90%
==================================  ==================  ==================================  ==============

Power splits into 13.5 mW of clock, 33.6 mW sequential, 16.1 mW combinational and 25.1 mW in
the four SRAMs (their Liberty and the specification's 3 mW each), with 0.59 mW of leakage. The
worst VDD drop, 7.8 mV, lies at a repair buffer at (248.3, 135.3) near child B's banks, and the
worst VSS drop, 6.6 mV, at child B's bank 0.

The project's own checks, on the same final netlist and DEF (``make checks``), also passed:
scan shift through all 17 chains (24,323 scan flops, at most 1,512 a chain), no unknown control
output after each reset in the RTL and the netlist, SLVT 0 of 86,589 cells, utilization 45.4%,
and the 1.600:1 outline with its pin sides. Clock arrival at the port registers
(``make flow-skew SKEW_STAGE=6_final SKEW_PARASITICS=extracted``):

=========  ======  ========  =========  ==============  ==============
Clock      Corner  Sinks     Mean (ps)  Ports low (ps)  Ports high (ps)
=========  ======  ========  =========  ==============  ==============
clk        slow    24,187    206.5      -18.9           +14.6
clk        fast    24,187    122.4      -9.8            +6.4
apb_pclk   slow    140       62.9       -0.3            +0.4
apb_pclk   fast    140       36.8       -0.2            +0.2
=========  ======  ========  =========  ==============  ==============

Not run or unchecked
--------------------

Antennas have no rules in the kit. The DRC deck ran on 101 of the die's 504 windows. The SRAM
has a typical timing view and no layout, so paths into it are estimates, and LVS and DRC take it
as its LEF pins. IR drop is static, with the supply fed over all M9 pins. Glitch power is left
out, since the activity comes from a run without cell delays. Three mutants survived this run (a
sequencer room compare, a skid buffer's clock-gate enable and the status snapshot start).

After this run
--------------

The bench then got sharper status checks in ``test=staggered``, with the copy age and the single
action of a clear settled in ``doc/interface.rst``. A partial run on the same saved layout
(``--only design,bench,coverage,mutants,gatesim --record``, folder ``bench_03``) passed all five
checks with the recorded figures unchanged. It catches 28 of 30 mutants and 20 of 20 in control
logic. The two survivors are argued equivalent in ``doc/spec.rst`` (Mutants). The RTL and the
layout did not change, so the other checks of this run still stand.
