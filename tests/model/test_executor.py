"""Command executor, session and slot state tests"""

import struct
import zlib

import pytest

from handmade import first_records, image_bytes
from sonar import datagrams as dg

OK, BAD_SESSION, BAD_OPCODE, BAD_ADDRESS, BAD_VALUE, SLOT_BUSY, BUSY = range(7)
EMPTY, CHECKING, COMMITTED, REJECTED, PENDING, LOADING, ACTIVE = range(7)
SLOT_SELECT_REGISTER, SLOT_STATE_REGISTER, SLOT_ERROR_REGISTER = 0x24, 0x28, 0x2C

DEFAULTS = {
    0x0000: 0x534F4E31, 0x000C: 0, 0x0010: 20000, 0x0014: 8, 0x0018: 0x00FAC688, 0x001C: 5000,
    0x0020: 24, 0x0030: 0x0253, 0x0034: 0x4F4E4152, 0x0038: 0xC0A80132, 0x003C: 5001, 0x0040: 0,
    0x0044: 5000, 0x00AC: 0, 0x00B0: 0,
}


class Host:
    """Host side of the protocol: one command at a time, replies taken only for its own nonce."""

    def __init__(self, executor, nonce):
        self.executor = executor
        self.nonce = nonce
        self.session = None
        self.sequence = 0

    def open_command(self):
        return dg.pack_command(dg.OPEN, 0, 0, dg.open_payload(self.nonce))

    def take_open_reply(self, raw):
        header, status, body = dg.parse_reply(raw)
        assert header.opcode == 0x81 and status == OK and len(body) == 6
        session, nonce = struct.unpack(">HI", body)
        if nonce != self.nonce:
            return False
        self.session, self.sequence = session, 0
        return True

    def open(self):
        assert self.take_open_reply(self.executor.handle(self.open_command()))
        return self.session

    def command(self, opcode, payload=b"", sequence=None):
        if sequence is None:
            self.sequence += 1
            sequence = self.sequence
        return dg.pack_command(opcode, self.session, sequence, payload)

    def send(self, opcode, payload=b"", sequence=None):
        """(status, body) of the reply, or None when the command is discarded."""
        raw = self.executor.handle(self.command(opcode, payload, sequence))
        if raw is None:
            return None
        header, status, body = dg.parse_reply(raw)
        assert header.opcode == opcode | 0x80 and header.session == self.session
        return status, body

    def read(self, address, count=1):
        status, body = self.send(dg.READ, dg.read_payload(address, count))
        assert status == OK and len(body) == 4 * count
        values = struct.unpack(f">{count}I", body)
        return values[0] if count == 1 else list(values)

    def write(self, address, value):
        return self.send(dg.WRITE, dg.write_payload([(address, value)]))[0]


@pytest.fixture
def executor():
    return dg.CommandExecutor()


@pytest.fixture
def host(executor):
    host = Host(executor, 0x12345678)
    host.open()
    return host


# Sessions and replay

def test_open_reply_echoes_nonce(executor):
    raw = executor.handle(dg.pack_command(dg.OPEN, 0x0055, 0x0066, dg.open_payload(0xDEADBEEF)))
    header, status, body = dg.parse_reply(raw)
    assert header.opcode == 0x81 and (header.session, header.sequence) == (0x0055, 0x0066)
    assert status == OK
    session, nonce = struct.unpack(">HI", body)
    assert session == 1 and nonce == 0xDEADBEEF


def test_session_numbers_count_up_and_skip_zero(executor):
    sessions = []
    for nonce in range(65536):
        _, _, body = dg.parse_reply(executor.handle(dg.pack_command(dg.OPEN, 0, 0, dg.open_payload(nonce))))
        sessions.append(struct.unpack(">H", body[:2])[0])
    assert sessions[:3] == [1, 2, 3]
    assert sessions[65534] == 65535 and sessions[65535] == 1
    assert 0 not in sessions


def test_command_before_open_is_bad_session(executor):
    raw = executor.handle(dg.pack_command(dg.SNAPSHOT, 1, 1))
    assert dg.parse_reply(raw)[1] == BAD_SESSION

    # Nothing ran, so the first session's SNAPSHOT is accepted
    host = Host(executor, 5)
    assert host.open() == 1
    assert host.send(dg.SNAPSHOT) == (OK, b"")


def test_next_command_executes_and_repeat_gets_stored_reply(host, executor):
    first = executor.handle(host.command(dg.SNAPSHOT))
    assert dg.parse_reply(first)[1] == OK

    # A retransmission gets the same bytes and does not arm twice
    again = executor.handle(host.command(dg.SNAPSHOT, sequence=1))
    assert again == first
    assert host.send(dg.SNAPSHOT) == (BUSY, b"")


