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

# Waits of a case script, in microseconds. A ping wait covers the cool-down
# of the production duty limiter, one ping period to reach the ping grid, the
# pings themselves and the beam and fan pipeline behind the last one.
COOL_DOWN_US = 31_000
SAMPLE_US = 10
PIPELINE_US = 2_000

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


def ping_us(case):
    return case.get("registers", {}).get("PING_SAMPLES", 20000) * SAMPLE_US


def ping_count(case):
    pings = case.get("pings", 1)
    return pings if isinstance(pings, int) else len(pings)


def pings_wait_us(case, count):
    """Longest time from RUN until `count` pings have left the beam path."""
    return COOL_DOWN_US + (count + 2) * ping_us(case) + PIPELINE_US


def configure(script, case, model_dir, preload, crc_burst=True):
    """ARP, OPEN, lane lock, registers, tables and select, up to the RUN write."""
    script.lines.append("send " + arp_request().hex())
    script.lines.append("expect_arp 200")
    script.command(d.OPEN, d.open_payload(case.get("nonce", 0x1234ABCD)))
    script.read_expect(0x0000, [d.ID_VALUE])

    # Wait for every lane to lock, then corrupt a few frames of one lane
    status = d.read_payload(0x0008, 1)
    script.lines.append(f"poll 3000 20 0 8 255 255 -1 {command_frame(d.READ, 0, status).hex()}")
    if crc_burst:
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


def ethernet_reset(script, control=0x1):
    """Reset the Ethernet domains alone, with a command in the first cycle after it.

    A command sent during the reset must be lost, and one that starts on the
    first receive cycle after it must run.
    """
    script.lines.append("post " + command_frame(d.WRITE, 0, d.write_payload([(0x000C, control | 0x800)])).hex())
    script.lines.append("wait_reset 1 200")
    script.lines.append("post_again " + command_frame(d.WRITE, 0, d.write_payload([(SNAP_START, 0x1111)])).hex())
    script.lines.append("wait_reset 0 200")
    script.write_registers([(SNAP_START, 0x2222)])
    script.read_expect(SNAP_START, [0x2222])
    script.read_expect(0x000C, [control])


def read_counters(script, expected):
    """Read the counters from COUNT_DROPPED on; None shows a count without checking it."""
    script.command(d.READ, d.read_payload(COUNTERS, len(expected)))
    for index, (name, value) in enumerate(expected):
        script.lines.append(f"expect_word {index} {value:08x}" if value is not None
                            else f"show_word {index} {name}")


def case_script(case, model_dir, path, preload, counters=None):
    """OPEN, registers, tables, select, RUN, an Ethernet reset in mid-traffic and the counters."""
    script = Script()
    configure(script, case, model_dir, preload)
    script.write_registers([(0x000C, 1)])
    script.mark("running")

    # Reset the Ethernet domains alone during the second ping
    script.lines.append(f"wait_pings 1 {pings_wait_us(case, 1)}")
    ethernet_reset(script)

    # Counters and slot states once every ping is formed
    pings = ping_count(case)
    script.lines.append(f"wait_pings {pings} {pings_wait_us(case, pings)}")
    read_counters(script, counters or EXPECTED_COUNTERS)
    states = 0
    for table in case.get("tables", [{"slot": 0}]):
        states |= (ACTIVE if table["slot"] == case.get("select", 0) else COMMITTED) << 4 * table["slot"]
    script.read_expect(SLOT_STATE, [states])
    script.write(path)
    return script


CONTROL = 0x000C
PING_SAMPLES = 0x0010
MIN_PING_SAMPLES = d.register_limits(PING_SAMPLES, {})[0]
PULSE_CYCLES = 0x0014
VOLUME_PACE = 0x0044
COUNT_RX_BAD = 0x00A4
STATION_ADDRESSES = (CONTROL, 0x0030, 0x0034, 0x0038, 0x003C)
OTHER_MAC = bytes.fromhex("025354415432")
OTHER_IP = bytes([192, 168, 1, 51])


def counters_with(**values):
    """The expected counters with some replaced; None shows a count unchecked."""
    return [(name, values.get(name, value)) for name, value in EXPECTED_COUNTERS]


def finish(script, case, wait_us, counters):
    """Wait, read the counters and the slot state, and write the script."""
    script.lines.append(f"wait_us {wait_us}")
    read_counters(script, counters)
    script.read_expect(SLOT_STATE, [ACTIVE << 4 * case.get("select", 0)])


