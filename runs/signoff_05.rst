signoff_05: the metal-only patch of release 1.2, whole sign-off, SIGNOFF PASS, figures recorded
===============================================================================================

This run judged release 1.2's layout in the working build: release 1.1's layout, built again
from commit ``cc63481`` by ``make eco-base``, with the patch of ``make eco`` on it. The run
started at commit ``a7b5f1d``, and the commits after it up to this record change only documents,
the hand-off views' scripts and ``runs/signoff.csv``::

    signoff run signoff/scrubbird.toml --record --out build/signoff/scrubbird

It took 62 minutes, most of it in the two timer sessions that audit the constraints.

The base and the patch
----------------------

The rebuilt base's final DEF has the SHA-256 that ``eco/base_1_1.sha256`` holds
(``79104c8d...bd518c``), so the patch lands on release 1.1's own layout::

    scrubbird.def: OK

The patch's routing session connected the change list's 32 pins and routed its 23 nets, with the
wires of the other 60,880 nets held as special wires. The router ended with no violation, in
12 seconds::

    [INFO FLW-0974] 32 connections on 23 nets
    [INFO FLW-0975] 60880 nets held as special wires
    [INFO DRT-0199]   Number of violations = 0.
    splice: 13 nets rerouted, 10 nets added, 60986 nets in all

The 23 nets are the 10 new ones, the 8 nets of release 1.1 that the patch taps (``net53``,
``net1734``, ``_24725_``, ``net36``, ``_25344_``, ``_24811_``, ``_24730_`` and ``_24802_``), the
old next state of ``prdata[11]`` (``_24833_``), the leaf net ``clknet_leaf_5_apb_pclk``, the port
net ``apb_pwdata[11]``, and the tie nets ``spare_0_low`` and ``spare_1_low``. A second ``make eco``
from the same inputs gave a byte-identical final DEF and netlist. The GDS differs only in its
time stamps.

The frozen check compared the patched layout with the rebuilt base::

    PASS  frozen       13 of 13 items passed, 572 s
            note: clock_tree: frozen.except allows 1 changes
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=23

Ports, base layers, clock tree (with ``spare_1_flop`` as its one new sink), pins, pin order and
outline are unchanged, and so are V7, M8, V8, M9, V9 and Pad. The nets rerouted are exactly the
change list's 23. The patch's wires lie on M1 to M7 (M2 78 um, M3 81 um, M4 175 um, M5 69 um,
M6 25 um, and one via to ``apb_pwdata[11]``'s pin on M7), so the masks of release 1.2 are M1 to
M7 and V1 to V6.

Report excerpt
--------------

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        15 of 15 items passed, 128 s
    PASS  coverage     3 of 3 items passed, 175 s
    PASS  mutants      2 of 2 items passed, 295 s
    PASS  equiv        6 of 6 items passed, 395 s
    PASS  frozen       13 of 13 items passed, 572 s
    PASS  lvs          7 of 7 items passed, 786 s
    PASS  slack        42 of 42 items passed, 880 s
    PASS  rtl          6 of 6 items passed, 993 s
    PASS  gatesim      22 of 22 items passed, 1186 s
    PASS  drc          3 of 3 items passed, 1371 s
    PASS  ir           2 of 2 items passed, 1829 s
    PASS  sdc          23 of 23 items passed, 3701 s
    N/A   record       23 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS scrubbird: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Equivalence proved the patched netlist equal, register by register, to the netlist that
synthesis makes from the RTL of release 1.2 (``files.synth``), and ``rtl`` proved it against that
RTL. The bench's 11 runs passed on the RTL and, under ``gatesim``, on the synthesized and the
patched netlist. The mutant check caught 29 of 30 and 20 of 20 in control logic. Its one survivor
is again the sequencer's room term that ``doc/spec.rst`` (Mutants) shows equivalent::

    note: survivor 5 (all): rtl/bank_sequencer.sv:98: 'free != '0' stuck at 1 in 'pop ? (free != '0) : (free > COUNT_WIDTH'(1))', in the logic of u_child_b.u_sequencer.room_take

With ``--record`` the run wrote its figures to ``runs/signoff.csv``. Six of them moved against
release 1.1's: ``synth_cells`` 41,247 to 40,867 (synthesis of the new RTL maps the whole block
afresh), ``setup_slack_ns`` 0.057043 to 0.057311, ``power_mw`` 64.1314 to 64.1318,
``wire_length_um`` 716,131 to 716,494, ``timed_endpoints`` 97,737 to 97,739 and
``excepted_endpoints`` 2,270 to 2,276. All lie within the record check's 2%, but they are the
patched layout's, so they were recorded once here.

Figures
-------

Figures marked "estimate" rest on the SRAM's typical-only timing view or on its abstract.

