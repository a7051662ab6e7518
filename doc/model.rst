.. ============================================================================
.. model.rst : reference model and mapping vectors
.. ============================================================================

=====================================
srio_bridge Reference Model
=====================================

1. Model
========

``model/srio_model.py`` is the executable form of the packet mapping in
``interface.rst``. It converts mesh packets into the RapidIO packets that the
bridge holds in its outbound store, and inbound RapidIO packets into mesh
packets, with every CRC computed bit by bit as the interface specifies. It
needs only the Python standard library, and its tests need pytest.

The parts of the model are listed below.

.. list-table:: Model parts
   :header-rows: 1
   :widths: 30 70

   * - Part
     - Function
   * - ``crc32_flits``
     - CRC-32 of mesh flits (interface section 3)
   * - ``crc16_bytes``, ``frame``
     - CRC-16, intermediate CRC after byte 79, and pad (section 4.1)
   * - ``crc5``, ``control_symbol``
     - Control symbols and their CRC-5 (section 6.1)
   * - ``read_size``, ``write_size``
     - Size codes, rounding of reads and the smallest write code (section 4.2)
   * - ``Bridge.outbound``
     - Mesh write, read and read response to NWRITE, NREAD and RESPONSE, with
       the outbound drop rules
   * - ``Bridge.inbound``
     - NWRITE, NREAD and RESPONSE to mesh packets, with the inbound drop rules
       and the tag verdict
   * - ``TagPool``
     - Free-tag FIFO and tag states (section 5)
   * - ``pack_read_entry``
     - Pending-read table entry (``units.rst`` section 3.5)
   * - ``LinkTransmitter``
     - Start order, ackIDs, window and retry-store regions of the transmitter
       (section 6.2), per packet

Packets are handled whole. A packet is returned as the bytes held in a store,
with the ackID bits zero, both CRC-16 fields and the pad in place, and
``RioPacket.words`` gives the 64-bit store words with byte 0 in bits 63:56.
A dropped packet returns a ``Drop`` with its reason and the counters that it
increments. Each ``Bridge`` starts as after power-up, with ``DEVICE_ID`` 0x01
and node 0x10, so reads take tags 0, 1, 2 and so on.

``LinkTransmitter`` works at packet level. ``start`` picks the next packet
by the order of section 6.2 and gives it the next ackID, ``finish`` marks its
retry-store copy complete, and ``accepted``, ``retry``, ``not_accepted`` and
``link_response`` apply the partner's symbols. A packet of priority *p* starts
only while fewer than 28 + *p* packets hold an ackID, and a new packet only
when its 128-word region has room.

2. Scope
========

The model contains no clocks. It leaves out credits, flit interleaving, store
addresses, column framing on the PCS port, the receiver of section 6.3, the
timers, the registers and the ECO flow control. A response timeout and a link
reset are applied by calling ``Bridge.timeout`` and ``Bridge.link_reset``.
Without timers no link-request is repeated, so ``link_response`` always acts
as the answer to the only link-request, and it takes only an ackID of a
packet sent since the last rewind or the next ackID.
A CRC-16 error raises ``PacketError``, because ``link_rx`` rejects such a
packet before it reaches the converter.

The inbound store and the output flit buffers are not modelled either.
``Bridge.inbound`` judges the tag of a RESPONSE in the same call that
converts it, which stands for the check when ``link_rx`` takes the packet in
(interface section 5.2), so the wait in the store is outside the model. A
mesh packet is returned whole, so a read response cut on the mesh by
``rst_link_n`` does not occur, and a link reset gives error responses only
for the tags still outstanding.

Where ``interface.rst`` leaves a case open, the model takes the reading below.
A testbench that depends on one of these cases must be checked against the
specification first.

