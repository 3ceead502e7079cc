"""Host scripts for the domain reset and sweep cases."""

from pathlib import Path

import host_script as h
from host_script import command_frame, d

PING_US = 10
LOADING = 5
COUNTER_NAMES = [name for name, _ in h.EXPECTED_COUNTERS]


def configure(script, case, model_dir, nonce, first=True):
    """OPEN, registers, commit of every preloaded slot, select and RUN."""
    if first:
        script.lines.append("send " + h.arp_request().hex())
        script.lines.append("expect_arp 200")
    script.command(d.OPEN, d.open_payload(nonce))
    script.read_expect(0x0000, [d.ID_VALUE])
    if first:
        status = d.read_payload(0x0008, 1)
        script.lines.append(f"poll 3000 20 0 8 255 255 -1 {command_frame(d.READ, 0, status).hex()}")
    pairs = h.register_pairs(case)
    if pairs:
        script.write_registers(pairs)
    slot_state = command_frame(d.READ, 0, d.read_payload(h.SLOT_STATE, 1)).hex()
    for table in case["tables"]:
        if not table.get("preload", True):
            continue
        image = (Path(model_dir) / f"table_{table['slot']}.bin").read_bytes()
        script.upload(table["slot"], image, True)
        script.lines.append(f"poll 20000 50 0 {4 * table['slot']} 15 {h.COMMITTED} {h.REJECTED} {slot_state}")
    script.command(d.SLOT_SELECT, d.slot_select_payload(case.get("select", 0)))
    script.write_registers([(0x000C, 1)])
    script.mark("running")


def upload(script, case, model_dir, slot):
    image = (Path(model_dir) / f"table_{slot}.bin").read_bytes()
    script.upload(slot, image, False)
    slot_state = command_frame(d.READ, 0, d.read_payload(h.SLOT_STATE, 1)).hex()
    script.lines.append(f"poll 20000 50 0 {4 * slot} 15 {h.COMMITTED} {h.REJECTED} {slot_state}")


def clear_counters(script):
    script.write_registers([(h.COUNTERS + 4 * index, 0) for index in range(len(COUNTER_NAMES))])


def read_counters(script, expected):
    """Show every counter and check those that the specification fixes."""
    script.command(d.READ, d.read_payload(h.COUNTERS, len(COUNTER_NAMES)))
    for index, name in enumerate(COUNTER_NAMES):
        if name in expected and expected[name] == "nonzero":
            script.lines.append(f"expect_nonzero {index}")
        elif name in expected:
            script.lines.append(f"expect_word {index} {expected[name]:08x}")
        script.lines.append(f"show_word {index} {name}")


def control(script, value):
    script.write_registers([(0x000C, value)])


