Scrubbird-ARE interface
=======================

This document gives what is seen at the ports and registers of ``scrubbird``, fully enough to
verify the block from. The architecture behind it is in :doc:`spec`.

Every port that carries data is registered at its edge with no logic between the pin and the
flop. There are three exceptions. The ready inputs of the downstream ports drive the skid
buffer's pop and output-register load through at most one mux level. ``loc_in_valid`` also feeds
the next value of ``loc_in_ready``, the operand claims and the credit spend, because a transfer
must count in the cycle in which it happens to keep the refill loop at five cycles. The APB inputs
are decoded in the cycle of the access, as APB3 with no wait states needs, within their 4 ns
budget. Outputs hold their value while their valid is low, except in the first cycle of a core
reset. All ports but the APB ones are timed
on ``clk``.

Ports
-----

Parent link (north edge, 445 ps budget)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``par_up_valid``
     - out
     - 1
     - Uplink flit valid. Never high in the root role.
   * - ``par_up_flit``
     - out
     - 280
     - Uplink flit: the sum of one slot, with the local header.
   * - ``par_up_credit``
     - in
     - 1
     - Bank credit from the parent. Each cycle high is one credit. Counted only while the parent
       link is up.
   * - ``par_up_sender_up``
     - out
     - 1
     - Our sender is out of reset, configured and not the root.
   * - ``par_up_receiver_up``
     - in
     - 1
     - The parent's receiver for this die is up.
   * - ``par_dn_valid``
     - in
     - 1
     - Broadcast flit from the parent.
   * - ``par_dn_flit``
     - in
     - 280
     - Broadcast flit.
   * - ``par_dn_ready``
     - out
     - 1
     - Register. Low at the root, in reset and until the configuration is loaded.

