#!/usr/bin/env python3
"""Check that every SDRAM pin is driven from a register in its I/O cell."""

import json
import re
import sys

passed = 0
failed = 0


def check(name, ok, detail=""):
    global passed, failed
    if ok:
        passed += 1
    else:
        failed += 1
    print(f"check {name:40s} {'passed' if ok else 'FAILED'}  {detail}")


def main(path):
    design = json.load(open(path))
    top = next(m for m in design["modules"].values() if m["attributes"].get("top"))
    cells = top["cells"]
    nets = {}
    for name, net in top["netnames"].items():
        for bit in net["bits"]:
            nets.setdefault(bit, set()).add(name)

    # Map each SDRAM port to its buffer and the buffer to its I/O logic
    buffers = {}
    for name, cell in cells.items():
        if cell["type"] != "TRELLIS_IO":
            continue
        for bit in cell["connections"].get("B", []):
            for net in nets.get(bit, ()):
                if net.startswith("sdram_"):
                    buffers[net] = (name, cell)
    logic = {}
    for name, cell in cells.items():
        if cell["type"] == "IOLOGIC":
            site = cell["attributes"].get("BEL", cell["attributes"].get("NEXTPNR_BEL", ""))
            logic[name] = cell

    def iologic_of(buffer_name):
        for name, cell in logic.items():
            if name.startswith(buffer_name) or name.startswith(buffer_name.replace("$tr_io", "")):
                return cell
        return None

    expected = {"sdram_cke": 1, "sdram_cs_n": 1, "sdram_ras_n": 1, "sdram_cas_n": 1,
                "sdram_we_n": 1, "sdram_ba": 2, "sdram_a": 13, "sdram_dqm": 4, "sdram_dq": 32,
                "sdram_clk": 1}
    for group, count in expected.items():
        members = [p for p in buffers if re.fullmatch(rf"{group}(\[\d+\])?", p)]
        problems = []
        for port in members:
            buffer_name, buffer = buffers[port]
            params = buffer.get("parameters", {})
            if group == "sdram_clk":
                if params.get("DATAMUX_ODDR") != "IOLDO":
                    problems.append(port)
                continue
            if params.get("DATAMUX_OREG") != "IOLDO":
                problems.append(port)
                continue
            if group == "sdram_dq":
                cell = iologic_of(buffer_name)
                iol = cell.get("parameters", {}) if cell else {}
                if (params.get("TRIMUX_TSREG") != "IOLTO" or iol.get("FF.INREGMODE") != "FF"):
                    problems.append(port)
        check(f"{group} registered in the I/O cell", len(members) == count and not problems,
              f"{len(members)} of {count} pins" + (f", not registered: {problems[:4]}" if problems else ""))

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    if len(sys.argv) != 2:
        print("usage: check_io_registers.py packed.json")
        print("0 passed, 1 failed")
        sys.exit(1)
    try:
        sys.exit(main(sys.argv[1]))
    except (OSError, ValueError, KeyError, StopIteration) as error:
        print(f"check packed design readable                 FAILED  {error}")
        print("0 passed, 1 failed")
        sys.exit(1)