def test_repeat_of_write_does_not_apply_twice(host, executor):
    executor.count("crc")
    first = executor.handle(host.command(dg.WRITE, dg.write_payload([(0x00A0, 0)])))
    assert dg.parse_reply(first)[1] == OK
    executor.count("crc")
    assert executor.handle(host.command(dg.WRITE, dg.write_payload([(0x00A0, 0)]), sequence=1)) == first
    assert host.read(0x00A0) == 1


@pytest.mark.parametrize("sequence", [0, 1, 4, 100, 0xFFFF])
def test_command_neither_next_nor_last_is_discarded(host, sequence):
    assert host.send(dg.READ, dg.read_payload(0, 1)) is not None
    assert host.send(dg.READ, dg.read_payload(0, 1)) is not None
    assert host.send(dg.SNAPSHOT, sequence=sequence) is None

    # The discarded SNAPSHOT did not run
    assert host.send(dg.SNAPSHOT, sequence=3) == (OK, b"")


def test_first_sequence_after_open_is_one(host):
    assert host.send(dg.SNAPSHOT, sequence=0) is None
    assert host.send(dg.SNAPSHOT, sequence=2) is None
    assert host.send(dg.SNAPSHOT, sequence=1) == (OK, b"")


def test_retransmitted_open_keeps_session_and_sequence(host, executor):
    assert host.send(dg.SNAPSHOT) == (OK, b"")
    assert host.send(dg.READ, dg.read_payload(0, 1)) is not None
    session = host.session
    raw = executor.handle(host.open_command())
    assert struct.unpack(">HI", dg.parse_reply(raw)[2]) == (session, host.nonce)

    # The sequence carries on from 2
    assert host.send(dg.SNAPSHOT, sequence=1) is None
    assert host.send(dg.READ, dg.read_payload(0, 1), sequence=2) is not None
    assert host.send(dg.SNAPSHOT, sequence=3) == (BUSY, b"")


def test_new_open_ends_old_session(host, executor):
    newcomer = Host(executor, 0x0BADF00D)
    assert newcomer.open() == host.session + 1

    # The old host's command is answered BAD_SESSION and not executed
    assert host.send(dg.SNAPSHOT) == (BAD_SESSION, b"")
    assert newcomer.send(dg.SNAPSHOT) == (OK, b"")


def test_restarted_host_commands_execute(executor):
    old = Host(executor, 1111)
    old.open()
    assert old.send(dg.WRITE, dg.write_payload([(0x0014, 9)])) is not None

    # The restarted host starts again at sequence 1 and gets its own reply
    restarted = Host(executor, 2222)
    restarted.open()
    assert restarted.session != old.session
    assert restarted.read(0x0000) == 0x534F4E31
    assert restarted.read(0x0014) == 9


def test_delayed_open_reply_is_ignored_by_host(executor):
    old = Host(executor, 0xAAAA0001)
    delayed = executor.handle(old.open_command())
    old.take_open_reply(delayed)
    assert old.send(dg.SNAPSHOT) == (OK, b"")

    # The new host sees the old reply first and must skip it by its nonce
    new = Host(executor, 0xBBBB0002)
    fresh = executor.handle(new.open_command())
    assert new.take_open_reply(delayed) is False and new.session is None
    assert new.take_open_reply(fresh) is True
    old_session = struct.unpack(">H", dg.parse_reply(delayed)[2][:2])[0]
    assert new.session != old_session
    status, _ = new.send(dg.READ, dg.read_payload(0, 1))
    assert status == OK


def test_wrong_session_is_bad_session(host):
    host.session ^= 0x40
    assert host.send(dg.SNAPSHOT) == (BAD_SESSION, b"")
    host.session ^= 0x40
    assert host.send(dg.SNAPSHOT, sequence=1) == (OK, b"")


# Registers

def test_register_defaults(host):
    for address, value in DEFAULTS.items():
        assert host.read(address) == value, f"register 0x{address:04x}"
    for layer in range(8):
        assert host.read(0x0100 + 32 * layer, 8) == [0x8000 if sector == layer else 0 for sector in range(8)]
    for first in range(0x0400, 0x0600, 256):
        assert host.read(first, 64) == [0] * 64
    assert host.read(0x0080, 12) == [0] * 12


def test_read_of_unlisted_address_is_zero(host):
    assert host.read(0x005C) == 0
    assert host.read(0x0700) == 0


