# ============================================================================
# dvf_model.py
# Bit-exact reference model of the vertex finder
# ============================================================================

from dataclasses import dataclass, field

# ----------------------------------------------------------------------------
# Sizes
# ----------------------------------------------------------------------------
RINGS       = 32
PHI_BINS    = 32
Z_SLICES    = 4
BINS        = RINGS * PHI_BINS * Z_SLICES
COUNT_MAX   = 255
LIST_LENGTH = 8
SPY_WORDS   = BINS // 4

# ----------------------------------------------------------------------------
# Register map
# ----------------------------------------------------------------------------
CTRL        = 0x000
THRESHOLD   = 0x004
PHI_BINNING = 0x008
Z_BINNING   = 0x00C
STATUS      = 0x010
EVENT_COUNT = 0x040
TRACK_COUNT = 0x044
VOTE_COUNT  = 0x048
DROP_COUNT  = 0x04C
STALL_COUNT = 0x050
FILL_LAST   = 0x054
FILL_MAX    = 0x058
SAT_COUNT   = 0x05C
RADIUS_KD   = 0x100
RADIUS_T    = 0x180

CTRL_ENABLE = 0x1
CTRL_SPY    = 0x2

READ_WRITE_MASKS = {
    CTRL:        0x0000_0003,
    THRESHOLD:   0x0000_00FF,
    PHI_BINNING: 0x000F_FFFF,
    Z_BINNING:   0x000F_FFFF,
}
for _ring in range(RINGS):
    READ_WRITE_MASKS[RADIUS_KD + 4 * _ring] = 0xFFFF_FFFF
    READ_WRITE_MASKS[RADIUS_T + 4 * _ring] = 0x0000_FFFF

# STATUS.idle depends on when the last vote is written, which this model
# does not time.
UNMODELLED = (STATUS, STALL_COUNT, FILL_LAST, FILL_MAX)

# ----------------------------------------------------------------------------
# Track word
# ----------------------------------------------------------------------------
TRACK_FIELDS = (
    ("kappa", 0, 15),
    ("phi0", 15, 12),
    ("d0", 27, 13),
    ("z0", 40, 12),
    ("tanl", 52, 14),
)


def signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value


def fits(value, width):
    return -(1 << (width - 1)) <= value < (1 << (width - 1))


@dataclass(frozen=True)
class Track:
    kappa: int
    phi0: int
    d0: int
    z0: int
    tanl: int


def pack_track(track):
    word = 0
    for name, low, width in TRACK_FIELDS:
        value = getattr(track, name)
        if not fits(value, width):
            raise ValueError(f"{name} = {value} does not fit in {width} bits")
        word |= (value & ((1 << width) - 1)) << low
    return word


def unpack_track(word):
    values = {name: signed(word >> low, width) for name, low, width in TRACK_FIELDS}
    return Track(**values)


# ----------------------------------------------------------------------------
# Configuration
# ----------------------------------------------------------------------------
@dataclass
class Config:
    kappa_scale: list = field(default_factory=lambda: [0] * RINGS)
    d0_scale:    list = field(default_factory=lambda: [0] * RINGS)
    tanl_scale:  list = field(default_factory=lambda: [0] * RINGS)
    phi_origin:  int = 0
    phi_shift:   int = 0
    z_origin:    int = 0
    z_shift:     int = 0

    def register_values(self):
        values = [
            (PHI_BINNING, (self.phi_shift << 16) | (self.phi_origin & 0xFFFF)),
            (Z_BINNING, (self.z_shift << 16) | (self.z_origin & 0xFFFF)),
        ]
        for ring in range(RINGS):
            values.append((RADIUS_KD + 4 * ring, (self.d0_scale[ring] << 16) | self.kappa_scale[ring]))
            values.append((RADIUS_T + 4 * ring, self.tanl_scale[ring]))
        return values


def bin_index(z_bin, ring, phi_bin):
    return (z_bin << 10) | (ring << 5) | phi_bin


