"""Host protocol datagrams, network framing and the command executor."""

import struct
import zlib
from dataclasses import dataclass

import numpy as np

from . import fans, loader, params as p

COMMAND_MAGIC = 0x534E
PROTOCOL_VERSION = 1
COMMAND_HEADER = ">HBBHHHH"
COMMAND_HEADER_BYTES = 12
MAX_PAYLOAD = 1440
REPLY_BIT = 0x80
COMMAND_PORT = 5000

# Opcodes
OPEN = 0x01
READ = 0x02
WRITE = 0x03
SLOT_WRITE = 0x10
SLOT_COMMIT = 0x11
SLOT_SELECT = 0x12
SNAPSHOT = 0x20

# Statuses
OK = 0
BAD_SESSION = 1
BAD_OPCODE = 2
BAD_ADDRESS = 3
BAD_VALUE = 4
SLOT_BUSY = 5
BUSY = 6

# Slot states
EMPTY = 0
CHECKING = 1
COMMITTED = 2
REJECTED = 3
PENDING = 4
LOADING = 5
ACTIVE = 6
WRITABLE = (EMPTY, COMMITTED, REJECTED)
SLOTS = 4
SLOT_DATA_MAX = 1424
READ_MAX = 64
WRITE_MAX = 64

# Data datagrams
DATA_MAGIC = 0x5344
DATA_HEADER = ">HBBIIHHHHI"
DATA_HEADER_BYTES = 24
TYPE_VOLUME = 1
TYPE_SNAPSHOT = 2
TYPE_FAN_HEADER = 3
DATA_FLAG_LINK_ERROR = 1 << 0
DATA_FLAG_UNDERFLOW = 1 << 1
DATA_FLAG_LAST = 1 << 2
BINS_PER_DATAGRAM = 2
SNAPSHOT_SAMPLES = 4096
SAMPLES_PER_DATAGRAM = 4


# Command and reply headers

@dataclass
class Command:
    opcode: int
    session: int
    sequence: int
    payload: bytes
    length: int
    magic: int = COMMAND_MAGIC
    version: int = PROTOCOL_VERSION


def pack_command(opcode, session, sequence, payload=b"", length=None):
    length = len(payload) if length is None else length
    return struct.pack(COMMAND_HEADER, COMMAND_MAGIC, PROTOCOL_VERSION, opcode,
                       session, sequence, length, 0) + bytes(payload)


def parse_command(data):
    """Header and payload of a command or reply, None when too short."""
    if len(data) < COMMAND_HEADER_BYTES:
        return None
    magic, version, opcode, session, sequence, length, _ = struct.unpack(
        COMMAND_HEADER, bytes(data[:COMMAND_HEADER_BYTES]))
    return Command(opcode, session, sequence, bytes(data[COMMAND_HEADER_BYTES:]), length,
                   magic, version)


def pack_reply(command, status, body=b""):
    payload = bytes([status]) + bytes(body)
    return pack_command(command.opcode | REPLY_BIT, command.session, command.sequence, payload)


def parse_reply(data):
    """(Command header, status, body after the status byte)."""
    reply = parse_command(data)
    if reply is None or len(reply.payload) < 1:
        raise ValueError("reply too short")
    return reply, reply.payload[0], reply.payload[1:]


# Command payloads

def open_payload(nonce):
    return struct.pack(">I", nonce)


def read_payload(address, count):
    return struct.pack(">HB", address, count)


def write_payload(pairs):
    return b"".join(struct.pack(">HI", address, value) for address, value in pairs)


def slot_write_payload(slot, offset, data):
    return struct.pack(">BBI", slot, 0, offset) + bytes(data)


def slot_commit_payload(slot, length, crc):
    return struct.pack(">BBII", slot, 0, length, crc)


def slot_select_payload(slot):
    return bytes([slot])


def image_crc(image):
    """CRC-32 of IEEE 802.3, as SLOT_COMMIT carries it."""
    return zlib.crc32(bytes(image)) & 0xFFFFFFFF


# Data datagrams

@dataclass
class DataHeader:
    kind: int
    layer: int
    number: int
    ping: int
    first: int
    count: int
    width: int
    flags: int
    table_id: int

    def pack(self):
        return struct.pack(DATA_HEADER, DATA_MAGIC, self.kind, self.layer, self.number,
                           self.ping, self.first, self.count, self.width, self.flags,
                           self.table_id)

    @classmethod
    def unpack(cls, data):
        fields = struct.unpack(DATA_HEADER, bytes(data[:DATA_HEADER_BYTES]))
        if fields[0] != DATA_MAGIC:
            raise ValueError("bad data datagram magic")
        return cls(*fields[1:])


