Integration notes
=================

``scrubbird`` is the tree all-reduce engine of one baseband die: a flat ASAP7 macro of 257.472 x
160.92 um with four ``fakeram7_64x256`` SRAMs, a core clock and an APB register block on a clock
of its own. These notes describe the block as main builds it, the 1.25 GHz grade (core clock
800 ps), for the die integrator and for the software that configures the tree, and what changed
from release 2.0 and from release 1.3, the 1.125 GHz part (889 ps). The ports and registers are
specified in :doc:`interface`, and the architecture in :doc:`spec`.

Main's layout is ``route_17`` (``runs/route_14_17.rst``), made from the RTL by ``make
flow-final`` in release 1.2's footprint, and the whole sign-off run ``signoff_16`` judged it
(SIGNOFF PASS). Release 2.0 (commit ``cd568e3``, release run ``release_2_0``) is the latest
release. Where a section below gives the figures of release 2.0 or 1.3, it says so. Each figure
names the run or file that it comes from.

Changes after release 2.0
-------------------------

Main closes the port handshakes at once when a reset pin falls and resets the status snapshot
handshake on both sides with the core (:doc:`interface`, Resets and Registers). The die takes
main's layout in release 2.0's place as it took release 2.0: the outline, the pins and their
order, the abstract, the mean clock arrivals and the block's share of the IR budget stay, and
every mask, the netlist, the SPEF and the timing models are new.

