# Multiplier sites of the beam engines

# The static placer spreads the seven multipliers of one engine over all
# three multiplier rows, so every engine pipeline crosses the die and the
# router cannot resolve the congestion between the rows. Each engine is
# given seven neighbouring sites in one row instead, in pipeline order from
# left to right, and the engines follow the chain along the rows. The other
# multipliers and every fabric cell are left to the placer.

import sys
from pathlib import Path

# nextpnr runs this file as a script, so its folder is put on the path for the shared helpers
sys.path.insert(0, str(Path(__file__).resolve().parent))
from nextpnr_maps import entries  # noqa: E402

ENGINE_MULTIPLIERS = ["interp_i_multiply", "interp_q_multiply", "gauss_k1_multiply",
                      "gauss_k2_multiply", "gauss_k3_multiply", "weight_i_multiply",
                      "weight_q_multiply"]

# Engines of each row, from the top row down; a row runs left to right when
# its flag is set, so the chain turns at the row ends
ROWS = [(range(0, 6), True), (range(6, 11), False), (range(11, 16), True)]


def cell_name(engine, multiplier):
    return f"beams.chain.engines[{engine}].unit.{multiplier}.multiplier"


def plan(sites):
    """Site of every engine multiplier, from (x, y, name) triples of the multiplier sites."""
    rows = {}
    for x, y, name in sites:
        rows.setdefault(y, []).append((x, name))
    order = sorted(rows, reverse=True)
    if len(order) < len(ROWS):
        raise ValueError(f"dsp plan: {len(order)} multiplier rows, {len(ROWS)} needed")

    placement = {}
    for y, (engines, left_to_right) in zip(order, ROWS):
        row = [name for _, name in sorted(rows[y])]
        needed = len(engines) * len(ENGINE_MULTIPLIERS)
        if needed > len(row):
            raise ValueError(f"dsp plan: row {y} has {len(row)} sites, {needed} needed")

        # Centre the engines of the row, and keep each engine in pipeline order
        # from left to right; a row that runs right to left takes its engines
        # in reverse chain order
        start = (len(row) - needed) // 2
        used = row[start:start + needed]
        ordered = engines if left_to_right else reversed(engines)
        for index, engine in enumerate(ordered):
            group = used[index * len(ENGINE_MULTIPLIERS):(index + 1) * len(ENGINE_MULTIPLIERS)]
            for multiplier, site in zip(ENGINE_MULTIPLIERS, group):
                placement[cell_name(engine, multiplier)] = site
    return placement


def apply(context):
    sites = []
    for bel in context.getBels():
        if str(context.getBelType(bel)) == "MULT18X18D":
            location = context.getBelLocation(bel)
            sites.append((location.x, location.y, str(bel)))
    placement = plan(sites)

    names = set(name for name, _ in entries(context.cells))
    missing = sorted(name for name in placement if name not in names)
    if missing:
        raise ValueError(f"dsp plan: {len(missing)} engine multipliers not in the netlist, first {missing[0]}")

    strength = globals().get("STRENGTH_USER")
    for name, site in placement.items():
        context.bindBel(site, context.cells[name], strength)
    print(f"dsp plan: {len(placement)} engine multipliers bound in {len(ROWS)} rows", flush=True)


if "ctx" in globals():
    apply(ctx)  # noqa: F821
