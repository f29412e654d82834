shift_01: the shift mode with scan_en free, timed with the kit's Liberty as shipped
===================================================================================

The ``shift`` constraints hold ``scan_en`` at 1 by case analysis. With the kit's sequential Liberty
as shipped, OpenSTA then passes no rising edge through the clock gates, so the flow and the
hand-off need a copy of the Liberty with the gate arcs made unconditional
(``scripts/clock_gate_arcs.sed``). We asked whether a ``shift`` mode that leaves ``scan_en`` free
times every register with the shipped files, and whether it closes at SS and FF with the same 5%
derates and the 27 ps and 8 ps uncertainties.

We timed release 1.2's layout (its final DEF and the ``FLOW_LEFS``) with the SS and FF parasitics
of run ``signoff_05``, in OpenROAD sessions set up as sign-off's timing sessions are: the Liberty
lists ``VIEW_LIBS_ss`` and ``VIEW_LIBS_ff`` of the Makefile, the SDC sourced from the project root
with ``clock_tree_built`` set, propagated clocks, on-chip variation, recovery and gated clock checks
on, and the SPEF read again after the SDC. Each session listed every endpoint's worst slack, as
sign-off does, and counted the register clock pins that see a rising edge of a clock::

    openroad -no_init -threads 4 -exit shift_timing.tcl

The session script and the SDC copies stay in the build folder. Each session took about four
minutes and 1.8 GB.

The committed constraints
-------------------------

A clock reaches 22,910 register clock pins (the 45 spare flops have none). With the shipped
Liberty, 1,968 of them see a rising edge, and the 20,942 behind the 308 clock gates see none. At FF ``check_setup`` reports 23,110 unconstrained
endpoints. The mean clock arrival then counts only the ungated registers, so the port budgets take
other reference registers than sign-off's, and the figures move (hold 29.80 ps at SS and 11.30 ps
at FF against sign-off's 24.03 and 6.83). With the gate arcs made unconditional, the same session
gives sign-off's figures to the last digit at both corners, which shows that it is set up as
sign-off's.

scan_en free
------------

Without the case analysis every register is clocked with the shipped Liberty, and the reference
registers are sign-off's. All 97,732 endpoints that sign-off times in ``shift`` keep their slack
unchanged to 0.001 ps. The functional D paths and the 450 paths from ``test_mode`` are not new, because
the scan flop's D checks carry no condition on SE, so sign-off already times them with ``scan_en``
held. ``test_mode`` into ``u_child_a.u_tracker.flits_left[1]`` stays the worst setup path, at
+90.04 ps at SS under its 889 ps bound. The only new endpoints are the SE pins of the 22,901 scan
flops and the 308 clock gates.

