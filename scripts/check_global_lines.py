# Global line check, run by nextpnr before placement

# nextpnr gives each DCCA the lowest free global line in the order of its
# cell table, and only lines 0 to 7 reach logic, block RAM and multiplier
# inputs. A buffer that needs one of those when none is left is skipped and
# its net stays unrouted with no error, so the assignment is worked out here
# the same way and the run stops before placement if any buffer would miss.
# GLOBAL_LINES_REPORT names a file for the verdict lines, and
# GLOBAL_LINES_STOP stops nextpnr after a pass, for the packer stage of CI.

import os
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "constraints"))
from nextpnr_maps import entries, members  # noqa: E402

CLOCK_PORTS = {("TRELLIS_FF", "CLK"), ("TRELLIS_COMB", "WCK"), ("IOLOGIC", "CLK"), ("SIOLOGIC", "CLK")}

# Assign the lines in nextpnr's order
logic_lines = list(range(8))
all_lines = list(range(16))
lines = []
for name, cell in entries(ctx.cells):
    if str(cell.type) != "DCCA":
        continue
    net = cell.ports["CLKO"].net
    logic = any((str(user.cell.type), str(user.port)) not in CLOCK_PORTS for user in members(net.users))
    if logic and not logic_lines:
        lines.append(f"FAIL {name} drives {net.name} to logic inputs and finds no global line of 0 to 7")
        continue
    line = logic_lines[0] if logic else all_lines[0]
    all_lines.remove(line)
    if line in logic_lines:
        logic_lines.remove(line)
    kind = "logic and clock inputs" if logic else "clock inputs only"
    lines.append(f"PASS {name} drives {net.name} on global line {line} ({kind})")

# Report and stop on a miss
failed = sum(line.startswith("FAIL") for line in lines)
lines.append(f"{'FAIL' if failed or not lines else 'PASS'} global lines: {len(lines)} buffers, {failed} without a line")
for line in lines:
    print(line, flush=True)
report = os.environ.get("GLOBAL_LINES_REPORT")
if report:
    Path(report).write_text("\n".join(lines) + "\n")
if failed or len(lines) == 1:
    raise SystemExit("global line check failed")
if os.environ.get("GLOBAL_LINES_STOP"):
    raise SystemExit("global line check passed, stopping before placement")