def test_read_count_limits(host):
    assert host.send(dg.READ, dg.read_payload(0, 0))[0] == BAD_OPCODE
    assert host.send(dg.READ, dg.read_payload(0, 65))[0] == BAD_OPCODE
    assert len(host.read(0x0400, 64)) == 64


def test_write_of_unlisted_address(host):
    status, body = host.send(dg.WRITE, dg.write_payload([(0x0014, 9), (0x005C, 1)]))
    assert status == BAD_ADDRESS and body == b"\x01"
    assert host.read(0x005C) == 0


def test_receive_delay_trial(host):
    assert host.read(dg.RX_DELAY, 5) == [0x00022727, 0, 0, 0, 0]
    for address in (dg.RX_DELAY, dg.TRIAL_GOOD, dg.TRIAL_BAD):
        assert host.send(dg.WRITE, dg.write_payload([(address, 0)]))[0] == BAD_ADDRESS
    for value in (45, 0x00140080, 0x00148000):
        assert host.send(dg.WRITE, dg.write_payload([(dg.RX_DELAY_TRIAL, value)]))[0] == BAD_VALUE
    assert host.send(dg.WRITE, dg.write_payload([(dg.RX_DELAY_CONFIRM, 39)]))[0] == BAD_VALUE
    assert host.send(dg.WRITE, dg.write_payload([(dg.RX_DELAY_TRIAL, 0x0014002D)]))[0] == OK
    assert host.read(dg.RX_DELAY, 2) == [0x00032D27, 0x0014002D]
    assert host.send(dg.WRITE, dg.write_payload([(dg.RX_DELAY_TRIAL, 0x00140030)]))[0] == dg.BUSY
    assert host.send(dg.WRITE, dg.write_payload([(dg.RX_DELAY_CONFIRM, 0x2E)]))[0] == BAD_VALUE
    assert host.send(dg.WRITE, dg.write_payload([(dg.RX_DELAY_CONFIRM, 0x2D)]))[0] == OK
    assert host.read(dg.RX_DELAY, 3) == [0x00022D2D, 0x0014002D, 0]
    assert host.send(dg.WRITE, dg.write_payload([(dg.RX_DELAY_TRIAL, 0x00010030)]))[0] == OK
    host.executor.trial_timeout()
    assert host.send(dg.WRITE, dg.write_payload([(dg.RX_DELAY_CONFIRM, 0x30)]))[0] == BAD_VALUE
    assert host.read(dg.RX_DELAY) == 0x00022D2D


@pytest.mark.parametrize("address, bad, good", [
    (0x0010, 255, 256), (0x0014, 7, 8), (0x0014, 401, 400), (0x001C, 15, 16), (0x001C, 5001, 5000),
    (0x001C, 101, 100), (0x0400, 4096, 4095), (0x05FC, 4096, 0)])
def test_register_value_limits(host, address, bad, good):
    before = host.read(address)
    assert host.write(address, bad) == BAD_VALUE
    assert host.read(address) == before
    assert host.write(address, good) == OK
    assert host.read(address) == good


def test_bins_limit_follows_ping_samples(host):
    assert host.write(0x001C, 5600) == BAD_VALUE
    assert host.write(0x0010, 30000) == OK
    assert host.write(0x001C, 5600) == OK
    assert host.write(0x001C, 5602) == BAD_VALUE
    assert host.read(0x001C) == 5600


def test_counters_saturate_and_clear(host, executor):
    executor.registers[0x0094] = 0xFFFFFFFE
    executor.count("abandoned")
    executor.count("abandoned")
    assert host.read(0x0094) == 0xFFFFFFFF
    host.write(0x0094, 0x1234)
    assert host.read(0x0094) == 0


def test_unknown_opcode(host):
    assert host.send(0x30) == (BAD_OPCODE, b"")


def test_oversized_payload(host):
    assert host.send(dg.WRITE, dg.write_payload([(0x0014, 5)] * 241)) == (BAD_OPCODE, b"")


def test_snapshot_busy(host):
    assert host.send(dg.SNAPSHOT, b"\x00") == (BAD_OPCODE, b"")
    assert host.send(dg.SNAPSHOT) == (OK, b"")
    assert host.send(dg.SNAPSHOT) == (BUSY, b"")


# Slots

def small_image():
    return image_bytes(first_records())


def upload(host, slot, image):
    statuses = set()
    for offset in range(0, len(image), 1424):
        statuses.add(host.send(dg.SLOT_WRITE, dg.slot_write_payload(slot, offset, image[offset:offset + 1424]))[0])
    return statuses


