Scrubbird-ARE specification
===========================

Scrubbird-ARE is the tree all-reduce engine of one baseband die. The radio unit carries 64
antennas on eight dies, and the dies form a binary tree with one engine each. Every engine adds
its die's own Gram and matched-filter partials to the sums of up to two child dies, sends the
result to its parent, and passes the root's total back down to both children and to the local
detector. The engine is one flat ASAP7 macro, top module ``scrubbird``, with four
``fakeram7_64x256`` SRAMs. Releases 1.0 to 1.3 are closed at 1.125 GHz (889 ps) at SS, 0.63 V,
100 C. Release 2.0 is the 1.25 GHz grade (800 ps, sign-off level ``scrubbird_1g25``) of the same
RTL in the same footprint, and main builds that grade.

The ports and registers are specified in :doc:`interface`. This document gives the
architecture, the sizes and margins and how we derived them, the clocks, the resets and the
floorplan. The review of the plan and the tests that cover each finding are in
:doc:`design_review`, and the protocol models in :doc:`protocol_model`.

Flits and records
-----------------

A flit is 280 bits. The header sits in bits 279:256 and holds the record type (bit 23, 0 for a
Gram record and 1 for a matched-filter record), the subcarrier index (bits 22:8) and the batch
number (bits 7:0). Entry k of the payload (k = 0 to 7) holds I in bits 32k+15:32k and Q in bits
32k+31:32k+16, each a 16-bit two's-complement value.

A Gram record carries the upper triangle of the 16x16 Hermitian Gram matrix of one resource
block, 136 entries in row-major order, in 17 flits. A matched-filter record carries the
16-entry vector of one resource element in 2 flits. Every flit of a record has the same header.

A batch is B consecutive flits of a stream, with B set over APB from 32 to 64 and equal on every
die. Records may straddle a batch boundary. The lower bound on B is derived below.

Operation
---------

Each die's local partials enter at ``loc_in`` (valid/ready). The flits of the children arrive on
``cha_up`` and ``chb_up``, are written into the child's SRAM banks and wait there until the local
stream reaches the same slot. Slot s of the local stream is added to slot s of each enabled
child's stream, lane by lane, and the sum leaves on ``par_up`` towards the parent. At the root
the sum goes to the broadcast path instead. The broadcast path takes the parent's total from
``par_dn`` (or, at the root, its own sum) and hands it to three skid buffers that drive
``cha_dn``, ``chb_dn`` and ``det_out``.

The fronthaul crossing is unrelated to the reduction. It carries the chip's 512-bit sample bus
from the radio interface at the south edge to the FFT at the north edge through exactly two
register stages.

Units
~~~~~

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Job
   * - Local ingress
     - ``local_ingress``
     - Registers the local flit at the south edge (R1)
   * - Child ports A and B
     - ``child_port``
     - Edge register, link levels, batch framing and drops, the two banks, header tables,
       arrival tracking, prefetch, operand queue and early credit return
   * - Banks
     - ``sram_64x256``
     - One ``fakeram7_64x256`` each, a ping-pong pair per child
   * - Reduction
     - ``reduction``, ``reduction_lane``
     - Operand stage R2, header check, 16 lanes of three-operand sum with scaling and saturation
       into R3
   * - Uplink egress
     - ``uplink_egress``
     - R4 at the north edge, sender level and the parent's credits
   * - Broadcast
     - ``broadcast``, ``skid_buffer``
     - Parent downlink ingress, the centre stage, three skid buffers
   * - Fronthaul crossing
     - ``fronthaul_crossing``
     - Two stages of 512 data bits and a valid
   * - Control
     - ``core_control``
     - Configuration state, roles, local slot order, ``loc_in_ready`` and ``par_dn_ready``,
       sticky status bits and counters
   * - APB registers
     - ``apb_regs``, ``config_sync``, ``status_sync``
     - The register block on ``apb_pclk`` and the two clock-domain crossings
   * - Wrappers
     - ``clock_gate``, ``sync_bit``, ``reset_sync``, ``sram_64x256``
     - The only places where kit cells, synchronizers and macros appear

Pipeline and latencies
~~~~~~~~~~~~~~~~~~~~~~

We count cycle 0 as the cycle in which a flit is transferred at an input port. A register stage
seen at an output in cycle k counts as k cycles.

.. list-table::
   :header-rows: 1

   * - Path
     - Stages
     - Latency
     - Limit
   * - Uplink, ``loc_in`` to ``par_up``
     - R1 local ingress (south edge), R2 operand stage (centre), R3 sum, R4 egress (north edge)
     - 4
     - at most 5
   * - Broadcast, ``par_dn`` to each downstream port
     - R1 downlink ingress (north edge), R2 (centre), skid output register (west, east, south
       edge)
     - 3
     - at most 3
   * - Fronthaul
     - stage 1 (south band), stage 2 (north band)
     - 2
     - exactly 2

The child operands never wait for an SRAM read on the uplink path, because the child ports
prefetch them into their operand queues as soon as their records are complete. The broadcast
latency of 3 holds when the skid buffer is empty, so that the flit goes straight into its output
register. At the root the sum register R3 feeds the skid buffers, so the path from ``loc_in`` to
a downstream output is 4 cycles there. It is not a broadcast latency, since the root has no
parent input.

Arithmetic
~~~~~~~~~~

Each of the 16 lanes (I and Q of eight entries) adds three 16-bit operands: the local value and
the values of child A and child B. An absent or disabled child contributes zero. The operands are
sign-extended to 18 bits, which holds any sum of three 16-bit values (3 x -32768 = -98304 and
3 x 32767 = 98301 lie inside [-131072, 131071]). One row of full adders reduces them to a sum and a
carry vector, and one 18-bit adder merges the two, as in Gustafsson and Wanhammar, *Basic
Arithmetic Circuits*, sections 1.2 and 1.3.5. Sign extension follows Parhi, *Bit-Level
Arithmetic Architectures*.

