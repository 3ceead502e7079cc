"""Segmented delay table generator."""

import argparse

import numpy as np

from . import geometry
from . import params as p
from .table_image import RECORD_DTYPE, TableImage

F_NUMBER = 2.5
APERTURE_STEP = 2
USED_APERTURES = p.STAVES // APERTURE_STEP
HAMMING_A0 = 0.54
WEIGHT_PEAK = p.WEIGHT_SCALE - 1
CHUNK_SAMPLES = 160


class TableError(ValueError):
    pass


def aperture_staves():
    """First and last stave of each aperture, centred, two staves a step.

    Aperture a holds staves 31 - a to 32 + a.  Entries past the full
    aperture repeat it so that every index names a legal aperture.
    """
    index = np.minimum(np.arange(p.APERTURES), USED_APERTURES - 1)
    centre = p.STAVES // 2
    first = centre - 1 - index
    last = centre + index
    return first.astype(np.uint8), last.astype(np.uint8)


def window(count):
    """Hamming taper over the active staves, sampled at stave centres."""
    position = (np.arange(count) + 0.5) / count
    return HAMMING_A0 - (1 - HAMMING_A0) * np.cos(2 * np.pi * position)


def weight_table():
    first, last = aperture_staves()
    weights = np.zeros((p.APERTURES, p.STAVES), dtype=np.uint16)
    for index in range(p.APERTURES):
        count = int(last[index]) - int(first[index]) + 1
        taper = window(count)
        weights[index, first[index]:last[index] + 1] = np.round(WEIGHT_PEAK * taper / taper.max())
    return weights


def active_staves(apertures):
    """Active staves [sample][stave] of each aperture index, none for index -1."""
    apertures = np.asarray(apertures)
    first, last = aperture_staves()
    index = np.maximum(apertures, 0)
    staves = np.arange(p.STAVES)[None, :]
    inside = (staves >= first[index][:, None]) & (staves <= last[index][:, None])
    return inside & (apertures >= 0)[:, None]


def aperture_index(range_m, f_number=F_NUMBER):
    """Widest centred aperture whose width stays at or below range / F."""
    staves = np.asarray(range_m) / (f_number * p.STAVE_PITCH_M)
    index = np.floor(staves / APERTURE_STEP + 1e-9).astype(np.int64) - 1
    return np.clip(index, 0, USED_APERTURES - 1)


def exact_delays(sines, samples, speed):
    """Receive delay (|P - s| - R) / c in seconds, shape [beam][sample][stave].

    The difference is formed as (x^2 - 2 R x sin) / (|P - s| + R) to keep
    its precision at long range.
    """
    x = geometry.stave_positions()[None, None, :]
    sine = np.asarray(sines, dtype=float)[:, None, None]
    distance = geometry.sample_range(np.asarray(samples, dtype=float), speed)[None, :, None]
    offset = x * x - 2 * distance * x * sine
    path = np.sqrt(distance * distance + offset)
    return offset / (path + distance) / speed


def delay_codes(delays_s):
    """Delay code: delay in quanta rounded half up, plus 256."""
    codes = np.floor(np.asarray(delays_s) / p.QUANTUM_S + 0.5).astype(np.int64) + p.DELAY_OFFSET
    if codes.size and (codes.min() < 0 or codes.max() >= 1 << p.DELAY_BITS):
        raise TableError("delay code outside 0 to 511")
    return codes


def check_falls(falls, start):
    """Codes only fall, and by at most one quantum a sample; falls is [beam][sample][stave]."""
    if falls.min() < 0:
        where = np.unravel_index(np.argmin(falls), falls.shape)
        raise TableError(f"beam {where[0]} stave {where[2]} rises at sample {start + where[1]}")
    if falls.max() > 1:
        where = np.unravel_index(np.argmax(falls), falls.shape)
        raise TableError(f"beam {where[0]} stave {where[2]} falls by more than one at sample {start + where[1]}")


