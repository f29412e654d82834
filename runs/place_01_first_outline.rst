place_01: first outline
=======================

The first placement of the full netlist (71,878 cells, 24,326 registers) ran on a die of
308.448 x 192.78 um. We had sized it from synthesis's area of 17,702 um2 plus 12%, taking that
area for standard cells alone. It includes the four SRAMs, so the placed design filled only
35.7% of the core::

    die 308.448 x 192.780 um, core 304.128 x 188.460 um, cells 14260 um2, macros 6224 um2, utilization 35.7%
    FAIL: utilization 35.7% lies outside 43 to 48% around the 46% target

The standard cells grew by 24% from synthesis to placement (11,478 to 14,260 um2). The scan
flops alone add 1,773 um2 (24,322 flops at 0.073 um2 each), and the port buffers, the scan
enable tree and the first repair add the rest.

The worst functional path started at ``cha_dn_ready``, whose pin lay at the north end of the
west edge, because pins were spread in name order and the control pins came after
``cha_dn_flit[279]``. The wire to its port buffer took 56 ps at 159 ps of slew::

    Startpoint: cha_dn_ready (input port clocked by clk)
    Endpoint: u_broadcast.u_skid_a.out_flit[3]$_DFFE_PP_
       445.00  445.00 ^ input external delay
        56.39  501.39 ^ cha_dn_ready (in)
        75.65  577.04 ^ input56/Y (BUFx6f_ASAP7_75t_L)
                -51.10   slack (VIOLATED)

The floorplan check also found that the APB chain ended on ``u_apb.snapshot_copy[23]``,
which takes data from the core clock. The stitcher moved such a flop only one place up the
chain, onto another flop of the same snapshot.

Fixes: the outline was sized again from this placement (run place_02), each link's control
pins now sit in the middle of its flit bits, and the stitcher moves the nearest flop without
a crossing to the end of the chain.

================================  ============  ============
Figure                            place_01      place_02
================================  ============  ============
die (um)                          308.4x192.8   277.8x173.6
utilization                       35.7%         44.1%
worst functional slack (ps)       -51.1         -15.6
chain 16 ends on a crossing       yes           no
================================  ============  ============

With ``scan_en`` free in the flow's SDC, the enable tree was timed against the clock and
missed by 222 ps into the APB flops (a path bounded by the 889 ps crossing limit). Those paths
do not exist in either sign-off mode, since ``scan_en`` is held by case analysis there.
