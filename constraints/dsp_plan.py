# Multiplier sites of the beam engines

# The static placer spreads the seven multipliers of one engine over all
# three multiplier rows, so every engine pipeline crosses the die and the
# router cannot resolve the congestion between the rows. Each engine is
# given seven neighbouring sites in one row instead, in pipeline order from
# left to right, and the engines follow the chain along the rows. The other
# multipliers and every fabric cell are left to the placer.

ENGINES = 16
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
        start = (len(row) - needed) // 2
        used = row[start:start + needed]
        if not left_to_right:
            used = used[::-1]
        for index, engine in enumerate(engines):
            group = used[index * len(ENGINE_MULTIPLIERS):(index + 1) * len(ENGINE_MULTIPLIERS)]
            if not left_to_right:
                group = group[::-1]
            for multiplier, site in zip(ENGINE_MULTIPLIERS, group):
                placement[cell_name(engine, multiplier)] = site
    return placement


def entries(mapping):
    """Key and value pairs of a nextpnr map, whose iterator cannot be used in a for loop."""
    iterator = iter(mapping)
    while True:
        try:
            item = next(iterator)
        except StopIteration:
            return
        yield str(item.first), item.second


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
