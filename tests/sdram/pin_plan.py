#!/usr/bin/env python3
"""Scratch pin plan for the SDRAM pack check: every SDRAM pin in banks 2 and 3."""

import json
import sys

DATABASE = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"

# Print progress to stderr, the LPF to stdout
database = json.load(open(DATABASE))
package = database["packages"]["CABGA381"]
banks = {(m["col"], m["row"], m["pio"]): m["bank"] for m in database["pio_metadata"]}
sites = sorted(name for name, loc in package.items()
               if banks.get((loc["col"], loc["row"], loc["pio"])) in (2, 3))

ports = ["sdram_clk", "sdram_cke", "sdram_cs_n", "sdram_ras_n", "sdram_cas_n", "sdram_we_n"]
ports += [f"sdram_ba[{i}]" for i in range(2)]
ports += [f"sdram_a[{i}]" for i in range(13)]
ports += [f"sdram_dqm[{i}]" for i in range(4)]
ports += [f"sdram_dq[{i}]" for i in range(32)]
if len(sites) < len(ports):
    sys.exit(f"pin plan: {len(sites)} pins in banks 2 and 3 for {len(ports)} ports")
print(f"pin plan: {len(ports)} SDRAM ports on {len(sites)} pins of banks 2 and 3", file=sys.stderr)

for port, site in zip(ports, sites):
    print(f'LOCATE COMP "{port}" SITE "{site}";')
    print(f'IOBUF PORT "{port}" IO_TYPE=LVCMOS33;')
