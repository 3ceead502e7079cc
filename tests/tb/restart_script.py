"""Host script of the restart load cases."""

import host_script as h
import reset_script as r
from host_script import command_frame, d

PING_NUMBER = 0x00AC
VOLUME_NUMBER = 0x00B0
STATUS = 0x0008
STATUS_LINK_UP = 3
STATUS_PING_FIRED = 5

# Slot states and SLOT_SELECT fields of the interface specification
PENDING = 4
LOADING = 5
SELECT_ACTIVE_VALID = 1 << 4
SELECT_WAITING_VALID = 1 << 12

# A ping is formed for a period and a little more, and the restart load of a
# short table's initial block takes well under a millisecond
FORMING_US = 3000
LOAD_US = 1000


def read_frame(address):
    return command_frame(d.READ, 0, d.read_payload(address, 1)).hex()


def poll_field(script, address, shift, mask, wanted, timeout_us, interval_us=20, stop=-1):
    script.lines.append(f"poll {timeout_us} {interval_us} 0 {shift} {mask} {wanted} {stop} {read_frame(address)}")


def wait_ping_number(script, number, timeout_us=40000):
    poll_field(script, PING_NUMBER, 0, 0xFFFF, number, timeout_us, 50)


def slot_states(states):
    return sum(state << 4 * slot for slot, state in states.items())


def expect_slots(script, states, select):
    """SLOT_SELECT and SLOT_STATE against the restart load table."""
    script.read_expect(h.SLOT_SELECT_REGISTER, [select, slot_states(states)])


def show_slots(script, select):
    """SLOT_SELECT checked, SLOT_STATE shown, where the table leaves the
    moment of a state change open."""
    script.read_expect(h.SLOT_SELECT_REGISTER, [select])
    script.command(d.READ, d.read_payload(h.SLOT_STATE, 1))
    script.lines.append("show_word 0 SLOT_STATE")


def selection(active, waiting=None):
    word = active | SELECT_ACTIVE_VALID
    if waiting is not None:
        word |= waiting << 8 | SELECT_WAITING_VALID
    return word


def read_counters(script, expected):
    """Check the counters the case fixes and show the rest."""
    script.command(d.READ, d.read_payload(h.COUNTERS, len(r.COUNTER_NAMES)))
    for index, name in enumerate(r.COUNTER_NAMES):
        if expected.get(name) is not None:
            script.lines.append(f"expect_word {index} {expected[name]:08x}")
        script.lines.append(f"show_word {index} {name}")