def volume_flags(headers):
    flags = 0
    for header in headers:
        if header.flags & fans.FLAG_LINK_ERROR:
            flags |= DATA_FLAG_LINK_ERROR
        if header.flags & fans.FLAG_UNDERFLOW:
            flags |= DATA_FLAG_UNDERFLOW
    return flags


def volume_datagrams(volume, number, first_ping, headers, table_id):
    """Payloads of one volume: layers 0 to 7 of each bin pair, then eight fan headers.

    volume is uint16 [layer][bin][beam] and headers the fan headers of
    sectors 0 to 7.  The last fan header datagram carries the last flag.
    """
    volume = np.asarray(volume)
    layers, bin_count, beams = volume.shape
    flags = volume_flags(headers)
    payloads = []
    for first in range(0, bin_count, BINS_PER_DATAGRAM):
        for layer in range(layers):
            block = volume[layer, first:first + BINS_PER_DATAGRAM]
            header = DataHeader(TYPE_VOLUME, layer, number, first_ping, first, len(block),
                                beams, flags, table_id)
            payloads.append(header.pack() + block.astype(">u2").tobytes())
    for index, fan in enumerate(headers):
        last = DATA_FLAG_LAST if index == len(headers) - 1 else 0
        header = DataHeader(TYPE_FAN_HEADER, 0, number, first_ping, 0, 0, beams,
                            flags | last, table_id)
        payloads.append(header.pack() + fan.pack(">"))
    return payloads


def snapshot_window(baseband_i, baseband_q, ping_start_output, snap_start):
    """The 4,096 down-converter outputs of a snapshot, each [sample, stave]."""
    first = ping_start_output + snap_start
    window = slice(first, first + SNAPSHOT_SAMPLES)
    if first + SNAPSHOT_SAMPLES > len(baseband_i):
        raise ValueError("snapshot window runs past the stream")
    return baseband_i[window], baseband_q[window]


def snapshot_datagrams(snap_i, snap_q, number, ping, first_sample, table_id, flags=0):
    """Payloads of a snapshot of [sample, stave] I and Q, four samples each."""
    snap_i = np.asarray(snap_i)
    snap_q = np.asarray(snap_q)
    samples, staves = snap_i.shape
    payloads = []
    for first in range(0, samples, SAMPLES_PER_DATAGRAM):
        count = min(SAMPLES_PER_DATAGRAM, samples - first)
        last = DATA_FLAG_LAST if first + count == samples else 0
        header = DataHeader(TYPE_SNAPSHOT, 0, number, ping, first_sample + first, count,
                            staves, flags | last, table_id)
        body = np.stack([snap_i[first:first + count], snap_q[first:first + count]], axis=2)
        payloads.append(header.pack() + body.astype(">i2").tobytes())
    return payloads


# Ethernet, IPv4, UDP, ARP and ICMP

ETHERTYPE_IPV4 = 0x0800
ETHERTYPE_ARP = 0x0806
PROTOCOL_ICMP = 1
PROTOCOL_UDP = 17
PREAMBLE = bytes([0x55] * 7 + [0xD5])
MIN_FRAME = 60
MAX_FRAME = 1514
BROADCAST = bytes([0xFF] * 6)


def ones_complement(data):
    data = bytes(data) + (b"\0" if len(data) % 2 else b"")
    total = sum(struct.unpack(f">{len(data) // 2}H", data))
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return ~total & 0xFFFF


def fcs(frame):
    """Frame check sequence, least significant byte first as sent."""
    return struct.pack("<I", zlib.crc32(bytes(frame)) & 0xFFFFFFFF)


def ethernet_frame(destination, source, ethertype, payload):
    """Frame with padding and FCS, without preamble."""
    body = bytes(destination) + bytes(source) + struct.pack(">H", ethertype) + bytes(payload)
    body += bytes(max(0, MIN_FRAME - len(body)))
    return body + fcs(body)