.. list-table::
   :header-rows: 1

   * - View or item
     - Main against release 2.0
     - Shown by
   * - ``loc_in_ready``, ``par_dn_ready``, ``cha_up_credit``, ``chb_up_credit``, ``apb_pready``
     - each its register gated by the second flop of its domain's reset synchronizer, so low at
       every edge from the fall of the pin (the register alone)
     - :doc:`interface`, bench run ``test=resets``
   * - STATUS clears and snapshots at a core reset
     - a core reset resets both halves of the handshake, and a clear that meets it acts at most
       once (the APB half kept its request and clears)
     - :doc:`interface`, bench run ``test=resets``
   * - SDC
     - the reset pins' one-period bound ends at the registers' data and set pins, so that a path
       through a port gate keeps the port's budget (every path from the pins)
     - ``constraints/``, ``make views`` (hand-off SDC)
   * - Timing models
     - the five outputs have arcs from the synchronizers' flops, within the port budgets
     - ``make views``
   * - Clock tree
     - no delay cell at the clock root (a ``BUFx6f``)
     - :doc:`spec`, Clock tree and scan
   * - Mean clock arrival of ``clk`` at SS and FF
     - 296.6 and 180.6 ps (295.6 and 178.3 ps; the die's figure 293.9 and 177.6 ps)
     - ``make clock-mean`` on ``signoff_16``'s parasitics, within 5 ps of release 1.2's
   * - Mean clock arrival of ``apb_pclk`` at SS and FF
     - 93.9 and 51.7 ps (89.9 and 49.8 ps; the die's figure 90.8 and 51.4 ps)
     - ``make clock-mean``
   * - Outline, ports, pin shapes, pin order and LEF abstract
     - unchanged
     - sign-off ``frozen``, ``make lef-check``
   * - Setup at SS, hold at FF and SS
     - +29.5 ps (func) and +39.1 ps (shift); hold +7.3 ps at FF and +24.0 ps at SS (+31.6,
       +34.8, +9.4 and +30.6 ps)
     - sign-off ``slack`` in ``signoff_16``
   * - Static IR drop, ``VDD`` and ``VSS``
     - 0.97% and 0.95% (0.99% and 0.87%), within the block's share of 1.13% and 0.96%
     - sign-off ``ir`` in ``signoff_16``
   * - Workload power at TT
     - 69.52 mW (69.3 mW); leakage 0.54 mW
     - sign-off ``power`` in ``signoff_16``
   * - Hold buffers
     - 5,461 (5,132), within 5,500
     - ``make hold-classes``
   * - Threshold voltages
     - 5,448 LVT and 51,576 RVT cells, no SLVT (5,562 LVT, 51,240 RVT)
     - the final DEF's cells; ``make check-targets`` for SLVT

Changes in release 2.0
----------------------

The die takes release 2.0 in release 1.3's place with a new core period: the outline, the pins
and their order, the abstract, the mean clock arrivals and the block's share of the IR budget
stay as they were, and every mask, the netlist, the SPEF and the timing models are new.

.. list-table::
   :header-rows: 1

   * - View or item
     - Release 2.0 against release 1.3
     - Shown by
   * - Period of ``clk`` in ``func``
     - 800 ps (889 ps); ``apb_pclk`` 10 ns and both clocks 10 ns in ``shift``, unchanged
     - ``design.json``, the SDC of each mode
   * - SDC
     - the clock, the crossing bounds and the bounds of ``rst_n``, ``apb_presetn`` and
       ``test_mode`` at 800 ps; the scan port budget 320 ps (40% of the period); every other
       port budget, uncertainty and derate unchanged
     - ``constraints/``, ``make views`` (hand-off SDC)
   * - Every mask, the GDS, netlist, SPEF and timing models
     - new, written from the new layout
     - ``make views``
   * - Outline, ports, pin shapes and pin order
     - unchanged
     - sign-off ``frozen`` against release 1.1's DEF as ``make eco-base`` rebuilds it
   * - LEF abstract
     - unchanged
     - ``make lef-check`` against ``signoff/lef_1_2.summary``: 3,411 pins with
       3,432 shapes and 13 obstruction layers equal
   * - Mean clock arrival of ``clk`` at SS and FF
     - 295.6 and 178.3 ps (release 1.3 291.4 and 177.9 ps; the die's figure 293.9 and 177.6 ps)
     - ``make clock-mean`` on ``signoff_11``'s parasitics, within 5 ps of release 1.2's
   * - Mean clock arrival of ``apb_pclk`` at SS and FF
     - 89.9 and 49.8 ps (release 1.3 90.0 and 50.1 ps; the die's figure 90.8 and 51.4 ps)
     - ``make clock-mean``
   * - Static IR drop, ``VDD`` and ``VSS``
     - 0.99% and 0.87% (0.93% and 0.83%), within the block's share of 1.13% and 0.96%
     - sign-off ``ir`` in ``signoff_11``
   * - Workload power at TT
     - 69.3 mW (63.3 mW), at 1.25 GHz; leakage 0.54 mW (0.54 mW)
     - sign-off ``power`` in ``signoff_11``
   * - Setup at SS, hold at FF and SS
     - +31.6 ps (func) and +34.8 ps (shift) at 800 ps; hold +9.4 ps at FF and +30.6 ps at SS
     - sign-off ``slack`` in ``signoff_11``
   * - Hold buffers
     - 5,132 (5,273)
     - ``make hold-classes``
   * - Threshold voltages
     - 5,562 LVT and 51,240 RVT cells, no SLVT (3,262 LVT, 52,698 RVT)
     - ``make check-targets`` on the final DEF
   * - Spare cells
     - 46 groups, 460 spares and 46 ties, as in release 1.1, none used
     - flow log of the spare cell hook
   * - Configuration load
     - the core requests its configuration only once it has seen the APB reset end
     - :doc:`interface`, bench runs and gate-level runs in ``signoff_11``

For the die the grade changes the period in the SDC of ``func`` and every period-derived bound,
the Liberty models (their arcs are those of the new layout), the netlist, the SPEF, the GDS and
the power, which rises with the clock. It changes neither the outline, the pins, the LEF, the
mean clock arrivals the die's neighbours are balanced to, nor the block's share of the IR budget.
The clock tree builds its sink clusters at most 40 um across and no longer pairs the local and
operand gates, which keeps the mean arrival within 5 ps of the die's figure (:doc:`spec`, Clock
tree and scan).

Changes in release 1.3
----------------------

The function, every port and register, every latency and the link rules are release 1.2's. The
die takes release 1.3 in release 1.2's place without a change of its own: the outline, the pins
and their order, the abstract, the mean clock arrivals and the block's share of the IR budget
stay as they were. Every mask is new, since every cell is placed again.

.. list-table::
   :header-rows: 1

   * - View or item
     - Release 1.3 against release 1.2
     - Shown by
   * - Every mask, base layers and M1 to M9, the GDS, netlist, SPEF and timing models
     - new, written from the new layout
     - ``make views``
   * - Outline, ports, pin shapes and pin order
     - unchanged
     - sign-off ``frozen`` against release 1.1's DEF as ``make eco-base`` rebuilds it
   * - LEF abstract: size, every pin with its shapes, the ``VDD`` and ``VSS`` shapes on M9, the
       obstruction layers
     - unchanged
     - ``make lef-check`` against ``signoff/lef_1_2.summary``
   * - Mean clock arrival of ``clk`` at SS and FF
     - 291.4 and 177.9 ps (293.9 and 177.6 ps)
     - ``make clock-mean`` on ``signoff_08``'s parasitics, within 5 ps
   * - Mean clock arrival of ``apb_pclk`` at SS and FF
     - 90.0 and 50.1 ps (90.8 and 51.4 ps)
     - ``make clock-mean``
   * - Static IR drop, ``VDD`` and ``VSS``
     - 0.93% and 0.83% (1.13% and 0.96%), with M7 straps over the SRAM banks, so the die's share
       may stay as it was (Power and IR drop below)
     - sign-off ``ir`` in ``signoff_08``
   * - Workload power at TT
     - 63.3 mW (64.1 mW), with 22,981 cells in RVT, 22,029 of them flops
     - sign-off ``power`` in ``signoff_08``
   * - ``STATUS.config_refused``
     - a scan flop of the synthesized netlist, ``u_apb.config_refused``, on chain 16 of
       ``apb_pclk`` (139 flops), reached by the scan shift check
     - ``make check-scan``
   * - Hold buffers
     - 5,273 (7,546)
     - ``make hold-classes``, ``runs/hold_02.rst``
   * - Spare cells
     - 46 groups, 460 spares and 46 ties, as in release 1.1, none used
     - flow log of the spare cell hook, Spare cells below
   * - Hand-off SDC
     - the reference registers are chosen again on the new layout, one for both modes
       (Reference registers below)
     - ``make views``, ``make views-check``

The die's neighbours are balanced to the block's mean clock arrival, so a new tree must land
where the old one did. Release 1.3's flow does that with a delay cell between the clock pin and the root
buffer (:doc:`spec`, Clock tree and scan). The new tree also has fewer hold buffers, because the
scan chains now keep each clock gate's flops together and the hold margins follow what routing
took from each class of path. Worst hold is +9.6 ps at FF and +26.3 ps at SS in both modes
(release 1.2 +6.8 and +24.0 ps), and setup at SS +46.8 ps (+57.3 ps), in ``signoff_08``.

Changes in release 1.2
----------------------

Release 1.2 adds one register bit, ``STATUS.config_refused`` (bit 11), which a refused CONFIG
write sets so that software behind a bridge that drops ``apb_pslverr`` can still see the refusal
(:doc:`interface`, Registers). Every other port, register, latency and link rule is release
1.1's. The change is metal-only, so the die takes new masks for the metal and via layers that the
patch needs, and keeps the rest.

.. list-table::
   :header-rows: 1

   * - View or item
     - Release 1.2 against release 1.1
   * - Base layers (wells, diffusion, gate, V0) and every cell, fill included
     - unchanged: 0 cells added, removed, resized or moved (sign-off ``frozen``)
   * - Masks M1 to M7 and V1 to V6
     - changed, on the 23 nets of the change list only
   * - Masks V7, M8, V8, M9, V9
     - unchanged, wires and vias alike
   * - GDS, netlist, SPEF, timing models
     - new, written from the patched layout
   * - Outline, pins, pin order, LEF abstract
     - unchanged
   * - Clock tree
     - unchanged but for one new sink on leaf 5 of ``apb_pclk``, the spare flop that holds the bit
   * - ``apb_pwdata[11]``
     - read, through the spare buffer ``spare_1_buf`` (unread in release 1.1)
   * - Spare cells
     - 10 of 460 used, 450 left (Spare cells below)
   * - Hand-off SDC
     - the port budgets of ``clk`` count from a register that no clock gate clocks
       (Reference registers below)

Changes in release 1.1
----------------------

Release 1.1 recovers area and power. The function, every port and register and every latency are
those of release 1.0, and so are the edge assignments, the pin layers and the link rules below.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.0
     - Release 1.1
   * - Outline
     - 277.776 x 173.61 um (48,225 um2)
     - 257.472 x 160.92 um (41,432 um2)
   * - Core, 2.16 um inside the outline
     - 273.456 x 169.29 um
     - 253.152 x 156.6 um
   * - Scan flops, longest chain
     - 24,323, 1,512
     - 22,901, 1,423
   * - Clock gates
     - 28
     - 308
   * - ``VDD`` and ``VSS`` pin shapes on M9
     - 12 and 13
     - 11 and 12
   * - Spare cells
     - none
     - 46 groups
   * - Static IR drop, ``VDD`` and ``VSS``
     - 1.12%, 0.94%
     - 1.13%, 0.96%
   * - Mean clock arrival at the registers of ``clk``, SS and FF
     - 279 ps, 173 ps
     - 294 ps, 178 ps
   * - Clock skew of ``clk``
     - 18.8 ps
     - 23.3 ps
   * - Port registers of ``clk`` from the mean at SS, at most
     - 12.4 ps
     - 13.1 ps
   * - Power, workload run at TT
     - 88.2 mW
     - 64.1 mW

The outline shrank from 48,225 to 41,432 um2 and keeps its 1.6:1 shape, because the logic
behind it is smaller. Each child's operand queue holds 13 entries (14 in release 1.0) and each
skid buffer D = 6 (7 in release 1.0), which are the exact counts that :doc:`spec` derives. Each
entry of the operand queues and header tables has a clock gate in place of a hold multiplexer on
every bit, so the final netlist has 308 clock gates where release 1.0 had 28. The receiver's
early credit return and the seven-cycle minimum of the links are unchanged.

The pins were placed by the same rules on the new edges (``flow/hooks/pins.tcl``), so every pin
keeps its edge and layer and moves along its edge in proportion to the edge's length. The north
pins moved down with the edge by 12.69 um and the east pins west by 20.304 um. Along its edge a
pin moved by up to 16.3 um on the north edge, 20.3 um on the south and 12.7 um on the west and
east, towards the south-west corner, and each lies within 1.6 um of its release 1.0 place scaled
to the new edge. Some pins, from the final DEF of each release:

.. list-table::
   :header-rows: 1

   * - Pin
     - Edge, layer
     - Release 1.0, x and y (um)
     - Release 1.1, x and y (um)
   * - ``par_dn_flit[0]``
     - north, M5
     - 2.316, 173.514
     - 2.268, 160.824
   * - ``fh_out_data[0]``
     - north, M7
     - 77.072, 173.482
     - 72.976, 160.792
   * - ``fh_in_data[0]``
     - south, M7
     - 77.072, 0.128
     - 72.976, 0.128
   * - ``clk``
     - south, M7
     - 138.896, 0.128
     - 128.720, 0.128
   * - ``det_out_flit[279]``
     - south, M7
     - 275.472, 0.128
     - 255.184, 0.128
   * - ``cha_up_valid``
     - west, M4
     - 0.096, 85.932
     - 0.096, 79.644
   * - ``chb_dn_ready``
     - east, M6
     - 277.648, 87.120
     - 257.344, 80.720

We compared the two DEFs pin by pin with a script. Every one of the 3,409 signal pins has the same
edge and layer, and along the north and south edges the pins stand in the same order as in
release 1.0. Along the west and east edges the incoming link's M4 pins and the outgoing link's M6
pins are spread over the edge apart from each other, each layer in its unchanged order and on its
own tracks. On the new edges 12 neighbouring pairs of an M4 and an M6 pin have changed places
on each side, so the order of the two layers together is not quite that of release 1.0. For
example, ``cha_up_flit[0]`` (y = 2.412 um) now lies below ``cha_dn_flit[0]`` (2.448 um), where
in release 1.0 it lay above (2.46 against 2.448 um).

The layout sets the port budgets again after global routing and repairs hold on them, and in its
own session it asks 10 ps more hold of the fronthaul inputs and the core scan inputs
(``flow/hooks/grt_post.tcl``). The budgets that the constraints and the hand-off SDC give are
unchanged.

Every view is written again from the new layout. The timing models are now written with the layout
tool's timer set to time the inputs of a gate that share one net one at a time, as sign-off and the
read-back in OpenSTA do (``tools/views.tcl``). Release 1.0's models counted such inputs as
switching together. The skid buffers' output multiplexers take their select on two inputs of one
cell, so the SS model asked 6.95 ps more setup of ``cha_dn_ready``, ``chb_dn_ready`` and
``det_out_ready`` than flat timing did. With the setting the model of the release 1.0 layout asks
0.15 ps more.

Hand-off views
--------------

``make views`` writes the views into ``build/views/`` once a sign-off run on the same layout has
finished, because the timing views and the constraints rest on that run's parasitics. It stops if
sign-off's parasitics are missing, or if the sign-off report names another layout. ``make
signoff`` runs synthesis, the layout, the sign-off run, the views and their read-back in that
order.

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - View
     - File
     - How it is made
   * - Layout
     - ``scrubbird.gds``
     - The flow's final GDS with the pins drawn as metal, as sign-off checked it.
   * - Abstract
     - ``scrubbird.lef``
     - Written from the final database, with every layer in use blocked over the whole outline.
   * - Netlist
     - ``scrubbird.v``
     - The final netlist without taps, fillers and decaps.
   * - Parasitics
     - ``scrubbird_ss.spef``, ``scrubbird_ff.spef``
     - Sign-off's own extraction of the layout in its whole run (``signoff_05``), one file for each
       corner. ASAP7 has one set of extraction rules, so the two files are equal.
   * - Timing models
     - ``scrubbird_ss.lib``, ``scrubbird_ff.lib``
     - One session for each corner, with that corner's Liberty and sign-off's parasitics of that
       corner, from the functional constraints without the port drivers. The layout tool's timer
       takes the inputs of a gate that share one net one at a time (``tools/views.tcl``).
   * - Constraints
     - ``scrubbird_func.sdc``, ``scrubbird_shift.sdc``
     - The constraints of each mode as sign-off read them, written out as plain SDC with the port
       budgets' reference resolved on the signed-off layout (see below).
   * - Pin order
     - ``scrubbird.pins``
     - Each pin's edge, layer and centre, in order along each edge, from the final DEF.

The timing models leave out the port drivers, because the die's own cells drive the pins. The
constraints keep the driver that sign-off timed the inputs behind (``BUFx2_ASAP7_75t_R``), so
that the netlist, SPEF and SDC reproduce sign-off's figures.

Placement in the die
--------------------

The parent link and the fronthaul output sit on the north edge, child A on the west, child B on
the east, and the local port, detector, fronthaul input, APB, clock, reset and scan ports on the
south edge. The fronthaul input and output halves stand at the same x, so the chip's sample bus
runs straight through. ``clk`` is in the middle of the south edge (x = 128.72 um, M7) and
``apb_pclk`` near its west end (x = 9.516 um, M5). The counts below are those of the final DEF of
``route_05`` and equal release 1.0's:

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layers
   * - North
     - 1,079
     - M5 (540), M7 (539)
   * - South
     - 1,198
     - M5 (600), M7 (598)
   * - West
     - 566
     - M4 (284), M6 (282)
   * - East
     - 566
     - M4 (284), M6 (282)

Signals use M1 to M7. The supply pins ``VDD`` and ``VSS`` are straps on M9 across the whole
block (11 and 12 shapes), and M8 and M9 carry only the block's supply mesh.

Clocks and timing
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period, ``func``
     - Period, ``shift``
     - Domain
   * - ``clk``
     - ``clk``
     - 800 ps (889 ps in release 1.3)
     - 10 ns
     - core, SRAMs, fronthaul, scan chains 0 to 15
   * - ``apb_pclk``
     - ``apb_pclk``
     - 10 ns
     - 10 ns
     - APB registers, scan chain 16

The clocks are asynchronous. Uncertainty is 27 ps for setup and 8 ps for hold, and every cell
and net is derated by 5% early and late, the SRAM by 10% because it has a typical view only.
Paths between the clocks are bounded by one core period with ``set_max_delay
-ignore_clock_latency`` and have no hold check.

Port budgets count from the mean clock arrival at the block's registers, so the block's insertion
delay cancels at the die level when the neighbour's registers are balanced to the same mean. The
budgets in ``func`` are:

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget
   * - Parent link (``par_*``), child links (``cha_*``, ``chb_*``)
     - 445 ps
   * - Local port and detector (``loc_in_*``, ``det_out_*``)
     - 355 ps
   * - Fronthaul crossing (``fh_*``)
     - 400 ps
   * - APB (``apb_*``)
     - 4 ns
   * - Scan ports of chains 0 to 15 and ``scan_en``, on ``clk``
     - 320 ps (40% of the period; 355.6 ps in release 1.3)
   * - Scan ports of chain 16, on ``apb_pclk``
     - 4 ns

In ``shift`` every port has 4 ns. ``rst_n``, ``apb_presetn`` and ``test_mode`` have no budget.
Their paths to registers are bounded by one core period (800 ps) with ``set_max_delay
-ignore_clock_latency`` instead. A reset pin's path through a synchronizer's set pin to a port
gate keeps the port's own budget.

Reference registers
~~~~~~~~~~~~~~~~~~~

Sign-off finds the mean anew at each corner and counts the port budgets from the register nearest
it. On main's layout (``make views`` on ``signoff_16``'s parasitics) the hand-off SDC names
``u_broadcast.u_skid_det.g_entry[1].stored[191]$_DFF_P_/CLK`` for ``clk`` (0.011 ps after the
mean of 296.680 ps at SS, 0.170 ps after the mean of 180.592 ps at FF; its early and late
arrivals lie within 0.82 ps of sign-off's references) and ``u_apb.child_a_enable$_DFFE_PP_/CLK``
for ``apb_pclk`` (0.009 ps after the mean of 93.891 ps, 0.035 ps before that of 51.692 ps). In
release 2.0 (``make views`` on ``signoff_11``'s parasitics) the hand-off SDC names
``u_broadcast.u_skid_a.g_entry[2].stored[55]$_DFF_P_/CLK`` for ``clk`` (0.003 ps after the
mean of 295.664 ps at SS, 0.205 ps before the mean of 178.246 ps at FF; its early and late
arrivals lie within 1.50 ps of sign-off's references) and
``u_apb.snapshot_copy[42]$_DFFE_PP_/CLK`` for ``apb_pclk`` (0.007 and 0.018 ps after the means of
89.868 and 49.822 ps). The rest of this section gives release 1.3's references and how they are
chosen, which is unchanged. The hand-off SDC names one register clock pin per clock as ``-reference_pin`` for both corners
and both modes, the one whose early and late arrivals at SS and FF lie nearest those of sign-off's
references, measured on sign-off's parasitics of both corners in one session. It may stand behind
a clock gate, as sign-off's own references do, and then a timer that holds ``scan_en`` at 1 with
the kit's Liberty as shipped sees no clock at it (Timing against sign-off below). The figures are
those of ``signoff_08``, whose means are sign-off's own:

.. list-table::
   :header-rows: 1

   * - Clock
     - Reference pin
     - Mean, SS
     - Pin from mean, SS
     - Mean, FF
     - Pin from mean, FF
   * - ``clk``
     - ``u_broadcast.u_skid_det.g_entry[4].stored[44]$_DFF_P_/CLK``
     - 291.378 ps
     - 0.017 ps late
     - 177.875 ps
     - 0.070 ps late
   * - ``apb_pclk``
     - ``u_apb.snapshot_copy[2]$_DFFE_PP_/CLK``
     - 89.953 ps
     - 0.017 ps late
     - 50.091 ps
     - 0.045 ps early

Release 1.2's references were ``u_child_b.u_ingress.flit_r1[208]`` and
``u_apb.snapshot_copy[47]``, chosen among the registers that no clock gate clocks, and release
1.1's reference of ``clk`` was ``u_child_b.u_queue.g_entry[12].header[11]``, behind its entry's
clock gate. Release 1.3's tree is new, so its references are new too.

The reference pin serves the block's own netlist, SPEF and SDC. At the die level the
neighbour's port registers are balanced to the same mean, which is 294 ps after the edge at
``clk`` at SS and 178 ps at FF in release 1.2, and 291.4 and 177.9 ps in release 1.3
(``make clock-mean``, within 5 ps). With the Liberty model the tree's latency is inside the arcs
(the ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of ``clk`` and ``apb_pclk``, and
the clock-to-output, setup and hold arcs from the clock pins), so the die constrains the ports
against the clock at the block's pins and needs no reference pin.

The models hold the block's 5% derates in their setup and hold arcs and none in their
clock-to-output arcs. The die's own cell derates therefore apply to a model as to any cell, and
need no ``-cell_check`` derate on it. The read-back below compares them in that way.

Resets
------

.. list-table::
   :header-rows: 1

   * - Pin
     - Domain
     - Asserts
     - Releases
   * - ``rst_n`` (active low)
     - core, on ``clk``
     - at once, asynchronously
     - at the second rising edge of ``clk`` after the pin rises
   * - ``apb_presetn`` (active low)
     - APB, on ``apb_pclk``
     - at once, asynchronously
     - at the second rising edge of ``apb_pclk`` after the pin rises

Each pin drives a two-flop synchronizer (``reset_sync``), whose output is the synchronous reset
of its domain. ``test_mode`` bypasses both synchronizers, so that each domain's reset follows its
pin.

A core reset flushes the pipeline, the banks, the operand queues and the skid buffers, drops both
link levels and every valid output except ``fh_out_valid``, and clears the core's status bits and
counters. The fronthaul crossing runs on through it. When it ends, the core reloads its
configuration from ``CONFIG`` through the handshake of ``config_sync`` (two synchronizer stages in
each domain, over 20 core cycles), and only then accepts transfers. A child flit at the pins at
the first or second rising edge of ``clk`` after ``rst_n`` rises is ignored, and from the third on
it is dropped and counted while the link is down.

An APB reset returns ``CONFIG`` to its default and holds ``apb_pready`` low. ``apb_pready`` is
low at the first three rising edges of ``apb_pclk`` after ``apb_presetn`` rises and high from the
fourth. The core keeps running on its copy meanwhile.

Scan
----

The block has 17 scan chains of ``SDFH`` flops, 22,901 flops in all, shifted at 100 MHz in the
``shift`` mode. Chains 0 to 15 run on ``clk`` and chain 16 on ``apb_pclk``, and no chain mixes
clocks. The flop has only an inverted output, so a chain inverts where it holds an odd number of
flops. The lengths were traced with ``scripts/scan_chains.py`` on the final netlist of
``route_05``, the one that ``signoff_04`` judged:

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops
     - ``scan_out`` against ``scan_in``
   * - 0, 2, 4, 8, 12
     - ``clk``
     - 1,422 each
     - not inverted
   * - 1, 3, 5, 6, 7, 9, 10, 11, 13, 14, 15
     - ``clk``
     - 1,423 each
     - inverted
   * - 16
     - ``apb_pclk``
     - 138
     - not inverted

The ports are ``scan_in[16:0]``, ``scan_out[16:0]``, ``scan_en`` and ``test_mode``. ``scan_en``
high selects the scan inputs and also opens every clock gate. ``test_mode`` is set before the
clocks start, holds for the whole test and bypasses the reset synchronizers. A full shift takes
1,423 cycles of 10 ns.

Spare cells
-----------

The layout carries groups of spare cells for metal-only changes. Each group is one row of
cells, placed after global placement on an even grid over the core, clear of the SRAM keep-outs,
and legalized with the rest by the detailed placer. The number of groups follows the placed
design: one spare for every hundred logic cells, buffers and ties not counted
(``SPARE_CELLS_PERCENT`` in ``flow/config.mk``). The grid is then filled at every free point, so
the count is rounded up rather than leaving holes in the grid.

.. list-table::
   :header-rows: 1

   * - Instance
     - Cell
     - Use
   * - ``spare_N_inv_0``, ``spare_N_inv_1``
     - ``INVx2_ASAP7_75t_R``
     - inverter, or the select inverter of a multiplexer
   * - ``spare_N_buf``
     - ``BUFx2_ASAP7_75t_R``
     - buffer
   * - ``spare_N_nand2``, ``spare_N_nor2``
     - ``NAND2x1_ASAP7_75t_R``, ``NOR2x1_ASAP7_75t_R``
     - two-input gates
   * - ``spare_N_aoi21``, ``spare_N_oai21``
     - ``AOI21x1_ASAP7_75t_R``, ``OAI21x1_ASAP7_75t_R``
     - complex gates
   * - ``spare_N_ao22``
     - ``AO22x1_ASAP7_75t_R``
     - two-input multiplexer with an inverter, since the kit has no multiplexer cell
   * - ``spare_N_flop``
     - ``DFFHQNx1_ASAP7_75t_R``
     - flop
   * - ``spare_N_tiehi``
     - ``TIEHIx1_ASAP7_75t_R``
     - a constant one
   * - ``spare_N_tielo``
     - ``TIELOx1_ASAP7_75t_R``
     - drives the net ``spare_N_low``, which ties every input of the group

In release 1.1 the placed layout has 42,102 logic cells, which ask for 43 groups. The 9 by 6
grid, at a pitch of 28.1 by 26.1 um, has 46 points clear of the keep-outs, so the layout holds 46
groups: 460 spare cells and 46 TIELO cells. The two western quadrants of the core hold 13 groups
each and the two eastern ones 10. Every point of the core outside the keep-outs lies within 33 um
of a group (14 um on average, both measured along the axes). These figures come from layout run
``route_05``, the layout of release 1.1. The README counts the spares apart from the design's
cells.

Every input of a group is tied low, the flop's data and clock pins too, and the outputs are open.
The gates and ties are marked dont_touch, so that repair and fill leave them alone. The flop is
not, because the clock tree builder stops on a dont_touch cell. Its clock pin lies on no clock
net and it is not a scan flop, so neither the tree nor the scan chains take it in. All 506 cells
reach the routed layout with their masters and connections unchanged. Sign-off's structure and
equivalence checks and its comparison with the RTL need no entry for the spares.

A metal-only change takes the nearest group with the kinds it needs. Release 1.2 took ten
spares of groups 0 and 1, the two nearest the APB block, as ``eco/change_list.tcl`` lists with
their functions and distances. 450 spares remain, and every group but these two is whole.

.. list-table::
   :header-rows: 1

   * - Group
     - Used by release 1.2
     - Left
   * - 0 (x 14.6 to 16.8 um, y 15.1 to 15.4 um)
     - ``nand2``, ``nor2``, ``aoi21``, ``inv_0``, ``oai21``
     - ``inv_1``, ``buf``, ``ao22``, ``flop``, ``tiehi``
   * - 1 (x 43.0 to 44.7 um, y 15.1 to 15.4 um)
     - ``buf``, ``nand2``, ``nor2``, ``aoi21``, ``flop``
     - ``inv_0``, ``inv_1``, ``oai21``, ``ao22``, ``tiehi``
   * - the other 44
     - none
     - all ten

The inputs that a change uses are disconnected from ``spare_N_low`` and connected to their new
nets, the outputs are connected, and only the changed nets are routed again, with every other
net's wires held, so the base layers stay as they are. A spare flop is clocked from the leaf net
of its nearest registers. It then joins the tree as a new sink, which the ``clock_tree``
comparison of a ``[frozen]`` table reports and which is listed under ``except`` with its reason.
Release 1.2's patch follows these steps, and the next change can start from its layout in the
same way.

Links between dies
------------------

The link levels ``*_sender_up`` and ``*_receiver_up`` must be wired between the dies with the
flits and credits. A link is up while both levels are high, and credits are granted and counted
only while it is up (:doc:`design_review`, finding S1).

The receiver returns a bank's credit while up to nine reads of the batch are still ahead of it,
which is what sustains one flit per cycle (finding S2). It can do so only because every sender
keeps the link's minimum latency: if the receiver's credit is high at the pins in cycle t, the
first flit of the batch that it grants reaches the receiver's pins in cycle t + 7 or later. Our
own uplink meets this by construction, and :doc:`spec` (Link latency) counts the seven cycles. A
sender of another design may be used below this block only if it keeps the same minimum.

Configuring the tree
--------------------

Every die must have the same batch size. Set the roles to match the tree: the root has no parent,
each internal die enables the children it has, and leaves enable none. Write ``CONFIG`` and then
pulse ``rst_n``, since the core takes its copy only when a core reset ends. ``STATUS.pending``
shows a configuration that is written but not yet running, and ``RUNNING`` shows the copy in use.

Hop scaling halves a die's whole sum. A die's local partial is therefore weighted by one half for
each die with scaling on its path to the root, its own included. The tree's dies all carry local
partials, so equal weights need scaling at the root alone, which halves the total once. For
example, with scaling on every die of the tree R(A(C(G), D), B(E, F)), G's partial reaches the
root weighted by 1/16 and R's by 1/2.

Restarting the tree
-------------------

A core reset of one die drops its link levels, and its neighbours then clear that link's credits
and stored flits and set ``link_*_lost`` or ``parent_link_lost``. The slots of the tree are no
longer aligned after that, so software must reset the cores of every die in the tree. The resets
may end in any order, because credits are granted only while both ends of a link are up.

A header mismatch (``STATUS.header_mismatch``, ``MISMATCH_COUNT``) shows that the slots of a child
and the local stream no longer carry the same record. Dropped flits (``DROP_COUNT``) show a sender
that started a batch without a credit.

Power and IR drop
-----------------

Main's power, from ``signoff_16`` over the workload at 800 ps (468.0 to 1,696.8 ns), is 69.52 mW:
7.74 mW in the clock network, 19.43 mW in the sequential cells, 15.82 mW in the combinational
cells and 26.52 mW in the SRAMs (an estimate), with 0.54 mW of leakage at TT. Its static drop is
0.97% (6.80 mV) on VDD, at child B's bank 0, and 0.95% (6.67 mV) on VSS, at ``_54158_`` beside
child A's banks (x = 37.9 um, y = 79.9 um), within the block's share of 1.13% and 0.96%.

Release 2.0's power, from ``signoff_11`` over the same workload at 800 ps (468.0 to 1,696.8 ns),
is 69.3 mW: 7.4 mW in the clock network, 19.3 mW in the sequential cells, 16.1 mW in the
combinational cells and 26.5 mW in the SRAMs (an estimate, from the SRAM's typical Liberty), with
0.54 mW of leakage at TT. Its static drop is 0.99% (6.92 mV) on VDD, at child B's bank 0, and
0.87% (6.09 mV) on VSS, at ``rebuffer3801`` on the rail between child B's banks (x = 219.3 um,
y = 79.9 um), within the block's share of 1.13% and 0.96%, with the same supply straps as release
1.3. The rest of this section gives release 1.3's figures.

Power was computed by ``signoff_08`` (63.34 mW, release 1.2's ``signoff_05`` 64.13 mW) at the
typical corner over the steady part of the bench's workload run (``test=workload``, 498.7 to
1,864.2 ns), in which the block sustains one flit per cycle:

.. list-table::
   :header-rows: 1

   * - Group
     - Power (mW)
   * - Clock network
     - 6.6
   * - Sequential cells
     - 17.1
   * - Combinational cells
     - 14.6
   * - SRAMs (four)
     - 25.1
   * - Total
     - 63.3

Release 1.3 has 2,273 hold buffers fewer than release 1.2, but they drew only 1.2 mW together,
and the other repair buffers, the clock tree with its root delay cell and the flops' longer scan
wires added more than they saved (``runs/signoff_06.rst``). The power falls below release 1.2's
because the flops and the logic with setup slack to spare are RVT cells in release 1.3
(``runs/power_01.rst``): the flops draw 17.1 mW where release 1.3's first layout drew 18.1 mW.
Leakage is 0.54 mW at TT. The activity
comes from a simulation without cell delays, so glitch power is left out. The SRAM's share rests
on its typical Liberty and is an estimate.

Static IR drop in ``signoff_08`` is 0.93% (6.54 mV) on VDD, at child B's bank 0, and 0.83%
(5.78 mV) on VSS, just below that bank (x = 226.5 um, y = 31.9 um), against release
1.2's 1.13% and 0.96%. It was computed at the workload's power with the supply fed ideally at all
M9 pin shapes (11 for VDD, 12 for VSS) and 3 mW for each SRAM. Release 1.3's first layout
(``signoff_06``) read 1.12% and 1.00%, with its worst VSS point beside child B's bank 1 as in
release 1.2. Release 1.3 adds a VDD and a VSS M7 strap in every 5.4 um over each bank, which take
the bank's current up to M8 and M9 where it crosses them (``runs/ir_01.rst``). The drops of the
block and the die add, so the die's grid may keep its share at the block's pins at release 1.2's
1.87% on VDD and 2.04% on VSS and still hold the specification's 3% per rail.

Pin order file
--------------

``scrubbird.pins`` starts with one comment line. Every other line holds one pin: its edge
(``north``, ``south``, ``west`` or ``east``), its layer, the x and y of its centre in um from the
block's lower left corner, and its name. The edges come in that order, north and south pins from
west to east and west and east pins from south to north. For example::

    north M5      2.268   160.824 par_dn_flit[0]
    south M7    128.720     0.128 clk

``VDD`` and ``VSS`` are listed under the edge nearest their first M9 shape, which means nothing
for a strap across the block.

Read-back of the views
----------------------

``make views-check`` reads the views as an integrator would, and ``make views-check-bad`` shows
its pin check failing on a damaged copy of the pin order file. A part that cannot run (a missing
file, an unread line, an empty report) fails.

On main's views (``make views`` on ``signoff_16``'s parasitics) the read-back passed: setup at SS
read +30.25 ps in ``func`` and +39.93 ps in ``shift`` against sign-off's +29.46 and +39.14 ps,
hold equal at FF (+7.26 ps) and SS (+24.00 ps), the Liberty models against flat
timing, and the pin views equal on 3,411 pins.

On release 2.0's views (``make views`` on ``signoff_11``'s parasitics) the read-back passed:
setup at SS read +30.14 ps in ``func`` and +33.28 ps in ``shift`` against sign-off's +31.64 and
+34.78 ps (-1.50 ps each, within the 2 ps allowed, from the one hand-off reference against
sign-off's per-corner ones), setup at FF +0.79 ps off, hold at SS and FF equal (+30.59 and
+9.42 ps), every register and reference with a rising clock edge in the held sessions, the
Liberty models against flat timing within 2 ps on all 92 rows, and the pin views equal on 3,411
pins. ``shift`` timed with the kit's Liberty as shipped again stops the clock at 20,942 registers
behind the gates, as described below. The figures in the rest of this section are release
1.3's. The figures below come from ``make views-check``
on the views that ``make views`` wrote from release 1.3's layout and the parasitics of
``signoff_08``. The release runs' own read-backs are recorded in ``runs/release_1_2.rst`` and
``runs/release_1_3.rst``.

Timing against sign-off
~~~~~~~~~~~~~~~~~~~~~~~

Each mode and corner is timed in a new OpenSTA session from ``scrubbird.v``, the corner's SPEF,
the mode's SDC, the kit's Liberty of the corner and the SRAM's. The target fails where a worst
slack differs from sign-off's figure by more than 2 ps, where TNS is not 0, or where a held
session leaves a register or a reference pin without a rising edge of its clock. Sign-off times
one corner a session and takes the register nearest that corner's mean, which on release 1.3's
layout is ``u_broadcast.u_skid_a.g_entry[1].stored[270]`` at SS and
``u_broadcast.u_skid_det.g_entry[1].stored[60]`` at FF. The hand-off SDC takes one register for
both corners and both modes, the one whose early and late arrivals lie nearest those of
sign-off's references: ``u_broadcast.u_skid_det.g_entry[4].stored[44]``, within 0.22 ps of them.

Up to ``signoff_06`` the ``shift`` file took its reference among the 1,823 registers of ``clk``
that no clock gate clocks, so that a timer with the kit's Liberty as shipped would still see its
clock. A gate widens the split between early and late arrival, and the nearest such register lay
2.70 ps from sign-off's references on ``route_07`` and 3.20 ps on ``route_08``, over the 2 ps
that the read-back allows, so the ``shift`` setup at SS failed it. The ``shift`` mode must be
timed with the gates' arcs made unconditional in any case (below), and the ``shift`` file now
takes the same reference as the functional one. The figures are those of ``make views-check`` on
``signoff_08``:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup (ps)
     - Sign-off
     - Hold (ps)
     - Sign-off
     - TNS
   * - ``func``
     - SS
     - 46.61
     - 46.82
     - 26.27
     - 26.27
     - 0
   * - ``func``
     - FF
     - 220.48
     - 220.47
     - 9.64
     - 9.64
     - 0
   * - ``shift``
     - SS
     - 65.87
     - 66.09
     - 26.27
     - 26.27
     - 0
   * - ``shift``
     - FF
     - 435.99
     - 435.99
     - 9.64
     - 9.64
     - 0
   * - ``shift``, kit's Liberty as shipped
     - SS
     - 289.23
     - 66.09
     - 29.85
     - 26.27
     - 0
   * - ``shift``, kit's Liberty as shipped
     - FF
     - 595.97
     - 435.99
     - 9.64
     - 9.64
     - 0

Note that the kit's clock gates (``ICGx*``) pass the clock only "when ENA or SE", and OpenSTA
passes no rising edge through a gate whose SE is held at 1, as ``scan_en`` is in ``shift``. With
the kit's files as they ship, the 20,942 registers behind the clock gates go untimed in that mode,
and so does the reference register of ``clk``, which a clock gate clocks. Every port budget
of ``clk`` then has no clock, and the rows of the kit's Liberty above time only the ``apb_pclk``
ports and the ungated registers: they read 223 ps more setup at SS than sign-off, and are not held.
The held ``shift`` rows therefore read a run-time copy of the kit's sequential Liberty whose gate
arcs are unconditional (``scripts/clock_gate_arcs.sed``), as sign-off does, and an integrator who
times the netlist in ``shift`` must do the same: with the kit's files as shipped that mode is not
timed. The ``func`` rows read the kit's files unchanged.

Liberty models against flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each port group is timed at both corners on the flat netlist with sign-off's parasitics and on
the Liberty model in a top of its own, under the same constraints: the clocks at their ports, the
functional case analysis, 4 fF loads, the 5% derates, no driver and every budget at zero against
the clock edge at its port. Clock-to-output is the arrival at the pin after the edge at the clock
pin. Setup and hold are the times that the pin needs before and after that edge. A model may err
on the safe side, and the target fails where one is optimistic by more than 2 ps or lacks an arc.

.. list-table::
   :header-rows: 1
   :widths: 22 22 9 9 8 9 9 8

   * - Group
     - Arc
     - Model, SS
     - Flat, SS
     - Difference
     - Model, FF
     - Flat, FF
     - Difference
   * - ``par_up_*``
     - clock to output, latest
     - 568.53
     - 568.35
     - +0.18
     - 308.08
     - 308.07
     - +0.01
   * - ``par_up_*``
     - clock to output, earliest
     - 402.09
     - 402.12
     - -0.03
     - 229.86
     - 230.07
     - -0.21
   * - ``par_dn_ready``
     - clock to output, latest
     - 551.55
     - 551.43
     - +0.12
     - 303.19
     - 303.16
     - +0.03
   * - ``par_dn_ready``
     - clock to output, earliest
     - 461.32
     - 461.33
     - -0.01
     - 261.84
     - 261.85
     - -0.01
   * - ``cha_dn_*``
     - clock to output, latest
     - 579.95
     - 579.95
     - +0.00
     - 321.44
     - 321.55
     - -0.11
   * - ``cha_dn_*``
     - clock to output, earliest
     - 374.88
     - 375.29
     - -0.41
     - 228.01
     - 228.17
     - -0.16
   * - ``chb_dn_*``
     - clock to output, latest
     - 593.73
     - 593.58
     - +0.15
     - 334.57
     - 334.56
     - +0.01
   * - ``chb_dn_*``
     - clock to output, earliest
     - 369.78
     - 369.90
     - -0.12
     - 226.76
     - 226.76
     - +0.00
   * - ``cha_up_*``, ``chb_up_*``
     - clock to output, latest
     - 574.89
     - 574.65
     - +0.24
     - 319.88
     - 319.75
     - +0.13
   * - ``cha_up_*``, ``chb_up_*``
     - clock to output, earliest
     - 446.08
     - 446.43
     - -0.35
     - 256.99
     - 257.07
     - -0.08
   * - ``det_out_*``
     - clock to output, latest
     - 565.28
     - 565.00
     - +0.28
     - 304.82
     - 304.79
     - +0.03
   * - ``det_out_*``
     - clock to output, earliest
     - 377.91
     - 378.02
     - -0.11
     - 224.03
     - 224.08
     - -0.05
   * - ``fh_out_*``
     - clock to output, latest
     - 567.89
     - 567.46
     - +0.43
     - 304.16
     - 303.99
     - +0.17
   * - ``fh_out_*``
     - clock to output, earliest
     - 393.65
     - 393.63
     - +0.02
     - 221.32
     - 221.37
     - -0.05
   * - ``loc_in_ready``
     - clock to output, latest
     - 516.02
     - 515.78
     - +0.24
     - 296.37
     - 296.17
     - +0.20
   * - ``loc_in_ready``
     - clock to output, earliest
     - 433.73
     - 433.90
     - -0.17
     - 256.89
     - 256.99
     - -0.10
   * - ``apb_*``
     - clock to output, latest
     - 283.97
     - 283.56
     - +0.41
     - 139.08
     - 139.00
     - +0.08
   * - ``apb_*``
     - clock to output, earliest
     - 208.80
     - 208.81
     - -0.01
     - 107.37
     - 107.39
     - -0.02
   * - ``scan_out[0:15]``
     - clock to output, latest
     - 581.07
     - 580.91
     - +0.16
     - 341.64
     - 341.72
     - -0.08
   * - ``scan_out[0:15]``
     - clock to output, earliest
     - 406.67
     - 406.71
     - -0.04
     - 236.64
     - 236.79
     - -0.15
   * - ``scan_out[16]``
     - clock to output, latest
     - 262.68
     - 262.32
     - +0.36
     - 131.99
     - 131.94
     - +0.05
   * - ``scan_out[16]``
     - clock to output, earliest
     - 229.29
     - 229.25
     - +0.04
     - 115.74
     - 115.79
     - -0.05
   * - ``par_dn_*``
     - setup to clk
     - -15.69
     - -15.74
     - +0.05
     - -44.71
     - -44.73
     - +0.02
   * - ``par_dn_*``
     - hold to clk
     - 240.20
     - 240.22
     - -0.02
     - 149.65
     - 149.69
     - -0.04
   * - ``par_up_*``
     - setup to clk
     - -29.90
     - -29.99
     - +0.09
     - -57.72
     - -57.76
     - +0.04
   * - ``par_up_*``
     - hold to clk
     - 173.29
     - 173.29
     - +0.00
     - 135.17
     - 135.20
     - -0.03
   * - ``cha_up_*``
     - setup to clk
     - 14.68
     - 14.52
     - +0.16
     - -46.55
     - -46.59
     - +0.04
   * - ``cha_up_*``
     - hold to clk
     - 199.20
     - 199.19
     - +0.01
     - 144.47
     - 144.47
     - +0.00
   * - ``chb_up_*``
     - setup to clk
     - 7.79
     - 7.71
     - +0.08
     - -48.64
     - -48.66
     - +0.02
   * - ``chb_up_*``
     - hold to clk
     - 216.45
     - 216.44
     - +0.01
     - 143.65
     - 143.64
     - +0.01
   * - ``cha_dn_*``, ``chb_dn_*``, ``det_out_*``
     - setup to clk
     - 122.21
     - 122.27
     - -0.06
     - 34.75
     - 34.78
     - -0.03
   * - ``cha_dn_*``, ``chb_dn_*``, ``det_out_*``
     - hold to clk
     - 193.88
     - 193.90
     - -0.02
     - 137.35
     - 137.37
     - -0.02
   * - ``loc_in_*``
     - setup to clk
     - 142.83
     - 144.06
     - -1.23
     - 47.07
     - 47.01
     - +0.06
   * - ``loc_in_*``
     - hold to clk
     - 199.75
     - 199.80
     - -0.05
     - 135.67
     - 135.66
     - +0.01
   * - ``fh_in_*``
     - setup to clk
     - 48.70
     - 48.76
     - -0.06
     - 0.02
     - 0.08
     - -0.06
   * - ``fh_in_*``
     - hold to clk
     - 245.65
     - 245.62
     - +0.03
     - 151.48
     - 151.55
     - -0.07
   * - ``apb_*``
     - setup to apb_pclk
     - 533.60
     - 533.62
     - -0.02
     - 246.71
     - 246.73
     - -0.02
   * - ``apb_*``
     - hold to apb_pclk
     - 4.10
     - 4.07
     - +0.03
     - 10.59
     - 10.60
     - -0.01
   * - ``scan_in[0:15]``
     - setup to clk
     - 57.49
     - 57.47
     - +0.02
     - -22.43
     - -22.48
     - +0.05
   * - ``scan_in[0:15]``
     - hold to clk
     - 238.32
     - 238.33
     - -0.01
     - 149.77
     - 149.78
     - -0.01
   * - ``scan_in[16]``
     - setup to apb_pclk
     - 43.60
     - 43.62
     - -0.02
     - 11.61
     - 11.61
     - +0.00
   * - ``scan_in[16]``
     - hold to apb_pclk
     - 3.08
     - 3.04
     - +0.04
     - 15.90
     - 15.91
     - -0.01
   * - ``rst_n``
     - setup to clk
     - -235.31
     - -235.34
     - +0.03
     - -152.05
     - -152.07
     - +0.02
   * - ``rst_n``
     - hold to clk
     - none
     - none
     - -
     - none
     - none
     - -
   * - ``apb_presetn``
     - setup to apb_pclk
     - -31.31
     - -31.29
     - -0.02
     - -23.13
     - -23.12
     - -0.01
   * - ``apb_presetn``
     - hold to apb_pclk
     - none
     - none
     - -
     - none
     - none
     - -

All values are in ps, and every row agrees within 0.5 ps but one: the model of ``loc_in_*``
asks 142.83 ps of setup at SS, against 144.06 ps in flat timing, 1.23 ps less, within the 2 ps
that the target allows. The model of the downstream readies (``cha_dn_ready``, ``chb_dn_ready``,
``det_out_ready``) asks 122.21 ps of setup at SS, against 122.27 ps in flat timing. Release 1.0's
model asked 7 ps more there than flat timing did. The layout tool's timer adds
a delay where two inputs of one gate on one net switch together, as the select of a skid buffer's
output multiplexer does, and sign-off and OpenSTA add none. ``tools/views.tcl`` turns that delay
off for the model sessions. The resets have no hold row, since their hold is false in the
constraints and the models leave it out.

Abstract
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - In ``scrubbird.lef``
   * - Macro
     - ``scrubbird``, class ``BLOCK``, 257.472 x 160.92 um
   * - Pins
     - 3,411: 3,409 signal pins (1,714 inputs, 1,695 outputs) and 2 supply pins
   * - Signal pin layers
     - M4 (568), M5 (1,140), M6 (564), M7 (1,137)
   * - Supply pins
     - ``VDD`` (power, 11 shapes on M9), ``VSS`` (ground, 12 shapes on M9)
   * - Obstructions
     - M1 to M9 and the threshold layers LVTN, LVTP, RVTN and RVTP, each over the whole outline

The obstruction on M8 and M9 covers the supply straps too, so the die routes nothing across the
block and joins its supply only at the M9 pin shapes. That connection has not been tried in a die.

The die takes each new release's LEF in place of release 1.2's, and sign-off reads no LEF, so
``make lef-check`` compares the LEF of the views with a summary of release 1.2's, kept in
``signoff/lef_1_2.summary``. It fails on any change of size, class, origin or symmetry, of a pin's
direction, use or shapes (the supply shapes on M9 among them) or of the obstruction layers, and
on a LEF that it cannot read in full. The shapes of the obstructions may change with the layout.
The LEFs of the runs ``release_1_1`` and ``release_1_2`` give the same summary, since they differ
in the order of their pins only.

Pin views
~~~~~~~~~

The pin order file, the LEF and the final DEF hold the same 3,411 pins. Each of the 3,409 signal
pins has the same edge and layer in all three, its centre within 1 nm, and the same place in
order along its edge. ``VDD`` and ``VSS`` are checked for their layer only. On the damaged copy of
the pin order file (two north pins swapped, ``loc_in_valid`` on M4, ``chb_up_valid`` on the west
edge) the check reports eight faults and fails, as ``make views-check-bad`` requires.

Limits of the views
-------------------

* The SRAM has a typical timing view only, and an abstract without layout. Paths into and out of
  it, the SRAM's power, and DRC and LVS over it are estimates. Sign-off derates it by 10%, and DRC
  and LVS take it as its LEF pins.
* The DRC deck of sign-off covered 89 of the die's 442 windows in ``signoff_08``, as in
  ``signoff_05``, where they held 27% of the metal-only patch's wire and none of its spares
  (``runs/release_1_2.rst``). In ``signoff_07`` and ``signoff_08`` 20 of the 46 M7 straps over
  the banks lie in part in those windows (``runs/signoff_07.rst``). The kit has no
  antenna rules, so antennas are unchecked, and no LVS deck, so sign-off traced the metal to the
  cells' pins without extracting devices.
* The timing models are written in ``func`` only. The ``shift`` mode is timed on the netlist, the
  SPEF and ``scrubbird_shift.sdc``, with the clock gates' arcs made unconditional as above.
* The models leave out exceptions with ``-through`` or ``-to``. In our constraints those bound only
  the paths between the two clocks, which have no arc at the ports.
* IR drop is static, with the supply fed ideally at all M9 pins.
