signoff_01: first whole sign-off run on the routed layout
=========================================================

This was the first whole sign-off run, on the routed layout written at 06:39 from the
synthesized netlist of RTL commit 0c59f02 (``signoff run signoff/scrubbird.toml -D final=...``,
both modes, SS, TT and FF). The verdict was SIGNOFF FAIL with 19 checks passing.

Timing closed on the first routed layout. Setup and hold pass in both modes at every corner with
extracted parasitics and 5% OCV, and the clocks, port budgets, constraints and exceptions pass::

    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    PASS  sdc          23 of 23 items passed
    PASS  routing      6 of 6 items passed
    PASS  lvs          7 of 7 items passed

==============================  ============  ================================
Figure                          Measured      Limit
==============================  ============  ================================
setup slack, func SS            +57.5 ps      >= 0
setup slack, shift SS           +123.2 ps     >= 0
hold slack, func and shift FF   +1.7 ps       >= 0
hold slack, func SS             +19.9 ps      >= 0
clock skew                      20.4 ps
port skew to the mean           11.7 ps       30 ps
clock latency, SS               262 ps
clock slew                      29.5 ps       60 ps
utilization                     46.1%         46%
router violations               0             0
DRC markers (judged)            1,240         0
cells after synthesis           70,997        150,000 (1.5 x the planned size)
mutants caught                  27 of 30      26
lines and branches covered      100%, 99.1%   90%
==============================  ============  ================================

The failures, each now a row in ``signoff/pending``:

* gatesim. Every bench run passes on the synthesized netlist and fails on the routed one, from
  every start, with the same message::

      first cycles after the core reset, cycle 199: a port is open (loc_in_ready 0 par_dn_ready 1 ...)

  The core shows its configuration as loaded right after reset. rtl and equiv point to the same
  place: 15 registers (``u_apb.offer[0..11]`` and three more) and two SRAM data inputs differ from
  the RTL. The team's own equivalence check proves this netlist equal to the RTL when registers
  may start in any state, so the fault lies in reset or power-up behaviour that a later layout
  step changed. The cause was not found in this session, and power and IR drop, which run the
  workload on the routed netlist, could not be measured.
* structure. The 17 ``scan_out`` ports keep the tie cell of the RTL beside the last flop of the
  stitched chain. The stitching must remove the tie.
* drc. 1,240 markers in the 101 windows checked: 190 of M7.W.2 (M7 wider than 640 nm) and 1,050
  of V6.S.1-2-3, all in the power grid's via stacks from M9 down to the M6 straps. The grid's
  M6 to M7 connection needs a wider cut pitch and narrower M7 landing pads.
* electrical. ``det_out_ready`` and three ``scan_out`` ports meet logic with no buffer.
* record. ``runs/signoff.csv`` is written only by a whole run with ``--record``.

Not run or unchecked: antenna (the kit has no rules), levels and faults (none listed). The SRAM
has a typical view only, so every path that touches it is an estimate.
