# ============================================================================
# srio_model.py : reference model of the srio_bridge packet mapping
# ============================================================================

from collections import Counter, deque
from dataclasses import dataclass, field

# ----------------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------------
DEVICE_ID = 0x01
NODE_ID   = 0x10

KIND_BODY = 0
KIND_HEAD = 1
KIND_TAIL = 2

MESH_WRITE    = 0
MESH_READ     = 1
MESH_RESPONSE = 2

STATUS_DONE  = 0
STATUS_ERROR = 1

FTYPE_NREAD    = 2
FTYPE_NWRITE   = 5
FTYPE_RESPONSE = 13

TTYPE_REQUEST         = 4
TTYPE_RESPONSE_NODATA = 0
TTYPE_RESPONSE_DATA   = 8

RIO_STATUS_DONE  = 0
RIO_STATUS_ERROR = 7

CRC32_POLY = 0x04C11DB7
CRC32_SEED = 0xFFFFFFFF
CRC16_POLY = 0x1021
CRC16_SEED = 0xFFFF
CRC5_POLY  = 0b10101
CRC5_SEED  = 0b11111

INTERMEDIATE_CRC_AFTER = 80
TAG_COUNT              = 256
REGION_WORDS           = 128
WINDOW_SIZE            = 31
WINDOW_RESERVE_BASE    = 28

STYPE0_ACCEPTED     = 0b000
STYPE0_RETRY        = 0b001
STYPE0_NOT_ACCEPTED = 0b010
STYPE0_STATUS       = 0b100
STYPE0_LINK_RESP    = 0b110

STYPE1_SOP          = 0b000
STYPE1_STOMP        = 0b001
STYPE1_EOP          = 0b010
STYPE1_RESTART      = 0b011
STYPE1_LINK_REQUEST = 0b100
STYPE1_NOP          = 0b111

CMD_INPUT_STATUS = 0b100


# ----------------------------------------------------------------------------
# CRCs
# ----------------------------------------------------------------------------
def crc_update(crc, value, bits, width, poly):
    top = 1 << (width - 1)
    mask = (1 << width) - 1
    for position in range(bits - 1, -1, -1):
        feedback = bool(crc & top) ^ bool((value >> position) & 1)
        crc = (crc << 1) & mask
        if feedback:
            crc ^= poly
    return crc


def crc32_bytes(data, crc=None):
    crc = CRC32_SEED if crc is None else crc
    for byte in data:
        crc = crc_update(crc, byte, 8, 32, CRC32_POLY)
    return crc


def crc32_flits(flits, crc=None):
    crc = CRC32_SEED if crc is None else crc
    for flit in flits:
        crc = crc_update(crc, flit, 64, 32, CRC32_POLY)
    return crc


def crc16_bytes(data, crc=None):
    crc = CRC16_SEED if crc is None else crc
    for byte in data:
        crc = crc_update(crc, byte, 8, 16, CRC16_POLY)
    return crc


def crc5(bits):
    return crc_update(CRC5_SEED, bits & 0x7FFFF, 19, 5, CRC5_POLY)


# ----------------------------------------------------------------------------
# Control symbols
# ----------------------------------------------------------------------------
def control_symbol(stype0, param0, param1, stype1, cmd):
    bits = (stype0 << 16) | (param0 << 11) | (param1 << 6) | (stype1 << 3) | cmd
    return (bits << 5) | crc5(bits)


def symbol_fields(symbol):
    return {
        "stype0": (symbol >> 21) & 0x7,
        "param0": (symbol >> 16) & 0x1F,
        "param1": (symbol >> 11) & 0x1F,
        "stype1": (symbol >> 8) & 0x7,
        "cmd":    (symbol >> 5) & 0x7,
    }


def symbol_crc_ok(symbol):
    return crc5(symbol >> 5) == symbol & 0x1F


