Layout runs
===========

Each row is one run of the layout flow on the synthesized netlist, at the slow corner (SS,
0.63 V, 100 C) with 5% OCV and 27 ps of setup uncertainty. The placement runs had ideal clocks,
and their hold is the fast corner's with ideal clocks. The sign-off runs are routed, with
propagated clocks and extracted parasitics, and their hold is the worst over both modes at FF.
WNS and TNS count the functional paths. The flow's SDC leaves ``scan_en`` free, so it also times
the scan enable tree against the 889 ps clock; those paths are given apart in the records. Area
is that of the cells and taps, without the 6,224 um2 of the four SRAMs.

``signoff.csv`` holds the figures of the last whole sign-off run, written by the sign-off command
(``signoff run signoff/scrubbird.toml --record``). Its ``record`` check holds later runs to them.
The three skid peak figures were added by a partial run with ``--record`` after the bench run
``test=skid_phases`` was added. DRC counts the judged rules on the windows that the sign-off
command samples (101 of 504 in release 1.0, 89 of 442 in release 1.1), and figures that rest on the
SRAM's typical timing view or its abstract are estimates, as each record says. The record `area_01
<area_01.rst>`_ is no layout run and has no row. It splits the cells and the workload power of
release_1_0 by module. Nor does `hold_01 <hold_01.rst>`_, which counts the hold buffers of release
1.1's layout by the class of path they sit on and gives their causes, nor `hold_02 <hold_02.rst>`_,
which does the same on release 1.3's layout (``route_07``) and sets what each cause returned
beside hold_01's estimate. Nor does `shift_01 <shift_01.rst>`_, which
times the ``shift`` mode of release 1.2's layout with ``scan_en`` free and the kit's Liberty as
shipped, and gives sign-off's partial runs of such a mode on release 1.3's layout (``so_shift``,
``so_shift2``). `ir_01 <ir_01.rst>`_ traces the static drop beside child B's banks and tries supply
straps over the banks on ``route_07``'s routed layout before ``route_08`` takes them, and
`power_01 <power_01.rst>`_ gives the threshold voltage recovery that ``route_09`` adds. `drc_01 <drc_01.rst>`_
gives sign-off's DRC on 40 further draws of windows of ``route_09``. From ``route_10`` on, the runs
are of the 1.25 GHz grade, at 800 ps, and their WNS is against that period. `closure_01
<closure_01.rst>`_ gathers the grade's timing closure by class of endpoint from release 1.3's
layout to ``route_13``, and has no row; nor has `drc_02 <drc_02.rst>`_, sign-off's DRC on 13
further draws of windows of ``route_13``. The ``route`` runs of release 1.1 give the area of the floorplan check
(cells, taps and spares), and their WNS is sign-off's where its timing checks ran and the flow's
own estimate otherwise. ``signoff.csv`` was renewed once for release 1.1, by ``signoff_04``, and
once for release 1.2, by ``signoff_05``, which judged the metal-only patch on release 1.1's
layout. That patch changes no cell, so its area is release 1.1's. For release 1.3 it was renewed
by ``signoff_06`` on ``route_07``, by ``signoff_07`` on ``route_08``, which adds the bank
straps, and by ``signoff_08`` on ``route_09``, release 1.3's layout. The 1.25 GHz grade's rows
(``scrubbird_1g25``) were written by ``signoff_09`` on ``route_11`` and renewed by ``signoff_10``
and ``signoff_11`` on ``route_13``, release 2.0's layout, and by ``signoff_15`` on ``route_16``,
a layout with the reset mends, and by ``signoff_16`` on ``route_17``, main's layout
(`route_14_17 <route_14_17.rst>`_). ``signoff_12`` and ``signoff_13`` were stopped, and
``signoff_14``'s rows were not kept. The area in the rows of ``signoff_15`` and ``signoff_16`` is
the cells and taps that sign-off's utilization gives; the other new rows' areas were not read.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - `place_01 <place_01_first_outline.rst>`_
     - detailed placement
     - -51.1
     - -4,682
     - -5.2
     - not run
     - not routed
     - 14,260
   * - `place_02 <place_02_outline_from_placement.rst>`_
     - detailed placement
     - -15.6
     - -15.6
     - -6.4
     - not run
     - not routed
     - 14,198
   * - `place_03 <place_03_scan_flop_sizing.rst>`_
     - detailed placement
     - -14.7
     - -14.7
     - -6.3
     - 14 tracks on M6
     - not routed
     - 14,197
   * - `place_04 <place_04_new_netlist.rst>`_
     - detailed placement
     - -23.9
     - -179
     - -6.8
     - 23 tracks on M6 and M7
     - not routed
     - 14,167
   * - `place_05 <place_05_timing_met.rst>`_
     - detailed placement
     - +27.3
     - 0
     - -7.5
     - 13 tracks
     - not routed
     - 14,174
   * - `signoff_01 <signoff_01.rst>`_
     - routed, whole sign-off run
     - +57.5
     - 0
     - +1.7 (FF)
     - 0
     - 1,240
     - 14,991
   * - `signoff_02 <signoff_02.rst>`_
     - routed, whole sign-off run, SIGNOFF PASS
     - +38.9
     - 0
     - +7.2 (FF)
     - 0
     - 0
     - 14,662
   * - `signoff_03 <signoff_03.rst>`_
     - ``make signoff`` from a clean checkout of ``b86b265``, SIGNOFF PASS
     - +38.9
     - 0
     - +7.2 (FF)
     - 0
     - 0
     - 14,662
   * - `release_1_0 <release_1_0.rst>`_
     - ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of ``ab93b8e``, the commit
       of release 1.0, SIGNOFF PASS with the release bars
     - +38.9
     - 0
     - +7.2 (FF)
     - 0
     - 0
     - 14,662
   * - `route_01 <route_01_first_pass.rst>`_
     - routed, the flow's own timing
     - +43.5
     - 0
     - not run
     - 15 edges, free tracks
     - router 0
     - 11,995
   * - `route_02 <route_02_outline.rst>`_
     - routed, sign-off timing checks
     - +57.4
     - 0
     - -0.1 (FF)
     - 10 edges, free tracks
     - router 0
     - 11,990
   * - `route_03 <route_03_budgets_after_routing.rst>`_
     - routed, sign-off timing checks
     - +54.8
     - 0
     - +1.3 (FF)
     - not kept
     - router 0
     - 12,020
   * - `route_04 <route_04_05_held_inputs.rst>`_
     - routed, sign-off timing checks
     - +56.1
     - 0
     - +1.0 (FF)
     - not kept
     - router 0
     - 12,045
   * - `signoff_04 <signoff_04.rst>`_
     - routed (``route_05``), whole sign-off run with ``--record``, SIGNOFF PASS
     - +57.0
     - 0
     - +6.8 (FF)
     - 8 edges, free tracks
     - 0
     - 11,942
   * - `release_1_1 <release_1_1.rst>`_
     - ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of ``cc63481``, the commit
       of release 1.1, SIGNOFF PASS with the release bars
     - +57.0
     - 0
     - +6.8 (FF)
     - 8 edges, free tracks
     - 0
     - 11,942
   * - `signoff_05 <signoff_05.rst>`_
     - release 1.1's layout rebuilt from ``cc63481`` with the metal-only patch of release 1.2,
       whole sign-off run with ``--record``, SIGNOFF PASS
     - +57.3
     - 0
     - +6.8 (FF)
     - 23 nets routed alone, no overflow
     - 0
     - 11,942
   * - `release_1_2 <release_1_2.rst>`_
     - ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of ``fc56b45``, the commit
       of release 1.2, SIGNOFF PASS with the release bars
     - +57.3
     - 0
     - +6.8 (FF)
     - 23 nets routed alone, no overflow
     - 0
     - 11,942
   * - `route_06 <route_06_07.rst>`_
     - routed, release 1.2's RTL in a new full layout, the flow's own extraction, no sign-off
       run
     - +38.8
     - 0
     - +8.8 (flow)
     - not kept
     - 0
     - not kept
   * - `route_07 <route_06_07.rst>`_
     - routed, the layout of release 1.3, partial sign-off run ``so_r07a`` (slack, clocks,
       electrical), PASS
     - +48.8
     - 0
     - +7.1 (FF)
     - 14 edges, free tracks
     - 0
     - 11,906
   * - `signoff_06 <signoff_06.rst>`_
     - routed (``route_07``), whole sign-off run with ``--record``, SIGNOFF PASS
     - +48.8
     - 0
     - +7.1 (FF)
     - 14 edges, free tracks
     - 0
     - 11,803
   * - `route_08 <ir_01.rst>`_
     - routed, ``route_07`` with M7 straps over the SRAM banks added ahead of global routing;
       placement and tree are ``route_07``'s, byte for byte
     - +46.9
     - 0
     - +8.75 (flow)
     - 19 edges, free tracks
     - 0
     - 11,906
   * - `signoff_07 <signoff_07.rst>`_
     - routed (``route_08``), whole sign-off run with ``--record``, SIGNOFF PASS
     - +46.9
     - 0
     - +7.3 (FF)
     - 19 edges, free tracks
     - 0
     - 11,799
   * - `route_09 <power_01.rst>`_
     - routed, ``route_08`` with RVT cells where setup allows, partial sign-off run ``so_vt``
       (power, slack, electrical), PASS
     - +46.8
     - 0
     - +9.6 (FF)
     - 19 edges, free tracks
     - 0
     - 11,906
   * - `signoff_08 <signoff_08.rst>`_
     - routed (``route_09``), whole sign-off run with ``--record``, SIGNOFF PASS
     - +46.8
     - 0
     - +9.6 (FF)
     - 19 edges, free tracks
     - 0
     - 11,799
   * - `release_1_3 <release_1_3.rst>`_
     - ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of ``b115fce``, the commit
       of release 1.3, SIGNOFF PASS with the release bars
     - +46.8
     - 0
     - +9.6 (FF)
     - 19 edges, free tracks
     - 0
     - 11,799
   * - `route_10 <route_10_11.rst>`_
     - routed, the 1.25 GHz grade's first full flow at 800 ps, partial sign-off run ``so_r10``
       (slack, electrical), PASS
     - +17.3
     - 0
     - +5.4 (FF)
     - 23 edges, free tracks
     - 0
     - 12,126
   * - `route_11 <route_10_11.rst>`_
     - routed, ``route_10`` with a 12 ps hold margin for input ports on the routed layout
     - +17.3
     - 0
     - +9.6 (FF)
     - 23 edges, free tracks
     - 0
     - 12,126
   * - `signoff_09 <signoff_09.rst>`_
     - routed (``route_11``), whole sign-off run of ``scrubbird_1g25`` with ``--record``, SIGNOFF FAIL (gatesim, clocks)
     - +17.3
     - 0
     - +9.6 (FF)
     - 23 edges, free tracks
     - 0
     - 12,126
   * - `route_12 <route_10_11.rst>`_
     - routed, ``route_11``'s flow on the RTL with the configuration load held until the APB
       reset ends, partial sign-off runs ``so_proto`` (gatesim, crossings, structure, equiv) and
       ``so_r12`` (slack, electrical), PASS
     - +9.3
     - 0
     - +9.0 (FF)
     - not read
     - not read
     - not read
   * - `route_13 <route_13.rst>`_
     - routed, ``route_12`` with the local and operand gates unpaired and sink clusters of at
       most 40 um, and the recovery stage's name fix
     - +31.6
     - 0
     - +9.4 (FF)
     - 13 edges, free tracks
     - 0
     - 11,998
   * - `signoff_10 <signoff_10_11.rst>`_
     - routed (``route_13``), whole sign-off run of ``scrubbird_1g25`` with ``--record``, SIGNOFF
       FAIL (clocks: the pending row of the port register window had nothing left to fail)
     - +31.6
     - 0
     - +9.4 (FF)
     - 13 edges, free tracks
     - 0
     - 11,998
   * - `signoff_11 <signoff_10_11.rst>`_
     - routed (``route_13``), whole sign-off run of ``scrubbird_1g25`` with ``--record`` and
       nothing pending, SIGNOFF PASS
     - +31.6
     - 0
     - +9.4 (FF)
     - 13 edges, free tracks
     - 0
     - 11,998
   * - `release_2_0 <release_2_0.rst>`_
     - ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of ``cd568e3``, the commit
       of release 2.0, SIGNOFF PASS with the release bars
     - +31.6
     - 0
     - +9.4 (FF)
     - 13 edges, free tracks
     - 0
     - 11,998
   * - `route_14 <route_14_17.rst>`_
     - routed, the ports gated by the domain's reset (``40f00e4``); a partial sign-off run (slack, electrical, clocks) passed
     - +30.2
     - 0
     - +8.9 (FF)
     - not read
     - not read
     - not read
   * - `signoff_12 <route_14_17.rst>`_
     - routed (``route_14``), whole sign-off run at ``9fb2742``, stopped after crossings FAILED (the reset pins reached every register through a redundant mux term)
     - not read
     - not read
     - not read
     - not read
     - 0
     - not read
   * - `route_15 <route_14_17.rst>`_
     - routed, the ports gated by the synchronizers' second flops (``b819312``), flow's worst setup
     - +21.7
     - 0
     - not read
     - not read
     - not read
     - not read
   * - `signoff_13 <route_14_17.rst>`_
     - routed (``route_15``), whole sign-off run at ``75a89ee``, stopped after 16 checks passed (the bench changed while it ran)
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
   * - `signoff_14 <route_14_17.rst>`_
     - routed (``route_15``), whole sign-off run at ``51b0d92``, SIGNOFF PASS; mean arrival of ``clk`` 12.7 ps late, rows not kept
     - +29.4
     - 0
     - +8.9 (FF)
     - not read
     - 0
     - not read
   * - `route_16 <route_14_17.rst>`_
     - routed, ``route_15`` without the clock root delay cell (``13e2c11``), flow's worst setup
     - +26.6
     - 0
     - not read
     - 24 edges, free tracks
     - 0
     - not read
   * - `signoff_15 <route_14_17.rst>`_
     - routed (``route_16``), whole sign-off run with ``--record`` at ``13e2c11``, SIGNOFF PASS; hold buffers 5,653 against 5,500
     - +32.0
     - 0
     - +9.7 (FF)
     - 24 edges, free tracks
     - 0
     - 12,054
   * - `route_17 <route_14_17.rst>`_
     - routed, ``route_16`` with hold repair margins of 8, 11 and 13 ps ahead of routing (``713f240``), flow's worst setup
     - +20.4
     - 0
     - not read
     - 17 edges, free tracks
     - 0
     - not read
   * - `signoff_16 <route_14_17.rst>`_
     - routed (``route_17``), whole sign-off run with ``--record`` at ``713f240``, SIGNOFF PASS, and every step of ``make signoff`` after it passed
     - +29.5
     - 0
     - +7.3 (FF)
     - 17 edges, free tracks
     - 0
     - 12,052
