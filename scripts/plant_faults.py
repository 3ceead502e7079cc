#!/usr/bin/env python3
"""Planted faults: draw them, and check that the tests catch each one"""

import argparse
import csv
import random
import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TABLE = ROOT / "faults" / "table.csv"
FIELDS = ["id", "file", "line", "operator", "original", "replacement", "target", "status"]

# Fault operators: name, pattern on the line, replacement of the first match
OPERATORS = {
    "invert-condition": (r"\bif \((.+)\) begin", r"if (!(\1)) begin"),
    "equal-to-unequal": (r"(?<![=!<>])==(?!=)", "!="),
    "unequal-to-equal": (r"!=(?!=)", "=="),
    "plus-to-minus": (r" \+ ", " - "),
    "minus-to-plus": (r" - ", " + "),
    "greater-to-greater-equal": (r"(?<![>=])>(?![>=])", ">="),
    "constant-plus-one": (r"(?<![\w'.])(\d+)(?![\w'.])", None),
    "stuck-low": (r"(\w+\s*<=\s*)[^;]+;", r"\g<1>'0;"),
    "move-site": (r'(LOCATE COMP "[^"]+" SITE ")([A-Z]+)(\d+)(";)', None),
    "halve-frequency": (r"(FREQUENCY (?:NET|PORT) \"[^\"]+\" )([\d.]+)( MHZ;)", None),
}

# Files open to drawing, the operators that fit them and the test that must catch the fault
POOLS = {
    "rtl/tx": (["invert-condition", "equal-to-unequal", "plus-to-minus", "constant-plus-one",
                "stuck-low"], "test-tx"),
    "rtl/sdram": (["invert-condition", "equal-to-unequal", "plus-to-minus", "stuck-low"],
                  "test-sdram"),
    "rtl/fan": (["invert-condition", "plus-to-minus", "constant-plus-one", "stuck-low"], "test-fan"),
    "constraints": (["move-site", "halve-frequency"], "test-pins"),
}


def apply_operator(operator, text):
    """The line with the operator applied, or None if it does not fit."""
    pattern, replacement = OPERATORS[operator]
    match = re.search(pattern, text)
    if not match:
        return None
    if operator == "constant-plus-one":
        # Skip bit selects, where a wider slice is often truncated back
        for match in re.finditer(pattern, text):
            if text[:match.start()].count("[") == text[:match.start()].count("]"):
                value = str(int(match.group(1)) + 1)
                return text[:match.start(1)] + value + text[match.end(1):]
        return None
    if operator == "stuck-low" and re.fullmatch(r"(?:\d*'[bdh])?0+|'0|1'b0", match.group(0).split("<=")[1].strip(" ;")):
        return None
    if operator == "move-site":
        number = int(match.group(3))
        return text[:match.start(3)] + str(number + 1 if number < 20 else number - 1) + text[match.end(3):]
    if operator == "halve-frequency":
        value = float(match.group(2)) / 2
        return text[:match.start(2)] + f"{value:g}" + text[match.end(2):]
    return text[:match.start()] + re.sub(pattern, replacement, text[match.start():match.end()]) \
        + text[match.end():]


def candidates(folder, operators):
    """Every (file, line, operator) that a fault can be drawn from."""
    files = subprocess.run(["git", "ls-files", folder], cwd=ROOT, capture_output=True,
                           text=True, check=True).stdout.split()
    found = []
    for name in files:
        if not name.endswith((".sv", ".lpf")):
            continue
        for line in (ROOT / name).read_text().splitlines():
            stripped = line.strip()
            if not stripped or stripped.startswith(("//", "#", "localparam", "parameter", "import")):
                continue
            for operator in operators:
                changed = apply_operator(operator, line)
                if changed is not None and changed != line:
                    found.append((name, stripped, operator))
    return found


def read_table():
    if not TABLE.exists():
        return []
    with open(TABLE, newline="") as handle:
        return list(csv.DictReader(handle))


