release_1_2: release 1.2 from a clean checkout of fc56b45, SIGNOFF PASS with the release bars
=============================================================================================

A fresh clone of commit ``fc56b45``, release 1.2, with an empty build folder (a link to a cache
folder), ran::

    make signoff SIGNOFF_FLAGS=--release

It took 83 minutes. The make target built the RTL's netlist, rebuilt release 1.1 from commit
``cc63481`` in ``build/base_1_1`` (``scrubbird.def: OK`` against ``eco/base_1_1.sha256``),
applied the patch, ran the whole sign-off with the release bars, wrote the views, read them back
and ran the project's own checks. The patched final DEF is byte-identical to that of the working
build that ``signoff_05`` judged (SHA-256 ``31238944...6ec95f``).

Report excerpt
--------------

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       13 of 13 items passed, 640 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS scrubbird: 30 passed; not applicable: antenna, rebuilt, levels, faults

The lock was compared, and every figure lies within 2% of ``runs/signoff.csv``. The frozen check
gave 0 cells added, removed, resized or moved and 23 nets rerouted, as in ``signoff_05``. The
views' read-back printed ``read-back timing: PASS``, ``model against flat: PASS`` and ``pin
views: PASS``, with ``u_child_b.u_ingress.flit_r1[208]`` as the reference of ``clk`` (0.255 ps
early at SS, 0.398 ps late at FF). The own checks passed (scan shift through 17 chains, x checks
on RTL and netlist, targets, skid and queue depth runs, both proofs).

Figures beside release 1.1
--------------------------

==================================  ===================  ===================
Figure                              release_1_1          release_1_2
==================================  ===================  ===================
setup slack, func SS                +57.0 ps             +57.3 ps
setup slack, shift SS               +87.9 ps             +90.0 ps
hold slack, FF, both modes          +6.8 ps              +6.8 ps
hold slack, SS, both modes          +24.0 ps             +24.0 ps
hold into the new flop, FF          none                 +33.7 ps
port skew to the mean               13.1 ps              13.1 ps
clock skew                          23.3 ps              23.3 ps
cells added, removed, moved         none                 0, 0, 0 (resized 0)
nets rerouted                       none                 23
masks changed                       all                  M1 to M7, V1 to V6
power, workload window (TT)         64.1 mW              64.1 mW, SRAMs estimate
static IR drop, VDD and VSS         1.13%, 0.96%         1.13%, 0.96%, estimate
DRC, judged markers                 0, 89 of 442         0, 89 of 442 windows
cells after synthesis               41,247               40,867
mutants caught, control             29 of 30, 20 of 20   29 of 30, 20 of 20
bench runs                          10                   11
==================================  ===================  ===================

The figures are those of ``signoff_05`` to the digit, since the layout is the same.

Not run or unchecked
--------------------

The SRAM has a typical timing view and no layout, so paths through it, its power and DRC and LVS
over it are estimates. The kit has no antenna rules. The DRC deck ran on 89 of 442 windows, which
cover about a quarter of the patch's wires and none of its spares (DRC windows over the patch,
below). The IR drop is static, fed over all M9
pins. The new bit's flop is no scan flop. With the kit's Liberty as shipped, the registers behind
the clock gates stay untimed in ``shift`` (hold at SS 5.8 ps off, not held), so the held rows read
gate arcs made unconditional. Two hand-made mutants of the set term, dropping ``complete`` or
``pwrite``, survive the bench, because both terms are redundant under legal APB. During a core
reset, reads of the core's sticky bits return the copy from before the reset, which the interface
document now states and the bench masks during that reset.

DRC windows over the patch
--------------------------

Sign-off's DRC cuts the die into 26 columns by 17 lines of equal windows (9.903 by 9.466 um,
442 in all, named (column,line) from the south-west corner) and runs the deck on 89 of them.
Each window's GDS holds every shape within 0.6 um of the window whole, but only markers that
touch the window count. We read the 89 files ``drc/window*.gds`` of ``signoff_05`` (the working
build) and of this run, and took each to be the window whose box, widened by 0.6 um, every shape
of the file touches. That holds for one window per file, with at most 128 shapes left out (the
tap cell that the cut adds), where the next best window leaves out 266 or more. Both runs checked
the same 89 windows, as the report's note ``the deck ran on 89 of the die's 442 windows`` gives.
The patch's 23 nets (``eco/nets.txt`` of the build) and the ten spares that
``eco/change_list.tcl`` connects were read from the patched ``eco/final/scrubbird.def``: each
net's routed segments, cut at the window lines, and each spare's box from its place and its
cell's width.

