.. ============================================================================
.. interface.rst : ports, packet formats, link protocol and registers
.. ============================================================================

=====================================
srio_bridge Ports and Registers
=====================================

1. Overview
===========

``srio_bridge`` joins one port of the chip's wormhole mesh to a two-lane
Serial RapidIO link. Mesh write, read and read-response packets leave as
NWRITE, NREAD and RESPONSE packets, and inbound RapidIO packets enter the mesh
as the same three mesh packet types. This document gives everything that is
seen at the ports and registers. Mesh VC *n* carries RapidIO priority *n* in
both directions.

All multi-bit fields are big-endian on the wire. Column 0 of a 64-bit word is
bits 63 to 32 and is sent first. Byte 0 of a packet is bits 63 to 56 of its
first word.

2. Ports
========

2.1 Clocks, resets and test
---------------------------

The three clocks are mutually asynchronous. Each reset is active low,
asserted asynchronously and released through the block's own synchronizer.

.. table:: Clock, reset and test ports

   ============== ===== ====================================================
   Port           Dir   Function
   ============== ===== ====================================================
   ``clk_link``   in    Link clock, 83.3 MHz (12.0 ns)
   ``clk_mesh``   in    Mesh clock, 80 MHz (12.5 ns)
   ``clk_apb``    in    APB clock, 25 MHz (40 ns)
   ``rst_link_n`` in    Link-domain reset
   ``rst_mesh_n`` in    Mesh-domain reset
   ``rst_apb_n``  in    APB-domain reset
   ``test_mode``  in    Bypasses the reset synchronizers, 0 in functional use
   ``scan_en``    in    Scan shift enable, 0 in functional use
   ``scan_in``    in    8 scan chain inputs
   ``scan_out``   out   8 scan chain outputs
   ============== ===== ====================================================

2.2 Mesh port (``clk_mesh``)
----------------------------

The mesh port carries one 64-bit flit per ``clk_mesh`` cycle in each
direction. Flow control uses credits, one per flit buffer entry of a VC.

.. table:: Mesh ports

   =================== ===== ================================================
   Port                Dir   Function
   =================== ===== ================================================
   ``mesh_in_valid``   in    A flit is presented this cycle and is taken
   ``mesh_in_vc``      in    VC of the flit (0 to 3)
   ``mesh_in_kind``    in    0 body, 1 head, 2 tail, 3 reserved
   ``mesh_in_flit``    in    Flit data
   ``mesh_in_credit``  out   One bit per VC, a one-cycle pulse for each entry
                             freed in that VC's input buffer
   ``mesh_out_valid``  out   A flit is presented this cycle
   ``mesh_out_vc``     out   VC of the flit
   ``mesh_out_kind``   out   0 body, 1 head, 2 tail
   ``mesh_out_flit``   out   Flit data
   ``mesh_out_credit`` in    One bit per VC, a one-cycle pulse for each entry
                             freed in the router's input buffer of that VC
   =================== ===== ================================================

The router may send a flit on VC *v* only while it holds a credit for *v*.
After ``rst_mesh_n`` it holds ``FLIT_DEPTH`` credits for each VC (3 in this
revision), and each ``mesh_in_credit`` pulse returns one. A flit on a VC
without credit is a protocol violation and its effect is undefined.

The bridge starts with 4 credits for each VC of the router's input buffer and
sends on VC *v* only while it holds one. ``rst_mesh_n`` must be asserted
together with the reset of the router port, so both sides restart with full
credits. Flits leave round-robin over the VCs that have a flit and a credit.
The VC that was served last has the lowest precedence in the next cycle.
Flits of one packet stay in order on their VC, and flits of packets on
different VCs may interleave.

2.3 PCS port (``clk_link``)
---------------------------

The PCS port carries two 32-bit columns per ``clk_link`` cycle in each
direction. Each column has a two-bit kind.

.. table:: PCS ports

   ================= ===== ==================================================
   Port              Dir   Function
   ================= ===== ==================================================
   ``pcs_link_up``   in    Lanes are aligned and the link may carry symbols
   ``pcs_rx_valid``  in    Receive columns are valid. When low, both columns
                           are taken as idle
   ``pcs_rx_kind``   in    Kinds of column 0 (bits 3:2) and column 1 (1:0)
   ``pcs_rx_data``   in    Column 0 (bits 63:32) and column 1 (31:0)
   ``pcs_tx_valid``  out   Transmit columns are presented
   ``pcs_tx_kind``   out   Kinds of the transmit columns
   ``pcs_tx_data``   out   Transmit columns
   ``pcs_tx_ready``  in    The PCS takes the presented columns this cycle
   ================= ===== ==================================================

