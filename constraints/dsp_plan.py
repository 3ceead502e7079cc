# Multiplier and block RAM sites of the beam engines

# The static placer spreads the seven multipliers of one engine over all
# three multiplier rows, so every engine pipeline crosses the die and the
# router cannot resolve the congestion between the rows. Each engine is
# given seven neighbouring sites in one row instead, in pipeline order from
# left to right, and the engines follow the chain along the rows.
#
# The placer's legalisation then can put the stave buffer copies of an
# engine 50 to 70 columns from its interpolator, and the 32-bit write and
# read buses of each such engine pile up along the block RAM row between
# two multiplier rows, where router2 stops converging. Both copies of every
# engine are bound to the two sites under its interpolator multipliers,
# in the next block RAM row below, so each block RAM row takes the buffers
# of one row of engines. The delay banks, the weight RAMs, the other
# multipliers and block RAMs and every fabric cell are left to the placer.

import sys
from pathlib import Path

# nextpnr runs this file as a script, so its folder is put on the path for the shared helpers
sys.path.insert(0, str(Path(__file__).resolve().parent))
from nextpnr_maps import entries  # noqa: E402

ENGINE_MULTIPLIERS = ["interp_i_multiply", "interp_q_multiply", "gauss_k1_multiply",
                      "gauss_k2_multiply", "gauss_k3_multiply", "weight_i_multiply",
                      "weight_q_multiply"]

# Stave buffer copies of an engine from left to right, and the multipliers
# they feed
ENGINE_MEMORIES = ["buffer_low", "buffer_high"]
MEMORY_ANCHOR = ["interp_i_multiply", "interp_q_multiply"]

# Engines of each row, from the top row down; a row runs left to right when
# its flag is set, so the chain turns at the row ends
ROWS = [(range(0, 6), True), (range(6, 11), False), (range(11, 16), True)]


# Instance of the beam path in the full device, empty out of context
PREFIX = "beams."


def cell_name(engine, multiplier, prefix=PREFIX):
    return f"{prefix}chain.engines[{engine}].unit.{multiplier}.multiplier"


def plan(sites, prefix=PREFIX):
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
                placement[cell_name(engine, multiplier, prefix)] = site
    return placement


def memory_name(engine, memory, prefix=PREFIX):
    return f"{prefix}chain.engines[{engine}].unit.{memory}.columns[0].block"


def memory_plan(placement, sites, memories, prefix=PREFIX):
    """Site of every stave buffer copy, from the multiplier plan and (x, y, name) triples of both site types."""
    location = {name: (x, y) for x, y, name in sites}
    rows = {}
    for x, y, name in memories:
        rows.setdefault(y, []).append((x, name))

    engines = {}
    for engine in range(sum(len(group) for group, _ in ROWS)):
        columns = [location[placement[cell_name(engine, multiplier, prefix)]] for multiplier in MEMORY_ANCHOR]
        engines[engine] = columns

    result = {}
    taken = set()
    for engine, columns in engines.items():
        # Take the next block RAM row below the engine's multiplier row
        y = columns[0][1]
        below = sorted(row for row in rows if row > y)
        if not below:
            raise ValueError(f"dsp plan: no block RAM row below multiplier row {y}")
        row = below[0]

        # Take the free sites nearest the interpolator, then order them left to right
        middle = sum(x for x, _ in columns) / len(columns)
        free = [(x, name) for x, name in rows[row] if name not in taken]
        if len(free) < len(ENGINE_MEMORIES):
            raise ValueError(f"dsp plan: block RAM row {row} has {len(free)} free sites, "
                             f"{len(ENGINE_MEMORIES)} needed for engine {engine}")
        nearest = sorted(sorted(free, key=lambda site: (abs(site[0] - middle), site[0]))[:len(ENGINE_MEMORIES)])
        for memory, (_, name) in zip(ENGINE_MEMORIES, nearest):
            result[memory_name(engine, memory, prefix)] = name
            taken.add(name)
    return result


def apply(context, prefix=PREFIX, strength=None):
    sites = []
    memories = []
    for bel in context.getBels():
        kind = str(context.getBelType(bel))
        if kind in ("MULT18X18D", "DP16KD"):
            location = context.getBelLocation(bel)
            (sites if kind == "MULT18X18D" else memories).append((location.x, location.y, str(bel)))
    placement = plan(sites, prefix)
    placement.update(memory_plan(placement, sites, memories, prefix))

    names = set(name for name, _ in entries(context.cells))
    missing = sorted(name for name in placement if name not in names)
    multipliers = [name for name in missing if name.endswith(".multiplier")]
    if multipliers:
        raise ValueError(f"dsp plan: {len(multipliers)} engine multipliers not in the netlist, first {multipliers[0]}")
    if missing:
        raise ValueError(f"dsp plan: {len(missing)} stave buffer copies not in the netlist, first {missing[0]}")

    strength = globals().get("STRENGTH_USER") if strength is None else strength
    for name, site in placement.items():
        context.bindBel(site, context.cells[name], strength)
    bound = sum(1 for name in placement if name.endswith(".multiplier"))
    print(f"dsp plan: {bound} engine multipliers bound in {len(ROWS)} rows, "
          f"{len(placement) - bound} stave buffer copies under them", flush=True)


if "ctx" in globals():
    apply(ctx)  # noqa: F821
