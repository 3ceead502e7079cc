"""Command and data datagram layout tests"""

import struct

import numpy as np

from sonar import datagrams as dg
from sonar import fans


def test_command_header_layout():
    data = dg.pack_command(0x12, 0xBEEF, 0x0102, b"\x03")
    assert data[0:2] == b"SN" and data[2] == 1 and data[3] == 0x12
    assert data[4:6] == b"\xbe\xef" and data[6:8] == b"\x01\x02"
    assert data[8:10] == b"\x00\x01" and data[10:12] == b"\x00\x00" and data[12:] == b"\x03"


def test_reply_header_layout():
    command = dg.parse_command(dg.pack_command(0x02, 7, 9, dg.read_payload(0, 1)))
    reply = dg.pack_reply(command, 4, b"\xaa")
    assert reply[0:2] == b"SN" and reply[2] == 1 and reply[3] == 0x82
    assert struct.unpack(">HHHH", reply[4:12]) == (7, 9, 2, 0)
    assert reply[12] == 4 and reply[13:] == b"\xaa"


def test_command_payloads():
    assert dg.open_payload(0x01020304) == b"\x01\x02\x03\x04"
    assert dg.read_payload(0x0100, 5) == b"\x01\x00\x05"
    assert dg.write_payload([(0x0014, 0x0A0B0C0D)]) == b"\x00\x14\x0a\x0b\x0c\x0d"
    assert dg.slot_write_payload(2, 0x1000, b"abcd") == b"\x02\x00\x00\x00\x10\x00abcd"
    assert dg.slot_commit_payload(1, 0x11223344, 0x55667788) == b"\x01\x00\x11\x22\x33\x44\x55\x66\x77\x88"
    assert dg.slot_select_payload(3) == b"\x03"


def test_data_header_layout():
    header = dg.DataHeader(kind=1, layer=6, number=0x01020304, ping=0x05060708, first=0x090A, count=2,
                           width=280, flags=0b101, table_id=0x0B0C0D0E)
    data = header.pack()
    assert len(data) == 24
    assert data[0:2] == b"SD" and data[2] == 1 and data[3] == 6
    assert data[4:8] == b"\x01\x02\x03\x04" and data[8:12] == b"\x05\x06\x07\x08"
    assert data[12:14] == b"\x09\x0a" and struct.unpack(">HHH", data[14:20]) == (2, 280, 0b101)
    assert data[20:24] == b"\x0b\x0c\x0d\x0e"
    assert dg.DataHeader.unpack(data) == header


def volume_case(link_error_sector=None):
    generator = np.random.default_rng(6)
    volume = generator.integers(0, 65536, (8, 6, 256)).astype(np.uint16)
    headers = []
    for sector in range(8):
        flags = fans.FLAG_VALID | (fans.FLAG_LINK_ERROR if sector == link_error_sector else 0)
        headers.append(fans.FanHeader(ping=40 + sector, sweep=5, sector=sector, slot=0, beams=256, bins=6,
                                      flags=flags, first_overlap=6, table_id=99))
    return volume, headers


def test_volume_datagrams():
    volume, headers = volume_case()
    payloads = dg.volume_datagrams(volume, 5, 40, headers, 99)
    assert len(payloads) == 8 * 3 + 8

    # Layers 0 to 7 of each bin pair, bin k for every beam and then bin k + 1
    for index, payload in enumerate(payloads[:24]):
        pair, layer = divmod(index, 8)
        header = dg.DataHeader.unpack(payload)
        assert (header.kind, header.layer, header.number, header.ping) == (1, layer, 5, 40)
        assert (header.first, header.count, header.width, header.table_id) == (2 * pair, 2, 256, 99)
        assert header.flags == 0
        values = np.frombuffer(payload[24:], dtype=">u2")
        assert len(payload) == 24 + 2 * 2 * 256
        assert np.array_equal(values, volume[layer, 2 * pair:2 * pair + 2].reshape(-1))

    # Eight fan headers in network order, the last one flagged last
    for index, payload in enumerate(payloads[24:]):
        header = dg.DataHeader.unpack(payload)
        assert header.kind == 3 and header.number == 5
        assert header.flags == (4 if index == 7 else 0)
        assert payload[24:] == headers[index].pack(">") and len(payload) == 24 + 32
        assert payload[24:28] == b"\x31\x4e\x41\x46"


def test_volume_flags_carry_link_error():
    volume, headers = volume_case(link_error_sector=3)
    payloads = dg.volume_datagrams(volume, 5, 40, headers, 99)
    flags = [dg.DataHeader.unpack(payload).flags for payload in payloads]
    assert all(flag & 1 for flag in flags) and not any(flag & 2 for flag in flags)
    assert [flag & 4 for flag in flags].count(4) == 1 and flags[-1] & 4


def test_snapshot_datagrams():
    generator = np.random.default_rng(8)
    base_i = generator.integers(-32768, 32768, (5000, 64))
    base_q = generator.integers(-32768, 32768, (5000, 64))
    snap_i, snap_q = dg.snapshot_window(base_i, base_q, 300, 100)
    assert np.array_equal(snap_i, base_i[400:4496]) and np.array_equal(snap_q, base_q[400:4496])
    payloads = dg.snapshot_datagrams(snap_i, snap_q, 12, 345, 100, 99)
    assert len(payloads) == 1024
    for index in (0, 1, 511, 1023):
        payload = payloads[index]
        header = dg.DataHeader.unpack(payload)
        assert (header.kind, header.layer, header.number, header.ping) == (2, 0, 12, 345)
        assert (header.first, header.count, header.width) == (100 + 4 * index, 4, 64)
        assert header.flags == (4 if index == 1023 else 0)
        body = np.frombuffer(payload[24:], dtype=">i2").reshape(4, 64, 2)
        assert len(payload) == 24 + 4 * 64 * 4
        assert np.array_equal(body[:, :, 0], snap_i[4 * index:4 * index + 4])
        assert np.array_equal(body[:, :, 1], snap_q[4 * index:4 * index + 4])
