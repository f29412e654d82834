release_1_1: make signoff with the release bars, SIGNOFF PASS
==============================================================

This is the release run of version 1.1, commit ``cc63481``. A fresh clone of that commit, with an
empty build folder, ran::

    make signoff SIGNOFF_FLAGS=--release

That is synthesis, the layout to GDS, the whole sign-off run with the release bars into
``build/signoff/scrubbird``, the hand-off views from the signed-off database and its parasitics,
their read-back, and the project's own checks. The clone stood at ``/work/release_1_1``, where the
sign-off command also found the locked limits to compare. The command took 1 h 31 min of wall time.

The synthesized netlist and the final DEF are byte-identical to those of the working build that
``signoff_04`` judged, and the ``record`` check held every figure that ``signoff_04`` had written
to ``runs/signoff.csv``. No row stands in ``signoff/pending`` or ``tb/pending``.

Report excerpt
--------------

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  bench        14 of 14 items passed, 111 s
    PASS  coverage     3 of 3 items passed, 166 s
    PASS  mutants      2 of 2 items passed, 256 s
    PASS  lvs          7 of 7 items passed, 724 s
    PASS  slack        42 of 42 items passed, 1237 s
    PASS  gatesim      20 of 20 items passed, 1269 s
    PASS  drc          3 of 3 items passed, 1418 s
    PASS  routing      6 of 6 items passed, 1569 s
    PASS  power        4 of 4 items passed, 1667 s
    PASS  ir           2 of 2 items passed, 2136 s
    PASS  clocks       16 of 16 items passed, 4510 s
    PASS  sdc          23 of 23 items passed, 4514 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS scrubbird: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The views and their read-back followed::

    reference clk u_child_b.u_queue.g_entry[12].header[11]$_DFF_P_/CLK ss mean 293.872 latency 293.890 offset 0.018 ps
    reference clk u_child_b.u_queue.g_entry[12].header[11]$_DFF_P_/CLK ff mean 177.637 latency 177.623 offset -0.013 ps
    read-back timing: PASS
    model against flat: PASS
    pins: 3411 listed, 3411 in the LEF, 3411 in the DEF; 3409 signal pins compared by edge, layer, place and order
    pin views: PASS

The read-back of the views agreed with sign-off within 1 ps in every mode and corner (setup and
hold; the largest difference is +0.99 ps on the ``test_mode`` path of ``shift`` at SS), and each
Liberty model agreed with flat timing of its ports within 0.6 ps in all 92 rows. The setup of the
downstream readies at SS, which release 1.0's model asked 6.95 ps too much, now reads 106.35 ps
in the model against 106.42 ps flat, since the model sessions time the inputs of one gate on one
net one at a time as sign-off does (``tools/views.tcl``). The views and their read-back tables are
equal, file by file, to those built from ``signoff_04``, and ``doc/integration.rst`` gives them.

and the own checks::

    scan shift: 17 chains of up to 1423 flops, 22901 scan flops in all, at least 64 bits checked at each scan_out: PASS
    x check (RTL): 0 unknown values in 1365 core and 120 APB samples after both resets, rst_n alone and apb_presetn alone: PASS
    x check (netlist): 0 unknown values in 1365 core and 120 APB samples after both resets, rst_n alone and apb_presetn alone: PASS
    targets: SLVT 0 of 58261 cells, 0.0% (at most 28%) PASS, utilization 46.1%, die 257.472 x 160.920 um (1.600:1), floorplan check PASS: PASS
    skid depth 6: peak a 6, b 6, detector 6, bound 6: PASS
    skid depth 5: peak a 5, b 5, detector 5, bound 5: PASS
    skid depth 5: root 512 flits in 1022 cycles, 0.501 flits per cycle, below full rate: PASS
    queue depth 13: 1.000 flits per cycle: PASS
    queue depth 12: 0.992 flits per cycle, below full rate: PASS
    sequencer room proof: DONE (PASS, rc=0)
    queue occupancy proof: DONE (PASS, rc=0)