# ----------------------------------------------------------------------------
# Transaction sizes
# ----------------------------------------------------------------------------
# bytes, code, wdptr, usable for writes
SIZE_CODES = (
    (8,   0b1011, 0, True),
    (16,  0b1011, 1, True),
    (32,  0b1100, 0, True),
    (64,  0b1100, 1, True),
    (96,  0b1101, 0, False),
    (128, 0b1101, 1, True),
    (160, 0b1110, 0, False),
    (192, 0b1110, 1, False),
    (224, 0b1111, 0, False),
    (256, 0b1111, 1, True),
)


def read_size(doublewords):
    """Rounded doublewords, rdsize and wdptr of a read."""
    for size, code, wdptr, _ in SIZE_CODES:
        if size >= 8 * doublewords:
            return size // 8, code, wdptr
    raise ValueError(f"read of {doublewords} doublewords")


def write_size(doublewords):
    for size, code, wdptr, writable in SIZE_CODES:
        if writable and size >= 8 * doublewords:
            return code, wdptr
    raise ValueError(f"write of {doublewords} doublewords")


def decode_size(code, wdptr, write):
    """Doublewords of a size code (the limit for a write), None if unlisted."""
    for size, listed_code, listed_wdptr, writable in SIZE_CODES:
        if (code, wdptr) == (listed_code, listed_wdptr) and (writable or not write):
            return size // 8
    return None


# ----------------------------------------------------------------------------
# RapidIO framing
# ----------------------------------------------------------------------------
class PacketError(Exception):
    pass


def framed_length(body_length):
    length = body_length + 2
    if body_length > INTERMEDIATE_CRC_AFTER:
        length += 2
    return length + (-length % 4)


def frame(body):
    """Insert the intermediate CRC-16, append the final one and pad."""
    covered = bytearray(body)
    covered[0] &= 0x03
    if len(body) > INTERMEDIATE_CRC_AFTER:
        crc = crc16_bytes(covered[:INTERMEDIATE_CRC_AFTER])
        middle = crc.to_bytes(2, "big")
        crc = crc16_bytes(middle, crc)
        crc = crc16_bytes(covered[INTERMEDIATE_CRC_AFTER:], crc)
        packet = bytes(body[:INTERMEDIATE_CRC_AFTER]) + middle + bytes(body[INTERMEDIATE_CRC_AFTER:])
    else:
        crc = crc16_bytes(covered)
        packet = bytes(body)
    packet += crc.to_bytes(2, "big")
    if len(packet) % 4:
        packet += bytes(2)
    return packet


def unframe(packet, body_length):
    """Check both CRC-16 fields and return the body without them."""
    if framed_length(body_length) != len(packet):
        raise PacketError(f"{len(packet)} bytes do not hold a body of {body_length}")
    if body_length > INTERMEDIATE_CRC_AFTER:
        body = packet[:INTERMEDIATE_CRC_AFTER] + packet[INTERMEDIATE_CRC_AFTER + 2:body_length + 2]
    else:
        body = packet[:body_length]
    if frame(body) != packet:
        raise PacketError("CRC-16 mismatch")
    return body


def body_length_of(packet):
    """Body length implied by the ftype and length of a packet."""
    ftype = packet[1] & 0x0F
    if ftype == FTYPE_NREAD:
        return 10
    if ftype == FTYPE_NWRITE:
        header = 10
    elif ftype == FTYPE_RESPONSE:
        header = 6
    else:
        raise PacketError(f"ftype {ftype}")
    for doublewords in range(0, 33):
        if framed_length(header + 8 * doublewords) == len(packet):
            return header + 8 * doublewords
    raise PacketError(f"length {len(packet)} fits no payload")


def to_words(packet):
    padded = bytes(packet) + bytes(-len(packet) % 8)
    return [int.from_bytes(padded[i:i + 8], "big") for i in range(0, len(padded), 8)]


def from_words(words, columns):
    data = b"".join(word.to_bytes(8, "big") for word in words)
    return data[:4 * columns]