def commit(host, slot, image, crc=None):
    crc = zlib.crc32(image) if crc is None else crc
    return host.send(dg.SLOT_COMMIT, dg.slot_commit_payload(slot, len(image), crc))[0]


def select(host, slot):
    return host.send(dg.SLOT_SELECT, dg.slot_select_payload(slot))[0]


def states(host):
    value = host.read(SLOT_STATE_REGISTER)
    return [(value >> 4 * slot) & 15 for slot in range(4)]


def committed(host, slots):
    image = small_image()
    for slot in slots:
        assert upload(host, slot, image) == {OK}
        assert commit(host, slot, image) == OK
    return image


def test_slots_start_empty(host):
    assert states(host) == [EMPTY] * 4
    assert host.read(SLOT_SELECT_REGISTER) & (1 << 4 | 1 << 12) == 0


def test_upload_commit_select_load_activate(host, executor):
    image = small_image()
    assert upload(host, 1, image) == {OK}
    assert states(host)[1] == EMPTY
    assert commit(host, 1, image) == OK
    assert states(host)[1] == COMMITTED
    assert select(host, 1) == OK
    assert states(host)[1] == PENDING
    assert host.read(SLOT_SELECT_REGISTER) & 0x1310 == 0x1100

    # Load the spare bank after the ping's records and swap at the boundary
    assert executor.start_load() == 1
    assert states(host)[1] == LOADING
    executor.ping_boundary()
    assert states(host) == [EMPTY, ACTIVE, EMPTY, EMPTY]
    assert host.read(SLOT_SELECT_REGISTER) & 0x1313 == 0x0011


def test_slot_holds_the_upload(host, executor):
    image = committed(host, [2])
    assert bytes(executor.slots[2][:len(image)]) == image


def test_no_active_slot_loads_nothing(executor):
    assert executor.start_load() is None


@pytest.mark.parametrize("damage, reason", [("crc", 1), ("order", 3)])
def test_rejected_commit_sets_slot_error(host, damage, reason):
    rows = first_records()
    if damage == "order":
        rows[3], rows[4] = rows[4], rows[3]
    image = image_bytes(rows)
    assert upload(host, 3, image) == {OK}
    assert commit(host, 3, image, zlib.crc32(image) ^ (1 if damage == "crc" else 0)) == OK
    assert states(host)[3] == REJECTED
    assert (host.read(SLOT_ERROR_REGISTER) >> 12) & 15 == reason
    assert select(host, 3) == SLOT_BUSY


def test_slot_is_checking_during_check(host):
    seen = []

    def checker(image, length, crc):
        seen.append(executor_states())
        return 0

    executor = dg.CommandExecutor(checker=checker)
    own = Host(executor, 3)
    own.open()

    def executor_states():
        value = executor.read_register(SLOT_STATE_REGISTER)
        return [(value >> 4 * slot) & 15 for slot in range(4)]

    image = small_image()
    upload(own, 0, image)
    assert commit(own, 0, image) == OK
    assert seen == [[CHECKING, EMPTY, EMPTY, EMPTY]]


def reach(host, executor, state):
    """Put slot 0 into the given state, slot 1 committed beside it."""
    image = committed(host, [0, 1])
    if state == CHECKING:
        executor.slot_state[0] = CHECKING
    if state in (PENDING, LOADING, ACTIVE):
        assert select(host, 0) == OK
    if state in (LOADING, ACTIVE):
        assert executor.start_load() == 0
    if state == ACTIVE:
        executor.ping_boundary()
    assert states(host)[0] == state
    return image


@pytest.mark.parametrize("state", [CHECKING, PENDING, LOADING, ACTIVE])
def test_slot_writes_refused_while_busy(host, executor, state):
    image = reach(host, executor, state)
    assert host.send(dg.SLOT_WRITE, dg.slot_write_payload(0, 0, b"\xff" * 8))[0] == SLOT_BUSY
    assert commit(host, 0, image) == SLOT_BUSY
    assert bytes(executor.slots[0][:8]) == image[:8]
    assert states(host)[0] == state


@pytest.mark.parametrize("state", [EMPTY, COMMITTED, REJECTED])
def test_slot_writes_accepted_when_idle(host, executor, state):
    image = committed(host, [0]) if state == COMMITTED else small_image()
    if state == REJECTED:
        upload(host, 0, image)
        commit(host, 0, image, 0)
    assert states(host)[0] == state
    assert host.send(dg.SLOT_WRITE, dg.slot_write_payload(0, 0, image[:8]))[0] == OK
    assert states(host)[0] == EMPTY


