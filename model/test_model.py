# ============================================================================
# test_model.py
# Hand-computed checks of the reference model
# ============================================================================

import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))

import dvf_model as dvf
import gen_cases

LAST = dvf.LAST

# Each check takes the expected result and asserts on it. Every check is run
# once with the hand-computed value and once with a wrong one, which must fail.


# ----------------------------------------------------------------------------
# Rasterization
# ----------------------------------------------------------------------------
def floor_config():
    config = dvf.Config()
    config.kappa_scale = [32768] * dvf.RINGS
    config.d0_scale = [21845] * dvf.RINGS
    config.tanl_scale = [40000] * dvf.RINGS
    config.phi_origin = -5
    config.phi_shift = 2
    config.z_origin = -8
    config.z_shift = 1
    return config


FLOOR_TRACKS = [
    dvf.Track(kappa=-3, phi0=10, d0=7, z0=-3, tanl=-5),
    dvf.Track(kappa=5, phi0=-4, d0=-7, z0=0, tanl=3),
    dvf.Track(kappa=0, phi0=-6, d0=0, z0=-8, tanl=0),
]


def check_floor_products(expected):
    config = floor_config()
    points = [dvf.ring_point(track, config, 0) for track in FLOOR_TRACKS]
    assert points == expected


def check_sector_test(expected):
    config = floor_config()
    assert [dvf.rasterize(track, config)[0] for track in FLOOR_TRACKS] == expected


# Track 0: term_k = floor(-1.5) = -2, term_d = floor(2.33) = 2 and
# term_z = floor(-3.05) = -4, so phi = 10, z = -7 and the bin is (3, 0).
# Track 1 lands on z bin 4 and track 2 one unit below the phi origin, and
# both are dropped. Rounding toward zero would give (3, 1) and phi bin 0.
FLOOR_GOOD = [(3, 0), (0, 4), (-1, 0)]
FLOOR_TRUNCATED = [(3, 1), (0, 4), (0, 0)]


def check_track_packing(expected):
    track = dvf.Track(kappa=-1, phi0=0x7FF, d0=-4096, z0=1, tanl=-2)
    word = dvf.pack_track(track)
    assert word == expected
    assert dvf.unpack_track(word | 0xABC << 66) == track


# ----------------------------------------------------------------------------
# Histogram and vertex selection
# ----------------------------------------------------------------------------
def histogram_with(counts):
    histogram = [0] * dvf.BINS
    for (z_bin, ring, phi_bin), count in counts.items():
        histogram[dvf.bin_index(z_bin, ring, phi_bin)] = count
    return histogram


def check_saturation(expected):
    histogram = [0] * dvf.BINS
    dvf.fill(histogram, [1234] * 300 + [None] * 5 + [7] * 2)
    assert (histogram[1234], histogram[7]) == expected


def check_saturated_votes(expected):
    histogram = [0] * dvf.BINS
    histogram[99] = 250
    counts = [dvf.fill(histogram, points) for points in ([1234] * 300, [None] * 5 + [7] * 2, [99] * 8)]
    assert counts == expected


def check_plateau(expected):
    histogram = histogram_with({
        (1, 5, 7): 4, (1, 5, 8): 4, (1, 6, 7): 4, (1, 6, 8): 4,
        (0, 10, 10): 5, (0, 11, 10): 5, (0, 11, 11): 3,
    })
    assert dvf.find_vertices(histogram, 1) == expected


def check_plane_edges(expected):
    histogram = histogram_with({
        (2, 0, 0): 3, (2, 0, 31): 5, (2, 1, 31): 4,
        (2, 31, 0): 2, (2, 31, 31): 2, (2, 30, 30): 1,
        (3, 0, 0): 9,
    })
    assert dvf.find_vertices(histogram, 1) == expected


def check_threshold(expected):
    histogram = histogram_with({(0, 3, 3): 3, (0, 3, 9): 4, (0, 9, 3): 5})
    found = {threshold: dvf.find_vertices(histogram, threshold) for threshold in (0, 4, 6)}
    found["empty"] = dvf.find_vertices([0] * dvf.BINS, 0)
    assert found == expected


def check_ranking(expected):
    counts = {(z_bin, 4, phi_bin): 1 for z_bin in (3, 0) for phi_bin in (26, 2, 14, 8, 20)}
    counts[(2, 20, 20)] = 3
    counts[(1, 20, 20)] = 3
    histogram = histogram_with(counts)
    assert dvf.rank(histogram, dvf.find_vertices(histogram, 1)) == expected


