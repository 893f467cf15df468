# crake-oce test case generator

import math
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import crake_model as model
from crake_model import Box, Config, Pose

CASE_DIR = Path(__file__).resolve().parents[1] / "tests" / "cases"

SEEDS = {"workload": 101, "collisions": 202, "reconfig": 303, "extremes": 404, "reset": 505,
         "pressure": 606, "stream": 707}

# Rate window of the bench: the value holds a number of words in bits 63:32
# and the exact number of cycles that the engine takes them in, in bits 31:0
EVENT_RATE = model.EVENT_RATE

# Half-length and half-width ranges of the roadside classes
SHAPES = {
    0: ((230, 300), (100, 125)),
    1: ((450, 700), (140, 170)),
    2: ((30, 45), (30, 45)),
    3: ((100, 125), (35, 50)),
    4: ((250, 320), (110, 130)),
    5: ((60, 90), (60, 90)),
    7: ((300, 420), (120, 150)),
}

# Trap boxes, far from the road, that a pose is put on to collide
TRAP_DEEP = 61
TRAP_TOUCH = 62
TRAP_SHALLOW = 63
TRAPS = {
    TRAP_DEEP: Box(60000, 60000, 2047, 0, 2047, 2047, 6, True),
    TRAP_TOUCH: Box(-60000, 60000, 0, 2047, 280, 120, 0, True),
    TRAP_SHALLOW: Box(60000, -60000, 1448, 1448, 260, 110, 4, True),
}


def heading(degrees):
    radians = math.radians(degrees)
    return round(2047 * math.cos(radians)), round(2047 * math.sin(radians))


def make_pose(x, y, vector):
    return Pose(int(x), int(y), vector[0], vector[1])


def clamp(value, low, high):
    return max(low, min(high, value))


# Road scene

def road_trajectory(rng):
    x = rng.randint(-2200, -1200)
    y = rng.randint(-220, 220)
    speed = rng.randint(110, 250)
    yaw = rng.uniform(-6.0, 6.0)
    yaw_rate = rng.uniform(-1.2, 1.2)
    poses = []
    for step in range(model.STEPS):
        poses.append(make_pose(x, y, heading(yaw)))
        x += speed * math.cos(math.radians(yaw))
        y += speed * math.sin(math.radians(yaw))
        yaw = clamp(yaw + yaw_rate, -9.0, 9.0)
    return poses


def roadside_box(rng, x_range, y_range):
    kind = rng.choice(sorted(SHAPES))
    lengths, widths = SHAPES[kind]
    side = rng.choice((-1, 1))
    return Box(rng.randint(*x_range), side * rng.randint(*y_range),
               *heading(rng.uniform(0, 360)),
               rng.randint(*lengths), rng.randint(*widths), kind, True)


def clears(box, poses, ego):
    for ego_pose in poses:
        if model.sat_test(ego_pose, ego[0], ego[1], box, 0).stages["margin"] <= 0:
            return False
    return True


# Without a spread the boxes line the whole road. With one they crowd
# around the mean ego position of each step.
def road_frame(rng, trajectories, ego, absent=0, spread=None, placed=None):
    frame = []
    for step in range(model.STEPS):
        poses = [poses[step] for poses in trajectories]
        x_range, y_range = (-4500, 7000), (620, 1500)
        if spread:
            centre = sum(pose.x for pose in poses) // len(poses)
            x_range, y_range = (centre - spread, centre + spread), (300, 900)
        boxes = list(placed[step]) if placed else []
        first = len(boxes)
        while len(boxes) < TRAP_DEEP:
            candidate = roadside_box(rng, x_range, y_range)
            if clears(candidate, poses, ego):
                boxes.append(candidate)
        for index in rng.sample(range(first, TRAP_DEEP), absent):
            boxes[index] = boxes[index]._replace(present=False)
        boxes += [TRAPS[index] for index in sorted(TRAPS)]
        frame.append(boxes)
    return frame


# Move a pose along y to a given margin
def graze(box, ego_pose, ego, target):
    for offset in range(0, 4000):
        for sign in (1, -1):
            trial = ego_pose._replace(y=box.y + sign * offset)
            margin = model.sat_test(trial, ego[0], ego[1], box, 0).stages["margin"]
            if margin == target:
                return trial
    raise ValueError("no pose with margin %d" % target)


def trap_pose(trap, ego, vector=(2047, 0)):
    box = TRAPS[trap]
    centre = make_pose(box.x, box.y, vector)
    if trap == TRAP_DEEP:
        return centre
    if trap == TRAP_TOUCH:
        return graze(box, centre._replace(x=box.x + 37), ego, 0)
    return graze(box, centre._replace(x=box.x - 61), ego, -35)


def road_with_trap(rng, ego, trap=None, step=None):
    poses = road_trajectory(rng)
    if trap is not None:
        poses[step] = trap_pose(trap, ego)
    return poses


# Near ties of the two ego-axis gaps

TIE_BITS = range(1, 22)


def invert_bit(value, bit):
    value = (value & ((1 << 22) - 1)) ^ (1 << bit)
    return value - (1 << 22) if value >> 21 else value


# Bits of either ego-axis gap that change the shortfall when they are misread
# in the comparison that picks the larger of the two
def tie_bits(stages, radius):
    gaps = [stages["g%d" % axis] for axis in range(4)]
    bits = set()
    for operand in (0, 1):
        for bit in range(22):
            compared = gaps[:2]
            compared[operand] = invert_bit(compared[operand], bit)
            larger = gaps[0] if compared[0] > compared[1] else gaps[1]
            margin = max(larger, gaps[2], gaps[3])
            if (radius - margin if margin < radius else 0) != stages["shortfall"]:
                bits.add((operand, bit))
    return bits