def transport_header(priority, ftype, dest_id, src_id, ackid=0):
    return bytes([ackid << 3, (priority << 6) | ftype, dest_id, src_id])


def address_field(address, wdptr):
    return ((address & 0xFFFFFFF8) | (wdptr << 2)).to_bytes(4, "big")


# ----------------------------------------------------------------------------
# Mesh packets
# ----------------------------------------------------------------------------
@dataclass
class MeshHead:
    type: int
    status: int = 0
    length: int = 0
    dest_node: int = 0
    src_node: int = 0
    rio_id: int = 0
    txn_id: int = 0

    def pack(self):
        return ((self.type << 62) | (self.status << 60) | (self.length << 54)
                | (self.dest_node << 40) | (self.src_node << 32)
                | (self.rio_id << 24) | (self.txn_id << 16))

    @classmethod
    def unpack(cls, flit):
        return cls(type=(flit >> 62) & 0x3,
                   status=(flit >> 60) & 0x3,
                   length=(flit >> 54) & 0x3F,
                   dest_node=(flit >> 40) & 0xFF,
                   src_node=(flit >> 32) & 0xFF,
                   rio_id=(flit >> 24) & 0xFF,
                   txn_id=(flit >> 16) & 0xFF)


@dataclass
class MeshPacket:
    vc: int
    flits: list
    kinds: list = None

    def __post_init__(self):
        if self.kinds is None:
            self.kinds = [KIND_HEAD] + [KIND_BODY] * (len(self.flits) - 2) + [KIND_TAIL]


def mesh_packet(vc, head, address=None, data=()):
    flits = [head.pack()]
    if address is not None:
        flits.append(address & 0xFFFFFFFF)
    flits.extend(data)
    flits.append(crc32_flits(flits))
    return MeshPacket(vc, flits)


def mesh_flit_count(head):
    if head.type == MESH_WRITE:
        return head.length + 4
    if head.type == MESH_READ:
        return 3
    if head.status == STATUS_ERROR:
        return 2
    return head.length + 3


# ----------------------------------------------------------------------------
# Tag pool and pending-read table
# ----------------------------------------------------------------------------
FREE, OUTSTANDING, STALE = "free", "outstanding", "stale"


class TagPool:
    def __init__(self):
        self.queue = deque(range(TAG_COUNT))
        self.state = [FREE] * TAG_COUNT

    def alloc(self):
        if not self.queue:
            return None
        tag = self.queue.popleft()
        self.state[tag] = OUTSTANDING
        return tag

    def release(self, tag):
        if self.state[tag] == FREE:
            raise ValueError(f"tag {tag} is already free")
        self.state[tag] = FREE
        self.queue.append(tag)

    def cycle(self, take=False, freed=None):
        """One cycle with an allocation and a free, the head taken first."""
        tag = self.alloc() if take else None
        if freed is not None:
            self.release(freed)
        return tag

    def verdict(self, tag):
        state = self.state[tag]
        if state != FREE:
            self.release(tag)
        return state

    def expire(self, tag):
        if self.state[tag] == OUTSTANDING:
            self.state[tag] = STALE

    def outstanding(self):
        return [tag for tag in range(TAG_COUNT) if self.state[tag] == OUTSTANDING]


def pack_read_entry(src_node, txn_id, doublewords, priority, device_id):
    return (src_node << 24) | (txn_id << 16) | ((doublewords - 1) << 10) | (priority << 8) | device_id


def unpack_read_entry(entry):
    return {
        "src_node":    (entry >> 24) & 0xFF,
        "txn_id":      (entry >> 16) & 0xFF,
        "doublewords": ((entry >> 10) & 0x3F) + 1,
        "priority":    (entry >> 8) & 0x3,
        "device_id":   entry & 0xFF,
    }


# ----------------------------------------------------------------------------
# Converters
# ----------------------------------------------------------------------------
@dataclass
class RioPacket:
    priority: int
    data: bytes
    tag: int = None

    @property
    def columns(self):
        return len(self.data) // 4

    @property
    def words(self):
        return to_words(self.data)