@pytest.mark.parametrize("state", [EMPTY, REJECTED, CHECKING])
def test_select_of_idle_uncommitted_slot_is_refused(host, executor, state):
    if state in (EMPTY, REJECTED):
        image = small_image()
        if state == REJECTED:
            upload(host, 0, image)
            commit(host, 0, image, 0)
        committed(host, [1])
    else:
        reach(host, executor, state)
    before = states(host)
    assert select(host, 0) == SLOT_BUSY
    assert states(host) == before


@pytest.mark.parametrize("state", [PENDING, LOADING])
def test_select_of_pending_or_loading_slot_changes_nothing(host, executor, state):
    reach(host, executor, state)
    before = states(host)
    assert select(host, 0) == OK
    assert states(host) == before


def test_select_of_active_slot_changes_nothing(host, executor):
    reach(host, executor, ACTIVE)
    before = states(host)
    assert select(host, 0) == OK
    assert states(host) == before


def test_select_of_active_slot_cancels_pending(host, executor):
    reach(host, executor, ACTIVE)
    assert select(host, 1) == OK
    assert states(host)[:2] == [ACTIVE, PENDING]
    assert select(host, 0) == OK
    assert states(host)[:2] == [ACTIVE, COMMITTED]
    assert host.read(SLOT_SELECT_REGISTER) & (1 << 12) == 0
    assert executor.start_load() == 0


def test_select_of_active_slot_refused_while_another_loads(host, executor):
    reach(host, executor, ACTIVE)
    assert select(host, 1) == OK
    assert executor.start_load() == 1
    assert select(host, 0) == SLOT_BUSY
    assert states(host)[:2] == [ACTIVE, LOADING]


def test_commit_refused_while_another_check_runs(host, executor):
    image = small_image()
    upload(host, 1, image)
    executor.slot_state[2] = CHECKING
    assert commit(host, 1, image) == SLOT_BUSY
    assert states(host)[1:3] == [EMPTY, CHECKING]
    executor.slot_state[2] = REJECTED
    assert commit(host, 1, image) == OK
    assert states(host)[1] == COMMITTED


def test_write_to_committed_slot_makes_select_fail(host):
    image = committed(host, [2])
    assert host.send(dg.SLOT_WRITE, dg.slot_write_payload(2, 64, image[64:68]))[0] == OK
    assert states(host)[2] == EMPTY
    assert select(host, 2) == SLOT_BUSY


def test_new_select_replaces_pending(host):
    committed(host, [1, 2])
    assert select(host, 1) == OK
    assert select(host, 2) == OK
    assert states(host)[1:3] == [COMMITTED, PENDING]
    assert (host.read(SLOT_SELECT_REGISTER) >> 8) & 3 == 2


def test_select_after_load_waits_for_next_ping(host, executor):
    committed(host, [0, 1, 2])
    select(host, 0)
    executor.start_load()
    executor.ping_boundary()
    assert states(host)[:3] == [ACTIVE, COMMITTED, COMMITTED]

    # Slot 1 loads while slot 2 is selected, which waits a ping
    assert select(host, 1) == OK
    assert executor.start_load() == 1
    assert select(host, 2) == OK
    assert states(host)[:3] == [ACTIVE, LOADING, PENDING]
    executor.ping_boundary()
    assert states(host)[:3] == [COMMITTED, ACTIVE, PENDING]
    assert executor.start_load() == 2
    executor.ping_boundary()
    assert states(host)[:3] == [COMMITTED, COMMITTED, ACTIVE]

    # With nothing pending the active slot reloads
    assert executor.start_load() == 2


def test_slot_write_address_and_length(host):
    assert host.send(dg.SLOT_WRITE, dg.slot_write_payload(0, (1 << 20) - 4, b"\x00" * 8))[0] == BAD_ADDRESS
    assert host.send(dg.SLOT_WRITE, dg.slot_write_payload(0, (1 << 20) - 8, b"\x00" * 8))[0] == OK
    assert host.send(dg.SLOT_WRITE, dg.slot_write_payload(0, 0, b"\x00" * 6))[0] == BAD_OPCODE
    assert host.send(dg.SLOT_WRITE, dg.slot_write_payload(0, 0, b""))[0] == BAD_OPCODE
    assert host.send(dg.SLOT_WRITE, dg.slot_write_payload(0, 0, b"\x00" * 1428))[0] == BAD_OPCODE