RANKING_GOOD = [
    dvf.bin_index(1, 20, 20), dvf.bin_index(2, 20, 20),
    dvf.bin_index(0, 4, 2), dvf.bin_index(0, 4, 8), dvf.bin_index(0, 4, 14),
    dvf.bin_index(0, 4, 20), dvf.bin_index(0, 4, 26), dvf.bin_index(3, 4, 2),
]


# ----------------------------------------------------------------------------
# Output words
# ----------------------------------------------------------------------------
def check_vertex_words(expected):
    histogram = histogram_with({(1, 13, 7): 0x2C, (0, 2, 2): 1})
    ranked = [dvf.bin_index(1, 13, 7), dvf.bin_index(0, 2, 2)]
    words = dvf.vertex_words(histogram, ranked, 0x1A3)
    words += dvf.vertex_words(histogram, [], 0x1FF)
    assert words == expected


def check_spy_words(expected):
    histogram = histogram_with({(0, 0, 0): 1, (0, 0, 1): 2, (0, 0, 2): 3, (0, 0, 3): 4, (3, 31, 31): 255})
    words = dvf.spy_words(histogram)
    assert (len(words), words[0], words[1], words[-1]) == expected


# ----------------------------------------------------------------------------
# Block behaviour
# ----------------------------------------------------------------------------
def straight_finder():
    finder = dvf.Finder()
    for address, value in gen_cases.zero_config().register_values():
        finder.write(address, value)
    finder.write(dvf.CTRL, dvf.CTRL_ENABLE)
    return finder


def straight(phi_bin, z_bin):
    config = gen_cases.zero_config()
    phi0 = config.phi_origin + (phi_bin << config.phi_shift)
    z0 = config.z_origin + (z_bin << config.z_shift)
    return dvf.pack_track(dvf.Track(-700, phi0, 1200, z0, -3000))


def check_threshold_at_end_of_event(expected):
    finder = straight_finder()
    finder.write(dvf.THRESHOLD, 9)
    words = []
    for _ in range(3):
        words += finder.beat(straight(4, 1), eoe=False)
    finder.write(dvf.THRESHOLD, 3)
    words += finder.beat(0, eoe=True)
    assert words == expected


def check_spy_per_event(expected):
    finder = straight_finder()
    finder.beat(straight(4, 1), eoe=False)
    finder.write(dvf.CTRL, dvf.CTRL_ENABLE | dvf.CTRL_SPY)
    lengths = [len(finder.beat(0, eoe=True))]
    finder.write(dvf.CTRL, dvf.CTRL_ENABLE)
    lengths.append(len(finder.beat(0, eoe=True)))
    assert lengths == expected


def check_counters(expected):
    finder = straight_finder()
    finder.beat(0, eoe=True)
    finder.beat(straight(4, 1), eoe=False)
    finder.beat(straight(40, 1), eoe=False)
    finder.beat(straight(4, 3), eoe=False)
    finder.beat(straight(4, -1), eoe=False)
    finder.beat(0, eoe=True)
    counters = tuple(finder.read(address) for address in
                     (dvf.EVENT_COUNT, dvf.TRACK_COUNT, dvf.VOTE_COUNT, dvf.DROP_COUNT))
    assert counters == expected


# Event 0 brings 32 bins to exactly 255, and event 1 gives them two votes
# more. The counter keeps its value over a control reset between events and
# wraps at 2^32.
def check_saturation_counter(expected):
    finder = straight_finder()
    values = []
    for tracks in (255, 257):
        for _ in range(tracks):
            finder.beat(straight(4, 1), eoe=False)
        finder.beat(0, eoe=True)
        values.append(finder.read(dvf.SAT_COUNT))
    values.append(finder.read(dvf.VOTE_COUNT))
    finder.control_reset()
    values.append(finder.read(dvf.SAT_COUNT))
    finder.core_reset()
    values.append(finder.read(dvf.SAT_COUNT))
    for address, value in gen_cases.zero_config().register_values():
        finder.write(address, value)
    finder.write(dvf.CTRL, dvf.CTRL_ENABLE)
    finder.sat_count = 0xFFFF_FFF0
    for _ in range(256):
        finder.beat(straight(4, 1), eoe=False)
    values.append(finder.read(dvf.SAT_COUNT))
    assert values == expected


def check_event_numbers(expected):
    finder = straight_finder()
    numbers = []
    for reset in (False, False, True, False):
        if reset:
            finder.core_reset()
        numbers.append(finder.beat(0, eoe=True)[0] >> 20 & 0xFF)
    assert numbers == expected