With hop scaling on, the 18-bit sum s becomes r = (s >>> 1) + (s[0] & s[1]), which halves s and
rounds a tie to the even neighbour. Without scaling r = s. The result saturates to
[-32768, 32767]. Some cases:

.. list-table::
   :header-rows: 1

   * - s
     - scaled r
     - note
   * - 3
     - 2
     - 1.5 rounds to 2
   * - 1
     - 0
     - 0.5 rounds to 0
   * - 5
     - 2
     - 2.5 rounds to 2
   * - -3
     - -2
     - -1.5 rounds to -2
   * - -1
     - 0
     - -0.5 rounds to 0
   * - 98301
     - 32767
     - 49150 saturates
   * - -98304
     - -32768
     - -49152 saturates

The sum carries the local flit's header.

Hop scaling halves the whole sum, so the local partial of a die is weighted by one half for each
scaling hop on its way to the root, its own die included. In a tree R(A(C(G), D), B(E, F)) with
scaling on every die, G's partial reaches the root weighted by 1/16 and the root's own by 1/2.
Equal weights therefore need scaling at the root alone, which halves the total once. The
integration notes repeat this rule for software.

Child links
-----------

Upward, each child link is credit-based. Downward, every link is valid/ready.

Link levels
~~~~~~~~~~~

Each end of an upward link drives a level. The receiver drives ``cha_up_receiver_up`` (or
``chb_``) when it is out of reset, its configuration is loaded, its role is not leaf and the
child is enabled. The sender drives ``par_up_sender_up`` when it is out of reset, loaded and its
role is not root. The link is up while both levels are high. Each end registers the link state
from its own level and the partner's level in its input register, so a level change at the pins
in cycle t changes the link state at its own end in cycle t+1 and at the far end in cycle t+2.

Credits
~~~~~~~

A sender's credit count is zero after its reset and whenever the link is down. When the link
comes up the receiver sends two credits, one for each bank, as cycles with ``*_up_credit`` high.
The sender spends one credit on the first flit of each batch and never starts a batch without one.
Flits of a batch may have gaps, and there is no backpressure inside a batch.

The levels make the credit count right in any order of reset release. A plan in which the
receiver granted its credits once configured lost them when the child was still in reset, and a
receiver reset alone let the child keep old credits on top of new ones. Neither can happen while
credits are granted and counted only on a link that is up at both ends.

Two rules keep credits from crossing a reset, and the protocol models found both by
counterexample. A level that falls stays low for at least 16 cycles, longer than any credit or
flit can be on its way, so a pulse sent before the drop always arrives while the link is down and
is ignored. The configuration handshake that follows every core reset guarantees this, because
it takes two synchronizer stages in each clock domain, over 20 core cycles. And a sender that
loses its link restarts its batch position, so its next flit starts a batch and waits for a
credit instead of finishing the old batch on the new link.

A flit that arrives at a batch start with no granted batch outstanding is dropped, counted in
``DROP_COUNT`` and flagged in ``STATUS``. Flits that arrive while the link is down are dropped and
counted the same way.

When the sender's level falls while the link is up, the receiver flushes that child's banks,
queue, arrival state and credits, and sets ``link_a_lost`` or ``link_b_lost``. When the receiver's
level falls while the link is up, the sender clears its credits and sets ``parent_link_lost``. Slot alignment across
the tree is then lost. Software restarts the whole tree with a core reset of every die, and the
levels make that restart safe whatever the order in which the resets end.

Link latency
~~~~~~~~~~~~

The receiver returns credits early, and can do so only because it knows how soon the next batch
can arrive. Every sender guarantees this minimum: if the receiver's credit is high at the pins in
cycle t, the first flit of the batch that it grants is at the receiver's pins in cycle t + 7 or
later. Our own uplink meets it by construction:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Event at the sender
   * - t
     - credit high at ``par_up_credit``
   * - t+1
     - credit input register
   * - t+2
     - credit count updated
   * - t+3
     - ``loc_in_ready`` high, local transfer of the batch's first flit
   * - t+4 to t+6
     - R1, R2, R3
   * - t+7
     - R4 drives the flit on ``par_up``

At the receiver the flit is in the child ingress register in cycle t+8 and written into its bank
in that cycle.

Banks and prefetch
------------------

Each child has two single-port banks. Batch k of the child's stream goes to bank k mod 2, flit j of
the batch to address j. Payloads go to the SRAM and headers to a header table of 2 x 64 x 24 flops
beside it, at the same bank and address. The child ingress register writes the bank in the cycle
after the flit was at the pins. When a write and a read meet on one bank in one cycle, the write
goes first and the read waits.

The arrival tracker counts the child's flits into records, taking the length (17 or 2) from the
type bit of the first header of each record, and keeps a pointer just past the last complete
record. The next slot of the child's stream, in slot order, is read when it lies below that
pointer, a queue entry is free, and its bank is not written in that cycle. The read data
(registered at the macro) and the slot's header enter the operand queue in the next cycle.

Operand queue depth
~~~~~~~~~~~~~~~~~~~

An operand-queue entry is allocated when its read is presented and freed when it is popped into
R2. The refill loop has five cycles:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - c
     - read presented, entry allocated
   * - c+1
     - read data and header written into the entry
   * - c+2
     - ``loc_in_ready`` register computed from the filled entries
   * - c+3
     - local transfer
   * - c+4
     - entry popped into R2 at the end of the cycle

