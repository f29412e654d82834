signoff_04: whole sign-off of release 1.1's layout, SIGNOFF PASS, figures recorded
==================================================================================

This run judged the layout of ``route_05`` in the working build. That layout was built from commit
``64e350b``, and the commits after it up to this record change only documents::

    signoff run signoff/scrubbird.toml --record --out build/signoff/scrubbird

It took 68 minutes. The two timer sessions that audit the constraints, one for each mode at SS,
took most of it. With ``--record`` the run wrote its 23 main figures to ``runs/signoff.csv`` in
place of release 1.0's, so its ``record`` check compared nothing. The figures moved with the area
recovery of the RTL (commits ``23acc2a`` to ``e035d82``), the register joins of synthesis
(``b0e4f00``) and the new outline (``2398975``). This is the one time they were recorded for
release 1.1, and the release run holds itself to them.

Report excerpt
--------------

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  bench        14 of 14 items passed, 98 s
    PASS  coverage     3 of 3 items passed, 160 s
    PASS  mutants      2 of 2 items passed, 296 s
    PASS  equiv        6 of 6 items passed, 321 s
    PASS  rtl          6 of 6 items passed, 461 s
    PASS  lvs          7 of 7 items passed, 726 s
    PASS  slack        42 of 42 items passed, 954 s
    PASS  gatesim      20 of 20 items passed, 955 s
    PASS  drc          3 of 3 items passed, 1151 s
    PASS  power        4 of 4 items passed, 1292 s
    PASS  routing      6 of 6 items passed, 1338 s
    PASS  ir           2 of 2 items passed, 1624 s
    PASS  clocks       16 of 16 items passed, 4022 s
    PASS  sdc          23 of 23 items passed, 4027 s
    PASS  goals        6 of 6 items passed, 0 s
    N/A   record       23 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS scrubbird: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The mutant check caught 29 of 30 and 20 of 20 in control logic. Its one survivor is the
sequencer's room term that ``doc/spec.rst`` (Mutants) shows equivalent by two proofs::

    note: survivor 4 (all): rtl/bank_sequencer.sv:98: 'free != '0' stuck at 1 in 'pop ? (free != '0) : (free > COUNT_WIDTH'(1))', in the logic of u_child_b.u_sequencer.room_take

The project's own checks on the final netlist and DEF (``make checks`` with ``CHECK_NETLIST`` and
``TARGET_DEF`` set as ``make signoff`` sets them) passed::

    scan shift: 17 chains of up to 1423 flops, 22901 scan flops in all, at least 64 bits checked at each scan_out: PASS
    x check (RTL): 0 unknown values in 1365 core and 120 APB samples after both resets, rst_n alone and apb_presetn alone: PASS
    x check (netlist): 0 unknown values in 1365 core and 120 APB samples after both resets, rst_n alone and apb_presetn alone: PASS
    targets: SLVT 0 of 58261 cells, 0.0% (at most 28%) PASS, utilization 46.1%, die 257.472 x 160.920 um (1.600:1), floorplan check PASS: PASS
    skid depth 6: peak a 6, b 6, detector 6, bound 6: PASS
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
Figure                              release_1_0          signoff_04           Limit
==================================  ===================  ===================  ======================
setup slack, func SS                +38.9 ps             +57.0 ps             >= 0
setup slack, shift SS               +153.5 ps            +87.9 ps             >= 0
hold slack, func and shift FF       +7.2 ps              +6.8 ps              >= 0
hold slack, func and shift SS       +18.0 ps             +24.0 ps             >= 0
setup into the SRAMs, SS            +260.6 ps            +215.0 ps            >= 0, estimate
hold into the SRAMs, FF             +10.8 ps             +11.3 ps             >= 0, estimate
clock skew                          18.8 ps              23.3 ps
port skew to the mean               12.4 ps              13.1 ps              30 ps
clock latency, SS                   279 ps               294 ps
clock slew                          26.5 ps              28.0 ps              60 ps
die area                            48,225 um2           41,432 um2           48,225 um2
utilization                         45.4%                46.1%                46%
cell area                           14,662 um2           11,942 um2
placed cells                        86,589               58,261
wire length                         833,116 um           716,131 um
router violations                   0                    0                    0
DRC markers, judged rules           0                    0                    0, 89 of 442 windows
LVS                                 pass                 pass                 SRAMs as black boxes
static IR drop, VDD                 1.12%                1.13%                3%, estimate
power, workload window (TT)         88.2 mW              64.1 mW              SRAM part estimate
cells after synthesis               70,997               41,247               150,000
mutants caught                      28 of 30             29 of 30             26
control mutants caught              20 of 20             20 of 20             14
lines and branches covered          100%, 99.1%          100%, 99.0%          90%
==================================  ===================  ===================  ======================

Power by kind, over the steady window of the workload run at TT, with the split that
``runs/area_01.rst`` used (SRAMs hold their Liberty power and 3 mW each):

==================  ===========  ===========
Kind                release_1_0  signoff_04
==================  ===========  ===========
registers           33.57 mW     17.99 mW
SRAMs               25.10 mW     25.12 mW
combinational       16.07 mW     14.58 mW
clock network       13.50 mW     6.45 mW
total               88.24 mW     64.13 mW
==================  ===========  ===========

The registers and the clock network gave back 22.6 mW, almost all in the operand queues and
header tables, whose flops now load only when written. Leakage is 0.59 mW at TT, as before.

Worst paths
-----------

``make worst-paths`` lists the worst endpoints of this run's timing tables.

