signoff_09: the 1.25 GHz grade's first whole sign-off run
=========================================================

This run judged ``route_11`` (``runs/route_10_11.rst``), the first layout of the grade, in the
working build at commit ``e829b83``::

    signoff run signoff/scrubbird_1g25.toml --out build/signoff/scrubbird_1g25 --record

It took 41 minutes (2,456 s) and ended in ``SIGNOFF FAIL scrubbird_1g25 (not signed off): 27
passed; failed: gatesim, clocks``. The gate-level runs of ``test=leaf`` failed, and two port
registers of ``clk`` lie 49.6 ps from the mean at SS against sign-off's window of 40 ps (5% of
the period). Setup, hold, electrical rules, the frozen footprint, DRC, LVS, power and IR passed.
``--record`` wrote the grade's first rows into ``runs/signoff.csv``.

Report excerpt
--------------

::

    PASS  frozen       4 of 4 items passed, 292 s
    PASS  slack        42 of 42 items passed, 529 s
    FAIL  gatesim      20 of 22 items passed, 705 s
            fail synth/test=leaf: fails from seed3, ones: ... cycle 10: a port is open (loc_in_rea...
            fail final/test=leaf: fails from seed1, seed2, seed3, ones: ... cycle 10: a port is op...
    PASS  drc          3 of 3 items passed, 886 s
    PASS  power        4 of 4 items passed, 952 s
    PASS  ir           2 of 2 items passed, 1192 s
    FAIL  clocks       15 of 16 items passed, 2454 s
            fail port_skew/func/SS/clk: 0.049646 ns (at most 0.04), u_reduction.operand_header_b[23]$_DFF_P_/CLK at 0.3888, mean 0.3392; 2 of 3351 port registers over
    PASS  sdc          23 of 23 items passed, 2456 s
    N/A   record       23 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL scrubbird_1g25 (not signed off): 27 passed; failed: gatesim, clocks; not applicable: antenna, rebuilt, levels, faults, record

Every other check (lock, size, structure, bench, design, coverage, crossings, equiv, mutants,
placement, grid, macros, lvs, rtl, parasitics, electrical, corners, routing, constrained,
exceptions, goals) passed too.

Gate-level runs of test=leaf
----------------------------

``test=leaf`` failed on the synthesized netlist from a random start state (seed 3) and from all
ones, and on the routed netlist from seeds 1 to 3 and all ones::

    BENCH ERROR first cycles after the core reset, cycle 10: a port is open (loc_in_ready 0 par_dn_ready 1 credits 00 levels 101)

The same synthesized netlist passes the run at ``+period_ns=0.889`` from the same start state.
The run releases the core reset four cycles after both resets assert at 0.2 ns and holds the APB
reset for 60 cycles more. Every register resets synchronously, so the APB registers keep their
power-up state until the 10 ns APB clock has run. At 0.8 ns the core's handshake finished against
that state before the APB reset took hold, loaded a random configuration and opened
``par_dn_ready``. At 0.889 ns the same race ended the other way, so release 1.3 passed it by its
timing alone. The RTL bench starts from zero and never sees it.

The fix (commit ``8cc5a93``) takes the APB domain's reset (the output of its ``reset_sync``)
through a ``sync_bit`` into the core, which resets to asserted, and the core neither raises its
request nor loads while it sees that reset. On the synthesized netlist of that RTL every
gate-level run passes, ``test=leaf`` from seeds 1 to 3 and all ones among them, and the RTL
bench, coverage and mutants pass as before (``signoff run ... --only
lock,design,bench,coverage,mutants``, one survivor, as before). The crossing from
``u_apb_reset.stage2`` is listed as a synchroniser. A layout of that RTL through the same flow
(``route_12``, a working build of its own) passed ``signoff run ... --only
gatesim,crossings,structure,equiv`` (run ``so_proto``): 22 of 22 gate-level items, both netlists.

Figures
-------

==============================  =====================  =====================
Figure                          ``signoff_09``         release 1.3 (``signoff_08``)
==============================  =====================  =====================
Period of ``clk``               800 ps                 889 ps
Setup at SS, func / shift       +17.3 / +34.8 ps       +46.8 / +66.1 ps
Hold at FF / SS                 +9.6 / +26.7 ps        +9.6 / +26.3 ps
Workload power at TT            69.04 mW               63.34 mW
Leakage at TT                   0.54 mW                0.54 mW
Clock skew of ``clk``           67.5 ps                31.8 ps
Static drop, VDD / VSS          0.99% / 0.97%          0.93% / 0.83%
Placed cells                    58,486                 55,960
LVT / RVT / SLVT cells          6,073 / 52,413 / 0     3,262 / 52,698 / 0
Hold buffers                    6,221                  5,273
Mean ``clk`` at SS / FF         339.2 / 206.4 ps       291.4 / 177.9 ps
Mean ``apb_pclk`` at SS / FF    87.1 / 49.4 ps         90.0 / 50.1 ps
Port registers from the mean    49.7 ps (SS)           16.2 ps
==============================  =====================  =====================

The mean arrivals and the port register offsets are ``make clock-mean``'s on this run's
parasitics, the hold buffers ``make hold-classes``'s, and the cell counts are read from the
final netlist. The static drop on VSS is 0.97% against the block's share of 0.96%. The worst
setup path runs from ``fh_in_data[476]`` into ``u_fronthaul.first_data[476]``, and the worst hold
paths at FF are skid output register to skid output register (+9.6 ps).

The clock tree of ``route_11`` has one buffer level more than release 1.3's (depth 7 to 9
against 6 to 8, 1,490 buffers against 1,370, latency 344 to 361 ps against 295 to 313 ps when
built), which puts the mean arrival of ``clk`` 45.3 ps later than the die is balanced to. The
clock skew figure that release 1.3 reported (31.8 ps) follows the same spread, between the
registers behind the gates and the free ones, and was not traced further here.

Not run
-------

The views, their read-back, the LEF check and the own checks after the run were not run on this
layout, nor further DRC draws. No ``views`` were written for the grade.