At one flit per cycle five entries are always busy. The early credit return below needs nine
entries free at its decision, and the read presented in the decision cycle is one of those nine as
well as one of the five, so each queue has 5 + 9 - 1 = 13 entries of 256 + 24 bits.

Early credit return
~~~~~~~~~~~~~~~~~~~

At one flit per cycle each single-port bank must write B flits and read B flits every 2B cycles,
so it can never idle. The child writes batch k+1 into one bank while the engine reads batch k from
the other, and the first write of batch k+2 must follow the last read of batch k at once. If the
receiver returned a bank's credit after its last read, every batch would wait a whole credit round
trip.

The receiver therefore decides in cycle d, with the credit high at the pins in d+1, as soon as
three conditions hold for the bank that holds the batch being read:

* the pointer of complete records lies past the batch's last slot,
* R, the number of the batch's slots whose read was not presented before cycle d, is at most 9,
* the queue has at least R free entries.

It returns at most one credit for each batch. By the link latency the next write to that bank is
presented no earlier than d + 9, and the R reads go out in cycles d to d + R - 1, at most d + 8,
in slot order. Nothing can block them, since their entries are free and the bank has no write
pending. A child therefore never has more than one batch beyond the one being read.

Full rate needs R = 9 at the decision, because any smaller R leaves the bank idle for 9 - R cycles
per batch. The free count is taken at the start of the decision cycle, before that cycle's read
is allocated, and an entry popped at the end of the cycle still counts as taken. At full rate the
reads of the four cycles before d are then allocated, so 13 entries leave the nine free that
R = 9 needs. The read presented in d is counted both in the refill loop and in R, as the protocol
models count it, and the RTL's free count and R are the same as the models'. A second review of
the plan found that six entries leave room for one early read only, so the credit left with at
most one slot unread and 128 flits took 131 to 136 cycles. The models reach full rate with 13
entries and miss it with 12. So does the workload run, where ``make check-queue-depth`` finds
one flit per cycle at 13 entries and 0.992 (1536 flits in 1548 cycles) in a bench-only build
with 12.

Batch size bounds
~~~~~~~~~~~~~~~~~

B has a ceiling of 64 from the bank depth and a floor from two rules.

* A record must lie within two batches, or the credits deadlock. A 17-flit record needs B >= 16.
* The record that straddles the end of batch k must be complete before the credit decision for
  batch k's bank. At full rate the reads of batch k keep step with the writes of batch k+1, so when
  the decision comes with nine reads left the child is writing slot B - 9 of batch k+1. The
  straddling tail ends at slot 15 at the latest, and the tracker moves its pointer one cycle
  after a write (a = 1), so (B - 9) - 15 >= a, that is B >= 25.

We set the floor at 32, which leaves seven slots of margin. At B = 17 a mix of matched-filter and
Gram records would run at about 0.6 flit per cycle.

Local port and broadcast
------------------------

``loc_in_ready`` is a register. It is high in cycle c+1 when, in cycle c, the configuration is
loaded, every enabled child's queue holds a filled entry that is not yet claimed (a transfer in
cycle c counts as a claim), and

* in the leaf and internal roles, the parent link is up and, where the next slot starts a batch, a
  credit is held (a credit spent by a transfer in cycle c is counted as spent),
* in the root role, every enabled skid buffer has at least five free entries by its registered
  occupancy.

Skid buffer depth
~~~~~~~~~~~~~~~~~

The source of a skid buffer (``par_dn_ready``, or ``loc_in_ready`` at the root) is a register, so
it may raise ready only if every enabled skid buffer has room for all flits that can still arrive
after the decision. The decision in cycle c reads the occupancy register of cycle c, which counts
every flit that entered the buffer up to cycle c - 1. Still to come are the P flits in the stages
between the port and the buffer (the last of them enters the buffer in cycle c), the flit at the
port in cycle c and the flit that the decision admits in cycle c + 1. That is P + 2 flits, so
ready rises only at an occupancy of at most D - P - 2, and a buffer never holds more than D flits.
With the downstream ready, one entry holds the flit being sent, so one flit per cycle needs a
limit of at least one, that is D >= P + 3.

.. list-table::
   :header-rows: 1

   * - Source
     - P
     - Flits after the decision
     - Ready at an occupancy of at most
     - Depth for full rate
   * - ``par_dn`` (internal, leaf)
     - 2 (R1, R2)
     - 4
     - D - 4
     - 5
   * - ``loc_in`` (root)
     - 3 (R1, R2, R3)
     - 5
     - D - 5
     - 6

The root sets D = 6 entries per skid buffer, counting the output register. That is the
requirements' planned size, within their 4 to 8.

The bench run ``test=skid_phases`` settles the count at the root. From an idle engine it sends
bursts of 24 flits, and the downstream ready of one port, or of all three, falls 0 to 8 cycles
after the first transfer of a burst and stays low for 20 cycles. The peak of each buffer equals
the limit plus P + 2. At D = 5 the root admits a flit only into an empty buffer and runs at half
rate.

.. list-table::
   :header-rows: 1

   * - Build
     - Root limit
     - Peak occupancy (A, B, detector)
     - Root rate, downstream ports ready
   * - D = 6, the design
     - 1
     - 6, 6, 6
     - 1.000 flit per cycle
   * - D = 5, bench-only build (both depth parameters overridden)
     - 0
     - 5, 5, 5
     - 0.501 flit per cycle

The design's rate is that of the bench run ``test=root``. The other figures come from
``make check-skid``, which runs ``test=skid_phases`` on both builds and ``test=root`` on the one at
D = 5. Every bench run holds each buffer to at most 6 flits, counted at the pins (see Verification
below).

Header check
~~~~~~~~~~~~