A first copy that only dropped the case analysis failed setup on 138 endpoints, all of them SE
pins of chain 16, which runs on ``apb_pclk``. ``scan_en`` had a budget against ``clk`` alone, so
its paths into chain 16 were crossings, held to the 889 ps bound between the clocks and left
without a hold check. The worst, into ``u_apb.snapshot_copy[43]``, arrived at 4,631 ps at SS
(4,000 ps of budget, the reference's 318 ps and three buffers)::

    Startpoint: scan_en (input port clocked by clk)
    Endpoint: u_apb.snapshot_copy[43]$_DFFE_PP_
              (rising edge-triggered flip-flop clocked by apb_pclk)
                           4000.00 4317.55 ^ input external delay
         5    7.55   61.83   28.19 4345.74 ^ scan_en (in)
                    126.89    1.99 4630.91 ^ u_apb.snapshot_copy[43]$_DFFE_PP_/SE (SDFHx1_ASAP7_75t_L)
                            889.00  889.00   max_delay
                                   -3789.40   slack (VIOLATED)

The second copy gives ``scan_en``
the same 4,000 ps budget against the APB reference (``-add_delay``) and bounds a change launched by
one clock and caught by the other to one shift period (10,000 ps, ``-ignore_clock_latency``). Hold
between the clocks stays false, as for every crossing. Every SE pin then has setup and hold
against its own chain's clock, and the mode closes.

.. list-table::
   :header-rows: 1

   * - Constraints
     - Liberty
     - Corner
     - Rising edge seen
     - Setup (ps)
     - Hold (ps)
     - Failing endpoints
   * - committed
     - shipped
     - SS
     - 1,968
     - 89.64
     - 29.80
     - 0
   * - committed
     - shipped
     - FF
     - 1,968
     - 443.19
     - 11.30
     - 0
   * - committed
     - gate arcs unconditional
     - SS
     - 22,910
     - 90.04
     - 24.03
     - 0
   * - committed
     - gate arcs unconditional
     - FF
     - 22,910
     - 446.99
     - 6.83
     - 0
   * - ``scan_en`` free, first copy
     - shipped
     - SS
     - 22,910
     - -3,789.40
     - 24.03
     - 138 (TNS -506,456 ps)
   * - ``scan_en`` free, first copy
     - shipped
     - FF
     - 22,910
     - -3,475.08
     - 6.83
     - 138 (TNS -471,857 ps)
   * - ``scan_en`` free, second copy
     - shipped
     - SS
     - 22,910
     - 90.04
     - 24.03
     - 0
   * - ``scan_en`` free, second copy
     - shipped
     - FF
     - 22,910
     - 446.99
     - 6.83
     - 0

Sign-off's figures for ``shift`` in ``signoff_05`` are setup +90.04 ps and hold +24.03 ps at SS,
and setup +446.99 ps and hold +6.83 ps at FF. The new paths of ``scan_en`` in the second copy:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Pins
     - Setup at SS
     - Hold at SS
     - Setup at FF
     - Hold at FF
   * - SE of the flops on ``clk``
     - 22,763
     - 4,245.29
     - 73.69
     - 5,155.52
     - 31.74
   * - SE of the flops of chain 16
     - 138
     - 5,321.60
     - 47.76
     - 5,635.92
     - 21.04
   * - SE of the clock gates
     - 308
     - 5,192.57
     - 267.76
     - 5,588.87
     - 128.63

On release 1.3's layout
-----------------------

The second copy went into ``constraints/scrubbird_shift.sdc`` for a trial on release 1.3's layout
(``route_07``). A partial sign-off run (``so_shift``) gave the same slacks as with ``scan_en`` held
(setup +112.4 ps at SS, hold +7.1 ps at FF in ``shift``), and its crossings check passed. The early
sign-off run of CI on that commit failed the specification's limits, which bound the longest
``set_max_delay`` at 0.889 ns::

    FAIL  sdc          22 of 23 items passed, 703 s
            fail limits/shift: set_max_delay: 10 (at most 0.889)

With a bound of 889 ps the crossings of ``scan_en`` fail by their 4 ns budget, and a false path
would leave them with no bound, which sign-off's ``constrained`` check refuses. The trial was
therefore reverted, ``scan_en`` stays at 1 in ``shift``, and the hand-off keeps the read-back with
the clock gates' arcs made unconditional (``doc/integration.rst``, Read-back of the views).

A false path in place of the long bound
---------------------------------------

A third copy (run ``so_shift2``) kept every bound at 889 ps and cut only the launch that has no
meaning. Against the committed ``constraints/scrubbird_shift.sdc`` it:

- drops the case analysis on ``scan_en``;
- gives ``scan_en`` its 4,000 ps budget against the APB reference too (``-add_delay``, ``-max``
  and ``-min``);
- adds ``set_false_path -setup -from [get_clocks clk] -through [get_ports scan_en] -to
  [get_clocks apb_pclk]`` and the same from ``apb_pclk`` to ``clk``, so that each SE pin is timed
  only against its own chain's clock.

It judged ``route_09`` (release 1.3, commit ``b115fce``) with the parasitics that sign-off
extracts::

    signoff run signoff/scrubbird.toml --only timing,crossings --out build/so_shift2

The run took 48 minutes (2,865 s), since the constraint audit of ``shift`` at SS now follows
120,951 endpoints against 97,741. Slack, clocks, sdc, electrical, corners, parasitics and
crossings passed. The ``shift`` slacks equal ``signoff_08``'s to the femtosecond: setup +66.1 ps
at SS and +436.0 ps at FF, hold +26.3 ps at SS and +9.6 ps at FF. Two checks failed::

    FAIL  exceptions   2 of 3 items passed, 2860 s
            fail paths: 2 of 18 exceptions match no path in any mode: set_false_path at
            constraints/scrubbird_shift.sdc:93, set_false_path at constraints/scrubbird_shift.sdc:94
    FAIL  constrained  18 of 19 items passed, 2860 s
            fail crossings/shift: clk to apb_pclk: no bound on the paths to
            u_apb.batch_size[0]$_DFFE_PP_/SE, u_apb.batch_size[1]$_DFFE_PP_/SE and 137 more;
            apb_pclk to clk: no bound on the paths to u_broadcast.centre_flit[0]$_DFF_P_/SE,
            u_broadcast.centre_flit[100]$_DFF_P_/SE and 23069 more
            note: bound a crossing with set_max_delay -ignore_clock_latency; false paths and clock
            groups without -allow_paths override it

Sign-off counts a change of ``scan_en``, launched against one clock and caught by the other,
as a crossing. Each such crossing needs a ``set_max_delay -ignore_clock_latency`` of at most
889 ps. The bound counts from the port's input delay, and the specification gives every port a
4,000 ps budget in ``shift``. A port that feeds registers of both clocks therefore cannot meet
both rules while its two launches are timed as one path. Three forms were open:

- giving ``scan_en`` no clock at all, as ``test_mode`` has, would drop its hold check;
- giving it less than 4,000 ps would make its budget easier than the specification's;
- declaring the two shift clocks synchronous would claim a tester clocking that the
  specification does not state.

None of the three was taken. ``scan_en`` stays at 1 in ``shift``, and the findings of the second
copy stand. The change was not committed. Its difference from the committed file is the list
above.

Not run
-------

The timer sessions on release 1.2's layout did not time the TT corner, and looked at no slew,
capacitance, pulse width or clock check, since the copies change no clock and no load. Sign-off's
constraint audit judged the second copy only in the partial run ``so_shift`` on ``route_07``, and
the third in ``so_shift2``. The hand-off constraints, the timing models and the read-back of the
views were built from neither copy. The committed constraints are unchanged.
