#!/usr/bin/env python3
"""Checks of the input and output timing budgets"""

import argparse
import io
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "io_budget.py"
DOCUMENT = ROOT / "doc" / "io_timing.rst"
DATABASE = Path("/usr/local/share/trellis/database")
CELLS = Path("ECP5/timing/speed_8/cells.json")
TILE = Path("ECP5/tiledata/PICL0/bits.db")
EDITED = ["io_timing", "index", "sdram", "ethernet", "clocks", "pinout", "timing_signoff", "specification"]
MARKER = re.compile(r"^\.\. io_budget: (\S+)$")

passed = failed = 0


def check(good, text):
    global passed, failed
    print(("PASS " if good else "FAIL ") + text, flush=True)
    passed += bool(good)
    failed += not good
    return good


def budget(*options):
    result = subprocess.run([sys.executable, str(SCRIPT)] + [str(option) for option in options],
                            capture_output=True, text=True, cwd=ROOT, timeout=300)
    return result.returncode, result.stdout, result.stderr


def tables(text):
    """Lines of the table after each budget marker, by marker name."""
    lines = text.splitlines()
    found = {}
    for index, line in enumerate(lines):
        match = MARKER.match(line)
        if not match:
            continue
        start = index + 1
        while start < len(lines) and not lines[start].strip():
            start += 1
        end = start
        while end < len(lines) and lines[end].strip():
            end += 1
        found.setdefault(match.group(1), []).append(lines[start:end])
    return found


def differences(document, output):
    """Every way in which the document's budget tables differ from the script's."""
    have, want = tables(document), tables(output)
    problems = [f"{name}: not in the document" for name in want if name not in have]
    problems += [f"{name}: not printed by the script" for name in have if name not in want]
    problems += [f"{name}: given {len(blocks)} times" for name, blocks in have.items() if len(blocks) > 1]
    for name in want:
        if name in have and have[name][0] != want[name][0]:
            given, printed = have[name][0], want[name][0]
            line = next((index for index, pair in enumerate(zip(given, printed)) if pair[0] != pair[1]),
                        min(len(given), len(printed)))
            problems.append(f"{name}: line {line + 1} differs, document "
                            f"{given[line] if line < len(given) else '(none)'!r}, script "
                            f"{printed[line] if line < len(printed) else '(none)'!r}")
    return problems


def parse_messages(text, name):
    """Warnings and errors that docutils gives for a document."""
    import docutils.core
    import docutils.utils
    stream = io.StringIO()
    try:
        docutils.core.publish_doctree(text, source_path=name, settings_overrides={
            "report_level": docutils.utils.Reporter.WARNING_LEVEL, "halt_level": docutils.utils.Reporter.SEVERE_LEVEL + 1,
            "warning_stream": stream})
    except Exception as error:
        return [f"{type(error).__name__}: {error}"]
    return [line for line in stream.getvalue().splitlines() if re.search(r"\((WARNING|ERROR|SEVERE)/\d\)", line)]


def copy_database(work, name):
    folder = work / name
    for part in (CELLS, TILE):
        (folder / part).parent.mkdir(parents=True, exist_ok=True)
        shutil.copy(DATABASE / part, folder / part)
    return folder


def test_document(work):
    print("test_io_budget: the script against the document", flush=True)
    code, output, errors = budget()
    if not check(code == 0, f"script runs on the installed database (exit {code})"):
        print(errors[-2000:])
        return
    found = tables(output)
    check(len(found) == 15 and "summary" in found, f"script prints the summary and 14 budget tables ({len(found)} tables)")
    check(bool(re.search(r"\d+ checks close", errors)), "script reports its verdicts")
    (work / "io_budget.txt").write_text(output)

    problems = differences(DOCUMENT.read_text(), output)
    check(not problems, "every budget table of the document equals the script's output"
          + "".join(f"\n     {problem}" for problem in problems))
    again = budget()[1]
    check(again == output, "script output is the same on a second run")


def test_planted(work):
    print("test_io_budget: planted wrong figures", flush=True)
    code, output, _ = budget()
    if not check(code == 0, "script runs for the planted cases"):
        return
    document = DOCUMENT.read_text()

    # Plant a wrong margin in the link results
    match = re.search(r"(\.\. io_budget: link-results\n(?:.*\n)*?Least margin after training.*?)(\d+\.\d{3}) ns",
                      document)
    if not check(match is not None, "link margin found in the document"):
        return
    wrong = f"{float(match.group(2)) + 0.01:.3f}"
    planted = document[:match.start(2)] + wrong + document[match.end(2):]
    problems = differences(planted, output)
    check(any(problem.startswith("link-results") for problem in problems),
          f"wrong link margin {wrong} is caught: {problems[:1]}")

    # Plant a wrong device figure in the SDRAM items
    planted = document.replace("0.317, 0.258 ns", "0.317, 0.285 ns", 1)
    check(planted != document and any(problem.startswith("sdram-items") for problem in differences(planted, output)),
          "wrong input register hold is caught")

    # Drop one budget table
    planted = document.replace(".. io_budget: phy-results", ".. phy results", 1)
    check(any(problem.startswith("phy-results: not in") for problem in differences(planted, output)),
          "missing PHY results table is caught")