The header of each child flit travels with its queue entry and is compared with the local header
at R2. A flit with a mismatch on any enabled child sets ``header_mismatch`` and adds one to
``MISMATCH_COUNT``, both in the core domain, because mismatches can come every cycle. The sum is
still formed and carries the local header.

Roles and configuration
-----------------------

.. list-table::
   :header-rows: 1

   * - Role
     - Children
     - Sum goes to
     - Broadcast source
   * - Leaf
     - none (enables ignored)
     - ``par_up``
     - ``par_dn``
   * - Internal
     - none, one or two, by the enables
     - ``par_up``
     - ``par_dn``
   * - Root
     - none, one or two, by the enables
     - the skid buffers
     - its own sum

``det_out`` is always enabled. ``cha_dn`` and ``chb_dn`` are enabled with their child.

The core takes its copy of the configuration over a four-phase request and acknowledge handshake
after each core reset, and holds it until the next core reset. The core raises its request only
once it has seen the APB domain's own reset end, through a ``sync_bit`` that resets to asserted,
because the APB registers reset synchronously and hold their power-up state until the APB clock
has run. No core port accepts a transfer until that copy is loaded. The running copy is readable over APB, and ``STATUS.pending`` shows
when the APB registers differ from it. Writes to ``CONFIG`` while the core runs take effect at the
next core reset.

A ``CONFIG`` write with role 3 or a batch size outside 32 to 64 is refused with ``apb_pslverr``.
Since an APB bridge between the host and the block need not forward the error, the refusal also
sets ``STATUS.config_refused`` (bit 11), which stays set until software writes 1 to it or the APB
side is reset. The bit is an APB register, set at the end of the refused access, so the next read
shows it. It is the only sticky bit on the APB side, which is why a core reset leaves it, while
the core's sticky bits reach APB through the snapshot and clear with the core. :doc:`interface`
(Registers) gives the exact rule.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Domain
   * - ``clk``
     - ``clk``
     - 0.800 ns in ``func`` (0.889 ns in the 1.125 GHz grade), 10 ns in ``shift``
     - core, SRAMs, fronthaul
   * - ``apb_pclk``
     - ``apb_pclk``
     - 10 ns in both modes
     - APB registers

The clocks are asynchronous. Uncertainty is 27 ps for setup and 8 ps for hold in both modes.
Crossings between them are bounded by ``set_max_delay -ignore_clock_latency`` of one core period with
``set_false_path -hold``, never by clock groups. They cross only through ``sync_bit``: the
configuration handshake, the status bits and the snapshot handshake of the counters. Multi-bit
values cross only while held stable and qualified by a synchronized handshake signal.

The period of ``clk`` is set once, in ``design.json``. The constraints read it through
``constraints/core_period.tcl``, and the bench, the own checks and the threshold voltage recovery
floor follow it, so a grade is changed in that one place.

The 1.25 GHz grade
~~~~~~~~~~~~~~~~~~

The grade keeps every port budget in ns, the APB clock, the ``shift`` mode and the uncertainties,
so the die's adapters and neighbours keep their windows. Only the core period shrinks, by 89 ps,
and the register-to-register stages and the paths from an input port to its first register lose
all of it.

A port budget counts from the reference register's late arrival, while the capturing register
sees its early arrival, so the 5% derates on the insertion delay (about 290 ps at SS) do not
cancel. For a downstream ready input, which drives the skid buffer's pop and output load, the
time left inside the block at SS is:

.. list-table::
   :header-rows: 1

   * - Term
     - ``cha_dn_ready``, ``chb_dn_ready`` (ps)
     - ``det_out_ready`` (ps)
   * - Period
     - 800
     - 800
   * - Input budget
     - -445
     - -355
   * - Setup uncertainty
     - -27
     - -27
   * - Derates on the insertion delay
     - -46.6
     - -46.6
   * - Port driver (``BUFx2``)
     - -21.4
     - -21.4
   * - Setup of the output register
     - -18.0
     - -18.0
   * - Left for the pin's wire, fan-out and load select
     - 242
     - 332

On release 1.3's layout these paths took 284.2 ps, including a 33.7 ps hold buffer at a D pin
that keeps +45.2 ps of hold at FF without it, so the grade's layout must repair them against the
800 ps clock. The child and parent data inputs go straight into their port registers and keep
about 250 ps of the same budget.

The reduction keeps its stage boundaries, because at the root R3 feeds the skid buffers directly:
a stage between R2 and R3 would make the root's broadcast 5 cycles and its skid peak 7, which the
bench refuses (:doc:`design_review`, G1). The lane therefore has 800 ps less 27 ps of uncertainty,
the derates and the flops' clock-to-output and setup for one carry-save row, one 18-bit merging
adder, the rounding and the saturation. On release 1.3's layout the worst lane path lost 63.6 ps
to skew between the operand gate's branch and the sum gate's, and 135 ps to an RVT scan flop's
clock-to-output, so the grade's tree and cell choice come before any change of logic.

The threshold voltage recovery floor is 4% of the period, 32 ps at 800 ps. Bounds on the reset
and ``test_mode`` pins and on the crossings are one core period, 800 ps.

``rst_n`` (core) and ``apb_presetn`` (APB) are active low and asynchronous at the pin. Each is
taken through a two-flop ``reset_sync`` into a synchronous reset of its domain. ``rst_n`` has a
second synchronizer on ``apb_pclk``, which resets the APB side's half of the status snapshot
handshake together with the core's half, so that no request or clear outlives a core reset.
``test_mode`` bypasses the synchronizers. Every other register resets synchronously, because ASAP7 has no scan
flop with an asynchronous reset, and data registers have no reset.