def parse_ethernet(frame):
    """(destination, source, ethertype, payload) or None on a bad FCS or length."""
    frame = bytes(frame)
    if frame[:8] == PREAMBLE:
        frame = frame[8:]
    if len(frame) < MIN_FRAME + 4 or len(frame) > MAX_FRAME + 4:
        return None
    if fcs(frame[:-4]) != frame[-4:]:
        return None
    ethertype = struct.unpack(">H", frame[12:14])[0]
    return frame[0:6], frame[6:12], ethertype, frame[14:-4]


def ipv4_packet(source, destination, protocol, payload, identification=0, ttl=64):
    header = struct.pack(">BBHHHBBH4s4s", 0x45, 0, 20 + len(payload), identification, 0x4000,
                         ttl, protocol, 0, bytes(source), bytes(destination))
    checksum = ones_complement(header)
    return header[:10] + struct.pack(">H", checksum) + header[12:] + bytes(payload)


def parse_ipv4(packet):
    """(source, destination, protocol, payload) or None when malformed."""
    packet = bytes(packet)
    if len(packet) < 20 or packet[0] != 0x45 or ones_complement(packet[:20]) != 0:
        return None
    total = struct.unpack(">H", packet[2:4])[0]
    if total < 20 or total > len(packet):
        return None
    return packet[12:16], packet[16:20], packet[9], packet[20:total]


def udp_datagram(source_ip, destination_ip, source_port, destination_port, payload, checksum=True):
    length = 8 + len(payload)
    header = struct.pack(">HHHH", source_port, destination_port, length, 0)
    value = 0
    if checksum:
        pseudo = bytes(source_ip) + bytes(destination_ip) + struct.pack(">BBH", 0, PROTOCOL_UDP, length)
        value = ones_complement(pseudo + header + bytes(payload)) or 0xFFFF
    return header[:6] + struct.pack(">H", value) + bytes(payload)


def parse_udp(source_ip, destination_ip, datagram):
    """(source port, destination port, payload) or None; a zero checksum is not checked."""
    datagram = bytes(datagram)
    if len(datagram) < 8:
        return None
    source_port, destination_port, length, checksum = struct.unpack(">HHHH", datagram[:8])
    if length < 8 or length > len(datagram):
        return None
    if checksum:
        pseudo = bytes(source_ip) + bytes(destination_ip) + struct.pack(">BBH", 0, PROTOCOL_UDP, length)
        if ones_complement(pseudo + datagram[:length]) != 0:
            return None
    return source_port, destination_port, datagram[8:length]


def udp_frame(source_mac, destination_mac, source_ip, destination_ip, source_port,
              destination_port, payload, identification=0):
    udp = udp_datagram(source_ip, destination_ip, source_port, destination_port, payload)
    ip = ipv4_packet(source_ip, destination_ip, PROTOCOL_UDP, udp, identification)
    return ethernet_frame(destination_mac, source_mac, ETHERTYPE_IPV4, ip)


def arp_packet(operation, sender_mac, sender_ip, target_mac, target_ip):
    return struct.pack(">HHBBH6s4s6s4s", 1, ETHERTYPE_IPV4, 6, 4, operation, bytes(sender_mac),
                       bytes(sender_ip), bytes(target_mac), bytes(target_ip))


def parse_arp(packet):
    """(operation, sender MAC, sender IP, target MAC, target IP) or None."""
    if len(packet) < 28:
        return None
    hardware, protocol, hlen, plen, operation, smac, sip, tmac, tip = struct.unpack(
        ">HHBBH6s4s6s4s", bytes(packet[:28]))
    if (hardware, protocol, hlen, plen) != (1, ETHERTYPE_IPV4, 6, 4):
        return None
    return operation, smac, sip, tmac, tip


def icmp_echo(kind, identifier, sequence, data):
    """ICMP echo request (kind 8) or reply (kind 0)."""
    header = struct.pack(">BBHHH", kind, 0, 0, identifier, sequence)
    checksum = ones_complement(header + bytes(data))
    return header[:2] + struct.pack(">H", checksum) + header[4:] + bytes(data)


def mac_bytes(value):
    return int(value).to_bytes(6, "big")


def ip_bytes(value):
    return int(value).to_bytes(4, "big")


# Register file