def link_script(case, model_dir, path, drops):
    """Run through the board's link drops without a host command."""
    script = Script()
    configure(script, case, model_dir, True, crc_burst=False)
    script.write_registers([(CONTROL, 1)])
    script.mark("running")
    script.lines.append(f"wait_pings 1 {pings_wait_us(case, 1)}")
    ethernet_reset(script)
    script.mark("unattended")
    none = {name: None for name, _ in EXPECTED_COUNTERS}
    none.update(COUNT_UNDERFLOW=0, COUNT_LINK_LOST=drops, COUNT_RX_BAD=0, COUNT_DUTY=0)
    finish(script, case, (ping_count(case) - 1) * ping_us(case), counters_with(**none))
    script.write(path)
    return 1


def register_sweep(script, value):
    """Write one value to every register address but the station addresses, any status."""
    addresses = [a for a in range(0, 0x800, 4) if a not in STATION_ADDRESSES]
    for start in range(0, len(addresses), d.WRITE_MAX):
        pairs = [(a, value) for a in addresses[start:start + d.WRITE_MAX]]
        script.command(d.WRITE, d.write_payload(pairs), status=255)


def legal_extremes(script, case):
    """Every writable register at the end of its range that favours the most drive."""
    script.write_registers([(PING_SAMPLES, 256), (PULSE_CYCLES, 400), (SNAP_START, 0xFFFF),
                            (VOLUME_PACE, 0xFFFF)] + register_pairs(case))
    script.write_registers([(d.MERGE_BASE + 4 * index, 0xFFFF) for index in range(64)])


def duty_script(case, model_dir, path):
    """Longest pulse at the shortest period, across a tx reset and a PLL C lock loss."""
    script = Script()
    configure(script, case, model_dir, True, crc_burst=False)

    # Values outside the ranges are refused and change nothing
    script.command(d.WRITE, d.write_payload([(PULSE_CYCLES, 401)]), status=d.BAD_VALUE)
    script.command(d.WRITE, d.write_payload([(PING_SAMPLES, 255)]), status=d.BAD_VALUE)
    register_sweep(script, 0xFFFFFFFF)
    legal_extremes(script, case)
    script.read_expect(PING_SAMPLES, [256])
    script.read_expect(PULSE_CYCLES, [400])

    script.write_registers([(CONTROL, 1)])
    script.mark("running")
    script.lines.append(f"wait_pings 1 {pings_wait_us(case, 1)}")
    ethernet_reset(script)

    # Reset the tx domain alone, then stop the TCXO
    script.mark("tx_reset")
    script.write_registers([(CONTROL, 0x1001)])
    script.lines.append("wait_us 100")
    script.write_registers([(CONTROL, 1)])
    script.lines.append(f"wait_us {2 * ping_us(case)}")
    script.mark("tcxo_stop")
    script.lines.append("tcxo_stop")
    script.lines.append(f"wait_us {2 * ping_us(case)}")

    # Write everything again while the limiter is still hot
    script.command(d.READ, d.read_payload(COUNTERS + 4 * 10, 1))
    script.lines.append("show_word 0 COUNT_DUTY_HOT")
    script.mark("rewrite")
    register_sweep(script, 0xFFFFFFFF)
    legal_extremes(script, case)
    none = {name: None for name, _ in EXPECTED_COUNTERS}
    none.update(COUNT_UNDERFLOW=0, COUNT_RX_BAD=0)
    finish(script, case, ping_us(case), counters_with(**none))
    script.write(path)
    return 1


