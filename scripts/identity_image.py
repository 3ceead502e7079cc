#!/usr/bin/env python3
"""Image identity words: the netlist pattern, the words of a pack, and the pack checks"""

import argparse
import functools
import hashlib
import json
import random
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
PATTERN = ROOT / "rtl" / "generated" / "identity_pattern.hex"
DEPTH = 512
WIDTH = 32
PATTERN_SEED = 0x1D3A

# Block RAM data modes as the Trellis text configuration lays them out:
# port width, bits per stored value, bit columns of one 512-word slice
MODES = [(1, 8, 32), (2, 8, 32), (4, 8, 32), (9, 9, 36), (18, 9, 36), (36, 9, 36)]
BLOCK_VALUES = 2048
PREFIX = 24

passed = failed = 0


def verdict(good, text):
    global passed, failed
    print(("PASS " if good else "FAIL ") + text, flush=True)
    passed += bool(good)
    failed += not good
    return good


def digest(path):
    with open(path, "rb") as handle:
        return hashlib.file_digest(handle, "sha256").hexdigest()


# Hex files

def pattern_words(seed=PATTERN_SEED):
    """Random words whose bit columns are all distinct and neither all zero nor all one."""
    generator = random.Random(seed)
    while True:
        words = [generator.getrandbits(WIDTH) for _ in range(DEPTH)]
        columns = [column_of(words, bit) for bit in range(WIDTH)]
        flat = {tuple([0] * DEPTH), tuple([1] * DEPTH)}
        if len(set(columns)) == WIDTH and not flat & set(columns):
            return words


def read_hex(path):
    """Words of a hex file as $readmemh and ecpbram read it, one word a line."""
    words = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        text = line.split("//")[0].strip()
        if not text:
            continue
        if not re.fullmatch(r"[0-9a-fA-F_]+", text):
            raise ValueError(f"{path} line {number} is not a hex word: {line!r}")
        words.append(int(text.replace("_", ""), 16))
    return words


def write_hex(path, words):
    Path(path).write_text("".join(f"{word:08x}\n" for word in words))


def column_of(words, bit):
    return tuple((word >> bit) & 1 for word in words)


def release_word(release):
    match = re.fullmatch(r"(\d+)\.(\d+)", release)
    if not match or int(match.group(1)) > 0xFFFF or int(match.group(2)) > 0xFFFF:
        raise ValueError(f"release {release!r} is not major.minor with each part below 65,536")
    return int(match.group(1)) << 16 | int(match.group(2))


def git_commit():
    """First eight hex digits of HEAD, and whether tracked files differ from it."""
    head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, cwd=ROOT)
    if head.returncode != 0 or not re.fullmatch(r"[0-9a-f]{40}", head.stdout.strip()):
        raise ValueError(f"git gives no commit: {head.stderr.strip() or head.stdout.strip()}")
    status = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True,
                            text=True, cwd=ROOT)
    if status.returncode != 0:
        raise ValueError(f"git status failed: {status.stderr.strip()}")
    return head.stdout.strip()[:8], bool(status.stdout.strip())


# Text configuration

def blocks_of(lines):
    """Block RAM contents of a configuration as {index: (first data line, values)}."""
    blocks = {}
    for number, line in enumerate(lines):
        match = re.fullmatch(r"\.bram_init (\d+)", line.strip())
        if not match:
            continue
        values, end = [], number + 1
        while end < len(lines) and lines[end].strip():
            values += [int(value, 16) for value in lines[end].split()]
            end += 1
        if len(values) != BLOCK_VALUES:
            raise ValueError(f".bram_init {match.group(1)} holds {len(values)} values, not {BLOCK_VALUES}")
        blocks[int(match.group(1))] = (number + 1, values)
    return blocks


