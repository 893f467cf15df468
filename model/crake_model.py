# crake-oce bit-exact model

import sys
from collections import namedtuple
from pathlib import Path

STEPS = 16
OBJECTS = 64
LANES = 4
CLASSES = 8
COST_MAX = (1 << 24) - 1
SHORTFALL_LIMIT = 4096
FRAME_WORDS = STEPS * OBJECTS
TRAJECTORY_WORDS = 8

KIND_CONFIG = 1
KIND_FRAME = 2
KIND_TRAJECTORY = 3

EVENT_WORD = 0
EVENT_RESET = 1
EVENT_IDLE = 2
EVENT_RATE = 3

Pose = namedtuple("Pose", "x y cos sin")
Box = namedtuple("Box", "x y cos sin half_length half_width kind present")
Config = namedtuple("Config", "half_length half_width radii frame")
SatResult = namedtuple("SatResult", "collision addend saturate stages")
Score = namedtuple("Score", "cost collided step")
Result = namedtuple("Result", "id cost collided step batch lane segment")


class UndefinedState(Exception):
    pass


class CaseError(Exception):
    pass


# Field helpers

def field(word, low, width):
    return (word >> low) & ((1 << width) - 1)


def signed(value, width):
    if value & (1 << (width - 1)):
        return value - (1 << width)
    return value


def unsigned(value, width):
    return value & ((1 << width) - 1)


def fits_signed(value, width):
    return -(1 << (width - 1)) <= value < (1 << (width - 1))


def floor11(value):
    return value >> 11


# Separating-axis test

def sat_test(pose, ego_half_length, ego_half_width, box, radius):
    px, py, pc, ps = pose
    bx, by, bc, bs = box.x, box.y, box.cos, box.sin
    bl, bw = box.half_length, box.half_width
    ego_l, ego_w = ego_half_length, ego_half_width

    # centre offset
    dx = bx - px
    dy = by - py

    # relative rotation
    rc = floor11(pc * bc + ps * bs)
    rs = floor11(pc * bs - ps * bc)

    # centre projections
    p0 = abs(floor11(dx * pc + dy * ps))
    p1 = abs(floor11(dy * pc - dx * ps))
    p2 = abs(floor11(dx * bc + dy * bs))
    p3 = abs(floor11(dy * bc - dx * bs))

    # radii
    ac = abs(rc)
    as_ = abs(rs)
    r0 = floor11(bl * ac + bw * as_)
    r1 = floor11(bl * as_ + bw * ac)
    r2 = floor11(ego_l * ac + ego_w * as_)
    r3 = floor11(ego_l * as_ + ego_w * ac)

    # gaps and margin
    g0 = p0 - ego_l - r0
    g1 = p1 - ego_w - r1
    g2 = p2 - bl - r2
    g3 = p3 - bw - r3
    margin = max(g0, g1, g2, g3)

    # shortfall against the inflation radius
    shortfall = radius - margin if margin < radius else 0
    saturate = shortfall >= SHORTFALL_LIMIT
    addend = 0 if saturate else shortfall * shortfall

    stages = {
        "dx": dx, "dy": dy, "rc": rc, "rs": rs,
        "p0": p0, "p1": p1, "p2": p2, "p3": p3,
        "ac": ac, "as": as_, "r0": r0, "r1": r1, "r2": r2, "r3": r3,
        "g0": g0, "g1": g1, "g2": g2, "g3": g3,
        "margin": margin, "shortfall": shortfall,
    }

    # Check the widths of the datapath registers
    assert fits_signed(dx, 21) and fits_signed(dy, 21), stages
    assert fits_signed(rc, 14) and fits_signed(rs, 14), stages

    if not box.present:
        return SatResult(False, 0, False, stages)
    return SatResult(margin <= 0, addend, saturate, stages)


def accumulate(cost, test):
    if test.saturate:
        return COST_MAX
    return min(cost + test.addend, COST_MAX)


# Trajectory scoring