A transmit word is transferred in a cycle where ``pcs_tx_valid`` and
``pcs_tx_ready`` are both high. A presented word is held unchanged until
``pcs_tx_ready`` is high, and ``pcs_tx_valid`` may rise while
``pcs_tx_ready`` is low. Only the loss of the link and ``rst_link_n``
withdraw a word that was not taken (sections 6.2 and 8). While
``pcs_tx_valid`` is low the PCS sends idle. The receive side has no
back-pressure.

The column kinds are listed below.

.. table:: Column kinds

   ===== ========= ========================================================
   Code  Name      Column contents
   ===== ========= ========================================================
   0     ``IDLE``  Idle, contents ignored
   1     ``DATA``  Four packet bytes
   2     ``SC``    Control symbol in bits 23:0, delimited by SC
   3     ``PD``    Control symbol in bits 23:0, delimited by PD
   ===== ========= ========================================================

The transmitter uses ``PD`` for a symbol whose stype1 is start-of-packet,
end-of-packet, stomp or restart-from-retry, and ``SC`` otherwise. The
receiver treats ``SC`` and ``PD`` alike. Bits 31:24 of a control column are
sent as 0 and ignored on receive.

2.4 APB port (``clk_apb``)
--------------------------

The APB port is an APB4 completer with a 12-bit byte address, 32-bit data and
byte strobes. Every access takes at least three ``clk_apb`` cycles, because
it crosses into ``clk_link`` (section 6.1).

.. table:: APB ports

   ================ ===== ===================================================
   Port             Dir   Function
   ================ ===== ===================================================
   ``apb_psel``     in    Completer select
   ``apb_penable``  in    Access phase
   ``apb_pwrite``   in    Write access
   ``apb_paddr``    in    Byte address; bits 1:0 are ignored
   ``apb_pwdata``   in    Write data
   ``apb_pstrb``    in    Byte strobes of a write
   ``apb_prdata``   out   Read data, valid with ``apb_pready``
   ``apb_pready``   out   Ends the access phase
   ``apb_pslverr``  out   The access failed and had no effect
   ``irq``          out   Interrupt, level, high while an enabled event is set
   ================ ===== ===================================================

3. Mesh Packets
===============

A mesh packet is a head flit, an address flit for requests, data flits, and a
tail flit that holds the CRC-32 of every flit before it. The three types and
their lengths are listed below, with *n* the payload in doublewords (1 to 32).

.. table:: Mesh packet types

   ================ ====== ================================== ==============
   Type             Code   Flits                              Flit count
   ================ ====== ================================== ==============
   Write request    0      head, address, *n* data, tail      *n* + 3
   Read request     1      head, address, tail                3
   Read response    2      head, *n* data, tail               *n* + 2
   Error response   2      head (status 1), tail              2
   ================ ====== ================================== ==============

The head flit fields are given below. Reserved bits are sent as 0 and ignored
on receive.

.. table:: Head flit

   ======== ============= =====================================================
   Bits     Field         Meaning
   ======== ============= =====================================================
   63:62    ``type``      0 write, 1 read, 2 read response
   61:60    ``status``    Response: 0 done, 1 error. Requests: 0
   59:54    ``length``    Payload in doublewords, minus one. An error response
                          made by the bridge carries the length of the read's
                          response
   53:48    reserved
   47:40    ``dest_node`` Mesh node that receives the packet
   39:32    ``src_node``  Mesh node that sent the packet
   31:24    ``rio_id``    RapidIO device ID of the far end of the link
   23:16    ``txn_id``    Transaction ID of the request
   15:0     reserved
   ======== ============= =====================================================

The address flit holds the byte address in bits 31:0. Bits 2:0 of an address
are 0, and bits 63:32 are reserved. The tail flit holds the CRC-32 in bits
31:0. The CRC-32 uses the polynomial 0x04C11DB7, starts from 0xFFFFFFFF,
takes each flit from bit 63 down to bit 0, is not reflected and has no final
inversion.

4. RapidIO Packets
==================

4.1 Formats
-----------

The bridge sends and accepts the three packet types below, with 8-bit device
IDs (``tt`` = 0). The first two bytes are the same for all: ackID in bits 7:3
of byte 0, bits 2:0 of byte 0 zero, ``prio`` in bits 7:6 of byte 1, ``tt`` in
bits 5:4 and ``ftype`` in bits 3:0. Bytes 2 and 3 are destID and srcID.