def check_restart_flags(expected):
    finder = straight_finder()
    flags = []
    for reset, spy in ((False, False), (False, False), (True, True), (False, False), (True, False), (False, False)):
        if reset:
            finder.core_reset()
        finder.write(dvf.CTRL, dvf.CTRL_ENABLE | (dvf.CTRL_SPY if spy else 0))
        words = finder.beat(straight(4, 1), eoe=False) + finder.beat(0, eoe=True)
        if not spy:
            flags.append(int(all(word & dvf.RESTART for word in words)))
    assert flags == expected


def check_registers(expected):
    finder = dvf.Finder()
    finder.write(dvf.CTRL, 0xFFFF_FFFF)
    finder.write(dvf.PHI_BINNING | 2, 0xFFFF_FFFF)
    finder.write(dvf.THRESHOLD, 0x1FF)
    finder.write(dvf.RADIUS_KD, 0x1234_5678, strobes=0b0110)
    finder.write(dvf.RADIUS_T + 4 * 31, 0xDEAD_BEEF)
    finder.write(dvf.EVENT_COUNT, 0xFFFF_FFFF)
    finder.write(0x7F0, 0xFFFF_FFFF)
    values = tuple(finder.read(address) for address in
                   (dvf.CTRL, dvf.PHI_BINNING, dvf.THRESHOLD | 1, dvf.RADIUS_KD,
                    dvf.RADIUS_T + 4 * 31 + 3, dvf.EVENT_COUNT, 0x7F0))
    assert values == expected


def raises(action):
    try:
        action()
    except ValueError:
        return True
    return False


def check_guards(expected):
    def radius_write_in_event():
        finder = straight_finder()
        finder.beat(straight(4, 1), eoe=False)
        finder.write(dvf.RADIUS_KD, 1)

    def threshold_write_in_event():
        finder = straight_finder()
        finder.beat(straight(4, 1), eoe=False)
        finder.write(dvf.THRESHOLD, 1)

    def beat_while_disabled():
        dvf.Finder().beat(0, eoe=True)

    def stall_count_read():
        dvf.Finder().read(dvf.STALL_COUNT)

    outcomes = tuple(raises(action) for action in
                     (radius_write_in_event, threshold_write_in_event, beat_while_disabled, stall_count_read))
    assert outcomes == expected


# ----------------------------------------------------------------------------
# Case files
# ----------------------------------------------------------------------------
def replay(name):
    records = [int(line, 16) for line in (gen_cases.CASES / f"{name}.stim.hex").read_text().split()]
    finder = dvf.Finder()
    words = []
    for record in records[1:]:
        kind = record >> 76
        address = record >> 32 & 0xFFF
        data = record & 0xFFFF_FFFF
        if kind == gen_cases.KIND_BEAT:
            words += finder.beat(record & ((1 << 66) - 1), eoe=bool(record >> 66 & 1))
        elif kind == gen_cases.KIND_WRITE:
            finder.write(address, data)
        elif kind == gen_cases.KIND_READ:
            assert finder.read(address) == data, f"{name}: read of 0x{address:03x}"
        elif kind == gen_cases.KIND_CORE_RESET:
            finder.core_reset()
        elif kind == gen_cases.KIND_CONTROL_RESET:
            finder.control_reset()
        else:
            assert kind == gen_cases.KIND_QUIET
    return words


def check_case_files(count_offset):
    for builder in gen_cases.CASE_BUILDERS:
        name = builder.__name__.removeprefix("case_")
        stimulus = (gen_cases.CASES / f"{name}.stim.hex").read_text().split("\n")
        expected = (gen_cases.CASES / f"{name}.expect.hex").read_text().split("\n")
        assert stimulus[-1] == "" and expected[-1] == ""
        stimulus, expected = stimulus[:-1], expected[:-1]
        assert int(stimulus[0], 16) + count_offset == len(stimulus) - 1
        assert int(expected[0], 16) + count_offset == len(expected) - 1
        assert all(len(line) == 20 for line in stimulus)
        assert all(len(line) == 9 for line in expected)
        assert replay(name) == [int(line, 16) for line in expected[1:]]