@functools.lru_cache(maxsize=None)
def slice_places(mode, column):
    """(value index, bit) of each of the 512 words of one bit column in one data mode."""
    width, per_value, _ = MODES[mode]
    places = []
    for word in range(DEPTH):
        position = word * width + column % width + (column // width) * DEPTH * width
        places.append((position // per_value, position % per_value))
    return tuple(places)


def locate(blocks, pattern):
    """Block and bit places of every pattern column, or a reason why they are not all found once."""
    wanted = {column_of(pattern, bit): bit for bit in range(WIDTH)}
    starts = {bits[:PREFIX] for bits in wanted}
    found = {}
    for index, (_, values) in blocks.items():
        for mode, (_, _, columns) in enumerate(MODES):
            for column in range(columns):
                places = slice_places(mode, column)
                if tuple((values[value] >> bit) & 1 for value, bit in places[:PREFIX]) not in starts:
                    continue
                bits = tuple((values[value] >> bit) & 1 for value, bit in places)
                if bits in wanted:
                    found.setdefault(wanted[bits], set()).add((index, places))
    missing = [bit for bit in range(WIDTH) if bit not in found]
    if missing:
        return None, f"pattern bits {missing[:4]} not found in any block RAM of the configuration"
    twice = [bit for bit, places in found.items() if len({place for _, place in places}) > 1
             or len({index for index, _ in places}) > 1]
    if twice:
        return None, f"pattern bits {twice[:4]} found in more than one place"
    indexes = {next(iter(found[bit]))[0] for bit in range(WIDTH)}
    if len(indexes) != 1:
        return None, f"pattern spread over block RAMs {sorted(indexes)}"
    return (indexes.pop(), {bit: next(iter(found[bit]))[1] for bit in range(WIDTH)}), None


def decode(values, places):
    words = [0] * DEPTH
    for bit, column in places.items():
        for word, (value, position) in enumerate(column):
            words[word] |= ((values[value] >> position) & 1) << bit
    return words


def encode(values, places, words):
    values = list(values)
    for bit, column in places.items():
        for word, (value, position) in enumerate(column):
            if (words[word] >> bit) & 1:
                values[value] |= 1 << position
            else:
                values[value] &= ~(1 << position)
    return values


def read_lines(path):
    return Path(path).read_text().splitlines(keepends=True)


def find_identity(sealed_lines, pattern):
    """Index, first data line and bit places of the identity block RAM in the sealed configuration."""
    blocks = blocks_of(sealed_lines)
    located, problem = locate(blocks, pattern)
    if problem:
        raise ValueError(problem)
    index, places = located
    return index, blocks[index][0], places


# Steps of make pack

def check_copy(sealed, copy, pattern, words):
    """The copy differs from the sealed configuration in the identity block's words and nowhere else."""
    sealed_lines, copy_lines = read_lines(sealed), read_lines(copy)
    try:
        index, first, places = find_identity(sealed_lines, pattern)
    except ValueError as error:
        verdict(False, f"identity block RAM in the sealed configuration: {error}")
        return None
    verdict(True, f"identity block RAM is .bram_init {index} of the sealed configuration")
    block = range(first, first + BLOCK_VALUES // 8)
    if not verdict(len(copy_lines) == len(sealed_lines),
                   f"copy has the {len(sealed_lines)} lines of the sealed configuration ({len(copy_lines)})"):
        return None
    outside = [number + 1 for number, (old, new) in enumerate(zip(sealed_lines, copy_lines))
               if old != new and number not in block]
    inside = sum(1 for number in block if sealed_lines[number] != copy_lines[number])
    verdict(not outside, "copy equals the sealed configuration outside the identity block RAM" if not outside
            else f"copy differs outside the identity block RAM at lines {outside[:5]}"
                 + (f" (+{len(outside) - 5} more)" if len(outside) > 5 else ""))
    verdict(inside > 0, f"identity block RAM rewritten ({inside} of {len(block)} lines)")
    sealed_values = blocks_of(sealed_lines)[index][1]
    try:
        copy_values = blocks_of(copy_lines).get(index, (0, []))[1]
    except ValueError as error:
        verdict(False, f"identity block RAM of the copy unreadable: {error}")
        return None
    want = encode(sealed_values, places, words)
    verdict(copy_values == want, "identity block RAM holds the pack words and no other change"
            if copy_values == want else "identity block RAM of the copy is not the pack words over the sealed block")
    return index, places


def splice(sealed, rewritten, pattern, output):
    """The sealed configuration with the identity block's lines taken from the ecpbram output.

    ecpbram writes the whole configuration again, and Trellis repeats the
    last tile of some .tile_group lines when it does, so only the identity
    block's own lines are taken from it."""
    sealed_lines, rewritten_lines = read_lines(sealed), read_lines(rewritten)
    index, first, _ = find_identity(sealed_lines, pattern)
    blocks = blocks_of(rewritten_lines)
    if index not in blocks:
        raise ValueError(f"ecpbram output has no .bram_init {index}")
    start = blocks[index][0]
    count = BLOCK_VALUES // 8
    copy = sealed_lines[:first] + rewritten_lines[start:start + count] + sealed_lines[first + count:]
    Path(output).write_text("".join(copy))
    return index


def command_pattern(arguments):
    words = pattern_words()
    write_hex(arguments.out, words)
    print(f"identity_image: {len(words)} pattern words written to {arguments.out} (seed {PATTERN_SEED:#x})")
    return 0


def command_words(arguments):
    try:
        release = release_word(arguments.release)
        if arguments.commit:
            if not re.fullmatch(r"[0-9a-fA-F]{8}", arguments.commit):
                raise ValueError(f"commit {arguments.commit!r} is not eight hex digits")
            commit, modified = arguments.commit.lower(), None
        else:
            commit, modified = git_commit()
        seed = int(arguments.seed)
        if not 0 <= seed <= 0xFFFFFFFF:
            raise ValueError(f"seed {seed} does not fit 32 bits")
        run = Path(arguments.run) if arguments.run else None
        if run is not None and run.name != f"seed{seed}":
            raise ValueError(f"run folder {run} was not routed with seed {seed}")
    except ValueError as error:
        print(f"FAIL identity words: {error}")
        print("0 passed, 1 failed")
        return 1
    words = [release, int(commit, 16), seed] + [0] * (DEPTH - 3)
    write_hex(arguments.out, words)
    print(f"     IMAGE_RELEASE 0x{release:08X} (release {arguments.release})")
    print(f"     IMAGE_COMMIT  0x{int(commit, 16):08X}")
    print(f"     IMAGE_SEED    0x{seed:08X}")
    if modified:
        print("NOTE tracked files differ from HEAD, so IMAGE_COMMIT names HEAD and not the tree that was built")
    verdict(True, f"identity words written to {arguments.out}")
    if arguments.record:
        Path(arguments.record).write_text(json.dumps({
            "release": arguments.release, "commit": commit, "seed": seed, "tree_modified": modified,
            "words": [f"0x{word:08X}" for word in words[:3]]}, indent=1) + "\n")
    print(f"{passed} passed, {failed} failed")
    return 0


def command_patch(arguments):
    pattern, words = read_hex(arguments.pattern), read_hex(arguments.words)
    try:
        index = splice(arguments.sealed, arguments.rewritten, pattern, arguments.out)
        verdict(True, f"identity block RAM .bram_init {index} taken from the ecpbram output")
    except ValueError as error:
        verdict(False, f"identity block RAM not patched: {error}")
        print(f"{passed} passed, {failed} failed")
        return 1
    located = check_copy(arguments.sealed, arguments.out, pattern, words)
    if located and not failed and arguments.record:
        record = json.loads(Path(arguments.record).read_text()) if Path(arguments.record).exists() else {}
        record.update(block=located[0], sealed=str(arguments.sealed), sealed_sha256=digest(arguments.sealed),
                      copy=str(arguments.out), copy_sha256=digest(arguments.out))
        Path(arguments.record).write_text(json.dumps(record, indent=1) + "\n")
        print(f"     sealed {record['sealed_sha256']}")
        print(f"     copy   {record['copy_sha256']}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


def command_check(arguments):
    check_copy(arguments.sealed, arguments.copy, read_hex(arguments.pattern), read_hex(arguments.words))
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


def command_readback(arguments):
    pattern, words = read_hex(arguments.pattern), read_hex(arguments.words)
    try:
        index, _, places = find_identity(read_lines(arguments.sealed), pattern)
        blocks = blocks_of(read_lines(arguments.unpacked))
    except ValueError as error:
        verdict(False, f"identity block RAM not found: {error}")
        print(f"{passed} passed, {failed} failed")
        return 1
    if verdict(index in blocks, f"bitstream holds .bram_init {index}"):
        found = decode(blocks[index][1], places)
        names = ["IMAGE_RELEASE", "IMAGE_COMMIT", "IMAGE_SEED"]
        for name, want, got in zip(names, words, found):
            verdict(got == want, f"{name} read back from the bitstream as 0x{got:08X} (want 0x{want:08X})")
        verdict(found == words, "every identity word read back from the bitstream")
        copy = blocks_of(read_lines(arguments.copy)).get(index, (0, None))[1]
        verdict(copy == blocks[index][1], "identity block RAM of the bitstream equals that of the packed copy")
    if arguments.record and not failed:
        record = json.loads(Path(arguments.record).read_text())
        record.update(bitstream=str(arguments.bitstream), bitstream_sha256=digest(arguments.bitstream))
        Path(arguments.record).write_text(json.dumps(record, indent=1) + "\n")
        print(f"     bitstream {record['bitstream_sha256']}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    steps = parser.add_subparsers(dest="step", required=True)

    step = steps.add_parser("pattern", help="write the fixed pattern that the netlist holds")
    step.add_argument("--out", default=str(PATTERN))
    step.set_defaults(run_step=command_pattern)

    step = steps.add_parser("words", help="write the identity words of a pack")
    step.add_argument("--release", required=True)
    step.add_argument("--commit", help="eight hex digits; HEAD when not given")
    step.add_argument("--seed", required=True)
    step.add_argument("--run", help="routed run folder, which must be that of the seed")
    step.add_argument("--out", required=True)
    step.add_argument("--record")
    step.set_defaults(run_step=command_words)

    step = steps.add_parser("patch", help="copy the sealed configuration with the identity block of ecpbram")
    for name in ("--sealed", "--rewritten", "--pattern", "--words", "--out"):
        step.add_argument(name, required=True)
    step.add_argument("--record")
    step.set_defaults(run_step=command_patch)

    step = steps.add_parser("check", help="check a patched copy against the sealed configuration")
    for name in ("--sealed", "--copy", "--pattern", "--words"):
        step.add_argument(name, required=True)
    step.set_defaults(run_step=command_check)

    step = steps.add_parser("readback", help="read the identity words back from an unpacked bitstream")
    for name in ("--sealed", "--copy", "--unpacked", "--pattern", "--words", "--bitstream"):
        step.add_argument(name, required=True)
    step.add_argument("--record")
    step.set_defaults(run_step=command_readback)

    arguments = parser.parse_args()
    print(f"identity_image: {arguments.step}", flush=True)
    try:
        return arguments.run_step(arguments)
    except (OSError, ValueError) as error:
        print(f"FAIL identity_image {arguments.step}: {error}")
        print(f"{passed} passed, {failed + 1} failed")
        return 1


if __name__ == "__main__":
    sys.exit(main())
