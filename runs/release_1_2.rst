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
over it are estimates. The kit has no antenna rules. The DRC deck ran on 89 of 442 windows, and
whether they cover the patch's wires was not determined. The IR drop is static, fed over all M9
pins. The new bit's flop is no scan flop. With the kit's Liberty as shipped, the registers behind
the clock gates stay untimed in ``shift`` (hold at SS 5.8 ps off, not held), so the held rows read
gate arcs made unconditional. Two hand-made mutants of the set term, dropping ``complete`` or
``pwrite``, survive the bench, because both terms are redundant under legal APB. During a core
reset, reads of the core's sticky bits return the copy from before the reset, which the interface
document now states and the bench masks during that reset.