def host_port_script(case, model_dir, path):
    """ARP, ICMP echo, a bad FCS, other addresses, delayed duplicates and a session restart."""
    script = Script()
    configure(script, case, model_dir, True, crc_burst=False)
    write_snap = lambda value: command_frame(d.WRITE, 0, d.write_payload([(SNAP_START, value)]))

    # Echo request
    icmp = d.icmp_echo(8, 0x5348, 1, bytes(range(48)))
    ip = d.ipv4_packet(HOST_IP, STATION_IP, 1, icmp, 77)
    script.lines.append("send " + frame_without_fcs(STATION_MAC, HOST_MAC, d.ETHERTYPE_IPV4, ip).hex())
    script.lines.append("expect_icmp 200")

    # A bad FCS is counted and not executed, and a repeat of the last command
    # gets its stored reply without running again
    script.write_registers([(COUNT_RX_BAD, 0)])
    script.lines.append(f"inject 1 1 0 100 0 {write_snap(0x0BAD).hex()}")
    script.lines.append(f"inject 0 0 0 100 1 {command_frame(d.WRITE, 0, d.write_payload([(COUNT_RX_BAD, 0)])).hex()}")
    script.lines.append("expect_status 0")
    script.read_expect(COUNT_RX_BAD, [1])
    script.read_expect(SNAP_START, [0])

    # Frames for another station or another IP address are ignored and not counted
    other = bytearray(write_snap(0x0BAD))
    other[0:6] = OTHER_MAC
    script.lines.append(f"inject 0 1 0 100 0 {bytes(other).hex()}")
    body = d.pack_command(d.WRITE, 0, 0, d.write_payload([(SNAP_START, 0x0BAD)]))
    udp = d.udp_datagram(HOST_IP, OTHER_IP, HOST_PORT, d.COMMAND_PORT, body, checksum=False)
    foreign = frame_without_fcs(STATION_MAC, HOST_MAC, d.ETHERTYPE_IPV4,
                                d.ipv4_packet(HOST_IP, OTHER_IP, d.PROTOCOL_UDP, udp))
    script.lines.append(f"inject 0 1 0 100 0 {foreign.hex()}")
    script.read_expect(SNAP_START, [0])
    script.read_expect(COUNT_RX_BAD, [1])

    # A delayed duplicate of an older command is dropped without a reply
    script.write_registers([(SNAP_START, 0x1111)])
    script.write_registers([(SNAP_START, 0x2222)])
    script.lines.append(f"inject 0 -1 0 100 0 {write_snap(0x1111).hex()}")
    script.read_expect(SNAP_START, [0x2222])

    # A restarted host opens a new session, and the old one is refused
    nonce = 0x5EC0_0D02
    script.command(d.OPEN, d.open_payload(nonce))
    script.lines.append(f"expect_bytes 3 {nonce:08x}")
    script.lines.append(f"inject 0 1 1 100 1 {write_snap(0x3333).hex()}")
    script.lines.append(f"expect_status {d.BAD_SESSION}")
    script.read_expect(SNAP_START, [0x2222])

    # A retransmitted OPEN keeps the session and its sequence number
    script.lines.append(f"inject 0 0 2 100 1 {command_frame(d.OPEN, 0, d.open_payload(nonce)).hex()}")
    script.lines.append(f"expect_bytes 3 {nonce:08x}")
    script.read_expect(0x0000, [d.ID_VALUE])

    script.write_registers([(CONTROL, 1)])
    script.mark("running")
    script.lines.append(f"wait_pings 1 {pings_wait_us(case, 1)}")
    ethernet_reset(script)
    finish(script, case, PIPELINE_US, counters_with(COUNT_CRC=0, COUNT_RX_BAD=1))
    script.write(path)
    return 1


STATUS = 0x0008
LANE_EYE = 0x00C0
IMAGE_RELEASE = 0x00E0
IDENTITY_NAMES = ("IMAGE_RELEASE", "IMAGE_COMMIT", "IMAGE_SEED")
LINK_RESET = 0x100


def wait_lanes_locked(script, timeout_us=3000):
    status = command_frame(d.READ, 0, d.read_payload(STATUS, 1)).hex()
    script.lines.append(f"poll {timeout_us} 20 0 8 255 255 -1 {status}")


def read_lane_eyes(script, label):
    """Read LANE_EYE of every lane between two marks, so a judge can place the read."""
    script.mark(f"eye_{label.lower()}")
    script.command(d.READ, d.read_payload(LANE_EYE, 8))
    for lane in range(8):
        script.lines.append(f"show_word {lane} EYE_{label}_{lane}")
    script.mark(f"eye_{label.lower()}_end")


def eye_script(case, model_dir, path, drop):
    """Identity words, and the lane eyes after training, in a drop, after the retrain and a link reset."""
    script = Script()
    script.lines.append("send " + arp_request().hex())
    script.lines.append("expect_arp 200")
    script.command(d.OPEN, d.open_payload(case.get("nonce", 0x1234ABCD)))
    script.read_expect(0x0000, [d.ID_VALUE])

    # Identity words
    script.command(d.READ, d.read_payload(IMAGE_RELEASE, len(IDENTITY_NAMES)))
    for index, name in enumerate(IDENTITY_NAMES):
        script.lines.append(f"show_word {index} {name}")

    # Eyes of the first training
    wait_lanes_locked(script)
    read_lane_eyes(script, "TRAINED")
    ethernet_reset(script, control=0)

    # Drop the link, read in the drop after one sweep has failed, then after the retrain
    script.mark("drop")
    script.lines.append(f"link_drop {drop['length_us']} {drop['offset_ps']} {drop['delays_ps']}")
    script.lines.append(f"wait_us {drop['read_us']}")
    read_lane_eyes(script, "DROPPED")
    script.lines.append(f"wait_us {drop['length_us'] - drop['read_us'] + 20}")
    wait_lanes_locked(script)
    read_lane_eyes(script, "RETRAINED")

    # Reset the link domain alone, then read at once and after the lanes lock again
    script.mark("link_reset")
    script.write_registers([(CONTROL, LINK_RESET)])
    script.write_registers([(CONTROL, 0)])
    script.mark("link_released")
    read_lane_eyes(script, "CLEARED")
    wait_lanes_locked(script)
    read_lane_eyes(script, "RELOCKED")
    script.write(path)
    return 0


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
