"""Host command scripts for the PHY model."""

import json
import struct
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

from sonar import datagrams as d  # noqa: E402

HOST_MAC = bytes.fromhex("02484f535401")
HOST_IP = bytes([192, 168, 1, 1])
HOST_PORT = 40000
STATION_MAC = d.mac_bytes(0x02534F4E4152)
STATION_IP = d.ip_bytes(0xC0A80132)
REPLY_TIMEOUT_US = 400
RETRIES = 3

REGISTER_NAMES = {
    "CONTROL": 0x000C, "PING_SAMPLES": 0x0010, "PULSE_CYCLES": 0x0014, "SECTOR_ORDER": 0x0018,
    "BINS": 0x001C, "DETECT_SHIFT": 0x0020, "MAC_HIGH": 0x0030, "MAC_LOW": 0x0034,
    "IP_ADDRESS": 0x0038, "DATA_PORT": 0x003C, "SNAP_START": 0x0040, "VOLUME_PACE": 0x0044,
}


def frame_without_fcs(destination, source, ethertype, payload):
    return d.ethernet_frame(destination, source, ethertype, payload)[:-4]


def command_frame(opcode, sequence, payload, session=0):
    """Command to port 5000 with a zero UDP checksum, so the session can be patched."""
    body = d.pack_command(opcode, session, sequence, payload)
    udp = d.udp_datagram(HOST_IP, STATION_IP, HOST_PORT, d.COMMAND_PORT, body, checksum=False)
    ip = d.ipv4_packet(HOST_IP, STATION_IP, d.PROTOCOL_UDP, udp, sequence)
    return frame_without_fcs(STATION_MAC, HOST_MAC, d.ETHERTYPE_IPV4, ip)


def arp_request():
    arp = d.arp_packet(1, HOST_MAC, HOST_IP, bytes(6), STATION_IP)
    return frame_without_fcs(d.BROADCAST, HOST_MAC, d.ETHERTYPE_ARP, arp)


class Script:
    """Lines of a host script, with the command sequence kept in order."""

    def __init__(self):
        self.lines = []
        self.sequence = 0

    def command(self, opcode, payload, status=d.OK, timeout=REPLY_TIMEOUT_US, retries=RETRIES):
        # OPEN restarts the count, and the first command after it carries 1
        self.sequence = 0 if opcode == d.OPEN else self.sequence + 1
        frame = command_frame(opcode, self.sequence, payload)
        self.lines.append(f"command {timeout} {retries} {status} {frame.hex()}")

    def write_registers(self, pairs):
        pairs = list(pairs)
        for start in range(0, len(pairs), d.WRITE_MAX):
            self.command(d.WRITE, d.write_payload(pairs[start:start + d.WRITE_MAX]))

    def read_expect(self, address, values):
        self.command(d.READ, d.read_payload(address, len(values)))
        for index, value in enumerate(values):
            self.lines.append(f"expect_word {index} {value:08x}")

    def upload(self, slot, image, preloaded):
        if not preloaded:
            step = d.SLOT_DATA_MAX
            for offset in range(0, len(image), step):
                self.command(d.SLOT_WRITE, d.slot_write_payload(slot, offset, image[offset:offset + step]))
        self.command(d.SLOT_COMMIT, d.slot_commit_payload(slot, len(image), d.image_crc(image)))

    def mark(self, name):
        self.lines.append(f"mark {name}")

    def write(self, path):
        Path(path).write_text("\n".join(self.lines) + "\n")


def register_address(name):
    if isinstance(name, int):
        return name
    if name.startswith("0x"):
        return int(name, 16)
    return REGISTER_NAMES[name]


SLOT_STATE = 0x0028
SLOT_SELECT_REGISTER = 0x0024
SNAP_START = 0x0040
COUNTERS = 0x0080
COMMITTED = 2
REJECTED = 3
ACTIVE = 6

# Counters after the short run, in register order from COUNT_DROPPED; None
# where the interface leaves the count to the power-up history
EXPECTED_COUNTERS = [("COUNT_DROPPED", 0), ("COUNT_ORPHAN_MARK", 0), ("COUNT_ORPHAN_PING", 0),
                     ("COUNT_UNDERFLOW", 0), ("COUNT_NOT_LOADED", 0), ("COUNT_ABANDONED", 0),
                     ("COUNT_LINK_LOST", None), ("COUNT_REALIGN", None), ("COUNT_CRC", 3),
                     ("COUNT_RX_BAD", 0), ("COUNT_DUTY", 0)]


def register_pairs(case):
    pairs = []
    for name, value in case.get("registers", {}).items():
        if name == "MERGE_WEIGHT":
            pairs += [(d.MERGE_BASE + 4 * (8 * layer + sector), int(weight))
                      for layer, row in enumerate(value) for sector, weight in enumerate(row)]
        elif name == "PROJ_DELAY":
            pairs += [(d.PROJ_BASE + 4 * (16 * sector + index), int(delay))
                      for sector, row in enumerate(value) for index, delay in enumerate(row)]
        elif register_address(name) != 0x000C:
            pairs.append((register_address(name), int(value)))
    return pairs