=========  =========================================================  ============================
Slack      Ten worst hold endpoints at FF (func and shift alike)      Path
=========  =========================================================  ============================
+6.8 ps    ``u_child_b.u_ingress.flit_r1[78]``                        from ``chb_up_flit``
+8.1 ps    ``u_broadcast.u_skid_det.out_flit[205]`` (SI)              from ``scan_in[12]``
+8.3 ps    ``u_broadcast.edge_flit[148]``                             from ``par_dn_flit``
+9.4 ps    ``u_child_b.u_queue.g_entry[10].payload[111]`` (SI)        from ``u_reduction.operand_b``
+9.6 ps    ``u_child_b.u_ingress.flit_r1[200]``                       from ``chb_up_flit``
+9.7 ps    ``u_child_b.u_headers.g_entry[60].stored[17]`` (SI)        from ``u_reduction.sum_flit``
+9.9 ps    ``u_broadcast.edge_flit[20]``                              from ``par_dn_flit``
+10.0 ps   ``u_child_b.u_ingress.flit_r1[279]``                       from ``chb_up_flit``
+11.1 ps   ``u_broadcast.edge_flit[17]``                              from ``par_dn_flit``
+11.2 ps   ``u_child_b.u_ingress.flit_r1[30]``                        from ``chb_up_flit``
=========  =========================================================  ============================

Seven of the ten are input port registers of child B's link and of the parent downlink, whose
inputs have a minimum delay of zero against the mean clock arrival. The other three are scan
paths from one chain's flop to the next, two of them into gated entries of child B's queue and
header table. The fronthaul inputs, the worst in ``route_03``, no longer appear. The first SRAM
path is 11th (+11.3 ps, write data into child A's bank 0), an estimate.

=========  =========================================================  ============================
Slack      Ten worst hold endpoints at SS (func and shift alike)      Path
=========  =========================================================  ============================
+24.0 ps   ``u_child_b.u_headers.g_entry[60].stored[17]`` (SI)        from ``u_reduction.sum_flit``
+25.4 ps   ``u_child_b.u_queue.g_entry[4].payload[186]`` (SI)         from ``u_skid_det.write_pointer``
+27.5 ps   ``u_child_b.u_queue.g_entry[10].payload[111]`` (SI)        from ``u_reduction.operand_b``
+28.2 ps   ``u_child_b.u_queue.g_entry[3].payload[63]`` (SI)          from ``u_skid_det.occupancy``
+29.8 ps   ``u_broadcast.u_skid_b.out_flit[274]`` (SI)                from ``u_ingress.flit_r1``
+34.2 ps   ``u_broadcast.u_skid_det.out_flit[205]`` (SI)              from ``scan_in[12]``
+34.3 ps   ``u_child_b.u_queue.g_entry[3].payload[115]`` (SI)         from ``u_reduction.operand_b``
+34.3 ps   ``u_broadcast.edge_flit[162]`` (SI)                        from ``u_skid_a.out_flit``
+35.4 ps   ``u_broadcast.centre_flit[218]``                           from ``u_broadcast.edge_flit``
+36.0 ps   ``u_child_b.u_queue.g_entry[2].payload[6]`` (SI)           from ``u_reduction.operand_b``
=========  =========================================================  ============================

At SS the scan paths lead. Nine of the ten end on a scan input, most of them where a chain steps
from the reduction or the detector's skid buffer into a gated entry of child B's queue or header
table, whose clock comes through the entry's gate. In release 1.0 the port registers led at SS
too (+18.0 ps, ``loc_in_flit[157]``), and in release 1.1 the first one holds +39.4 ps there
(``par_dn_flit[148]``).

=========  =========================================================  ============================
Slack      Ten worst setup endpoints at SS (func)                     Path
=========  =========================================================  ============================
+57.0 ps   ``u_broadcast.u_skid_b.out_flit[161]``                     from ``chb_dn_ready``
+57.3 ps   ``u_reduction.sum_flit[55]``                               lane 3 adder
+58.0 ps   ``u_reduction.sum_flit[56]``                               lane 3 adder
+58.3 ps   ``u_broadcast.u_skid_a.out_flit[217]``                     from ``cha_dn_ready``
+58.4 ps   ``u_reduction.sum_flit[57]``                               lane 3 adder
+58.5 ps   ``u_reduction.sum_flit[61]``                               lane 3 adder
+58.7 ps   ``u_reduction.sum_flit[53]``                               lane 3 adder
+58.7 ps   ``u_reduction.sum_flit[50]``                               lane 3 adder
+58.7 ps   ``u_reduction.sum_flit[59]``                               lane 3 adder
+58.9 ps   ``u_reduction.sum_flit[54]``                               lane 3 adder
=========  =========================================================  ============================

Eight of the ten are lane 3's sum register, all from one local operand bit
(``u_reduction.operand_local[52]``), and two are the downstream readies into the select of their
skid buffer's output register. In ``shift`` the worst setup is ``test_mode`` into child A's
tracker at +87.9 ps, under its 889 ps bound. The first SRAM path ends at child A's bank 0 address
with +215.0 ps, and the worst path into the operand queue entries, which the SRAM read data also
reach, starts at the bank select with +216.7 ps.

A later ECO should keep the port registers of child B and of the parent downlink, and the
buffers in front of them, where they are, since they hold the least hold margin. Setup has its
least margin in lane 3's adder and on the downstream readies.

Not run or unchecked
--------------------

Antennas have no rules in the kit. The DRC deck covered 89 of the die's 442 windows, and 52,293
markers in 15 rules that stock blocks also break were not judged. The SRAM has a typical timing
view and no layout, so the paths into and out of it, its power, the IR drop and the DRC and LVS
over it are estimates. The IR drop is static, with the supply fed over all M9 pins. Glitch power
is left out, since the activity comes from a run without cell delays. The views were not part of
this run.
