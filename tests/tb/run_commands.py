"""Command port through the pins: refused commands, every register, the receive counter and sessions."""

import argparse
import os
import struct
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "tests" / "tb"))

import host_script as h  # noqa: E402
import run_tb  # noqa: E402
from sonar import datagrams as d  # noqa: E402

results = run_tb.results
NONCES = (0x0C0FFEE1, 0x0C0FFEE2)
COUNT_RX_BAD = 0x00A4
SLOT_SELECT = 0x0024
SLOT_STATE = 0x0028
CHECK_WAIT_US = 500
DETECT_SHIFT = 0x0020
CORE_RESET = 0x200

# Host restarts across core resets, each host with a nonce of its own
RESTART_NONCES = (0x5E55_000A, 0x5E55_000B)
ROW_NONCE = 0x5E55_1000
PLL_NONCES = (0x5E55_200A, 0x5E55_200B)
RESTART_WAIT_US = 40
RESETS_IN_A_ROW = 14
OSC_STOP_US = 20
RELOCK_WAIT_US = 60

# Registers whose value depends on the link and the power-up history
RUNTIME = {0x0008} | set(d.COUNTERS) | set(d.LANE_EYE) | {d.IMAGE_RELEASE, d.IMAGE_COMMIT, d.IMAGE_SEED}


def command_frame(opcode, payload, length=None):
    """Command to port 5000 whose length field may differ from its payload."""
    body = d.pack_command(opcode, 0, 0, payload, length)
    udp = d.udp_datagram(h.HOST_IP, h.STATION_IP, h.HOST_PORT, d.COMMAND_PORT, body, checksum=False)
    ip = d.ipv4_packet(h.HOST_IP, h.STATION_IP, d.PROTOCOL_UDP, udp)
    return h.frame_without_fcs(h.STATION_MAC, h.HOST_MAC, d.ETHERTYPE_IPV4, ip)


class Session:
    """Script lines with the reply of the model's executor for each command."""

    def __init__(self):
        self.executor = d.CommandExecutor()
        self.lines = []
        self.commands = 0

    def send(self, opcode, payload, length=None, whole_reply=True):
        sequence = 0 if opcode == d.OPEN else self.executor.last_sequence + 1
        session = 0 if opcode == d.OPEN else self.executor.session
        reply = self.executor.handle(d.pack_command(opcode, session, sequence, payload, length))
        if reply is None:
            raise ValueError(f"the model gives no reply to opcode {opcode:02x}")
        _, status, _ = d.parse_reply(reply)
        self.lines.append(f"command {h.REPLY_TIMEOUT_US} {h.RETRIES} {status} "
                          f"{command_frame(opcode, payload, length).hex()}")
        if whole_reply:
            self.lines.append(f"expect_bytes 0 {reply[d.COMMAND_HEADER_BYTES:].hex()}")
        self.commands += 1

    def read(self, address, count):
        """Read words, in runs that either depend on the run or are compared whole."""
        while count:
            steady = address not in RUNTIME
            length = 1
            while length < count and (address + 4 * length not in RUNTIME) == steady:
                length += 1
            self.send(d.READ, d.read_payload(address, length), whole_reply=steady)
            address, count = address + 4 * length, count - length

    def write(self, pairs):
        self.send(d.WRITE, d.write_payload(pairs))