def reset_step(script, case, model_dir, domain, ping_us):
    """One reset in mid-traffic, then the wait for pinging to recover."""
    settle = 2 * ping_us
    expected = case.get("counters_after", {}).get(domain, {})
    clear_counters(script)
    if domain == "eth_rx":
        # Cut a command on the wire, lose one during the reset, then send
        # one on the first receive cycle after it
        script.lines.append("wait_us 900")
        script.lines.append("mark reset_eth_rx")
        write = command_frame(d.WRITE, 0, d.write_payload([(h.SNAP_START, 0x1111)])).hex()
        script.lines.append("post_again " + write)
        script.lines.append("wait_reset 1 200")
        script.lines.append("wait_us 3")
        script.lines.append("post_again " + write)
        script.lines.append("wait_reset 0 200")
        script.write_registers([(h.SNAP_START, 0x2222)])
        script.read_expect(h.SNAP_START, [0x2222])
        script.lines.append(f"wait_us {ping_us}")
    elif domain == "eth_tx":
        # Reset it between frames with a command due on the first receive
        # cycle after the release, whose reply must come without a retry
        script.mark("first_cycle_eth_tx")
        script.lines.append("wait_mark_clear")
        script.command(d.READ, d.read_payload(0x0000, 1), retries=0)
        script.lines.append(f"expect_word 0 {d.ID_VALUE:08x}")

        # Cut a reply during a table upload; the host retransmits
        script.lines.append("wait_us 300")
        script.lines.append("mark reset_eth_tx")
        upload(script, case, model_dir, 1)
        script.command(d.SLOT_SELECT, d.slot_select_payload(1))
        script.lines.append(f"wait_us {ping_us}")
    elif domain in ("sdram", "sdram_sweep_end"):
        # Wait for the last ping of sweep 0
        if domain == "sdram_sweep_end":
            script.lines.append(f"wait_pings {d.p.SECTORS - 1} 40000")

        # Start a sweep of the merge weights just before the release, so
        # that a weight waits at the crossing when the reset ends. Release
        # the reset with a slot write due on the first receive cycle after
        # it, and find its data in SDRAM.
        script.lines.append("wait_us 600")
        control(script, 0x401)
        script.lines.append("wait_us 20")
        script.mark("first_cycle_sdram")
        weights = case["registers"].get("MERGE_WEIGHT", [[d.p.MERGE_WEIGHT_ONE]])
        script.lines.append("post " + command_frame(d.WRITE, 0, d.write_payload([(d.MERGE_BASE, int(weights[0][0]))])).hex())
        script.lines.append("post " + command_frame(d.WRITE, 0, d.write_payload([(0x000C, 0x1)])).hex())
        script.lines.append("wait_mark_clear")
        chunk = (Path(model_dir) / "table_0.bin").read_bytes()[:d.SLOT_DATA_MAX]
        script.command(d.SLOT_WRITE, d.slot_write_payload(3, 0, chunk), retries=0)
        script.lines.append("wait_us 20")
        script.mark(f"check_slot_3:{len(chunk)}")
        script.lines.append(f"wait_us {settle}")

        # Wait for the first fan of sweep 1 to close
        if domain == "sdram_sweep_end":
            script.lines.append(f"wait_pings {d.p.SECTORS + 1} 20000")
            script.lines.append("wait_us 500")
    elif domain == "link":
        script.lines.append("wait_us 600")
        control(script, 0x101)
        script.lines.append("wait_us 20")
        control(script, 0x1)
        script.lines.append(f"wait_us {settle}")
    elif domain == "sdram_upload":
        # Reset the sdram domain while a SLOT_WRITE is on its way to SDRAM.
        # The commit that follows must reject the slot exactly when its
        # image was cut, which the testbench checks against SDRAM, and a
        # second upload must be committed.
        image = (Path(model_dir) / "table_1.bin").read_bytes()
        step = d.SLOT_DATA_MAX
        chunks = [(offset, image[offset:offset + step]) for offset in range(0, len(image), step)]
        cut = len(chunks) // 2
        for offset, data in chunks[:cut]:
            script.command(d.SLOT_WRITE, d.slot_write_payload(2, offset, data))
        offset, data = chunks[cut]
        script.lines.append("post " + command_frame(d.SLOT_WRITE, 0, d.slot_write_payload(2, offset, data)).hex())
        script.lines.append("post " + command_frame(d.WRITE, 0, d.write_payload([(0x000C, 0x401)])).hex())
        script.lines.append("wait_us 20")
        control(script, 0x1)
        for offset, data in chunks[cut + 1:]:
            script.command(d.SLOT_WRITE, d.slot_write_payload(2, offset, data))
        script.command(d.SLOT_COMMIT, d.slot_commit_payload(2, len(image), d.image_crc(image)))
        slot_state = command_frame(d.READ, 0, d.read_payload(h.SLOT_STATE, 1)).hex()
        script.lines.append(f"poll 20000 50 0 9 3 1 -1 {slot_state}")
        script.mark("check_slot_2")
        script.command(d.READ, d.read_payload(h.SLOT_STATE, 2))
        script.lines.append("show_word 0 SLOT_STATE")
        script.lines.append("show_word 1 SLOT_ERROR")
        for offset, data in chunks:
            script.command(d.SLOT_WRITE, d.slot_write_payload(2, offset, data))
        script.command(d.SLOT_COMMIT, d.slot_commit_payload(2, len(image), d.image_crc(image)))
        script.lines.append(f"poll 20000 50 0 8 15 {h.COMMITTED} {h.REJECTED} {slot_state}")
        script.lines.append(f"wait_us {settle}")
    elif domain == "tx":
        script.lines.append("mark reset_tx")
        script.lines.append(f"wait_us {settle + ping_us}")

        # Reset it again while the register file sweeps the delay table,
        # which a write of one entry starts. Where this reset falls in the
        # ping decides whether a ping is dropped, so its counters are shown
        # only. Wait 400 us first, because without it this reset starts
        # 40 us inside the 200 us guard after the first ping since the last
        # reset, and that ping, the first with number 0, is not compared.
        read_counters(script, expected)
        clear_counters(script)
        expected = {}
        script.lines.append("wait_us 400")
        delays = case["registers"].get("PROJ_DELAY", [[0]])
        script.mark("reset_tx_delays")
        script.write_registers([(d.PROJ_BASE, int(delays[0][0]))])
        script.lines.append(f"wait_us {settle + ping_us}")
    elif domain == "core":
        # The core reset clears the register that caused it, so no reply
        # comes, and the host must open and configure again. A first reset
        # lets the testbench measure the reset and the receiver's opening,
        # and the OPEN after the second reaches the receiver as it opens.
        core_reset = "post " + command_frame(d.WRITE, 0, d.write_payload([(0x000C, 0x201)])).hex()
        script.lines.append("wait_us 600")
        script.mark("calibrate_core")
        script.lines.append(core_reset)
        script.lines.append("wait_us 2")
        script.command(d.OPEN, d.open_payload(0x5EC0A10))
        script.mark("first_cycle_core")
        script.lines.append(core_reset)
        script.lines.append("wait_mark_clear")
        script.command(d.OPEN, d.open_payload(0x5EC0A11), retries=0)
        script.read_expect(0x000C, [0])
        script.read_expect(h.SLOT_STATE, [0])
        configure(script, case, model_dir, 0x5EC0A12, first=False)
        script.lines.append(f"wait_us {settle}")
    elif domain == "sdram_first":
        # The testbench sends these frames itself, each sdram release timed
        # so that a ping start reaches the snapshot, then the fan writer,
        # on the core edge where its FIFO opens
        frames = {"sdram_reset": (d.WRITE, d.write_payload([(0x000C, 0x401)])),
                  "sdram_release": (d.WRITE, d.write_payload([(0x000C, 0x1)])),
                  "snapshot_arm": (d.SNAPSHOT, b"")}
        for name, (opcode, payload) in frames.items():
            script.lines.append(f"# frame {name} {command_frame(opcode, 0, payload).hex()}")
        script.mark("place_sdram_first")
        script.lines.append("wait_mark_clear")
        script.lines.append(f"wait_us {settle}")
    elif domain == "sdram_fan_tail":
        # The testbench sends the CONTROL writes itself, aimed from the fan
        # headers of the earlier pings, and hands back in the ping where
        # pinging stops. Then every fan gets time to close.
        frames = {"fan_tail_reset": 0x401, "fan_tail_run": 0x1}
        for name, value in frames.items():
            frame = command_frame(d.WRITE, 0, d.write_payload([(0x000C, value)]))
            script.lines.append(f"# frame {name} {frame.hex()}")
        script.mark("place_fan_tail")
        script.lines.append("wait_mark_clear")
        control(script, 0)
        script.lines.append(f"wait_us {case['fan_tail']['close_us']}")
    elif domain in ("core_bins_queued", "core_bins_writing", "core_bins_stale"):
        # The testbench sends the CONTROL writes itself, the core reset aimed
        # at a bin or a time of the ping that the case names, and hands back
        # once the receiver is open again
        frames = {"core_bins_reset": 0x200, "core_bins_run": 0x1}
        for name, value in frames.items():
            frame = command_frame(d.WRITE, 0, d.write_payload([(0x000C, value)]))
            script.lines.append(f"# frame {name} {frame.hex()}")
        read_counters(script, {"COUNT_DROPPED": 0})
        script.mark(f"place_{domain}")
        script.lines.append("wait_mark_clear")

        # Open again and read the counters, which the reset has cleared
        script.command(d.OPEN, d.open_payload(0x5EC0B10))
        read_counters(script, {"COUNT_DROPPED": 0})

        # Commit the table kept in SDRAM, select it and set RUN once it loads
        reopened = case["core_bins"].get("registers", case["registers"])
        script.write_registers(h.register_pairs({"registers": reopened}))
        slot_state = command_frame(d.READ, 0, d.read_payload(h.SLOT_STATE, 1)).hex()
        for table in case["tables"]:
            if table.get("preload", True):
                image = (Path(model_dir) / f"table_{table['slot']}.bin").read_bytes()
                script.upload(table["slot"], image, True)
                script.lines.append(f"poll 20000 50 0 {4 * table['slot']} 15 {h.COMMITTED} {h.REJECTED} "
                                    f"{slot_state}")
        select = case.get("select", 0)
        script.command(d.SLOT_SELECT, d.slot_select_payload(select))
        script.lines.append(f"poll 3000 20 0 {4 * select} 15 {LOADING} {h.ACTIVE} {slot_state}")
        control(script, 0x1)

        # Stop pinging once the pings of the case have fired, and give every
        # fan time to close
        script.mark("core_bins_stop")
        script.lines.append("wait_mark_clear")
        control(script, 0)
        script.lines.append(f"wait_us {case['core_bins']['close_us']}")
    elif domain == "fan_stall":
        # The testbench holds the fan writer off the SDRAM in the ping of
        # the case; read the counters once the ping after it is formed
        script.lines.append(f"wait_pings {case['fan_stall']['ping'] + 2} 20000")
    else:
        raise ValueError(f"unknown domain {domain}")
    read_counters(script, expected)


