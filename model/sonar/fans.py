"""Fans, fan headers and volume merging."""

import struct
from dataclasses import dataclass

import numpy as np

from . import params as p

HEADER_BYTES = 32
HEADER_LAYOUT = "IIIBBHHHHHII"

# Fan header flags
FLAG_VALID = 1 << 0
FLAG_LINK_ERROR = 1 << 1
FLAG_UNDERFLOW = 1 << 2
FLAG_NOT_LOADED = 1 << 3
FLAG_LINK_LOST = 1 << 4

# Reach of a beam sample past its own output, in stave samples
REACH_OUTPUTS = 7
REACH_INPUTS = p.DECIMATION * REACH_OUTPUTS + p.DDC_CENTRE


@dataclass
class FanHeader:
    ping: int
    sweep: int
    sector: int
    slot: int
    beams: int
    bins: int
    flags: int
    first_overlap: int
    table_id: int

    @property
    def valid(self):
        return bool(self.flags & FLAG_VALID)

    def pack(self, order="<"):
        """32 bytes, little-endian in SDRAM and model files ("<"), network order in datagrams (">")."""
        return struct.pack(order + HEADER_LAYOUT, p.FAN_MAGIC, self.ping, self.sweep,
                           self.sector, self.slot, self.beams, self.bins, self.flags,
                           self.first_overlap, 0, self.table_id, 0)

    @classmethod
    def unpack(cls, data, order="<"):
        (magic, ping, sweep, sector, slot, beams, bins, flags, first_overlap,
         _, table_id, _) = struct.unpack(order + HEADER_LAYOUT, bytes(data[:HEADER_BYTES]))
        if magic != p.FAN_MAGIC:
            raise ValueError(f"bad fan magic 0x{magic:08x}")
        return cls(ping, sweep, sector, slot, beams, bins, flags, first_overlap, table_id)


def ping_flags(link_error=False, underflow=False, not_loaded=False, link_lost=False, fired=True):
    """Fan flags of a ping, valid only when nothing went wrong."""
    flags = ((FLAG_LINK_ERROR if link_error else 0) | (FLAG_UNDERFLOW if underflow else 0)
             | (FLAG_NOT_LOADED if not_loaded else 0) | (FLAG_LINK_LOST if link_lost else 0))
    if fired and not (underflow or not_loaded or link_lost):
        flags |= FLAG_VALID
    return flags


def first_overlap_bin(ping_samples, bin_count):
    """First bin whose inputs reach the start of the next transmission.

    Beam sample n reads half-samples up to 2n + 8, since a delay is at most
    255 quanta.  Midpoint 2n + 7 is made from down-converter outputs up to
    n + 7, and output n + 7 from stave inputs up to 16 (n + 7) + 96, so
    beam sample n depends on inputs up to 16n + 208 counted from its own
    mark.  Bin k ends at sample 4k + 3 and so reaches input 64k + 256.
    The next pulse starts no earlier than the next mark, input
    16 * PING_SAMPLES, where projectors with zero delay fire.  Bin k
    overlaps when 64k + 256 >= 16 * PING_SAMPLES, that is from
    ceil(PING_SAMPLES / 4) - 4 on.  The field equals the bin count when no
    bin overlaps (for the defaults, 20,000 samples and 5,000 bins, it is
    4,996).
    """
    reach = p.SAMPLES_PER_BIN - 1
    limit = p.DECIMATION * ping_samples - REACH_INPUTS - p.DECIMATION * reach
    first = max(0, -(-limit // (p.DECIMATION * p.SAMPLES_PER_BIN)))
    return min(first, bin_count)


def fan_file_bytes(fan, header):
    """Fan as written to fan_<ping>.bin: uint16 [bin][beam], then the header."""
    return np.ascontiguousarray(fan, dtype="<u2").tobytes() + header.pack("<")


def merge_volume(fans, weights):
    """Layer l at beam b and bin k is min(65535, (sum_s W(l, s) F_s + 0x4000) >> 15).

    fans is [sector][bin][beam] and weights [layer][sector].  Returns
    uint16 [layer][bin][beam].
    """
    fans = np.asarray(fans, dtype=np.int64)
    weights = np.asarray(weights, dtype=np.int64).reshape(p.SECTORS, p.SECTORS)
    summed = np.einsum("ls,skb->lkb", weights, fans)
    return np.minimum((summed + 0x4000) >> 15, 0xFFFF).astype(np.uint16)


def default_weights():
    return np.eye(p.SECTORS, dtype=np.int64) * p.MERGE_WEIGHT_ONE


class SweepAssembler:
    """Collects fans by sweep and merges a sweep once it is complete.

    A sweep is evaluated when the fan of its last position (7) arrives or
    when a fan of a later sweep arrives first.  It is merged only when
    every sector has a valid fan from that sweep, the latest one being
    used where a sector appears twice, and the eight fans have the beam
    and bin counts of sector 0.  Otherwise it is abandoned.  The volume
    number is the sweep number, so an abandoned sweep leaves a gap.
    """

    def __init__(self, weights=None):
        self.weights = default_weights() if weights is None else np.asarray(weights)
        self.sweep = None
        self.fans = {}
        self.first_ping = None
        self.abandoned = []

    def add(self, header, fan, position):
        """Add one fan.  Returns a list of (sweep, first_ping, volume, headers) merged."""
        done = []
        if self.sweep is not None and header.sweep != self.sweep:
            done += self._close()
        if self.sweep is None:
            self.sweep = header.sweep
            self.first_ping = header.ping - position
        if header.valid:
            self.fans[header.sector] = (header, np.asarray(fan))
        if position == p.SECTORS - 1:
            done += self._close()
        return done

    def _close(self):
        sweep, fans, first_ping = self.sweep, self.fans, self.first_ping
        self.sweep, self.fans, self.first_ping = None, {}, None
        if sorted(fans) != list(range(p.SECTORS)):
            self.abandoned.append(sweep)
            return []

        # Abandon a sweep whose table changed width inside it
        shapes = {(fans[s][0].beams, fans[s][0].bins) for s in range(p.SECTORS)}
        if len(shapes) != 1:
            self.abandoned.append(sweep)
            return []
        stack = np.stack([fans[s][1] for s in range(p.SECTORS)])
        headers = [fans[s][0] for s in range(p.SECTORS)]
        return [(sweep, first_ping, merge_volume(stack, self.weights), headers)]
