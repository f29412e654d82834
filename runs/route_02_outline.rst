route_02: the outline of release 1.1, one port register short of hold
=====================================================================

This run has the outline derived from ``route_01``'s routed area (``doc/spec.rst``, Floorplan):
a die of 257.472 x 160.92 um, 41,432 um2, and a core of 4,688 sites by 580 rows. Everything
else is as in ``route_01``. The flow ended at 45.9% utilization with its own setup estimate at
+44.5 ps, and the router left no violation::

    die 257.472 x 160.920 um, core 253.152 x 156.600 um, cells 11990 um2, macros 6224 um2, utilization 45.9%
    floorplan check: PASS

Global routing ended with 10 gcell edges one track over their adjusted capacity, all with free
tracks, again at the pin edges of the two SRAM stacks (``doc/congestion.png`` shows the map).

The sign-off timing checks (``signoff run --only slack,clocks,electrical``) passed electrical and
failed hold at FF on one fronthaul input, by a tenth of a picosecond::

    FAIL  slack        40 of 42 items passed, 702 s
            fail hold/func/FF: -0.000132 ns (at least 0), fh_in_data[442] to u_fronthaul.first_data[442]$_DFF_P_/D; 1 of 47168 endpoints miss

Setup at SS was +57.4 ps in ``func`` and +90.3 ps in ``shift``, and hold at SS +19.9 ps. The
input delay of the port counts from the register that stands for the mean clock arrival, and the
first fronthaul stage is clocked through its clock gates, 31 ps after that register at FF with
the derates. The flow's hold repair works with a 15 ps margin, but against the reference register
that the constraints chose after the clock tree, on placement estimates. By the routed layout
that register no longer stood at the mean.

The fix, in ``route_03``, sources the constraints again after global routing, so that the
reference register is chosen on the routed tree, and repairs hold once more.