.. list-table:: Readings of open cases
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Model
   * - packet-retry for ackID *a*
     - Retires the packets older than *a* only. Packet *a* is resent first,
       with ackID *a*
   * - Mesh request on VC 3, or reserved type, with a bad CRC-32
     - Dropped at the head and counted in ``CNT_MESH_DROP``, not in
       ``CNT_MESH_CRC``
   * - Mesh flit count that disagrees with ``length``, or response status 2
       or 3
     - Dropped and counted in ``CNT_MESH_DROP``
   * - Inbound ``tt`` other than 0
     - Dropped and counted in ``CNT_RX_DROP``
   * - RESPONSE for a stale tag
     - Counted in ``CNT_RX_DROP``
   * - RESPONSE for a free tag
     - Counted in ``CNT_RX_DROP`` and ``CNT_UNEXPECTED``
   * - RESPONSE other than ttype 8 with status 0 and data, or ttype 0 or 8
       with status 7
     - Dropped and counted in ``CNT_RX_DROP``
   * - RESPONSE with status 7 and a payload
     - Error response of a head and a tail, the payload dropped
   * - RESPONSE payload length
     - Forwarded as received, not compared with the pending-read entry
   * - Inbound NWRITE under a 16-byte code
     - One or two doublewords are accepted
   * - Replayed packet cut off by a retry
     - Returns to the replay queue of its priority

3. Mapping Vectors
==================

``model/gen_vectors.py`` writes ``tests/cases/mapping_out.hex`` and
``tests/cases/mapping_in.hex`` from a fixed seed, and ``--check`` compares
the files in place with a fresh run. Each file holds one 64-bit word per line
in hexadecimal for ``$readmemh``, with ``//`` comment lines that name each
record. A record starts with a header word, and a header word of zero ends
the file.

The header fields of each file are given below.

.. table:: Header words

   ======== ================================ ================================
   Bits     ``mapping_out.hex``              ``mapping_in.hex``
   ======== ================================ ================================
   63:48    0xA5A5                           0x5A5A
   47:40    VC                               Priority
   39:32    Flit count                       Column count
   31:24    Column count                     Flit count
   23:0     0                                0
   ======== ================================ ================================

In ``mapping_out.hex`` the header is followed by the mesh flits, head first
and tail last, and then by the expected packet in ceil(columns / 2) store
words. In ``mapping_in.hex`` the header is followed by the RapidIO packet in
the same word form and then by the expected flits on VC *p*. When the column
count is odd, the low half of the last packet word is 0. Flit kinds are not
stored, since the first flit is the head, the last is the tail, and every
other flit is a body flit.

The records of each file are listed below. Payloads, addresses and head
fields are pseudo-random. Every inbound packet has destID 0x01 and srcID
0x02. The reads of ``mapping_out.hex`` take tags 0 to 31 in file order, so
the file must be run from a power-up reset with no other reads before it.

.. list-table:: Vector records
   :header-rows: 1
   :widths: 22 63 15

   * - File
     - Records
     - Count
   * - ``mapping_out.hex``
     - Writes of 1, 2, 8, 9, 10, 16, 31 and 32 doublewords on VCs 0 to 2
     - 24
   * - ``mapping_out.hex``
     - Reads of *n* = 1 to 32 doublewords, on VC (*n* - 1) mod 3
     - 32
   * - ``mapping_out.hex``
     - Read responses of 1, 9, 10 and 32 doublewords and an error response,
       on VCs 1 to 3
     - 15
   * - ``mapping_in.hex``
     - NWRITEs of 1, 8, 9 and 32 doublewords on priorities 0 to 2
     - 12
   * - ``mapping_in.hex``
     - NWRITEs of 3 and 20 doublewords under the 64-byte and 256-byte codes
     - 2
   * - ``mapping_in.hex``
     - NREADs of every listed size on priorities 0 to 2
     - 30

4. Tests
========

``model/test_srio_model.py`` is run with ``python3 -m pytest model``. It
checks the CRC-32 check value 0x0376E6E7 and the CRC-16 check value 0x29B1 on
the ASCII string ``123456789``, the CRC-5 against polynomial division, and
the CRC functions of ``rtl/srio_pkg.sv`` against the model under Icarus
Verilog. The test of ``srio_pkg.sv`` fails when ``iverilog`` is not found.
Further tests cover worked packets, the length table for 1 to 32
doublewords, rounding of reads, the drop rules, the fields of error
responses, the tag order, the start order, the ackID reservation and the
retry-store regions. One test keeps a priority 1 response moving while every
priority 0 NWRITE is retried for 200 rounds, and two tests read both vector
files back through the model.
