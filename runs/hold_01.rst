hold_01: where the hold buffers of release 1.1 sit, and why
===========================================================

The final netlist of release 1.1 contains 9,750 HB delay cells among its 58,261 placed cells. Hold
repair put in 7,546 of them (instances ``hold*``). 4,524 came after the clock tree and 3,022 after
global routing, which are 2,104 from the stage's own repair and 918 from the hook that sets the
port budgets again. The remaining 2,204 HB cells are no hold repair. They are the port buffers that
placement puts in as ``HB1xp67`` (1,611 at inputs, 483 at outputs), 107 cells that repair
rebuffered and sized to HB cells, two slew buffers and one scan enable buffer. Release 1.0's count
of 7,030 was not derived again here.

We traced each hold buffer through the netlist, forward to the register pins that it delays and
back to the registers or input ports that launch into it, through up to 12 cells of logic each
way (``scripts/hold_classes.py``). 7,418 of the 7,546 stand in plain strings right in front of a
single pin, on 5,467 endpoints. A buffer that an input port launches into counts as an input port
buffer. Otherwise one that ends on an SI pin is a scan shift step, and one that ends on a D pin
behind an entry's clock gate (``g_entry[N].u_gate``) is a write into a gated entry. A path from the
fronthaul's first stage into its second is a fronthaul stage, and every other path counts under
"others".