def draw(arguments):
    """Add one new fault per pool, never changing the rows already drawn."""
    rows = read_table()
    generator = random.Random(arguments.seed)
    taken = {(row["file"], row["line"], row["operator"]) for row in rows}
    for row in rows:
        row.setdefault("status", "active")
    for folder in arguments.pools:
        operators, target = POOLS[folder]
        pool = [entry for entry in candidates(folder, operators) if entry not in taken]
        if not pool:
            print(f"no candidate lines in {folder}")
            return 1
        name, line, operator = generator.choice(pool)
        changed = apply_operator(operator, line)
        rows.append({"id": f"F{len(rows) + 1}", "file": name, "line": line, "operator": operator,
                     "original": line, "replacement": changed.strip(), "target": target,
                     "status": "active"})
        print(f"drew F{len(rows)}: {operator} in {name}: {line}")
    TABLE.parent.mkdir(exist_ok=True)
    with open(TABLE, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=FIELDS)
        writer.writeheader()
        writer.writerows(rows)
    return 0


def copy_tree(tree):
    if tree.exists():
        shutil.rmtree(tree)
    files = subprocess.run(["git", "ls-files"], cwd=ROOT, capture_output=True, text=True,
                           check=True).stdout.split()
    for name in files:
        destination = tree / name
        destination.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy2(ROOT / name, destination)


def baseline(target, work):
    """Run a test on an unchanged copy; the faults of that test count only if it passes."""
    tree = work / f"baseline-{target}"
    copy_tree(tree)
    result = subprocess.run(["make", "--no-print-directory", target, "BUILD=build"], cwd=tree,
                            capture_output=True, text=True, timeout=1800)
    (work / f"baseline-{target}.log").write_text(result.stdout + result.stderr)
    return result.returncode == 0


def plant(row, work):
    """Copy the tree, plant one fault and run its test; True when the test fails."""
    tree = work / row["id"]
    copy_tree(tree)

    # Find the line by its text, wherever it has moved
    path = tree / row["file"]
    if not path.exists():
        return None, f"{row['file']} no longer exists"
    lines = path.read_text().splitlines(keepends=True)
    matches = [index for index, line in enumerate(lines) if line.strip() == row["line"]]
    if len(matches) != 1:
        return None, f"line found {len(matches)} times in {row['file']}: {row['line']}"
    index = matches[0]
    changed = apply_operator(row["operator"], lines[index])
    if changed is None or changed.strip() != row["replacement"]:
        return None, f"operator no longer gives the recorded fault on: {row['line']}"
    lines[index] = changed
    path.write_text("".join(lines))

    result = subprocess.run(["make", "--no-print-directory", row["target"], "BUILD=build"], cwd=tree,
                            capture_output=True, text=True, timeout=1800)
    (work / f"{row['id']}.log").write_text(result.stdout + result.stderr)
    return result.returncode != 0, f"make {row['target']} exit {result.returncode}"


def check(arguments):
    rows = [row for row in read_table() if row.get("status", "active") == "active"]
    for row in read_table():
        if row.get("status", "active") != "active":
            print(f"listed {row['id']} {row['operator']} in {row['file']}: {row['status']}")
    if len(rows) < 3:
        print(f"FAIL only {len(rows)} faults in {TABLE}")
        print("0 passed, 1 failed")
        return 1
    work = Path(arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    caught = missed = 0
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        targets = sorted({row["target"] for row in rows})
        clean = dict(zip(targets, pool.map(lambda target: baseline(target, work), targets)))
        for target in targets:
            print(f"{'clean' if clean[target] else 'broken'} baseline {target}", flush=True)
            if not clean[target]:
                missed += 1
        futures = [(row, pool.submit(plant, row, work)) for row in rows if clean[row["target"]]]
        for row, future in futures:
            try:
                verdict, text = future.result()
            except (subprocess.TimeoutExpired, OSError) as error:
                verdict, text = None, str(error)
            label = f"{row['id']} {row['operator']} in {row['file']}"
            if verdict:
                print(f"caught {label}: {text}", flush=True)
                caught += 1
            else:
                print(f"missed {label}: {text if verdict is None else 'tests still pass'}", flush=True)
                missed += 1
    print(f"{caught} passed, {missed} failed")
    return 1 if missed else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    drawing = commands.add_parser("draw")
    drawing.add_argument("--seed", type=int, required=True)
    drawing.add_argument("pools", nargs="+", choices=sorted(POOLS))
    checking = commands.add_parser("check")
    checking.add_argument("--work", default=str(ROOT / "build" / "faults"))
    checking.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()
    return draw(arguments) if arguments.command == "draw" else check(arguments)


if __name__ == "__main__":
    sys.exit(main())