def generate(sound_speed, beams=p.BEAMS, f_number=F_NUMBER, first_range_m=geometry.FIRST_FOCUS_M,
             last_sample=None, table_id=0):
    """Build the table image for one sound speed and beam count."""
    speed = geometry.check_speed(sound_speed)
    sines = geometry.beam_sines(beams)
    first = geometry.first_focus_sample(speed, first_range_m)
    last = geometry.full_range_sample(speed) if last_sample is None else int(last_sample)
    if last < first:
        raise TableError(f"last sample {last} is before the first boundary {first}")
    if last >= 1 << 16:
        raise TableError("last sample does not fit a 16-bit boundary")

    # Find each sample's aperture and each stave's join sample
    samples = np.arange(first, last + 1)
    apertures = aperture_index(geometry.sample_range(samples, speed), f_number)
    ap_first, ap_last = aperture_staves()
    active = active_staves(apertures)
    join = np.where(active.any(axis=0), first + np.argmax(active, axis=0), last)

    # Walk the range in chunks, carrying the last codes and aperture over
    initial = np.zeros((beams, p.STAVES), dtype=np.int64)
    boundaries, beam_list, aperture_list, increment_list = [], [], [], []
    previous_codes, previous_aperture = None, -1
    for start in range(first, last + 1, CHUNK_SAMPLES):
        stop = min(start + CHUNK_SAMPLES, last + 1)
        codes = delay_codes(exact_delays(sines, np.arange(start, stop), speed))

        # Take the initial code of a stave where it joins
        for stave in np.nonzero((join >= start) & (join < stop))[0]:
            initial[:, stave] = codes[:, join[stave] - start, stave]

        # Compare every sample with the one before
        before = codes[:, :1] if previous_codes is None else previous_codes[:, None]
        falls = np.concatenate([before, codes[:, :-1]], axis=1) - codes
        check_falls(falls, start)

        # Mark records where a stave active before falls or the aperture changes
        here = apertures[start - first:stop - first]
        earlier = np.concatenate([[previous_aperture], here[:-1]])
        steps = falls.astype(bool) & active_staves(earlier)[None]
        needed = steps.any(axis=2) | (here != earlier)[None, :]

        # Collect them by sample, then by beam
        sample_index, beam_index = np.nonzero(needed.T)
        bits = np.packbits(steps[beam_index, sample_index], axis=1, bitorder="little")
        boundaries.append(start + sample_index)
        beam_list.append(beam_index)
        aperture_list.append(here[sample_index])
        increment_list.append(bits.view("<u8")[:, 0])
        previous_codes, previous_aperture = codes[:, -1], here[-1]

    records = np.zeros(sum(len(part) for part in boundaries), dtype=RECORD_DTYPE)
    records["boundary"] = np.concatenate(boundaries)
    records["beam"] = np.concatenate(beam_list)
    records["aperture"] = np.concatenate(aperture_list)
    records["increments"] = np.concatenate(increment_list)
    if len(records) > p.MAX_RECORDS:
        raise TableError(f"{len(records)} records exceed the slot's {p.MAX_RECORDS}")

    return TableImage(
        beams=beams,
        first_boundary=first,
        last_boundary=int(records["boundary"].max()),
        sound_speed_mm_s=int(round(speed * 1000)),
        table_id=table_id,
        aperture_first=ap_first,
        aperture_last=ap_last,
        weights=weight_table(),
        initial_aperture=np.full(beams, apertures[0], dtype=np.uint8),
        initial_codes=initial.astype(np.uint16),
        records=records,
    )


class Expanded:
    """Running delays and apertures of every beam, held once per record."""

    def __init__(self, table):
        self.table = table
        self.beams = table.beams
        records = table.records
        bits = ((records["increments"][:, None] >> np.arange(p.STAVES, dtype=np.uint64)) & np.uint64(1)).astype(np.int64)
        order = np.argsort(records["beam"], kind="stable")
        split = np.searchsorted(records["beam"][order], np.arange(self.beams + 1))
        self.boundaries, self.codes, self.apertures = [], [], []
        initial = table.initial_codes.astype(np.int64) & 0x1FF
        for beam in range(self.beams):
            rows = order[split[beam]:split[beam + 1]]
            steps = np.cumsum(bits[rows], axis=0)
            self.boundaries.append(records["boundary"][rows].astype(np.int64))
            self.codes.append(np.vstack([initial[beam][None], initial[beam][None] - steps]))
            self.apertures.append(np.concatenate([[table.initial_aperture[beam]], records["aperture"][rows]]).astype(np.int64))

    def at(self, beam, samples):
        """Codes [sample][stave] and aperture index [sample] of one beam."""
        index = np.searchsorted(self.boundaries[beam], np.asarray(samples), side="right")
        return self.codes[beam][index], self.apertures[beam][index]

    def weights_at(self, beam, samples):
        """Stave weights [sample][stave], zero outside the aperture."""
        _, apertures = self.at(beam, samples)
        first = self.table.aperture_first[apertures].astype(np.int64)
        last = self.table.aperture_last[apertures].astype(np.int64)
        staves = np.arange(p.STAVES)[None, :]
        inside = (staves >= first[:, None]) & (staves <= last[:, None])
        return np.where(inside, self.table.weights[apertures], 0).astype(np.int64)


def records_per_sample(table):
    boundaries = table.records["boundary"].astype(np.int64)
    return np.bincount(boundaries, minlength=int(boundaries.max()) + 1)


def summary(table):
    counts = records_per_sample(table)
    after_first = counts.copy()
    after_first[table.first_boundary] = 0
    return {
        "records": int(len(table.records)),
        "first_boundary": table.first_boundary,
        "last_boundary": table.last_boundary,
        "peak_per_sample": int(after_first.max()),
        "peak_sample": int(after_first.argmax()),
        "bytes": table.length,
    }


def main():
    parser = argparse.ArgumentParser(description="Delay table record counts")
    parser.add_argument("--speeds", type=float, nargs="+", default=[1400.0, 1500.0, 1600.0])
    parser.add_argument("--beams", type=int, nargs="+", default=[p.BEAMS, p.BEAMS_RELEASE_2])
    parser.add_argument("--write", help="folder for table_<beams>_<speed>.bin")
    arguments = parser.parse_args()

    print(f"{'beams':>5} {'c m/s':>6} {'N0':>4} {'records':>8} {'peak':>5} {'at':>5} {'at m':>6} {'last':>6} {'bytes':>9}")
    for beams in arguments.beams:
        for speed in arguments.speeds:
            table = generate(speed, beams)
            figures = summary(table)
            at_m = float(geometry.sample_range(figures["peak_sample"], speed))
            print(f"{beams:>5} {speed:>6.0f} {figures['first_boundary']:>4} {figures['records']:>8} "
                  f"{figures['peak_per_sample']:>5} {figures['peak_sample']:>5} {at_m:>6.2f} "
                  f"{figures['last_boundary']:>6} {figures['bytes']:>9}", flush=True)
            if arguments.write:
                with open(f"{arguments.write}/table_{beams}_{speed:.0f}.bin", "wb") as output:
                    output.write(table.to_bytes())


if __name__ == "__main__":
    main()