def resets_script(case, model_dir, path):
    """Configure, run one ping clean, then each reset of the plan in turn."""
    ping_us = case["registers"]["PING_SAMPLES"] * PING_US
    script = h.Script()
    configure(script, case, model_dir, case.get("nonce", 0x1234ABCD))
    script.lines.append("wait_pings 1 20000")
    for domain in case["reset_plan"]:
        script.mark(f"step_{domain}")
        reset_step(script, case, model_dir, domain, ping_us)
    script.write(path)
    return script


def sweep_script(case, model_dir, path):
    """A sweep spoiled by an sdram reset, a snapshot, and a table upload
    beside a volume read-out."""
    if case.get("payload_resets"):
        return payload_script(case, model_dir, path)
    ping_us = case["registers"]["PING_SAMPLES"] * PING_US
    script = h.Script()
    configure(script, case, model_dir, case.get("nonce", 0x1234ABCD))

    # Spoil ping 1 of sweep 0
    script.lines.append("wait_pings 1 20000")
    script.mark("step_sdram")
    script.lines.append("wait_us 600")
    control(script, 0x401)
    script.lines.append("wait_us 20")
    control(script, 0x1)

    # Arm the snapshot once the table stream has recovered
    script.lines.append("wait_pings 3 20000")
    script.write_registers([(h.SNAP_START, case.get("snap_start", 0))])
    script.command(d.SNAPSHOT, b"")
    script.mark("snapshot_armed")

    # Upload a table while volume 1 is read out in the near field of ping 16
    script.lines.append("wait_pings 16 60000")
    script.mark("contention")
    upload(script, case, model_dir, 1)
    pings = case["pings"] if isinstance(case["pings"], int) else len(case["pings"])
    script.lines.append(f"wait_pings {pings - 2} 60000")
    script.lines.append(f"wait_us {6 * ping_us}")
    read_counters(script, case.get("counters_after", {}).get("sweep", {}))
    script.command(d.READ, d.read_payload(0x00B0, 1))
    script.lines.append("show_word 0 VOLUME_NUMBER")
    script.write(path)
    return script


def payload_script(case, model_dir, path):
    """A volume and a snapshot, each with an eth_tx reset in its first
    datagram, which the testbench starts at its mark."""
    script = h.Script()
    configure(script, case, model_dir, case.get("nonce", 0x1234ABCD))

    # Arm the snapshot, whose capture starts with ping 2 and ends in ping 18
    script.lines.append("wait_pings 1 20000")
    script.write_registers([(h.SNAP_START, case.get("snap_start", 0))])
    script.command(d.SNAPSHOT, b"")
    script.mark("snapshot_armed")

    # Stay quiet from ping 7 until volume 0 has been read out
    script.lines.append("wait_pings 7 40000")
    script.mark("payload_volume")
    script.lines.append("wait_mark_clear")

    # Volume 1 leaves after ping 15, so the snapshot read-out starts alone
    script.lines.append("wait_pings 17 40000")
    script.mark("payload_snapshot")
    script.lines.append("wait_mark_clear")
    read_counters(script, case.get("counters_after", {}).get("payload", {}))
    script.command(d.READ, d.read_payload(0x00B0, 1))
    script.lines.append("show_word 0 VOLUME_NUMBER")
    script.write(path)
    return script