def refused_commands(session):
    """Every shape, address and value that the command port must refuse."""
    session.send(d.READ, struct.pack(">H", 0x0000))
    session.send(d.READ, d.read_payload(0x0000, 0))
    session.send(d.READ, d.read_payload(0x0000, d.READ_MAX + 1))
    session.send(d.READ, d.read_payload(0x0000, 1), length=4)
    session.send(d.READ, d.read_payload(0x0000, 1), length=d.MAX_PAYLOAD + 1)
    session.send(d.WRITE, b"")
    session.send(d.WRITE, d.write_payload([(0x0044, 40)]) + b"\x00")
    session.send(d.WRITE, d.write_payload([(0x0044, 40)] * (d.WRITE_MAX + 1)))
    session.write([(0x0000, 1)])
    session.write([(0x0048, 1)])
    session.write([(d.TRIAL_GOOD, 0), (d.TRIAL_BAD, 0)])
    session.write([(d.RX_DELAY_TRIAL, 45)])
    session.write([(d.RX_DELAY_TRIAL, 0x00140080)])
    session.write([(d.RX_DELAY_CONFIRM, d.RX_DELAY_BUILT_IN)])
    session.write([(0x001C, 33)])
    session.write([(0x0020, 64)])
    session.write([(0x000C, 0x2)])
    session.write([(0x0010, 255)])
    session.write([(d.PROJ_BASE, 4096)])
    session.write([(0x0044, 41), (0x0000, 1), (0x0040, 7), (0x0020, 99)])
    session.send(d.SLOT_WRITE, d.slot_write_payload(2, 0, b""))
    session.send(d.SLOT_WRITE, d.slot_write_payload(2, 0, bytes(6)))
    session.send(d.SLOT_WRITE, d.slot_write_payload(4, 0, bytes(4)))
    session.send(d.SLOT_WRITE, d.slot_write_payload(2, 2, bytes(4)))
    session.send(d.SLOT_WRITE, d.slot_write_payload(2, (1 << 20) - 4, bytes(8)))
    session.send(d.SLOT_COMMIT, d.slot_commit_payload(2, 64, 0)[:9])
    session.send(d.SLOT_COMMIT, d.slot_commit_payload(4, 64, 0))
    session.send(d.SLOT_SELECT, b"")
    session.send(d.SLOT_SELECT, bytes(2))
    session.send(d.SLOT_SELECT, bytes([4]))
    session.send(d.SLOT_SELECT, bytes([1]))
    session.send(d.SNAPSHOT, bytes(1))
    session.send(0x04, b"")
    session.send(0x30, bytes(4))


def registers(session):
    """Read every register, write every writable one and read it back."""
    session.read(0x0000, 0x40)
    for start in range(0x0100, 0x0800, 4 * d.READ_MAX):
        session.read(start, d.READ_MAX)
    session.write([(0x0010, 512), (0x0014, 20), (0x0018, 0x00123456), (0x001C, 96),
                   (0x0020, 20), (0x0040, 0x0123), (0x0044, 77)])
    session.write([(0x0030, d.DEFAULTS[0x0030]), (0x0034, d.DEFAULTS[0x0034]),
                   (0x0038, d.DEFAULTS[0x0038]), (0x003C, 5003)])
    session.write([(d.MERGE_BASE + 4 * index, 0x1000 + 37 * index) for index in range(0, 64, 9)])
    session.write([(d.PROJ_BASE + 4 * index, 4095 - 29 * index) for index in range(0, 128, 13)])
    session.read(0x0000, 0x40)
    session.read(d.MERGE_BASE, 64)
    session.read(d.PROJ_BASE, 64)
    session.read(d.PROJ_BASE + 0x100, 64)


def table_checks(session):
    """Slot images that the checker must reject, one reason each."""
    image = bytes(range(64)) + bytes(range(2))
    session.send(d.SLOT_WRITE, d.slot_write_payload(2, 0, image + bytes(2)))
    for length, crc in ((len(image), d.image_crc(image) ^ 1), (len(image), d.image_crc(image)),
                        ((1 << 20) + 4, 0)):
        session.send(d.SLOT_COMMIT, d.slot_commit_payload(2, length, crc))
        session.lines.append(f"wait_us {CHECK_WAIT_US}")
        session.read(SLOT_SELECT, 3)
    session.send(d.SLOT_SELECT, bytes([2]))