.. table:: Transport and logical fields after byte 3

   ========== ======= ============================================================
   Packet     ftype   Bytes 4 and up
   ========== ======= ============================================================
   NREAD      2       ttype 4 and rdsize, srcTID, address[31:3] with wdptr and
                      xamsbs (4 bytes), CRC-16
   NWRITE     5       ttype 4 and wrsize, srcTID, address[31:3] with wdptr and
                      xamsbs (4 bytes), payload, CRC-16
   RESPONSE   13      ttype 8 (with data) or 0 (without) and status, targetTID,
                      payload, CRC-16
   ========== ======= ============================================================

The CRC-16 uses the polynomial 0x1021, starts from 0xFFFF and takes the bits
in transmission order, with the first six bits of the packet taken as 0. A
packet longer than 80 bytes before its CRC gets an intermediate CRC-16 after
byte 79, and the running CRC continues over it. A packet whose length is not a
multiple of four bytes after its final CRC is padded with two zero bytes.

.. table:: Packet lengths, with *n* doublewords of payload

   ==================== ==================== ==================================
   Packet               Length in bytes      Columns
   ==================== ==================== ==================================
   NREAD                12                   3
   NWRITE, *n* <= 8     12 + 8 *n*           3 + 2 *n*
   NWRITE, *n* >= 9     16 + 8 *n*           4 + 2 *n*
   RESPONSE, no data    8                    2
   RESPONSE, *n* <= 9   8 + 8 *n*            2 + 2 *n*
   RESPONSE, *n* >= 10  12 + 8 *n*           3 + 2 *n*
   ==================== ==================== ==================================

A 256-byte NWRITE is 272 bytes, or 68 columns.

4.2 Transaction sizes
---------------------

Every transfer is a whole number of doublewords. The size codes used are
listed below. A mesh read of an unlisted length is sent as the next larger
listed size, and its read response carries that larger length.

.. table:: rdsize and wrsize with wdptr

   ============ ======== ======= =================================
   Bytes        Code     wdptr   Use
   ============ ======== ======= =================================
   8            0b1011   0       read and write
   16           0b1011   1       read and write
   32           0b1100   0       read and write (write: up to 32)
   64           0b1100   1       read and write (write: up to 64)
   96           0b1101   0       read only
   128          0b1101   1       read and write (write: up to 128)
   160          0b1110   0       read only
   192          0b1110   1       read only
   224          0b1111   0       read only
   256          0b1111   1       read and write (write: up to 256)
   ============ ======== ======= =================================

An NWRITE is sent with the smallest write code that holds its payload. An
inbound NWRITE may carry any whole number of doublewords up to its code's
limit. An inbound request with any other code is dropped and counted.

4.3 Mapping
-----------

The fields of each conversion are listed below. ``DEVICE_ID`` and
``NODE_ID`` are registers (section 7).

.. table:: Mesh to RapidIO

   ======================== ===================================================
   Mesh packet              RapidIO packet
   ======================== ===================================================
   Write on VC *p*          NWRITE, prio *p*, destID ``rio_id``, srcID
                            ``DEVICE_ID``, srcTID 0, payload as received
   Read on VC *p*           NREAD, prio *p*, destID ``rio_id``, srcID
                            ``DEVICE_ID``, srcTID a tag from the tag pool
   Read response on VC *p*  RESPONSE, prio *p*, destID ``rio_id``, srcID
                            ``DEVICE_ID``, targetTID ``txn_id``; status 0 gives
                            ttype 8 with the payload, status 1 gives ttype 0
                            and status ERROR (7) without payload
   ======================== ===================================================

A mesh request on VC 3, a packet of reserved type or kind, and a packet
whose CRC-32 fails are dropped and counted. Its flits are consumed and its
credits returned.

.. table:: RapidIO to mesh

   ====================== =====================================================
   RapidIO packet         Mesh packet
   ====================== =====================================================
   NWRITE, prio *p*       Write on VC *p*, ``dest_node`` = address bits 31:28,
                          ``src_node`` ``NODE_ID``, ``rio_id`` srcID,
                          ``txn_id`` srcTID
   NREAD, prio *p*        Read on VC *p*, fields as for NWRITE, ``length`` from
                          rdsize
   RESPONSE, prio *p*     Read response on VC *p* to the requester saved for
                          targetTID, with its ``txn_id``, ``src_node``
                          ``NODE_ID``, ``rio_id`` srcID; status ERROR gives an
                          error response
   Response timeout       Error response to the requester (section 5.2),
                          fields as for a RESPONSE but ``rio_id`` the NREAD's
                          destID, saved with the tag
   ====================== =====================================================