Of the eight windows that the patch touches, the deck checked two, (2,0) at x 19.8 to 29.7 um
and y 0 to 9.5 um (``window82``), and (3,1) at x 29.7 to 39.6 um and y 9.5 to 18.9 um
(``window61``). Both spare groups lie outside them, group 0 in (1,1) and group 1 in (4,1). So
13 nets are checked in part, 10 nets and all ten spares not at all, and 115.7 of the 430.4 um of
the patch's wire (27%) lie in checked windows. The router's checker, which sign-off's routing
check runs over the whole die, found no violation in either run.

=============================  =======================  =======  =================  =======
Item                           Windows                  Checked  Wire checked (um)  Covered
=============================  =======================  =======  =================  =======
``_24725_``                    (1,0) (1,1) (2,0) (3,0)  (2,0)    9.9 of 34.2        partly
``_24730_``                    (3,0) (4,0) (4,1)        none     0.0 of 18.2        no
``_24802_``                    (1,0) (1,1) (2,0) (3,0)  (2,0)    9.9 of 29.7        partly
``_24811_``                    (1,0) (1,1) (2,0) (3,0)  (2,0)    9.9 of 35.6        partly
``_24833_``                    (1,0) (1,1) (2,0) (3,0)  (2,0)    10.2 of 25.2       partly
``_25344_``                    (3,0) (4,0) (4,1)        none     0.0 of 14.7        no
``apb_pwdata[11]``             (3,0) (3,1) (4,1)        (3,1)    6.0 of 20.3        partly
``clknet_leaf_5_apb_pclk``     (3,0) (3,1) (4,0) (4,1)  (3,1)    4.0 of 24.5        partly
``config_refused_complete_n``  (1,1)                    none     0.0 of 0.4         no
``config_refused_error_n``     (1,1) (2,1) (3,1) (4,1)  (3,1)    10.3 of 29.3       partly
``config_refused_kept``        (1,1) (2,1) (3,1) (4,1)  (3,1)    10.0 of 27.4       partly
``config_refused_n``           (1,1) (2,1) (3,1) (4,1)  (3,1)    10.1 of 30.1       partly
``config_refused_next``        (4,1)                    none     0.0 of 0.8         no
``config_refused_next_n``      (1,1) (2,1) (3,1) (4,1)  (3,1)    10.0 of 28.6       partly
``config_refused_pwdata_11``   (4,1)                    none     0.0 of 0.2         no
``config_refused_read``        (1,0) (1,1) (2,0)        (2,0)    9.6 of 24.2        partly
``config_refused_read_old_n``  (1,1)                    none     0.0 of 0.3         no
``config_refused_write``       (1,1)                    none     0.0 of 0.6         no
``net1734``                    (3,0) (3,1) (4,1)        (3,1)    8.9 of 24.8        partly
``net36``                      (1,1) (2,1) (3,0) (3,1)  (3,1)    6.9 of 34.6        partly
``net53``                      (3,0) (4,0) (4,1)        none     0.0 of 22.7        no
``spare_0_low``                (1,1)                    none     0.0 of 2.3         no
``spare_1_low``                (4,1)                    none     0.0 of 1.7         no
``spare_1_buf``                (4,1)                    none     cell               no
``spare_1_nand2``              (4,1)                    none     cell               no
``spare_1_aoi21``              (4,1)                    none     cell               no
``spare_1_nor2``               (4,1)                    none     cell               no
``spare_1_flop``               (4,1)                    none     cell               no
``spare_0_nand2``              (1,1)                    none     cell               no
``spare_0_nor2``               (1,1)                    none     cell               no
``spare_0_aoi21``              (1,1)                    none     cell               no
``spare_0_inv_0``              (1,1)                    none     cell               no
``spare_0_oai21``              (1,1)                    none     cell               no
=============================  =======================  =======  =================  =======
