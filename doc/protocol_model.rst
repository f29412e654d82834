Child-link protocol models
==========================

Each child link carries flits upward under bank credits, and the receiver
returns a bank's credit before its last read, so that the child's next batch
meets a free bank without a credit round trip. The rule is safe only if the
reads still due on that bank all go out before the next batch's first write
can arrive. We checked the protocol with two small Murphi models before the
sequencer's RTL, using the rumur model checker (Debian package ``rumur``). A
message model checks credits, link levels and resets. A pipeline model checks
the sequencer cycle by cycle. Both live in ``model/murphi/`` and ``make model``
generates, compiles and runs them under ``build/model/``.

Message model
-------------

``credit_messages.m`` holds one sender and one receiver. The flits and the
``sender_up`` level travel upward in one ordered channel, and the credit pulses
and the ``receiver_up`` level travel downward in another. Wires of equal
latency keep their relative order, so one channel for each direction is exact.
Either end may reset at any time, in mid-batch too, and the two resets may
release in either order. A run allows four resets in all.

The receiver models the two banks, the arrival tracker (which counts flits into
records from the type in the first header of each record), prefetch into the
operand queue in slot order, the two grants when the link comes up, and the
early credit return with its three conditions. The reads that an early credit
leaves are issued at the decision itself, because the pipeline model shows that
they always precede the next write to the bank.

A message that a state does not expect is an error. These cases are errors: a
flit that opens a batch that was never granted, a flit while the sender is seen
down, a credit while the receiver is seen down, a credit beyond the two banks,
and a level that rises or falls twice. Flits reaching a receiver in reset and
credits reaching a sender in reset are dropped, as the RTL drops them.

.. list-table:: Message model checks
   :header-rows: 1

   * - Property
     - Check
   * - Bank ownership
     - no write to a bank slot that holds unread data
   * - Data
     - every slot read holds the batch and slot that the reader expects
   * - Order
     - every flit arrives at the receiver's write position
   * - Records
     - no slot is read before its record is complete, and the tracker's
       pointer equals the true one
   * - Credits
     - with the link steady, the grants outstanding equal the credits in
       flight, plus those the sender holds, plus the batch starts in flight
   * - Deadlock
     - no stuck state, where a rule stops further resets so that a stuck
       state with resets left is also found

Pipeline model
--------------

``sequencer_pipeline.m`` fires one rule per clock cycle. In each cycle the
model chooses whether the child sends (within its credits, with gaps allowed),
whether the local source has a flit, and the type of each new record. The
sender sits at the minimum link latency. The model has only the stalls and
bypasses of the specification. Its cycle timing follows the specification's:

.. list-table:: Pipeline timing
   :header-rows: 1

   * - Cycle
     - Event
   * - p
     - flit at the child pins
   * - p + 1
     - R1 writes the bank, and the tracker updates its pointer
   * - p + 2
     - the pointer includes the flit
   * - c
     - read of the next slot, if it lies below the pointer, a queue entry is
       free and its bank is not written in c (the write goes first)
   * - c + 1
     - read data and header written into the queue
   * - c + 2
     - entry counted as filled, ``loc_in_ready`` register computed
   * - c + 3
     - local transfer, which claims the entry
   * - c + 4
     - entry popped into R2 at the end of the cycle
   * - d
     - credit decision, R counts the slots whose read is not presented before d
   * - d + 1
     - credit high at the pins
   * - d + 1 + L
     - earliest first flit of the granted batch at the pins
   * - d + 2 + L
     - earliest write of that flit, so RMAX = L + 2

Checks are the same as in the message model for ownership, data and records.
In addition, each operand popped into R2 must be the slot that the local port
pairs it with, and a local transfer must stay reachable from every state (a
liveness property). In the full-rate setting the child sends whenever it may
and the local port never stalls, and the local port must then transfer in every
cycle after its first transfer, for every sequence of record types.

Sizes
-----

The models run at the smallest sizes at which the protocol's requests meet.

.. list-table:: Model sizes
   :header-rows: 1

   * - Parameter
     - Message model
     - Pipeline model
     - Full size
   * - Batch B
     - 3
     - 5
     - 32 to 64
   * - Record lengths
     - 2 and 4
     - 2 and 6
     - 2 and 17
   * - Link latency L
     - untimed
     - 2
     - 7
   * - RMAX
     - 2
     - 4
     - 9
   * - Queue depth
     - 3
     - 9
     - 13

