# crake-oce model self-checks

import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

import crake_model as model
from crake_model import Box, Config, Pose

EAST = (2047, 0)
NORTH = (0, 2047)
WEST = (-2048, 0)


def box(x, y, heading, half_length, half_width, kind=0, present=True):
    return Box(x, y, heading[0], heading[1], half_length, half_width, kind, present)


def pose(x, y, heading):
    return Pose(x, y, heading[0], heading[1])


def check_stages(test, expected):
    for name, value in expected.items():
        assert test.stages[name] == value, (name, test.stages[name], value)


# Separating case, inside the inflation radius
#
# Ego at the origin heading east (2047, 0), L = 200, W = 100. Box heading
# east at (-1000, 0), half-extents 100 x 50, R = 800.
#   rc = floor(2047*2047 / 2048) = floor(4190209 / 2048) = 2046, rs = 0
#   p0 = |floor(-1000*2047 / 2048)| = |floor(-999.51)| = 1000, p1 = 0
#   p2 = 1000, p3 = 0
#   r0 = floor(100*2046 / 2048) = 99, r1 = floor(50*2046 / 2048) = 49
#   r2 = floor(200*2046 / 2048) = 199, r3 = floor(100*2046 / 2048) = 99
#   g0 = 1000 - 200 - 99 = 701, g1 = 0 - 100 - 49 = -149
#   g2 = 1000 - 100 - 199 = 701, g3 = 0 - 50 - 99 = -149
#   m = 701, no collision, f = 800 - 701 = 99, addend 9801
# Truncation toward zero would give p0 = p2 = 999 and an addend of 10000.
def check_separating():
    test = model.sat_test(pose(0, 0, EAST), 200, 100, box(-1000, 0, EAST, 100, 50), 800)
    check_stages(test, {"rc": 2046, "rs": 0, "p0": 1000, "p1": 0, "p2": 1000, "p3": 0,
                        "r0": 99, "r1": 49, "r2": 199, "r3": 99,
                        "g0": 701, "g1": -149, "g2": 701, "g3": -149, "margin": 701})
    assert not test.collision
    assert not test.saturate
    assert test.addend == 9801


# Touching case, margin exactly 0
#
# Same ego. Box heading east at (0, -149), half-extents 100 x 50, R = 40.
#   rc = 2046, rs = 0
#   p0 = 0, p1 = |floor(-149*2047 / 2048)| = |floor(-148.93)| = 149
#   p2 = 0, p3 = 149
#   r0 = 99, r1 = 49, r2 = 199, r3 = 99
#   g0 = 0 - 200 - 99 = -299, g1 = 149 - 100 - 49 = 0
#   g2 = 0 - 100 - 199 = -299, g3 = 149 - 50 - 99 = 0
#   m = 0, a collision, f = 40, addend 1600
# Truncation toward zero would give m = -1 and an addend of 1681.
def check_touching():
    test = model.sat_test(pose(0, 0, EAST), 200, 100, box(0, -149, EAST, 100, 50), 40)
    check_stages(test, {"p0": 0, "p1": 149, "p2": 0, "p3": 149,
                        "g0": -299, "g1": 0, "g2": -299, "g3": 0, "margin": 0})
    assert test.collision
    assert test.addend == 1600


# Deep collision with a quarter-turn box
#
# Same ego. Box heading north (0, 2047) at (-37, -11), half-extents
# 120 x 60, R = 500.
#   rc = floor(0) = 0, rs = floor(2047*2047 / 2048) = 2046, ac = 0, as = 2046
#   p0 = |floor(-37*2047 / 2048)| = |floor(-36.98)| = 37
#   p1 = |floor(-11*2047 / 2048)| = |floor(-10.99)| = 11
#   p2 = |floor(-11*2047 / 2048)| = 11
#   p3 = |floor(37*2047 / 2048)| = floor(36.98) = 36
#   r0 = floor(60*2046 / 2048) = 59, r1 = floor(120*2046 / 2048) = 119
#   r2 = floor(100*2046 / 2048) = 99, r3 = floor(200*2046 / 2048) = 199
#   g0 = 37 - 200 - 59 = -222, g1 = 11 - 100 - 119 = -208
#   g2 = 11 - 120 - 99 = -208, g3 = 36 - 60 - 199 = -223
#   m = -208, a collision, f = 708, addend 501264
def check_deep():
    test = model.sat_test(pose(0, 0, EAST), 200, 100, box(-37, -11, NORTH, 120, 60), 500)
    check_stages(test, {"rc": 0, "rs": 2046, "p0": 37, "p1": 11, "p2": 11, "p3": 36,
                        "r0": 59, "r1": 119, "r2": 99, "r3": 199,
                        "g0": -222, "g1": -208, "g2": -208, "g3": -223, "margin": -208})
    assert test.collision
    assert test.addend == 501264