# ----------------------------------------------------------------------------
# Each check with its right and wrong expectation
# ----------------------------------------------------------------------------
CHECKS = [
    (check_floor_products, FLOOR_GOOD, FLOOR_TRUNCATED),
    (check_sector_test, [dvf.bin_index(0, 0, 3), None, None], [dvf.bin_index(1, 0, 3), None, dvf.bin_index(0, 0, 0)]),
    (check_track_packing, 0x3_FFE0_0180_03FF_FFFF, 0x3_FFE0_0080_03FF_FFFF),
    (check_saturation, (255, 2), (300 & 0xFF, 2)),
    (check_saturated_votes, [45, 0, 3], [46, 0, 4]),
    (check_plateau, [dvf.bin_index(0, 10, 10), dvf.bin_index(1, 5, 7)],
     [dvf.bin_index(0, 11, 10), dvf.bin_index(1, 6, 8)]),
    (check_plane_edges,
     [dvf.bin_index(2, 0, 0), dvf.bin_index(2, 0, 31), dvf.bin_index(2, 31, 0), dvf.bin_index(2, 31, 31),
      dvf.bin_index(3, 0, 0)],
     [dvf.bin_index(2, 0, 31), dvf.bin_index(2, 31, 0), dvf.bin_index(3, 0, 0)]),
    (check_threshold,
     {0: [99, 105, 291], 4: [105, 291], 6: [], "empty": []},
     {0: [0, 99, 105, 291], 4: [291], 6: [], "empty": [0]}),
    (check_ranking, RANKING_GOOD, sorted(RANKING_GOOD)),
    (check_vertex_words, [0x0A32C5A7, 0x1_0A301042, 0x1_1FF00000], [0x0A32C5A7, 0x0A301042, 0x1_1FF00000]),
    (check_spy_words, (1024, 0x0403_0201, 0, LAST | 0xFF00_0000), (1024, 0x0102_0304, 0, 0xFF00_0000)),
    (check_threshold_at_end_of_event, [LAST | dvf.RESTART | 3 << 12 | dvf.bin_index(1, 0, 4)],
     [LAST | dvf.RESTART | dvf.NO_VERTEX]),
    (check_spy_per_event, [1024, 1], [1, 1]),
    (check_counters, (2, 4, 64, 64), (2, 4, 128, 0)),
    (check_saturation_counter, [0, 64, 512 * 32, 64, 0, 16], [32, 96, 512 * 32, 0, 0, 0x1_0000_0010]),
    (check_event_numbers, [0, 1, 0, 1], [0, 1, 2, 3]),
    (check_restart_flags, [1, 0, 0, 1, 0], [1, 0, 0, 0, 0]),
    (check_registers, (3, 0xFFFFF, 0xFF, 0x0034_5600, 0xBEEF, 0, 0),
     (3, 0xFFFF_FFFF, 0x1FF, 0x1234_5678, 0xDEAD_BEEF, 0, 0)),
    (check_guards, (True, False, True, True), (True, True, True, True)),
    (check_case_files, 0, 1),
]

IDS = [check.__name__.removeprefix("check_") for check, _, _ in CHECKS]


@pytest.mark.parametrize("check, right, wrong", CHECKS, ids=IDS)
def test_right_value_passes(check, right, wrong):
    check(right)


@pytest.mark.parametrize("check, right, wrong", CHECKS, ids=IDS)
def test_wrong_value_fails(check, right, wrong):
    with pytest.raises(AssertionError):
        check(wrong)


def test_r1_events_meet_on_one_word():
    gen_cases.check_r1_events()


def test_restart_remainder_stands_alone():
    # The beats after the core reset give the words of a new block that
    # sees only those beats, with the same setup.
    records = [int(line, 16) for line in (gen_cases.CASES / "restart.stim.hex").read_text().split()][1:]
    kinds = [record >> 76 for record in records]
    cut = kinds.index(gen_cases.KIND_CORE_RESET)
    finder = dvf.Finder()
    for record in records[:cut]:
        if record >> 76 == gen_cases.KIND_WRITE:
            finder.write(record >> 32 & 0xFFF, record & 0xFFFF_FFFF)
    words = []
    for record in records[cut + 1:]:
        if record >> 76 != gen_cases.KIND_BEAT:
            continue
        words += finder.beat(record & ((1 << 66) - 1), eoe=bool(record >> 66 & 1))
        if words and words[-1] & dvf.LAST:
            break
    expected = [int(line, 16) for line in (gen_cases.CASES / "restart.expect.hex").read_text().split()][1:]
    first_list = next(i for i, word in enumerate(expected) if word & dvf.LAST) + 1
    assert words == expected[first_list:first_list + len(words)]
    assert all(word & dvf.RESTART for word in words)