ID_VALUE = 0x534F4E31
COUNTERS = range(0x0080, 0x00AC, 4)
PING_NUMBER = 0x00AC
VOLUME_NUMBER = 0x00B0
RX_DELAY = 0x0048
RX_DELAY_TRIAL = 0x004C
RX_DELAY_CONFIRM = 0x0050
TRIAL_GOOD = 0x0054
TRIAL_BAD = 0x0058
RX_DELAY_BUILT_IN = 39
LANE_EYE = range(0x00C0, 0x00E0, 4)
IMAGE_RELEASE, IMAGE_COMMIT, IMAGE_SEED = 0x00E0, 0x00E4, 0x00E8
READ_ONLY = (0x0000, 0x0004, 0x0008, 0x0024, 0x0028, 0x002C, PING_NUMBER, VOLUME_NUMBER,
             RX_DELAY, TRIAL_GOOD, TRIAL_BAD, *LANE_EYE, IMAGE_RELEASE, IMAGE_COMMIT, IMAGE_SEED)
MERGE_BASE = 0x0100
PROJ_BASE = 0x0400

DEFAULTS = {
    0x000C: 0, 0x0010: p.DEFAULT_PING_SAMPLES, 0x0014: 8, 0x0018: 0x00FAC688,
    0x001C: p.DEFAULT_BINS, 0x0020: p.DEFAULT_DETECT_SHIFT, 0x0030: 0x0253,
    0x0034: 0x4F4E4152, 0x0038: 0xC0A80132, 0x003C: 5001, 0x0040: 0, 0x0044: 5000,
}
NAMES = {
    "CONTROL": 0x000C, "PING_SAMPLES": 0x0010, "PULSE_CYCLES": 0x0014,
    "SECTOR_ORDER": 0x0018, "BINS": 0x001C, "DETECT_SHIFT": 0x0020, "MAC_HIGH": 0x0030,
    "MAC_LOW": 0x0034, "IP_ADDRESS": 0x0038, "DATA_PORT": 0x003C, "SNAP_START": 0x0040,
    "VOLUME_PACE": 0x0044,
}