def restart_script(case, model_dir, path):
    """Ping on the old slot, hold pinging, select the new slot, resume."""
    plan = case["restart"]
    old, new = plan["old_slot"], plan["new_slot"]
    last_before = plan["stop_after_ping"]
    ping_us = case["registers"]["PING_SAMPLES"] * r.PING_US
    script = h.Script()
    r.configure(script, case, model_dir, case.get("nonce", 0x1234ABCD))
    r.clear_counters(script)

    # Let the pings before the hold start
    wait_ping_number(script, last_before)
    script.lines.append(f"wait_us {plan['hold_after_us']}")
    hold = plan["hold"]

    if hold == "stopped":
        # Stop late in the last ping, after the spare bank has been loaded
        # with the old table for the next one, and select while that ping
        # is still being formed. The slot waits for the ping to end, then
        # loads.
        r.control(script, 0)
        script.mark("stopped")
        script.mark("select")
        script.command(d.SLOT_SELECT, d.slot_select_payload(new))
        expect_slots(script, {old: h.ACTIVE, new: PENDING}, selection(old, new))
        poll_field(script, h.SLOT_STATE, 4 * new, 15, LOADING, FORMING_US + LOAD_US)
        expect_slots(script, {old: h.ACTIVE, new: LOADING}, selection(old, new))
        script.lines.append(f"wait_us {LOAD_US}")
        poll_field(script, STATUS, STATUS_PING_FIRED, 1, 0, 50)
        script.read_expect(PING_NUMBER, [last_before])
        expect_slots(script, {old: h.ACTIVE, new: LOADING}, selection(old, new))
        script.mark("restarted")
        r.control(script, 1)

    elif hold == "link":
        # Drop every lane with RUN set and select while the link is down,
        # which it must still be after the reply
        script.mark("link_drop")
        script.lines.append(f"link_drop {plan.get('outage_us', 1500)}")
        poll_field(script, STATUS, STATUS_LINK_UP, 1, 0, 200)
        script.mark("select")
        script.command(d.SLOT_SELECT, d.slot_select_payload(new))
        poll_field(script, STATUS, STATUS_LINK_UP, 1, 0, 50)
        show_slots(script, selection(old, new))
        script.read_expect(PING_NUMBER, [last_before])
        script.mark("outage_checked")

        # The load may wait for the end of the cut ping's period, but it
        # must be seen before the first ping after the outage
        poll_field(script, h.SLOT_STATE, 4 * new, 15, LOADING, FORMING_US + LOAD_US, stop=h.ACTIVE)
        expect_slots(script, {old: h.ACTIVE, new: LOADING}, selection(old, new))
        poll_field(script, STATUS, STATUS_LINK_UP, 1, 1, 8000)

    elif hold == "sdram":
        # Stop and wait for the last ping to leave the beam path, so that
        # the load follows the select at once, then reset the sdram domain
        # during that load. Release it with RUN set, and the run must stay
        # held until the slot has loaded again.
        r.control(script, 0)
        script.mark("stopped")
        script.lines.append(f"wait_pings {last_before + 1} {2 * FORMING_US}")
        script.lines.append("wait_us 100")
        script.mark("restart_load_cut")
        script.command(d.SLOT_SELECT, d.slot_select_payload(new))
        script.lines.append("post " + command_frame(d.WRITE, 0, d.write_payload([(0x000C, 0x400)])).hex())
        script.lines.append("wait_us 50")
        expect_slots(script, {old: h.ACTIVE, new: LOADING}, selection(old, new))
        script.mark("restarted")
        r.control(script, 1)
        poll_field(script, h.SLOT_STATE, 4 * new, 15, LOADING, LOAD_US, 10, stop=h.ACTIVE)

    else:
        raise ValueError(f"unknown hold {hold}")

    # Ping on, stop after the last ping of the case has started and let it
    # be formed
    last = last_before + plan["pings_after"]
    wait_ping_number(script, last)
    script.lines.append("wait_us 200")
    r.control(script, 0)
    script.mark("ended")
    script.lines.append(f"wait_us {ping_us + 500}")
    if case["merged_volumes"]:
        poll_field(script, VOLUME_NUMBER, 0, 0xFFFF, case["merged_volumes"][-1], 20000, 100)

    # Counters and slots after the restart
    read_counters(script, case["counters_after"])
    expect_slots(script, {old: h.COMMITTED, new: h.ACTIVE}, selection(new))
    script.write(path)
    return script


def outage_script(case, model_dir, path):
    """Ping with RUN set through a link outage that the board times from
    a mark, until the pings after it have been formed."""
    ping_us = case["registers"]["PING_SAMPLES"] * r.PING_US
    script = h.Script()
    r.configure(script, case, model_dir, case.get("nonce", 0x1234ABCD))
    r.clear_counters(script)

    # Follow the link up, down in the outage and up again
    poll_field(script, STATUS, STATUS_LINK_UP, 1, 1, 20000)
    script.mark("link_up_before")
    poll_field(script, STATUS, STATUS_LINK_UP, 1, 0, 20000)
    script.mark("link_lost")
    poll_field(script, STATUS, STATUS_LINK_UP, 1, 1, 8000, 50)
    script.mark("link_up")

    # Stop once the last ping has started and let it be formed
    wait_ping_number(script, case["pings_after"])
    script.lines.append("wait_us 200")
    r.control(script, 0)
    script.mark("ended")
    script.lines.append(f"wait_us {ping_us + 500}")
    read_counters(script, case["counters_after"])
    script.write(path)
    return script