A core reset alone flushes the pipeline, the banks, the operand queues and the skid buffers, drops
both link levels, clears the uplink credits and the core-domain status bits and counters, and
reloads the configuration when it ends. Since the link levels fall, the link partners flush and
clear their side as well. The fronthaul crossing has no reset, because the radio interface keeps
sending through a core reset. Its valid registers are defined two clock cycles after ``clk``
starts.

An APB reset alone returns ``CONFIG`` to its default and leaves the core running on its copy, which
``STATUS.pending`` then shows. ``PREADY`` is low while the APB side is in reset.

No port accepts a transfer while the logic behind it is in reset or not yet configured:
``loc_in_ready`` and ``par_dn_ready`` are low and no credit is granted. These outputs and
``PREADY`` are registers gated by the second flop of their domain's synchronizer, which the pin
sets at once in either mode, so they are low at every edge from the moment the pin falls. The
link levels are plain registers. They fall at the first rising edge of ``clk`` in the reset and
stay low while the core is in reset or not configured.

Floorplan
---------

The outline is a 1.6:1 rectangle with its long edges north and south. It is fixed at RTL freeze
from 46% utilization of the measured cell and macro area, including scan, clock tree and repair.

The RTL of release 1.2 is frozen at commit ea8f28d, which adds ``STATUS.config_refused`` (Roles
and configuration above) for software behind a bridge that drops ``apb_pslverr``. Release 1.2
keeps release 1.1's outline and base layers, and its layout is a metal-only change of release
1.1's (Metal-only change of release 1.2 below). The RTL of release 1.1 is frozen at commit
e035d82, the last of the area recovery described under Size below. Release 1.0 was frozen at
commit 0c59f02. Later RTL changes need a reason from a
report, a review finding or a failing test, named in their commit. The outline of release 1.1 was
derived from the measured areas of its first full pass (layout run ``route_01``), which had a core
sized from the detailed placement with 500 um2 allowed for the clock tree and hold repair. That
pass ended with 790 um2 more, mostly hold buffers, and the outline takes its routed area.

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um2)
     - Source
   * - Cells, taps and spares after routing, scan flops, clock tree and repair included
     - 11,995
     - layout run ``route_01``
   * - Four ``fakeram7_64x256`` (33.25 x 46.8 um each)
     - 6,224
     - macro LEF
   * - Total
     - 18,219
     -
   * - Core at 46% utilization
     - 39,607
     - total / 0.46

The core is rounded up to whole sites and rows, with the die kept at exactly 1.6:1: 4,688 sites of
0.054 um by 580 rows of 0.27 um, that is 253.152 x 156.6 um or 39,644 um2. It sits 2.16 um inside
the die on every side (eight rows), so that pins on M4 to M7 have room to turn before the macros
and straps. The die is 257.472 x 160.92 um, 41,432 um2, 14% less than release 1.0's 277.776 x
173.61 um (48,225 um2). The SRAM stacks leave 31.3 um of rows above and below them, so every row
beside a macro is long enough for taps.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
   * - North
     - ``par_up_*``, ``par_dn_*``, ``fh_out_*``
   * - West
     - ``cha_*``
   * - East
     - ``chb_*``
   * - South
     - ``loc_in_*``, ``det_out_*``, ``fh_in_*``, ``apb_*``, ``clk`` (middle), ``rst_n``,
       ``scan_*``, ``test_mode``

Child A's banks stand stacked at the west core edge, mirrored so that their pins face east, and
child B's at the east edge with their pins facing west. Each child's ingress register, write path
and header table sit beside its pair. A child link has 566 pins, which do not fit beside a stack
on M4 alone, so they are spread along the whole edge on M4 and M6 and cross the macros on M5 to
M7. The reduction sits at the centre, and the uplink runs straight up the centre column from
``loc_in`` to ``par_up``. The fronthaul pins are split into two halves at the same x on the south
and north edges, in two corridors between the centre column and the SRAM columns, so that its 512
wires run straight up and clear the reduction. The broadcast fans out from the centre to the skid
buffers at the west, east and south edges.

Signals route on M1 to M7, and M8 and M9 carry power. The grid has rails on M1 and M2, straps on
M5 and M6, and a mesh on M7, M8 and M9, with the supply pins on M9. The M7 straps (0.544 um, the
widest that M7 allows across its direction) lie under the M9 straps and carry the mesh down to
M6. Since release 1.3 each SRAM bank also has a VDD and a VSS M7 strap in every 5.4 um over it,
which join the M6 straps that cross the bank to the M8 straps above at every crossing, so that the
bank's current reaches M9 without running along M6 first. They are added ahead of global routing,
after the clock tree, because the placer's congestion estimate reads them (``runs/ir_01.rst``).
Static IR drop is at most 3% per rail, with 3 mW for each SRAM.

Clock tree and scan
-------------------

The core tree is rooted at the clock pin in the middle of the south edge, with the SRAM clock pins
on the register tree. The APB clock gets a small tree of its own near the APB block. Port budgets
count from the mean clock arrival at the registers, and every port register must arrive within
5% of the period or 30 ps of the mean.

Scan uses the ASAP7 SDFH flop (output QN, so chains invert), swapped in after the floorplan and
stitched by location after the first global placement. There are 16 chains on ``clk`` and one on
``apb_pclk``, shifted at 100 MHz in the ``shift`` mode. No chain mixes clocks or ends on a
synchronizer's first stage. ``scan_en`` enables every clock gate's test input, and ``test_mode``
bypasses the reset synchronizers.

