route_03: port budgets set again after global routing
=====================================================

``flow/hooks/grt_post.tcl`` now sources the constraints again once global routing is done, so that
the register standing for the mean clock arrival is chosen on the routed tree, and repairs hold on
the new budgets before the port buffers are checked. That repair found 166 endpoints under the
15 ps margin, all port registers, and inserted 524 hold buffers::

    Iteration | Resized | Buffers | Cloned Gates |   Area   |   WNS   |   TNS   | Endpoint
            0 |       0 |       0 |            0 |    +0.0% |  13.398 |   0.000 | u_fronthaul.first_data\[470\]$_DFF_P_/D
        final |       8 |     524 |            0 |    +0.2% |  15.000 |   0.000 | u_child_a.u_queue.g_entry\[12\].payload\[199\]$_DFF_P_/SI

Utilization rose to 46.0% (12,020 um2 of cells), and the router again left no violation. The
sign-off timing check (``signoff run --only slack,clocks``) then read hold at FF as +1.3 ps,
setup at SS as +54.8 ps in ``func`` and +86.9 ps in ``shift``, and hold at SS as +21.1 ps. The
five worst hold paths at FF were all fronthaul inputs into the first stage::

    +1.3 ps  fh_in_data[263] to u_fronthaul.first_data[263]
    +2.2 ps  fh_in_data[442] to u_fronthaul.first_data[442]
    +3.6 ps  fh_in_data[260] to u_fronthaul.first_data[260]
    +5.1 ps  fh_in_data[466] to u_fronthaul.first_data[466]
    +5.2 ps  fh_in_data[310] to u_fronthaul.first_data[310]

The flow's own timer agreed (+1.75 ps on the first, after routing), so the 15 ps that the repair
left at global routing were lost between the global router's estimate and the routed wires. We did
not split that loss between the clock branches and the data wires. The first stage is clocked through two gates and a
buffer tree of its own, about 30 ps after the mean at FF with the derates, which leaves these
inputs the least hold of all ports. Their setup at SS has 54 ps to give, so ``route_04`` asks
10 ps more hold of the fronthaul inputs alone in the flow, and leaves every other port as it is.