@dataclass
class Drop:
    reason: str
    counters: tuple


class Bridge:
    def __init__(self, device_id=DEVICE_ID, node_id=NODE_ID):
        self.device_id = device_id
        self.node_id = node_id
        self.tags = TagPool()
        self.read_table = {}
        self.counters = Counter()

    def drop(self, reason, *counters):
        for name in counters:
            self.counters[name] += 1
        return Drop(reason, counters)

    # mesh to RapidIO
    def outbound(self, packet):
        flits = packet.flits
        if any(kind == 3 for kind in packet.kinds):
            return self.drop("reserved kind", "CNT_MESH_DROP")
        head = MeshHead.unpack(flits[0])
        if head.type == 3:
            return self.drop("reserved type", "CNT_MESH_DROP")
        if head.type != MESH_RESPONSE and packet.vc == 3:
            return self.drop("request on VC 3", "CNT_MESH_DROP")

        # Take the tag at the head flit, so a read dropped at its tail
        # returns its tag to the back of the pool.
        tag = None
        if head.type == MESH_READ:
            tag = self.tags.alloc()
            if tag is None:
                raise RuntimeError("no free tag; the converter stalls the VC")

        if crc32_flits(flits[:-1]) != flits[-1] & 0xFFFFFFFF:
            return self.cancel(tag, self.drop("CRC-32", "CNT_MESH_CRC"))
        if head.type == MESH_RESPONSE and head.status > STATUS_ERROR:
            return self.cancel(tag, self.drop("reserved status", "CNT_MESH_DROP"))
        if len(flits) != mesh_flit_count(head):
            return self.cancel(tag, self.drop("flit count", "CNT_MESH_DROP"))

        priority = packet.vc
        if head.type == MESH_WRITE:
            code, wdptr = write_size(head.length + 1)
            body = (transport_header(priority, FTYPE_NWRITE, head.rio_id, self.device_id)
                    + bytes([(TTYPE_REQUEST << 4) | code, 0])
                    + address_field(flits[1], wdptr)
                    + b"".join(flit.to_bytes(8, "big") for flit in flits[2:-1]))
        elif head.type == MESH_READ:
            doublewords, code, wdptr = read_size(head.length + 1)
            body = (transport_header(priority, FTYPE_NREAD, head.rio_id, self.device_id)
                    + bytes([(TTYPE_REQUEST << 4) | code, tag])
                    + address_field(flits[1], wdptr))
            self.read_table[tag] = pack_read_entry(head.src_node, head.txn_id,
                                                   doublewords, priority, head.rio_id)
        elif head.status == STATUS_DONE:
            body = (transport_header(priority, FTYPE_RESPONSE, head.rio_id, self.device_id)
                    + bytes([(TTYPE_RESPONSE_DATA << 4) | RIO_STATUS_DONE, head.txn_id])
                    + b"".join(flit.to_bytes(8, "big") for flit in flits[1:-1]))
        else:
            body = (transport_header(priority, FTYPE_RESPONSE, head.rio_id, self.device_id)
                    + bytes([(TTYPE_RESPONSE_NODATA << 4) | RIO_STATUS_ERROR, head.txn_id]))
        return RioPacket(priority, frame(body), tag)

    def cancel(self, tag, result):
        if tag is not None:
            self.tags.release(tag)
        return result

    # RapidIO to mesh
    def inbound(self, packet):
        packet = bytes(packet)
        priority = packet[1] >> 6
        tt = (packet[1] >> 4) & 0x3
        ftype = packet[1] & 0x0F
        if tt != 0:
            return self.drop("tt", "CNT_RX_DROP")
        if packet[2] != self.device_id:
            return self.drop("destID", "CNT_RX_DROP")
        if ftype not in (FTYPE_NREAD, FTYPE_NWRITE, FTYPE_RESPONSE):
            return self.drop("ftype", "CNT_RX_DROP")
        if ftype != FTYPE_RESPONSE and priority == 3:
            return self.drop("request of priority 3", "CNT_RX_DROP")
        try:
            body_length = body_length_of(packet)
        except PacketError as error:
            return self.drop(str(error), "CNT_RX_DROP")

        # A CRC-16 error never reaches the converter, because link_rx answers
        # it with packet-not-accepted, so unframe raises instead of dropping.
        body = unframe(packet, body_length)

        src_id = body[3]
        ttype = body[4] >> 4
        size = body[4] & 0x0F
        tid = body[5]
        if ftype == FTYPE_RESPONSE:
            return self.inbound_response(priority, ttype, size, tid, body[6:], src_id)

        if ttype != TTYPE_REQUEST:
            return self.drop("ttype", "CNT_RX_DROP")
        address_bits = int.from_bytes(body[6:10], "big")
        address = address_bits & 0xFFFFFFF8
        wdptr = (address_bits >> 2) & 1
        limit = decode_size(size, wdptr, write=(ftype == FTYPE_NWRITE))
        if limit is None:
            return self.drop("size", "CNT_RX_DROP")
        payload = body[10:]
        if ftype == FTYPE_NREAD:
            doublewords = limit
            data = []
            mesh_type = MESH_READ
        else:
            doublewords = len(payload) // 8
            if not 1 <= doublewords <= limit:
                return self.drop("payload beyond size", "CNT_RX_DROP")
            data = [int.from_bytes(payload[i:i + 8], "big") for i in range(0, len(payload), 8)]
            mesh_type = MESH_WRITE
        head = MeshHead(type=mesh_type, length=doublewords - 1, dest_node=address >> 28,
                        src_node=self.node_id, rio_id=src_id, txn_id=tid)
        return mesh_packet(priority, head, address, data)

    def inbound_response(self, priority, ttype, status, tag, payload, src_id):
        responses = (TTYPE_RESPONSE_NODATA, TTYPE_RESPONSE_DATA)
        if ttype == TTYPE_RESPONSE_DATA and status == RIO_STATUS_DONE and payload:
            mesh_status = STATUS_DONE
        elif ttype in responses and status == RIO_STATUS_ERROR:
            mesh_status = STATUS_ERROR
        else:
            return self.drop("ttype or status", "CNT_RX_DROP")
        state = self.tags.verdict(tag)
        if state == FREE:
            return self.drop("free tag", "CNT_RX_DROP", "CNT_UNEXPECTED")
        if state == STALE:
            return self.drop("stale tag", "CNT_RX_DROP")
        entry = unpack_read_entry(self.read_table.pop(tag))

        # An error response is a head and a tail, so any payload is dropped
        if mesh_status == STATUS_ERROR:
            data = []
            length = entry["doublewords"] - 1
        else:
            data = [int.from_bytes(payload[i:i + 8], "big") for i in range(0, len(payload), 8)]
            length = len(data) - 1
        head = MeshHead(type=MESH_RESPONSE, status=mesh_status,
                        length=length, dest_node=entry["src_node"],
                        src_node=self.node_id, rio_id=src_id, txn_id=entry["txn_id"])
        return mesh_packet(priority, head, data=data)

    # response timeout and link reset
    def timeout(self, tag):
        if self.tags.state[tag] != OUTSTANDING:
            raise ValueError(f"tag {tag} is not outstanding")
        self.tags.expire(tag)
        self.counters["CNT_TIMEOUT"] += 1
        return self.error_response(tag)

    def link_reset(self):
        responses = []
        for tag in self.tags.outstanding():
            self.tags.expire(tag)
            responses.append(self.error_response(tag))
        return responses

    def error_response(self, tag):
        entry = unpack_read_entry(self.read_table.pop(tag))
        head = MeshHead(type=MESH_RESPONSE, status=STATUS_ERROR, length=entry["doublewords"] - 1,
                        dest_node=entry["src_node"], src_node=self.node_id,
                        rio_id=entry["device_id"], txn_id=entry["txn_id"])
        return mesh_packet(entry["priority"] + 1, head)


