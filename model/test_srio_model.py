# ============================================================================
# test_srio_model.py : pytest checks of the reference model
# ============================================================================

import random
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))

import gen_vectors  # noqa: E402
import srio_model as model  # noqa: E402

ROOT = Path(__file__).resolve().parents[1]
CHECK_STRING = b"123456789"


def poly_mod(value, poly):
    width = poly.bit_length()
    while value.bit_length() >= width:
        value ^= poly << (value.bit_length() - width)
    return value


def write_packet(vc, doublewords, rio_id=0x22, address=0x12345678, seed=1):
    rng = random.Random(seed)
    head = model.MeshHead(type=model.MESH_WRITE, length=doublewords - 1, dest_node=model.NODE_ID,
                          src_node=0x31, rio_id=rio_id, txn_id=0x44)
    data = [rng.getrandbits(64) for _ in range(doublewords)]
    return model.mesh_packet(vc, head, address, data), data


def read_packet(vc, doublewords, address=0x40000100, src_node=0x31, txn_id=0x44, rio_id=0x22):
    head = model.MeshHead(type=model.MESH_READ, length=doublewords - 1, dest_node=model.NODE_ID,
                          src_node=src_node, rio_id=rio_id, txn_id=txn_id)
    return model.mesh_packet(vc, head, address)


def response_body(priority, tag, data=None, dest_id=model.DEVICE_ID, src_id=0x22):
    if data is None:
        fields = bytes([(model.TTYPE_RESPONSE_NODATA << 4) | model.RIO_STATUS_ERROR, tag])
        payload = b""
    else:
        fields = bytes([(model.TTYPE_RESPONSE_DATA << 4) | model.RIO_STATUS_DONE, tag])
        payload = b"".join(value.to_bytes(8, "big") for value in data)
    header = model.transport_header(priority, model.FTYPE_RESPONSE, dest_id, src_id)
    return model.frame(header + fields + payload)


def error_body(priority, tag, ttype, data=()):
    fields = bytes([(ttype << 4) | model.RIO_STATUS_ERROR, tag])
    payload = b"".join(value.to_bytes(8, "big") for value in data)
    header = model.transport_header(priority, model.FTYPE_RESPONSE, model.DEVICE_ID, 0x22)
    return model.frame(header + fields + payload)


# ----------------------------------------------------------------------------
# CRC check values
# ----------------------------------------------------------------------------
def test_crc32_check_value():
    assert model.crc32_bytes(CHECK_STRING) == 0x0376E6E7


def test_crc32_flits_match_bytes():
    flits = [0x0123456789ABCDEF, 0xFEDCBA9876543210]
    data = b"".join(flit.to_bytes(8, "big") for flit in flits)
    assert model.crc32_flits(flits) == model.crc32_bytes(data)


def test_crc16_check_value():
    assert model.crc16_bytes(CHECK_STRING) == 0x29B1


def test_crc5_against_polynomial_division():
    rng = random.Random(5)
    values = [0, 0x7FFFF, 1 << 18, 1] + [rng.getrandbits(19) for _ in range(2000)]
    for bits in values:
        expected = poly_mod((bits << 5) ^ (model.CRC5_SEED << 19), 0b110101)
        assert model.crc5(bits) == expected


def test_crc5_detects_every_single_bit_error():
    symbol = model.control_symbol(model.STYPE0_ACCEPTED, 7, 0b11111,
                                  model.STYPE1_NOP, 0)
    assert model.symbol_crc_ok(symbol)
    for position in range(24):
        assert not model.symbol_crc_ok(symbol ^ (1 << position))


def test_control_symbol_fields():
    symbol = model.control_symbol(model.STYPE0_LINK_RESP, 0x13, 0b10000,
                                  model.STYPE1_LINK_REQUEST, model.CMD_INPUT_STATUS)
    assert symbol >> 24 == 0
    assert model.symbol_fields(symbol) == {"stype0": 0b110, "param0": 0x13, "param1": 0b10000,
                                           "stype1": 0b100, "cmd": 0b100}


