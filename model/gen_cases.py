#!/usr/bin/env python3
# ============================================================================
# gen_cases.py
# Writes the testbench cases from the reference model
# ============================================================================

import argparse
import itertools
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import dvf_model as dvf

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"

KIND_BEAT  = 1
KIND_WRITE = 2
KIND_READ  = 3
KIND_QUIET = 4
KIND_CORE_RESET    = 5
KIND_CONTROL_RESET = 6

# ----------------------------------------------------------------------------
# Units and radius table
# ----------------------------------------------------------------------------
# Track fields are in these units:
#   phi0    1 mrad
#   kappa   1/4096 mrad/mm   (full scale 4 /m)
#   d0      16 um            (full scale 65 mm)
#   z0      0.25 mm
#   tanl    1/4096           (full scale 2)
# With r in mm this gives A[r] = 8 r, B[r] = 2^20 / r and C[r] = 64 r. The
# inner ring sets the largest B (52429 at 20 mm) and the outer ring the
# largest A and C (4000 and 32000 at 500 mm), so all fit in 16 bits.

RADII = [20 + (480 * ring + 15) // 31 for ring in range(dvf.RINGS)]

PHI_SHIFT = 4
Z_SHIFT   = 9


def divide_rounded(numerator, denominator):
    return (2 * numerator + denominator) // (2 * denominator)


def nominal_config(radii=RADII, phi_shift=PHI_SHIFT, z_shift=Z_SHIFT):
    config = dvf.Config()
    config.kappa_scale = [8 * radius for radius in radii]
    config.d0_scale = [divide_rounded(1 << 20, radius) for radius in radii]
    config.tanl_scale = [64 * radius for radius in radii]
    config.phi_shift = phi_shift
    config.phi_origin = -(16 << phi_shift)
    config.z_shift = z_shift
    config.z_origin = -(2 << z_shift)
    return config


def zero_config():
    config = nominal_config()
    config.kappa_scale = [0] * dvf.RINGS
    config.d0_scale = [0] * dvf.RINGS
    config.tanl_scale = [0] * dvf.RINGS
    return config


def jittered_config(rng):
    radii = sorted(radius + rng.randint(-5, 5) for radius in RADII)
    config = nominal_config(radii, rng.choice((3, 4, 4, 5)), rng.choice((8, 9, 10)))

    def jitter(value):
        return min(0xFFFF, value * (1000 + rng.randint(-30, 30)) // 1000)

    config.kappa_scale = [jitter(value) for value in config.kappa_scale]
    config.d0_scale = [jitter(value) for value in config.d0_scale]
    config.tanl_scale = [jitter(value) for value in config.tanl_scale]
    config.phi_origin += rng.randint(-3, 3) << config.phi_shift >> 1
    config.z_origin += rng.randint(-1, 1) << config.z_shift >> 2
    return config


# ----------------------------------------------------------------------------
# Track sources
# ----------------------------------------------------------------------------
def spread(rng, width):
    return sum(rng.randint(-width, width) for _ in range(3)) // 3


def bin_centre(origin, shift, bin_number):
    return origin + (bin_number << shift) + (1 << shift >> 1)


def vertex_tracks(rng, config, count, ring, phi_bin, z_bin):
    """Tracks that all pass through one (ring, phi, z) point."""
    phi = bin_centre(config.phi_origin, config.phi_shift, phi_bin)
    z = bin_centre(config.z_origin, config.z_shift, z_bin)
    tracks = []
    while len(tracks) < count:
        kappa = spread(rng, 5000)
        opening = spread(rng, 250)
        d0 = RADII[ring] * opening // 16
        tanl = spread(rng, 1200)
        phi0 = phi + ((kappa * config.kappa_scale[ring]) >> 16) + ((d0 * config.d0_scale[ring]) >> 16)
        z0 = z - ((tanl * config.tanl_scale[ring]) >> 16)
        track = dvf.Track(kappa, phi0 + rng.randint(-2, 2), d0, z0 + rng.randint(-4, 4), tanl)
        if all(dvf.fits(getattr(track, name), width) for name, _, width in dvf.TRACK_FIELDS):
            tracks.append(track)
    return tracks


def prompt_track(rng, config):
    centre = config.phi_origin + (16 << config.phi_shift)
    return dvf.Track(
        kappa=spread(rng, 5000),
        phi0=centre + rng.randint(-19, 19) * (1 << config.phi_shift),
        d0=spread(rng, 30),
        z0=spread(rng, 250),
        tanl=spread(rng, 1200),
    )


def physics_event(rng, config, size):
    """About two thirds of the tracks from 2 to 4 displaced vertices."""
    tracks = []
    vertices = min(rng.randint(2, 4), size // 4)
    for _ in range(vertices):
        count = rng.randint(4, max(4, 2 * size // (3 * vertices)))
        ring = rng.randint(4, 27)
        phi_bin = rng.randint(4, 27)
        tracks += vertex_tracks(rng, config, min(count, size - len(tracks)), ring, phi_bin, rng.randint(1, 2))
    tracks += [prompt_track(rng, config) for _ in range(size - len(tracks))]
    rng.shuffle(tracks)
    return tracks


def straight_track(rng, config, phi_bin, z_bin):
    """A track with no curvature, impact parameter or slope stays in one bin."""
    phi = config.phi_origin + (phi_bin << config.phi_shift) + rng.randrange(1 << config.phi_shift)
    z = config.z_origin + (z_bin << config.z_shift) + rng.randrange(1 << config.z_shift)
    return dvf.Track(0, phi, 0, z, 0)


def random_fields(rng, phi0, z0):
    """Any curvature, impact parameter and slope, for a table of zeros."""
    return dvf.Track(rng.randint(-16384, 16383), phi0, rng.randint(-4096, 4095), z0, rng.randint(-8192, 8191))


# ----------------------------------------------------------------------------
# Point table
# ----------------------------------------------------------------------------
# A is 2^15 on odd rings and 0 on even rings, B is 0 and C is 2048 r, with
# phi bins of one unit and z bins of four. A track of tan lambda 512 then
# climbs 16 z units, the height of the sector, per ring, so it votes on one
# ring only. A track of kappa -4 and tan lambda 0 steps two phi bins on
# every odd ring, so each of its 32 points stands alone as a vertex.

POINT_TANL   = 512
ZIGZAG_KAPPA = -4


def point_config():
    config = dvf.Config()
    config.kappa_scale = [0x8000 if ring % 2 else 0 for ring in range(dvf.RINGS)]
    config.d0_scale = [0] * dvf.RINGS
    config.tanl_scale = [2048 * ring for ring in range(dvf.RINGS)]
    config.phi_shift = 0
    config.phi_origin = 0
    config.z_shift = 2
    config.z_origin = 0
    return config


def point_track(rng, ring, phi_bin, z_bin):
    """A track with one vote, in bin (z_bin, ring, phi_bin) of the point table."""
    return dvf.Track(0, phi_bin, 0, 4 * z_bin + rng.randrange(4) - 16 * ring, POINT_TANL)


def zigzag_track(rng, phi_bin, z_bin):
    """A track of 32 lone votes, at phi_bin on even rings and phi_bin + 2 on odd ones."""
    return dvf.Track(ZIGZAG_KAPPA, phi_bin, 0, 4 * z_bin + rng.randrange(4), 0)


def check_point_table():
    config = point_config()
    rng = random.Random(0)
    for ring, phi_bin, z_bin in itertools.product((0, 1, 16, 30, 31), (0, 15, 16, 31), range(4)):
        points = dvf.rasterize(point_track(rng, ring, phi_bin, z_bin), config)
        assert points == [dvf.bin_index(z_bin, ring, phi_bin) if r == ring else None for r in range(dvf.RINGS)]
    for phi_bin, z_bin in itertools.product((0, 13, 16, 29), range(4)):
        points = dvf.rasterize(zigzag_track(rng, phi_bin, z_bin), config)
        assert points == [dvf.bin_index(z_bin, r, phi_bin + 2 * (r % 2)) for r in range(dvf.RINGS)]


# ----------------------------------------------------------------------------
# Same-word vote distances for the R1 events
# ----------------------------------------------------------------------------
# The accumulator holds bin (z, ring, phi) in bank {ring[0], phi[0]}, word
# {ring[4:1], z, phi[4]} and byte phi[3:1]. The lane timing assumed here is
# one track dispatched per cycle to the first free lane, one ring per cycle
# and one vote per bank per cycle, granted by a round-robin pointer. It is
# used only to choose R1 events whose votes meet on one word. The block may
# schedule differently, and its counts stay exact either way.

def word_meetings(events, lanes, start, shared, on_every_grant):
    pointer = [start] * 4
    meetings = set()
    for bins in events:
        pending = list(range(len(bins)))
        lane_track = [None] * lanes
        lane_ring = [0] * lanes
        grants = []
        cycle = 0
        while pending or any(track is not None for track in lane_track):
            requests = {}
            for lane in range(lanes):
                if lane_track[lane] is not None:
                    phi_bin = bins[lane_track[lane]][0]
                    bank = (lane_ring[lane] & 1) << 1 | (phi_bin & 1)
                    requests.setdefault(bank, []).append(lane)
            for bank, requesters in sorted(requests.items()):
                slot = 0 if shared else bank
                winner = min(requesters, key=lambda lane: (lane - pointer[slot]) % lanes)
                if on_every_grant or len(requesters) > 1:
                    pointer[slot] = (winner + 1) % lanes
                phi_bin, z_bin = bins[lane_track[winner]]
                word = (lane_ring[winner] >> 1, z_bin, phi_bin >> 4)
                grants.append((cycle, bank, word, phi_bin >> 1 & 7))
                lane_ring[winner] += 1
                if lane_ring[winner] == dvf.RINGS:
                    lane_track[winner] = None
            free = [lane for lane in range(lanes) if lane_track[lane] is None]
            if pending and free:
                lane_track[free[0]] = pending.pop(0)
                lane_ring[free[0]] = 0
            cycle += 1
        for first, second in itertools.combinations(grants, 2):
            distance = second[0] - first[0]
            if first[1:3] == second[1:3] and 1 <= distance <= 3:
                meetings.add((distance, first[3] == second[3]))
    return meetings


# Phi bins of the tracks of each R1 event. Bins 4 and 6 share a word and
# differ in phi[3:1] only, and bin 5 lies in the other bank of the same ring.
R1_EVENTS = [
    (4, 4),
    (4, 6),
    (4, 5, 6),
    (4, 4, 6),
    (4, 5, 4, 6),
    (4, 4, 4, 4),
]

# Each event is moved to its own word address by a phi offset and a z bin.
R1_PLACES = [(0, 1), (16, 2), (0, 0), (16, 3), (0, 2), (16, 1)]


def r1_bins(number):
    phi_offset, z_bin = R1_PLACES[number]
    return [(phi_bin + phi_offset, z_bin) for phi_bin in R1_EVENTS[number]]


def check_r1_events():
    events = [r1_bins(number) for number in range(len(R1_EVENTS))]
    for lanes in (3, 4, 5):
        # At three lanes a pointer that moves on every grant keeps each lane
        # within two cycles of the next, so distance 3 is not required there.
        distances = (1, 2) if lanes == 3 else (1, 2, 3)
        wanted = {(distance, same) for distance in distances for same in (True, False)}
        for start in range(lanes):
            for shared in (False, True):
                for on_every_grant in (False, True):
                    missing = wanted - word_meetings(events, lanes, start, shared, on_every_grant)
                    if missing:
                        raise AssertionError(f"R1 events miss {sorted(missing)} at {lanes} lanes")


# ----------------------------------------------------------------------------
# Case writer
# ----------------------------------------------------------------------------
class Case:
    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.finder = dvf.Finder()
        self.records = []
        self.words = []

    def write(self, address, data):
        self.finder.write(address, data)
        self.records.append(KIND_WRITE << 76 | address << 32 | data)

    def check(self, address):
        value = self.finder.read(address)
        self.records.append(KIND_READ << 76 | address << 32 | value)

    def quiet(self):
        self.records.append(KIND_QUIET << 76)

    # The testbench places a reset at its record, or for a control reset
    # anywhere in the event before it, whose counts are then not checked.
    def core_reset(self):
        self.finder.core_reset()
        self.records.append(KIND_CORE_RESET << 76)

    def control_reset(self):
        self.finder.control_reset()
        self.records.append(KIND_CONTROL_RESET << 76)

    def configure(self, config):
        for address, value in config.register_values():
            self.write(address, value)

    def control(self, spy=False):
        self.write(dvf.CTRL, dvf.CTRL_ENABLE | (dvf.CTRL_SPY if spy else 0))

    def track(self, track):
        data = dvf.pack_track(track)
        self.finder.beat(data, eoe=False)
        self.records.append(KIND_BEAT << 76 | data)

    def end_event(self):
        junk = self.rng.getrandbits(66)
        self.words += self.finder.beat(junk, eoe=True)
        self.records.append(KIND_BEAT << 76 | 1 << 66 | junk)

    def event(self, tracks):
        for track in tracks:
            self.track(track)
        self.end_event()

    def check_counters(self):
        for address in (dvf.EVENT_COUNT, dvf.TRACK_COUNT, dvf.VOTE_COUNT, dvf.DROP_COUNT):
            self.check(address)

    def save(self, directory):
        stimulus = [f"{len(self.records):020x}"] + [f"{record:020x}" for record in self.records]
        expected = [f"{len(self.words):09x}"] + [f"{word:09x}" for word in self.words]
        (directory / f"{self.name}.stim.hex").write_text("\n".join(stimulus) + "\n")
        (directory / f"{self.name}.expect.hex").write_text("\n".join(expected) + "\n")


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------
def case_random():
    case = Case("random", 101)
    rng = case.rng
    config = jittered_config(rng)
    case.configure(config)
    case.write(dvf.THRESHOLD, 2)
    case.control()

    for number in range(20):
        if number == 10:
            config = jittered_config(rng)
            case.configure(config)
            case.check(dvf.PHI_BINNING)
            case.check(dvf.Z_BINNING)
        if number % 2 == 0:
            case.write(dvf.THRESHOLD, rng.choice((0, 1, 2, 2, 3, 3, 4, 6, 9)))

        size = {7: 40, 13: 0}.get(number, rng.randint(0, 48))
        tracks = physics_event(rng, config, size)

        # A threshold written before the end-of-event beat applies to the event.
        if number == 7:
            case.write(dvf.THRESHOLD, 12)
            for track in tracks[:size // 2]:
                case.track(track)
            case.write(dvf.THRESHOLD, 3)
            for track in tracks[size // 2:]:
                case.track(track)
            case.end_event()
        else:
            case.event(tracks)

        if number == 12:
            case.check_counters()

    case.check_counters()
    return case


def case_workload():
    case = Case("workload", 202)
    config = nominal_config()
    case.configure(config)
    case.write(dvf.THRESHOLD, 2)
    case.control()
    for _ in range(24):
        case.event(physics_event(case.rng, config, 48))
    case.check_counters()
    return case


def r1_event(case, number):
    config = case.finder.config()
    tracks = []
    for phi_bin, z_bin in r1_bins(number):
        track = straight_track(case.rng, config, phi_bin, z_bin)
        tracks.append(random_fields(case.rng, track.phi0, track.z0))
    case.event(tracks)


# The testbench compares each spy dump with the model bin by bin, as the
# accumulator contents are compared in "Simulazione della logica della TPU",
# section 5.4.3.
def case_spy():
    case = Case("spy", 303)
    config = nominal_config()
    case.configure(config)
    case.write(dvf.THRESHOLD, 2)
    case.control(spy=True)

    case.event(physics_event(case.rng, config, 48))
    case.event(physics_event(case.rng, config, 20))
    case.event([])

    case.configure(zero_config())
    r1_event(case, 4)

    case.configure(config)
    case.event(physics_event(case.rng, config, 48))

    case.control(spy=False)
    case.event(physics_event(case.rng, config, 48))
    case.check_counters()
    return case


def case_r1():
    check_r1_events()
    case = Case("r1", 404)
    case.configure(zero_config())
    case.control(spy=True)
    for number in range(len(R1_EVENTS)):
        r1_event(case, number)
    case.check_counters()
    return case


def case_corner():
    case = Case("corner", 505)
    rng = case.rng
    config = nominal_config()
    case.configure(config)
    case.write(dvf.THRESHOLD, 2)
    case.control()

    # empty events
    for _ in range(3):
        case.end_event()

    # saturation
    saturating = vertex_tracks(rng, config, 1, 12, 15, 1)[0]
    case.event([saturating] * 300)
    case.write(dvf.THRESHOLD, 255)
    case.event([saturating] * 300)

    # thresholds at the ends of the range
    case.event(physics_event(rng, config, 48))
    case.write(dvf.THRESHOLD, 0)
    case.end_event()
    case.event([straight_track(rng, config, 6, 2)])
    case.event(physics_event(rng, config, 16))
    case.write(dvf.THRESHOLD, 2)

    # every vote in two banks
    case.event([straight_track(rng, config, 9, rng.randint(0, 3)) for _ in range(48)])

    # every point outside the sector
    outside = []
    for _ in range(12):
        outside.append(dvf.Track(spread(rng, 300), rng.choice((-2000, 1900)), 0, spread(rng, 200), 0))
        outside.append(dvf.Track(0, rng.randint(-200, 200), 0, rng.choice((-2048, 1800)), rng.randint(-5, 5)))
    case.event(outside)

    # plane edges, where phi must not wrap
    edges = [straight_track(rng, config, 0, 1) for _ in range(3)]
    edges += [straight_track(rng, config, 31, 1) for _ in range(5)]
    edges += [straight_track(rng, config, 31, 2) for _ in range(2)]
    edges += [straight_track(rng, config, 30, 2) for _ in range(2)]
    case.event(edges)

    # ten equal vertices, ranked by bin index
    case.write(dvf.THRESHOLD, 1)
    ties = [straight_track(rng, config, phi_bin, z_bin)
            for z_bin in (3, 0) for phi_bin in (26, 2, 14, 8, 20)]
    case.event(ties)

    # event number past 255
    case.check_counters()
    case.write(dvf.THRESHOLD, 2)
    for _ in range(260):
        case.end_event()
    case.event(physics_event(rng, config, 24))
    case.check_counters()
    return case


def case_axi():
    case = Case("axi", 606)
    rng = case.rng
    addresses = sorted(dvf.READ_WRITE_MASKS)

    # reset values
    for address in addresses:
        case.check(address)

    # write and read back
    for address in addresses:
        for data in (0xFFFF_FFFF, rng.getrandbits(32), 0):
            case.write(address, data)
            case.check(address)
        case.write(address, rng.getrandbits(32))
    for address in addresses:
        case.check(address)

    # registers whose word addresses share the low five bits stay apart,
    # whichever of them is written last
    for address in reversed(addresses):
        case.write(address, rng.getrandbits(32))
    for address in addresses:
        case.check(address)

    # address bits 1 and 0 are ignored
    case.write(dvf.THRESHOLD | 3, 0x5A)
    case.check(dvf.THRESHOLD | 1)
    case.write(dvf.RADIUS_T + 4 * 7 + 2, 0x0001_2345)
    case.check(dvf.RADIUS_T + 4 * 7 + 3)

    # unused and read-only addresses
    for address in (0x014, 0x03C, 0x05C, 0x060, 0x0FC, 0x200, 0x204, 0x7FC, 0x800, 0xFFC):
        case.write(address, 0xFFFF_FFFF)
        case.check(address)
    for address in (dvf.EVENT_COUNT, dvf.TRACK_COUNT, dvf.VOTE_COUNT, dvf.DROP_COUNT):
        case.write(address, 0xFFFF_FFFF)
        case.check(address)

    # one event on the nominal table
    config = nominal_config()
    case.configure(config)
    case.write(dvf.THRESHOLD, 2)
    case.control()
    case.quiet()
    case.event(physics_event(rng, config, 48))
    case.check_counters()
    return case


# Vertices of one to a few counts all over the plane. Positions favour the
# plane edges and the phi 15/16 seam between the two halves, where the
# scanner takes a neighbour from the previous half. Events 0 to 3 share the
# setup records, so the scan-mode test can replay them after each reset:
# event 0 has two vertices in every 2 x 16 tile, and events 1 to 3 have a
# few vertices each.
EDGE_RINGS = (0, 1, 2, 14, 15, 16, 17, 29, 30, 31)
EDGE_PHIS  = (0, 1, 14, 15, 16, 17, 30, 31)


def edge_biased(rng, values, size):
    return rng.choice(values) if rng.random() < 0.6 else rng.randrange(size)


def point_cluster(rng, ring, phi_bin, z_bin, most):
    """Counts of 0 to most tracks on the 3 x 3 bins around one bin."""
    tracks = []
    for ring_step, phi_step in itertools.product((-1, 0, 1), repeat=2):
        r, p = ring + ring_step, phi_bin + phi_step
        if 0 <= r < dvf.RINGS and 0 <= p < dvf.PHI_BINS:
            tracks += [point_track(rng, r, p, z_bin)] * rng.randint(0, most)
    return tracks


def case_peaks():
    check_point_table()
    case = Case("peaks", 707)
    rng = case.rng
    case.configure(point_config())
    case.write(dvf.THRESHOLD, 1)
    case.control()

    # replayed in scan mode
    case.event([zigzag_track(rng, 16 * half + rng.randint(0, 13), z_bin)
                for z_bin in range(4) for half in (0, 1)])
    case.event([point_track(rng, 7, 16, 2), point_track(rng, 20, 3, 0)])
    case.event(point_cluster(rng, 15, 16, 1, 2)[:6])
    case.event([point_track(rng, 31, 31, 3), point_track(rng, 0, 0, 3), point_track(rng, 0, 0, 3)])

    # a lone vertex right of the seam, on every odd ring
    for pair in range(16):
        case.event([point_track(rng, 2 * pair + 1, 16, pair % 4)])

    # the event's last vote trails every other vote by several cycles, and
    # the scanner is idle, so the copy swap waits for that vote alone
    for number in range(12):
        case.quiet()
        ring = (31, 30)[number % 2]
        tracks = [point_track(rng, rng.randint(0, 20), rng.randrange(32), rng.randrange(4))
                  for _ in range(number % 3)]
        tracks.append(point_track(rng, ring, rng.randrange(32), rng.randrange(4)))
        case.event(tracks)

    # scattered points and clusters
    for number in range(120):
        if number % 10 == 0:
            case.write(dvf.THRESHOLD, (0, 1, 2, 1)[number // 10 % 4])
        if number % 3 == 0:
            ring = edge_biased(rng, EDGE_RINGS, dvf.RINGS)
            phi_bin = edge_biased(rng, EDGE_PHIS, dvf.PHI_BINS)
            tracks = point_cluster(rng, ring, phi_bin, rng.randrange(4), rng.choice((1, 2, 3)))
        else:
            tracks = []
            for _ in range(rng.randint(1, 6)):
                track = point_track(rng, edge_biased(rng, EDGE_RINGS, dvf.RINGS),
                                    edge_biased(rng, EDGE_PHIS, dvf.PHI_BINS), rng.randrange(4))
                tracks += [track] * rng.choice((1, 1, 1, 2, 3))
        rng.shuffle(tracks)
        case.event(tracks)

    case.event([zigzag_track(rng, rng.randint(0, 29), z_bin) for z_bin in range(4)])
    case.check_counters()
    return case


# Spy dumps over binning set to one unit, so that one LSB of any product
# moves a point to another bin, and over shifts of 13 to 15, where a point
# below the origin must still be dropped. The scales favour values whose
# products with small fields end in 16 zero or 16 one bits.
SPECIAL_SCALES = (0, 1, 2, 3, 0x4000, 0x8000, 0xC000, 0xFFFF, 0x5555, 0xAAAB, 0xCCCD, 0x9249, 0x3333)
SMALL_FIELDS   = tuple(range(-8, 9)) + (-5, -3, -2, -1, 2, 3, 6, 7)


def special_config(rng, phi_origin, z_origin):
    def scale():
        return rng.choice(SPECIAL_SCALES) if rng.random() < 0.8 else rng.randrange(0x10000)

    config = dvf.Config()
    config.kappa_scale = [scale() for _ in range(dvf.RINGS)]
    config.d0_scale = [scale() for _ in range(dvf.RINGS)]
    config.tanl_scale = [scale() for _ in range(dvf.RINGS)]
    config.phi_origin = phi_origin
    config.z_origin = z_origin
    return config


def small_track(rng, config):
    return dvf.Track(
        kappa=rng.choice(SMALL_FIELDS),
        phi0=config.phi_origin + 16 + rng.randint(-6, 6),
        d0=rng.choice(SMALL_FIELDS),
        z0=config.z_origin + rng.randint(0, 3),
        tanl=rng.randint(-3, 3),
    )


def case_binning():
    case = Case("binning", 808)
    rng = case.rng
    case.write(dvf.THRESHOLD, 1)
    case.control(spy=True)

    # one-unit bins
    for phi_origin, z_origin in ((40, -20), (-700, 5), (1500, -1800)):
        config = special_config(rng, phi_origin, z_origin)
        case.configure(config)
        for _ in range(2):
            case.event([small_track(rng, config) for _ in range(24)])
        case.check_counters()

    # points below the origin at the widest bins
    for phi_shift, z_shift, z_origin in ((4, 15, 0), (4, 14, 300), (15, 13, -16384), (4, 13, 32767)):
        config = nominal_config(RADII, phi_shift, Z_SHIFT)
        config.z_shift = z_shift
        config.z_origin = z_origin
        if phi_shift == 15:
            config.phi_origin = -200
        case.configure(config)
        for _ in range(2):
            case.event([prompt_track(rng, nominal_config()) for _ in range(32)])
        case.check_counters()

    # phi below the origin by more than 2^15
    config = nominal_config()
    config.phi_shift = 13
    config.phi_origin = 32767
    case.configure(config)
    case.event([prompt_track(rng, nominal_config()) for _ in range(16)])

    case.control()
    case.configure(special_config(rng, 0, 0))
    case.event([small_track(rng, case.finder.config()) for _ in range(32)])
    case.check_counters()
    return case


# Event 0 is still being sent when the core reset comes after track 20 of
# event 1. The remaining 28 tracks of event 1 then form event 0 again, with
# the restart flag, and events 1 to 3 follow without it.
def case_restart():
    case = Case("restart", 909)
    rng = case.rng
    config = nominal_config()
    case.configure(config)
    case.write(dvf.THRESHOLD, 2)
    case.control()

    listed = len(case.words)
    case.event(physics_event(rng, config, 48))
    if len(case.words) - listed < 3:
        raise ValueError("restart: event 0 must send three words or more")

    cut = physics_event(rng, config, 48)
    for track in cut[:20]:
        case.track(track)
    case.core_reset()
    case.event(cut[20:])

    for size in (48, 24, 0):
        case.event(physics_event(rng, config, size))
    case.check_counters()
    return case


# Event 1 is followed at once by event 2, and CTRL.enable is cleared during
# event 1, so event 2 waits for a new radius table, binning and threshold.
# Event 3 is cut by a control reset and event 4 runs on a third setup.
def case_gap():
    case = Case("gap", 1010)
    rng = case.rng
    first = nominal_config()
    case.configure(first)
    case.write(dvf.THRESHOLD, 2)
    case.control()
    for _ in range(2):
        case.event(physics_event(rng, first, 48))

    # new setup after the enable is cleared
    case.write(dvf.CTRL, 0)
    second = jittered_config(rng)
    case.configure(second)
    case.write(dvf.THRESHOLD, 3)
    case.control()
    case.event(physics_event(rng, second, 48))
    case.check_counters()

    # new setup after a control reset
    case.event(physics_event(rng, second, 48))
    case.control_reset()
    third = jittered_config(rng)
    case.configure(third)
    case.write(dvf.THRESHOLD, 1)
    case.control()
    case.event(physics_event(rng, third, 48))
    return case


# ----------------------------------------------------------------------------
# Saturation
# ----------------------------------------------------------------------------
# Copies of one track vote on the same 32 bins, so copy 256 and later find
# them at 255. Bin (z, ring, phi) lies in bank {ring[0], phi[0]}, and a
# track whose phi bin changes parity along its path votes in all four banks.

def bank_of(index):
    _, ring, phi_bin = dvf.split_index(index)
    return (ring & 1) << 1 | (phi_bin & 1)


def four_bank_track(rng, config, ring, phi_bin, z_bin):
    """A track through one point, with all 32 points in the sector and in every bank."""
    for _ in range(1000):
        track = vertex_tracks(rng, config, 1, ring, phi_bin, z_bin)[0]
        points = dvf.rasterize(track, config)
        if None not in points and {bank_of(index) for index in points} == {0, 1, 2, 3}:
            return track
    raise ValueError(f"no four-bank track through ring {ring} phi {phi_bin}")


def moved_track(track, config, phi_bins):
    """The same track, phi_bins bins further on every ring."""
    moved = dvf.Track(track.kappa, track.phi0 + (phi_bins << config.phi_shift), track.d0, track.z0, track.tanl)
    if None in dvf.rasterize(moved, config):
        raise ValueError("moved track leaves the sector")
    return moved


# Event 0 gives the bins of one track 264 votes and those of a second track,
# two phi bins over and so mostly in the same words, 257. Its last tracks
# are copies of the first, so that every bank's last vote finds a full bin.
# Event 1 brings the bins of a third track to exactly 255, event 2 is a spy
# dump of 258 copies and event 3 an ordinary event.
def case_saturation():
    case = Case("saturation", 1111)
    rng = case.rng
    config = nominal_config()
    case.configure(config)
    case.write(dvf.THRESHOLD, 2)
    case.control()

    first = four_bank_track(rng, config, 10, 12, 1)
    second = moved_track(first, config, 2)
    tracks = [first] * 259 + [second] * 257
    rng.shuffle(tracks)
    case.event(tracks + [first] * 5)
    case.check(dvf.SAT_COUNT)

    case.event([four_bank_track(rng, config, 20, 8, 2)] * 255)
    case.check(dvf.SAT_COUNT)

    case.control(spy=True)
    case.event([four_bank_track(rng, config, 16, 20, 2)] * 258)
    case.check(dvf.SAT_COUNT)

    case.control()
    case.event(physics_event(rng, config, 48))
    case.check(dvf.SAT_COUNT)
    case.check_counters()
    return case


CASE_BUILDERS = [case_random, case_workload, case_spy, case_r1, case_corner, case_axi,
                 case_peaks, case_binning, case_restart, case_gap, case_saturation]

README = """\
==========
Test cases
==========

The files in this folder are generated by ``model/gen_cases.py`` from the
reference model in ``model/dvf_model.py``. They must not be edited by hand.
After a change of the model or the generator they are written again with::

   python3 model/gen_cases.py

``python3 model/check_cases.py`` regenerates them in a scratch folder and
fails when any file here differs.

Each case ``NAME`` has a stimulus file ``NAME.stim.hex`` and the words that
the block must send, ``NAME.expect.hex``. Both are read with ``$readmemh``,
and the first line of each holds the number of lines that follow. The data
bits of end-of-event beats carry random values, which the block ignores.
"""


def generate(directory):
    directory.mkdir(parents=True, exist_ok=True)
    summary = []
    for builder in CASE_BUILDERS:
        case = builder()
        case.save(directory)
        summary.append((case.name, len(case.records), len(case.words)))
    (directory / "README.rst").write_text(README)
    return summary


def main():
    parser = argparse.ArgumentParser(description="Write the testbench cases.")
    parser.add_argument("--out", type=Path, default=CASES, help="output folder")
    arguments = parser.parse_args()
    for name, records, words in generate(arguments.out):
        print(f"{name:10s} {records:6d} records {words:7d} words")


if __name__ == "__main__":
    main()
