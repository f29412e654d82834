signoff_10 and signoff_11: whole sign-off runs of route_13, the 1.25 GHz grade's closed layout
==============================================================================================

Both runs judged ``route_13`` (``runs/route_13.rst``) in the working build, with the same final
DEF (SHA-256 in each run's ``report.json``), by::

    signoff run signoff/scrubbird_1g25.toml --out build/signoff/scrubbird_1g25 --record

``signoff_10`` ran at commit ``ab9c871`` with ``tb/pending`` still listing the port register
window of ``signoff_09``. It took 43 minutes and ended in ``SIGNOFF FAIL scrubbird_1g25 (not
signed off): 28 passed; failed: clocks``, and the clocks check's one failed item was the pending
row itself::

    FAIL  clocks       16 of 17 items passed, 2575 s
            fail pending/port_skew/*: nothing fails under the pending row scrubbird_1g25:clocks:port_skew/*: remove the row

Every port register of ``clk`` lay within 13.7 ps of the mean. The row was removed, which left
``tb/pending`` with no row, and the file was deleted. ``signoff_11`` then ran on the same layout
with nothing pending.

``signoff_11`` ran at the same commit with ``tb/pending`` removed. It took 47 minutes (2,817 s)
and ended in ``SIGNOFF PASS scrubbird_1g25: 29 passed; not applicable: antenna, rebuilt, levels,
faults, record``. ``--record`` renewed the grade's rows of ``runs/signoff.csv``, with the same
figures as ``signoff_10``. The final DEF's SHA-256 is ``aa222e68abdebd48...`` in both runs.

Report excerpt (``signoff_11``)
-------------------------------

::

    PASS  frozen       4 of 4 items passed, 341 s
    PASS  lvs          7 of 7 items passed, 505 s
    PASS  slack        42 of 42 items passed, 533 s
    PASS  gatesim      22 of 22 items passed, 665 s
    PASS  power        4 of 4 items passed, 866 s
    PASS  drc          3 of 3 items passed, 991 s
            note: the deck ran on 89 of the die's 442 windows; --seed draws others
    PASS  ir           2 of 2 items passed, 1180 s
    PASS  clocks       16 of 16 items passed, 2814 s
    PASS  sdc          23 of 23 items passed, 2817 s
    N/A   record       23 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS scrubbird_1g25: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every other check (lock, size, structure, design, bench, coverage, crossings, equiv, mutants,
placement, grid, rtl, macros, parasitics, electrical, corners, routing, exceptions, constrained,
goals) passed too. The clocks check's port register items::

    port_skew/func/SS/clk 0.012561 ns (at most 0.04), u_child_a.u_ingress.flit_r1[276]$_DFF_P_/CLK at 0.3082, mean 0.2957; 0 of 3345 port registers over
    port_skew/func/FF/clk 0.013728 ns (at most 0.04), u_child_a.u_ingress.flit_r1[136]$_DFF_P_/CLK at 0.192, mean 0.1782; 0 of 3345 port registers over

Figures
-------

Sign-off's figures are ``signoff_11``'s; ``signoff_10`` gave the same on the same layout. The
mean arrivals and port register offsets are sign-off's ``clocks`` figures, the hold buffers
``make hold-classes``'s, and the cell counts ``make check-targets``'s on the final DEF (cells
without taps and fillers).

================================  =====================  =====================  =====================
Figure                            ``signoff_11``         ``signoff_09``         release 1.3
                                  (``route_13``)         (``route_11``)         (``signoff_08``)
================================  =====================  =====================  =====================
Period of ``clk``                 800 ps                 800 ps                 889 ps
Setup at SS, func / shift         +31.6 / +34.8 ps       +17.3 / +34.8 ps       +46.8 / +66.1 ps
Hold at FF / SS                   +9.4 / +30.6 ps        +9.6 / +26.7 ps        +9.6 / +26.3 ps
Workload power at TT              69.30 mW               69.04 mW               63.34 mW
- clock / sequential              7.35 / 19.30 mW        7.24 / 19.34 mW        6.57 / 17.09 mW
- combinational / SRAM            16.13 / 26.52 mW       15.95 / 26.52 mW       14.55 / 25.13 mW
Leakage at TT                     0.54 mW                0.54 mW                0.54 mW
Clock skew of ``clk``             27.3 ps                67.5 ps                31.8 ps
Port registers from the mean      13.7 ps (FF)           49.6 ps (SS)           16.2 ps
Mean ``clk`` at SS / FF           295.7 / 178.2 ps       339.2 / 206.4 ps       291.4 / 177.9 ps
Mean ``apb_pclk`` at SS / FF      89.9 / 49.8 ps         87.1 / 49.4 ps         90.0 / 50.1 ps
Static drop, VDD / VSS            0.99% / 0.87%          0.99% / 0.97%          0.93% / 0.83%
Placed cells                      56,802                 58,486                 55,960
LVT / RVT / SLVT cells            5,562 / 51,240 / 0     6,073 / 52,413 / 0     3,262 / 52,698 / 0
Hold buffers                      5,132                  6,221                  5,273
Synthesized cells                 41,918                 42,304                 40,867
Cell area                         11,895 um2             12,023 um2             11,799 um2
================================  =====================  =====================  =====================

``signoff_09``'s cell counts were read from its final netlist by another count
(``runs/signoff_09.rst``) and were not taken again with ``make check-targets``. The SRAM power
rests on the SRAM's typical Liberty and is an estimate, as in release 1.3. The worst setup path at SS runs from ``chb_dn_ready``
into ``u_broadcast.u_skid_b.out_flit[158]``, the worst shift path from ``test_mode`` into
``u_child_b.u_ingress.drop_event``, and the worst hold path at FF is a scan step between two
flops of ``u_child_a.u_ingress.flit_r1``. The static drop peaks on ``VDD`` at child B's bank 0
(6.92 mV) and on ``VSS`` at ``rebuffer3801`` on the rail between child B's banks (6.09 mV), both
under the block's share of the die's budget (1.13% and 0.96%).

Setup by class
--------------

``make setup-classes`` on ``signoff_10``'s SS parasitics, against ``route_11`` and release 1.3's
layout at 800 ps (``runs/route_10_11.rst``); each cell gives the endpoints within 89 ps of
failing, those failing and the worst slack:

======================  ========================  ========================  ========================
Class                   release 1.3 at 800 ps     ``route_11``              ``route_13``
======================  ========================  ========================  ========================
Downstream readies      800 / 598 / -43.7         692 / 0 / +33.9           743 / 0 / +33.2
Input ports             878 / 28 / -37.7          718 / 0 / +24.8           656 / 0 / +35.6
Reduction               241 / 241 / -41.1         241 / 0 / +36.9           230 / 0 / +41.3
``fill_bank``           533 / 72 / -37.1          0 / 0 / none              335 / 0 / +58.8
Queue and sequencer     832 / 101 / -37.2         264 / 0 / +32.2           228 / 0 / +43.9
Other                   108 / 48 / -28.6          24 / 0 / +51.4            82 / 0 / +46.6
All                     -43.7                     +24.8                     +33.2
======================  ========================  ========================  ========================

The worst path of each class on ``route_13``::

    downstream_ready       chb_dn_ready -> u_broadcast.u_skid_b.out_flit[158]$_DFFE_PP_/D
    input_port             cha_up_flit[108] -> u_child_a.u_ingress.flit_r1[108]$_DFF_P_/D
    reduction              u_reduction.operand_a[104]$_DFF_P_/QN -> u_reduction.sum_flit[106]$_DFF_P_/D
    fill_bank              u_child_b.u_sequencer.fill_bank$_DFF_P_/QN -> u_child_b.u_queue.g_entry[2].payload[219]$_DFF_P_/D
    queue_and_sequencer    u_config.loaded$_DFFE_PP_/QN -> u_broadcast.u_skid_b.out_flit[13]$_DFFE_PP_/D
    other                  u_control.counts[0][0]$_DFFE_PP_/QN -> u_control.counts[0][8]$_DFFE_PP_/D

The project's session reads +33.2 ps where sign-off reads +31.6 ps, since sign-off takes its own
reference register for the port budgets.

Clock skew
----------

Sign-off's clock skew of ``clk`` is 27.3 ps (release 1.3 31.8 ps, ``signoff_09`` 67.5 ps). On
the flow's extraction of the same tree the register clock pins span 163.5 to 190.1 ps at FF and
267.9 to 306.5 ps at SS (mean of early and late). The earliest 1% are the reduction's operand
registers behind ``u_reduction.u_operand_gate`` (that branch's mean is 170.1 ps at FF, 6.6 ps
before the whole tree's), and the latest 1% are ungated registers, most of them child A's
ingress registers ``u_child_a.u_ingress.flit_r1`` behind ``cha_up_flit`` at the west edge. The
tree builder spends skew on setup within the ``-max_skew 30`` bound that the flow gives it: an
early operand branch gives the reduction's operand-to-sum paths more time, and late ingress
registers give the input ports more of their budget. In ``signoff_09`` the same bound held, but
the local and operand gates shared one net and the operand branch ended late, which made the
skew figure and the port register window fail together.