# Turn a box by up to 2 degrees against the ego, put it beside one of its
# corners and slide it along the ego's y axis, until its ego-axis gaps are 1
# to 7 apart and both above the box-axis gaps, with the margin in the outer
# half of the radius. A tie that lies further apart leaves low bits
# unchecked, and one under a box-axis gap hides the comparison altogether.
# The box must also show at least two of the bits still missing.
def tie_box(rng, pose, ego, radii, others, missing):
    yaw = math.atan2(pose.sin, pose.cos)
    for attempt in range(5000):
        kind = rng.choice(sorted(SHAPES))
        lengths, widths = SHAPES[kind]
        length, width = rng.randint(*lengths), rng.randint(*widths)
        radius = radii[kind]
        margin = rng.randint(radius // 2, radius * 7 // 8)
        along = rng.choice((-1, 1)) * (ego[0] + length + margin)
        across = rng.choice((-1, 1)) * (ego[1] + width + margin)
        vector = heading(math.degrees(yaw) + rng.uniform(-2.0, 2.0))
        for slide in range(-20, 21):
            x = along * math.cos(yaw) - (across + slide) * math.sin(yaw)
            y = along * math.sin(yaw) + (across + slide) * math.cos(yaw)
            box = Box(pose.x + round(x), pose.y + round(y), *vector, length, width, kind, True)
            stages = model.sat_test(pose, ego[0], ego[1], box, radius).stages
            gaps = [stages["g%d" % axis] for axis in range(4)]
            difference = gaps[0] - gaps[1]
            if not (0 < stages["margin"] < radius and 1 <= abs(difference) <= 7
                    and max(gaps[2:]) < stages["margin"]):
                continue
            bits = tie_bits(stages, radius)
            if len(bits & missing) >= min(2, len(missing)) and clears(box, others, ego):
                return box, bits
    return None, set()


# Place ties for each trajectory until a misread of any bit of either gap
# changes its cost. Bit 0 is left out, because it needs ties exactly 1 apart
# and takes ten times as long to place.
def place_ties(rng, trajectories, ego, radii):
    placed = {step: [] for step in range(model.STEPS)}
    wanted = {(operand, bit) for operand in (0, 1) for bit in TIE_BITS}
    for index, poses in enumerate(trajectories):
        seen = set()
        for count in range(2 * model.STEPS):
            step = (index + 7 * count) % model.STEPS
            others = [other[step] for other in trajectories if other is not poses]
            box, bits = tie_box(rng, poses[step], ego, radii, others, wanted - seen)
            if box:
                placed[step].append(box)
                seen |= bits
            if wanted <= seen:
                break
        else:
            raise ValueError("trajectory %d misses ties for %s" % (index, sorted(wanted - seen)))
    return placed


# Case assembly

class Case:

    def __init__(self, name, noise=False):
        self.name = name
        self.rng = random.Random(SEEDS[name])
        self.events = []
        self.ids = set()
        self.noise = noise

    # Fill the unused bits from bit low up at random when the case asks for it.
    # Payload words also get the trajectory kind in bits 127:124, so a parser
    # that takes them for headers fails.
    def fill(self, word, low, payload=False):
        if not self.noise:
            return word
        word |= self.rng.getrandbits(124 - low) << low
        if payload:
            word |= model.KIND_TRAJECTORY << 124
        return word

    def new_id(self, ident=None):
        while ident is None or ident in self.ids:
            ident = self.rng.getrandbits(32)
        self.ids.add(ident)
        return ident

    def words(self, words):
        self.events += [(model.EVENT_WORD, word) for word in words]

    def config(self, config):
        header, word = model.config_packet(config)
        self.words([self.fill(header, 0), self.fill(word, 119, payload=True)])

    def frame(self, target, frame, cut=None):
        header, *boxes = model.frame_packet(target, frame)
        packet = [self.fill(header, 1)] + [self.fill(word, 90, payload=True) for word in boxes]
        self.words(packet if cut is None else packet[:cut])

    def trajectory(self, poses, end_of_batch=False, ident=None, cut=None):
        header, *words = model.trajectory_packet(self.new_id(ident), poses, end_of_batch)
        packet = [self.fill(header, 33)] + words
        self.words(packet if cut is None else packet[:cut])

    # Flag the last trajectory of a partial batch, a full one closes by itself
    def batch(self, trajectories):
        partial = len(trajectories) < model.LANES
        for index, poses in enumerate(trajectories):
            self.trajectory(poses, end_of_batch=partial and index == len(trajectories) - 1)

    def unknown(self, kind, low=0):
        self.words([kind << 124 | low])

    def idle(self, cycles):
        self.events.append((model.EVENT_IDLE, cycles))

    def reset(self, cycles=0):
        self.events.append((model.EVENT_RESET, cycles))

    def rate(self, words, cycles):
        self.events.append((EVENT_RATE, words << 32 | cycles))

    # The events that the model reads, without the bench's rate windows
    def model_events(self):
        return [event for event in self.events if event[0] != EVENT_RATE]


# Workload: no collision, many tests inside the inflation radius

def workload():
    case = Case("workload")
    ego = (300, 120)
    config = Config(*ego, (256, 384, 320, 512, 200, 448, 300, 640), 0)
    trajectories = [road_trajectory(case.rng) for index in range(64)]
    print("  placing ego-axis ties for 64 trajectories")
    ties = place_ties(case.rng, trajectories, ego, config.radii)
    print("  %d ties, at most %d in one step" % (sum(map(len, ties.values())),
                                                 max(map(len, ties.values()))))
    print("  placing boxes clear of 64 trajectories")
    frame = road_frame(case.rng, trajectories, ego, spread=1500, placed=ties)

    case.frame(0, frame)
    case.config(config)
    for poses in trajectories:
        case.trajectory(poses)
    return case


# Collisions at chosen steps, early-ending lanes, partial batches

def collisions():
    case = Case("collisions")
    ego = (300, 120)
    config = Config(*ego, (256, 384, 320, 512, 200, 448, 2000, 640), 0)
    # Lanes as (trap, step), None for a clean run. The first four batches end
    # every lane in a saturating collision after step 3, so each row is still
    # busy when the next one closes and every tile sees one.
    deep = [3, 4, 5, 6]
    plan = [[(TRAP_DEEP, deep[(lane + batch) % 4]) for lane in range(4)] for batch in range(4)]
    plan += [
        [(TRAP_TOUCH, 0), (TRAP_SHALLOW, 3), (TRAP_DEEP, 15), None],
        [(TRAP_DEEP, 0), (TRAP_TOUCH, 0), (TRAP_SHALLOW, 0), (TRAP_SHALLOW, 0)],
        [(TRAP_SHALLOW, 7)],
        [None, (TRAP_DEEP, 0)],
        [(TRAP_TOUCH, 15), (TRAP_SHALLOW, 1), None],
        [(TRAP_SHALLOW, 0), None, None, None],
        [None, (TRAP_TOUCH, 3), None, (TRAP_SHALLOW, 15)],
        [(TRAP_SHALLOW, 0), None],
        [None, None, (TRAP_SHALLOW, 2), None],
        [(TRAP_DEEP, 5), None, (TRAP_SHALLOW, 14)],
    ]
    batches = [[road_with_trap(case.rng, ego, *(lane or ())) for lane in batch]
               for batch in plan]
    batches += turnover_batches(case, ego)
    print("  placing boxes clear of %d trajectories" % sum(map(len, batches)))
    frame = road_frame(case.rng, [poses for batch in batches for poses in batch], ego,
                       absent=4)

    case.frame(0, frame)
    case.config(config)
    for batch in batches:
        case.batch(batch)
    return case


# Batches whose lanes all end before step 15, each followed by a closed batch

TURNOVER_STEPS = (0, 7, 14)


def turnover_batches(case, ego):
    traps = [TRAP_SHALLOW, TRAP_TOUCH, TRAP_DEEP]

    # End the batch's last lane in step last, and the other lanes no later
    def ended(size, last):
        ends = [last] + [case.rng.randint(0, last) for lane in range(size - 1)]
        case.rng.shuffle(ends)
        return [road_with_trap(case.rng, ego, case.rng.choice(traps), step) for step in ends]

    # Four clean batches fill the rows while the queue fills behind them. Then
    # every pair of last end step and batch size comes four times, in a
    # shuffled order, so each row turns over from each kind of early end to
    # batches of every size. A clean batch after every sixth keeps the rows out
    # of step and the queue full.
    plan = [(4, 15)] * 4
    kinds = [(size, last) for last in TURNOVER_STEPS for size in range(1, model.LANES + 1)]
    rounds = kinds * 4
    case.rng.shuffle(rounds)
    for index, kind in enumerate(rounds):
        plan.append(kind)
        if index % 6 == 5:
            plan.append((case.rng.randint(1, model.LANES), 15))
    return [ended(size, last) if last < 15 else [road_trajectory(case.rng) for lane in range(size)]
            for size, last in plan]


# Configuration and frame changes under running batches

def reconfig():
    case = Case("reconfig")
    configs = [
        Config(300, 120, (256, 384, 320, 512, 200, 448, 300, 640), 0),
        Config(260, 110, (400, 100, 640, 256, 320, 128, 1000, 300), 1),
        Config(320, 130, (128, 256, 64, 1024, 96, 200, 500, 700), 1),
        Config(280, 125, (600, 300, 256, 128, 700, 350, 900, 150), 0),
        Config(240, 100, (50, 60, 70, 80, 90, 100, 110, 120), 1),
    ]
    largest = (320, 130)

    def lanes(*plan):
        return [road_with_trap(case.rng, largest, *(lane or ())) for lane in plan]

    # Batches by frame, in stream order
    first = [lanes(None, None, (TRAP_SHALLOW, 1), None),
             lanes((TRAP_TOUCH, 0), (TRAP_SHALLOW, 2), (TRAP_SHALLOW, 0), (TRAP_DEEP, 1)),
             lanes(None, (TRAP_SHALLOW, 4))]
    second = [lanes(None, None, None, None),
              lanes(None, (TRAP_SHALLOW, 9)),
              lanes((TRAP_TOUCH, 11), None, None),
              lanes(None, None, None, (TRAP_SHALLOW, 13)),
              lanes((TRAP_SHALLOW, 0), (TRAP_DEEP, 1)),
              lanes((TRAP_SHALLOW, 2)),
              lanes((TRAP_TOUCH, 0), (TRAP_SHALLOW, 1), (TRAP_SHALLOW, 0), (TRAP_DEEP, 0)),
              lanes((TRAP_SHALLOW, 1), (TRAP_SHALLOW, 0), (TRAP_SHALLOW, 2)),
              lanes(None, (TRAP_SHALLOW, 6), None),
              lanes((TRAP_DEEP, 3), None, None, (TRAP_TOUCH, 8))]
    third = [lanes(None, (TRAP_SHALLOW, 5), None, None),
             lanes((TRAP_TOUCH, 12), None),
             lanes(None),
             lanes(None, None, (TRAP_DEEP, 10), None)]
    last = [lanes(None, (TRAP_SHALLOW, 3), None)]

    def flat(batches):
        return [poses for batch in batches for poses in batch]

    print("  placing boxes for three frame loads")
    frame_first = road_frame(case.rng, flat(first), largest, absent=2)
    frame_second = road_frame(case.rng, flat(second + last), largest, absent=6)
    frame_third = road_frame(case.rng, flat(third), largest)

    # Frame 0 and its batches, the last closed by the frame 1 header
    case.frame(0, frame_first)
    case.config(configs[0])
    case.batch(first[0])
    case.batch(first[1])
    for poses in first[2]:
        case.trajectory(poses)

    # Frame 1 loads while frame 0 is in use
    case.frame(1, frame_second)
    case.config(configs[1])
    for batch in second[:7]:
        case.batch(batch)

    # Close a partial batch by a configuration header
    for poses in second[7]:
        case.trajectory(poses)
    case.config(configs[2])
    for batch in second[8:]:
        case.batch(batch)

    # Reload frame 0 while frame 1 is in use
    case.frame(0, frame_third)
    case.config(configs[3])
    for batch in third:
        case.batch(batch)
    case.config(configs[4])
    case.batch(last[0])
    return case


# Extreme headings, coordinates, radii and costs

HIGH = (1 << 19) - 1
LOW = -(1 << 19)
ZONE_SUM = (0, 200000)
ZONE_R7 = (-200000, 0)
ZONE_EMPTY = (200000, -200000)
ZONE_WEST = (-180000, 0)

GRID_CLASSES = (0, 2, 3, 5, 6)
R7_INDEX = 44
WEST_BOX = Box(ZONE_WEST[0], ZONE_WEST[1], -2048, 0, 100, 50, 2, True)

EXTREME_VECTORS = [(2047, 0), (0, 2047), (-2047, 0), (0, -2047), (-2048, 0), (0, -2048),
                   (-2048, -2048), (2047, 2047), (-2048, 2047), (2047, -2048), (0, 0),
                   (1448, 1448)]


def extremes_frame(rng):
    frame = []
    for step in range(model.STEPS):
        boxes = []

        # Grid at the origin, every vector, some boxes absent
        for index in range(24):
            vector = EXTREME_VECTORS[(index + step) % len(EXTREME_VECTORS)]
            boxes.append(Box(-3600 + 1800 * (index % 5), -3600 + 1800 * (index // 5),
                             vector[0], vector[1], rng.randint(40, 400),
                             rng.randint(40, 200), GRID_CLASSES[index % 5], index % 7 != 3))

        # Corners of the coordinate range
        for index in range(8):
            vector = EXTREME_VECTORS[(3 * index + step) % len(EXTREME_VECTORS)]
            size = 2047 if index < 2 else rng.randint(0, 600)
            boxes.append(Box(HIGH - 700 * index, HIGH - 300 * (index % 3),
                             vector[0], vector[1], size, size if index == 0 else 1,
                             (index + 1) % 8, True))
            boxes.append(Box(LOW + 700 * index, LOW + 300 * (index % 3),
                             vector[1], vector[0], 2047 - size, size, (index + 5) % 8,
                             True))

        # Class 1 boxes about 2,000 beside the summing ego
        for index in range(4):
            boxes.append(Box(ZONE_SUM[0] - 3000 + 2000 * index, ZONE_SUM[1] + 2100 + 20 * step,
                             2047, 0, 100, 50, 1, True))

        # Shortfall zone, class 7 with the largest radius
        boxes.append(Box(ZONE_R7[0], ZONE_R7[1], 2047, 0, 100, 50, 7, True))

        # Box heading west, met by an ego heading west
        boxes.append(WEST_BOX)

        # Absent boxes right on the empty zone, with live contents
        while len(boxes) < model.OBJECTS:
            boxes.append(Box(ZONE_EMPTY[0] + rng.randint(-50, 50),
                             ZONE_EMPTY[1] + rng.randint(-50, 50),
                             *EXTREME_VECTORS[rng.randrange(len(EXTREME_VECTORS))],
                             rng.randint(0, 2047), rng.randint(0, 2047), rng.randrange(8),
                             False))
        frame.append(boxes)

    # Leave step 9 empty
    frame[9] = [box._replace(present=False) for box in frame[9]]
    return frame


def extremes():
    case = Case("extremes")
    configs = [
        Config(300, 120, (0, 4095, 256, 512, 2047, 1, 300, 4095), 0),
        Config(2047, 2047, (0, 4095, 4095, 4095, 4095, 4095, 4095, 4095), 0),
        Config(0, 0, (0, 3000, 20, 1000, 500, 100, 10, 4095), 0),
    ]
    frame = extremes_frame(case.rng)
    west = (-2048, 0)

    # Origin zone poses between the grid boxes, one vector per step
    def origin_poses(vectors, offset):
        poses = []
        for step in range(model.STEPS):
            x = -3600 + 1800 * ((step + offset) % 4) + 650 + 40 * (step % 4)
            y = -3600 + 1800 * ((step + offset) % 3) + 650 - 30 * (step % 3)
            poses.append(make_pose(x, y, vectors[step % len(vectors)]))
        return poses

    # Both heading west, closing in until they overlap at step 6
    r1_poses = [make_pose(WEST_BOX.x - 560 + 30 * step, WEST_BOX.y, west)
                for step in range(model.STEPS)]

    r7_poses = [make_pose(*ZONE_EMPTY, (2047, 0)) for step in range(model.STEPS)]
    r7_box = frame[5][R7_INDEX]
    r7_poses[5] = graze(r7_box, make_pose(r7_box.x, r7_box.y, (2047, 0)), configs[0][:2], -1)

    sum_poses = [make_pose(ZONE_SUM[0], ZONE_SUM[1], (2047, 0)) for step in range(model.STEPS)]
    unit_vectors = EXTREME_VECTORS[:10]
    empty_poses = [make_pose(*ZONE_EMPTY, unit_vectors[step % len(unit_vectors)])
                   for step in range(model.STEPS)]
    turning = [vector for vector in EXTREME_VECTORS if vector != (0, 0)]
    high_poses = [make_pose(HIGH - 350 * (step % 6), HIGH - 4300 - 150 * (step % 4),
                            turning[(step * 5) % len(turning)])
                  for step in range(model.STEPS)]
    high_poses[12] = make_pose(HIGH, HIGH, (-2048, 2047))
    low_poses = [make_pose(LOW + 1200 * (step % 3) + 3000, LOW,
                           EXTREME_VECTORS[(step * 7) % len(EXTREME_VECTORS)])
                 for step in range(model.STEPS)]
    quarter_poses = origin_poses([heading(0), heading(90), heading(180), heading(270)], 1)
    vector_poses = origin_poses(EXTREME_VECTORS[4:], 3)

    case.unknown(0)
    case.frame(0, frame)
    case.unknown(15, 0x0123456789ABCDEF)
    case.config(configs[0])

    # Unknown kinds between trajectories leave the batch open
    case.trajectory(r1_poses)
    case.unknown(4, 1 << 32 | 0xDEADBEEF)
    case.trajectory(quarter_poses)
    case.trajectory(vector_poses, ident=0xFFFFFFFF)
    case.unknown(12)
    case.trajectory(r7_poses)

    case.batch([sum_poses, empty_poses, high_poses, low_poses])
    case.config(configs[1])
    case.batch([low_poses, high_poses])
    case.unknown(7, 3 << 120)
    case.config(configs[2])
    case.batch([origin_poses(EXTREME_VECTORS, 0)])
    case.trajectory(quarter_poses, end_of_batch=True, ident=0)

    single_box_tail(case, configs[0], quarter_poses)
    return case


# Single-box tests in zones far apart, so each trajectory meets the boxes of
# its own zone only. Each zone holds one pose heading east, kept for all 16
# steps, and a box given as an offset from the pose, placed at (step, object)
# in the frame. A probe with a heading of zero length uses it in its box's
# step alone, because such a pose collides with every box of zero heading,
# however far away.
PROBE_EGO = (300, 100)
PROBE_WIDE_EGO = (300, 1100)
PROBE_LONG_EGO = (1100, 100)
PROBE_RADIUS = 400


class Probe:

    def __init__(self, x, y, vector, box_offset, box_vector, places, size=(50, 50)):
        self.pose = make_pose(x, y, vector)
        self.box = Box(x + box_offset[0], y + box_offset[1], *box_vector, *size, 0, True)
        self.places = places

    def poses(self):
        east = self.pose._replace(cos=2047, sin=0)
        steps = {step for step, index in self.places}
        return [self.pose if step in steps else east for step in range(model.STEPS)]


# Gap 1 of exactly 1,024 with the other gaps at or below zero
PROBE_GAP1 = Probe(-400000, 0, (2047, 0), (0, 1125), (0, 0), [(0, 0)])

# Ego heading of zero length, gap 2 of 4,100 (bit 12 set) above gap 3
PROBE_GAP2 = Probe(-250000, 0, (0, 0), (4153, 151), (2047, 0), [(1, 0)])

# Ego heading of zero length, projection 3 just above 2^19
PROBE_PROJECTION3 = Probe(-100000, -262322, (0, 0), (0, 524644), (2047, 0), [(1, 1)])

# Only the ego x axis separates, inside the radius, in the first and last step
PROBE_EGO_X = Probe(50000, 0, (2047, 0), (500, 0), (0, 0), [(0, 1), (15, 60)])

# Collision with gap 3 as the margin, against the wide ego
PROBE_RADIUS3 = Probe(200000, 0, (2047, 0), (0, 648), (2047, 0), [(0, 2)])

# Collision with gap 2 as the margin, against the long ego, in the last step
PROBE_RADIUS2 = Probe(275000, 0, (2047, 0), (1100, 0), (2047, 0), [(15, 0)])

# Collision in step 2
PROBE_EARLY = Probe(350000, 0, (2047, 0), (0, 0), (2047, 0), [(2, 0)])

# Margin of 399 against a radius of 400 in every object of bank 3 in every
# step, so each box adds 1 to the cost. A dropped bank write or a batch cut
# short in its last step then shows in the cost.
PROBE_BANK3 = Probe(-175000, 0, (2047, 0), (749, 0), (2047, 0),
                    [(step, index) for step in range(model.STEPS)
                     for index in range(3, model.OBJECTS, 4)])

# Projection 0 summed to an exact multiple of 2,048, and the relative sine
# summed to 394 below one, each setting a margin inside the radius, so the
# low partial products decide the floor
PROBE_PRODUCT = Probe(125000, 0, (759, 1901), (-31, 1261), (-618, 1951), [(3, 0)], (591, 50))
PROBE_ROTATION = Probe(-25000, 0, (-1654, -1205), (-1615, -2074), (-918, -1830), [(4, 0)],
                       (2047, 50))

PROBES = [PROBE_GAP1, PROBE_GAP2, PROBE_PROJECTION3, PROBE_EGO_X, PROBE_RADIUS3, PROBE_RADIUS2,
          PROBE_EARLY, PROBE_BANK3, PROBE_PRODUCT, PROBE_ROTATION]


def probe_frame():
    empty = Box(0, 0, 0, 0, 0, 0, 0, False)
    frame = [[empty] * model.OBJECTS for step in range(model.STEPS)]
    for probe in PROBES:
        for step, index in probe.places:
            assert not frame[step][index].present
            frame[step][index] = probe.box
    return frame


# Append the single-box tests to a case whose configuration selects frame 0.
# Four batches on frame 0 keep every row reading while frame 1 loads. After
# a drain, four long batches take the four rows in turn, each with a
# collision in step 2 in lane 0 and the ego x probe in lane 1, so one of them
# runs on every row. Three one-lane batches on frame 1 and one on frame 0
# then fill the other slots, so slot 7 alone reads frame 0 when frame 0 is
# loaded again. After a second drain, four full batches on the reloaded frame
# 0 take the four rows in turn with the long ego, and each lane meets the
# radius 2 box in step 15, so the test runs on all 16 tiles.
def single_box_tail(case, frame_zero_config, frame_zero_poses):
    frame = probe_frame()
    narrow = Config(*PROBE_EGO, (PROBE_RADIUS,) * 8, 1)
    wide = narrow._replace(half_width=PROBE_WIDE_EGO[1])
    passing = [make_pose(*ZONE_EMPTY, (2047, 0))] * model.STEPS

    # Load frame 1 while every row reads frame 0
    case.idle(1500)
    for index in range(4):
        case.batch([passing])
    case.frame(1, frame)

    # Wide ego
    case.config(wide)
    case.batch([PROBE_RADIUS3.poses(), PROBE_EGO_X.poses(), PROBE_BANK3.poses(),
                PROBE_RADIUS3.poses()])
    case.idle(1300)

    # One long batch for each row
    case.config(narrow)
    others = [(PROBE_BANK3, PROBE_GAP1), (PROBE_GAP2, PROBE_BANK3),
              (PROBE_BANK3, PROBE_PROJECTION3), (PROBE_GAP1, PROBE_BANK3)]
    for third, fourth in others:
        case.batch([PROBE_EARLY.poses(), PROBE_EGO_X.poses(), third.poses(), fourth.poses()])

    # Slots 4 to 7, the last on frame 0
    for probe in (PROBE_PRODUCT, PROBE_ROTATION, PROBE_EGO_X):
        case.batch([probe.poses()])
    case.config(frame_zero_config)
    case.batch([frame_zero_poses])
    case.frame(0, frame)

    # Long ego, one full batch for each row
    case.idle(1300)
    case.config(Config(*PROBE_LONG_EGO, (PROBE_RADIUS,) * 8, 0))
    for row in range(4):
        case.batch([PROBE_RADIUS2.poses()] * 4)


# Engine resets in mid-packet and with results in flight

def reset():
    case = Case("reset")
    ego = (300, 120)
    config = Config(*ego, (256, 384, 320, 512, 200, 448, 2000, 640), 0)
    config_second = config._replace(half_length=280, radii=(300,) * 8)
    config_third = config._replace(frame=1, half_width=100)

    def lanes(*plan):
        return [road_with_trap(case.rng, ego, *(lane or ())) for lane in plan]

    before = [lanes((TRAP_SHALLOW, 0), (TRAP_SHALLOW, 1), None, None),
              lanes((TRAP_TOUCH, 2), None),
              lanes(None)]
    middle = [lanes((TRAP_DEEP, 0), None, (TRAP_SHALLOW, 1), None)]
    after = [lanes(None, (TRAP_SHALLOW, 3), None, None),
             lanes((TRAP_DEEP, 0), None, (TRAP_TOUCH, 14)),
             lanes(None, None)]
    flat = [poses for batch in before + middle + after[2:] for poses in batch]
    print("  placing boxes for two frames")
    frame_zero = road_frame(case.rng, flat, ego, absent=3)
    frame_one = road_frame(case.rng, [poses for batch in after[:2] for poses in batch], ego)

    # Cut a trajectory while results are in flight
    case.config(config)
    case.frame(0, frame_zero)
    case.batch(before[0])
    case.batch(before[1])
    case.idle(300)
    case.trajectory(before[2][0], cut=4)
    case.reset()

    # Cut a frame load while a batch runs
    case.config(config_second)
    case.batch(middle[0])
    case.idle(150)
    case.frame(1, frame_one, cut=301)
    case.reset()

    # Cut a configuration packet with a longer reset
    case.words([model.config_header()])
    case.reset(9)

    # Start again with fresh contents
    case.config(config_third)
    case.frame(1, frame_one)
    case.batch(after[0])
    case.batch(after[1])
    case.config(config)
    case.batch(after[2])
    return case


# Batch slots used up under back-pressure, with configuration and frame holds

def pressure():
    case = Case("pressure", noise=True)
    ego = (300, 120)
    first = Config(*ego, (256, 384, 320, 512, 200, 448, 2000, 640), 0)
    second = Config(*ego, (300, 200, 400, 256, 350, 150, 1500, 500), 1)
    third = Config(*ego, (128, 256, 64, 1024, 96, 200, 2500, 700), 0)
    fourth = Config(*ego, (400, 100, 640, 256, 320, 128, 1000, 300), 0)

    # Keep one ego size, so every trap pose collides as planned
    def lanes(*plan):
        return [road_with_trap(case.rng, ego, *(lane or ())) for lane in plan]

    # Short batches end every lane in a collision in step 0 or 1, so their
    # results come while the batches before them still wait at the east port
    traps = [TRAP_SHALLOW, TRAP_TOUCH, TRAP_DEEP]

    def short(size, shift=0):
        return lanes(*[(traps[(lane + shift) % 3], (lane + shift) % 2) for lane in range(size)])

    # One round for each row. The rows take the four opening batches in turn,
    # because each runs past the next one's closing, and rows of lower index win
    # a batch that two could take. The round's row gets the one that ends in
    # step 7, the others end in step 3 or 4 and then take long ones, so the
    # short batches that follow fall to the round's row alone. The idle time
    # lets the results drain between rounds.
    rounds = []
    for row in range(4):
        opening = [lanes(*[(traps[(lane + index) % 3], 7 if index == row else 3 + lane % 2)
                           for lane in range(4)]) for index in range(4)]
        rounds.append(opening + [lanes(None, None, None, None) for index in range(3)]
                      + [short(4, index) for index in range(5)])

    # Batches of every size, in stream order. The first configuration's last
    # eight batches are long, so they hold every slot when the second one
    # arrives and still run when the third one does.
    long_batches = [lanes(None, None, None, None), lanes(None, (TRAP_SHALLOW, 9), None, None),
                    lanes(None, None), lanes(None, None, None, None),
                    lanes(None, None, None, None), lanes(None, None, None),
                    lanes(None, None, None, None), lanes(None, None, (TRAP_SHALLOW, 12), None)]
    before = [short(4), short(1, 1), short(4, 2), lanes((TRAP_SHALLOW, 3), None, (TRAP_TOUCH, 1)),
              short(2)] + long_batches
    between = [short(4, 1), lanes(None, None, (TRAP_SHALLOW, 4), None), short(1)]
    again = [short(4), lanes(None, None, (TRAP_SHALLOW, 2), None), short(4, 2),
             lanes((TRAP_SHALLOW, 5), None), short(4, 1), lanes((TRAP_SHALLOW, 0), None, None)]
    after = [lanes(None, (TRAP_SHALLOW, 1), None, None), short(4, 1), short(1, 2), short(4),
             lanes(None, None, (TRAP_TOUCH, 7)), short(4, 2), lanes((TRAP_TOUCH, 12), None, None),
             short(4), lanes(None), short(4, 1)]

    def flat(batches):
        return [poses for batch in batches for poses in batch]

    print("  placing boxes for three frame loads")
    frame_first = road_frame(case.rng, flat(sum(rounds, []) + before + again), ego, absent=3)
    frame_second = road_frame(case.rng, flat(between), ego)
    frame_reload = road_frame(case.rng, flat(after), ego, absent=5)

    # Hand each row its round
    case.frame(0, frame_first)
    case.frame(1, frame_second)
    case.config(first)
    for batches in rounds:
        for batch in batches:
            case.batch(batch)
        case.idle(7000)

    # Fill every slot on the first configuration and frame
    for batch in before:
        case.batch(batch)

    # The second configuration takes the other set while every slot is in use
    case.config(second)
    for batch in between:
        case.batch(batch)

    # The third writes the first one's set while its long batches still run,
    # so its word is held
    case.config(third)
    for batch in again[:-1]:
        case.batch(batch)
    for poses in again[-1]:
        case.trajectory(poses)

    # Reload frame 0 behind a batch on it, closed by the frame header
    case.frame(0, frame_reload)
    case.config(fourth)
    for batch in after:
        case.batch(batch)
    return case


# West stream rate, and pose writes against the sequencers' pose reads

def stream():
    case = Case("stream")
    ego = (300, 120)
    first = Config(*ego, (256, 384, 320, 512, 200, 448, 2000, 640), 0)
    second = Config(*ego, (300, 200, 400, 256, 350, 150, 1500, 500), 1)
    third = Config(*ego, (128, 256, 64, 1024, 96, 200, 2500, 700), 1)
    fourth = Config(*ego, (400, 100, 640, 256, 320, 128, 1000, 300), 1)
    fifth = Config(*ego, (200, 300, 256, 512, 400, 256, 800, 600), 0)

    def lanes(*plan):
        return [road_with_trap(case.rng, ego, *(lane or ())) for lane in plan]

    # Short batches end every lane in a collision in step 0 or 1, so their rows
    # turn over and load poses often
    traps = [TRAP_SHALLOW, TRAP_TOUCH, TRAP_DEEP]

    def short(size, shift=0):
        return lanes(*[(traps[(lane + shift) % 3], (lane + shift) % 2) for lane in range(size)])

    dropped = lanes(None, None, None)
    opening = lanes(None)
    on_frame_zero = [short(4), lanes(None, (TRAP_SHALLOW, 5), None, None), short(2, 1),
                     lanes(None, None, None), short(4, 2), lanes((TRAP_DEEP, 9))]
    open_on_zero = lanes(None, (TRAP_TOUCH, 2))
    on_frame_one = [short(4, 1), lanes(None, None, (TRAP_SHALLOW, 12), None), short(3)]
    open_on_one = lanes((TRAP_SHALLOW, 3), None)
    after_hold = [lanes(None, (TRAP_TOUCH, 6)), short(4, 2)]
    fourth_closed = short(4)
    config_closed = short(2, 1)
    frame_closed = short(2, 2)
    last = lanes(None, (TRAP_SHALLOW, 1))

    def flat(batches):
        return [poses for batch in batches for poses in batch]

    print("  placing boxes for two frames")
    frame_zero = road_frame(case.rng, flat([dropped, opening] + on_frame_zero + [open_on_zero, last]),
                            ego, absent=2)
    frame_one = road_frame(case.rng, flat(on_frame_one + [open_on_one] + after_hold
                                          + [fourth_closed, config_closed, frame_closed]), ego, absent=4)

    # Load frame 0 for the trajectories of segment 1
    case.frame(0, frame_zero)
    case.idle(16)
    case.reset()

    # Send three trajectories back to back after one configuration, then
    # drop their open batch. No batch closes, so no row reads the pose
    # buffers and every word is taken in its own cycle.
    case.config(first)
    case.idle(8)
    case.rate(27, 27)
    for poses in dropped:
        case.trajectory(poses)
    case.idle(16)
    case.reset()

    # Close the first batch by end of batch, with no read in the way. The word
    # after its last word waits one cycle, which the skid buffer shows at the
    # pins two words later.
    case.config(first)
    case.idle(8)
    case.rate(12, 13)
    case.batch(opening)

    # Stream batches on frame 0, then close the open batch by loading frame 1,
    # while the rows read poses
    for batch in on_frame_zero:
        case.batch(batch)
    for poses in open_on_zero:
        case.trajectory(poses)
    case.frame(1, frame_one)
    case.config(second)
    for batch in on_frame_one:
        case.batch(batch)

    # Close the open batch by the third configuration, which writes the set
    # of the first one, so its word is held until the frame 0 batches are done
    for poses in open_on_one:
        case.trajectory(poses)
    case.config(third)
    for batch in after_hold:
        case.batch(batch)
    case.idle(3000)

    # Close a batch by its fourth trajectory with the rows idle, and time the
    # whole batch
    case.rate(39, 40)
    case.batch(fourth_closed)
    case.trajectory(config_closed[0])
    case.idle(400)

    # Close the next batch by a configuration header, whose word waits one cycle
    case.rate(13, 14)
    case.trajectory(config_closed[1])
    case.config(fourth)
    case.trajectory(frame_closed[0])
    case.idle(400)

    # Close the batch on frame 1 by the header of frame 0, whose first box
    # waits one cycle
    case.rate(13, 14)
    case.trajectory(frame_closed[1])
    case.frame(0, frame_zero)
    case.config(fifth)
    case.batch(last)
    return case


# Find the rate windows that are not followed by their words alone, with no
# idle cycle or reset among them
def bad_rate_windows(events):
    bad = []
    for index, (code, value) in enumerate(events):
        if code != EVENT_RATE:
            continue
        words = value >> 32
        following = events[index + 1:index + 1 + words]
        if words == 0 or (value & 0xFFFFFFFF) < words or len(following) < words \
                or any(event[0] != model.EVENT_WORD for event in following):
            bad.append(index)
    return bad


# Last end step and size of every batch
def batch_kinds(results):
    batches = {r.batch for r in results}
    return {(max(r.step for r in results if r.batch == b), sum(r.batch == b for r in results))
            for b in batches if all(r.collided or r.step < 15 for r in results if r.batch == b)}


CASES = [workload, collisions, reconfig, extremes, reset, pressure, stream]


# Test counts for the progress report

class Coverage:

    def __init__(self):
        self.counts = dict.fromkeys(["tests", "inside radius", "collisions",
                                     "shortfall saturations", "relative cosine 2048",
                                     "rotation extremes", "offset beyond 2^19",
                                     "fully tied trajectories"], 0)
        self.wanted = {(operand, bit) for operand in (0, 1) for bit in TIE_BITS}
        self.tied = None
        self.cost = 0

    # Count the last trajectory as tied when its ties cover every wanted bit and
    # its cost did not saturate, which would hide them
    def next_trajectory(self):
        if self.tied is not None and self.cost < model.COST_MAX and self.wanted <= self.tied:
            self.counts["fully tied trajectories"] += 1
        self.tied = set()
        self.cost = 0

    def __call__(self, step, pose, config, box, test, cost):
        stages = test.stages
        self.counts["tests"] += 1
        self.counts["inside radius"] += stages["shortfall"] > 0
        self.counts["collisions"] += test.collision
        self.counts["shortfall saturations"] += test.saturate
        self.counts["relative cosine 2048"] += stages["rc"] == 2048
        self.counts["rotation extremes"] += stages["rc"] == 4096 or abs(stages["rs"]) == 4095
        self.counts["offset beyond 2^19"] += max(abs(stages["dx"]), abs(stages["dy"])) >= 1 << 19
        if abs(stages["g0"] - stages["g1"]) <= 32 and stages["shortfall"] > 0:
            self.tied |= tie_bits(stages, config.radii[box.kind])
        self.cost = cost

    def report(self):
        return ", ".join("%s %d" % item for item in self.counts.items())


# Rough engine timing, for sizing the cases only. It follows rows, batch
# slots and the holds, and leaves out the pipeline and the result path.
class TimedEngine(model.Engine):

    STEP_CYCLES = 64
    SLOTS = 8

    def __init__(self, observe):
        super().__init__(observe)
        self.clock = 0
        self.rows = [0] * 4
        self.running = []
        self.current_set = 0
        self.holds = {"slot": 0, "frame": 0, "configuration": 0}
        self.closings = dict.fromkeys(["end of batch", "fourth trajectory", "configuration header",
                                       "frame header"], 0)

    def run(self, events):
        for code, value in events:
            if code == model.EVENT_WORD:
                self.clock += 1
                self.word(value)
            elif code == model.EVENT_IDLE:
                self.clock += value
            else:
                self.clock += max(value, 4) + 5
                self.rows = [self.clock] * 4
                self.running = []
                self.current_set = 0
                self.reset()
        self.finish()
        self.observe.next_trajectory()
        return max([self.clock] + [end for end, frame, used in self.running])

    def _header(self, word):
        kind = model.packet_kind(word)
        if self.open_batch and kind in (model.KIND_CONFIG, model.KIND_FRAME):
            self.closings["configuration header" if kind == model.KIND_CONFIG else "frame header"] += 1
        if kind == model.KIND_FRAME:
            target = model.field(word, 0, 1)
            self.close_batch()
            ends = [end for end, frame, used in self.running
                    if frame == target and end > self.clock]
            if ends:
                self.holds["frame"] += 1
                self.clock = max(ends)
        if kind == model.KIND_TRAJECTORY and not self.open_batch:
            ends = sorted(end for end, frame, used in self.running if end > self.clock)
            if len(ends) >= self.SLOTS:
                self.holds["slot"] += 1
                self.clock = ends[-self.SLOTS]
        super()._header(word)

    # Hold a configuration word while a batch still uses the set it writes
    def _payload(self):
        if self.kind == model.KIND_CONFIG:
            target = 1 - self.current_set
            ends = [end for end, frame, used in self.running
                    if used == target and end > self.clock]
            if ends:
                self.holds["configuration"] += 1
                self.clock = max(ends)
            self.current_set = target
        super()._payload()

    def _trajectory(self):
        self.observe.next_trajectory()
        super()._trajectory()
        if not self.open_batch:
            self.closings["end of batch" if model.field(self.header, 32, 1) else "fourth trajectory"] += 1

    def close_batch(self):
        if self.open_batch:
            steps = max(score.step for ident, score in self.open_batch) + 1
            row = self.rows.index(min(self.rows))
            start = max(self.clock, self.rows[row])
            self.rows[row] = start + steps * self.STEP_CYCLES
            self.running.append((self.rows[row] + 20, self.config.frame, self.current_set))
        super().close_batch()


def batch_sizes(results):
    return {sum(r.batch == b for r in results) for b in {r.batch for r in results}}


# Four batches in a row whose every lane ends in a saturated collision
def saturated_run(results):
    batches = sorted({r.batch for r in results})
    full = [sum(r.batch == b and r.collided and r.cost == model.COST_MAX for r in results) == 4
            for b in batches]
    return any(all(full[index:index + 4]) for index in range(len(full) - 3))


# What each case must contain
GOALS = {
    "workload": [
        ("64 or more trajectories in full batches",
         lambda results, counts: len(results) >= 64 and batch_sizes(results) == {4}),
        ("no collision", lambda results, counts: counts["collisions"] == 0),
        ("a tenth of the tests inside the radius",
         lambda results, counts: counts["inside radius"] * 10 >= counts["tests"]),
        ("ego-axis ties in every trajectory that show bits %d to %d of both gaps"
         % (TIE_BITS[0], TIE_BITS[-1]),
         lambda results, counts: counts["fully tied trajectories"] == len(results)),
    ],
    "collisions": [
        ("collisions in steps 0, 3 and 15",
         lambda results, counts: {0, 3, 15} <= {r.step for r in results if r.collided}),
        ("batches of 1, 2 and 3 trajectories",
         lambda results, counts: {1, 2, 3} <= batch_sizes(results)),
        ("four batches in a row saturated in every lane", lambda results, counts: saturated_run(results)),
        ("batches of 1, 2, 3 and 4 trajectories whose last lane ends in step 0, 7 and 14",
         lambda results, counts: {(last, size) for last in TURNOVER_STEPS for size in range(1, 5)}
         <= batch_kinds(results)),
    ],
    "reconfig": [
        ("more batches than slots", lambda results, counts: len({r.batch for r in results}) > 8),
        ("collisions and clean trajectories",
         lambda results, counts: 0 < sum(r.collided for r in results) < len(results)),
    ],
    "extremes": [
        ("relative cosine of 2048", lambda results, counts: counts["relative cosine 2048"] > 0),
        ("rotation extremes", lambda results, counts: counts["rotation extremes"] > 0),
        ("offsets beyond 2^19", lambda results, counts: counts["offset beyond 2^19"] > 0),
        ("saturating shortfall", lambda results, counts: counts["shortfall saturations"] > 0),
        ("cost saturated by accumulation",
         lambda results, counts: any(r.cost == model.COST_MAX and not r.collided
                                     for r in results)),
        ("cost 0", lambda results, counts: any(r.cost == 0 for r in results)),
        ("a frame hold", lambda results, counts: counts["frame holds"] > 0),
    ],
    "reset": [
        ("results before the first two resets and after the last",
         lambda results, counts: {r.segment for r in results} == {0, 1, 3}),
    ],
    "pressure": [
        ("three times as many batches as slots",
         lambda results, counts: len({r.batch for r in results}) >= 24),
        ("batches of 1, 2, 3 and 4 trajectories",
         lambda results, counts: batch_sizes(results) == {1, 2, 3, 4}),
        ("a configuration hold and a frame hold",
         lambda results, counts: counts["configuration holds"] > 0 and counts["frame holds"] > 0),
    ],
    "stream": [
        ("results of the last segment alone",
         lambda results, counts: {r.segment for r in results} == {2}),
        ("batches closed by end of batch, a fourth trajectory, a configuration header and a frame header",
         lambda results, counts: all(counts["closed by %s" % kind] > 0 for kind in
                                     ("end of batch", "fourth trajectory", "configuration header",
                                      "frame header"))),
        ("five rate windows", lambda results, counts: counts["rate windows"] == 5),
        ("batches of 1, 2, 3 and 4 trajectories",
         lambda results, counts: batch_sizes(results) == {1, 2, 3, 4}),
        ("a configuration hold", lambda results, counts: counts["configuration holds"] > 0),
    ],
}


def summarize(results):
    saturated = sum(r.cost == model.COST_MAX for r in results)
    collided = sum(r.collided for r in results)
    zero = sum(r.cost == 0 for r in results)
    steps = sorted({r.step for r in results if r.collided})
    return ("%d results, %d batches, %d collided (steps %s), %d saturated, %d zero cost"
            % (len(results), len({r.batch for r in results}), collided,
               ",".join("%d" % step for step in steps) or "none", saturated, zero))


def main(argv):
    names = argv[1:] or [case.__name__ for case in CASES]
    CASE_DIR.mkdir(parents=True, exist_ok=True)
    for build in CASES:
        if build.__name__ not in names:
            continue
        print("case %s, seed %d" % (build.__name__, SEEDS[build.__name__]))
        case = build()
        events = case.model_events()
        results = model.run_case(events)
        bad = bad_rate_windows(case.events)
        if bad:
            print("FAIL %s: rate windows at events %s are not followed by their words alone"
                  % (case.name, ", ".join(map(str, bad))))
            return 1

        # Report sizes and coverage
        coverage = Coverage()
        timed = TimedEngine(coverage)
        cycles = timed.run(events)
        assert timed.results == results
        words = sum(code == model.EVENT_WORD for code, value in events)
        print("  %d events, %d stream words, about %d cycles" % (len(case.events), words, cycles))
        print("  " + summarize(results))
        print("  " + coverage.report())
        print("  holds: %d for a batch slot, %d for a frame, %d for a configuration"
              % (timed.holds["slot"], timed.holds["frame"], timed.holds["configuration"]))

        # Check the case goals
        counts = dict(coverage.counts)
        counts.update(("%s holds" % kind, count) for kind, count in timed.holds.items())
        counts.update(("closed by %s" % kind, count) for kind, count in timed.closings.items())
        counts["rate windows"] = sum(code == EVENT_RATE for code, value in case.events)
        for text, goal in GOALS[case.name]:
            if not goal(results, counts):
                print("FAIL %s: %s" % (case.name, text))
                return 1
            print("  goal met: " + text)
        model.write_events(CASE_DIR / (case.name + ".in"), case.events)
        model.write_expected(CASE_DIR / (case.name + ".exp"), results)
        print("  wrote %s.in and %s.exp" % (case.name, case.name))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