An inbound packet is dropped and counted in ``CNT_RX_DROP`` when its
destID differs from ``DEVICE_ID``, when ``tt`` is not 0, when it is a request
of priority 3, when its ftype, ttype or size is not listed above, when it is
a RESPONSE of ttype 0 with status DONE, or when it is a RESPONSE whose tag is
not outstanding (section 5.2). A RESPONSE with status ERROR gives an error
response whatever its ttype. The payload of a RESPONSE is forwarded as
received, without a check against the requested length. A mesh packet whose
flit count differs from its ``length``, or whose ``status`` is 2 or 3, is
dropped and counted in ``CNT_MESH_DROP``, and so is an error response that
carries data flits. A packet that is dropped for its head is counted there
even if its CRC-32 is also bad. A head flit in the middle of a packet drops
that packet, which is counted in ``CNT_MESH_DROP``, and starts a new one.
Packets lost to ``rst_mesh_n`` or
``rst_link_n`` are not counted.

5. Tags
=======

5.1 Pool
--------

Each NREAD takes a tag, 0 to 255, as its srcTID. Free tags wait in a FIFO, and
a freed tag joins its back, so a tag is reused as late as possible. After
power-up the FIFO holds the tags in order 0 to 255. Every tag is in one of
three states: free, outstanding and stale. The pending-read table keeps the
requester's node, transaction ID, length and priority for each outstanding
tag.

5.2 Responses and timeouts
--------------------------

A RESPONSE is forwarded only while its tag is outstanding, and the tag is
then freed. A RESPONSE for a stale tag is dropped and frees the tag. A
RESPONSE for a free tag is dropped and counted as unexpected.

The tag is looked up when the receiver takes the RESPONSE in (section 6.3),
not when the packet leaves the inbound store. A RESPONSE taken in while its
tag is outstanding is forwarded, and until then the tag neither times out
nor returns to the pool, however long the RESPONSE waits in the store. A
RESPONSE taken in for a stale tag keeps the tag from its release in the same
way until it is dropped. A RESPONSE for a free tag, and one for a stale tag
whose inbound region is full, is accepted without waiting for room and
dropped at once. One whose first word follows the end of another such
RESPONSE within three cycles is stored instead, or refused with packet-retry
when its region is full, and judged when it leaves the store.

Tags age in sweeps. One sweep is 256 x (``RESPONSE_TIMEOUT`` + 1) ``clk_link``
cycles, and a tag that is still outstanding in its fourth sweep times out.
A sweep is longer while the queue of eight error responses is full, since
it waits for room, and by one cycle each time a RESPONSE is looked up in the
same cycle as a tag is cancelled.
The requester then receives an error response on VC *p* + 1, for a read of
priority *p*, and the tag turns stale. A stale tag returns to the pool after
four more sweeps, counted only once the partner has acknowledged the NREAD,
or the NREAD has been deleted by a link reset. A sweep in which the receiver
is retry-stopped or error-stopped, and the sweep after it, are not counted,
because a RESPONSE can then still wait at the partner behind the packets
refused. A tag is therefore never reissued while its request can still be
sent, and a RESPONSE reaches a later read of its tag only if it is taken in
after the tag has returned to the pool.

5.3 Ordering
------------

A tag freed and allocated in the same cycle is allocated from the FIFO head
as it was before the free. The freed tag joins the back. A response and a
timeout of one tag in the same cycle resolve as the response. A response for
a stale tag whose error response has not yet been sent is dropped, and the
tag stays stale until its release, so the error response always finds the
tag's own table entry. A RESPONSE for a stale tag that the receiver drops in
the cycle in which a dropped mesh read returns its tag leaves the tag stale
until its release.

6. Link Protocol
================

6.1 Control symbols
-------------------

A control symbol has 24 bits: stype0 (23:21), parameter0 (20:16),
parameter1 (15:11), stype1 (10:8), cmd (7:5) and CRC-5 (4:0). The CRC-5
uses the polynomial x^5 + x^4 + x^2 + 1, starts from 0b11111 and covers bits
23:5, most significant first. A symbol with a bad CRC-5 is discarded.

.. table:: stype0 codes

   ======= ======================= ======================== ==================
   Code    Name                    parameter0               parameter1
   ======= ======================= ======================== ==================
   0b000   packet-accepted         ackID                    buf_status
   0b001   packet-retry            ackID                    buf_status
   0b010   packet-not-accepted     ackID, or 0              cause
   0b100   status                  next expected ackID      buf_status
   0b110   link-response           next expected ackID      port_status
   ======= ======================= ======================== ==================

.. table:: stype1 codes

   ======= ==========================================
   Code    Name
   ======= ==========================================
   0b000   start-of-packet
   0b001   stomp
   0b010   end-of-packet
   0b011   restart-from-retry
   0b100   link-request (cmd 0b100: input-status)
   0b111   no stype1 function
   ======= ==========================================