def test_separating():
    check_separating()


def test_touching():
    check_touching()


def test_deep_collision():
    check_deep()


# Both headings west give a relative cosine of exactly 2048, which a 12-bit
# register would hold as -2048. With 200 x 100 and 100 x 50 boxes 250 apart,
# r0 = 100 and g0 = 250 - 200 - 100 = -50, so the boxes overlap.
def test_r1_west_pair():
    test = model.sat_test(pose(0, 0, WEST), 200, 100, box(250, 0, WEST, 100, 50), 300)
    check_stages(test, {"rc": 2048, "rs": 0, "ac": 2048, "p0": 250, "r0": 100, "r2": 200,
                        "g0": -50, "g2": -50, "margin": -50})
    assert test.collision
    assert test.addend == 350 * 350


# Extreme vectors reach the ends of the relative rotation range.
def test_rotation_range():
    corner = (-2048, -2048)
    test = model.sat_test(pose(0, 0, corner), 0, 0, box(0, 0, corner, 0, 0), 0)
    assert test.stages["rc"] == 4096
    test = model.sat_test(pose(0, 0, (-2048, 2047)), 0, 0, box(0, 0, (-2048, -2048), 0, 0), 0)
    assert test.stages["rs"] == 4095


# A margin of -1 under an inflation radius of 4095 is a shortfall of 4096,
# whose square is 2**24 and would add nothing to a 24-bit sum.
def test_r7_shortfall_saturates():
    test = model.sat_test(pose(0, 0, EAST), 200, 100, box(0, -148, EAST, 100, 50), 4095)
    assert test.stages["margin"] == -1
    assert test.stages["shortfall"] == 4096
    assert (4096 * 4096) & model.COST_MAX == 0
    assert test.collision
    assert test.saturate
    assert model.accumulate(0, test) == model.COST_MAX

    # Score it as a whole trajectory
    frame = [[box(0, 0, EAST, 0, 0, present=False)] * 64 for step in range(16)]
    frame[4] = [box(0, -148, EAST, 100, 50, kind=7)] + frame[4][1:]
    config = Config(200, 100, (0,) * 7 + (4095,), 0)
    poses = [pose(0, 0, EAST)] * 16
    assert model.score_trajectory(poses, config, frame) == model.Score(model.COST_MAX, True, 4)


def test_accumulation_saturates():
    test = model.sat_test(pose(0, 0, EAST), 200, 100, box(0, 2000, EAST, 100, 50), 4095)
    assert not test.collision and not test.saturate
    cost = 0
    for count in range(1, 10):
        cost = model.accumulate(cost, test)
        assert cost == min(count * test.addend, model.COST_MAX)
    assert cost == model.COST_MAX


def test_absent_box():
    test = model.sat_test(pose(0, 0, EAST), 200, 100, box(0, 0, EAST, 100, 50, present=False), 300)
    assert not test.collision
    assert test.addend == 0


def test_word_round_trip():
    sample = box(-524288, 524287, (-2048, 2047), 2047, 1, kind=5)
    assert model.decode_box(model.encode_box(sample)) == sample
    config = Config(2047, 0, (4095, 0, 1, 2, 3, 4, 5, 4094), 1)
    assert model.decode_config(model.encode_config(config)) == config


# Engine tests

def simple_frame(present=True):
    return [[box(5000, 5000, EAST, 10, 10, present=present)] * 64 for step in range(16)]


def straight_poses():
    return [pose(0, 0, EAST)] * 16


def words(packet):
    return [(model.EVENT_WORD, word) for word in packet]


def test_batch_closing():
    config = Config(100, 50, (100,) * 8, 0)
    events = words(model.frame_packet(0, simple_frame()))
    events += words(model.config_packet(config))
    for ident in range(6):
        events += words(model.trajectory_packet(ident, straight_poses()))

    # Discard an unknown kind without closing the open batch
    events += [(model.EVENT_WORD, 0xF << 124 | 0x12345)]
    events += words(model.trajectory_packet(6, straight_poses(), end_of_batch=True))
    events += words(model.trajectory_packet(7, straight_poses()))
    events += words(model.config_packet(config))
    events += words(model.trajectory_packet(8, straight_poses(), end_of_batch=True))

    results = model.run_case(events)
    assert [(r.id, r.batch, r.lane) for r in results] == [
        (0, 0, 0), (1, 0, 1), (2, 0, 2), (3, 0, 3),
        (4, 1, 0), (5, 1, 1), (6, 1, 2), (7, 2, 0), (8, 3, 0)]