# ----------------------------------------------------------------------------
# RTL CRC functions
# ----------------------------------------------------------------------------
HARNESS = """
module crc_harness;
  import srio_pkg::*;
  logic [15:0] crc16;
  logic [31:0] crc32;
  logic [63:0] flits [0:3];
  initial begin
    crc16 = crc16_next(CRC16_SEED, 64'h3132333435363738, 8);
    crc16 = crc16_next(crc16, 64'h3900000000000000, 1);
    $display("crc16 %h", crc16);
    flits[0] = 64'h0123456789abcdef;
    flits[1] = 64'hfedcba9876543210;
    flits[2] = 64'h0000000000000000;
    flits[3] = 64'hffffffffffffffff;
    crc32 = CRC32_SEED;
    for (int i = 0; i < 4; i++) crc32 = crc32_next64(crc32, flits[i]);
    $display("crc32 %h", crc32);
    for (int k = 0; k < 4096; k++)
      $display("crc5 %h %h", 19'(k * 40503), crc5(19'(k * 40503)));
  end
endmodule
"""


def test_rtl_crc_functions_match(tmp_path):
    iverilog = shutil.which("iverilog")
    assert iverilog is not None, "iverilog is needed to check rtl/srio_pkg.sv"
    (tmp_path / "crc_harness.sv").write_text(HARNESS)
    binary = tmp_path / "crc_harness.vvp"
    subprocess.run([iverilog, "-g2012", "-o", str(binary), str(ROOT / "rtl" / "srio_pkg.sv"),
                    str(tmp_path / "crc_harness.sv")], check=True)
    vvp = str(Path(iverilog).with_name("vvp"))
    output = subprocess.run([vvp, "-n", str(binary)], check=True, capture_output=True,
                            text=True).stdout.split("\n")
    results = [line.split() for line in output if line]

    assert results[0] == ["crc16", f"{model.crc16_bytes(CHECK_STRING):04x}"]
    flits = [0x0123456789ABCDEF, 0xFEDCBA9876543210, 0, 0xFFFFFFFFFFFFFFFF]
    assert results[1] == ["crc32", f"{model.crc32_flits(flits):08x}"]
    crc5_lines = [fields for fields in results if fields[0] == "crc5"]
    assert len(crc5_lines) == 4096
    for _, bits, crc in crc5_lines:
        assert int(crc, 16) == model.crc5(int(bits, 16))


# ----------------------------------------------------------------------------
# Packet formats
# ----------------------------------------------------------------------------
def test_nwrite_worked_example():
    packet, data = write_packet(vc=1, doublewords=1)
    result = model.Bridge().outbound(packet)
    body = (bytes([0x00, 0x45, 0x22, 0x01, 0x4B, 0x00, 0x12, 0x34, 0x56, 0x78])
            + data[0].to_bytes(8, "big"))
    assert result.data[:18] == body
    assert result.data[18:] == model.crc16_bytes(body).to_bytes(2, "big")
    assert result.columns == 5
    assert len(result.words) == 3 and result.words[2] & 0xFFFFFFFF == 0


def test_nwrite_256_bytes_is_68_columns():
    packet, _ = write_packet(vc=0, doublewords=32)
    result = model.Bridge().outbound(packet)
    assert len(result.data) == 272
    assert result.columns == 68
    assert len(result.words) == 34


def test_intermediate_crc():
    packet, _ = write_packet(vc=2, doublewords=9)
    data = model.Bridge().outbound(packet).data
    assert len(data) == 88
    assert data[80:82] == model.crc16_bytes(data[:80]).to_bytes(2, "big")
    assert model.crc16_bytes(data[:82]) == 0
    assert model.crc16_bytes(data[:86]) == 0
    assert data[86:] == bytes(2)


def test_crc16_ignores_ackid():
    body = bytearray(model.transport_header(1, model.FTYPE_NREAD, 0x22, 0x01)
                     + bytes([0x4B, 0x07]) + model.address_field(0x1000, 0))
    plain = model.frame(body)
    body[0] = 0x1F << 3
    assert model.frame(body)[1:] == plain[1:]