def score_trajectory(poses, config, frame, observe=None):
    cost = 0
    for step in range(STEPS):
        collided = False
        for box in frame[step]:
            if not box.present:
                continue
            test = sat_test(poses[step], config.half_length, config.half_width,
                            box, config.radii[box.kind])
            cost = accumulate(cost, test)
            if observe:
                observe(step, poses[step], config, box, test, cost)
            collided = collided or test.collision
        if collided:
            return Score(cost, True, step)
    return Score(cost, False, STEPS - 1)


# Word decoding

def decode_pose(bits):
    return Pose(signed(field(bits, 0, 20), 20),
                signed(field(bits, 20, 20), 20),
                signed(field(bits, 40, 12), 12),
                signed(field(bits, 52, 12), 12))


def decode_box(word):
    return Box(signed(field(word, 0, 20), 20),
               signed(field(word, 20, 20), 20),
               signed(field(word, 40, 12), 12),
               signed(field(word, 52, 12), 12),
               field(word, 64, 11),
               field(word, 75, 11),
               field(word, 86, 3),
               bool(field(word, 89, 1)))


def decode_config(word):
    radii = tuple(field(word, 22 + 12 * k, 12) for k in range(CLASSES))
    return Config(field(word, 0, 11), field(word, 11, 11), radii,
                  field(word, 118, 1))


def packet_kind(word):
    return field(word, 124, 4)


# Word encoding

def encode_pose(pose):
    return (unsigned(pose.x, 20)
            | unsigned(pose.y, 20) << 20
            | unsigned(pose.cos, 12) << 40
            | unsigned(pose.sin, 12) << 52)


def encode_box(box):
    return (encode_pose(Pose(box.x, box.y, box.cos, box.sin))
            | unsigned(box.half_length, 11) << 64
            | unsigned(box.half_width, 11) << 75
            | unsigned(box.kind, 3) << 86
            | int(bool(box.present)) << 89)


def encode_config(config):
    word = unsigned(config.half_length, 11) | unsigned(config.half_width, 11) << 11
    for k, radius in enumerate(config.radii):
        word |= unsigned(radius, 12) << (22 + 12 * k)
    return word | (config.frame & 1) << 118


def config_header():
    return KIND_CONFIG << 124


def frame_header(target):
    return KIND_FRAME << 124 | (target & 1)


def trajectory_header(ident, end_of_batch=False):
    return KIND_TRAJECTORY << 124 | int(end_of_batch) << 32 | unsigned(ident, 32)


def trajectory_words(poses):
    return [encode_pose(poses[2 * k]) | encode_pose(poses[2 * k + 1]) << 64
            for k in range(TRAJECTORY_WORDS)]


def config_packet(config):
    return [config_header(), encode_config(config)]


def frame_packet(target, frame):
    return [frame_header(target)] + [encode_box(box) for step in frame for box in step]


def trajectory_packet(ident, poses, end_of_batch=False):
    return [trajectory_header(ident, end_of_batch)] + trajectory_words(poses)


# Engine

