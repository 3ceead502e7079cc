"""End-to-end run of one case.

Run from model/ as ``python3 -m sonar.chain CASE.json OUTDIR``.  Paths in
the case are relative to the case file.

Case schema (JSON object):

``sound_speed``
    Sound speed in m/s (default 1500), passed to the table and echo
    generators.
``beams``
    Beam count, 256 or 280 (default 256).
``registers``
    Register settings by name, defaults as in the register map:
    ``PING_SAMPLES``, ``PULSE_CYCLES``, ``SECTOR_ORDER``, ``BINS``,
    ``DETECT_SHIFT``, ``MERGE_WEIGHT`` (8 x 8 list, layer by sector) and
    ``PROJ_DELAY`` (8 x 16 list, sector by projector, ticks).
``tables``
    List of ``{"slot": s, "file": "table.bin"}`` or ``{"slot": s,
    "generator": {...}}``.  A generator entry calls
    ``sonar.tables.generate(sound_speed=..., beams=..., **generator)``,
    which returns a TableImage.  An entry may carry its own ``beams`` or
    ``sound_speed``, which then overrides the case's for that table.
``pings``
    Either a count or a list of objects with ``number`` (consecutive,
    default from 0), ``slot`` (default 0), ``sector`` (default from
    ``SECTOR_ORDER`` at position ``number mod 8``) and the flags
    ``link_error``, ``underflow``, ``not_loaded``, ``link_lost`` and
    ``dropped`` (the ping did not fire), all false by default.
``staves``
    Optional int16 ``[t][64]`` file from ``t = 0`` of the first ping.
    It is cut or padded with zeros to the pings plus a tail.
``targets``
    Used when ``staves`` is absent: the case is passed to
    ``sonar.echo.staves_for_case(case, samples)``, which returns int16
    ``[samples][64]``.
``first_mark_tick``
    Transmit ticks from configuration to E0 of the first ping (default
    1,587,200, by which the duty limiter has cooled down fully).

The staves of the pings are followed by a tail of TAIL_SAMPLES stave
samples, so that the last beam samples of the last ping can be formed.
Beams are written for every sample of a ping, fans for the BINS bins.
"""

import json
import pathlib
import sys

import numpy as np

from . import beamformer, detect, downconverter, fans, params as p, transmit
from .table_image import TableImage

TAIL_SAMPLES = 16 * p.DECIMATION

REGISTER_DEFAULTS = {
    "PING_SAMPLES": p.DEFAULT_PING_SAMPLES,
    "PULSE_CYCLES": 8,
    "SECTOR_ORDER": 0x00FAC688,
    "BINS": p.DEFAULT_BINS,
    "DETECT_SHIFT": p.DEFAULT_DETECT_SHIFT,
}


def load_case(path):
    path = pathlib.Path(path)
    case = json.loads(path.read_text())
    case["_base"] = path.parent
    return case


def registers_of(case):
    registers = dict(REGISTER_DEFAULTS)
    registers.update(case.get("registers", {}))
    registers.setdefault("MERGE_WEIGHT", fans.default_weights().tolist())
    registers.setdefault("PROJ_DELAY", [[0] * p.PROJECTORS for _ in range(p.SECTORS)])
    if registers["BINS"] * p.SAMPLES_PER_BIN > registers["PING_SAMPLES"]:
        raise ValueError("BINS above PING_SAMPLES / 4")
    return registers


def pings_of(case, registers):
    entries = case.get("pings", 1)
    if isinstance(entries, int):
        entries = [{"number": n} for n in range(entries)]
    pings = []
    for index, entry in enumerate(entries):
        ping = dict(entry)
        ping.setdefault("number", (pings[0]["number"] if pings else 0) + index)
        if pings and ping["number"] != pings[-1]["number"] + 1:
            raise ValueError("ping numbers must be consecutive")
        position = ping["number"] % p.SECTORS
        ping.setdefault("sector", (registers["SECTOR_ORDER"] >> 3 * position) & 7)
        ping.setdefault("slot", 0)
        ping["position"] = position
        ping["sweep"] = ping["number"] // p.SECTORS
        pings.append(ping)
    return pings


def tables_of(case):
    tables = {}
    for entry in case.get("tables", []):
        if "file" in entry:
            data = (case["_base"] / entry["file"]).read_bytes()
            tables[entry["slot"]] = TableImage.from_bytes(data)
        else:
            from . import tables as generator
            tables[entry["slot"]] = generator.generate(
                sound_speed=entry.get("sound_speed", case.get("sound_speed", p.SOUND_SPEED_MPS)),
                beams=entry.get("beams", case.get("beams", p.BEAMS)), **entry["generator"])
    if not tables:
        raise ValueError("the case names no table")
    return tables


def staves_of(case, samples):
    if "staves" in case:
        data = np.fromfile(case["_base"] / case["staves"], dtype="<i2").reshape(-1, p.STAVES)
    else:
        from . import echo
        data = np.asarray(echo.staves_for_case(case, samples), dtype=np.int16)
    staves = np.zeros((samples, p.STAVES), dtype=np.int16)
    staves[:min(samples, len(data))] = data[:samples]
    return staves