The bridge always sends buf_status 0b11111 (receiver-controlled flow
control). The base revision ignores the partner's buf_status, and the ECO
revision counts the partner's buffers from it (section 9).

6.2 Transmitter
---------------

Each packet starts with a start-of-packet symbol and ends with end-of-packet,
or with the start-of-packet of the next packet. Its columns follow the start
symbol without a gap, except that the whole word is held while
``pcs_tx_ready`` is low. The first packet column may be either column of a
word. Acknowledgement and link-response symbols share a symbol with any
stype1 when they can; otherwise they are sent between packets.

Packets are numbered with a 5-bit ackID, one higher for each packet started.
Up to 31 packets may be outstanding. The bridge keeps a copy of each packet
it sends in the retry store, which has one region of 128 words for each
priority, until the partner accepts it. A new packet of priority *p* starts
only while fewer than 28 + *p* packets are held in the retry store before it
starts, and only when its region has room for it. Each
priority above 0 therefore keeps an ackID that lower priorities cannot take.
Neither limit applies to a packet waiting to be sent again.

The packet to send next is the first that may start, in this order: the
oldest packet of priority 3 waiting to be sent again, then a new packet of
priority 3, then the same for priorities 2, 1 and 0. Packets of one priority
are sent in the order in which their mesh packets completed, and a higher
priority may pass a lower one.

A packet-accepted whose ackID is in the window retires that packet and every
older one. A packet-retry whose ackID is in the window retires every older
packet. The bridge then sends restart-from-retry, and every packet not yet
retired is sent again from the retry store in the order above, with new
ackIDs from the retried ackID on (after some link-responses the order is
that of the ackIDs, as described below). The packet being sent when the packet-retry
arrives is cut off by the restart-from-retry symbol. A replay cut off in this
way keeps its retry-store copy and is sent again as a replay. A new packet
cut off before its copy is whole is withdrawn with its ackID and sent again
later as a new packet from the outbound store. A replay never starts before
the retry-store copy of the last whole packet sent is complete, and while it
waits for that copy no packet of its priority or lower starts. From the
packet-retry symbol at the receive register to the first column of the
resent packet at ``pcs_tx_data`` takes at most 7 cycles.

On packet-not-accepted, an acknowledgement outside the window, or the
expiry of the acknowledgement timer, the bridge stops starting
packets and sends link-request/input-status. A link-request without a
link-response before the timer expires is sent again. A link-response that
arrives after the timer expires but before the repeat is sent, also in the
cycle in which the repeat would be sent, is taken, and the repeat is then
not sent.

The link-response gives the partner's next expected ackID. A packet waiting
to be sent again is still outstanding, because the partner may have received
it, so the reported ackID may name any packet held in the retry store or the
one after the newest. Any other ackID is refused with a new link-request,
except that with nothing held every ackID is taken.
Every outstanding packet older than the reported ackID is retired. What
happens to the rest depends on how many link-requests are unanswered, counted
as link-requests sent less link-responses received since ``rst_link_n``:

- With one unanswered, the link-response answers it, and the rest are sent
  again as after a packet-retry.
- With more, the link-response may answer an earlier link-request and report
  an ackID that the partner has since passed. The rest then keep their
  ackIDs and are sent again in ackID order, so that the partner's later
  symbols for those ackIDs still name the same packets. Until every one of
  them is retired, a packet-retry also sends them again in ackID order from
  the retried ackID, and no new packet starts while one of them waits.

The acknowledgement timer restarts in every cycle in which no packet sent
awaits its acknowledgement or a link-request waits to go out, at each
acknowledgement that retires a packet, and at each packet-retry or
link-response that the bridge acts on. It also starts when the link logic
leaves reset. It expires ``ACK_TIMEOUT`` x 16 + 15 cycles after its last
restart.

After ``rst_link_n`` is released, the bridge waits until the timer expires,
ignoring acknowledgements and link-responses, so that a response to a
link-request sent before the reset cannot arrive unrequested. It then sends
link-request/input-status and starts packets only after the link-response,
from the ackID that it reports. Each time ``pcs_link_up`` rises it sends
link-request/input-status at once in the same way. From the second ``clk_link``
edge after ``pcs_link_up`` falls until it rises again, ``pcs_tx_valid`` is
low and nothing is sent. A packet cut off by the loss of the link is sent
again after the link-response.

6.3 Receiver
------------

Packet columns are collected between a start-of-packet and the symbol that
ends the packet. End-of-packet and the next start-of-packet end it whole.
Stomp, restart-from-retry and link-request cut it off, and it is discarded
without an acknowledgement. Symbols with stype1 0b111 and idle columns inside
a packet are not part of it.