Child links A (west edge) and B (east edge), 445 ps budget
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``chb_`` ports of child B are those of child A below.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``cha_up_valid``
     - in
     - 1
     - Child flit valid.
   * - ``cha_up_flit``
     - in
     - 280
     - Child flit (the child's sum).
   * - ``cha_up_credit``
     - out
     - 1
     - Bank credit to the child, one per cycle high.
   * - ``cha_up_sender_up``
     - in
     - 1
     - The child's sender is up.
   * - ``cha_up_receiver_up``
     - out
     - 1
     - Our receiver for child A is out of reset, configured, not a leaf and has child A enabled.
   * - ``cha_dn_valid``
     - out
     - 1
     - Broadcast flit to child A. Never high while child A is disabled.
   * - ``cha_dn_flit``
     - out
     - 280
     - Broadcast flit.
   * - ``cha_dn_ready``
     - in
     - 1
     - Child A accepts the broadcast flit.

Local port and detector (south edge, 355 ps budget)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``loc_in_valid``
     - in
     - 1
     - Local partial flit valid.
   * - ``loc_in_flit``
     - in
     - 280
     - Local partial flit.
   * - ``loc_in_ready``
     - out
     - 1
     - Register. A transfer happens in a cycle with valid and ready both high.
   * - ``det_out_valid``
     - out
     - 1
     - Broadcast flit to the local detector.
   * - ``det_out_flit``
     - out
     - 280
     - Broadcast flit.
   * - ``det_out_ready``
     - in
     - 1
     - The detector accepts the flit.

Fronthaul crossing (400 ps budget)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``fh_in_valid``, ``fh_in_data``
     - in
     - 1, 512
     - Samples from the radio interface (south edge).
   * - ``fh_out_valid``, ``fh_out_data``
     - out
     - 1, 512
     - The same samples two cycles later (north edge). ``fh_out_data`` holds while
       ``fh_out_valid`` is low.

APB (south edge, 4 ns budget on ``apb_pclk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``apb_pclk``, ``apb_presetn``, ``apb_paddr[11:0]``, ``apb_psel``, ``apb_penable``,
``apb_pwrite``, ``apb_pwdata[31:0]`` in and ``apb_prdata[31:0]``, ``apb_pready``,
``apb_pslverr`` out, as in APB3. ``apb_pready`` is high except while the APB side is in reset,
so every access takes two cycles.

Clock, reset and test (south edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - Core clock, 800 ps (889 ps in the 1.125 GHz grade).
   * - ``rst_n``
     - in
     - 1
     - Core reset, active low, asynchronous at the pin, two cycles of synchronizer.
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable. Also enables every clock gate.
   * - ``test_mode``
     - in
     - 1
     - Bypasses both reset synchronizers.
   * - ``scan_in``
     - in
     - 17
     - Chain inputs: 0 to 15 on ``clk``, 16 on ``apb_pclk``.
   * - ``scan_out``
     - out
     - 17
     - Chain outputs. Low in RTL, driven by the chains after stitching.

Link protocol
-------------

A link is up while both its levels are high. Each end registers the link state from its own level
and the partner's level in its input register, so a level change at the pins in cycle t changes
the link state at its own end in cycle t+1 and at the far end in cycle t+2. The receiver grants two credits when its link comes
up and one more for each bank that it releases. The sender spends a credit on the first flit of
each batch. If the receiver's credit is high at the pins in cycle t, the first flit of the batch
that it grants is at the receiver's pins in cycle t + 7 or later. The receiver grants a bank's
next batch only when the bank's remaining reads will be presented before that batch's first write
can arrive, so a child holds at most one granted batch for each bank.

A level that falls stays low for at least 16 cycles. A sender whose link goes down restarts its
batch position, so that its next flit starts a batch. A flit at a batch start with no granted
batch is dropped and counted. Flits while the link is
down are dropped and counted too. When either level falls, both ends clear the link's credits and
the receiver flushes that child's stored flits.

Registers
---------

The register block sits on ``apb_pclk``. Addresses are byte addresses, and only aligned 32-bit
accesses are decoded (``apb_paddr[1:0]`` is ignored).

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x5342_0001
     - Block identifier.
   * - 0x004
     - CONFIG
     - RW
     - 0x0040_0000
     - [1:0] role (0 leaf, 1 internal, 2 root), [4] child_a_enable, [5] child_b_enable,
       [8] scale, [22:16] batch_size (32 to 64). Other bits read 0 and are ignored.
   * - 0x008
     - RUNNING
     - RO
     - 0
     - The core's running copy in CONFIG's layout, [31] loaded. Zero while not loaded.
   * - 0x00C
     - STATUS
     - RO, W1C
     - 0x0000_0001
     - [0] pending, [1] loaded, [2] header_mismatch, [3] drop_a, [4] drop_b, [5] link_a_up,
       [6] link_b_up, [7] parent_link_up, [8] link_a_lost, [9] link_b_lost, [10]
       parent_link_lost, [11] config_refused.
   * - 0x010
     - MISMATCH_COUNT
     - RO
     - 0
     - [15:0] flits with a header mismatch on any enabled child, saturating at 0xFFFF.
   * - 0x014
     - DROP_COUNT
     - RO
     - 0
     - [15:0] child A flits dropped, [31:16] child B flits dropped, each saturating.

``pending`` is high while ``CONFIG`` differs from ``RUNNING`` or the core is not loaded.
``loaded`` and the link-up bits are read-only. Bits 2, 3, 4, 8, 9 and 10 are sticky and cleared
by writing 1. Writing 1 to bit 2 also clears ``MISMATCH_COUNT``, bit 3 clears ``DROP_COUNT[15:0]``
and bit 4 ``DROP_COUNT[31:16]``. Other bits of a STATUS write are ignored.

An access ends with ``apb_pslverr`` high, and a write then has no effect, for an unmapped address,
a write to ID, RUNNING, MISMATCH_COUNT or DROP_COUNT, and a CONFIG write with role 3 or a batch
size outside 32 to 64. A read of an unmapped address returns 0.

A bridge between the host and the block need not forward ``apb_pslverr``, so a refused CONFIG
write also sets ``config_refused`` (STATUS bit 11), which software can read later. The bit is
set at the end of every CONFIG write that ends with ``apb_pslverr`` high, and only then. It is
cleared by a STATUS write with bit 11 at 1 and by the APB reset. Accepted CONFIG writes, reads,
STATUS writes with bit 11 at 0 and the refused accesses to other addresses leave it as it is.
Unlike the other sticky bits it lives on the APB side, so the read that follows the refused write
already shows it, with no snapshot delay, and a core reset leaves it.

The sticky bits and counters live in the core domain. APB reads a copy that a snapshot handshake
refreshes continuously. A read returns the values that the core held at one moment between eight
and two APB cycles before the read's setup phase begins, never a fresher copy. While the core is
in reset the handshake stops, and a read returns the last copy taken before the reset until the
handshake runs again after the reset ends. A clear acts once in
the core domain, within six APB cycles after its write completes, and an event in any later core
cycle sets its bit and counts again. A core reset resets both halves of the handshake, so a clear
that the core has not yet taken is dropped, and so is one whose write completes while ``rst_n``
is low or at the first or second rising edge of ``apb_pclk`` after it rises. ``loaded``, the
link-up bits and RUNNING's bit 31 pass a two-flop synchronizer and show the core's state of one to
two APB cycles before the read's setup phase begins.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - A child flit's write and a prefetch read on one bank in one cycle
     - The write goes first. The read is presented in the next free cycle.
   * - A credit arrives at the sender in the cycle in which it spends one
     - Both count. The count is unchanged.
   * - A credit pulse in a cycle in which the link is down at the receiving end
     - The credit is ignored.
   * - A status event and its W1C clear in one core cycle
     - The event wins. The bit stays 1 and its counter becomes 1.
   * - A counter at 0xFFFF and another event
     - The counter stays at 0xFFFF.
   * - Header mismatches on both children in one slot
     - One flit is counted.
   * - A CONFIG write while the core runs
     - ``CONFIG`` changes at once and ``pending`` rises. ``RUNNING`` changes at the next core
       reset.
   * - A refused CONFIG write while ``config_refused`` is already 1
     - The bit stays 1. The write has no other effect.
   * - A STATUS write with bit 11 at 1 while ``config_refused`` is 0
     - The bit stays 0. The write's other bits clear the core's sticky bits as usual.
   * - A CONFIG write in the APB cycle in which the configuration offer is captured
     - The offer takes the value from before the write. The core loads that value, and
       ``pending`` then shows the difference.
   * - A core reset during the configuration handshake
     - The handshake is abandoned and starts again, from a low acknowledge, once the reset ends.
   * - An APB reset during the configuration handshake
     - The core waits for an acknowledge, which follows once the APB reset ends, with the default
       configuration.
   * - A STATUS clear whose six APB cycles meet a core reset
     - The clear acts at most once, within its six APB cycles, and never on events after them.
   * - An APB reset within six APB cycles after a STATUS clear
     - The clear may be lost.
   * - A core reset that ends while the APB side is still in reset
     - The core raises no request and loads nothing until it has seen the APB reset end, so every
       core port stays closed until then, whatever the APB registers held at power-up.
   * - ``loc_in`` and the child links in one cycle
     - The order is free. Local slot s always pairs with slot s of each child's stream.
   * - A downstream ready falls while its skid buffer is full
     - The flit stays in the output register. The source's registered ready has already fallen,
       so no flit is lost.

Resets
------

A core reset alone (``rst_n`` low, ``apb_presetn`` high) flushes every core-side store and register,
drops ``loc_in_ready``, ``par_dn_ready``, every valid output but ``fh_out_valid`` and both link
levels, and clears the core's sticky bits and counters, but not ``config_refused``, which is
on the APB side. When it ends, the core reloads its
configuration from ``CONFIG``, and only then accepts transfers. The fronthaul crossing runs on
through it.

An APB reset alone (``apb_presetn`` low, ``rst_n`` high) returns ``CONFIG`` to its default,
clears ``config_refused`` and holds ``apb_pready`` low. The core keeps running on its copy, and after the reset ``STATUS`` shows
``pending`` whenever ``CONFIG`` differs from ``RUNNING``. After an APB reset, an access whose
setup phase begins before the fourth rising edge of ``apb_pclk`` after ``apb_presetn`` rises reads
RUNNING, ``loaded`` and the link-up bits as 0, and one that begins before the sixth reads the
core's sticky bits and counters as 0.

Each reset pin asserts its domain's reset at once and releases it at the second rising clock
edge after the pin rises, through two synchronizer flops. ``apb_pready`` is a register, so after
``apb_presetn`` rises it is low at the first three rising edges of ``apb_pclk`` and high from the
fourth. A child flit at the pins at the first or second rising edge of ``clk`` after ``rst_n``
rises is ignored, and from the third on it is dropped and counted while the link is down. ``test_mode`` skips the synchronizers,
so that the domain's reset follows the pin.

No port accepts a transfer while the logic behind it is in reset. ``loc_in_ready``,
``par_dn_ready``, ``cha_up_credit``, ``chb_up_credit`` and ``apb_pready`` are each a register
gated by the second flop of its domain's reset synchronizer, which the pin sets at once, with
``test_mode`` high too. Each is therefore low from the moment its reset pin falls, at every rising
edge until the domain has left reset, and for the core ports until the configuration is loaded.
With ``test_mode`` high they stay low until the synchronizer releases. The path from that flop
to the pin is timed to the port's output budget.
