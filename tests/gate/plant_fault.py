"""Copy of the netlist with one beam multiplier's product bits 20 and 21 swapped."""

import re
import sys
from pathlib import Path

INSTANCE = r"\beams.chain.engines[3].unit.weight_i_multiply.multiplier"


def main():
    source, target = (Path(name) for name in sys.argv[1:3])
    text = source.read_text()

    # Find the instance and its port list
    start = text.find(f") {INSTANCE}  (")
    end = text.find(");", start)
    if start < 0 or end < 0:
        print(f"plant_fault: {INSTANCE} not found in {source}", flush=True)
        sys.exit(1)
    ports = text[start:end]

    # Swap the nets on P20 and P21
    nets = {pin: re.search(rf"\.{pin}\(([^)]*)\)", ports) for pin in ("P20", "P21")}
    if not all(nets.values()):
        print(f"plant_fault: {INSTANCE} has no P20 and P21 connections", flush=True)
        sys.exit(1)
    swapped = ports.replace(nets["P20"].group(0), ".P20(@@)").replace(nets["P21"].group(0), f".P21({nets['P20'].group(1)})")
    swapped = swapped.replace(".P20(@@)", f".P20({nets['P21'].group(1)})")
    target.parent.mkdir(parents=True, exist_ok=True)
    target.write_text(text[:start] + swapped + text[end:])
    print(f"plant_fault: {INSTANCE} P20 now drives {nets['P21'].group(1)} and P21 drives {nets['P20'].group(1)}",
          flush=True)


if __name__ == "__main__":
    main()