@pytest.mark.parametrize("doublewords", range(1, 33))
def test_length_table(doublewords):
    bridge = model.Bridge()
    write = bridge.outbound(write_packet(0, doublewords)[0])
    assert len(write.data) == (12 if doublewords <= 8 else 16) + 8 * doublewords

    head = model.MeshHead(type=model.MESH_RESPONSE, length=doublewords - 1, rio_id=0x22)
    response = bridge.outbound(model.mesh_packet(1, head, data=[0] * doublewords))
    assert len(response.data) == (8 if doublewords <= 9 else 12) + 8 * doublewords
    assert response.columns == len(response.data) // 4


def test_short_packet_lengths():
    bridge = model.Bridge()
    assert len(bridge.outbound(read_packet(0, 4)).data) == 12
    head = model.MeshHead(type=model.MESH_RESPONSE, status=model.STATUS_ERROR, txn_id=0x99)
    error = bridge.outbound(model.mesh_packet(2, head))
    assert len(error.data) == 8
    assert error.data[4:6] == bytes([0x07, 0x99])


# ----------------------------------------------------------------------------
# Transaction sizes
# ----------------------------------------------------------------------------
def test_read_rounding():
    rounded = {n: model.read_size(n)[0] for n in range(1, 33)}
    assert [n for n in range(1, 33) if rounded[n] == n] == [1, 2, 4, 8, 12, 16, 20, 24, 28, 32]
    assert rounded[3] == 4 and rounded[5] == 8 and rounded[9] == 12 and rounded[29] == 32
    assert model.read_size(9)[1:] == (0b1101, 0)
    assert model.read_size(21)[1:] == (0b1110, 1)


def test_smallest_write_code():
    assert model.write_size(1) == (0b1011, 0)
    assert model.write_size(2) == (0b1011, 1)
    assert model.write_size(3) == (0b1100, 0)
    assert model.write_size(5) == (0b1100, 1)
    assert model.write_size(9) == (0b1101, 1)
    assert model.write_size(17) == (0b1111, 1)
    assert model.decode_size(0b1101, 0, write=True) is None
    assert model.decode_size(0b1101, 0, write=False) == 12


def test_read_request_and_table_entry():
    bridge = model.Bridge()
    result = bridge.outbound(read_packet(2, 7, address=0x80001238, src_node=0x12,
                                         txn_id=0x34, rio_id=0x56))
    assert result.tag == 0
    assert result.data[:10] == bytes([0x00, 0x82, 0x56, 0x01, 0x4C, 0x00,
                                      0x80, 0x00, 0x12, 0x3C])
    assert bridge.read_table[0] == 0x12341E56


# ----------------------------------------------------------------------------
# RapidIO to mesh
# ----------------------------------------------------------------------------
def test_nwrite_round_trip():
    packet, data = write_packet(vc=2, doublewords=10, rio_id=model.DEVICE_ID, address=0xB0000040)
    bridge = model.Bridge()
    rio = bridge.outbound(packet)
    mesh = bridge.inbound(rio.data)
    head = model.MeshHead.unpack(mesh.flits[0])
    assert mesh.vc == 2
    assert head == model.MeshHead(type=model.MESH_WRITE, length=9, dest_node=0xB,
                                  src_node=model.NODE_ID, rio_id=model.DEVICE_ID, txn_id=0)
    assert mesh.flits[1] == 0xB0000040
    assert mesh.flits[2:-1] == data
    assert mesh.flits[-1] == model.crc32_flits(mesh.flits[:-1])


def test_nread_inbound_length_from_rdsize():
    body = (model.transport_header(1, model.FTYPE_NREAD, model.DEVICE_ID, 0x22)
            + bytes([0x4E, 0x09]) + model.address_field(0x70000000, 1))
    mesh = model.Bridge().inbound(model.frame(body))
    head = model.MeshHead.unpack(mesh.flits[0])
    assert len(mesh.flits) == 3
    assert (head.type, head.length, head.dest_node, head.txn_id) == (model.MESH_READ, 23, 7, 9)


def test_response_goes_to_requester():
    bridge = model.Bridge()
    bridge.outbound(read_packet(1, 3, src_node=0x12, txn_id=0x34))
    mesh = bridge.inbound(response_body(2, 0, data=[5, 6, 7, 8]))
    head = model.MeshHead.unpack(mesh.flits[0])
    assert mesh.vc == 2
    assert (head.type, head.status, head.length) == (model.MESH_RESPONSE, 0, 3)
    assert (head.dest_node, head.src_node, head.txn_id) == (0x12, model.NODE_ID, 0x34)
    assert mesh.flits[1:-1] == [5, 6, 7, 8]
    assert bridge.tags.state[0] == model.FREE