In the message model, B = 3 is the smallest batch that can hold a complete
record and the start of a straddling one. The long record of B + 1 flits is the
longest that lies within two batches. With three queue entries and RMAX = 2, an
early credit can be decided with zero, one or two reads left and with fewer
free entries than reads left, so conditions (b) and (c) both bind. The
channels hold two batches and a level change in flight.

In the pipeline model, L = 2 is the shortest link with a register between the
credit pins and the sender. B = 5 exceeds RMAX, so a decision with more than
RMAX reads left can occur. The long record of B + 1 flits ends only with the
last flit of the next batch, so the child can be waiting for the credit when it
is decided. This is the only case in which RMAX binds (see below). A second run
takes the full link latency (L = 7, RMAX = 9) and the RTL's queue depth of 13 at
B = 10 with records of 2 and 11 flits. The throughput runs use B = 8 with records of 2 and 3
flits, and the full size itself (B = 32, records of 2 and 17 flits, L = 7).

Results
-------

All runs below come from ``make model`` with rumur 2025.02.02 and 4 verifier
threads, each verifier compiled with ``cc -O2 -mcx16``. The times are those of
the verifier alone. The whole target takes about a minute, most of it in the C
compiler. A broken variant passes only if the model reports the expected error.

.. list-table:: Runs
   :header-rows: 1

   * - Run
     - Setting
     - Result
     - States
     - Rules fired
     - Time (s)
   * - ``credit_messages``
     - nominal
     - no error
     - 110,247
     - 496,386
     - 0.6
   * - ``sequencer_pipeline``
     - nominal
     - no error
     - 25,686
     - 107,724
     - 0.4
   * - ``sequencer_link_7``
     - B = 10, L = 7, depth 13
     - no error
     - 724,208
     - 2,971,672
     - 13.6
   * - ``sequencer_rate``
     - B = 8, full rate, depth 9
     - full rate
     - 212
     - 296
     - 0.01
   * - ``sequencer_rate_depth_8``
     - depth 8
     - full rate
     - 212
     - 296
     - 0.01
   * - ``sequencer_rate_depth_7``
     - depth 7
     - idle cycle
     - 131
     - 174
     - 0.01
   * - ``sequencer_full_size``
     - B = 32, L = 7, depth 14
     - full rate
     - 2,828
     - 3,124
     - 0.04
   * - ``sequencer_full_size_depth_13``
     - depth 13
     - full rate
     - 2,828
     - 3,124
     - 0.04
   * - ``sequencer_full_size_depth_12``
     - depth 12
     - idle cycle
     - 1,611
     - 1,756
     - 0.03
   * - ``sequencer_full_size_batch_25``
     - B = 25, depth 14
     - full rate
     - 2,167
     - 2,395
     - 0.04
   * - ``sequencer_full_size_batch_24``
     - B = 24, depth 14
     - idle cycle
     - 2,143
     - 2,291
     - 0.02
   * - ``credit_no_round_trip``
     - an end comes up before the round trip
     - caught
     - 592
     - 1,443
     - 0.02
   * - ``credit_resume_mid_batch``
     - sender resumes in mid-batch
     - caught
     - 974
     - 2,149
     - 0.01
   * - ``credit_incomplete_record``
     - credit with one slot outside complete records
     - caught
     - 1,116
     - 3,027
     - 0.01
   * - ``credit_three_batch_record``
     - record of B + 2 flits
     - caught (deadlock)
     - 9,731
     - 30,519
     - 0.06
   * - ``sequencer_early_by_one``
     - R counted one read short
     - caught
     - 48,161
     - 204,622
     - 0.35
   * - ``sequencer_rmax_plus_one``
     - R <= RMAX + 1
     - caught
     - 9,487
     - 32,936
     - 0.10

The state counts of the caught variants vary a little from run to run, because
the verifier's threads stop at the first error. A single variant runs on its
own as, for example::

   sh model/murphi/check_model.sh build/model sequencer_early_by_one \
      sequencer_pipeline 'write to a bank slot that holds unread data' \
      BATCH=8 LONG_LENGTH=3 EARLY_BY=1

