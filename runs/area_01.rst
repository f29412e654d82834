area_01: where the cells and power of release 1.0 go
====================================================

Release 1.0 holds 70,997 cells after synthesis against the 50,000 that the requirements plan,
and draws 88.2 mW in the workload window at TT. Before any change for release 1.1 we measured
where both go, on a fresh clone of ``ab93b8e``, the commit of release 1.0, with an empty build
folder::

    make synth-modules
    make synth
    make flow-final
    signoff run signoff/scrubbird.toml --only power --out build/so_power

The power check passed and gave ``power_mw=88.237``, equal to the 88.2 mW of ``release_1_0``, so
the rebuilt layout agrees with the release. The check simulates ``test=workload`` on the final
netlist and counts activity from 498.7 to 1864.2 ns, with TT parasitics. It took 19 minutes.

Cells by module
---------------

``make synth-modules`` keeps every module's borders, so it counts 72,544 standard cells where the
flat netlist of ``make synth`` has 70,997. The 2% between them is logic that synthesis cannot
share across borders. The table counts every instance of a module (two operand queues, two header
tables, three skid buffers) together with its clock gates. Cell area leaves out the four SRAMs
(6,069.6 um2). The flat netlist holds 11,582.5 um2 of standard cells.

======================================  ======  ======  ==========  =========
Module                                  Cells   Flops   Area (um2)  Cells (%)
======================================  ======  ======  ==========  =========
operand queues (2 x 14 entries)         28,258  7,866   4,189.4     39.0
header tables (2 x 128 headers)         21,519  6,256   3,285.8     29.7
skid buffers (3 x D = 7)                10,400  5,928   2,310.3     14.3
reduction with its 16 lanes             4,656   1,123   666.6       6.4
fronthaul crossing                      2,056   1,026   345.1       2.8
broadcast centre and edge registers     1,418   563     223.6       2.0
child ingress (2)                       1,359   608     218.2       1.9
uplink egress                           592     288     98.2        0.8
local ingress                           567     282     95.0        0.8
sequencers, trackers and child ports    569     102     75.0        0.8
control, configuration, status, APB     1,150   285     157.5       1.6
total                                   72,544  24,327  11,664.9    100
======================================  ======  ======  ==========  =========

The three storage blocks hold 83% of the cells. Inside them, each array bit without a clock gate
costs a hold multiplexer (``AO32x1``) on its data pin and an inverter that brings the flop's
``QN`` back to it. The skid entries, which have one clock gate per entry, need neither. The read
multiplexers take ``QN`` directly.

==============================  ==============  =============  ============
Part                            Operand queues  Header tables  Skid buffers
==============================  ==============  =============  ============
entry flops                     7,840           6,144          5,040
hold multiplexers               7,840           6,144          0
inverters feeding them          7,840           5,398          0
read multiplexers               4,002           3,013          4,309
clock gates                     0               0              18
rest                            736             820            1,033
==============================  ==============  =============  ============

The skid buffers' read multiplexers include the output register's select. The hold multiplexers
come to 13,984 cells and 1,653.5 um2, and their inverters to 13,238 cells and 579.0 um2, together
19% of the standard cell area.

Power by kind and by module
---------------------------

The sign-off report splits the 88.2 mW as follows. The SRAM figure is what the SRAM's Liberty
gives (13.1 mW) plus the specification's 3 mW for each of the four, so it is an estimate.

==============================  ==========  =========
Kind                            Power (mW)  Share (%)
==============================  ==========  =========
registers                       33.57       38.0
SRAMs, estimate                 25.10       28.4
combinational logic             16.07       18.2
clock network                   13.50       15.3
total                           88.24       100
==============================  ==========  =========

Leakage is 0.59 mW of it. ``power/instances.tsv`` gives each instance's power. Registers and clock
gates keep their hierarchical names, so they fall to their modules directly. The flat netlist's
combinational cells and buffers have none, so each was given to the modules of the registers
that drive it, or, where it also feeds registers of one of those modules, to that module alone.
Each clock buffer was shared out over the modules of the sinks below it. The SRAM row also holds
the buffers on the read data.

======================================  =====  =========  =============  =====  =====
Module                                  Clock  Registers  Combinational  SRAM   Total
======================================  =====  =========  =============  =====  =====
SRAMs (4), estimate                     0.10   0          0.74           25.10  25.94
operand queues                          4.91   10.80      2.52           0      18.23
header tables                           3.77   8.20       0.38           0      12.35
skid buffers                            1.64   5.12       3.39           0      10.15
reduction                               1.00   2.94       1.82           0      5.76
child ingress (2)                       0.38   1.35       2.47           0      4.21
fronthaul crossing                      0.62   1.97       1.57           0      4.16
broadcast centre and edge registers     0.47   1.39       1.70           0      3.56
uplink egress                           0.24   0.77       0.34           0      1.36
local ingress                           0.20   0.64       0.31           0      1.15
sequencers and trackers                 0.06   0.16       0.81           0      1.04
control, configuration, status, APB     0.11   0.23       0.01           0      0.34
total (mW)                              13.50  33.57      16.07          25.10  88.24
======================================  =====  =========  =============  =====  =====