def split_index(index):
    return index >> 10, (index >> 5) & 31, index & 31


# ----------------------------------------------------------------------------
# Rasterization
# ----------------------------------------------------------------------------
def ring_point(track, config, ring):
    term_k = (track.kappa * config.kappa_scale[ring]) >> 16
    term_d = (track.d0 * config.d0_scale[ring]) >> 16
    term_z = (track.tanl * config.tanl_scale[ring]) >> 16
    phi = track.phi0 - term_k - term_d
    z = track.z0 + term_z
    phi_bin = (phi - config.phi_origin) >> config.phi_shift
    z_bin = (z - config.z_origin) >> config.z_shift
    return phi_bin, z_bin


def rasterize(track, config):
    """Bin index of each ring's point, or None where the point is dropped."""
    points = []
    for ring in range(RINGS):
        phi_bin, z_bin = ring_point(track, config, ring)
        if 0 <= phi_bin < PHI_BINS and 0 <= z_bin < Z_SLICES:
            points.append(bin_index(z_bin, ring, phi_bin))
        else:
            points.append(None)
    return points


def fill(histogram, points):
    """Number of votes that found their bin already at 255."""
    saturated = 0
    for index in points:
        if index is None:
            continue
        if histogram[index] < COUNT_MAX:
            histogram[index] += 1
        else:
            saturated += 1
    return saturated


# ----------------------------------------------------------------------------
# Vertex selection
# ----------------------------------------------------------------------------
# The search over the eight neighbouring cells is the local-maximum search
# of the "Artificial Retina" pattern recognition presented in "Integration of
# a novel FPGA-based system for real-time pattern recognition in the LHCb
# experiment" (thesis abstract). "Simulazione della logica della TPU",
# section 5.4.3 "Risposta della TPU ai segnali in ingresso", checks that the
# logic simulation finds its local maxima in the same cells as the high-level
# model. Here the comparison is strict towards the lower-index neighbours, so
# that a plateau gives one vertex only.

def neighbour_count(histogram, z_bin, ring, phi_bin):
    if 0 <= ring < RINGS and 0 <= phi_bin < PHI_BINS:
        return histogram[bin_index(z_bin, ring, phi_bin)]
    return 0


def is_vertex(histogram, index, threshold):
    count = histogram[index]
    if count == 0 or count < threshold:
        return False

    z_bin, ring, phi_bin = split_index(index)
    for ring_step in (-1, 0, 1):
        for phi_step in (-1, 0, 1):
            if ring_step == 0 and phi_step == 0:
                continue
            other = neighbour_count(histogram, z_bin, ring + ring_step, phi_bin + phi_step)
            lower = ring_step < 0 or (ring_step == 0 and phi_step < 0)
            if other > count or (lower and other == count):
                return False
    return True


def find_vertices(histogram, threshold):
    return [index for index in range(BINS) if is_vertex(histogram, index, threshold)]


def rank(histogram, vertices):
    ordered = sorted(vertices, key=lambda index: (-histogram[index], index))
    return ordered[:LIST_LENGTH]


# ----------------------------------------------------------------------------
# Output words, as {vtx_last, vtx_data}
# ----------------------------------------------------------------------------
LAST = 1 << 32
NO_VERTEX = 1 << 28
RESTART = 1 << 29


def vertex_words(histogram, ranked, event_number, restart=False):
    event_field = (event_number & 0xFF) << 20
    if restart:
        event_field |= RESTART
    if not ranked:
        return [LAST | NO_VERTEX | event_field]
    words = [index | (histogram[index] << 12) | event_field for index in ranked]
    words[-1] |= LAST
    return words


# Spy dumps are what the testbench compares with this model bin by bin, as
# the accumulator contents are compared between the logic simulation and the
# high-level model in "Simulazione della logica della TPU", section 5.4.3.
def spy_words(histogram):
    words = []
    for word in range(SPY_WORDS):
        counts = histogram[4 * word: 4 * word + 4]
        words.append(counts[0] | (counts[1] << 8) | (counts[2] << 16) | (counts[3] << 24))
    words[-1] |= LAST
    return words


