release_1_0: make signoff with the release bars, SIGNOFF PASS
=============================================================

This is the release run of version 1.0, commit ``ab93b8e``. A fresh clone of that commit, with an
empty build folder, ran::

    make signoff SIGNOFF_FLAGS=--release

That is synthesis, the layout to GDS, the whole sign-off run with the release bars into
``build/signoff/scrubbird``, the hand-off views from the signed-off database and its parasitics,
their read-back, and the project's own checks. The clone stood at ``/work/release_1_0``, where the
sign-off command also found the locked limits to compare. The command took 1 h 53 min of wall
time, with 15 GB of peak memory.

The release bars leave nothing open: no row stands in ``signoff/pending`` or ``tb/pending``. The
layout and every figure are those of ``signoff_03``. Against it the commit adds the bench run
``test=skid_phases`` with the skid and link-level checks in every run, the sequencer proof, and
the standalone hand-off constraints with the read-back of the views. ``runs/signoff.csv`` had
been renewed with the three skid peak figures before this run, and the ``record`` check held all
25 recorded figures.

Report excerpt
--------------

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        14 of 14 items passed, 114 s
    PASS  coverage     3 of 3 items passed, 156 s
    PASS  mutants      2 of 2 items passed, 280 s
    PASS  gatesim      20 of 20 items passed, 870 s
    PASS  lvs          7 of 7 items passed, 822 s
    PASS  drc          3 of 3 items passed, 1278 s
    PASS  slack        42 of 42 items passed, 1353 s
    PASS  ir           2 of 2 items passed, 2393 s
    PASS  sdc          23 of 23 items passed, 5162 s
    PASS  routing      6 of 6 items passed, 5759 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS scrubbird: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The report gives ``"release": true`` and the verdict PASS. The mutant check still leaves the two
survivors that ``doc/spec.rst`` (Mutants) argues equivalent, now with their premises checked::

    note: survivor 3 (all): rtl/bank_sequencer.sv:98: 'free != '0' stuck at 1 in 'pop ? (free != '0) : (free > COUNT_WIDTH'(1))', in the logic of u_child_b.u_sequencer.room_take
    note: survivor 5 (all): rtl/skid_buffer.sv:50: u_broadcast.u_skid_b.in_valid stuck at 1 in 'in_valid & write_pointer[k]', in the logic of u_broadcast.u_skid_b.g_entry[5].u_gate.enable

The views and their read-back followed::

    reference clk u_child_b.u_queue.payloads[4][172]$_DFFE_PP_/CLK ss mean 278.721 latency 278.716 offset -0.005 ps
    reference clk u_child_b.u_queue.payloads[4][172]$_DFFE_PP_/CLK ff mean 172.814 latency 172.795 offset -0.019 ps
    read-back timing: PASS
    model against flat: PASS
    pins: 3411 listed, 3411 in the LEF, 3411 in the DEF; 3409 signal pins compared by edge, layer, place and order
    pin views: PASS

and the own checks::

    scan shift: 17 chains of up to 1512 flops, 24323 scan flops in all, at least 64 bits checked at each scan_out: PASS
    x check (RTL): 0 unknown values in 1365 core and 120 APB samples after both resets, rst_n alone and apb_presetn alone: PASS
    x check (netlist): 0 unknown values in 1365 core and 120 APB samples after both resets, rst_n alone and apb_presetn alone: PASS
    targets: SLVT 0 of 86589 cells, 0.0% (at most 28%) PASS, utilization 45.4%, die 277.776 x 173.610 um (1.600:1), floorplan check PASS: PASS
    skid depth 7: peak a 6, b 6, detector 6, bound 6: PASS
    skid depth 6: peak a 5, b 5, detector 5, bound 5: PASS
    sequencer room proof: DONE (PASS, rc=0)

Figures
-------

Figures marked "estimate" rest on the SRAM's typical-only timing view or on its abstract, which
has no layout.

==================================  ===================  ===================  ======================
Figure                              signoff_03           release_1_0          Limit
==================================  ===================  ===================  ======================
setup slack, func SS                +38.9 ps             +38.9 ps             >= 0
setup slack, shift SS               +153.5 ps            +153.5 ps            >= 0
hold slack, func and shift FF       +7.2 ps              +7.2 ps              >= 0
hold slack, func and shift SS       +18.0 ps             +18.0 ps             >= 0
setup into and out of the SRAMs     +260.6, +353.6 ps    +260.6, +353.6 ps    >= 0, estimate
hold into the SRAMs, FF             +10.8 ps             +10.8 ps             >= 0, estimate
clock skew                          18.8 ps              18.8 ps
port skew to the mean               12.4 ps              12.4 ps              30 ps
clock latency, SS                   279 ps               279 ps
clock slew                          26.5 ps              26.5 ps              60 ps
die area                            48,225 um2           48,225 um2           48,225 um2
utilization                         45.4%                45.4%                46%
DRC markers, judged rules           0                    0                    0, 101 of 504 windows
LVS                                 pass                 pass                 SRAMs as black boxes
static IR drop, VDD and VSS         1.12%, 0.94%         1.12%, 0.94%         3%, estimate
power, workload window (TT)         88.2 mW              88.2 mW              SRAM part estimate
SRAM power                          25.1 mW              25.1 mW              estimate
cells after synthesis               70,997               70,997               150,000
mutants caught                      28 of 30             28 of 30             26
control mutants caught              20 of 20             20 of 20             14
lines and branches covered          100%, 99.1%          100%, 99.1%          90%
skid peak at D = 7, each port       not run              6                    6
bench tests                         9                    10                   at most 12
==================================  ===================  ===================  ======================

The read-back of the hand-off views agreed with sign-off within 0.37 ps in every mode and corner
(setup and hold), and each Liberty model agreed with flat timing of its ports within 0.6 ps, but
for the setup of the downstream readies at SS, where the model asks 6.95 ps more than flat timing,
on the safe side. In ``shift`` the read-back uses a run-time copy of the kit's sequential Liberty
whose clock gate arcs are unconditional, as ``doc/integration.rst`` (Read-back of the views)
explains. With the kit's files as shipped, hold at SS reads 36.0 ps against sign-off's 18.0 ps.

Not run or unchecked
--------------------

Antennas have no rules in the kit. The DRC deck of the sign-off command covered 101 of the die's
504 windows. The SRAM has a typical timing view and no layout, so the paths into and out of it,
its power, the IR drop and the DRC and LVS over it are estimates. The IR drop is static, with the
supply fed over all M9 pins. Glitch power is left out, since the activity comes from a run without
cell delays. The two surviving mutants are argued equivalent, and the premises of the arguments
are checked in every bench run and, for the sequencer, proved at its own level given that a pop
never comes with every entry free, which rests on the operand queue and is not proved. The cause
of the 6.95 ps of pessimism in the downstream ready model was not found. Nothing was run at the
die level.