Each clock gate drives a branch of its own below it, about 50 ps deep at FF, and a hold check
between two branches pays the early and late split of both. Since release 1.3 the chains are
therefore walked again once the tree is built, gate group by gate group and leaf by leaf inside a
group, and each chain keeps its flops and its two ends. A chain then changes gate group 645 times
where release 1.1's changed 1,429 times. A step that must still cross between two gates gets hold
buffers, not a lock-up latch. A latch would replace about 1.1 buffers a crossing and is several
times their area, and it needs its own exceptions in sign-off.

The gates of the stage pairs (the fronthaul's first and second stages of each half) hang on one
tree net, so that launch and capture part only below the gates. Release 1.3 also paired the
local stage's gate with the reduction's operand gate. At 800 ps the operand branch below that
shared net ended late, with operand registers up to 49.6 ps after the mean arrival, so the
1.25 GHz grade leaves the two gates to the tree builder (``runs/route_13.rst``). The mean arrival
of ``clk`` must stay where the die's neighbours are balanced to it, 294 ps at SS and 178 ps at FF,
within 5 ps, and a new tree does not keep it by itself: the first tree of release 1.3 came out
13 ps early at SS (``runs/route_06_07.rst``), and the grade's first trees came out 19 to 45 ps
late, one buffer level deeper. The grade's tree builds its sink clusters at most 40 um across,
which gives the earliest and tightest tree of the trials in ``route_13``. A delay cell between
the clock pin and the root buffer (``CLOCK_ROOT_DELAY_CELL``) can move every sink by its delay.
The grade's layout has none, since a ``BUFx6f`` there put the mean 12.7 ps late at SS
(``runs/route_14_15.rst``).

Hold margins and repair
-----------------------

Timing repair asks each class of hold path for what routing took from it in release 1.1
(``runs/hold_01.rst``), plus the floor of 6.8 ps that sign-off must keep, rather than one
margin for all. Scan and stage paths lost at most 9.1 ps to routing, and input ports up to
19.5 ps. Internal paths are repaired to 8 ps, input ports to 11 ps, and after global routing the
fronthaul and core scan inputs to 13 ps, a little under those losses, because the routed repair
below holds every endpoint to its floor and needs fewer cells for the rest than the repair ahead
of routing. The flow gives the ports a minimum input delay below the budget's 0 for that, which
only the flow sees.

A hold repair stage then runs on the routed layout, ahead of the filler cells. It extracts the
wires, reads the constraints again so that the port budgets count from the routed tree's mean,
and gives each endpoint under 8 ps a delay cell in front of its pin, sized by what it lacks. The
new cells are legalized with every other cell locked, and only their nets are routed again. The
stage runs in rounds until nothing is left under 8 ps, and stops after three with an error. On
release 1.3's layout it found nothing to repair.

Before its rounds the same stage recovers power. Every LVT cell whose paths keep setup slack
takes its RVT twin, which has the same footprint and pins, so no wire changes: the flops, which
the flow places in LVT, draw about 6% less at their clock pins in RVT. Clock tree cells, clock
gates, ties and the spares keep their master. The cells go in steps of slack, and those on any
path left under 35 ps of setup on the flow's extraction go back. An RVT cell is slower, so hold
only gains (``runs/power_01.rst``).

Size
----

The plan estimated 35,600 cells before buffering. Release 1.0 synthesized to 71,001 cells, and
``runs/area_01.rst`` shows where they went. The operand queues and header tables were register
arrays written through an enable, and since the kit has no enable flip-flop each bit carried a
hold multiplexer and an inverter. Release 1.1 gives every entry of those arrays its own clock
gate, as the skid buffers already had, and brings both depths to their exact counts.

At the RTL freeze of release 1.1 (Floorplan below), ``make synth`` counts 41,251 cells, 22,905 of
them flip-flops, in 8,784 um2 of cells and 6,070 um2 of SRAM. The build that keeps module borders
(``make synth-modules``) gives the split by module. It counts a few more cells, because buffers
and shared logic cannot cross the borders.

.. list-table::
   :header-rows: 1

   * - Module
     - Release 1.0 cells
     - Release 1.1 cells
     - Release 1.1 flops
     - Release 1.1 clock gates
     - Release 1.1 area (um2)
   * - ``operand_queue`` (2 x 13 entries, 14 in 1.0)
     - 28,258
     - 11,957
     - 7,306
     - 26
     - 2,719
   * - ``header_table`` (2 x 2 x 64 headers)
     - 21,519
     - 9,932
     - 6,256
     - 256
     - 2,361
   * - ``skid_buffer`` (3 x 6 entries, 7 in 1.0)
     - 10,400
     - 9,505
     - 5,082
     - 15
     - 1,976
   * - ``reduction`` with its 16 lanes
     - 4,656
     - 4,465
     - 1,123
     - 2
     - 649
   * - ``fronthaul_crossing``
     - 2,056
     - 1,032
     - 1,026
     - 4
     - 300
   * - the rest
     - 5,655
     - 5,595
     - 2,128
     - 5
     - 859
   * - total
     - 72,544
     - 42,486
     - 22,921
     - 308
     - 8,865

The fronthaul's second stage holds the complement of the samples, so that neither stage needs an
inverter between the flops' inverted outputs and the next stage or the pins. The read multiplexers
were left as they are. The header tables' 128-to-1 multiplexers take about 66 cells a bit, against
about 58 for the kit's widest AND-OR cells, and a one-hot AND-OR form saved only 5 cells. A
registered one-hot head pointer for the operand queues cost 18 cells more than the binary one.

Synthesis keeps every register under its RTL name and stored value, but joins registers that hold
the same value (or its complement) from reset on, and drops those that are constant from reset on
or that nothing reads. The equivalence and RTL checks of sign-off prove a joined register through
its twin, so none has to be kept for them. On this RTL only the batch bounds go. Both child ports
load them from the same batch size under the same core reset, so child A reads child B's copies.

.. list-table::
   :header-rows: 1

   * - Register of child A
     - Bits
     - Joined to
   * - ``u_child_a.u_ingress.last_addr``
     - 6
     - ``u_child_b.u_ingress.last_addr``
   * - ``u_child_a.u_sequencer.tail_addr``
     - 6
     - ``u_child_b.u_sequencer.tail_addr``
   * - ``u_child_a.u_sequencer.end_low``
     - 4
     - ``u_child_b.u_sequencer.end_low``

Every other register holds state of its own, and the instantiated clock gates stay even where
their enable is constant. The count now lies below the requirements' 50,000, and the planned size
is corrected to 41,000 cells. Nothing was added to reach a size. Note that the locked limits give
100,000 as the planned size, against which the synthesized netlist may hold 150,000 cells.

Metal-only change of release 1.2
--------------------------------

Release 1.2 builds ``STATUS.config_refused`` from the spare cells of release 1.1's routed layout,
as a block gets a change after tape-out. Every cell stays where it is, fill included, and only
metal and vias change. ``make eco-base`` first builds release 1.1 again from its commit
(cc63481), in a folder of its own, and stops unless its final DEF has the SHA-256 of release 1.1's
(``eco/base_1_1.sha256``). ``make eco`` then applies the change list (``eco/change_list.tcl``) to
that DEF and routes the changed nets.

The new bit needs a set term, a clear term, a reset and a read path into ``prdata[11]``. The
release 1.1 netlist already has most of the terms as nets of the APB block, so the patch taps
them. The spare flop has no reset pin and only an inverted output, so the RTL resets the bit
synchronously and the patch builds the next state around ``QN``.

.. list-table::
   :header-rows: 1

   * - Term
     - Logic
     - Spare
   * - port buffer of ``apb_pwdata[11]``
     - buffer
     - ``spare_1_buf``
   * - refused write (complete, ``pwrite``, ``pslverr``)
     - ``~(pready & penable & psel)`` and ``~(pwrite & pslverr)`` into a NOR2
     - ``spare_0_nand2``, ``spare_1_nand2``, ``spare_0_nor2``
   * - bit kept (no clear)
     - ``~((STATUS write done & pwdata[11]) | QN)``
     - ``spare_1_aoi21``
   * - next state, inverted
     - ``~(refused write & select_config | kept)``
     - ``spare_0_aoi21``
   * - next state
     - ``~(reset | next state inverted)``
     - ``spare_1_nor2``
   * - the bit
     - ``DFFHQNx1`` on leaf 5 of ``apb_pclk``
     - ``spare_1_flop``
   * - read of bit 11
     - ``~((~STATUS read captured | QN) & ~old next)``, in front of ``prdata[11]``'s D pin
     - ``spare_0_inv_0``, ``spare_0_oai21``

Groups 1 and 0 are the two groups nearest the APB block, 11.5 and 21.5 um from its centre, and
a group has one gate of each kind, so the patch takes gates from both. Their distances to the
logic they join are in the change list. The flop hangs on the leaf net that clocks its nearest
APB registers (5.7 to 9.6 um away), so its clock arrives with theirs.

The router moves the wires of every net that it may route, and near the port registers with the
thinnest hold margin that would cost more than the patch. So every net outside the change list
has its wires turned into special wires of the same shapes for the routing session, which the
router keeps and routes around, and only the 23 nets of the change list are routed. Their new
wires are then spliced into release 1.1's DEF, whose cells, pins and other nets stay as they are
to the character (``eco/splice_def.py`` fails otherwise). The flow's final report and GDS merge
then run on the patched layout. The sign-off configuration's ``[frozen]`` table holds the result
to release 1.1's rebuilt DEF: ports, base layers, clock tree (with the new flop as its only
change), pins, pin order, outline, and the wires and vias from V7 up. The masks of release 1.2 are
therefore M1 to M7 and V1 to V6, which the patch needs to reach the spare cells' pins on M1 and
``apb_pwdata[11]``'s pin on M7.

