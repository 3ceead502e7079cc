# Floorplan regions of the sonar image

import json
import os
import sys
from pathlib import Path

# nextpnr runs this file as a script, so its folder is put on the path for the shared helpers
sys.path.insert(0, str(Path(__file__).resolve().parent))
from nextpnr_maps import entries  # noqa: E402

# Regions in tile columns (x) and rows (y), both corners included
REGIONS = {
    "west": (2, 34, 32, 93),
    "north": (2, 2, 56, 33),
    "east": (96, 11, 124, 81),
}

# Top-level instances and the region of each
PLACEMENT = [
    ("link", "west"), ("ddc", "west"), ("pings", "west"), ("interpolator", "west"),
    ("host", "north"), ("registers", "north"),
    ("memory", "east"), ("arbiter", "east"), ("table_check", "east"), ("fans", "east"),
    ("merger", "east"), ("snapshots", "east"), ("detect", "east"),
]

# Only fabric cells are constrained. I/O cells, PLLs and clock buffers keep
# the sites that the pin file and the packer give them.
FABRIC = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D", "ALU54B")


def overlap(first, second):
    return not (first[2] < second[0] or second[2] < first[0] or first[3] < second[1] or second[3] < first[1])


def plan(cells, regions, placement):
    """Region of every matching cell, from (name, type) pairs; raises on a bad table."""
    names = list(regions)
    for index, name in enumerate(names):
        x0, y0, x1, y1 = regions[name]
        if x0 > x1 or y0 > y1:
            raise ValueError(f"floorplan: region {name} has its corners swapped")
        for other in names[index + 1:]:
            if overlap(regions[name], regions[other]):
                raise ValueError(f"floorplan: regions {name} and {other} overlap")
    for prefix, region in placement:
        if region not in regions:
            raise ValueError(f"floorplan: {prefix} names region {region}, which is not defined")

    assigned = {}
    matched = {prefix: 0 for prefix, _ in placement}
    for name, kind in cells:
        if kind not in FABRIC:
            continue
        for prefix, region in placement:
            if name == prefix or name.startswith(prefix + "."):
                assigned[name] = (region, kind)
                matched[prefix] += 1
                break
    unmatched = [prefix for prefix, count in matched.items() if count == 0]
    if unmatched:
        raise ValueError(f"floorplan: no cell under {', '.join(unmatched)}")
    return assigned


def capacity(bels, regions):
    """Sites of each type inside each region, from (type, x, y) triples."""
    result = {name: {} for name in regions}
    for kind, x, y in bels:
        for name, (x0, y0, x1, y1) in regions.items():
            if x0 <= x <= x1 and y0 <= y <= y1:
                result[name][kind] = result[name].get(kind, 0) + 1
    return result


def check_fit(assigned, sites):
    """Lines describing demand against sites per region; raises when a region overflows."""
    demand = {}
    for region, kind in assigned.values():
        demand.setdefault(region, {}).setdefault(kind, 0)
        demand[region][kind] += 1
    lines, overflow = [], []
    for region in sorted(demand):
        for kind in sorted(demand[region]):
            available = sites[region].get(kind, 0)
            lines.append(f"floorplan: {region:<8} {kind:<13} {demand[region][kind]:>6} of {available:>6}")
            if demand[region][kind] > available:
                overflow.append(f"{region} {kind} {demand[region][kind]} of {available}")
    if overflow:
        raise ValueError("floorplan: regions too small: " + "; ".join(overflow))
    return lines


def table():
    """Regions and placement, from the file named by FLOORPLAN_TABLE if it is set."""
    path = os.environ.get("FLOORPLAN_TABLE")
    if not path:
        return REGIONS, PLACEMENT
    data = json.load(open(path))
    return {name: tuple(corners) for name, corners in data["regions"].items()}, \
        [tuple(entry) for entry in data["placement"]]


def apply(context):
    regions, placement = table()
    cells = [(name, str(cell.type)) for name, cell in entries(context.cells)]
    assigned = plan(cells, regions, placement)

    # Count sites before constraining, so an overfull region stops the run here
    bels = []
    for bel in context.getBels():
        location = context.getBelLocation(bel)
        bels.append((str(context.getBelType(bel)), location.x, location.y))
    for line in check_fit(assigned, capacity(bels, regions)):
        print(line, flush=True)

    for name, (x0, y0, x1, y1) in regions.items():
        context.createRectangularRegion(name, x0, y0, x1, y1)
    for name, (region, _) in assigned.items():
        context.constrainCellToRegion(name, region)
    print(f"floorplan: {len(assigned)} cells constrained to {len(regions)} regions", flush=True)


if "ctx" in globals():
    apply(ctx)  # noqa: F821
