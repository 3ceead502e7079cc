#!/usr/bin/env python3
"""Design review table coverage"""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
REVIEW = ROOT / "doc" / "design_review.rst"
SELF = Path(__file__).resolve()
SOURCE_FOLDERS = ["tests", "model", "scripts"]
SOURCE_SUFFIXES = {".py", ".sv", ".cpp", ".m"}
COLUMNS = 5
RELEASE_NOTE = "release, outside CI"
MANUAL_NOTE = "outside CI and the release"

passed = failed = 0


def check(good, text):
    global passed, failed
    print(("PASS " if good else "FAIL ") + text, flush=True)
    passed += bool(good)
    failed += not good
    return good


# Make database

def make_database(work):
    """Targets, CI targets and release targets as make sees them."""
    # Read the makefiles afresh, whatever make this runs under
    environment = {key: value for key, value in os.environ.items()
                   if key not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL", "MAKEOVERRIDES")}
    result = subprocess.run(["make", "-pnq", f"BUILD={work}"], cwd=ROOT, capture_output=True, text=True,
                            timeout=300, env=environment)
    if "# Make data base" not in result.stdout:
        raise RuntimeError(f"make printed no database: {result.stderr.strip()[-300:]}")
    lines = result.stdout.splitlines()
    targets, variables, recipes = set(), {}, {}
    current = None
    for index, line in enumerate(lines):
        assignment = re.match(r"^([A-Z_]+) :?= (.*)$", line)
        if assignment:
            variables[assignment.group(1)] = assignment.group(2).split()
            current = None
            continue
        rule = re.match(r"^([A-Za-z0-9_.%-]+):(?!=)", line)
        if rule and not (index > 0 and lines[index - 1] == "# Not a target:"):
            targets.add(rule.group(1))
            current = rule.group(1)
            recipes.setdefault(current, [])
            continue
        if current and line.startswith("\t"):
            recipes[current].append(line.strip().rstrip("\\"))
        elif not line.strip():
            current = None
    ci = set()
    for name in ("CI_SINGLE", "CI_COUNTED", "CI_BACKGROUND"):
        if name not in variables:
            raise RuntimeError(f"{name} not set in the makefiles")
        ci.update(variables[name])
    release_words = " ".join(recipes.get("release", [])).split()
    if "--counted" not in release_words:
        raise RuntimeError("the release recipe names no counted targets")
    release = {word for word in release_words[release_words.index("--counted") + 1:]
               if not word.startswith("-")}
    return targets, ci, release


# Check names in the sources

def placeholder_pattern(text):
    """A printed name as a regular expression, with format fields matching any text."""
    parts = re.split(r"(%-?[0-9.]*[a-zA-Z]|\{[^{}]*\})", text)
    return "".join(".+?" if index % 2 else re.escape(part) for index, part in enumerate(parts))


def fixed_length(text):
    """Letters and digits of a printed name outside its format fields."""
    return len(re.findall(r"[A-Za-z0-9]", re.sub(r"%-?[0-9.]*[a-zA-Z]|\{[^{}]*\}", "", text)))


def source_names():
    """Patterns of every string literal and test function in the sources."""
    literals = set()
    for folder in SOURCE_FOLDERS:
        for path in (ROOT / folder).rglob("*"):
            if path.suffix not in SOURCE_SUFFIXES or not path.is_file() or path.resolve() == SELF:
                continue
            text = path.read_text(errors="replace")
            literals.update(re.findall(r'"((?:[^"\\\n]|\\.)*)"', text))
            literals.update(re.findall(r"\bdef (test_\w+)", text))
    patterns = []
    for literal in literals:
        literal = re.sub(r"^(%-?[0-9.]*[a-zA-Z]|\{[^{}]*\})+", "", literal)
        literal = literal.strip(" :,;")
        if fixed_length(literal) < 6:
            continue
        heads = [literal] + [literal[:cut.start()] for cut in re.finditer(r" \(|, |: |  ", literal)]
        for head in heads:
            head = head.strip(" :,;")
            if fixed_length(head) >= 6:
                patterns.append(re.compile(r"(?:.*\S[ _])?" + placeholder_pattern(head)))
    return patterns


def name_found(name, patterns):
    return any(pattern.fullmatch(name) for pattern in patterns)


# Review table

def table_rows(text):
    """Rows of the list-table as lists of cell texts, with lines joined."""
    lines = text.splitlines()
    try:
        start = next(index for index, line in enumerate(lines) if line.startswith(".. list-table::"))
    except StopIteration:
        raise RuntimeError("no list-table in the review")
    rows = []
    for line in lines[start + 1:]:
        if line.startswith("   * - "):
            rows.append([line[7:]])
        elif line.startswith("     - ") and rows:
            rows[-1].append(line[7:])
        elif line.rstrip() == "     -" and rows:
            rows[-1].append("")
        elif line.startswith("       ") and rows:
            rows[-1][-1] += " " + line.strip()
        elif line.startswith("   :") or not line.strip():
            continue
        elif not line.startswith(" "):
            break
        else:
            raise RuntimeError(f"line not understood in the table: {line!r}")
    return [[" ".join(cell.split()) for cell in row] for row in rows]


def row_problems(row, targets, ci, release, patterns):
    """What is wrong with one row's coverage cell."""
    if len(row) != COLUMNS:
        return [f"{len(row)} cells, not {COLUMNS}"]
    cell = row[-1]
    if not cell:
        return ["coverage cell empty"]
    problems = []
    mentions = list(re.finditer(r"``make ([A-Za-z0-9_.-]+)``", cell))
    if cell.startswith("None"):
        if len(cell.split()) < 4:
            problems.append("None without a reason")
    elif not mentions:
        problems.append("names no make target and does not begin with None")
    for index, mention in enumerate(mentions):
        target = mention.group(1)
        segment = cell[mention.end():mentions[index + 1].start() if index + 1 < len(mentions) else len(cell)]
        segment = segment.split(". ")[0]
        if target not in targets:
            problems.append(f"make {target} is not a target")
        elif target in ci:
            if "outside CI" in segment:
                problems.append(f"make {target} runs in CI but is marked outside it")
        elif target in release:
            if RELEASE_NOTE not in segment:
                problems.append(f"make {target} runs only at the release, not marked ({RELEASE_NOTE})")
        elif MANUAL_NOTE not in segment:
            problems.append(f"make {target} runs in neither CI nor the release, not marked ({MANUAL_NOTE})")
    for name in re.findall(r'"([^"]+)"', cell):
        if not name_found(name, patterns):
            problems.append(f'check "{name}" printed by no test source')
    return problems


def judge(text, targets, ci, release, patterns):
    """Problems of every row, keyed by row number."""
    rows = table_rows(text)
    if not rows or rows[0][-1] != "Covered by":
        raise RuntimeError("the table has no Covered by column")
    return rows[1:], {row[0]: row_problems(row, targets, ci, release, patterns) for row in rows[1:]}


# Planted rows

PLANTED = {
    "empty cell": "",
    "unknown target": '``make test-nothing``, check "orphan descriptor 4 dropped, ping 5 paired".',
    "release target unmarked": '``make xcheck-tb``, check "image_replied_to_host".',
    "manual target unmarked": '``make synth-tx``, check "no reset reaches the level".',
    "CI target marked outside": '``make test-tx`` (outside CI and the release), check "testbench finished".',
    "check name misspelt": '``make test-tx``, check "ping sync changes only on the falling edges".',
    "None without reason": "None.",
}


def plant(text, cell):
    """The review with the coverage cell of its first row replaced."""
    lines = text.splitlines()
    first = next(index for index, line in enumerate(lines) if re.match(r"^   \* - R\d+$", line))
    cell_starts = [index for index in range(first + 1, len(lines)) if lines[index].startswith("     - ")]
    start = cell_starts[COLUMNS - 2]
    end = start + 1
    while end < len(lines) and lines[end].startswith("       "):
        end += 1
    return "\n".join(lines[:start] + ["     - " + cell if cell else "     -"] + lines[end:]) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", default=str(ROOT / "build" / "flowcheck" / "review"))
    parser.add_argument("--review", default=str(REVIEW))
    arguments = parser.parse_args()
    work = Path(arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)

    print("review table: reading the make database", flush=True)
    try:
        targets, ci, release = make_database(work)
        text = Path(arguments.review).read_text()
        patterns = source_names()
        rows, problems = judge(text, targets, ci, release, patterns)
    except (OSError, RuntimeError, subprocess.SubprocessError, StopIteration) as error:
        check(False, f"review table read: {error}")
        print(f"{passed} passed, {failed} failed")
        return 1
    check(len(targets) > 50 and len(ci) > 20 and len(release) > 5,
          f"make database read ({len(targets)} targets, {len(ci)} in CI, {len(release)} at the release)")
    check(len(rows) > 0, f"review table read ({len(rows)} rows)")
    for number, found in problems.items():
        check(not found, f"{number} coverage" + (": " + "; ".join(found) if found else ""))

    # Plant a bad coverage cell in the first row, which must be refused
    print("review table: planting bad coverage cells", flush=True)
    for label, cell in PLANTED.items():
        bad = plant(text, cell)
        (work / "planted.rst").write_text(bad)
        try:
            _, planted = judge(bad, targets, ci, release, patterns)
            caught = bool(planted[rows[0][0]])
            detail = "; ".join(planted[rows[0][0]])
        except RuntimeError as error:
            caught, detail = True, str(error)
        check(caught, f"planted {label} refused" + (f" ({detail})" if detail else ""))

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