Verification
------------

The self-checking testbench drives every port from partner models and checks each output flit,
latency, credit and register read against the specification. Its runs are named in
``design.json`` (``test=workload``, ``test=staggered`` and so on). Two checks in every run hold
the premises of the mutant arguments below.

.. list-table::
   :header-rows: 1

   * - Check in every run
     - Fails when
     - Seen failing by
   * - Skid occupancy at the pins
     - a port's count of flits past the pipeline and not yet taken exceeds D = 6, or the port's
       valid disagrees with a nonzero count
     - ``make check-skid-bad`` (the depth of 6 held to a bound of 5)
   * - Link level low time
     - any link level, ``par_up_sender_up``, ``cha_up_receiver_up``, ``chb_up_receiver_up`` or the
       partners' ``cha_up_sender_up``, ``chb_up_sender_up`` and ``par_up_receiver_up``, rises
       fewer than 16 cycles after it fell
     - ``make check-levels-bad`` (child A's level low for two cycles)

Beside the bench, two proofs cover the operand queues. ``make check-sequencer`` proves the bank
sequencer's room invariants (``formal/sequencer_room.sby``) for every input sequence in which,
while the link is up, a pop never comes with every queue entry free. ``make check-queue`` proves
that premise (``formal/queue_occupancy.sby``) on both child paths (ingress, arrival tracker,
sequencer and operand queue), driven by the configuration handshake, ``core_control`` and the local
ingress register. It shows by induction that, while a link is up, each entry of a queue is free, in
flight from the SRAM, spare, or claimed and due for its pop. A pop therefore never finds every
entry free, and a claim never finds ``spare`` at 0, so ``spare`` never wraps. The proof makes two
assumptions, and every other input is free.

.. list-table::
   :header-rows: 1

   * - Assumption
     - Why it holds
   * - The core reset is asserted in the first cycle.
     - ``rst_n`` asserts the core reset asynchronously, and it is low at power-up.
   * - A child's sender level, once it has been high, rises again only after 16 cycles low.
     - It is the link rule (Link levels above), and every bench run checks it at the pins.

The SRAMs and header tables are left out, because only their data reach the queue, and the local
ingress flit register runs without its clock gate, because no check reads its data. With the level
held low for three cycles the proof still passes, and with two it fails, so the rule of 16 cycles
has margin. ``make check-sequencer-bad`` shows the first proof failing on a copy whose sequencer
requests reads without room. ``make check-queue-bad`` shows the second failing on a copy whose
local port is offered a slot on child A's last spare operand in the cycle in which a transfer
claims it.

The count at the pins takes a flit as entering the skid buffer four cycles after its local
transfer at the root and three cycles after its downlink transfer elsewhere, as the pipeline
gives (Pipeline and latencies above).

Mutants
~~~~~~~

The sign-off mutant check draws 30 mutants over the whole RTL and 20 more in control logic. On
the RTL of release 1.1 the bench catches 29 of the 30 and all 20 (run ``signoff_04``). Release
1.0 left two survivors (28 of 30). The one in the skid buffer is now caught, because under the
exact room rule a buffer fills to its depth, so that the store is full with the write pointer on
its oldest flit. The survivor that remains changes nothing at the ports under any input sequence
that the interface allows, as the two proofs above show. The table gives the reasoning for it and
for two mutants of release 1.0's draw that release 1.1's draw no longer holds.

.. list-table::
   :header-rows: 1
   :widths: 22 33 45

   * - Mutant
     - What it changes
     - Why the bench cannot see it, or what catches it
   * - ``bank_sequencer`` of child B, ``room_take``: ``free != '0`` held at 1 in the pop branch
     - A further read may be requested in a cycle with a read presented, an operand popped and no
       free queue entry.
     - Equivalent, and not caught. A read is requested only when an entry will be free in its
       cycle, so ``free`` is at least 1 whenever a read is presented, and the mutated term (a read
       presented and a pop with ``free`` at 0) never arises. ``make check-sequencer`` proves this
       by induction for every input sequence in which, while the link is up, a pop never comes with
       every entry free, and ``make check-queue`` proves that premise from the core's claims and
       pops and the levels' low time (Verification above). The levels' low time is the link rule,
       which every bench run checks at the pins.
   * - ``skid_buffer`` of child B, clock gate of a store entry: ``in_valid`` held at 1
     - The entry loads the source flit in every cycle in which the write pointer stands on it,
       valid or not.
     - Not equivalent in release 1.1. A full store has its write pointer on the oldest unread
       flit, and a stray load overwrites it. A copy of the RTL with this change, made by hand on
       each of the five store entries in turn, failed ``test=skid_phases`` every time, and on the
       last entry also ``test=root``, ``test=one_child`` and ``test=backpressure``. In release 1.0,
       at D = 7 under a rule that kept a buffer below its depth, the store never filled and the
       mutant was equivalent.
   * - ``status_sync``, ``start``: ``request_seen & ~snapshot_acknowledge`` inverted
     - The core clears and captures every third cycle while no request is seen or the acknowledge
       is high. The last request's clear mask acts again until the next request, and APB loads a
       copy only a few core cycles old.
     - Caught by ``test=staggered`` in release 1.0's draw. Its clear trials take the copy age and
       the single action of a clear from :doc:`interface` (Registers), and check each read during
       the drops against the strays that the clear left.

Two hand-made mutants of the set term of ``STATUS.config_refused`` survive the bench (run
``release_1_2``). One drops ``complete`` and the other drops ``pwrite``, and no legal
transfer tells either from the RTL. ``pslverr`` is loaded in a setup phase or wait state and
cleared when the access phase completes, and that phase follows at once with ``pready`` high, so
``pslverr`` is never high outside a completing access. The block refuses a CONFIG access only when
it is a write, and the address and ``pwrite`` hold from setup to access, so ``pwrite`` adds nothing
either. ``make check-status-refused`` proves this (``formal/status_refused.sby``). It binds both
mutated bits beside the real one into ``apb_regs`` and shows that each equals ``config_refused`` in
every reachable state, with the APB reset free in every cycle after the first and every input from
the core free, which covers core resets too. It assumes only the rules below.

.. list-table::
   :header-rows: 1

   * - Assumption
     - Why it holds
   * - The APB reset is asserted in the first cycle.
     - ``apb_presetn`` is low at power-up.
   * - While ``psel`` is high, ``penable`` is high only in the cycle after a setup phase or a wait
       state.
     - It is an APB rule. ``penable`` is free while ``psel`` is low, because a bridge may share it
       among its slaves.
   * - A setup phase or a wait state is followed by an access phase, unless the APB side is in
       reset in that cycle.
     - It is an APB rule, and a master reset with the block may abandon its transfer.
   * - In the access phase ``paddr``, ``pwrite`` and ``pwdata`` keep their values from the setup
       phase.
     - It is an APB rule. The proof also passes without it for ``pwdata``.

A cover run (``formal/status_refused_cover.sby``) finds a refused CONFIG write that sets the bit
under the same rules, so the proof is not vacuous. ``make check-status-refused-bad``
passes only when three copies fail. Without the access phase rule, a refused CONFIG write is
followed by a second setup phase, where the bit without ``complete`` is set and the real one is
not. With ``pwrite`` free, the refused write's access phase comes as a read, and the bit without
``pwrite`` is set. With a rule added that admits no write in an access phase, the proof still
passes, but the cover run finds no refused write and fails.
