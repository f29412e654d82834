route_14 to route_17: the layouts of the reset mends, and sign-off runs signoff_12 to signoff_16
================================================================================================

The RTL now closes ``loc_in_ready``, ``par_dn_ready``, ``cha_up_credit``, ``chb_up_credit`` and
``apb_pready`` at once when their reset pin falls, and a core reset resets both halves of the
status snapshot handshake (``doc/interface.rst``, Resets and Registers). Both changes need a new
layout of the grade. Each layout below is the whole flow from synthesis (``make synth
flow-final``, 8 threads), in release 2.0's footprint and with route_13's flow settings.

route_14: the ports gated by the domain's reset
-----------------------------------------------

The first RTL (``40f00e4``) gated each output with its domain's reset, the output of the test
bypass mux of ``reset_sync``. Synthesis gave 41,888 cells. The first flow run stopped in the
threshold voltage recovery stage::

    [INFO FLW-0980] threshold voltage recovery: 13055 LVT cells may take RVT, 1646 clock cells keep LVT, worst setup -3642.91 ps, electrical violations 0
    [ERROR FLW-0981] 1 paths under the setup floor of 32 ps with no recovered cell on them, first into chb_up_credit at -226.36 ps (0.67 ps before any swap)

The SDC bounded every path from ``rst_n``, ``apb_presetn`` and ``test_mode`` by one core period.
Through the bypass mux these pins now reached the five outputs, so the bound was counted against
the output budgets from an input delay that holds the reference register's clock latency
(326 ps): ``test_mode`` to ``loc_in_ready`` needed 445 ps and arrived at 563 ps, and
``test_mode`` to ``apb_pready``, timed on ``clk`` and so taken as a crossing, was held to 800 ps
less the 4 ns APB budget. The reset pins' bounds now end at register data and set pins, so that a
path through a port gate is timed as any port path, and ``test_mode`` to ``apb_pready`` got one
APB period. On the routed layout the five outputs then met their budgets in the flow's timer
(``chb_up_credit`` +17.3 ps, the least).

The run again reached GDS with the flow's worst setup at +21.3 ps. A partial sign-off run
(``signoff run signoff/scrubbird_1g25.toml --only slack,electrical,clocks -j 8``) passed all
three checks, with setup +30.22 ps and hold +8.92 ps, in 46 minutes.

signoff_12: the crossings check on route_14
-------------------------------------------