def receive_counter(session):
    """Frames that the receiver drops and counts, and a counter cleared by a write."""
    session.write([(COUNT_RX_BAD, 0)])
    oversized = d.udp_datagram(h.HOST_IP, h.STATION_IP, h.HOST_PORT, d.COMMAND_PORT, bytes(1600))
    ip = d.ipv4_packet(h.HOST_IP, h.STATION_IP, d.PROTOCOL_UDP, oversized)
    session.lines.append("send " + h.frame_without_fcs(h.STATION_MAC, h.HOST_MAC, d.ETHERTYPE_IPV4, ip).hex())
    session.lines.append("send_bad_fcs " + command_frame(d.READ, d.read_payload(0x0000, 1)).hex())
    for _ in range(2):
        session.executor.count("rx_bad")
    session.lines.append("wait_us 50")
    session.send(d.READ, d.read_payload(COUNT_RX_BAD, 1))


def command_script(path):
    """ARP, OPEN, the refused commands, the registers, the checker, the counter, a snapshot."""
    session = Session()
    session.lines.append("send " + h.arp_request().hex())
    session.lines.append("expect_arp 200")
    session.send(d.OPEN, d.open_payload(NONCES[0]))
    session.send(d.OPEN, d.open_payload(NONCES[0])[:3])
    session.send(d.OPEN, d.open_payload(NONCES[1]))
    session.lines.append("mark refused")
    refused_commands(session)
    session.lines.append("mark registers")
    registers(session)
    session.lines.append("mark checker")
    table_checks(session)
    session.lines.append("mark counter")
    receive_counter(session)

    # Arm a snapshot twice, so the second finds it busy; nothing runs, so it stays armed
    session.send(d.SNAPSHOT, b"")
    session.send(d.SNAPSHOT, b"")

    # An Ethernet reset with frames around it, for the receive port checks
    session.lines.append("mark reset_eth")
    script = h.Script()
    h.ethernet_reset(script, control=0x0)
    session.lines += script.lines
    Path(path).write_text("\n".join(session.lines) + "\n")
    return session.commands


def core_reset(script):
    """Send the core reset once, judge that it gets no reply, and wait before the next OPEN."""
    frame = h.command_frame(d.WRITE, 0, d.write_payload([(h.CONTROL, CORE_RESET)]))
    script.lines.append(f"inject 0 1 0 {RESTART_WAIT_US} 0 {frame.hex()}")


def open_new_session(script, nonce):
    script.command(d.OPEN, d.open_payload(nonce))
    script.lines.append("expect_new_session")
    script.lines.append(f"expect_bytes 3 {nonce:08x}")


def restart_after(script, nonces, cut):
    """OPEN, write DETECT_SHIFT, cut the session, OPEN again, replay the write, read it back."""
    open_new_session(script, nonces[0])
    script.write_registers([(DETECT_SHIFT, 7)])
    cut(script)
    open_new_session(script, nonces[1])

    # A delayed copy of the write, in the session of the OPEN before, must be refused
    copy = h.command_frame(d.WRITE, 1, d.write_payload([(DETECT_SHIFT, 7)]))
    script.lines.append(f"inject 0 1 3 100 1 {copy.hex()}")
    script.lines.append(f"expect_status {d.BAD_SESSION}")

    # The new session's first command runs and finds the default
    script.read_expect(DETECT_SHIFT, [d.DEFAULTS[DETECT_SHIFT]])
    script.lines.append("expect_length 5")


def stop_oscillator(script):
    script.lines.append(f"osc_stop {OSC_STOP_US}")
    script.lines.append(f"wait_us {OSC_STOP_US + RELOCK_WAIT_US}")