def write_array(outdir, stem, array, dtype, extra=None):
    array = np.ascontiguousarray(array, dtype=dtype)
    (outdir / f"{stem}.bin").write_bytes(array.tobytes())
    shape = {"dtype": np.dtype(dtype).str, "shape": list(array.shape)}
    shape.update(extra or {})
    (outdir / f"{stem}.json").write_text(json.dumps(shape, indent=1) + "\n")
    return f"{stem}.bin"


def transmit_records(case, registers, pings):
    """tx_<ping> contents: projector edges from E0 after the duty limiter."""
    samples = registers["PING_SAMPLES"]
    limiter = transmit.DutyLimiter()
    marks = transmit.ping_marks(case.get("first_mark_tick", p.DUTY_LEVEL_MAX),
                                [samples] * len(pings))
    records = []
    for ping, mark in zip(pings, marks):
        delays = registers["PROJ_DELAY"][ping["sector"]]
        if ping.get("dropped"):
            limiter.advance(mark)
            edges, refused, cut = transmit.projector_edges(delays, 0), False, None
        else:
            edges, refused, cut = limiter.fire(mark, delays, registers["PULSE_CYCLES"])
        records.append({
            "ping": ping["number"], "sector": ping["sector"], "mark_tick": mark,
            "refused": refused, "cut_tick": cut,
            "ping_sync": [[tick - mark, level]
                          for tick, level in transmit.ping_sync_changes(ping["number"], mark)],
            "projectors": edges,
        })
    return records


def run(case, outdir):
    outdir = pathlib.Path(outdir)
    outdir.mkdir(parents=True, exist_ok=True)
    registers = registers_of(case)
    pings = pings_of(case, registers)
    tables = tables_of(case)
    samples = registers["PING_SAMPLES"]
    bin_count = registers["BINS"]
    files = []

    # Write staves and tables
    total = len(pings) * samples * p.DECIMATION + TAIL_SAMPLES
    staves = staves_of(case, total)
    files.append(write_array(outdir, "staves", staves, "<i2", {"tail_samples": TAIL_SAMPLES}))
    for slot, image in sorted(tables.items()):
        (outdir / f"table_{slot}.bin").write_bytes(image.to_bytes())
        files.append(f"table_{slot}.bin")

    # Down-convert the whole stream
    print(f"chain: down-converting {total} stave samples", flush=True)
    baseband_i, baseband_q = downconverter.decimate(staves)
    half_i, half_q = downconverter.halfband(baseband_i, baseband_q)

    # Form beams, fans and volumes
    assembler = fans.SweepAssembler(registers["MERGE_WEIGHT"])
    for index, ping in enumerate(pings):
        image = tables[ping["slot"]]
        print(f"chain: ping {ping['number']} sector {ping['sector']}", flush=True)
        beam_i, beam_q = beamformer.form_beams(half_i, half_q, image, index * samples, samples)
        files.append(write_array(outdir, f"beams_{ping['number']}",
                                 np.stack([beam_i, beam_q], axis=2), "<i4"))

        fan = detect.bins(beam_i, beam_q, registers["DETECT_SHIFT"], bin_count)
        flags = fans.ping_flags(ping.get("link_error", False), ping.get("underflow", False),
                                ping.get("not_loaded", False), ping.get("link_lost", False),
                                not ping.get("dropped", False))
        header = fans.FanHeader(ping["number"], ping["sweep"], ping["sector"], ping["slot"],
                                image.beams, bin_count, flags,
                                fans.first_overlap_bin(samples, bin_count), image.table_id)
        (outdir / f"fan_{ping['number']}.bin").write_bytes(fans.fan_file_bytes(fan, header))
        (outdir / f"fan_{ping['number']}.json").write_text(json.dumps(
            {"dtype": "<u2", "shape": list(fan.shape), "header_bytes": fans.HEADER_BYTES,
             "header": header.__dict__}, indent=1) + "\n")
        files.append(f"fan_{ping['number']}.bin")

        for sweep, first_ping, volume, _ in assembler.add(header, fan, ping["position"]):
            files.append(write_array(outdir, f"volume_{sweep}", volume, "<u2",
                                     {"first_ping": first_ping}))

    # Write transmit edges
    for record in transmit_records(case, registers, pings):
        name = f"tx_{record['ping']}.json"
        (outdir / name).write_text(json.dumps(record) + "\n")
        files.append(name)

    # Write the case with its file list
    summary = {key: value for key, value in case.items() if not key.startswith("_")}
    summary["files"] = files
    summary["abandoned_sweeps"] = assembler.abandoned
    (outdir / "case.json").write_text(json.dumps(summary, indent=1) + "\n")
    return files


def main(argv):
    if len(argv) != 3:
        print("usage: python3 -m sonar.chain CASE.json OUTDIR", file=sys.stderr)
        return 2
    files = run(load_case(argv[1]), argv[2])
    print(f"chain: wrote {len(files)} files to {argv[2]}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