# ----------------------------------------------------------------------------
# Link transmitter, transaction level
# ----------------------------------------------------------------------------
@dataclass
class TxPacket:
    name: str
    priority: int
    words: int


@dataclass
class Sent:
    ackid: int
    packet: TxPacket
    replay: bool
    complete: bool = False


@dataclass
class LinkTransmitter:
    next_ackid: int = 0
    new: list = field(default_factory=lambda: [deque() for _ in range(4)])
    replay: list = field(default_factory=lambda: [deque() for _ in range(4)])
    window: deque = field(default_factory=deque)
    region_used: list = field(default_factory=lambda: [0] * 4)
    error_stopped: bool = False
    log: list = field(default_factory=list)

    def submit(self, packet):
        self.new[packet.priority].append(packet)

    def sending(self):
        if self.window and not self.window[-1].complete:
            return self.window[-1]
        return None

    def may_start(self, packet, replay):
        if self.error_stopped or self.sending() is not None:
            return False
        if len(self.window) >= WINDOW_RESERVE_BASE + packet.priority:
            return False
        return replay or self.region_used[packet.priority] + packet.words <= REGION_WORDS

    def start(self):
        """Start the next packet, if any may start, and return its record."""
        for priority in (3, 2, 1, 0):
            for queue, replay in ((self.replay[priority], True), (self.new[priority], False)):
                if queue and self.may_start(queue[0], replay):
                    packet = queue.popleft()
                    if not replay:
                        self.region_used[priority] += packet.words
                    sent = Sent(self.next_ackid, packet, replay)
                    self.window.append(sent)
                    self.next_ackid = (self.next_ackid + 1) % 32
                    self.log.append(("start", sent.ackid, packet.name))
                    return sent
        return None

    def finish(self):
        self.sending().complete = True

    def send_all(self):
        started = []
        while True:
            sent = self.start()
            if sent is None:
                return started
            self.finish()
            started.append(sent)

    def position(self, ackid):
        for index, sent in enumerate(self.window):
            if sent.ackid == ackid:
                return index
        return None

    def retire(self, count):
        for _ in range(count):
            sent = self.window.popleft()
            self.region_used[sent.packet.priority] -= sent.packet.words
            self.log.append(("retire", sent.ackid, sent.packet.name))

    def accepted(self, ackid):
        index = self.position(ackid)
        if index is None or not self.window[index].complete:
            self.link_request()
            return
        self.retire(index + 1)

    def retry(self, ackid):
        index = self.position(ackid)
        if index is None:
            self.link_request()
            return
        self.retire(index)
        self.log.append(("restart-from-retry",))
        self.rewind(ackid)

    def not_accepted(self):
        self.link_request()

    def link_request(self):
        self.error_stopped = True
        self.log.append(("link-request",))

    def link_response(self, expected):
        index = self.position(expected)
        if index is None:
            if expected != self.next_ackid:
                raise ValueError(f"link-response ackID {expected} outside the window")
            index = len(self.window)
        self.retire(index)
        self.error_stopped = False
        self.rewind(expected)

    def rewind(self, ackid):
        """Return every unretired packet for replay, ackIDs from ackid on."""
        cut = self.sending()
        if cut is not None and not cut.replay:
            # A cut-off first send has no whole retry-store copy: give back
            # its space and send it again from the outbound store.
            self.window.pop()
            self.region_used[cut.packet.priority] -= cut.packet.words
            self.new[cut.packet.priority].appendleft(cut.packet)
            self.log.append(("withdraw", cut.ackid, cut.packet.name))
        for sent in reversed(self.window):
            self.replay[sent.packet.priority].appendleft(sent.packet)
        self.window.clear()
        self.next_ackid = ackid

    def outstanding(self):
        return len(self.window)