A packet whose ackID is the next expected one and whose CRC-16 is good is
written into the inbound store region of its priority, acknowledged with
packet-accepted, and the expected ackID advances.

When the packet's region has no room for a packet of 35 words or already holds
16 packets, the packet is answered with packet-retry and the receiver discards
everything until restart-from-retry. A RESPONSE that is dropped for its tag
(section 5.2) needs no room. A packet with a bad CRC-16, a wrong ackID, or
more than 35 words is answered with packet-not-accepted and the receiver
discards everything until link-request/input-status. Packet columns or an
end-of-packet outside a packet are answered in the same way. A
link-request/input-status is answered with link-response, which carries the
next expected ackID as it stood when the link-request was received, in every
state, and it ends both the error-stopped and the retry-stopped state.

A link-request with any cmd other than input-status ends an open packet
and is otherwise ignored. Acknowledgements wait in a queue of eight. When
the queue is full, a new one replaces the newest queued one, and of two due
in one cycle only the later is queued. Because an acknowledgement settles
every older packet, the partner loses nothing by this.

The expected ackID is kept through ``rst_link_n`` alone, so the partner can
resume without a reset of its own.

7. Registers
============

7.1 Map
-------

The registers are 32 bits wide at word addresses. Unlisted addresses read 0
and ignore writes. Counters are 16 bits, stop at 0xFFFF, and are cleared by
any write.

.. table:: Register map

   ======== ====================== ====== =========== ==========================================
   Address  Name                   Access Reset       Contents
   ======== ====================== ====== =========== ==========================================
   0x000    ``ID``                 RO     0x52100100  Block identifier and revision
   0x004    ``CTRL``               RW     0x00000001  Bit 0: link enable. Packets start only
                                                      while it is 1
   0x008    ``DEVICE_ID``          RW     0x00001001  Bits 7:0 RapidIO device ID, bits 15:8
                                                      the bridge's mesh node
   0x00C    ``RESPONSE_TIMEOUT``   RW     0x000003FF  Bits 15:0, sweep period (section 5.2)
   0x010    ``ACK_TIMEOUT``        RW     0x00000100  Bits 15:0, in units of 16 cycles
   0x014    ``STATUS``             RO     0x00000000  Link state (section 7.2)
   0x018    ``IRQ_STATUS``         RW1C   0x00000000  Event bits (section 7.3)
   0x01C    ``IRQ_ENABLE``         RW     0x00000000  One enable per event bit
   0x020    ``CNT_MESH_CRC``       RC     0x00000000  Mesh packets dropped for CRC-32
   0x024    ``CNT_MESH_DROP``      RC     0x00000000  Mesh packets dropped otherwise
   0x028    ``CNT_RX_ERROR``       RC     0x00000000  packet-not-accepted sent
   0x02C    ``CNT_RX_DROP``        RC     0x00000000  Inbound packets dropped
   0x030    ``CNT_TX_RETRY``       RC     0x00000000  packet-retry received while the link is
                                                      initialized and the output is not
                                                      error-stopped (``STATUS`` bits 7 and 5)
   0x034    ``CNT_TX_ERROR``       RC     0x00000000  Link-request recoveries started by
                                                      packet-not-accepted, an acknowledgement
                                                      outside the window or the expiry of
                                                      the acknowledgement timer
   0x038    ``CNT_TIMEOUT``        RC     0x00000000  Responses timed out
   0x03C    ``CNT_UNEXPECTED``     RC     0x00000000  Responses for a free tag
   0x040    ``CNT_TX_PACKETS``     RC     0x00000000  Cycles that retired a packet by
                                                      packet-accepted
   0x044    ``CNT_RX_PACKETS``     RC     0x00000000  Packets accepted from the partner
   ======== ====================== ====== =========== ==========================================

``STATUS`` reads the live state, so its value right after reset follows the
link. RO registers ignore writes. RC counters are cleared by any write.

The link-request that follows a link reset or a rise of ``pcs_link_up``, and
one sent again for want of a link-response, are not counted in
``CNT_TX_ERROR``. Values of ``ACK_TIMEOUT`` whose timer (section 6.2) is
shorter than a packet of 35 cycles, its acknowledgement and the round trip of
the link are not supported, because a long packet then always times out and
the link recovers without end. Values 0 and 1 are always too short.

Each outbound packet takes as its srcID the ``DEVICE_ID`` of the cycle in
which ``out_convert`` forms its first word from the head and second flits. A
later write does not change a packet already being converted or stored, nor
its replays.

7.2 STATUS
----------