def event_words(histogram, threshold, spy, event_number, restart=False):
    if spy:
        return spy_words(histogram)
    ranked = rank(histogram, find_vertices(histogram, threshold))
    return vertex_words(histogram, ranked, event_number, restart)


# ----------------------------------------------------------------------------
# Block
# ----------------------------------------------------------------------------
class Finder:
    """Stream-level model: register accesses and beats in, output words out."""

    def __init__(self):
        self.registers = dict.fromkeys(READ_WRITE_MASKS, 0)
        self.core_reset()

    # resets
    def core_reset(self):
        self.event_count = 0
        self.track_count = 0
        self.vote_count = 0
        self.drop_count = 0
        self.sat_count = 0
        self.event_number = 0
        self.restart = True
        self.histogram = [0] * BINS
        self.event_open = False
        self.event_tracks = 0

    def control_reset(self):
        if self.event_tracks:
            raise ValueError("control reset inside an event leaves its counts unspecified")
        self.registers = dict.fromkeys(READ_WRITE_MASKS, 0)

    # registers
    def config(self):
        registers = self.registers
        config = Config()
        for ring in range(RINGS):
            config.kappa_scale[ring] = registers[RADIUS_KD + 4 * ring] & 0xFFFF
            config.d0_scale[ring] = registers[RADIUS_KD + 4 * ring] >> 16
            config.tanl_scale[ring] = registers[RADIUS_T + 4 * ring]
        config.phi_origin = signed(registers[PHI_BINNING], 16)
        config.phi_shift = registers[PHI_BINNING] >> 16
        config.z_origin = signed(registers[Z_BINNING], 16)
        config.z_shift = registers[Z_BINNING] >> 16
        return config

    def write(self, address, data, strobes=0xF):
        address &= 0xFFC
        if address not in self.registers:
            return
        radius_or_binning = address >= RADIUS_KD or address in (PHI_BINNING, Z_BINNING)
        if radius_or_binning and self.event_tracks:
            raise ValueError(f"write to 0x{address:03x} while an event is being filled")
        byte_mask = 0
        for byte in range(4):
            if strobes >> byte & 1:
                byte_mask |= 0xFF << (8 * byte)
        merged = (self.registers[address] & ~byte_mask) | (data & byte_mask)
        self.registers[address] = merged & READ_WRITE_MASKS[address]

    def read(self, address):
        address &= 0xFFC
        if address in UNMODELLED:
            raise ValueError(f"register 0x{address:03x} is not modelled")
        counters = {
            EVENT_COUNT: self.event_count,
            TRACK_COUNT: self.track_count,
            VOTE_COUNT: self.vote_count,
            DROP_COUNT: self.drop_count,
            SAT_COUNT: self.sat_count,
        }
        if address in counters:
            return counters[address] & 0xFFFF_FFFF
        return self.registers.get(address, 0)

    # track stream
    def beat(self, data, eoe):
        """Take one accepted beat and return the output words it releases."""
        if not self.event_open:
            if not self.registers[CTRL] & CTRL_ENABLE:
                raise ValueError("beat offered while CTRL.enable is clear")
            self.event_open = True

        if not eoe:
            points = rasterize(unpack_track(data), self.config())
            self.sat_count += fill(self.histogram, points)
            votes = sum(index is not None for index in points)
            self.vote_count += votes
            self.drop_count += RINGS - votes
            self.track_count += 1
            self.event_tracks += 1
            return []

        spy = bool(self.registers[CTRL] & CTRL_SPY)
        threshold = self.registers[THRESHOLD]
        words = event_words(self.histogram, threshold, spy, self.event_number, self.restart)
        self.restart = False
        self.histogram = [0] * BINS
        self.event_count += 1
        self.event_number += 1
        self.event_open = False
        self.event_tracks = 0
        return words
