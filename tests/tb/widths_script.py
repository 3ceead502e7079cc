"""Host script of the fan width swaps."""

import host_script as h
import reset_script as r
from host_script import command_frame, d

PING_NUMBER = 0x00AC
SLOT_LOADING = 5


def wait_ping_number(script, number, timeout_us=40000):
    frame = command_frame(d.READ, 0, d.read_payload(PING_NUMBER, 1)).hex()
    script.lines.append(f"poll {timeout_us} 50 0 0 65535 {number} -1 {frame}")


def select(script, slot):
    script.command(d.SLOT_SELECT, d.slot_select_payload(slot))
    script.command(d.READ, d.read_payload(h.SLOT_SELECT_REGISTER, 1))
    script.lines.append("show_word 0 SLOT_SELECT")


def widths_script(case, model_dir, path):
    """Swap tables of both widths while pinging, then across a stop."""
    ping_us = case["registers"]["PING_SAMPLES"] * r.PING_US
    first, second = case["selects"]
    script = h.Script()
    r.configure(script, case, model_dir, case.get("nonce", 0x1234ABCD))
    r.clear_counters(script)

    # Select the 280-beam slot inside sweep 0
    wait_ping_number(script, first["ping"])
    script.lines.append(f"wait_us {first['wait_us']}")
    script.mark("select_inside_sweep")
    select(script, first["slot"])

    # Upload and commit the 256-beam slot during sweep 1
    wait_ping_number(script, second["upload_after_ping"])
    script.mark("upload_during_ping")
    r.upload(script, case, model_dir, second["slot"])

    # Select it late in ping 14, so that it starts sweep 2
    wait_ping_number(script, second["ping"])
    script.lines.append(f"wait_us {second['wait_us']}")
    script.mark("select_for_next_sweep")
    select(script, second["slot"])

    # Stop after the last ping of sweep 2 and judge its volume
    last = 8 * (len(case["merged_volumes"]) + len(case["abandoned_volumes"])) - 1
    wait_ping_number(script, last)
    script.lines.append("wait_us 200")
    r.control(script, 0)
    script.mark("stopped")

    # Wait for the last volume to be sent, which takes about 3 ms after
    # its last fan closes, and read the counters
    volume_number = command_frame(d.READ, 0, d.read_payload(0x00B0, 1)).hex()
    script.lines.append(f"poll 20000 100 0 0 65535 {case['merged_volumes'][-1]} -1 {volume_number}")
    r.read_counters(script, case["counters_after"]["widths"])

    # Select slot 0 while stopped and wait for its restart load, then ping
    # again; the first ping after the restart must use it
    select(script, 0)
    slot_state = command_frame(d.READ, 0, d.read_payload(h.SLOT_STATE, 1)).hex()
    script.lines.append(f"poll 400 20 0 0 15 {SLOT_LOADING} -1 {slot_state}")
    r.control(script, 1)
    script.mark("restarted")
    wait_ping_number(script, len(case["pings"]) - 1)
    script.lines.append("wait_us 200")
    r.control(script, 0)
    script.lines.append(f"wait_us {ping_us}")
    script.write(path)
    return script