.. table:: STATUS bits

   ====== =======================================================
   Bits   Meaning
   ====== =======================================================
   4:0    Next ackID to send
   5      Output error-stopped (link-request outstanding)
   6      Output retry-stopped
   7      Link initialized (link-response received)
   12:8   Next expected inbound ackID
   13     Input error-stopped
   14     Input retry-stopped
   15     ``pcs_link_up``
   ====== =======================================================

7.3 IRQ_STATUS
--------------

Each bit is set by its event and cleared by writing 1. ``irq`` is high while
any bit is set whose ``IRQ_ENABLE`` bit is 1.

.. table:: Event bits

   ===== ============================================
   Bit   Event
   ===== ============================================
   0     Mesh packet dropped for CRC-32
   1     Mesh packet dropped otherwise
   2     packet-not-accepted sent
   3     Inbound packet dropped
   4     packet-retry counted in ``CNT_TX_RETRY``
   5     Recovery counted in ``CNT_TX_ERROR``
   6     Response timed out
   7     Response for a free tag
   ===== ============================================

7.4 Access rules
----------------

A bit set by hardware in the same ``clk_link`` cycle as a write of 1 to it
stays set. A counter written in the same cycle as its event reads 1
afterwards. A write to ``RESPONSE_TIMEOUT`` or ``ACK_TIMEOUT`` takes effect at
the next sweep or timer start.

An APB access is carried into ``clk_link`` by a four-phase handshake. The APB
side raises a request, holding address and data, the link side performs the
access and raises its acknowledge, and both return to 0 before the next
access. An access that starts while the link domain is in reset, or that a
link reset overtakes, is dropped and ends with ``apb_pslverr`` high and
``apb_prdata`` 0.

8. Resets
=========

Each reset acts on its own domain. The effects of each one alone are listed
below.

.. table:: Reset of one domain

   ============== ==================================================================
   Reset          Effect
   ============== ==================================================================
   ``rst_mesh_n`` Empties all eight flit buffers and resets the mesh side. The link
                  side drops every partly received mesh packet, returning its tag and
                  store space, and ends each mesh packet being sent with the flits
                  already written. Tags keep their states.
   ``rst_link_n`` Resets the link layer, the stores, both converters and the
                  registers. The flit buffers, the expected inbound ackID and the
                  tag pool are kept. Each output VC left inside a packet is closed
                  with a tail flit whose CRC-32 is wrong before the next head flit.
                  Mesh flits of a packet cut by the reset are dropped up to the next
                  head flit. Every outstanding tag gets its error response and turns
                  stale, unless its response arrives first. It times out at the
                  sweep's next visit of its tag after the reset ends, so within one
                  sweep, which is 262,144 cycles at the reset value of
                  ``RESPONSE_TIMEOUT`` unless software writes a smaller one. The
                  error response then follows on its VC.
   ``rst_apb_n``  Resets the APB completer and ``irq``. Registers are kept.
   ============== ==================================================================

A read response that the bridge has taken from the inbound store when
``rst_link_n`` falls, but that is not yet whole in the output flit buffer, is
replaced by an error response on its VC, after the tail flit that closes the
VC. An error response cut off in this way is sent again.

Each reset must stay low for at least four cycles of every clock that sees
it (``rst_mesh_n`` is seen by ``clk_mesh`` and ``clk_link``, ``rst_link_n`` by
``clk_link`` and ``clk_apb``). After ``rst_mesh_n`` rises, the router must not
send a flit before the third rising edge of ``clk_mesh``, because the mesh
side leaves reset through its synchronizer. A flit sent earlier is lost with
its credit. After a link reset, alone or with ``rst_mesh_n``, the PCS receive
columns are taken from the seventh rising edge of ``clk_link`` after the later
release, and earlier columns may be ignored.

When ``rst_mesh_n`` and ``rst_link_n`` are asserted together, as at power-up,
every state of both domains is reset, the tag pool included. No port accepts
a transfer while the logic behind it is in reset. ``mesh_in_credit`` stays
low, the PCS receive columns are ignored, ``pcs_tx_valid`` is low, and an APB
access ends with ``apb_pslverr``. ``rst_link_n`` alone takes effect in two
steps, so the kept state is never caught mid-update. Behind its two-flop
synchronizer, the kept state stops changing at the third ``clk_link`` edge
after ``rst_link_n`` falls, and the rest is reset at the fourth, from which
``pcs_tx_valid`` is low.

9. ECO Revision: Transmitter-Controlled Flow Control
====================================================

9.1 Count
---------

The ECO revision tracks the partner's free buffers in ``link_tx``. Every
other function at the ports and registers is that of the base revision, and
while the partner sends the receiver-controlled code (0b11111) in every
buf_status, the ports behave as in the base revision, cycle for cycle. The
count and its mode are not visible in the registers.