``make signoff`` from a clean clone of ``9fb2742`` (route_14's RTL with the documents) failed one
check and was stopped once its figure was clear::

    FAIL  crossings    9 of 10 items passed, 362 s
            fail reset/rst_n: apb_presetn to u_apb.batch_size[0]: stage 1 of 2 (u_apb.batch_size[0]) must feed one flip-flop of its own clock and nothing else, ...

With the port paths behind the bypass mux, synthesis built each domain's reset mux as one
``OA222`` with the term ``rst_n | stage2`` beside the mux terms, so that the late flop chooses
last. The term is redundant, but case analysis of ``test_mode = 0`` does not block the pin
through it, and the crossings check saw ``rst_n`` and ``apb_presetn`` reach every register of
their domains without a synchronizer (557 rows). Every other check that had ended passed, 24 in
all.

The RTL now gates the five outputs with the second flop of each synchronizer (``b819312``),
which the pin sets at once in either mode. The muxes leave the port paths, each port path starts
at that flop, and with ``test_mode`` high the ports stay closed until the synchronizer releases.
Synthesis builds both muxes as plain ``AOI`` and ``NOR`` gates again, and the crossings check
passes.

route_15, signoff_13 and signoff_14
-----------------------------------

route_15 is the layout of ``b819312`` (the bench commits after it do not change the layout).
Synthesis gave 41,956 cells (release 2.0: 41,918). The recovery stage found 15 endpoints under
the floor of 32 ps before any swap and the worst at +25.4 ps, and moved 25,269 cells to RVT. The
routed hold repair placed delay cells in one round (24 endpoints under 8 ps, worst +3.87 ps),
after which none was left. The flow's worst setup at SS is +21.7 ps, TNS 0.

``signoff_13``, ``make signoff SIGNOFF_FLAGS=--record`` at ``75a89ee``, was stopped after 16
checks had passed, because the bench files changed in the working tree while it ran.

``signoff_14``, the same command at ``51b0d92`` (the bench with its ``test_mode`` phase), took
48 minutes and gave ``SIGNOFF PASS scrubbird_1g25: 29 passed; not applicable: antenna, rebuilt,
levels, faults, record``, with setup +29.4 ps, hold +8.9 ps and 69.58 mW. The mutation check
left only the survivor that ``doc/spec.rst`` (Mutants) proves equivalent. Its ``--record`` rows
were not kept, because two of the steps after it failed:

* ``make views`` stopped in the hand-off SDC writer, ``invalid command name "all_registers"``:
  the writer replays the constraints in a recorder that knew no ``all_registers``. The bound is
  now two lines, one to the registers' data pins and one to their set pins, and the recorder
  passes ``all_registers`` through (``13e2c11``).
* The mean arrival of ``clk`` on ``signoff_14``'s parasitics missed the die's figure::

      mean of clk at slow: 306.6 ps against 293.9 ps, +12.7 ps, outside 5.0 ps
      mean of clk at fast: 186.6 ps against 177.6 ps, +9.0 ps, outside 5.0 ps

route_16: no delay cell at the clock root
-----------------------------------------

route_13 needed the ``BUFx6f`` between the clock pin and the root buffer to reach the die's mean;
on route_15's placement the same tree came out one such delay late. route_16 is route_15's
netlist laid out with ``CLOCK_ROOT_DELAY_CELL`` empty (``13e2c11``). A trial in a folder of its
own gave the same final DEF, byte for byte, as the flow run in the working build. On the flow's
extraction (``make flow-skew SKEW_STAGE=6_final SKEW_PARASITICS=extracted``):

=============================  ==================  ==================
Figure                         route_15            route_16
=============================  ==================  ==================
Mean of ``clk``, SS / FF       (306.6 / 186.6)     295.3 / 179.1 ps
Port registers from the mean   -4.0 to +9.9 (FF)   -7.5 to +11.3 ps
Worst setup (flow, SS)         +21.7 ps            +26.6 ps
Cells moved to RVT             25,269              24,145
Hold endpoints in the routed   24 (worst +3.87)    14 (worst +3.24)
repair, first round
=============================  ==================  ==================

route_15's means in parentheses are ``make clock-mean``'s on ``signoff_14``'s parasitics; its
flow extraction read 185.4 ps at FF.

signoff_15
----------

``make signoff SIGNOFF_FLAGS=--record`` at ``13e2c11`` judged route_16 (final DEF SHA-256
``5a210515a623f165...``) in 49 minutes::

    PASS  crossings    10 of 10 items passed
    PASS  frozen       4 of 4 items passed
    PASS  lvs          7 of 7 items passed
    PASS  slack        42 of 42 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 89 of the die's 442 windows; --seed draws others
    PASS  ir           2 of 2 items passed
    PASS  clocks       16 of 16 items passed, 2671 s
    SIGNOFF PASS scrubbird_1g25: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``--record`` renewed the grade's rows of ``runs/signoff.csv``. The steps after it gave:

* ``make views`` and ``make views-check``: read-back timing, model against flat and pin views
  PASS; setup at SS reads +32.13 ps (func) and +36.02 ps (shift) against sign-off's +31.99 and
  +35.88 ps, hold at FF 0.17 ps under sign-off's +9.66 ps.
* ``make lef-check``: PASS. ``make clock-mean``: ``clk`` 296.2 / 180.2 ps (+2.3 / +2.6 ps),
  ``apb_pclk`` 92.9 / 51.3 ps (+2.1 / -0.1 ps), within 5 ps.
* ``make hold-classes``: 5,653 hold buffers against at most 5,500, FAIL. The recipe passed this
  failure on through ``tee``, and the own checks ran on; ``e0eaa2a`` makes it stop. The own
  checks then failed the four-state run's premise, which probed two outputs that the
  synchronizers now close at once; ``e0eaa2a`` probes plain registers, and ``make checks`` and
  ``make views-check`` were then run by hand on the same layout and passed.

=====================================  ====================  ====================
Figure                                 route_13 (release     route_16
                                       2.0, signoff_11)      (signoff_15)
=====================================  ====================  ====================
Setup at SS, func / shift              +31.6 / +34.8 ps      +32.0 / +35.9 ps
Hold at FF / SS, both modes            +9.4 / +30.6 ps       +9.7 / +25.3 ps
Mean ``clk``, SS / FF                  295.6 / 178.3 ps      296.2 / 180.2 ps
Port registers from the mean, at most  13.7 ps               10.1 ps
Clock skew of ``clk``                  27.3 ps               20.1 ps
Hold buffers (make hold-classes)       5,132                 5,653
- input ports                          3,224                 3,501
- scan shift                           715                   860
- fronthaul stage                      396                   449
- other                                797                   842
Placed cells, LVT / RVT / SLVT         5,562 / 51,240 / 0    5,286 / 51,926 / 0
Cells after synthesis                  41,918                41,952
Cell area, utilization                 11,894.8 um2, 46.0%   11,950.4 um2, 46.1%
Power at TT, leakage                   69.3 mW, 0.54 mW      69.45 mW, 0.54 mW
Static IR drop, VDD / VSS              0.99% / 0.87%         0.97% / 0.96%
DRC judged markers                     0 (89 of 442)         0 (89 of 442)
=====================================  ====================  ====================

The worst VSS point moved from the rail between child B's banks to ``_54158_`` at x = 37.9 um,
y = 79.9 um, beside child A's banks, with 6.69 mV; the block's share is 0.96%.

route_17 and signoff_16: lower repair margins
---------------------------------------------

Every class of hold buffers grew against route_13, the input ports most, with the port registers
within 10.1 ps of the mean. The repair ahead of routing asked 9 ps of internal paths, 12 ps of
input ports and 15 ps of the fronthaul and core scan inputs, each set from what routing took
from the class in release 1.1, while the routed repair holds every endpoint to 8 ps (12 ps from
input ports) anyway, with one sized cell. Trials of route_16's netlist in folders of their own:

===========================================  ============  ============================
Margins: internal, ports, held inputs (ps)   Hold buffers  Routed repair, first round
===========================================  ============  ============================
9, 12, 15 (route_16)                         5,653         14 endpoints, worst +3.24 ps
9, 10, 15                                    5,674         17 endpoints, worst +0.75 ps
8, 11, 15                                    5,519         16 endpoints, worst +3.27 ps
8, 11, 13 (route_17)                         5,461         18 endpoints, worst +4.22 ps
===========================================  ============  ============================

route_17 takes 8, 11 and 13 ps (``713f240``); the flow run in the working build gave the trial's
final DEF byte for byte. Its flow worst setup is +20.4 ps and the routed repair left +8.15 ps.

``signoff_16``, ``make signoff SIGNOFF_FLAGS=--record`` at ``713f240`` (final DEF SHA-256
``98265aa13c76e88a...``), ran to its end in 51 minutes::

    PASS  slack        42 of 42 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  clocks       16 of 16 items passed
    SIGNOFF PASS scrubbird_1g25: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    lef check: PASS
    mean of clk at slow: 296.6 ps against 293.9 ps, +2.8 ps, within 5.0 ps
    mean of clk at fast: 180.6 ps against 177.6 ps, +3.0 ps, within 5.0 ps
    hold buffers: 5461 against at most 5500: PASS
    read-back timing: PASS
    model against flat: PASS
    pin views: PASS

=====================================  =====================  =====================  =====================
Figure                                 route_13 (signoff_11)  route_16 (signoff_15)  route_17 (signoff_16)
=====================================  =====================  =====================  =====================
Setup at SS, func / shift              +31.6 / +34.8 ps       +32.0 / +35.9 ps       +29.5 / +39.1 ps
Hold at FF / SS, both modes            +9.4 / +30.6 ps        +9.7 / +25.3 ps        +7.3 / +24.0 ps
Mean ``clk``, SS / FF                  295.6 / 178.3 ps       296.2 / 180.2 ps       296.6 / 180.6 ps
Port registers from the mean, at most  13.7 ps                10.1 ps                9.7 ps
Clock skew of ``clk``                  27.3 ps                20.1 ps                20.8 ps
Hold buffers                           5,132                  5,653                  5,461
Placed cells, LVT / RVT                5,562 / 51,240         5,286 / 51,926         5,448 / 51,576
Cell area, utilization                 11,894.8 um2, 46.0%    11,950.4 um2, 46.1%    11,948.1 um2, 46.1%
Power at TT                            69.3 mW                69.45 mW               69.52 mW
Static IR drop, VDD / VSS              0.99% / 0.87%          0.97% / 0.96%          0.97% / 0.95%
=====================================  =====================  =====================  =====================

Hold at FF is 0.46 ps above the 6.8 ps that the specification asks, against 2.6 ps on route_13:
the lower margins leave less over the routed repair's floor of 8 ps (8.15 ps on the flow's
extraction, 7.26 ps at sign-off).

What stays open
---------------

The growth of the hold buffers against route_13 is not traced to a cause; the lower margins bring
them within the target at the cost of hold margin at FF. DRC ran on sign-off's own 89 windows of
route_17 only; no further seeds were drawn.