The script copies the model to ``build/model/``, sets each named constant, and
fails if a constant is missing, if the verifier cannot run or times out (five
minutes), or if the outcome differs from the one expected.

Findings
--------

Two findings change the specification. The others confirm its numbers or
correct them.

Minimum time low of a link level. If an end leaves reset before the far end has
seen its level fall and before everything the far end sent earlier has arrived,
a stale credit counts on the new link (``credit_no_round_trip``). The model
therefore keeps an end down until that round trip has passed. The specification
must state that ``*_up_sender_up`` and ``*_up_receiver_up``, once low, stay low
for longer than the round trip. Counting the specification's registers, the
round trip is at most 4 cycles on the credit side and 8 on the flit side, where
the last flits still leave the sender's R1 to R4 stages. The configuration handshake through the APB domain
holds a level low for far longer than that, so the RTL meets the rule by
construction, but the rule must be written down.

Sender framing after a link loss. If the sender keeps its position in the batch
when the receiver's level falls, it resumes in mid-batch without a credit after
the link comes back, and the receiver takes that flit as a batch start
(``credit_resume_mid_batch``). Hence, when the link goes down the sender clears
its batch position as well as its credits, and its next flit opens a batch and
spends a credit. The record framing of the local stream is left as it is, so
the receiver must stay safe on a stream that starts in mid-record. The message
model checks that it does (ownership, data and credits hold, and only the
record check is left out on such a link).

Queue depth. The specification first set QUEUE_DEPTH = 5 + 9 = 14. The model gives
full rate at 14 and at 13, and an idle cycle per batch at 12. At the scaled size it
gives full rate at 9 and 8, and an idle cycle at 7. The least depth is
therefore LOOP + RMAX - 1, because the read presented in the decision cycle is
counted both among the five entries of the refill loop and in R. A free count
here means the entries not allocated at the start of the decision cycle, with
an entry popped at the end of that cycle still taken. The RTL counts free
entries in the same way, and its queues now hold 13 entries.

RMAX. Removing the bound R <= RMAX altogether still passes at B = 8 with records
of 2 and 3 flits. Reads after the decision can only be held by the queue, which
condition (c) covers, and the child must still send the rest of the other batch
before it can start the granted one. RMAX binds only when a record ends in the
last slot of the next batch, so that the child can be waiting at the decision
(``sequencer_rmax_plus_one`` at B = 5 with records of 6 flits). At full size a
Gram record ends at most 16 slots into the next batch, so legal traffic never
reaches this case, and the testbench cannot exercise it. The bound stays in the
rule, and the model covers it.

Batch size. At L = 7 and depth 14, full rate holds from B = 25 for every record
sequence. At B = 24 the bank idles when a Gram record starts in the last slot
of a batch, because the credit waits for its 16-flit tail. The specification's
lower bound of 32 keeps 7 slots of margin.

A record must lie within two batches. A record of B + 2 flits that starts in
the last slot of a batch deadlocks the link (``credit_three_batch_record``),
as the plan states.

Decisions made in the models
----------------------------

The message model had to settle these points:

* Flits and ``sender_up`` share one ordered channel, as do credits and
  ``receiver_up``, since each pair has the same register latency.
* The round trip after a level falls is a marker that the far end returns when
  it sees the fall. It is not a wire. An end in reset comes up only after the
  marker arrives.
* The R reads of an early credit happen at the decision. The pipeline model
  shows that they precede the next write.
* After a receiver reset the sender keeps its record framing but restarts its
  batch. The record check applies only to links that started on a record
  boundary.
* A reset waits while its channel is full, which removes only states in which
  more than two batches and a level change would be in flight.

The pipeline model had to settle these points:

* The tracker's pointer is a register and includes a flit from the cycle after
  its write.
* The free count for condition (c) and for a read is taken at the start of the
  cycle. An entry popped at the end of the cycle is still taken.
* A decision is made only while the reader is in the release batch or just past
  it. In the second case R is 0. After an early credit the next decision waits
  for the reader to enter the next batch.
* ``loc_in_ready`` for the next cycle is high when the filled, unclaimed
  entries at the start of the cycle, less a transfer in the cycle, are at least
  one.
* The two first grants are held by the sender in cycle 0.

Left out
--------

The models leave out the following, and the testbench must cover it:

