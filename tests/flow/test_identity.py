#!/usr/bin/env python3
"""Checks of the identity words that make pack writes into a copy of the routed configuration"""

import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRIPTS = ROOT / "scripts"
sys.path.insert(0, str(SCRIPTS))
sys.path.insert(0, str(Path(__file__).resolve().parent))
import identity_image  # noqa: E402
from test_flow import report, write_run  # noqa: E402

SCRIPT = SCRIPTS / "identity_image.py"
PATTERN = ROOT / "rtl" / "generated" / "identity_pattern.hex"
DEVICE = ["--85k", "--package", "CABGA381", "--speed", "8"]
PINS = """LOCATE COMP "clk" SITE "P3";
IOBUF PORT "clk" IO_TYPE=LVCMOS33;
FREQUENCY PORT "clk" 50 MHZ;
LOCATE COMP "parity" SITE "D11";
IOBUF PORT "parity" IO_TYPE=LVCMOS33;
"""

passed = failed = 0


def check(good, text):
    global passed, failed
    print(("PASS " if good else "FAIL ") + text, flush=True)
    passed += bool(good)
    failed += not good
    return good


def run(command, **options):
    return subprocess.run([str(part) for part in command], capture_output=True, text=True, cwd=ROOT, **options)


def identity(*arguments):
    result = run([sys.executable, SCRIPT, *arguments])
    return result.returncode, result.stdout + result.stderr


def test_pattern():
    print("test_identity: netlist pattern", flush=True)
    words = identity_image.read_hex(PATTERN)
    check(words == identity_image.pattern_words(), f"{PATTERN.name} is the generator's output ({len(words)} words)")
    columns = {identity_image.column_of(words, bit) for bit in range(32)}
    check(len(words) == 512 and len(columns) == 32, "every bit column of the pattern is distinct")
    check(identity_image.release_word("3.0") == 0x0003_0000 and identity_image.release_word("12.7") == 0x000C_0007,
          "release 3.0 is 0x00030000")
    for bad in ("3", "3.0.1", "v3.0", "70000.0"):
        try:
            identity_image.release_word(bad)
            check(False, f"release {bad!r} refused")
        except ValueError:
            check(True, f"release {bad!r} refused")


def routed_probe(work):
    """Routed configuration of a probe that holds the identity memory of the RTL."""
    netlist = work / "probe.json"
    result = run(["yosys", "-q", "-p", f"read_slang {ROOT / 'rtl/host/image_identity.sv'} "
                  f"{ROOT / 'tests/cases/flow_identity_probe.sv'} --top flow_identity_probe; "
                  f"synth_ecp5 -top flow_identity_probe -json {netlist}"], timeout=600)
    if not check(result.returncode == 0, "identity probe synthesized"):
        return None
    (work / "probe.lpf").write_text(PINS)
    config = work / "probe.config"
    result = run(["nextpnr-ecp5", *DEVICE, "--json", netlist, "--lpf", work / "probe.lpf", "--textcfg", config,
                  "-l", work / "probe_pnr.log", "-q"], timeout=900)
    if not check(result.returncode == 0 and config.exists(), f"identity probe routed (exit {result.returncode})"):
        return None
    return config