def case_script(case, model_dir, path, preload):
    """OPEN, registers, tables, select, RUN, an Ethernet reset in mid-traffic and the counters."""
    script = Script()
    script.lines.append("send " + arp_request().hex())
    script.lines.append("expect_arp 200")
    script.command(d.OPEN, d.open_payload(case.get("nonce", 0x1234ABCD)))
    script.read_expect(0x0000, [d.ID_VALUE])

    # Wait for every lane to lock, then corrupt a few frames of one lane
    status = d.read_payload(0x0008, 1)
    script.lines.append(f"poll 3000 20 0 8 255 255 -1 {command_frame(d.READ, 0, status).hex()}")
    script.lines.append("crc_burst")

    pairs = register_pairs(case)
    if pairs:
        script.write_registers(pairs)

    # Upload or preload every table, commit it and wait for its check
    slot_state = command_frame(d.READ, 0, d.read_payload(SLOT_STATE, 1)).hex()
    for table in case.get("tables", [{"slot": 0}]):
        image = (Path(model_dir) / f"table_{table['slot']}.bin").read_bytes()
        script.upload(table["slot"], image, preload and table.get("preload", True))
        script.lines.append(f"poll 20000 50 0 {4 * table['slot']} 15 {COMMITTED} {REJECTED} {slot_state}")
        script.command(d.READ, d.read_payload(SLOT_STATE, 2))
        script.lines.append("show_word 0 SLOT_STATE")
        script.lines.append("show_word 1 SLOT_ERROR")
    script.command(d.SLOT_SELECT, d.slot_select_payload(case.get("select", 0)))
    script.mark("configured")
    script.write_registers([(0x000C, 1)])
    script.mark("running")

    # Reset the Ethernet domains alone during the second ping. A command
    # sent during the reset must be lost, and one that starts on the first
    # receive cycle after it must run.
    script.lines.append("wait_pings 1 20000")
    script.lines.append("post " + command_frame(d.WRITE, 0, d.write_payload([(0x000C, 0x801)])).hex())
    script.lines.append("wait_reset 1 200")
    script.lines.append("post_again " + command_frame(d.WRITE, 0, d.write_payload([(SNAP_START, 0x1111)])).hex())
    script.lines.append("wait_reset 0 200")
    script.write_registers([(SNAP_START, 0x2222)])
    script.read_expect(SNAP_START, [0x2222])
    script.read_expect(0x000C, [0x1])

    # Counters and slot states once both pings are formed
    pings = case.get("pings", 1)
    pings = pings if isinstance(pings, int) else len(pings)
    script.lines.append(f"wait_pings {pings} 30000")
    script.command(d.READ, d.read_payload(COUNTERS, len(EXPECTED_COUNTERS)))
    for index, (name, value) in enumerate(EXPECTED_COUNTERS):
        script.lines.append(f"expect_word {index} {value:08x}" if value is not None
                            else f"show_word {index} {name}")
    states = 0
    for table in case.get("tables", [{"slot": 0}]):
        states |= (ACTIVE if table["slot"] == case.get("select", 0) else COMMITTED) << 4 * table["slot"]
    script.read_expect(SLOT_STATE, [states])
    script.write(path)
    return script


def loopback_script(path, data_log_expect):
    """Frames for the harness, where the PHY receives what it sends."""
    script = Script()
    script.lines.append("send " + arp_request().hex())
    script.lines.append("send " + command_frame(d.READ, 7, d.read_payload(0, 1)).hex())

    # Data datagram to the host's data port
    payload = struct.pack(d.DATA_HEADER, d.DATA_MAGIC, d.TYPE_FAN_HEADER, 0, 3, 17, 0, 0, 256, 0, 99)
    payload += bytes(range(32))
    udp = d.udp_datagram(STATION_IP, HOST_IP, d.COMMAND_PORT + 7, 5001, payload)
    ip = d.ipv4_packet(STATION_IP, HOST_IP, d.PROTOCOL_UDP, udp)
    script.lines.append("send " + frame_without_fcs(HOST_MAC, STATION_MAC, d.ETHERTYPE_IPV4, ip).hex())
    Path(data_log_expect).write_bytes(struct.pack("<I", len(payload)) + payload)

    # One frame each with a bad FCS, IP checksum and UDP checksum
    script.lines.append("send_bad_fcs " + arp_request().hex())
    bad_ip = bytearray(ip)
    bad_ip[10] ^= 0x01
    script.lines.append("send " + frame_without_fcs(HOST_MAC, STATION_MAC, d.ETHERTYPE_IPV4, bad_ip).hex())
    bad_udp = bytearray(ip)
    bad_udp[26] ^= 0x01
    script.lines.append("send " + frame_without_fcs(HOST_MAC, STATION_MAC, d.ETHERTYPE_IPV4, bad_udp).hex())

    # A command that nobody answers is sent three times
    script.sequence = 7
    script.command(d.READ, d.read_payload(0, 1), status=-1, timeout=20, retries=2)
    script.write(path)


if __name__ == "__main__":
    case_file, model_dir, out = sys.argv[1:4]
    case_script(json.loads(Path(case_file).read_text()), model_dir, out, "--preload" in sys.argv)