def test_inputs(work):
    print("test_io_budget: missing inputs", flush=True)
    empty = work / "empty"
    empty.mkdir(parents=True, exist_ok=True)
    code, _, errors = budget("--database", empty)
    check(code != 0 and "missing file" in errors and "cells.json" in errors, f"empty database fails (exit {code})")

    # Remove one cell
    folder = copy_database(work, "no_cell")
    cells = json.loads((folder / CELLS).read_text())
    del cells["IOLOGIC:MODE=IDDRX1F"]
    (folder / CELLS).write_text(json.dumps(cells))
    code, _, errors = budget("--database", folder)
    check(code != 0 and "IOLOGIC:MODE=IDDRX1F missing" in errors, f"missing IDDRX1F cell fails (exit {code})")

    # Remove one field
    folder = copy_database(work, "no_field")
    cells = json.loads((folder / CELLS).read_text())
    for entry in cells["IOLOGIC:MODE=IREG"]:
        entry.pop("hold", None)
    (folder / CELLS).write_text(json.dumps(cells))
    code, _, errors = budget("--database", folder)
    check(code != 0 and "IOLOGIC:MODE=IREG" in errors and "hold" in errors, f"missing hold field fails (exit {code})")

    # Remove one IOPath
    folder = copy_database(work, "no_path")
    cells = json.loads((folder / CELLS).read_text())
    cells["PIO:IOTYPE=LVDS"] = [entry for entry in cells["PIO:IOTYPE=LVDS"] if entry.get("to_pin") != "PAD"]
    (folder / CELLS).write_text(json.dumps(cells))
    code, _, errors = budget("--database", folder)
    check(code != 0 and "PADDO to PAD" in errors, f"missing LVDS output path fails (exit {code})")

    # Remove the delay word of the left I/O tile
    folder = copy_database(work, "no_delay")
    text = (folder / TILE).read_text()
    (folder / TILE).write_text(text.replace("IOLOGICA.DELAY.DEL_VALUE", "IOLOGICA.DELAY.OTHER"))
    code, _, errors = budget("--database", folder)
    check(code != 0 and "DEL_VALUE" in errors, f"missing delay word fails (exit {code})")

    # Bypass, refuse or overrun the RGMII receive delay
    plants = [
        ("bypassed", "rgmii_rx.sv", ".D(rxd_delayed[i])", ".D(rxd[i])", "does not feed an IDDRX1F"),
        ("fixed_mode", "rgmii_rx.sv", '.DEL_MODE("USER_DEFINED"), .DEL_VALUE(RX_DELAY_TAPS)) ctl_delay',
         '.DEL_MODE("SCLK_CENTERED"), .DEL_VALUE(RX_DELAY_TAPS)) ctl_delay', "on rx_ctl"),
        ("fixed_cell", "rgmii_rx.sv", "DELAYF #(.DEL_MODE(\"USER_DEFINED\"), .DEL_VALUE(RX_DELAY_TAPS)) delay",
         "DELAYG #(.DEL_MODE(\"USER_DEFINED\"), .DEL_VALUE(RX_DELAY_TAPS)) delay", "DELAYF of RX_DELAY_TAPS on rxd"),
        ("overrun", "host_pkg.sv", "RX_DELAY_TAPS = 39;", "RX_DELAY_TAPS = 128;", "outside 0 to 127"),
    ]
    for name, file, old, new, message in plants:
        folder = work / f"rtl_{name}"
        shutil.copytree(ROOT / "rtl", folder)
        text = (ROOT / "rtl" / "host" / file).read_text()
        (folder / "host" / file).write_text(text.replace(old, new, 1))
        code, _, errors = budget("--rtl", folder)
        check(old in text and code != 0 and message in errors,
              f"RGMII receive delay {name.replace('_', ' ')} fails (exit {code}): {errors.strip().splitlines()[-1:]}")

    # Lose the I/O standard of one port
    constraints = work / "no_port.lpf"
    lpf = (ROOT / "constraints" / "sonar.lpf").read_text()
    constraints.write_text(lpf.replace('IOBUF PORT "ping_sync" IO_TYPE=LVDS;', ""))
    code, _, errors = budget("--constraints", constraints)
    check(code != 0 and "ping_sync" in errors, f"port without IOBUF fails (exit {code})")


def test_parse(work):
    print("test_io_budget: documents parse cleanly", flush=True)
    try:
        import docutils  # noqa: F401
    except ImportError:
        check(False, "docutils installed")
        return
    for name in EDITED:
        path = ROOT / "doc" / f"{name}.rst"
        messages = parse_messages(path.read_text(), str(path))
        check(not messages, f"doc/{name}.rst parses without warnings" + "".join(f"\n     {line}" for line in messages[:3]))

    # Shift one cell of a table out of its column
    text = DOCUMENT.read_text().replace("Acquisition link            Least", "Acquisition link             Least", 1)
    check(bool(parse_messages(text, "planted.rst")), "a malformed table is caught")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", default=str(ROOT / "build" / "flowcheck" / "io_budget"))
    arguments = parser.parse_args()
    work = Path(arguments.work).resolve()
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)

    test_document(work)
    test_planted(work)
    test_inputs(work)
    test_parse(work)
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