The count is taken from the buf_status of every packet-accepted, packet-retry
and status symbol whose CRC-5 is good, in every link state and whatever the
symbol's ackID. The code 0b11111 selects receiver-controlled mode. Any other
value selects counting mode and becomes the count, so 0b11110 counts as 30
buffers. packet-not-accepted and link-response carry no buf_status and change
neither. The count falls by one at every packet start, new or replayed, and
stops at zero.

9.2 Start rule
--------------

In counting mode the rule below is added to those of section 6.2, for new
packets and replays alike.

.. table:: Count needed to start

   ============ ==================================
   Priority     Packet starts while the count is
   ============ ==================================
   0, 1, 2      3 or more
   3            1 or more
   ============ ==================================

A packet held back by the count holds back every lower priority too,
because a lower priority never needs a smaller count, so the order of
section 6.2 is kept. The start decision uses the count as it stood before the
symbols of its own cycle. With ``pcs_tx_ready`` high, a buf_status sampled
from ``pcs_rx_data`` at edge *n* governs every start-of-packet driven on
``pcs_tx_data`` from edge *n* + 4 on, and the starts driven before then use
the earlier count.

The count is the partner's figure at the time it sent the symbol, so a packet
already started whose start-of-packet had not yet reached the partner is not
in it. A packet can therefore reach a partner that has no free buffer. The
partner must then answer packet-retry, as it does under receiver-controlled
flow control, and that symbol's buf_status corrects the count. The two
buffers that priorities 0 to 2 leave free cover one such packet and still
keep one buffer for priority 3.

9.3 Partner
-----------

The bridge relies on the partner for the three rules below.

- It must send a status symbol when its free buffers rise, and at least
  periodically, because only a received symbol lifts a count. A count of zero
  with no packet outstanding has no timeout.
- It must answer packet-retry for a packet for which it has no buffer.
- Packets that the bridge started before it received the first count were
  started under receiver-controlled rules. The partner must treat them as a
  receiver-controlled receiver does and keep its own reserve for priority 3
  against them, for example by retrying a packet of priority 0 to 2 that
  would take one of its last two buffers.

9.4 Events in one cycle
-----------------------

The outcome of each case in which the count meets another event is given
below.

.. table:: Count against other events

   ============================== ==================================================================
   Case                           Outcome
   ============================== ==================================================================
   A buf_status and a packet      The start is decided on the count before the symbol. The count
   start in one cycle             then takes the symbol's value less one, and zero stays zero
   Two symbols with a buf_status  Column 1 is the later symbol, and its value and mode are taken.
   in one word                    The count of column 0 is discarded, as is any symbol with a bad
                                  CRC-5
   An acknowledgement and a start The acknowledgement acts in its own cycle (section 6.2) and its
   in one cycle                   count from the next cycle, as in the first case
   The count falls to zero with   The packet waits, and so does every lower priority, until a
   a priority 3 packet waiting    symbol brings a count of 1 or more
   packet-retry while counting    The symbol's buf_status loads the count. A replay that would
                                  start in the retry's own cycle starts then only if the count
                                  before the symbol allows its priority. Otherwise
                                  restart-from-retry is sent alone and the replay starts when the
                                  count allows. The retry latency of section 6.2 holds only when
                                  the count allows the retried priority throughout
   A packet cut off by a retry    It was counted at its start and is counted again when it is
   or by link-request             resent. The partner's next buf_status corrects the count
   Link-request recovery while    The count and mode are kept through packet-not-accepted,
   counting                       link-request and link-response. The first acknowledgement or
                                  status symbol after the link-response loads them again
   A change from the code to a    Counting applies from the start decision after the symbol that
   count                          carries the count, and packets started before it fall under
                                  section 9.3
   A change from a count to the   Receiver-controlled mode applies from the start decision after
   code                           the symbol that carries the code, and the count is no longer
                                  used until the next count loads it
   Loss of the link               The count and mode are kept. Nothing starts before the
                                  link-response, and the partner's symbols load them first
   ============================== ==================================================================

9.5 Resets
----------

The effect of each reset on the count is given below. No packet starts
before the link-response that follows a link reset (section 6.2), and the
partner's status symbols load the count before then.

.. table:: Resets and the count

   ============== ================================================================
   Reset          Effect on the count and mode
   ============== ================================================================
   ``rst_link_n`` Count 0, receiver-controlled mode. Columns received while the
                  link logic is in reset are ignored (section 8)
   ``rst_mesh_n`` None
   ``rst_apb_n``  None
   ============== ================================================================