Figures
-------

Figures marked "estimate" rest on the SRAM's typical-only timing view or on its abstract, which
has no layout.

==================================  ===================  ===================  ======================
Figure                              release_1_0          release_1_1          Limit
==================================  ===================  ===================  ======================
setup slack, func SS                +38.9 ps             +57.0 ps             >= 0
setup slack, shift SS               +153.5 ps            +87.9 ps             >= 0
hold slack, func and shift FF       +7.2 ps              +6.8 ps              >= 0
hold slack, func and shift SS       +18.0 ps             +24.0 ps             >= 0
setup into the SRAMs, SS            +260.6 ps            +215.0 ps            >= 0, estimate
hold into the SRAMs, FF             +10.8 ps             +11.3 ps             >= 0, estimate
TNS, setup and hold                 0                    0
clock skew                          18.8 ps              23.3 ps
port skew to the mean               12.4 ps              13.1 ps              30 ps
clock latency, SS                   279 ps               294 ps
clock slew                          26.5 ps              28.0 ps              60 ps
die                                 277.776 x 173.61 um  257.472 x 160.92 um  1.6:1
die area                            48,225 um2           41,432 um2           48,225 um2
utilization                         45.4%                46.1%                46%
cell area                           14,662 um2           11,942 um2
placed cells                        86,589               58,261
spare cells                         none                 460 and 46 ties
router violations                   0                    0                    0
DRC markers, judged rules           0                    0                    0, sampled windows
LVS                                 pass                 pass                 SRAMs as black boxes
static IR drop, VDD and VSS         1.12%, 0.94%         1.13%, 0.96%         3%, estimate
power, workload window (TT)         88.2 mW              64.1 mW              SRAM part estimate
SRAM power                          25.1 mW              25.1 mW              estimate
cells after synthesis               70,997               41,247               150,000
skid depth, queue depth             7, 14                6, 13
mutants caught                      28 of 30             29 of 30             26
control mutants caught              20 of 20             20 of 20             14
lines and branches covered          100%, 99.1%          100%, 99.0%          90%
skid peak, each port                6                    6                    6
throughput, latencies               1.000, 4, 3, 2       1.000, 4, 3, 2       1, 5, 3, 2
==================================  ===================  ===================  ======================

The changes behind the figures, in the order of the commits, are the skid buffers at their exact
room count and six entries, a clock gate for every entry of the header tables and operand queues,
the fronthaul's second stage holding the complement, the status snapshot's gate, operand queues of
13 entries, registers joined by synthesis, spare cells, the outline from the first full pass's
routed area (``route_01``), and the port budgets set again after global routing with 10 ps more
hold for the inputs behind clock gates (``route_02`` to ``route_05``). ``runs/area_01.rst`` gives
the module split of release 1.0 that they answer, ``doc/spec.rst`` (Size) that of release 1.1, and
``runs/signoff_04.rst`` the power split by kind and the ten worst paths of this layout.

Not run or unchecked
--------------------

Antennas have no rules in the kit. The DRC deck of the sign-off command covered 89 of 442 (101 of 504 in release 1.0) of the
die's windows. The SRAM has a typical timing view and no layout, so the paths into and out of it,
its power, the IR drop and the DRC and LVS over it are estimates. The IR drop is static, with the
supply fed over all M9 pins. Glitch power is left out, since the activity comes from a run without
cell delays. One mutant survives, the sequencer's room term, and ``doc/spec.rst`` (Mutants) shows
it equivalent by two proofs, which ``make checks`` runs. With 13 queue entries the locked bench's
``test=batch32`` leaves two slots unread where its stall expects one, so it no longer catches a
release rule that counts the remaining reads one short. ``test=skid_phases`` still catches such a
copy. The hand-off SDC counts the core ports from a register behind a clock gate, so with the
kit's Liberty as shipped a timer leaves the ``shift`` ports without a reference, and the read-back
of that mode uses a run-time copy with unconditional gate arcs, as in release 1.0. Nothing was run
at the die level.