def test_pack(work):
    print("test_identity: make pack on a routed probe", flush=True)
    work.mkdir(parents=True, exist_ok=True)
    config = routed_probe(work)
    if config is None:
        return

    # A judged run whose sealed configuration is the probe's
    dry = work / "dry"
    folder = write_run(dry / "flow" / "seed3")
    shutil.copy(config, folder / "sonar_top.config")
    code, text = report(folder)
    check(code == 0, "judged run with the probe's configuration sealed")
    sealed = (folder / "sonar_top.config").read_bytes()

    result = run(["make", "--no-print-directory", "pack", f"BUILD={dry}", "SEED=3", "RELEASE=3.0",
                  "COMMIT=89ABCDEF"], timeout=900)
    text = result.stdout + result.stderr
    record = folder / "identity.json"
    facts = json.loads(record.read_text()) if record.exists() else {}
    check(result.returncode == 0 and "FAIL" not in text, f"make pack passes on the probe (exit {result.returncode})")
    check(facts.get("words") == ["0x00030000", "0x89ABCDEF", "0x00000003"],
          f"record holds release, commit and seed {facts.get('words')}")
    check(facts.get("sealed_sha256") == identity_image.digest(folder / "sonar_top.config")
          and facts.get("copy_sha256") == identity_image.digest(folder / "identity.config")
          and facts.get("bitstream_sha256") == identity_image.digest(folder / "sonar_top.bit"),
          "record holds the digests of the sealed file, the copy and the bitstream")
    check((folder / "sonar_top.config").read_bytes() == sealed, "sealed configuration left as it was")
    check("PASS IMAGE_COMMIT read back from the bitstream as 0x89ABCDEF" in text
          and "PASS identity block RAM of the bitstream equals that of the packed copy" in text,
          "identity words read back from the bitstream")
    if result.returncode != 0:
        print("\n".join(text.splitlines()[-20:]))
        return

    # One other line of the copy changed
    copy_lines = (folder / "identity.config").read_text().splitlines(keepends=True)
    index = next(number for number, line in enumerate(copy_lines) if line.startswith("arc:"))
    other = work / "other_line.config"
    other.write_text("".join(copy_lines[:index] + ["arc: N1_V02N0701 S1_V02N0701\n"] + copy_lines[index + 1:]))
    words = folder / "identity.hex"
    code, text = identity("check", "--sealed", folder / "sonar_top.config", "--copy", other,
                          "--pattern", PATTERN, "--words", words)
    check(code != 0 and f"FAIL copy differs outside the identity block RAM at lines [{index + 1}]" in text,
          f"copy with line {index + 1} changed outside the identity block RAM fails")

    # A bit of the identity block outside the words changed
    block = identity_image.blocks_of(copy_lines)
    number, _ = next(iter(block.values()))
    line = copy_lines[number].split()
    line[0] = f"{int(line[0], 16) ^ 0x100:03x}"
    flipped = work / "flipped.config"
    flipped.write_text("".join(copy_lines[:number] + [" ".join(line) + "\n"] + copy_lines[number + 1:]))
    code, text = identity("check", "--sealed", folder / "sonar_top.config", "--copy", flipped,
                          "--pattern", PATTERN, "--words", words)
    check(code != 0 and "FAIL identity block RAM of the copy is not the pack words" in text,
          "copy with a stray bit in the identity block RAM fails")

    # The sealed file offered as its own copy: nothing was written
    code, text = identity("check", "--sealed", folder / "sonar_top.config", "--copy", folder / "sonar_top.config",
                          "--pattern", PATTERN, "--words", words)
    check(code != 0 and "FAIL identity block RAM rewritten (0 of 256 lines)" in text, "unpatched copy fails")

    # A bitstream of the sealed configuration holds the pattern, not the words
    plain = work / "plain.bit"
    unpacked = work / "plain_unpacked.config"
    run(["ecppack", "--compress", "--input", folder / "sonar_top.config", "--bit", plain])
    run(["ecpunpack", plain, unpacked])
    code, text = identity("readback", "--sealed", folder / "sonar_top.config", "--copy", folder / "identity.config",
                          "--unpacked", unpacked, "--pattern", PATTERN, "--words", words, "--bitstream", plain)
    check(code != 0 and "FAIL IMAGE_RELEASE read back from the bitstream" in text,
          "bitstream without the identity words fails the read-back")

    # A configuration without the identity memory stops make pack before ecppack
    bare = write_run(dry / "flow" / "seed4")
    report(bare)
    result = run(["make", "--no-print-directory", "pack", f"BUILD={dry}", "SEED=4", "COMMIT=89ABCDEF"], timeout=600)
    text = result.stdout + result.stderr
    check(result.returncode != 0 and "not found in any block RAM" in text and not (bare / "sonar_top.bit").exists(),
          "configuration without the identity memory stops make pack before ecppack")

    # A commit that is not eight hex digits, and a seed of another run
    code, text = identity("words", "--release", "3.0", "--commit", "89ABCDE", "--seed", "3",
                          "--out", work / "bad.hex")
    check(code != 0 and "is not eight hex digits" in text, "short commit refused")
    code, text = identity("words", "--release", "3.0", "--commit", "89ABCDEF", "--seed", "2",
                          "--run", folder, "--out", work / "bad.hex")
    check(code != 0 and "was not routed with seed 2" in text, "seed of another run refused")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", default=str(ROOT / "build" / "flowcheck" / "identity"))
    arguments = parser.parse_args()
    work = Path(arguments.work).resolve()
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)

    test_pattern()
    test_pack(work / "pack")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