def test_response_rio_id_is_its_source():
    bridge = model.Bridge()
    bridge.outbound(read_packet(0, 1, rio_id=0x22))
    mesh = bridge.inbound(response_body(1, 0, data=[9], src_id=0x33))
    assert model.MeshHead.unpack(mesh.flits[0]).rio_id == 0x33


# ----------------------------------------------------------------------------
# Drop rules
# ----------------------------------------------------------------------------
def test_outbound_drops():
    bridge = model.Bridge()
    assert isinstance(bridge.outbound(read_packet(3, 1)), model.Drop)
    assert bridge.tags.queue[0] == 0

    packet = read_packet(0, 1)
    packet.flits[-1] ^= 1
    assert bridge.outbound(packet).counters == ("CNT_MESH_CRC",)
    assert list(bridge.tags.queue)[-1] == 0
    assert bridge.outbound(read_packet(0, 1)).tag == 1

    packet, _ = write_packet(0, 2)
    packet.kinds[1] = 3
    assert bridge.outbound(packet).reason == "reserved kind"
    head = model.MeshHead(type=3)
    assert bridge.outbound(model.mesh_packet(0, head)).reason == "reserved type"
    assert bridge.counters == {"CNT_MESH_CRC": 1, "CNT_MESH_DROP": 3}


def test_inbound_drops():
    bridge = model.Bridge()
    request = (model.transport_header(0, model.FTYPE_NREAD, model.DEVICE_ID, 0x22)
               + bytes([0x4B, 0]) + model.address_field(0, 0))
    assert isinstance(bridge.inbound(model.frame(request)), model.MeshPacket)

    wrong_dest = bytearray(request)
    wrong_dest[2] = 0x77
    priority3 = bytearray(request)
    priority3[1] |= 0xC0
    bad_size = bytearray(request)
    bad_size[4] = 0x4A
    for body in (wrong_dest, priority3, bad_size):
        assert isinstance(bridge.inbound(model.frame(body)), model.Drop)

    oversize = (model.transport_header(0, model.FTYPE_NWRITE, model.DEVICE_ID, 0x22)
                + bytes([0x4B, 0]) + model.address_field(0, 1) + bytes(24))
    assert bridge.inbound(model.frame(oversize)).reason == "payload beyond size"
    assert bridge.counters["CNT_RX_DROP"] == 4

    corrupt = bytearray(model.frame(request))
    corrupt[7] ^= 0x10
    with pytest.raises(model.PacketError):
        bridge.inbound(corrupt)


def test_responses_for_free_and_stale_tags():
    bridge = model.Bridge()
    assert bridge.inbound(response_body(1, 9, data=[1])).reason == "free tag"
    assert bridge.counters["CNT_UNEXPECTED"] == 1

    bridge.outbound(read_packet(0, 1, src_node=0x12, txn_id=0x34))
    error = bridge.timeout(0)
    head = model.MeshHead.unpack(error.flits[0])
    assert error.vc == 1 and len(error.flits) == 2
    assert (head.status, head.dest_node, head.txn_id) == (model.STATUS_ERROR, 0x12, 0x34)
    assert bridge.tags.state[0] == model.STALE

    assert bridge.inbound(response_body(1, 0, data=[1])).reason == "stale tag"
    assert bridge.tags.state[0] == model.FREE
    assert bridge.counters["CNT_UNEXPECTED"] == 1


def test_error_response_inbound():
    bridge = model.Bridge()
    bridge.outbound(read_packet(2, 8, txn_id=0x5A))
    mesh = bridge.inbound(response_body(3, 0))
    head = model.MeshHead.unpack(mesh.flits[0])
    assert mesh.vc == 3 and len(mesh.flits) == 2
    assert (head.status, head.txn_id) == (model.STATUS_ERROR, 0x5A)


@pytest.mark.parametrize("ttype, data", [(model.TTYPE_RESPONSE_DATA, ()),
                                         (model.TTYPE_RESPONSE_DATA, (0x1234,)),
                                         (model.TTYPE_RESPONSE_NODATA, (0x1234,))])