* The second child. ``loc_in_ready`` depends on one child's queue only, and the
  uplink credit and the root's skid-buffer room are taken as always granted.
* The pipeline model has no resets and no link levels, which the message model
  covers without timing.
* Payloads and headers. A batch number modulo 4 stands for each slot's
  contents, and the header table is lumped with the bank. The header check at
  R2, the drop and mismatch counters and STATUS are not modelled.
* The configuration handshake. A level is simply up or down.
* The general pipeline run at L = 7 uses B = 10, not 32. At B = 32 only the
  full-rate run was made.

Testbench cases
---------------

Each counterexample becomes a directed case in the testbench. The first two are
runs of the real protocol, and the rest come from the broken variants. Cases 3,
4 and 6 run on child A at B = 32 and QUEUE_DEPTH = 13.

1. Stale credit after a short reset. Both link ends are up, and the receiver
   has just sent its first grant. The sender resets and is up again before the
   credit arrives, so the stale credit counts. The receiver then sees the level
   fall and rise and grants two more, and the sender holds three credits for
   two banks. The testbench pulses ``par_up_credit`` in the cycle ``rst_n``
   asserts and releases the reset at once. After the link comes back, our
   uplink must hold exactly the two new credits and start only two batches. In
   the mirror case a child partner resets with a pulse on ``cha_up_credit`` in
   flight, and ``cha_up_receiver_up`` must stay low for at least 8 cycles.
2. Resume in mid-batch. The link is up, and the sender has spent its first
   credit on slot 0. The receiver resets, comes up and sends two new grants,
   and the sender sends slot 1 before any credit arrives. The receiver takes it
   as the start of a batch that it never granted. The testbench resets the
   parent partner while our uplink is in mid-batch. After the link comes back,
   the first flit on ``par_up_flit`` must open a batch and follow a credit.
3. Credit before the straddling record completes. Batch 0 holds a short record
   in slots 0 and 1 and the first flit of a long record in slot 2. The receiver
   reads slots 0 and 1 and returns the credit of bank 0 before the long record
   is complete, so the slot it reads next was never written. In the testbench,
   MF records fill slots 0 to 29 of batch 0, a Gram record starts in slot 30,
   and child A pauses for 40 cycles after slot 0 of batch 1. No pulse on
   ``cha_up_credit`` may occur until the Gram record's last flit has arrived.
4. Last read waiting on a full queue. Child A sends two batches back to back,
   and the local source stalls, so that child A's queue is full while slot 31 of
   batch 1 is the only unread slot. A decision that counts R one short returns
   bank 1's credit, the child sends batch 3 at the minimum latency, and its slot
   31 overwrites the unread slot. The testbench holds ``loc_in_valid`` low in
   that state for 50 cycles. No credit may leave until slot 31's read is
   presented, and when the local source resumes it must get the right operand
   for that slot. The testbench stops the local source twice. The first stall,
   placed where a queue of 14 entries leaves one slot unread, leaves two unread
   at 13 entries, so a rule that counts R one short does not release the bank
   there. The second stall, one slot later, leaves slot 127 of batch 3 as the
   only unread slot of the 13-entry queue, and ``test=batch32`` fails there on a
   copy with that rule (``make check-batch32-bad``), as ``test=skid_phases``
   does with wrong sums at the downstream ports.
5. Queue depth and throughput. With all-MF traffic, child partners at the
   minimum latency and the local source always valid, a queue two entries short
   of LOOP + RMAX idles once per batch. The workload run must sustain one flit
   per cycle with both children resending at the minimum latency, and a run
   with QUEUE_DEPTH = 12 must show the idle cycle (``make check-queue-depth``).
6. Worst straddle at the lowest batch size. At B = 24 a Gram record that starts
   in the last slot of a batch idles the bank, and at B = 25 it does not. In the
   testbench at B = 32, batch 0 holds a Gram record in slots 0 to 16 and seven
   MF records in slots 17 to 30, and a Gram record starts in slot 31. Later
   batches repeat this wherever it fits, and the run must sustain one flit per
   cycle.

Two variants have no testbench case. A record of B + 2 flits cannot occur at
the specification's batch sizes. An early credit with R = RMAX + 1 needs a
record that ends in the last slot of the next batch, which legal traffic never
produces.
