route_01: first full pass of release 1.1
========================================

This was the first run of the recovered RTL (frozen at ``e035d82``) from synthesis to GDS, with the
spare cells in. Its core had been sized from the netlist's detailed placement on release 1.0's
outline (11,205 um2 of cells, taps and spares) plus 500 um2 for the clock tree and hold repair and
the 6,224 um2 of SRAM, at 46%: 4,656 sites by 576 rows, 39,101 um2.

The flow closed setup with 43.5 ps to spare at the slow corner (its own estimate after routing) and
the router left no violation, but the cells grew by 790 um2 after placement, not 500, and the
utilization ended at 46.6%::

    die 255.744 x 159.840 um, core 251.424 x 155.520 um, cells 11995 um2, macros 6224 um2, utilization 46.6%
    floorplan check: PASS

Most of the growth is hold buffers. The final netlist holds 8,451 of them, against 7,030 in
release 1.0. A count by the register that each one feeds shows where they went:

=====================================  ===========  ===========
Registers fed                          release 1.0  route_01
=====================================  ===========  ===========
fronthaul, both stages                 1,713        2,105
header tables                          245          876
operand queues                         346          809
reduction, local operand               281          560
broadcast, edge stage                  274          552
=====================================  ===========  ===========

The header-table and queue entries now load through their own clock gates, whose branches reach
the flops a little after the write-data registers' clocks, so the flop-to-flop writes need hold
delay. The fronthaul's second stage lost the inverter in front of each flop, which used to give
that delay.

Global routing ended with 15 gcell edges one track over their adjusted capacity, all with free
tracks, and the detailed router left none. Each of them lies at the pin edge of an SRAM stack
(x = 34.8 um and x = 220 um), over the lower bank, where the child links' wires turn towards the
macro pins. The centre, where the operand buses, the fronthaul and the broadcast meet, stayed
below 90%.

The outline of release 1.1 takes this routed area instead of the allowance (``doc/spec.rst``,
Floorplan), which is run ``route_02``.
