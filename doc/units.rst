.. ============================================================================
.. units.rst : unit boundaries and internal handshakes
.. ============================================================================

=====================================
srio_bridge Units
=====================================

1. Structure
============

The units below are instantiated once each in ``srio_bridge``. All run on
``clk_link`` except the mesh side of ``mesh_port`` (``clk_mesh``) and the APB
side of ``csr_apb`` (``clk_apb``). Every store and table is behind a wrapper
at the top level, so a unit sees only address, enable and data.

.. table:: Units

   ================= ==========================================================
   Unit              Function
   ================= ==========================================================
   ``reset_control`` Reset synchronizers, link-active and the staged link reset
   ``mesh_port``     Eight flit FIFOs, credits, output VC arbiter, VC closing
   ``out_convert``   Mesh packets into RapidIO packets in the outbound store
   ``tag_pool``      Free-tag FIFO, tag states, sweeps and timeouts
   ``link_tx``       Start decision, window, retry store, transmit framing
   ``link_rx``       Receive register, parsing, checks, inbound store writes
   ``in_convert``    Inbound store packets into mesh packets, tag checks
   ``csr_apb``       APB completer, handshake into ``clk_link``, registers
   ================= ==========================================================

2. Memories
===========

``sram_512x64`` joins two ``sky130_sram_2kbyte_1rw1r_32x512_8`` into 512 words
of 64 bits, and ``sram_256x32`` wraps one ``sky130_sram_1kbyte_1rw1r_32x256_8``.
Port 0 reads or writes, port 1 only reads. An access is registered at the
rising edge of ``clk`` when its enable is high. Read data appears on
``p0_rdata`` or ``p1_rdata`` late in the following cycle (after the falling
edge and the macro's access time) and is valid only until just after the next
rising edge. A unit must capture it directly in a register at that next edge,
with no logic in front. A read and a write of the same word in one cycle
never occur.

Each store of 512 words has four regions of 128 words, one per priority:
words 128 *p* to 128 *p* + 127 for priority *p*. Each region is a circular
buffer of packets, each starting on a word boundary. Packets in the outbound
and inbound stores are held exactly as on the link: word *k* holds bytes 8 *k*
to 8 *k* + 7, with both CRC-16 fields and the pad in place, and the ackID bits
zero, except bit 63 of a stored RESPONSE whose tag ``link_rx`` holds (section
3.5). ``cols`` in a descriptor is the packet length in 32-bit columns; the
packet occupies ceil(``cols`` / 2) words.

3. Handshakes
=============

3.1 Mesh port
-------------

``rx_valid[v]`` is high while input FIFO *v* holds a flit, with the flit and
its kind on ``rx_flit[v]`` and ``rx_kind[v]``. ``rx_pop[v]`` removes it in that
cycle. At most one bit of ``rx_pop`` is high, and only where ``rx_valid`` is
high.

``tx_push`` writes one flit into output FIFO ``tx_vc``. ``tx_space[v]`` is high
while FIFO *v* has at least one free entry, and ``tx_push`` is only raised
where it is. ``tx_open_ok[v]`` is low while ``mesh_port`` still has to close VC
*v* after a link reset. ``in_convert`` must not write a head flit into such a
VC. ``mesh_port`` keeps one packet-open flag and one running CRC-32 per output
VC in flops that the link reset does not clear, and writes the closing tail
flit (CRC field = the inverted running CRC) itself, ahead of any new push.

3.2 Outbound store to ``link_tx``
---------------------------------

``out_convert`` owns the write pointer and space of each outbound region.
``commit`` is a one-cycle pulse when the last word of a packet is in the
store, with its priority, start word, column count, whether it is an NREAD
and its tag. ``link_tx`` keeps a first-come queue of 16 descriptors per
priority. ``out_convert`` never has more than 16 packets committed and not
freed in one region. ``free`` is a one-cycle pulse from ``link_tx`` when a
packet's last word is in the retry store. It gives the priority and the
packet's word count, and ``out_convert`` moves that region's read pointer on
by that count. Packets of one region are freed in commit order.

3.3 Inbound store to ``in_convert``
-----------------------------------

``link_rx`` owns the inbound regions' write pointers and space, and
``in_convert`` keeps a queue of 16 descriptors per priority. ``commit``,
``free`` and the limit of 16 per region work as in section 3.2, with
``in_convert`` freeing a packet once it has read its last word.

3.4 Acknowledgements
--------------------

``link_rx`` queues the stype0 symbols that it must send: packet-accepted,
packet-retry, packet-not-accepted and link-response. ``ack_valid`` is high
while the queue is not empty, with the oldest entry on ``ack_stype0``,
``ack_param0`` and ``ack_param1``. ``ack_take`` removes it. ``link_tx`` sends
them in order, merged with its own stype1 where possible.

``rx_col_kind`` and ``rx_col_data`` are the receive register inside
``link_rx``: the PCS columns registered at the east edge, with kinds forced to
idle while ``pcs_rx_valid`` is low or the link domain is not active.
``link_tx`` decodes the stype0 of each control column from it, column 0
first, and applies both in one cycle.

3.5 Tags
--------

``alloc_valid`` is high while the free FIFO is not empty, with its head on
``alloc_tag``. ``alloc_take`` removes it and makes the tag outstanding.
``out_convert`` takes a tag at the head flit of a mesh read and writes the
pending-read table entry for it at the same time. ``cancel`` returns a tag to
the back of the FIFO as free, for a read dropped at its tail. ``acked`` gives
the tag of an NREAD that the partner has accepted.

``link_rx`` puts the targetTID of every first word on ``lookup_tag`` in its
word stage and has the tag's state on ``lookup_outstanding`` and
``lookup_free`` two cycles later, in its verdict stage. When it stores a
RESPONSE it raises ``answer`` with the tag, and sets bit 63 of the first word,
an ackID bit, in the store. An answered tag neither times out nor returns to
the pool until ``in_convert`` reads that RESPONSE and raises ``check`` or,
when the RESPONSE is not forwarded, ``withdraw``. A RESPONSE that ``link_rx``
drops for its tag goes to ``in_convert`` on ``drop``, which passes it on as
``check_drop`` in a cycle without a lookup. That frees a stale tag and counts
a free one. ``rx_stopped`` (``link_rx`` retry-stopped or error-stopped)
holds the aging and release of stale tags.

``check`` asks for the verdict on the targetTID of a RESPONSE read from the
inbound store. One cycle later ``verdict_valid`` is high with
``verdict_forward`` high when the tag was outstanding. The tag is then freed
by ``tag_pool`` itself, stale or outstanding. ``error_valid`` is high while a
tag waits for its error response, with the tag on ``error_tag``, and
``error_take`` removes it once ``in_convert`` has read its table entry.

The pending-read table entry is ``src_node`` (31:24), ``txn_id`` (23:16),
response length minus one in doublewords (15:10), request priority (9:8)
and the partner's device ID (7:0).

4. Resets and Link-Active
=========================

``reset_control`` gives each domain its own synchronized reset, bypassed by
``test_mode``.

.. table:: Internal resets

   ==================== =========================================================
   Signal               Asserted
   ==================== =========================================================
   ``link_rst_n``       ``rst_link_n`` low. Asynchronous when ``rst_mesh_n`` is low
                        too, otherwise at the ``clk_link`` edge after
                        ``link_active`` fell
   ``link_keep_rst_n``  ``rst_link_n`` and ``rst_mesh_n`` both low (asynchronous)
   ``link_mesh_rst_n``  ``rst_mesh_n`` low. Asynchronous when ``rst_link_n`` is low
                        too, otherwise at a ``clk_link`` edge after synchronization
   ``link_active``      Low from the first ``clk_link`` edge that sees ``rst_link_n``
                        low until the edge after ``link_rst_n`` is released
   ``link_active_next`` The value that ``link_active`` takes at the next edge
   ``mesh_rst_n``       ``rst_mesh_n`` low, synchronized into ``clk_mesh``
   ``apb_rst_n``        ``rst_apb_n`` low, synchronized into ``clk_apb``
   ==================== =========================================================

Every enable into a kept flop (``link_keep_rst_n``) is gated by
``link_active``. ``link_reset_event`` is a one-cycle pulse when
``link_active`` rises after a link reset that was not a power-up reset.
``tag_pool`` then marks every outstanding tag expired and every tag
acknowledged, and ``mesh_port`` starts closing open output VCs.
``in_convert`` keeps a record of each read response in kept flops from its
tag check until its tail is in ``mesh_port``, and sends each record that a
link reset leaves again as an error response. The records are written in
the cycle after ``link_active`` falls as well, while the link logic is still
out of reset, because their check ran two cycles before. They are the one
exception to the gating.
``link_mesh_rst_n`` resets the link side of the flit FIFOs (read pointers of
the input FIFOs, write pointers, packet-open flags and running CRCs of the
output FIFOs), and while it is low both converters abort their packets in
progress (``mesh_abort``). The tag pool and the expected inbound ackID use
``link_keep_rst_n``.
