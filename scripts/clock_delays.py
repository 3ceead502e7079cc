# Clock and data delays at the input registers in nextpnr's model

import json
import os
import sys

# Clock pad and the data pads captured on it
INTERFACES = {
    "rgmii_rxc": ["rgmii_rx_ctl"] + [f"rgmii_rxd[{bit}]" for bit in range(4)],
    "link_clk": [f"link_data[{lane}]" for lane in range(8)],
}
REGISTERS = ("IOLOGIC", "SIOLOGIC")


def fail(text):
    print(f"clock_delays: ERROR {text}", flush=True)
    raise SystemExit(1)


def net(name):
    try:
        return ctx.nets[name]
    except (KeyError, IndexError):
        fail(f"net {name} not in the design")


def port_net(cell, port, required=True):
    try:
        found = ctx.cells[cell].ports[port].net
    except (KeyError, IndexError):
        found = None
    if found is None and required:
        fail(f"{cell}/{port} is not connected")
    return found


def users(arcs, kind=None):
    return [user for user in list(arcs.users) if kind is None or user.cell.type in kind]


def walk(arcs, user):
    """Pips from the sink back to the driver, and whether the bound route reaches it."""
    bound = {str(item.first): item.second.pip for item in list(arcs.wires)}
    source = str(ctx.getBelPinWire(ctx.cells[arcs.driver.cell.name].bel, arcs.driver.port))
    wire = str(ctx.getBelPinWire(ctx.cells[user.cell.name].bel, user.port))
    pips = []
    while wire != source and wire in bound and str(bound[wire]) not in ("", "None"):
        pips.append(bound[wire])
        wire = str(ctx.getPipSrcWire(bound[wire]))
    return pips, wire == source, wire


def arc(arcs, user):
    pips, complete, end = walk(arcs, user)
    delays = sorted({(ctx.getPipDelay(pip).minDelay(), ctx.getPipDelay(pip).maxDelay()) for pip in pips})
    return {"net": arcs.name, "sink": f"{user.cell.name}/{user.port}", "route_ps": ctx.getNetinfoRouteDelay(arcs, user),
            "pips": len(pips), "pip_delays_ps": [list(pair) for pair in delays], "reaches_driver": complete,
            "route_ends_at": end}


def interface(clock, data):
    # Follow the clock pad into its global buffer
    pad = net(f"{clock}$TRELLIS_IO_IN")
    buffers = users(pad, ("DCCA",))
    if len(buffers) != 1:
        fail(f"{clock} drives {len(buffers)} global buffers, expected one")
    buffer = buffers[0].cell
    network = next((candidate for candidate in [net(f"$glbnet${clock}$TRELLIS_IO_IN")]
                    if candidate.driver.cell.name == buffer.name), None)
    if network is None:
        fail(f"global net of {clock} is not driven by {buffer.name}")

    # Clock into every input register
    registers = users(network, REGISTERS)
    if not registers:
        fail(f"{clock} clocks no I/O register")
    clock_arcs = [arc(network, user) for user in registers if user.port == "CLK"]

    # Data pads into their input registers, through the input delay where there is one
    data_arcs = []
    for name in data:
        steps = [port_net(f"{name}$tr_io", "O")]
        sinks = users(steps[0], REGISTERS)
        if len(sinks) != 1 or sinks[0].port != "PADDI":
            fail(f"{name} feeds {len(sinks)} I/O register inputs, expected one PADDI")
        steps = [arc(steps[0], sinks[0])]
        delayed = port_net(sinks[0].cell.name, "DI", required=False)
        if delayed is not None and delayed.driver.cell.name == sinks[0].cell.name:
            steps.append(arc(delayed, next(user for user in users(delayed) if user.port == "DI")))
        data_arcs.append({"pad": name, "steps": steps, "route_ps": sum(step["route_ps"] for step in steps)})

    to_buffer = arc(pad, buffers[0])
    spread = [item["route_ps"] for item in clock_arcs]
    data_spread = [item["route_ps"] for item in data_arcs]
    model = [to_buffer["route_ps"] + min(spread) - max(data_spread), to_buffer["route_ps"] + max(spread) - min(data_spread)]
    print(f"clock_delays: {clock}: pad to {buffer.name} {to_buffer['route_ps']} ps, global net to "
          f"{len(clock_arcs)} register clocks {min(spread)} to {max(spread)} ps "
          f"({sum(not item['reaches_driver'] for item in clock_arcs)} routes stop short of the buffer), "
          f"data {min(data_spread)} to {max(data_spread)} ps, clock less data {model[0]} to {model[1]} ps", flush=True)
    return {"buffer": buffer.name, "pad_to_buffer": to_buffer, "clock": clock_arcs, "data": data_arcs,
            "clock_less_data_ps": model}


output = os.environ.get("CLOCK_DELAYS")
if not output:
    fail("set CLOCK_DELAYS to the file to write")

# Work out every interface
result = {clock: interface(clock, data) for clock, data in INTERFACES.items()}
with open(output, "w") as stream:
    json.dump(result, stream, indent=1)
print(f"clock_delays: wrote {output}", flush=True)
