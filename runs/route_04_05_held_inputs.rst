route_04 and route_05: more hold for the inputs behind clock gates
==================================================================

In ``route_04`` the hook after global routing asks 10 ps more hold of the fronthaul inputs than
the constraints do (``set_input_delay -min -10`` in the flow's session only, against the same
reference register), and repairs hold on that. It found 440 endpoints under the margin and
inserted 912 hold buffers, and the flow's own timer then read the worst fronthaul input at
+15.4 ps after routing. Sign-off's timing check read hold at FF as +1.0 ps, now on a scan input::

    +1.0 ps  scan_in[6] to u_reduction.operand_a[225]
    +8.2 ps  par_dn_flit[17] to u_broadcast.edge_flit[17]
    +8.3 ps  chb_up_flit[78] to u_child_b.u_ingress.flit_r1[78]

The first flop of chain 6 is an operand register of the reduction, which is clocked through the
operand stage's clock gate, as the fronthaul's first stage is. Setup at SS was +56.1 ps.

``route_05`` holds the 16 core scan inputs to the same 10 ps (``scan_in[16]``, on the APB clock,
keeps its budget). The repair inserted 918 hold buffers, and the layout ended at 46.1%
utilization with no router violation::

    die 257.472 x 160.920 um, core 253.152 x 156.600 um, cells 12045 um2, macros 6224 um2, utilization 46.1%
    floorplan check: PASS

Every other port keeps the flow's 15 ps margin. The child-link and parent-downlink inputs, whose
registers are not gated, lost less to routing and kept about 8 ps at sign-off. ``route_05`` is the
layout that the whole sign-off run ``signoff_04`` judged.