class Engine:

    def __init__(self, observe=None):
        self.observe = observe
        self.segment = 0
        self.batches = 0
        self.results = []
        self.frames = [None, None]
        self._reset_state()

    def _reset_state(self):
        self.config = None
        self.open_batch = []
        self.kind = None
        self.header = 0
        self.payload = []

    # A reset loses the open batch and the configuration. A frame whose load
    # it cuts is undefined, while the other frame keeps its contents.
    def reset(self):
        if self.kind == KIND_FRAME:
            self.frames[field(self.header, 0, 1)] = None
        self._reset_state()
        self.segment += 1

    def close_batch(self):
        if not self.open_batch:
            return
        for lane, (ident, score) in enumerate(self.open_batch):
            self.results.append(Result(ident, score.cost, score.collided, score.step,
                                       self.batches, lane, self.segment))
        self.batches += 1
        self.open_batch = []

    def word(self, word):
        if word >> 128:
            raise CaseError("stream word wider than 128 bits: %x" % word)
        if self.kind is None:
            self._header(word)
        else:
            self.payload.append(word)
            self._payload()

    def _header(self, word):
        kind = packet_kind(word)

        # Discard an unknown kind as one word, leaving the batch open
        if kind not in (KIND_CONFIG, KIND_FRAME, KIND_TRAJECTORY):
            return
        if kind in (KIND_CONFIG, KIND_FRAME):
            self.close_batch()
        if kind == KIND_TRAJECTORY and self.config is None:
            raise UndefinedState("trajectory %08x has no configuration" % field(word, 0, 32))
        self.kind = kind
        self.header = word
        self.payload = []

    def _payload(self):
        if self.kind == KIND_CONFIG:
            self.config = decode_config(self.payload[0])
            self.kind = None
        elif self.kind == KIND_FRAME and len(self.payload) == FRAME_WORDS:
            boxes = [decode_box(word) for word in self.payload]
            frame = [boxes[OBJECTS * s:OBJECTS * (s + 1)] for s in range(STEPS)]
            self.frames[field(self.header, 0, 1)] = frame
            self.kind = None
        elif self.kind == KIND_TRAJECTORY and len(self.payload) == TRAJECTORY_WORDS:
            self._trajectory()
            self.kind = None

    def _trajectory(self):
        ident = field(self.header, 0, 32)
        frame = self.frames[self.config.frame]
        if frame is None:
            raise UndefinedState("trajectory %08x uses frame %d, which is undefined"
                                 % (ident, self.config.frame))
        poses = []
        for word in self.payload:
            poses.append(decode_pose(field(word, 0, 64)))
            poses.append(decode_pose(field(word, 64, 64)))
        score = score_trajectory(poses, self.config, frame, self.observe)
        self.open_batch.append((ident, score))
        if len(self.open_batch) == LANES or field(self.header, 32, 1):
            self.close_batch()

    def finish(self):
        if self.kind is not None:
            raise CaseError("case ends inside a packet of kind %d" % self.kind)
        if self.open_batch:
            raise CaseError("case ends with an open batch, whose results never leave")
        return self.results


def run_case(events, observe=None):
    engine = Engine(observe)
    for code, value in events:
        if code == EVENT_WORD:
            engine.word(value)
        elif code == EVENT_RESET:
            engine.reset()
        elif code not in (EVENT_IDLE, EVENT_RATE):
            raise CaseError("unknown event code %d" % code)
    return engine.finish()


# Case files

def read_events(path):
    events = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        parts = line.split()
        if len(parts) != 2:
            raise CaseError("%s:%d: expected CODE VALUE" % (path, number))
        events.append((int(parts[0], 10), int(parts[1], 16)))
    return events


def write_events(path, events):
    lines = []
    for code, value in events:
        if code == EVENT_WORD:
            lines.append("0 %032x" % value)
        else:
            lines.append("%d %x" % (code, value))
    Path(path).write_text("\n".join(lines) + "\n")


def format_result(result):
    return "%08x %06x %d %x %d %d %d" % (result.id, result.cost, int(result.collided),
                                         result.step, result.batch, result.lane,
                                         result.segment)


def write_expected(path, results):
    Path(path).write_text("".join(format_result(r) + "\n" for r in results))


def main(argv):
    if len(argv) not in (2, 3):
        print("usage: crake_model.py CASE.in [CASE.exp]", file=sys.stderr)
        return 2

    results = run_case(read_events(argv[1]))
    lines = [format_result(r) for r in results]
    if len(argv) == 2:
        print("\n".join(lines))
        return 0

    # Compare with a stored expectation
    expected = Path(argv[2]).read_text().splitlines()
    if lines != expected:
        print("FAIL %s differs from the model (%d lines against %d)"
              % (argv[2], len(expected), len(lines)))
        return 1
    print("PASS %s, %d results" % (argv[2], len(lines)))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