def sessions_script(path):
    """Sessions across core resets from CONTROL and from a loss of lock of PLL A."""
    script = h.Script()
    script.lines.append("send " + h.arp_request().hex())
    script.lines.append("expect_arp 200")

    # Restart the host across one core reset
    script.mark("core_reset")
    restart_after(script, RESTART_NONCES, core_reset)

    # Reset the core again and again, each time followed by an OPEN, with a
    # READ of 64 registers as the first command before the last reset
    script.mark("resets_in_a_row")
    for index in range(RESETS_IN_A_ROW):
        if index == RESETS_IN_A_ROW - 1:
            script.command(d.READ, d.read_payload(0x0000, d.READ_MAX))
            script.lines.append(f"expect_length {1 + 4 * d.READ_MAX}")
        core_reset(script)
        open_new_session(script, ROW_NONCE + index)
    script.read_expect(DETECT_SHIFT, [d.DEFAULTS[DETECT_SHIFT]])
    script.lines.append("expect_length 5")

    # Restart the host across a loss of lock of PLL A
    script.mark("pll_a_lock_lost")
    restart_after(script, PLL_NONCES, stop_oscillator)

    # An Ethernet reset with frames around it, for the receive port checks
    script.mark("reset_eth")
    h.ethernet_reset(script, control=0x0)
    script.write(path)
    return sum(line.startswith(("command ", "inject ")) for line in script.lines)


def coverage_file(plusarg, label):
    """A coverage data plusarg renamed for a second run, so that it does not overwrite the first."""
    prefix = "+verilator+coverage+file+"
    if not plusarg.startswith(prefix):
        return plusarg
    data = Path(plusarg[len(prefix):])
    return prefix + str(data.with_name(f"{data.stem}_{label}{data.suffix}"))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default="build/tb")
    parser.add_argument("--make", default="make")
    parser.add_argument("--plusarg", action="append", default=[],
                        help="extra plusarg for the simulation, for diagnostic runs")
    arguments = parser.parse_args()
    arguments.build = str((ROOT / arguments.build).resolve()) if not os.path.isabs(arguments.build) \
        else arguments.build
    results.build = arguments.build

    work = Path(arguments.build) / "top" / "run_commands"
    work.mkdir(parents=True, exist_ok=True)
    for stale in list(work.glob("*.txt")) + list(work.glob("*.bin")):
        stale.unlink()
    print("Writing the host script from the model's command executor", flush=True)
    count = command_script(work / "host.script")
    results.note(f"{count} commands, each answered as the model answers it")

    sessions = Path(arguments.build) / "top" / "run_sessions"
    sessions.mkdir(parents=True, exist_ok=True)
    for stale in sessions.glob("*.txt"):
        stale.unlink()
    print("Writing the host script of the sessions across core resets", flush=True)
    count = sessions_script(sessions / "host.script")
    results.note(f"{count} commands and injected frames around {RESETS_IN_A_ROW + 1} core resets and an "
                 f"oscillator stop")

    print("Running the command port case", flush=True)
    started = time.time()
    built = run_tb.build(arguments.make, "tb-build", "top")
    if built:
        plusargs = [f"+phy_script={work / 'host.script'}", f"+reply_log={work / 'replies.txt'}",
                    f"+data_log={work / 'datagrams.bin'}", f"+out={work}", "+pings=0",
                    "+timeout_us=20000", "+tail_us=200"] + arguments.plusarg
        run_tb.simulate(Path(arguments.build) / "top" / "tb_top", plusargs, "top_commands", 1800)
    results.note(f"case commands: {time.time() - started:.0f} s of wall time")

    # Run the sessions from a power-up of their own, so that the first OPEN is the image's first
    print("Running the sessions across core resets", flush=True)
    started = time.time()
    if built:
        plusargs = [f"+phy_script={sessions / 'host.script'}", f"+reply_log={sessions / 'replies.txt'}",
                    f"+out={sessions}", "+pings=0", "+timeout_us=10000", "+tail_us=100"]
        plusargs += [coverage_file(plusarg, "sessions") for plusarg in arguments.plusarg]
        run_tb.simulate(Path(arguments.build) / "top" / "tb_top", plusargs, "top_sessions", 900)
    else:
        results.check(False, "top_sessions_runs", "no build")
    results.note(f"case sessions: {time.time() - started:.0f} s of wall time")

    print(f"{results.passed} passed, {results.failed} failed", flush=True)
    sys.exit(1 if results.failed else 0)


if __name__ == "__main__":
    main()