def test_status_error_of_either_ttype(ttype, data):
    bridge = model.Bridge()
    bridge.outbound(read_packet(1, 4, txn_id=0x5A))
    mesh = bridge.inbound(error_body(2, 0, ttype, data))
    assert isinstance(mesh, model.MeshPacket)
    head = model.MeshHead.unpack(mesh.flits[0])
    assert mesh.vc == 2 and len(mesh.flits) == 2
    assert (head.type, head.status, head.txn_id) == (model.MESH_RESPONSE, model.STATUS_ERROR, 0x5A)
    assert mesh.flits[1] == model.crc32_flits(mesh.flits[:1])
    assert bridge.tags.state[0] == model.FREE
    assert bridge.counters["CNT_RX_DROP"] == 0 and bridge.counters["CNT_TIMEOUT"] == 0


def test_bridge_error_responses_carry_read_length():
    bridge = model.Bridge()
    for doublewords in (7, 32, 3):
        bridge.outbound(read_packet(0, doublewords))
    errors = [bridge.timeout(0)] + bridge.link_reset()
    bridge.outbound(read_packet(2, 3))
    errors.append(bridge.inbound(error_body(3, 3, model.TTYPE_RESPONSE_NODATA)))
    heads = [model.MeshHead.unpack(packet.flits[0]) for packet in errors]
    assert [head.status for head in heads] == [model.STATUS_ERROR] * 4
    assert [head.length for head in heads] == [7, 31, 3, 3]
    assert all(len(packet.flits) == 2 for packet in errors)


# ----------------------------------------------------------------------------
# Tag pool
# ----------------------------------------------------------------------------
def test_tag_order_after_power_up():
    pool = model.TagPool()
    assert [pool.alloc() for _ in range(3)] == [0, 1, 2]
    pool.release(1)
    assert [pool.alloc() for _ in range(253)] == list(range(3, 256))
    assert pool.alloc() == 1
    assert pool.alloc() is None


def test_tag_freed_and_taken_in_one_cycle():
    pool = model.TagPool()
    for _ in range(255):
        pool.alloc()
    assert pool.cycle(take=True, freed=7) == 255
    assert pool.cycle(take=True) == 7
    assert pool.cycle(take=True, freed=3) is None
    assert list(pool.queue) == [3]


def test_link_reset_makes_tags_stale():
    bridge = model.Bridge()
    for vc in (0, 1, 2):
        bridge.outbound(read_packet(vc, 1, txn_id=vc))
    errors = bridge.link_reset()
    assert [packet.vc for packet in errors] == [1, 2, 3]
    assert bridge.tags.state[:3] == [model.STALE] * 3
    assert bridge.outbound(read_packet(0, 1)).tag == 3


# ----------------------------------------------------------------------------
# Link transmitter
# ----------------------------------------------------------------------------
def test_start_order():
    link = model.LinkTransmitter()
    for name, priority in (("a0", 0), ("b1", 1), ("c0", 0), ("d3", 3), ("e1", 1)):
        link.submit(model.TxPacket(name, priority, 2))
    assert [sent.packet.name for sent in link.send_all()] == ["d3", "b1", "e1", "a0", "c0"]
    assert [sent.ackid for sent in link.window] == [0, 1, 2, 3, 4]

    link.retry(2)
    link.submit(model.TxPacket("f1", 1, 2))
    assert [(sent.ackid, sent.packet.name) for sent in link.send_all()] == [
        (2, "e1"), (3, "f1"), (4, "a0"), (5, "c0")]
    assert ("restart-from-retry",) in link.log


def test_ackid_reservation():
    link = model.LinkTransmitter()
    for index in range(40):
        link.submit(model.TxPacket(f"w{index}", 0, 2))
    assert len(link.send_all()) == 28
    for priority in (1, 2, 3):
        link.submit(model.TxPacket(f"r{priority}", priority, 2))
        assert link.send_all()[0].packet.name == f"r{priority}"
    assert link.outstanding() == 31
    link.submit(model.TxPacket("late3", 3, 2))
    assert link.send_all() == []