def expect_error(events, error):
    try:
        model.run_case(events)
    except error:
        return
    raise AssertionError("no %s raised" % error.__name__)


def test_undefined_state():
    config = Config(100, 50, (100,) * 8, 0)
    trajectory = words(model.trajectory_packet(1, straight_poses(), end_of_batch=True))
    frame = words(model.frame_packet(0, simple_frame()))

    # Check each undefined case
    expect_error(trajectory, model.UndefinedState)
    expect_error(words(model.config_packet(config)) + trajectory, model.UndefinedState)
    expect_error(frame + words(model.config_packet(config)) + [(model.EVENT_RESET, 0)]
                 + trajectory, model.UndefinedState)
    expect_error(frame + frame[:100] + [(model.EVENT_RESET, 0)]
                 + words(model.config_packet(config)) + trajectory, model.UndefinedState)
    expect_error(frame + words(model.config_packet(config))
                 + words(model.trajectory_packet(1, straight_poses())), model.CaseError)


def test_reset_segments():
    config = Config(100, 50, (100,) * 8, 0)
    events = words(model.frame_packet(0, simple_frame()))
    events += words(model.config_packet(config))
    events += words(model.trajectory_packet(1, straight_poses(), end_of_batch=True))
    events += words(model.trajectory_packet(2, straight_poses()))
    events += words(model.trajectory_packet(3, straight_poses()))[:4]
    events += [(model.EVENT_RESET, 0), (model.EVENT_IDLE, 3)]
    events += words(model.config_packet(config))
    events += words(model.trajectory_packet(4, straight_poses(), end_of_batch=True))
    results = model.run_case(events)
    assert [(r.id, r.batch, r.segment) for r in results] == [(1, 0, 0), (4, 1, 1)]


# Unused bits of every word, and a header kind in the top bits of payload
# words, must leave every result as it is
def test_unused_bits_ignored():
    noise = random.Random(7)

    def fill(word, low, payload=False):
        word |= noise.getrandbits(124 - low) << low
        return word | model.KIND_TRAJECTORY << 124 if payload else word

    frame = [[box(300, 60 * index, EAST, 100, 50, kind=index % 8) for index in range(64)]
             for step in range(16)]
    config = Config(100, 50, (100, 200, 300, 400, 500, 600, 700, 800), 0)
    header, *boxes = model.frame_packet(0, frame)
    clean = [header] + boxes
    filled = [fill(header, 1)] + [fill(word, 90, payload=True) for word in boxes]
    header, word = model.config_packet(config)
    clean += [header, word]
    filled += [fill(header, 0), fill(word, 119, payload=True)]
    for ident in range(3):
        header, *poses = model.trajectory_packet(ident, straight_poses(), end_of_batch=ident == 2)
        clean += [header] + poses
        filled += [fill(header, 33)] + poses

    expected = model.run_case([(model.EVENT_WORD, word) for word in clean])
    assert any(result.cost for result in expected)
    assert model.run_case([(model.EVENT_WORD, word) for word in filled]) == expected


TESTS = [test_separating, test_touching, test_deep_collision, test_r1_west_pair,
         test_rotation_range, test_r7_shortfall_saturates, test_accumulation_saturates,
         test_absent_box, test_word_round_trip, test_batch_closing, test_undefined_state,
         test_reset_segments, test_unused_bits_ignored]


# A floor shift that truncates toward zero must be caught. Run the hand-worked
# cases with such a shift in place, and fail when they still pass.
def truncate11(value):
    return -((-value) >> 11) if value < 0 else value >> 11


def test_broken_floor_is_caught():
    original = model.floor11
    model.floor11 = truncate11
    try:
        for check in (check_separating, check_touching, check_deep):
            try:
                check()
            except AssertionError:
                continue
            raise AssertionError("%s passed with a truncating shift" % check.__name__)
    finally:
        model.floor11 = original


TESTS.append(test_broken_floor_is_caught)


def main(argv):
    # Run the suite against the broken shift on request, to see it fail
    if "--broken" in argv:
        model.floor11 = truncate11
        print("note: floor shift replaced by truncation toward zero")
        tests = TESTS[:-1]
    else:
        tests = TESTS

    failed = 0
    for test in tests:
        try:
            test()
        except AssertionError as error:
            failed += 1
            print("FAIL %s: %s" % (test.__name__, error))
        else:
            print("PASS %s" % test.__name__)
    print("%d of %d model checks passed" % (len(tests) - failed, len(tests)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