==================================  ===================  ===================  ======================
Figure                              signoff_04 (1.1)     signoff_05 (1.2)     Limit
==================================  ===================  ===================  ======================
setup slack, func SS                +57.0 ps             +57.3 ps             >= 0
setup slack, shift SS               +87.9 ps             +90.0 ps             >= 0
hold slack, func and shift FF       +6.8 ps              +6.8 ps              >= 0
hold slack, func and shift SS       +24.0 ps             +24.0 ps             >= 0
clock skew                          23.3 ps              23.3 ps
port skew to the mean               13.1 ps              13.1 ps              30 ps
clock latency, SS                   294 ps               294 ps
clock slew                          28.0 ps              28.0 ps              60 ps
placed cells                        58,261               58,261
wire length                         716,131 um           716,494 um
router violations                   0                    0                    0
DRC markers, judged rules           0                    0                    0, 89 of 442 windows
LVS                                 pass                 pass                 SRAMs as black boxes
static IR drop, VDD                 1.13%                1.13%                3%, estimate
power, workload window (TT)         64.1 mW              64.1 mW              SRAM part estimate
cells after synthesis               41,247               40,867               150,000
mutants caught                      29 of 30             29 of 30             26
control mutants caught              20 of 20             20 of 20             14
lines and branches covered          100%, 99.0%          100%, 99.1%          90%
==================================  ===================  ===================  ======================

The worst hold and setup endpoints are those of ``signoff_04``, to the tenth of a picosecond
(``make worst-paths``): hold at FF +6.8 ps on ``u_child_b.u_ingress.flit_r1[78]`` from
``chb_up_flit``, setup at SS +57.3 ps in lane 3 of the reduction. The patch's nets run between x
14 and 46 um near the south edge, and the 2.1 ps that the worst shift path gained (``test_mode``
into child A's tracker) and the 0.3 ps of the worst functional path come from the extraction
around the new wires, since no cell or other wire moved.

The patch's paths
-----------------

``make eco-paths`` reports the worst paths into and out of the new flop and from
``apb_pwdata[11]`` on this run's parasitics. Their slacks equal sign-off's own tables.

================================================================  ============  ============
Path                                                              SS            FF
================================================================  ============  ============
setup into ``spare_1_flop/D``, from ``apb_paddr[9]`` (4 ns)       +5,433 ps     +5,721 ps
setup into ``spare_1_flop/D`` in ``shift``, from ``test_mode``    +410 ps       +614 ps
setup from ``spare_1_flop`` into ``prdata[11]``                   +9,678 ps     +9,838 ps
hold into ``spare_1_flop/D``, from ``apb_pwdata[11]``             +91.2 ps      +33.7 ps
hold from ``spare_1_flop`` into ``prdata[11]``                    +135.6 ps     +56.1 ps
================================================================  ============  ============

The input hold at FF is the thinnest of them. Its data passes the spare buffer and three gates
of the two groups (56 ps from the pin), and the flop's clock arrives 8.8 ps after that of the
reference register of ``apb_pclk`` (leaf 1 against leaf 5)::

    53.50 ^ apb_pwdata[11] (in)
    67.70 ^ spare_1_buf/Y (BUFx2_ASAP7_75t_R)
    80.19 v spare_1_aoi21/Y (AOI21x1_ASAP7_75t_R)
    98.90 ^ spare_0_aoi21/Y (AOI21x1_ASAP7_75t_R)
   109.39 v spare_1_nor2/Y (NOR2x1_ASAP7_75t_R)
   109.42 v spare_1_flop/D (DFFHQNx1_ASAP7_75t_R)
    56.24 ^ spare_1_flop/CLK, 8.00 uncertainty, 11.49 hold time: required 75.73
    33.68   slack (MET)

In ``shift`` the path from ``test_mode`` into ``prdata[11]`` lost 91 ps against release 1.1
(+246 to +155 ps at SS), through the inverter and the OAI21 now in front of the register.

The project's own checks
------------------------

``make checks`` on the patched netlist and DEF passed, as in ``signoff_04``::

    scan shift: 17 chains of up to 1423 flops, 22901 scan flops in all, at least 64 bits checked at each scan_out: PASS
    x check (netlist): 0 unknown values in 1365 core and 120 APB samples after both resets, rst_n alone and apb_presetn alone: PASS
    targets: SLVT 0 of 58261 cells, 0.0% (at most 28%) PASS, utilization 46.1%, die 257.472 x 160.920 um (1.600:1), floorplan check PASS: PASS

``make views`` and ``make views-check`` on this run passed (``read-back timing: PASS``, ``model
against flat: PASS``, ``pin views: PASS``), with the new reference register of ``clk``
(``doc/integration.rst``, Reference registers).

Not run or unchecked
--------------------

The spare flop is no scan flop, so the new bit is not on a chain and is not tested by scan. The
DRC deck ran on 89 of the 442 windows, and whether they cover the patch's wires was not
determined. The router reported none on the patch's nets, and the routing check found no open,
short or rule of the technology LEF broken on the whole layout. The SRAM-based figures and the IR
drop are estimates, as before.