def test_retry_store_region_limit():
    link = model.LinkTransmitter()
    for index in range(4):
        link.submit(model.TxPacket(f"w{index}", 0, 34))
    assert len(link.send_all()) == 3
    link.submit(model.TxPacket("response", 1, 34))
    assert [sent.packet.name for sent in link.send_all()] == ["response"]
    link.accepted(link.window[0].ackid)
    assert [sent.packet.name for sent in link.send_all()] == ["w3"]


def test_response_passes_writes_retried_forever():
    link = model.LinkTransmitter()
    for index in range(60):
        link.submit(model.TxPacket(f"w{index}", 0, 34))
    link.send_all()
    delivered = []
    for step in range(200):
        if step % 10 == 0:
            link.submit(model.TxPacket(f"response{step}", 1, 34))
        link.send_all()
        for sent in list(link.window):
            if sent.packet.priority == 0:
                link.retry(sent.ackid)
                break
            link.accepted(sent.ackid)
            delivered.append(sent.packet.name)
    assert delivered == [f"response{step}" for step in range(0, 200, 10)]
    assert all(name.startswith("response") for name in delivered)


def test_cut_off_packet_is_withdrawn():
    link = model.LinkTransmitter()
    for name in ("a", "b", "c"):
        link.submit(model.TxPacket(name, 0, 34))
    link.start()
    link.finish()
    link.start()
    link.finish()
    link.start()
    link.retry(1)
    assert ("withdraw", 2, "c") in link.log
    assert link.region_used[0] == 34
    assert [(sent.ackid, sent.packet.name, sent.replay) for sent in link.send_all()] == [
        (1, "b", True), (2, "c", False)]


def test_link_request_recovery():
    link = model.LinkTransmitter(next_ackid=30)
    for index in range(4):
        link.submit(model.TxPacket(f"w{index}", 2, 4))
    assert [sent.ackid for sent in link.send_all()] == [30, 31, 0, 1]
    link.accepted(5)
    assert link.error_stopped and link.start() is None
    link.link_response(0)
    assert [sent.packet.name for sent in link.send_all()] == ["w2", "w3"]
    assert link.region_used[2] == 8


# ----------------------------------------------------------------------------
# Vector files
# ----------------------------------------------------------------------------
def read_records(path, mark):
    words = [int(line, 16) for line in path.read_text().split("\n")
             if line and not line.startswith("//")]
    records = []
    index = 0
    while words[index] != 0:
        header = words[index]
        assert header >> 48 == mark
        if mark == 0xA5A5:
            length = ((header >> 32) & 0xFF) + (((header >> 24) & 0xFF) + 1) // 2
        else:
            length = (((header >> 32) & 0xFF) + 1) // 2 + ((header >> 24) & 0xFF)
        records.append((header, words[index + 1:index + 1 + length]))
        index += 1 + length
    assert index == len(words) - 1
    return records


def test_vector_files_are_current():
    for name, text in gen_vectors.build().items():
        path = ROOT / "tests" / "cases" / name
        assert path.read_text() == text, f"{name} is out of date"
        assert path.stat().st_size < 100_000


def test_mapping_out_records():
    bridge = model.Bridge()
    records = read_records(ROOT / "tests" / "cases" / gen_vectors.OUT_FILE, 0xA5A5)
    assert len(records) == 71
    for header, words in records:
        vc = (header >> 40) & 0xFF
        flit_count = (header >> 32) & 0xFF
        columns = (header >> 24) & 0xFF
        assert len(words) == flit_count + (columns + 1) // 2
        result = bridge.outbound(model.MeshPacket(vc, words[:flit_count]))
        assert result.words == words[flit_count:]
    assert bridge.tags.queue[0] == 32


def test_mapping_in_records():
    bridge = model.Bridge()
    records = read_records(ROOT / "tests" / "cases" / gen_vectors.IN_FILE, 0x5A5A)
    assert len(records) == 44
    for header, words in records:
        priority = (header >> 40) & 0xFF
        columns = (header >> 32) & 0xFF
        packet_words = (columns + 1) // 2
        mesh = bridge.inbound(model.from_words(words[:packet_words], columns))
        assert mesh.vc == priority
        assert mesh.flits == words[packet_words:]