def register_limits(address, registers):
    """(low, high, extra rule) of a writable register, or None when not writable."""
    fixed = {
        0x000C: (0, 0x1F01), 0x0010: (256, 0xFFFF), 0x0014: (p.MIN_PULSE_CYCLES, p.MAX_PULSE_CYCLES),
        0x0018: (0, 0xFFFFFF), 0x0020: (0, 63), 0x0030: (0, 0xFFFF),
        0x0034: (0, 0xFFFFFFFF), 0x0038: (0, 0xFFFFFFFF), 0x003C: (0, 0xFFFF),
        0x0040: (0, 0xFFFF), 0x0044: (0, 0xFFFF),
    }
    if address in fixed:
        return fixed[address]
    if address == 0x001C:
        return 16, min(p.MAX_BINS, registers[0x0010] // 4)
    if MERGE_BASE <= address < MERGE_BASE + 4 * 64:
        return 0, 0xFFFF
    if PROJ_BASE <= address < PROJ_BASE + 4 * 128:
        return 0, 4095
    return None


class CommandExecutor:
    """Golden model of the host port's command execution.

    handle() takes one UDP payload addressed to port 5000 and returns the
    reply payload or None.  Decisions where the interface is silent:

    * A datagram with a wrong magic or version, or shorter than its
      header, is dropped without a reply.
    * A payload length field above 1,440 or different from the bytes
      present gives BAD_OPCODE under the normal sequence rule.
    * WRITE applies every acceptable pair in order, the refused ones
      being skipped.  The reply gives the status and index of the first
      refused pair, or OK and the pair count when none was refused.
      CONTROL accepts only bits 0 and 8 to 12, and a value with other
      bits is BAD_VALUE.  Counters are cleared by any write.  Writes to
      the other read-only registers are BAD_ADDRESS.
    * READ reads count consecutive words from the address.
    * Replies with a status other than OK carry only the status byte,
      except WRITE, which always carries the index.
    * A slot number above 3 or a slot byte range past 1 MiB is
      BAD_ADDRESS.  A commit whose length exceeds the slot is rejected
      with reason 2.  A passing check leaves SLOT_ERROR unchanged.
    * A trial or confirm of the receive delay takes the cells to their
      word at once, and the model counts no trial frames.  trial_timeout()
      ends a running trial as its time-out would.
    """

    def __init__(self, checker=None):
        self.registers = dict(DEFAULTS)
        for layer in range(p.SECTORS):
            for sector in range(p.SECTORS):
                value = p.MERGE_WEIGHT_ONE if layer == sector else 0
                self.registers[MERGE_BASE + 4 * (8 * layer + sector)] = value
        for index in range(128):
            self.registers[PROJ_BASE + 4 * index] = 0
        for address in COUNTERS:
            self.registers[address] = 0
        self.registers[PING_NUMBER] = 0
        self.registers[VOLUME_NUMBER] = 0
        self.registers[TRIAL_GOOD] = 0
        self.registers[TRIAL_BAD] = 0
        self.rx_working = RX_DELAY_BUILT_IN
        self.rx_trial = None
        self.rx_trial_value = 0
        self.status_bits = 0
        self.version = 0x00010000

        self.session = 0
        self.session_open = False
        self.nonce = None
        self.last_sequence = 0
        self.stored_reply = None

        self.slots = [bytearray(p.SLOT_BYTES) for _ in range(SLOTS)]
        self.slot_state = [EMPTY] * SLOTS
        self.slot_error = [0] * SLOTS
        self.checker = checker or loader.check
        self.snapshot_armed = False
        self.snapshot_running = False

    # Register file

    def slot_select_value(self):
        value = 0
        if ACTIVE in self.slot_state:
            value |= self.slot_state.index(ACTIVE) | 1 << 4
        waiting = [s for s in range(SLOTS) if self.slot_state[s] == PENDING]
        waiting = waiting or [s for s in range(SLOTS) if self.slot_state[s] == LOADING]
        if waiting:
            value |= waiting[0] << 8 | 1 << 12
        return value

    def read_register(self, address):
        if address == 0x0000:
            return ID_VALUE
        if address == 0x0004:
            return self.version
        if address == 0x0008:
            return self.status_bits
        if address == 0x0024:
            return self.slot_select_value()
        if address == 0x0028:
            return sum(state << 4 * s for s, state in enumerate(self.slot_state))
        if address == 0x002C:
            return sum(reason << 4 * s for s, reason in enumerate(self.slot_error))
        if address == RX_DELAY:
            running = self.rx_trial is not None
            cells = self.rx_trial if running else self.rx_working
            return self.rx_working | cells << 8 | running << 16 | 1 << 17
        if address == RX_DELAY_TRIAL:
            return self.rx_trial_value
        return self.registers.get(address, 0)

    def write_receive_delay(self, address, value):
        """A trial or confirm write; the cells are taken to reach a word at once."""
        if address == RX_DELAY_TRIAL:
            if value & 0xFF80 or not value >> 16:
                return BAD_VALUE
            if self.rx_trial is not None:
                return BUSY
            self.rx_trial = value & 0x7F
            self.rx_trial_value = value
            self.registers[TRIAL_GOOD] = self.registers[TRIAL_BAD] = 0
            return OK
        if self.rx_trial is None or value != self.rx_trial:
            return BAD_VALUE
        self.rx_working, self.rx_trial = self.rx_trial, None
        return OK

    def trial_timeout(self):
        """The running trial reaches its time-out."""
        self.rx_trial = None

    def write_register(self, address, value):
        if address in (RX_DELAY_TRIAL, RX_DELAY_CONFIRM):
            return self.write_receive_delay(address, value)
        if address in COUNTERS:
            self.registers[address] = 0
            return OK
        limits = register_limits(address, self.registers)
        if limits is None:
            return BAD_ADDRESS
        low, high = limits
        if address == 0x000C:
            if value & ~high:
                return BAD_VALUE
        elif not low <= value <= high or (address == 0x001C and value % 2):
            return BAD_VALUE
        self.registers[address] = value
        return OK

    def count(self, name):
        address = {"dropped": 0x80, "orphan_mark": 0x84, "orphan_ping": 0x88,
                   "underflow": 0x8C, "not_loaded": 0x90, "abandoned": 0x94,
                   "link_lost": 0x98, "realign": 0x9C, "crc": 0xA0, "rx_bad": 0xA4,
                   "duty": 0xA8}[name]
        self.registers[address] = min(0xFFFFFFFF, self.registers[address] + 1)

    # Commands

    def handle(self, data):
        command = parse_command(data)
        if command is None or command.magic != COMMAND_MAGIC or command.version != PROTOCOL_VERSION:
            return None

        # Open or check the session
        if command.opcode == OPEN:
            return self.open(command)
        if not self.session_open or command.session != self.session:
            return pack_reply(command, BAD_SESSION)

        # Apply the sequence and replay rule
        if command.sequence == self.last_sequence and self.stored_reply is not None:
            return self.stored_reply
        if command.sequence != (self.last_sequence + 1) & 0xFFFF:
            return None
        reply = self.execute(command)
        self.last_sequence = command.sequence
        self.stored_reply = reply
        return reply

    def open(self, command):
        if len(command.payload) != 4 or command.length != 4:
            return pack_reply(command, BAD_OPCODE)
        nonce = struct.unpack(">I", command.payload)[0]
        if not (self.session_open and nonce == self.nonce):
            self.session = self.session % 0xFFFF + 1
            self.session_open = True
            self.nonce = nonce
            self.last_sequence = 0
            self.stored_reply = None
        return pack_reply(command, OK, struct.pack(">HI", self.session, nonce))

    def execute(self, command):
        payload = command.payload
        if command.length > MAX_PAYLOAD or command.length != len(payload):
            return pack_reply(command, BAD_OPCODE)
        handlers = {READ: self.command_read, WRITE: self.command_write,
                    SLOT_WRITE: self.command_slot_write, SLOT_COMMIT: self.command_slot_commit,
                    SLOT_SELECT: self.command_slot_select, SNAPSHOT: self.command_snapshot}
        handler = handlers.get(command.opcode)
        if handler is None:
            return pack_reply(command, BAD_OPCODE)
        status, body = handler(payload)
        return pack_reply(command, status, body if status == OK or command.opcode == WRITE else b"")

    def command_read(self, payload):
        if len(payload) != 3:
            return BAD_OPCODE, b""
        address, count = struct.unpack(">HB", payload)
        if not 1 <= count <= READ_MAX:
            return BAD_OPCODE, b""
        values = [self.read_register(address + 4 * i) for i in range(count)]
        return OK, b"".join(struct.pack(">I", v) for v in values)

    def command_write(self, payload):
        if not payload or len(payload) % 6 or len(payload) // 6 > WRITE_MAX:
            return BAD_OPCODE, b""
        pairs = [struct.unpack(">HI", payload[i:i + 6]) for i in range(0, len(payload), 6)]
        first_status, first_index = OK, len(pairs)
        for index, (address, value) in enumerate(pairs):
            status = self.write_register(address, value)
            if status != OK and first_status == OK:
                first_status, first_index = status, index
        return first_status, bytes([first_index])

    def command_slot_write(self, payload):
        data_bytes = len(payload) - 6
        if data_bytes < 4 or data_bytes > SLOT_DATA_MAX or data_bytes % 4:
            return BAD_OPCODE, b""
        slot, _, offset = struct.unpack(">BBI", payload[:6])
        if slot >= SLOTS or offset % 4 or offset + data_bytes > p.SLOT_BYTES:
            return BAD_ADDRESS, b""
        if self.slot_state[slot] not in WRITABLE:
            return SLOT_BUSY, b""
        self.slots[slot][offset:offset + data_bytes] = payload[6:]
        self.slot_state[slot] = EMPTY
        return OK, b""

    def command_slot_commit(self, payload):
        if len(payload) != 10:
            return BAD_OPCODE, b""
        slot, _, length, crc = struct.unpack(">BBII", payload)
        if slot >= SLOTS:
            return BAD_ADDRESS, b""
        if self.slot_state[slot] not in WRITABLE or CHECKING in self.slot_state:
            return SLOT_BUSY, b""
        self.slot_state[slot] = CHECKING
        reason = 2 if length > p.SLOT_BYTES else self.checker(bytes(self.slots[slot][:length]), length, crc)
        self.finish_check(slot, reason)
        return OK, b""

    def finish_check(self, slot, reason):
        self.slot_state[slot] = COMMITTED if reason == 0 else REJECTED
        if reason:
            self.slot_error[slot] = reason

    def command_slot_select(self, payload):
        if len(payload) != 1:
            return BAD_OPCODE, b""
        slot = payload[0]
        if slot >= SLOTS:
            return BAD_ADDRESS, b""
        if self.slot_state[slot] in (PENDING, LOADING):
            return OK, b""
        if self.slot_state[slot] == ACTIVE:
            if LOADING in self.slot_state:
                return SLOT_BUSY, b""
            for other in range(SLOTS):
                if self.slot_state[other] == PENDING:
                    self.slot_state[other] = COMMITTED
            return OK, b""
        if self.slot_state[slot] != COMMITTED:
            return SLOT_BUSY, b""
        for other in range(SLOTS):
            if self.slot_state[other] == PENDING:
                self.slot_state[other] = COMMITTED
        self.slot_state[slot] = PENDING
        return OK, b""

    def command_snapshot(self, payload):
        if payload:
            return BAD_OPCODE, b""
        if self.snapshot_armed or self.snapshot_running:
            return BUSY, b""
        self.snapshot_armed = True
        return OK, b""

    # Ping boundary events

    def start_load(self):
        """Spare bank load after the last record of a ping.  Returns the slot loaded or None."""
        if PENDING in self.slot_state:
            slot = self.slot_state.index(PENDING)
            self.slot_state[slot] = LOADING
            return slot
        if ACTIVE in self.slot_state:
            return self.slot_state.index(ACTIVE)
        return None

    def ping_boundary(self):
        """The loaded slot becomes active and the one it replaced committed."""
        if LOADING in self.slot_state:
            slot = self.slot_state.index(LOADING)
            if ACTIVE in self.slot_state:
                self.slot_state[self.slot_state.index(ACTIVE)] = COMMITTED
            self.slot_state[slot] = ACTIVE


class Station:
    """Frame-level golden model: ARP, ICMP echo and the command port."""

    def __init__(self, executor=None):
        self.executor = executor or CommandExecutor()
        self.host = None
        self.identification = 0

    @property
    def mac(self):
        registers = self.executor.registers
        return mac_bytes(registers[0x0030] << 32 | registers[0x0034])

    @property
    def ip(self):
        return ip_bytes(self.executor.registers[0x0038])

    def receive(self, frame):
        """Response frames, if any, to one received frame."""
        parsed = parse_ethernet(frame)
        if parsed is None:
            self.executor.count("rx_bad")
            return []
        destination, source, ethertype, payload = parsed
        if destination not in (self.mac, BROADCAST):
            return []

        # Answer address resolution
        if ethertype == ETHERTYPE_ARP:
            arp = parse_arp(payload)
            if arp and arp[0] == 1 and arp[4] == self.ip:
                reply = arp_packet(2, self.mac, self.ip, arp[1], arp[2])
                return [ethernet_frame(arp[1], self.mac, ETHERTYPE_ARP, reply)]
            return []
        if ethertype != ETHERTYPE_IPV4 or destination != self.mac:
            return []
        ip = parse_ipv4(payload)
        if ip is None or ip[1] != self.ip:
            return []
        source_ip, _, protocol, body = ip

        # Answer echo requests
        if protocol == PROTOCOL_ICMP and len(body) >= 8 and body[0] == 8 and ones_complement(body) == 0:
            identifier, sequence = struct.unpack(">HH", body[4:8])
            reply = icmp_echo(0, identifier, sequence, body[8:])
            return [self.ip_frame(source, source_ip, PROTOCOL_ICMP, reply)]

        # Execute commands
        if protocol == PROTOCOL_UDP:
            udp = parse_udp(source_ip, self.ip, body)
            if udp is None or udp[1] != COMMAND_PORT:
                return []
            reply = self.executor.handle(udp[2])
            command = parse_command(udp[2])
            if reply is not None and command.opcode == OPEN and reply[COMMAND_HEADER_BYTES] == OK:
                self.host = (source, source_ip, udp[0])
            if reply is None:
                return []
            datagram = udp_datagram(self.ip, source_ip, COMMAND_PORT, udp[0], reply)
            return [self.ip_frame(source, source_ip, PROTOCOL_UDP, datagram)]
        return []

    def ip_frame(self, mac, ip, protocol, body):
        packet = ipv4_packet(self.ip, ip, protocol, body, self.identification)
        self.identification = (self.identification + 1) & 0xFFFF
        return ethernet_frame(mac, self.mac, ETHERTYPE_IPV4, packet)

    def data_frame(self, payload):
        """A data datagram from port 5000 to the host of the open session, at DATA_PORT."""
        if self.host is None:
            raise ValueError("no session open")
        mac, ip, _ = self.host
        datagram = udp_datagram(self.ip, ip, COMMAND_PORT, self.executor.registers[0x003C], payload)
        return self.ip_frame(mac, ip, PROTOCOL_UDP, datagram)