For the times we ran a timer session on sign-off's own layout, parasitics and Liberty views with
the committed constraints, once as sign-off times it (hold +6.8 ps at FF and +24.0 ps at SS, as
in ``signoff_04``) and once with the derates set to 1. Slacks are sign-off's own, the worse of
``func`` and ``shift`` for each endpoint. "Tree" is the capture minus the launch clock latency
without derates, both taken late. "Charged" is what the hold check charges the data path, the late
capture minus the early launch latency less the reconvergence credit. For an input port the launch
latency is that of the register that stands for the mean arrival (the input delay's reference pin).

Hold buffers by class
---------------------

==============================  =======  =========  =====  =======  ==================================
Class                           Buffers  Endpoints  After  After    Largest groups
                                                    tree   routing
==============================  =======  =========  =====  =======  ==================================
input port registers            2,943    1,649      1,354  1,589    ``fh_in_data`` 1,223,
                                                                    ``cha_up_flit`` 500,
                                                                    ``loc_in_flit`` 426,
                                                                    ``chb_up_flit`` 413,
                                                                    ``par_dn_flit`` 302, ``scan_in``
                                                                    23
scan shift steps (SI)           2,724    2,582      2,125  599      into gated entries 2,090
writes into gated entries (D)   0        0          0      0
fronthaul stage to stage        734      500        427    307      first to second stage
others                          1,145    736        618    527      local stage into the reduction's
                                                                    operand registers 654, SRAM write
                                                                    data 327, skid entries to skid
                                                                    outputs 75, broadcast edge to
                                                                    centre 74
==============================  =======  =========  =====  =======  ==================================

No hold buffer sits in front of a D pin of a gated entry. Without any, those D pins hold at least
+20.2 ps at FF in the queues and +31.3 ps in the header tables and skid buffers, because the write
data fans out through buffers to every entry. All 2,090 buffers that feed gated entries feed their
SI pins. The scan steps sort by how the two flops share the tree:

===========================  ======  ===================  ============
Shift step                   Steps   With hold buffers    Hold buffers
===========================  ======  ===================  ============
same leaf net                21,227  1,014                1,014
same gate, other leaf        77      33                   33
ungated, other leaf          94      74                   79
from one gate to another     1,306   1,287                1,417
ungated to gated             92      74                   82
gated to ungated             88      88                   99
from ``scan_in``             17      10                   23
===========================  ======  ===================  ============

Arrival differences and derates
-------------------------------

Medians over each class's buffers, in ps. "Derate" is the hold slack that the 5% early and late
derates cost, on the clock paths and on the data path. "Ranges" is the part of the early and late
split that remains without derates. It comes from Liberty's capacitance ranges, which give an early
path the lighter pin loads. "Credit" is the reconvergence credit on the shared clock path.

==============================  =====  =======  ======  ======  ======  ======  ===========
Class, FF                       Tree   Charged  Credit  Clock   Data    Ranges  Slack (min)
                                                        derate  derate
==============================  =====  =======  ======  ======  ======  ======  ===========
input port registers            2.4    30.4     0.0     17.9    3.9     10.2    32.9 (8.3)
scan, from one gate to another  0.1    14.5     13.9    7.9     2.7     6.3     22.1 (13.4)
scan, same leaf net             0.0    0.5      28.0    0.2     2.3     0.2     28.4 (19.3)
fronthaul stage to stage        1.1    22.4     6.4     13.2    3.8     8.1     37.6 (15.3)
local stage to operand          6.6    27.4     6.4     13.2    4.1     7.8     38.9 (15.0)
SRAM write data                 -10.7  -0.3     6.4     13.0    5.7     6.4     48.3 (31.1)
==============================  =====  =======  ======  ======  ======  ======  ===========

==============================  =====  =======  ======  ======  ======  ======  =============
Class, SS                       Tree   Charged  Credit  Clock   Data    Ranges  Slack (min)
                                                        derate  derate
==============================  =====  =======  ======  ======  ======  ======  =============
input port registers            -0.1   51.4     0.0     29.3    8.3     22.2    93.4 (39.4)
scan, from one gate to another  -0.2   27.7     24.6    13.2    5.3     13.4    59.2 (37.7)
scan, same leaf net             0.0    0.5      50.9    0.2     4.5     0.3     68.6 (61.4)
fronthaul stage to stage        -0.5   37.2     11.9    21.7    7.8     17.2    102.6 (46.1)
local stage to operand          3.6    41.1     11.9    21.7    8.4     15.9    109.1 (53.7)
SRAM write data                 -20.8  -1.5     11.9    20.7    11.7    11.8    160.2 (133.8)
==============================  =====  =======  ======  ======  ======  ======  =============

The tree itself is balanced. Across the 13 gates of each queue and the 128 of each header table,
the flops' mean latency at FF lies 4 to 16 ps after the reference register, and capture minus
launch is within a few ps for every class but the SRAMs. What the hold check charges comes from the
early and late split on the clock path that launch and capture do not share. An SS hold path has
at least 34 ps left on every buffered endpoint, so FF sets the repair.

Causes
------

Scan steps from one gate's flops to another's hold 1,417 buffers, half the scan total. Their two
clock paths part about 100 ps deep at FF, on or just above the tree nets that feed the gates. Below
that point 82 ps on each side get no credit, 72 ps of them in the gate and its own two buffer
levels, and the check charges 14.5 ps at FF. The chains were walked again in tree order after the
tree was built, but by leaf net, and a leaf walk moves freely between the leaves of different
gates. The chains change gate group 1,486 times, where keeping each gate's flops together inside
each chain would leave 625 changes. A queue entry is spread over 5.5 chains on average, and its
group is entered about 25 times.

The fronthaul's first and second stages, and the local stage and the reduction's operand
registers, sit behind gates that hang on different branches of the tree. Their clock paths share
only the first 45 ps at FF, so 136 ps on each side carry the derates and the ranges, which comes to
21 ps. The tree puts both stages within 1 to 7 ps of each other.

Input port paths carry the whole early and late split. The timer gives no reconvergence credit
between an input delay's reference pin and the capture register, so about 170 ps of clock path at
FF counts on each side, 28 ps of derate and ranges against a minimum input delay of 0 at the mean
arrival. The port registers sit only 2.4 ps after the mean.

The flow's 15 ps margin buys the 1,014 buffers on scan steps within one leaf net. The check charges
those steps 0.5 ps. Steps of this kind without a buffer keep 13.6 ps and more at FF (median 16.9
ps), and the buffered ones would keep 11.7 to 15 ps without theirs, so they were buffered for the
margin alone. Between the flow's last repair, on its global-route estimate, and sign-off the
buffered endpoints lost little. The loss is the flow's slack minus sign-off's:

==========================  =========  ===========  ===========  ==================  ========
Class, FF                   Endpoints  Flow, last   Sign-off     Loss median, p90,   Over
                                       repair       (min)        max                 10 ps
                                       (min)
==========================  =========  ===========  ===========  ==================  ========
input port registers        1,649      29.2 (15.3)  28.4 (8.3)   1.4, 7.0, 19.5      53
scan shift steps            2,582      26.6 (15.6)  26.2 (13.4)  0.1, 1.6, 9.1       0
fronthaul stage to stage    500        23.0 (15.5)  26.3 (15.3)  -3.7, 0.9, 3.2      0
others                      736        38.5 (16.5)  40.0 (15.0)  -0.4, 3.7, 12.8     2
==========================  =========  ===========  ===========  ==================  ========

The 53 input ports that lost more than 10 ps are fronthaul inputs (33), ``chb_up_flit`` (10),
``par_dn_flit`` (8) and two scan inputs. The flow's own final timing on its routed parasitics
agrees with sign-off to a median of 0.4 ps, so the loss lies between the global-route estimate and
the routed wires. The SRAM write data needs the 50 ps hold of the SRAM model, and the bank clocks
already run 11 ps ahead of the ingress registers at FF.

What a full layout would change
-------------------------------

The figures in this section are estimates. They take each endpoint's sign-off slack less the delay
of its string at sign-off, with no cell resized and no load redone.

=============================  ==============================================================
Cause                          Change and estimate
=============================  ==============================================================
scan order within gates        Stitch each chain gate group by gate group, leaf by leaf
                               inside a group. Group changes fall from 1,486 to 625, which at
                               the present 1.08 buffers a change is about 930 buffers fewer.
                               Chains drawn so that a queue entry lies in one or two would
                               save more.
tree across the gates          Feed the two gates of each stage pair from one tree net. The
                               unshared clock path falls from 136 ps to 63 to 75 ps at FF,
                               and the charge from 21 ps to about 11. At the same margin
                               161 fronthaul and 52 operand endpoints (250 buffers) would
                               need none, and the rest shorter strings. Gate to gate scan
                               steps would gain only about 3 ps, because the gates' own
                               branches are 72 ps deep.
the flow's 15 ps margin        A 10 ps margin covers what routing took on all internal
                               endpoints but two (scan and stage paths lost at most 9.1 ps
                               at FF, others 12.8 ps). About 1,400 buffers on internal paths
                               sit on endpoints that keep 10 ps or more at both corners
                               without them, the 1,014 on leaf steps among them. Input ports
                               need 15 ps or more. The fronthaul and core scan inputs are
                               asked 25 ps now, and ``chb_up_flit`` and ``par_dn_flit`` lost
                               up to 15.6 ps.
input port registers           The layout can only shorten the tree. At FF every 10 ps less
                               insertion delay returns about 1.6 ps of hold on each input.
=============================  ==============================================================

Report excerpts
---------------

The repairs of the flow (clock tree stage, then global route and its hook)::

    [INFO RSZ-0046] Found 4535 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 4524 hold buffers.
    [INFO RSZ-0046] Found 1276 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 2104 hold buffers.
    [INFO RSZ-0046] Found 445 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 918 hold buffers.

Sign-off's worst hold path at FF, into an input port register. Its only HB cell is the port buffer
``input593``, and the credit is zero::

                        0.0018    0.1637 ^ u_broadcast.centre_flit[236]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                  0.0000    0.1637 v input external delay
         1    3.1007    0.0118    0.0051    0.1688 v chb_up_flit[78] (in)
         1    6.2433    0.0543    0.0421    0.2109 v input593/Y (HB2xp67_ASAP7_75t_R)
                        0.0550    0.0034    0.2143 v u_child_b.u_ingress.flit_r1[78]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                        0.0162    0.0005    0.1971 ^ u_child_b.u_ingress.flit_r1[78]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                  0.0080    0.2051   clock uncertainty
                                  0.0000    0.2051   clock reconvergence pessimism
                                  0.0023    0.2074   library hold time
                                            0.0068   slack (MET)

A scan step between two queue entries, timed again on sign-off's parasitics at FF. Launch and
capture part after ``clkbuf_2_0__f_clk``, and the credit covers the path only that far::

       0.0308    0.0714 ^ clkbuf_2_0__f_clk/Y (BUFx8_ASAP7_75t_L)
       0.0215    0.0930 ^ clkbuf_leaf_0_clk/Y (BUFx24_ASAP7_75t_L)
       0.0197    0.1126 ^ u_child_a.u_queue.g_entry[7].u_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
       0.0015    0.1583 ^ u_child_a.u_queue.g_entry[7].payload[154]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
       0.0236    0.2113 v hold11500/Y (HB2xp67_ASAP7_75t_R)
       0.0000    0.2113 v u_child_a.u_queue.g_entry[5].payload[154]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
       0.0355    0.0825 ^ clkbuf_2_0__f_clk/Y (BUFx8_ASAP7_75t_L)
       0.0238    0.1063 ^ clkbuf_leaf_3_clk/Y (BUFx24_ASAP7_75t_L)
       0.0261    0.1324 ^ u_child_a.u_queue.g_entry[5].u_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
       0.0015    0.1880 ^ u_child_a.u_queue.g_entry[5].payload[154]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
       0.0080    0.1960   clock uncertainty
      -0.0111    0.1849   clock reconvergence pessimism
       0.0064    0.1913   library hold time
                 0.0200   slack (MET)

Not run or unchecked
--------------------

No layout was built, so every change above is an estimate on this netlist. Arrivals were read in
``func`` alone. The clock paths are taken to be the same in ``shift``, which was not checked. The
derates come from the two sets of arrivals. On 300 buffers drawn at random, a full path search
through each one found the same start and end as the netlist trace for all 300. Its derates lay
within 0.2 ps of the estimate at FF and 0.5 ps at SS for nine in ten, and within 1.2 and 2.9 ps
for all. The flow's
last repair was timed with its own constraints, in which the fronthaul and core scan inputs are
asked 10 ps more (added back here), with one reference register for both corners and the stock
clock gate view. The 128 hold buffers that stand ahead of logic or a fanout are counted in their
class, but not in the endpoint figures. TT was not looked at.