Every header and queue entry is clocked in every cycle. At one flit per cycle a queue entry is
written once in 14 cycles, and a header entry at most once in 2B cycles (128 at B = 64). Their
flops draw 1.37 and 1.31 uW each, almost all of it internal power at the clock pin, against
0.62 uW for a skid entry behind its clock gate. The clock tree spends 0.60 to 0.62 uW per flop on
them, against 0.17 uW per flop in the skid buffers' gated branches. The hold multiplexers and
their inverters draw only 0.28 mW, since their outputs move only on a write.

Largest contributors
--------------------

By cells the five largest are the operand queues (28,258), the header tables (21,519), the skid
buffers (10,400), the reduction (4,656) and the fronthaul crossing (2,056). By power they are the
SRAMs (25.9 mW, an estimate), the operand queues (18.2 mW), the header tables (12.4 mW), the skid
buffers (10.2 mW) and the reduction (5.8 mW). The three storage blocks take 46% of the power.

The recoveries below all fall on the three storage blocks. The SRAMs and the two fronthaul stages
are fixed by the requirements, and the reduction is the datapath itself, 16 lanes of one
carry-save row and one merging adder, so we plan no change to them.

Planned recoveries
------------------

Each saving below is estimated from the tables above against release 1.0, in cells of the
bordered build. The clock gates and the shorter queues overlap, so the total counts the queues
after the gates. The last two rows were examined and are not planned.

=================================================  ===========  ===========  ===========
Recovery                                           Cells        Area (um2)   Power (mW)
=================================================  ===========  ===========  ===========
one clock gate per header and queue entry in       26,650       2,130        16
place of a hold multiplexer per bit (284 gates)
operand queues of 13 entries, counting the read    1,970        290          1.1
presented in the decision cycle
the same after the clock gates                     850          200          under 0.5
skid buffers at D = 6 under the exact ready        1,130        290          under 0.7
count (three entries of 280 flops)
total planned                                      28,630       2,620        about 17
registers kept only for the RTL and equivalence    166          33           0.03
checks (not planned)
header tables' 128-to-1 read multiplexers (not     0            0            0
planned)
=================================================  ===========  ===========  ===========

Clock gates per entry. The header tables get 256 gates and the queues 28, each enabled by the
write and the entry's decoded index. The hold multiplexers go, and their inverters with them, as
the skid buffers show. The gates and their enables add about 570 cells. The power estimate takes
a skid entry as the measure of a gated flop (0.62 uW, and 0.17 uW of gated tree), which saves
about 10 mW in the registers and 6 mW in the clock tree. Header entries are written far less
often than skid entries, so the saving there may be larger.

Operand queues of 13 entries. The protocol models reach full rate with 13 entries because they
count the read presented in the decision cycle (specification, Early credit return). The RTL
counts free entries before that read, so it needs a fourteenth. One entry is 280 flops, 280 hold
multiplexers, 280 inverters and about 143 cells of read multiplexer in each queue. After the clock
gates it is 280 flops, one gate and the read multiplexer's share.

Skid depth 6. The specification (Skid buffer depth) shows that a root at D = 6 under an exact room
rule has a limit of one and a peak of six, so it keeps one flit per cycle. Each buffer loses 280
flops, a clock gate, two pointer bits and about 95 cells of read multiplexer. The writes of the
removed entry move to the other five, so only its share of data pin, tree and leakage power goes.

Registers kept for the checks. Keeping every register was expected to cost about 5% more cells.
On this design it costs far less. A trial synthesis with the register policy free and no kept
registers, otherwise as ``make synth``, counted 70,831 standard cells against 70,997, and merged
16 registers (child A's ``last_addr``, ``end_low`` and ``tail_addr`` into child B's, which equal
them from the configuration on). Letting registers also change polarity gave 70,273. The RTL
check pairs registers by name, so 166 cells are not worth a list of exceptions.

Header read multiplexers. Each is a one-hot and-or tree over 128 entries of 24 bits, about 1,500
cells and 219 um2, close to the least such a tree takes, and together they draw under 0.4 mW. The
child headers serve only the header check at R2, which compares every flit with the local header,
so the table must keep every header bit. We plan no change here beyond the clock gates above.

With the planned recoveries the flat netlist should come to about 43,000 cells and the workload
window to about 71 mW. Both are estimates until the changes are synthesized and laid out.

Not run or unchecked
--------------------

The savings are estimates from one release build and have not been synthesized. The split of
combinational and clock power by module rests on the connectivity rule above and is approximate
where logic is shared, for example the broadcast fan-out that both the reduction and the parent
downlink feed. The SRAM power is an estimate. Glitch power is left out, since the activity comes
from a run without cell delays. The trial syntheses ran outside the repository, on a copy of the
release RTL with the synthesis script changed in its register policy alone (and, for the second,
its polarity rule).
