#!/usr/bin/env python3
import argparse
import collections
import filecmp
import itertools
import math
import os
import random
import shutil
import sys
import tempfile

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(REPOSITORY, "model"))

import queue_study
import rib_model as model

LANES = model.LANES
CASES = os.path.join(REPOSITORY, "tests", "cases")
UNDEFINED = 0xFFFFFFFF
COLUMN_DEGREES = 360 / model.COLUMNS

# the flush removes at most the FIFO's 128 entries and the ingest register
FLUSH_REACH = 136

RESET_INGEST = 1
RESET_CORE = 2


# geometry helpers

def vehicle_point(column, row, distance):
    """point at a column and row position (cell centres at +0.5) and a distance in cm"""
    azimuth = math.radians(column * COLUMN_DEGREES)
    elevation = math.radians((row - model.ROW_OFFSET) * COLUMN_DEGREES)
    return (distance * math.cos(elevation) * math.cos(azimuth),
            distance * math.cos(elevation) * math.sin(azimuth),
            distance * math.sin(elevation))


def sensor_point(pose, point):
    """inverse of the pose, rounded to a 16-bit sensor point"""
    yaw, pitch, roll, translation = pose
    matrix = model.rotation_matrix(yaw, pitch, roll)
    relative = [point[axis] - translation[axis] for axis in range(3)]
    result = []
    for axis in range(3):
        value = sum(matrix[row][axis] * relative[row] for row in range(3))
        result.append(max(-32768, min(32767, round(value))))
    return tuple(result)


def pose_transform(pose):
    yaw, pitch, roll, translation = pose
    return model.pose_transform(yaw, pitch, roll, translation)


def search_offsets(radius):
    offsets = itertools.product(range(-radius, radius + 1), repeat=3)
    return sorted(offsets, key=lambda offset: (sum(map(abs, offset)), offset))


SEARCH_OFFSETS = search_offsets(4)


def find_point(pose, column, row, code):
    """sensor point that the model bins into exactly this cell and range code"""
    transform = pose_transform(pose)
    guess = sensor_point(pose, vehicle_point(column + 0.5, row + 0.5, 4 * code + 2))
    for offset in SEARCH_OFFSETS:
        candidate = tuple(value + delta for value, delta in zip(guess, offset))
        result = model.locate(transform, *candidate)
        if result.drop is None and (result.column, result.row, result.code) == (column, row, code):
            return candidate
    raise ValueError(f"no sensor point for column {column} row {row} code {code}")


def row_boundary(point_at, row, low, high):
    """smallest parameter whose point bins into this row or above"""
    while high - low > 1:
        middle = (low + high) // 2
        result = point_at(middle)
        if result.row is not None and result.row >= row:
            high = middle
        else:
            low = middle
    return high


def edge_points(pose, column, row, horizontal):
    """the points nearest the lower and the upper edge of a row along a vertical line in the vehicle frame"""
    transform = pose_transform(pose)
    azimuth = math.radians((column + 0.5) * COLUMN_DEGREES)

    def point(height):
        return sensor_point(pose, (horizontal * math.cos(azimuth), horizontal * math.sin(azimuth), height))

    def result(height):
        return model.locate(transform, *point(height))

    low = -2 * horizontal
    high = horizontal
    lower = row_boundary(result, row, low, high)
    upper = row_boundary(result, row + 1, low, high) - 1
    for height, step in ((lower, -1), (upper, 1)):
        inside = result(height)
        outside = result(height + step)
        assert inside.row == row and outside.row == row + step, (column, row, inside, outside)
    return point(lower), point(upper)


# lidar traffic

def lidar_firing(pose, column, beams, distance):
    return [model.point_beat(*sensor_point(pose, vehicle_point(column + 0.5, row + 0.5, distance(column, row))))
            for row in beams]


def motion_pose(pose, sweep):
    """pose of one sweep, with the vehicle's motion folded in"""
    yaw, pitch, roll, translation = pose
    x, y, z = translation
    return (yaw + 0.04 * sweep, pitch, roll, (x + 3 * sweep, y - sweep, z))


def sweep_frame(pose, columns, beams, distance, sweeps=10):
    beats = []
    per_sweep = math.ceil(len(columns) / sweeps)
    for sweep in range(sweeps):
        moved = motion_pose(pose, sweep)
        beats += model.config_packet(pose_transform(moved))
        for column in columns[sweep * per_sweep:(sweep + 1) * per_sweep]:
            beats += lidar_firing(moved, column, beams, distance)
    return beats


def scene_distance(generator, base=1500, depth=900):
    """ranges of a made-up scene, smooth in column and row, with a little noise"""
    def distance(column, row):
        angle = 2 * math.pi * column / model.COLUMNS
        shape = math.sin(3 * angle + row / 7) + 0.5 * math.cos(5 * angle - row / 11)
        return base + depth * (1.5 + shape) / 2.5 + generator.uniform(0, 40)
    return distance


# cases

class Case:

    def __init__(self, name):
        self.name = name
        self.lanes = [[] for _ in range(LANES)]
        self.reset = None
        self.holds = None
        self.pulses = None

    def add(self, lane, beats):
        self.lanes[lane] += list(beats)

    def add_all(self, beats):
        for lane in range(LANES):
            self.add(lane, beats)

    def marker_all(self, number):
        self.add_all([model.marker_beat(number)])

    def position(self, lane):
        return len(self.lanes[lane])


WORKLOAD_POSES = (
    (0.0, 1.0, 0.0, (150, 60, 190)),
    (90.0, 0.0, -1.0, (-40, 90, 195)),
    (180.0, -1.0, 0.0, (-160, -60, 190)),
    (270.0, 0.0, 1.0, (40, -90, 195)),
)


def workload():
    case = Case("workload")
    generator = random.Random(1)
    case.marker_all(0)

    # every lidar once around, two firings per column, every 16th column
    for lane, pose in enumerate(WORKLOAD_POSES):
        start = 128 * lane + 5 * lane
        columns = [(start + 16 * (firing // 2)) % model.COLUMNS for firing in range(64)]
        beams = queue_study.ascending_beams() if lane % 2 == 0 else queue_study.interleaved_beams()
        case.add(lane, sweep_frame(pose, columns, beams, scene_distance(generator)))
    case.marker_all(1)

    # all four lidars in partition 0's columns, as in the queue study's aimed pattern
    for lane, pose in enumerate(WORKLOAD_POSES):
        columns = queue_study.aimed_columns(8 * lane, 64)
        case.add(lane, sweep_frame(pose, columns, queue_study.interleaved_beams(), scene_distance(generator, 900)))
    case.marker_all(2)
    return case


GEOMETRY_POSES = (
    (0.0, 0.0, 0.0, (0, 0, 0)),
    (37.0, 2.0, -1.5, (120, -80, 190)),
    (200.0, -3.0, 0.5, (-150, 60, 170)),
    (300.0, 0.5, 2.0, (90, 110, 205)),
)


def geometry(cut=True):
    case = Case("geometry_cut" if cut else "geometry")
    case.marker_all(0)

    # both edges of every row, under each lane's transform
    for lane, pose in enumerate(GEOMETRY_POSES):
        case.add(lane, model.config_packet(pose_transform(pose)))
        for row in range(model.ROWS):
            lower, _ = edge_points(pose, 64 * (2 * lane) + row, row, 2000 + 20 * row)
            _, upper = edge_points(pose, 64 * (2 * lane + 1) + row, row, 2000 + 20 * row)
            case.add(lane, [model.point_beat(*lower), model.point_beat(*upper)])
    lower, _ = edge_points(GEOMETRY_POSES[0], 3, 0, 2500)
    _, upper = edge_points(GEOMETRY_POSES[0], 9, model.ROWS - 1, 2500)
    case.add(0, [model.point_beat(lower[0], lower[1], lower[2] - 1), model.point_beat(upper[0], upper[1], upper[2] + 1)])
    case.marker_all(1)

    # axes and quadrant boundaries of the azimuth pre-rotation
    axis_points = ((3000, 0), (0, 3000), (-3000, 0), (0, -3000), (3000, -1), (3000, 1),
                   (-3000, 1), (-3000, -1), (1, 3000), (-1, 3000), (1, -3000), (-1, -3000))
    for index, (x, y) in enumerate(axis_points):
        elevation = math.radians((20 + 2 * index - model.ROW_OFFSET + 0.5) * COLUMN_DEGREES)
        case.add(0, [model.point_beat(x, y, round(3000 * math.tan(elevation)))])

    # known ranges. every point within 100 cm lies in the body footprint, so the shortest range is 110 cm
    # side-on, aimed at column 135, row 44. the uncut case keeps 100 cm aimed at column 7, row 20, which the
    # body case sends as a dropped point
    pose = GEOMETRY_POSES[1]
    shortest = 110 if cut else 100
    for index, distance in enumerate((shortest, 250, 1000, 4000, 12000, 25000, 32000)):
        column = 40 * index + 7 if index or not cut else 135
        row = 20 + 3 * index if index or not cut else 44
        case.add(1, [model.point_beat(*sensor_point(pose, vehicle_point(column + 0.5, row + 0.5, distance)))])

    # the longest ranges kept and dropped
    case.add(2, model.config_packet(model.IDENTITY))
    for x, y, z in ((32760, 0, 0), (32764, 0, 0), (0, 32760, 0), (0, 32764, 0), (-32760, 0, 0), (-32764, 0, 0),
                    (32761, 0, 0), (32763, 0, 0)):
        case.add(2, [model.point_beat(x, y, z)])

    # zero point, 16-bit wrap and saturation
    case.add(3, model.config_packet(model.pose_transform(0, 0, 0, (300, 0, 20))))
    case.add(3, [model.point_beat(0, 0, 0)])
    case.add(3, model.config_packet(model.pose_transform(0, 0, 0, (200, 0, 0))))
    case.add(3, [model.point_beat(32700, 0, 0)])
    case.add(3, model.config_packet(model.pose_transform(0, 0, 0, (-200, 0, 0))))
    case.add(3, [model.point_beat(-32700, 0, 0)])
    doubled = (32767, 32767, 32767, 0, model.COEFFICIENT_ONE, 0, 0, 0, model.COEFFICIENT_ONE, 0, 0, 0)
    case.add(3, model.config_packet(doubled))
    case.add(3, [model.point_beat(32767, 32767, 32767), model.point_beat(-32768, -32768, -32768),
                 model.point_beat(20000, 20000, 20000), model.point_beat(3000, 100, 100)])
    case.marker_all(2)
    return case


def geometry_uncut():
    return geometry(cut=False)


TIE_POSES = (
    (0.0, 0.0, 0.0, (100, 50, 180)),
    (90.0, 0.0, 0.0, (-100, 50, 180)),
    (180.0, 1.0, 0.0, (-100, -50, 185)),
    (270.0, 0.0, 1.0, (100, -50, 185)),
)


def bank_burst(pose, partition, bank):
    """sixteen points into two words of one bank, a same-word run on each around an alternation, so that
    when the queue is full the third of any three reads meets its word only in the write of the cycle
    before"""
    words = []
    for row in (36, 44):
        local = 8 + (bank - row) % 8
        group = 4 * local + (partition - (local >> 3)) % 4
        words.append((4 * group, row))
    code = 320 + 8 * bank
    first = [(0, slot, code + 8) for slot in range(4)]
    alternation = []
    for slot, offset in enumerate((2, 12, 4, 9)):
        alternation += [(1, slot, code + 8), (0, slot, code + offset)]
    last = [(1, slot, code + offset) for slot, offset in enumerate((6, 10, 3, 8))]
    beats = []
    for word, slot, value in first + alternation + last:
        column, row = words[word]
        beats.append(model.point_beat(*find_point(pose, column + slot, row, value)))
    return beats


def first_word_burst(pose, lane, code):
    """points into the lane's slot of the word of columns 0 to 3 of row 0, each nearer than the one before.
    the word is in bank 0 of partition 0, which the readout reads first"""
    return [model.point_beat(*find_point(pose, lane, 0, code - 2 * index)) for index in range(FIRST_WORD_POINTS)]


FIRST_WORD_POINTS = 12


def ties():
    case = Case("ties")
    generator = random.Random(3)
    case.marker_all(0)
    for frame, step in ((1, 0), (2, 20)):
        early = [[] for _ in range(LANES)]
        late = [[] for _ in range(LANES)]

        def cell(lane, column, row, code, when):
            when[lane].append(model.point_beat(*find_point(TIE_POSES[lane], column, row, code)))

        # equal codes in both arrival orders, then a nearer return from the higher sensor
        first, second = (early, late) if frame == 1 else (late, early)
        cell(0, 100, 30, 500 + step, first)
        cell(2, 100, 30, 500 + step, second)
        cell(2, 110, 30, 500 + step, first)
        cell(0, 110, 30, 500 + step, second)
        cell(1, 120, 31, 600 + step, first)
        cell(3, 120, 31, 600 + step, second)
        cell(3, 130, 31, 600 + step, first)
        cell(1, 130, 31, 600 + step, second)
        for lane in range(LANES):
            cell(lane, 140, 32, 700 + step, early)
        cell(3, 150, 33, 400 + step, first)
        cell(0, 150, 33, 401 + step, second)
        cell(0, 160, 33, 401 + step, first)
        cell(3, 160, 33, 400 + step, second)

        # back-to-back points into one word from every lane, all slots, then one slot
        bursts = [[] for _ in range(LANES)]
        for lane in range(LANES):
            for round_number in range(2):
                for slot in range(4):
                    code = 800 + step + 10 * ((slot + lane) % 4) - 5 * round_number
                    bursts[lane].append(model.point_beat(*find_point(TIE_POSES[lane], 200 + slot, 25, code)))
            for code in (905, 903, 903, 901, 901, 900):
                bursts[lane].append(model.point_beat(*find_point(TIE_POSES[lane], 301, 26, code + step)))

        for lane, pose in enumerate(TIE_POSES):
            distance = scene_distance(generator, 1200, 600)
            filler = []
            for column in range(64 * lane, 64 * lane + 48, 8):
                filler += lidar_firing(pose, column, range(16), distance)
            case.add(lane, model.config_packet(pose_transform(pose)))

            # the lanes' FIFOs are full when frame 2 starts, so these points reach the banks one a cycle
            if frame == 2:
                for bank in range(model.BANKS):
                    case.add(lane, bank_burst(pose, lane, bank))
            case.add(lane, bursts[lane] + early[lane] + filler + late[lane] + bursts[lane])

            # the frame ends while partition 0's bank 0 still merges these
            case.add(lane, first_word_burst(pose, lane, 260 + step))
        case.marker_all(frame)
    return case


def probe_points(count, seed, transforms):
    """sensor points that every one of the transforms bins, each likely in a cell of its own"""
    generator = random.Random(seed)
    points = []
    while len(points) < count:
        azimuth = math.radians(generator.uniform(0, 360))
        elevation = math.radians(generator.uniform(-25, 5))
        distance = generator.uniform(1500, 4000)
        point = (round(distance * math.cos(elevation) * math.cos(azimuth)),
                 round(distance * math.cos(elevation) * math.sin(azimuth)),
                 round(distance * math.sin(elevation)))
        if all(model.locate(transform, *point).drop is None for transform in transforms):
            points.append(model.point_beat(*point))
    return points


def config():
    case = Case("config")
    first = model.pose_transform(0, 0, 0, (50, 0, 150))
    second = model.pose_transform(90, 0, 0, (-50, 20, 150))
    third = model.pose_transform(180, 5, 0, (400, -300, 100))
    header = [model.header_beat()]
    payloads = model.config_packet(third)[1:]
    untagged = [model.payload_beat(third[3 * index:3 * index + 3]) for index in range(4)]
    seeds = itertools.count(100)

    def probes(lane, count=2):
        case.add(lane, probe_points(count, next(seeds), (first, second, third)))

    case.marker_all(0)

    # lane 0: no transform, header with tlast, short and long packets
    probes(0)
    case.add(0, [model.header_beat(tlast=1)])
    case.add(0, model.config_packet(first))
    probes(0)
    case.add(0, header + untagged[:1] + [model.payload_beat(third[3:6], tlast=1)])
    probes(0)
    case.add(0, header + untagged[:2] + [model.payload_beat(third[6:9], tlast=1)])
    probes(0)
    case.add(0, header + untagged + [model.payload_beat((1, 2, 3), tlast=1)])
    probes(0)
    case.add(0, header + untagged + [model.payload_beat((1, 2, 3)), model.payload_beat((4, 5, 6), tlast=1)])
    probes(0)
    case.add(0, model.config_packet(second))
    probes(0)

    # lane 1: stray payloads, header cut by a point and by a marker
    case.add(1, model.config_packet(first))
    probes(1)
    case.add(1, [model.payload_beat((7, 7, 7)), model.payload_beat((8, 8, 8)), model.payload_beat((9, 9, 9), tlast=1)])
    probes(1)
    case.add(1, [model.payload_beat((7, 7, 7), tlast=1)])
    probes(1)
    case.add(1, header + untagged[:1])
    probes(1, 1)
    case.add(1, payloads[1:])
    probes(1)
    case.add(1, header + untagged[:2])

    # lane 2: header cut by a header, discard ended by a header and by a point
    case.add(2, model.config_packet(first))
    probes(2)
    case.add(2, header + untagged[:2] + model.config_packet(second))
    probes(2)
    case.add(2, [model.payload_beat((1, 1, 1))] + model.config_packet(first))
    probes(2)
    case.add(2, [model.payload_beat((2, 2, 2)), model.payload_beat((3, 3, 3))])
    probes(2)

    # lane 3: reserved bits set and tlast on points and markers
    junk = 0x2A5A
    case.add(3, [model.header_beat(reserved=junk)])
    for index in range(4):
        case.add(3, [model.payload_beat(second[3 * index:3 * index + 3], tlast=int(index == 3), reserved=junk)])
    for beat in probe_points(4, next(seeds), (first, second, third)):
        case.add(3, [(1, beat[1] | (junk << 48))])
    case.add(3, [model.header_beat(), model.payload_beat(third[0:3]), model.point_beat(1200, 300, -100, reserved=junk)])
    case.add(3, [model.marker_beat(1, tlast=1, reserved=(junk << 40) | 0x123456789A)])
    for lane in range(3):
        case.add(lane, [model.marker_beat(1)])

    # second frame: the active transform carries over, then a header cut by the marker
    for lane in range(LANES):
        probes(lane, 3)
        case.add(lane, [model.header_beat()] + untagged[:lane])
    case.marker_all(2)
    return case


def readout():
    case = Case("readout")
    pose = (0.0, 0.0, 0.0, (0, 0, 0))
    case.marker_all(0)

    # one cell in every word, lane s filling rows 16s to 16s+15
    for lane in range(LANES):
        case.add(lane, model.config_packet(model.IDENTITY))
        for row in range(16 * lane, 16 * lane + 16):
            for group in range(128):
                column = 4 * group + (row + group) % 4
                code = 300 + (7 * row + 3 * group) % 2000
                case.add(lane, [model.point_beat(*find_point(pose, column, row, code))])
    case.marker_all(1)

    # a second cell in every eighth word
    for lane in range(LANES):
        for row in range(16 * lane, 16 * lane + 16):
            for group in range(row % 8, 128, 8):
                column = 4 * group + (row + group + 2) % 4
                code = 2500 + (5 * row + group) % 1000
                case.add(lane, [model.point_beat(*find_point(pose, column, row, code))])
    case.marker_all(2)
    case.marker_all(3)
    return case


def markers():
    case = Case("markers")
    generator = random.Random(5)

    # numbers wrap from 255 to 0 between the frames
    case.marker_all(0xFC)
    case.marker_all(0xFD)
    case.marker_all(0xFE)
    case.add(1, model.config_packet(model.pose_transform(30, 0, 0, (0, 0, 150))))
    case.add(1, lidar_firing((30, 0, 0, (0, 0, 150)), 77, range(64), scene_distance(generator)))
    case.marker_all(0xFF)
    case.marker_all(0x00)
    case.marker_all(0x01)
    for lane in range(LANES):
        pose = (90.0 * lane, 0.0, 0.0, (0, 0, 150))
        case.add(lane, model.config_packet(pose_transform(pose)))
        case.add(lane, lidar_firing(pose, 10 + 40 * lane, range(64), scene_distance(generator)))
    case.marker_all(0x02)
    return case


RESET_POSES = (
    (10.0, 0.0, 0.0, (120, 40, 190)),
    (100.0, 1.0, 0.0, (-30, 80, 190)),
    (190.0, 0.0, -1.0, (-120, -40, 190)),
    (280.0, 0.0, 0.0, (30, -80, 190)),
)

Reset = collections.namedtuple("Reset", "kind lane entry resumes")


def reset_frames(case, lengths, leading, seed, closing=lambda lane, frame, pose: []):
    """frames 1 onward: leading points, a configuration packet, half of the frame's points, a second
    packet, the other half, the closing points and the marker. returns the entries of every frame's second
    packet and marker"""
    generator = random.Random(seed)
    positions = [dict() for _ in range(LANES)]
    for frame, frame_lengths in enumerate(lengths, start=1):
        for lane, pose in enumerate(RESET_POSES):
            moved = motion_pose(pose, frame)
            distance = scene_distance(generator)
            column = (64 * frame + 128 * lane) % model.COLUMNS
            points = []
            for firing in range(math.ceil(frame_lengths[lane] / 16)):
                points += lidar_firing(moved, column + firing, range(4 * (firing % 4), 64, 4), distance)
            lead = leading(lane, frame)
            case.add(lane, lidar_firing(motion_pose(pose, frame - 1), column + 60, range(20, 20 + lead), distance))
            case.add(lane, model.config_packet(pose_transform(moved)))
            half = frame_lengths[lane] // 2
            case.add(lane, points[:half])
            positions[lane][("packet", frame)] = case.position(lane)
            case.add(lane, model.config_packet(pose_transform(motion_pose(pose, frame + 0.5))))
            case.add(lane, points[half:frame_lengths[lane]])
            case.add(lane, closing(lane, frame, motion_pose(pose, frame + 0.5)))
            positions[lane][("marker", frame)] = case.position(lane)
            case.add(lane, [model.marker_beat(frame)])
    return positions


def reset_case(name, lengths, leading, kind, seed, closing=lambda lane, frame, pose: []):
    """lane 0 is reset inside frame 3's second packet, after its header and two payloads, while lanes 1
    to 3, whose frame 3 is short, are held after their marker 3 with their next frame longer than the
    FIFO and the lane pipeline hold"""
    case = Case(name)
    case.marker_all(0)
    positions = reset_frames(case, lengths, leading, seed, closing)
    entry = positions[0][("packet", 3)] + 3
    resumes = [(entry, entry + 6)]
    for lane in range(1, LANES):
        marker = positions[lane][("marker", 3)]
        resumes.append((marker + 1, marker + HELD_REACH))
    case.reset = Reset(kind, 0, entry, resumes)
    return case


# a lane held after a marker has at most this many further entries accepted
HELD_REACH = 200

INGEST_LENGTHS = (
    (200, 200, 200, 200),
    (200, 200, 200, 200),
    (400, 10, 24, 40),
    (60, 400, 400, 60),
    (120, 120, 120, 400),
    (120, 120, 120, 120),
    (120, 120, 120, 120),
)

CORE_LENGTHS = (
    (200, 200, 200, 200),
    (200, 200, 200, 200),
    (400, 10, 24, 40),
    (60, 400, 400, 400),
    (120, 120, 120, 120),
    (120, 120, 120, 120),
)


def every_bank(pose, partition):
    """one point into each bank of one partition, in row 41, which ingest_reset_seek leaves empty"""
    beats = []
    for bank in range(model.BANKS):
        local = 8 + (bank - SWEEP_ROW) % 8
        group = 4 * local + (partition - (local >> 3)) % 4
        beats.append(model.point_beat(*find_point(pose, 4 * group + bank % 4, SWEEP_ROW, 600 + 10 * bank)))
    return beats


SWEEP_ROW = 41


def ingest_reset():
    # lane 3 may restart at marker 4 or 5, so its frames 5 and 6 have no leading points
    # frame 7 leaves a cell in every bank for the core reset that follows the case in its run
    return reset_case("ingest_reset", INGEST_LENGTHS, lambda lane, frame: 0 if lane == 3 and frame in (5, 6) else 3,
                      RESET_INGEST, 7, lambda lane, frame, pose: every_bank(pose, lane) if frame == 7 else [])


def core_reset():
    return reset_case("core_reset", CORE_LENGTHS, lambda lane, frame: 3, RESET_CORE, 9)


def ingest_reset_seek():
    """lanes 0 and 1 wait at their first markers and lanes 2 and 3 still seek theirs when every lane is
    held and the ingest reset comes. each lane resumes on marker 20, whose loss would move the first frame"""
    case = Case("ingest_reset_seek")
    generator = random.Random(17)
    case.add(0, probe_points(3, 21, [model.IDENTITY]) + [model.marker_beat(250)] + probe_points(20, 22, [model.IDENTITY]))
    case.add(1, [model.marker_beat(251), model.header_beat()] + model.config_packet(model.IDENTITY)[1:3])
    case.add(1, probe_points(30, 23, [model.IDENTITY]))
    case.add(2, probe_points(40, 24, [model.IDENTITY]) + [model.header_beat()])
    case.add(3, probe_points(70, 25, [model.IDENTITY]))
    case.holds = [case.position(lane) for lane in range(LANES)]
    case.reset = Reset(RESET_INGEST, 0, case.holds[0], None)
    case.marker_all(20)
    for lane, pose in enumerate(RESET_POSES):
        case.add(lane, model.config_packet(pose_transform(pose)))
        case.add(lane, lidar_firing(pose, 200 + 30 * lane, range(0, 64, 2), scene_distance(generator)))
    case.marker_all(21)
    return case


# short ingest resets with every lane held and its FIFO read: the entry each lane offers through reset k
INGEST_PULSES = 8
PULSE_HOLDS = ("marker", "header", "payload", "point")


def ingest_pulse():
    """frames of two packets and two halves of points. before reset k every lane is held in frame k + 1, at its
    marker, at the second packet's header or second payload, or at a point of the first half, each lane at
    another of these in every reset"""
    case = Case("ingest_pulse")
    generator = random.Random(53)
    case.marker_all(0)
    case.pulses = [[None] * LANES for _ in range(INGEST_PULSES)]
    for frame in range(1, INGEST_PULSES + 2):
        for lane, pose in enumerate(RESET_POSES):
            moved = motion_pose(pose, frame)
            distance = scene_distance(generator)
            column = (40 * frame + 128 * lane) % model.COLUMNS
            points = lidar_firing(moved, column, range(0, 64, 2), distance)
            case.add(lane, model.config_packet(pose_transform(moved)))
            holds = {"point": case.position(lane) + 5}
            case.add(lane, points[:16])
            holds["header"] = case.position(lane)
            holds["payload"] = case.position(lane) + 2
            case.add(lane, model.config_packet(pose_transform(motion_pose(pose, frame + 0.5))))
            case.add(lane, points[16:])
            holds["marker"] = case.position(lane)
            case.add(lane, [model.marker_beat(frame)])
            if frame <= INGEST_PULSES:
                case.pulses[frame - 1][lane] = holds[PULSE_HOLDS[(frame - 1 + lane) % len(PULSE_HOLDS)]]
    return case


# beats that each lane of the status case discards without the raised counts
STATUS_DISCARDED = (5, 39, 4, 3)


def status():
    case = Case("status")
    generator = random.Random(11)
    poses = [(90.0 * lane + 20, 0.0, 0.0, (0, 0, 150)) for lane in range(LANES)]

    def frame_points(lane, frame):
        case.add(lane, model.config_packet(pose_transform(poses[lane])))
        case.add(lane, lidar_firing(poses[lane], 30 * frame + 7 * lane, range(0, 64, 2), scene_distance(generator)))

    # counts of 63 + 64 * lane, so that every lane's counters show bits 0 to 5 set
    def raise_count(lane, count, beat):
        case.add(lane, [beat] * (63 + 64 * lane - count))

    # synchronization: lanes start at different frames, lane 0 behind some stray beats
    for lane, discarded in enumerate(STATUS_DISCARDED):
        raise_count(lane, discarded, model.point_beat(0, 0, 0))
    case.add(0, probe_points(3, 1, [model.IDENTITY]) + [model.header_beat(), model.marker_beat(3)])
    case.add(1, [model.marker_beat(2)])
    frame_points(1, 3)
    case.add(1, [model.marker_beat(3)])
    case.add(2, [model.marker_beat(3)])
    case.add(3, [model.marker_beat(1), model.marker_beat(2), model.marker_beat(3)])

    # frame 4: drops of every kind and configuration errors
    case.add(0, probe_points(1, 2, [model.IDENTITY]))
    for lane in range(LANES):
        frame_points(lane, 4)
    case.add(1, [model.point_beat(0, 0, 0), model.point_beat(0, 0, 0)])
    case.add(2, [model.point_beat(100, 0, 3000), model.point_beat(100, 0, -3000), model.point_beat(3000, 0, 9000)])
    case.add(3, [model.point_beat(32767, 0, 0), model.point_beat(0, -32767, 0)])
    case.add(3, model.config_packet((32767, 32767, 32767, 0, 16384, 0, 0, 0, 16384, 0, 0, 0)))
    case.add(3, [model.point_beat(30000, 30000, 30000), model.point_beat(-30000, -30000, -30000)])
    case.add(3, model.config_packet(pose_transform(poses[3])))
    for lane, errors in enumerate((4, 3, 2, 1)):
        case.add(lane, [model.header_beat(tlast=1)] * errors)
        raise_count(lane, lane + 1, model.point_beat(0, 0, 0))
        raise_count(lane, errors, model.header_beat(tlast=1))
    case.marker_all(4)

    # frames 5 to 8: markers behind, repeated and skipped
    case.add(2, [model.marker_beat(4), model.marker_beat(0x85)])
    for lane in range(LANES):
        frame_points(lane, 5)
    case.add(0, [model.marker_beat(5)])
    case.add(2, [model.marker_beat(5), model.marker_beat(4)])
    for lane in range(LANES):
        frame_points(lane, 6)
    case.add(0, [model.marker_beat(6)])
    case.add(1, [model.marker_beat(7)])
    for lane in range(LANES):
        frame_points(lane, 7)
    case.add(0, [model.marker_beat(7)])
    case.add(1, [model.marker_beat(8)])
    for lane in range(LANES):
        frame_points(lane, 8)
    case.marker_all(9)
    return case


# the vehicle-body cut

# the footprint's sides: a name, the axis whose bound the side is (0 for x, 1 for y), and the bound's sign
BODY_SIDES = (("front", 0, 1), ("rear", 0, -1), ("left", 1, 1), ("right", 1, -1))
BODY_LIMITS = (model.BODY_X_LIMIT, model.BODY_Y_LIMIT)

# elevations in degrees between which a point is in the rows with a row to spare: the lower edges of rows 1
# and 63
LOWEST_ELEVATION = (1 - model.ROW_OFFSET) * COLUMN_DEGREES
HIGHEST_ELEVATION = (model.ROWS - 1 - model.ROW_OFFSET) * COLUMN_DEGREES


def uncut(transform, point):
    """where a sensor point lands under the rules without the body cut"""
    model.BODY_CUT = False
    try:
        return model.locate(transform, *point)
    finally:
        model.BODY_CUT = True


def vehicle_target(pose, target, exact=(0, 1)):
    """sensor point whose vehicle coordinates under the pose's transform equal the target on the exact axes and
    lie within 2 cm of it on the others"""
    transform = pose_transform(pose)
    guess = sensor_point(pose, target)
    for offset in SEARCH_OFFSETS:
        candidate = tuple(value + delta for value, delta in zip(guess, offset))
        vehicle = model.transform_point(transform, *candidate)
        if vehicle is None:
            continue
        if all(vehicle[axis] == target[axis] if axis in exact else abs(vehicle[axis] - target[axis]) <= 2
               for axis in range(3)):
            return candidate
    raise ValueError(f"no sensor point for vehicle point {target}")


def inside(point):
    return abs(point[0]) <= model.BODY_X_LIMIT and abs(point[1]) <= model.BODY_Y_LIMIT


class BodyFrame:
    """points of one frame near the footprint, each in a cell of its own under the rules without the cut, so that
    a body point that is kept, or a point outside that is dropped, changes the image"""

    def __init__(self, case, poses):
        self.case = case
        self.poses = poses
        self.cells = set()
        self.planned = [[] for _ in range(LANES)]

    def reserve(self, lane, point, drop):
        """a sensor point of this lane whose cell must stay its own"""
        result = uncut(pose_transform(self.poses[lane]), point)
        assert result.drop is None and (result.column, result.row) not in self.cells, (lane, point, result)
        self.cells.add((result.column, result.row))
        self.planned[lane].append((point, drop))
        self.case.add(lane, [model.point_beat(*point)])

    def place(self, lane, x, y, heights, exact=(0, 1)):
        """a vehicle point at (x, y) and the first of the heights that gives a cell of its own in the rows"""
        transform = pose_transform(self.poses[lane])
        for z in heights:
            horizontal = math.hypot(x, y)
            elevation = math.degrees(math.atan2(z, horizontal))
            if not LOWEST_ELEVATION < elevation < HIGHEST_ELEVATION:
                continue
            try:
                point = vehicle_target(self.poses[lane], (x, y, z), exact)
            except ValueError:
                continue
            result = uncut(transform, point)
            if result.drop is None and (result.column, result.row) not in self.cells:
                vehicle = model.transform_point(transform, *point)
                self.reserve(lane, point, "body" if inside(vehicle) else None)
                return point
        raise ValueError(f"no free cell at ({x}, {y}) on lane {lane}")


def heights_from(start, step=3, count=40):
    """start, then alternately above and below it"""
    return [start + step * ((index + 1) // 2) * (1 if index % 2 else -1) for index in range(count)]


def body_edges(frame, lane):
    """every side of the footprint at its bound and one centimetre outside, at four places along it, then the
    four corners with each axis at its bound or outside"""
    for side, axis, sign in BODY_SIDES:
        half = BODY_LIMITS[1 - axis]
        for place, fraction in enumerate((-0.92, -0.35, 0.3, 0.96)):
            along = round(half * (fraction + 0.01 * lane))
            along = max(-half, min(half, along))
            for outside in (0, 1):
                point = [0, 0]
                point[axis] = sign * (BODY_LIMITS[axis] + outside)
                point[1 - axis] = along
                start = -30 - 12 * place - 5 * lane + 4 * outside
                frame.place(lane, point[0], point[1], heights_from(start))
    for x_sign, y_sign in ((1, 1), (1, -1), (-1, 1), (-1, -1)):
        for x_out, y_out in ((0, 0), (1, 0), (0, 1), (1, 1)):
            x = x_sign * (model.BODY_X_LIMIT + x_out)
            y = y_sign * (model.BODY_Y_LIMIT + y_out)
            frame.place(lane, x, y, heights_from(-70 + 10 * x_out + 5 * y_out - 3 * lane))


def body_obstacles(frame, lane):
    """a bumper edge inside the rows and beyond 250 cm, which a near-range sphere would keep, and low obstacles
    just outside the footprint: a kerb 15 cm high beside each side and a low step ahead and behind"""
    x_sign = 1 if lane in (0, 1) else -1
    y_sign = 1 if lane in (0, 2) else -1
    frame.place(lane, x_sign * 240, y_sign * 60, heights_from(40, 1))
    for y_sign in (1, -1):
        for place, x in enumerate((-200, -60, 90, 210)):
            x += 7 * lane
            frame.place(lane, x, y_sign * (model.BODY_Y_LIMIT + 1 + place), heights_from(15 - 5 * place, 1))
    for x_sign in (1, -1):
        for place, y in enumerate((-70, 40)):
            y += 5 * lane
            frame.place(lane, x_sign * (model.BODY_X_LIMIT + 1 + 2 * place), y, heights_from(10 * place, 1))


# transforms that put every point on a vertical line in the footprint: at x 20, y -30 cm with a height that
# saturates, and at x -120, y 50 cm with a height beyond the longest range
FLAT_TRANSFORM = (0, 0, 0, 0, 0, 0, 32767, 32767, 32767, 20, -30, 0)
TALL_TRANSFORM = (0, 0, 0, 0, 0, 0, 0, 0, 32767, -120, 50, 0)


def two_reasons(case, lane, pose):
    """body points with a second drop reason, each counted once: outside the rows above and below, a saturated
    height, a zero point mounted in the footprint, and beyond the longest range outside the rows. ends under the
    lane's own transform again. returns the number of points"""
    transform = pose_transform(pose)
    points = [vehicle_target(pose, (30 * lane - 40, 20 - 10 * lane, 400)),
              vehicle_target(pose, (100 - 50 * lane, 60, -900))]
    for point in points:
        assert model.locate(transform, *point).drop == "body" and uncut(transform, point).drop == "row", point
    case.add(lane, [model.point_beat(*point) for point in points])
    case.add(lane, model.config_packet(FLAT_TRANSFORM))
    case.add(lane, [model.point_beat(30000, 30000, 30000 - 1000 * lane)])
    case.add(lane, model.config_packet(model.pose_transform(0, 0, 0, (60 * lane - 90, 40, 150))))
    case.add(lane, [model.point_beat(0, 0, 0)])
    case.add(lane, model.config_packet(TALL_TRANSFORM))
    case.add(lane, [model.point_beat(0, 0, 20000 + 100 * lane)])
    case.add(lane, model.config_packet(transform))
    return 5


def body_spot(generator, pose, near=None):
    """a vehicle point inside the footprint within the rows, as a beam that strikes the vehicle's own body; with
    near, exactly at that x and y, or as close to it inside as the transform's grid allows"""
    transform = pose_transform(pose)
    for attempt in itertools.count():
        if near is None:
            x = generator.randint(-model.BODY_X_LIMIT, model.BODY_X_LIMIT)
            y = generator.randint(-model.BODY_Y_LIMIT, model.BODY_Y_LIMIT)
        else:
            inward = attempt // 20
            x = near[0] - inward * (1 if near[0] > 0 else -1)
            y = near[1] - inward * (1 if near[1] > 0 else -1)
        horizontal = math.hypot(x, y)
        z = round(horizontal * math.tan(math.radians(generator.uniform(LOWEST_ELEVATION, HIGHEST_ELEVATION))))
        try:
            point = vehicle_target(pose, (x, y, z), () if near is None else (0, 1))
        except ValueError:
            continue
        if model.locate(transform, *point).drop == "body" and uncut(transform, point).drop is None:
            return point


def traffic_with_body(generator, pose, columns, distance, pattern):
    """lidar firings in which the beams that the pattern marks strike the body: runs of body points between and
    among the scene's points, one beat a cycle. returns the beats and the number of body points"""
    beats = []
    struck = 0
    for firing, column in enumerate(columns):
        scene = lidar_firing(pose, column, queue_study.interleaved_beams(), distance)
        for beam, beat in enumerate(scene):
            if pattern(firing, beam):
                beats.append(model.point_beat(*body_spot(generator, pose)))
                struck += 1
            beats.append(beat)
    return beats, struck


# the patterns of struck beams: single body points between scene points, pairs, runs of eight and of twelve
BODY_PATTERNS = (
    lambda firing, beam: beam % 2 == 0,
    lambda firing, beam: beam % 5 in (1, 2),
    lambda firing, beam: 8 <= beam < 16 or 40 <= beam < 52,
    lambda firing, beam: (beam + firing) % 3 == 0,
)


def body_then_dropped(case, lane, pose, generator, kind):
    """a body point and, but for kind "body", a dropped point, where the marker follows. the marker reads the row
    sums of the last point that loaded them: a zero point is dropped at decode and loads nothing, so after
    "zero" the marker reads the body point's sums; a point outside the rows ("row") or with a saturated x
    ("saturated") loads its own, and one in the footprint with a saturated height ("body_saturated") sums that
    are both in the footprint and saturated. configuration packets pass no point down the lane"""
    transform = pose_transform(pose)
    case.add(lane, [model.point_beat(*body_spot(generator, pose))])
    if kind == "zero":
        case.add(lane, [model.point_beat(0, 0, 0)])
    elif kind == "row":
        point = vehicle_target(pose, (900, -300 + 40 * lane, 2500))
        assert uncut(transform, point).drop == "row", point
        case.add(lane, [model.point_beat(*point)])
    elif kind == "saturated":
        doubled = (32767, 32767, 32767) + transform[3:]
        assert model.locate(doubled, 30000, 30000, 30000).drop == "saturated"
        case.add(lane, model.config_packet(doubled) + [model.point_beat(30000, 30000, 30000)])
        case.add(lane, model.config_packet(transform))
    elif kind == "body_saturated":
        case.add(lane, model.config_packet(FLAT_TRANSFORM) + [model.point_beat(30000, 30000, 30000)])
        case.add(lane, model.config_packet(transform))
    else:
        assert kind == "body", kind


BODY_POSES = GEOMETRY_POSES

# the uncut geometry case's point at 100 cm on lane 1 (aimed at column 7, row 20), in the footprint
RELEASED_SHORT_POINT = (40, 92, -219)


def body():
    """E1, E6 and body points in mid-traffic, run under the geometry run's procedure (no ingest gaps)"""
    case = Case("body")
    generator = random.Random(19)
    case.marker_all(0)

    # frame 1: the footprint's edges, a bumper, low obstacles, and points with two reasons
    frame = BodyFrame(case, BODY_POSES)
    dropped = [0] * LANES
    for lane, pose in enumerate(BODY_POSES):
        case.add(lane, model.config_packet(pose_transform(pose)))
        if lane == 1:
            frame.reserve(lane, RELEASED_SHORT_POINT, "body")
        body_edges(frame, lane)
        body_obstacles(frame, lane)
        dropped[lane] += two_reasons(case, lane, pose)
        frame.place(lane, 150 - 40 * lane, -50 + 30 * lane, heights_from(-20))
    case.marker_all(1)
    case.body_frame = frame
    case.two_reasons = dropped

    # frame 2: body points in mid-traffic, the last point before the marker a body point
    for lane, pose in enumerate(BODY_POSES):
        columns = [(64 * (2 * lane) + 40 + 6 * firing) % model.COLUMNS for firing in range(4)]
        beats, _ = traffic_with_body(generator, pose, columns, scene_distance(generator), BODY_PATTERNS[lane])
        case.add(lane, beats + [model.point_beat(*body_spot(generator, pose))])
    case.marker_all(2)

    # frame 3: a body point, a dropped point, the marker; frame 4 has markers only
    for lane, pose in enumerate(BODY_POSES):
        case.add(lane, lidar_firing(pose, 64 * (2 * lane + 1) + 20, range(0, 64, 4), scene_distance(generator)))
        body_then_dropped(case, lane, pose, generator, ("zero", "row", "saturated", "body_saturated")[lane])
    case.marker_all(3)
    case.marker_all(4)
    return case


BODY_MARKER_POSES = tuple((90.0 * lane + 25, 0.0, 0.0, (100 - 60 * lane, 30 * lane - 45, 190)) for lane in range(LANES))

# what each lane ends frames 1 to 8 with before its marker; frame 3 has markers only, and in frame 6 lane 1
# sends body points alone
BODY_MARKER_ENDS = (
    ("body", "zero", None, "row", "saturated", "body", "body_saturated", "zero"),
    ("zero", "body", None, "saturated", "body_saturated", "body", "row", "zero"),
    ("row", "saturated", None, "body", "zero", "body_saturated", "body", "zero"),
    ("body_saturated", "row", None, "zero", "body", "saturated", "body", "zero"),
)


def body_markers():
    """E3, run under the markers run's procedure (ingest gaps, readout_tready random): in every frame of every
    lane the last point before the marker is a body point, or a body point and a dropped one"""
    case = Case("body_markers")
    generator = random.Random(23)
    case.marker_all(0)
    for lane, pose in enumerate(BODY_MARKER_POSES):
        case.add(lane, model.config_packet(pose_transform(pose)))
    for frame in range(1, len(BODY_MARKER_ENDS[0]) + 1):
        for lane, pose in enumerate(BODY_MARKER_POSES):
            kind = BODY_MARKER_ENDS[lane][frame - 1]
            if kind is None:
                continue
            if frame == 6 and lane == 1:
                case.add(lane, [model.point_beat(*body_spot(generator, pose)) for _ in range(6)])
            else:
                column = (40 * frame + 128 * lane) % model.COLUMNS
                case.add(lane, lidar_firing(pose, column, range(frame % 4, 64, 4), scene_distance(generator)))
            # at a corner of the footprint in the first frames
            if frame <= 2:
                corner = ((250, 100), (-250, -100), (250, -100), (-250, 100))[lane]
                case.add(lane, [model.point_beat(*body_spot(generator, pose, corner))])
            body_then_dropped(case, lane, pose, generator, kind)
        case.marker_all(frame)
    return case


# four lidars stacked on one mast and phase-locked, all turning from the same azimuth
PHASE_LOCKED_POSES = tuple((0.0, 0.0, 0.0, (0, 0, 150 + 15 * lane)) for lane in range(LANES))
PHASE_LOCKED_FRAMES = 3
PHASE_LOCKED_FIRINGS = 32
PHASE_LOCKED_STEP = 0.35

# the first firing's azimuth in columns. 0.35 degrees is 0.4978 of a column, so even firings fall 0.3555 of a
# column into theirs and odd ones 0.8533, and both drift down by 0.0022 of a column a firing: over 96 firings
# every firing stays more than 0.14 of a column (0.1 degrees) inside its column
PHASE_LOCKED_START = 20.3555


def block_beams():
    """four laser blocks of 16 fired together: rows 0, 16, 32, 48, 1, 17, 33, 49, ... 15, 31, 47, 63"""
    return [beam + 16 * block for beam in range(16) for block in range(4)]


def phase_locked():
    """every firing of all four lidars in one vehicle column, each lane one beat a cycle"""
    case = Case("phase_locked")
    generator = random.Random(29)
    case.marker_all(0)
    for lane, pose in enumerate(PHASE_LOCKED_POSES):
        case.add(lane, model.config_packet(pose_transform(pose)))
    firing = 0
    for frame in range(1, PHASE_LOCKED_FRAMES + 1):
        for _ in range(PHASE_LOCKED_FIRINGS):
            column = PHASE_LOCKED_START + firing * PHASE_LOCKED_STEP / COLUMN_DEGREES
            for lane, pose in enumerate(PHASE_LOCKED_POSES):
                case.add(lane, [model.point_beat(*sensor_point(pose, vehicle_point(column, row + 0.5,
                                                                                   generator.uniform(1000, 8000))))
                                for row in block_beams()])
            firing += 1
        case.marker_all(frame)
    return case


# lidars 0 to 2 flood one bank of one partition while lidar 3 waits on it
BANK_WAIT_PARTITION = 2
BANK_WAIT_BANK = 5
BANK_WAIT_POINTS = (1900, 1900, 1900, 600)
BANK_WAIT_LANE = 3

# the same in bank 7 of partition 0 with lidar 2 waiting, so that lidars on both sides of it in number
# flood the bank
PARTITION0_WAIT_PARTITION = 0
PARTITION0_WAIT_BANK = 7
PARTITION0_WAIT_POINTS = (1900, 1900, 600, 1900)
PARTITION0_WAIT_LANE = 2

# the same in bank 0 of partition 0 with lidar 3 waiting, so that the first bank of the partition sees
# urgent waits
BANK0_WAIT_PARTITION = 0
BANK0_WAIT_BANK = 0
BANK0_WAIT_POINTS = (1900, 1900, 1900, 600)
BANK0_WAIT_LANE = 3

# The waiting lidar first sends WAIT_LEAD_IN points to the other seven banks of the partition, one bank after
# another, which are taken without contention at the ingest rate in about 2100 core cycles (2400 at 1.1 GHz).
# The flooding lidars share one bank at one point every two cycles, so by the end of the testbench's window,
# about 9300 cycles in, each has had at most 1450 points taken and still has points to send. The waiting
# lidar's count stays above theirs, first place never goes to it, and its points in the flooded bank are
# taken only through the bound on the wait.
WAIT_LEAD_IN = 1600


def bench_lead_in():
    """the testbench's own count of lead-in points, after which it opens its window"""
    with open(os.path.join(REPOSITORY, "tb", "tarbert_rib_tb.sv")) as bench:
        for line in bench:
            words = line.split()
            if words[:4] == ["localparam", "int", "WAIT_LEAD_IN", "="]:
                return int(words[4].rstrip(";"))
    return None


def bank_cells(partition, bank):
    """every (column, row) whose cell lies in this bank of this partition, one per cell of its 256 words"""
    cells = []
    for column in range(model.COLUMNS):
        for row in range(model.ROWS):
            item = model.cell_item(column, row, 0)
            if (item.destination, item.bank) == (partition, bank):
                cells.append((column, row))
    return cells


def lead_in_bank(bank, index):
    return (bank + 1 + index % (model.BANKS - 1)) % model.BANKS


def lead_in_cells(generator, partition, bank):
    """distinct cells of the other banks, point k in bank lead_in_bank(bank, k)"""
    samples = {}
    for other in range(model.BANKS):
        if other != bank:
            samples[other] = generator.sample(bank_cells(partition, other), model.BANK_WORDS * model.SLOTS)
    return [samples[lead_in_bank(bank, index)][index // (model.BANKS - 1)] for index in range(WAIT_LEAD_IN)]


def bank_flood(name, partition, bank, counts, waiting, seed):
    case = Case(name)
    generator = random.Random(seed)
    cells = bank_cells(partition, bank)
    case.marker_all(0)
    for lane, pose in enumerate(PHASE_LOCKED_POSES):
        case.add(lane, model.config_packet(pose_transform(pose)))
        order = []
        while len(order) < counts[lane]:
            order += generator.sample(cells, len(cells))
        order = order[:counts[lane]]
        if lane == waiting:
            order = lead_in_cells(generator, partition, bank) + order
        for column, row in order:
            case.add(lane, [model.point_beat(*sensor_point(pose, vehicle_point(column + 0.5, row + 0.5,
                                                                               generator.uniform(1000, 8000))))])
    case.marker_all(1)
    return case


def bank_wait():
    """lidars 0 to 2 on one bank, lidar 3 on the other banks of the partition and then on that bank"""
    return bank_flood("bank_wait", BANK_WAIT_PARTITION, BANK_WAIT_BANK, BANK_WAIT_POINTS, BANK_WAIT_LANE, 37)


def bank_wait_partition0():
    """lidars 0, 1 and 3 on bank 7 of partition 0, lidar 2 on the other banks of the partition and then on
    that bank"""
    return bank_flood("bank_wait_partition0", PARTITION0_WAIT_PARTITION, PARTITION0_WAIT_BANK,
                      PARTITION0_WAIT_POINTS, PARTITION0_WAIT_LANE, 41)


def bank_wait_bank0():
    """lidars 0 to 2 on bank 0 of partition 0, lidar 3 on the other banks of the partition and then on that
    bank"""
    return bank_flood("bank_wait_bank0", BANK0_WAIT_PARTITION, BANK0_WAIT_BANK, BANK0_WAIT_POINTS, BANK0_WAIT_LANE,
                      43)


# four lidars turning together from their own first azimuths, three in four-block order and one ascending
TURNING_AZIMUTHS = (14.28, 90.18, 189.11, 278.34)
TURNING_FRAMES = 3
TURNING_FIRINGS = 32
TURNING_STEP = 0.35


def turning_beams(lane):
    return block_beams() if lane < 3 else queue_study.ascending_beams()


def turning_column(lane, firing):
    return (TURNING_AZIMUTHS[lane] + firing * TURNING_STEP) / COLUMN_DEGREES


def turning():
    """every lane one beat a cycle, each frame opened by a transform packet"""
    case = Case("turning")
    generator = random.Random(47)
    case.marker_all(0)
    firing = 0
    for frame in range(1, TURNING_FRAMES + 1):
        for lane, pose in enumerate(PHASE_LOCKED_POSES):
            case.add(lane, model.config_packet(pose_transform(pose)))
        for _ in range(TURNING_FIRINGS):
            for lane, pose in enumerate(PHASE_LOCKED_POSES):
                column = turning_column(lane, firing)
                case.add(lane, [model.point_beat(*sensor_point(pose, vehicle_point(column, row + 0.5,
                                                                                   generator.uniform(1000, 8000))))
                                for row in turning_beams(lane)])
            firing += 1
        case.marker_all(frame)
    return case


# four lidars aimed at partition 0's column groups from local groups of their own, lidars 0 to 2 in
# four-block order and lidar 3 ascending, two firings a column
AIMED_GROUPS = (1, 8, 16, 24)
AIMED_FRAMES = 3
AIMED_FIRINGS = 32


def aimed_mixed_column(lane, firing):
    """the column of partition 0 that the firing hits, a quarter or three quarters into it"""
    columns = queue_study.owned_columns(0)
    return columns[(4 * AIMED_GROUPS[lane] + firing // 2) % len(columns)] + 0.25 + 0.5 * (firing % 2)


def aimed_mixed():
    """every lane one beat a cycle into partition 0, each frame opened by a transform packet"""
    case = Case("aimed_mixed")
    generator = random.Random(53)
    case.marker_all(0)
    firing = 0
    for frame in range(1, AIMED_FRAMES + 1):
        for lane, pose in enumerate(PHASE_LOCKED_POSES):
            case.add(lane, model.config_packet(pose_transform(pose)))
        for _ in range(AIMED_FIRINGS):
            for lane, pose in enumerate(PHASE_LOCKED_POSES):
                column = aimed_mixed_column(lane, firing)
                case.add(lane, [model.point_beat(*sensor_point(pose, vehicle_point(column, row + 0.5,
                                                                                   generator.uniform(1000, 8000))))
                                for row in turning_beams(lane)])
            firing += 1
        case.marker_all(frame)
    return case

# four lidars aimed at partition 2's columns, lidar 1 in pairs and the others in four-block order, each
# starting part-way through its own sequence of points
LAGGING_PARTITION = 2
LAGGING_FIRINGS = 128
LAGGING_FIRINGS_PER_COLUMN = 4
LAGGING_FIRST_COLUMNS = (0, 32, 64, 96)
LAGGING_FIRST_POINTS = (1653, 4748, 5852, 6004)


def lagging_beams(lane):
    return queue_study.interleaved_beams() if lane == 1 else block_beams()


def lagging_column(lane, firing):
    """the owned column of the firing, at one of four places across it"""
    columns = queue_study.owned_columns(LAGGING_PARTITION)
    column = columns[(LAGGING_FIRST_COLUMNS[lane] + firing // LAGGING_FIRINGS_PER_COLUMN) % len(columns)]
    return column + (firing % LAGGING_FIRINGS_PER_COLUMN + 0.5) / LAGGING_FIRINGS_PER_COLUMN


def lagging_points(lane):
    """(column, row) of the lidar's points in the order sent"""
    points = [(lagging_column(lane, firing), row) for firing in range(LAGGING_FIRINGS) for row in lagging_beams(lane)]
    first = LAGGING_FIRST_POINTS[lane]
    return points[first:] + points[:first]


def lagging():
    """every lane one beat a cycle into partition 2, one frame"""
    case = Case("lagging")
    generator = random.Random(59)
    case.marker_all(0)
    for lane, pose in enumerate(PHASE_LOCKED_POSES):
        case.add(lane, model.config_packet(pose_transform(pose)))
        case.add(lane, [model.point_beat(*sensor_point(pose, vehicle_point(column, row + 0.5,
                                                                           generator.uniform(1000, 8000))))
                        for column, row in lagging_points(lane)])
    case.marker_all(1)
    return case


# frames in which every point has a bank of its own: point k of lidar s goes to partition k mod 4 and bank
# 2s + k div 4, so the 32 points of a frame cover the 32 banks once
FRAME_END_FRAMES = 4
FRAME_END_POINTS = 8


def frame_end():
    """short frames whose points never meet in a bank, for the time from the closing markers to the first
    readout beat"""
    case = Case("frame_end")
    generator = random.Random(43)
    cells = collections.defaultdict(list)
    for column in range(model.COLUMNS):
        for row in range(model.ROWS):
            item = model.cell_item(column, row, 0)
            cells[(item.destination, item.bank)].append((column, row))
    case.marker_all(0)
    for lane, pose in enumerate(PHASE_LOCKED_POSES):
        case.add(lane, model.config_packet(pose_transform(pose)))
    for frame in range(1, FRAME_END_FRAMES + 1):
        for lane, pose in enumerate(PHASE_LOCKED_POSES):
            for point in range(FRAME_END_POINTS):
                column, row = generator.choice(cells[(point % 4, 2 * lane + point // 4)])
                case.add(lane, [model.point_beat(*sensor_point(pose, vehicle_point(column + 0.5, row + 0.5,
                                                                                   generator.uniform(1000, 8000))))])
        case.marker_all(frame)
    return case


def status_pulse():
    """counts in the dropped, configuration error and discarded counters of every lane, and no frame closed, so
    that the status run can replay it before each short core reset"""
    case = Case("status_pulse")
    for lane in range(LANES):
        case.add(lane, [model.point_beat(0, 0, 0)] * (lane + 2))
        case.add(lane, [model.marker_beat(0)])
        case.add(lane, probe_points(7 + lane, 40 + lane, [model.IDENTITY]))
        case.add(lane, [model.header_beat(tlast=1)] * (lane + 1))
    return case


# frame 2 of readout_reset on every lane, longer than a held lane can have accepted at the reset
READOUT_RESET_LONG = 4


def readout_reset():
    """a short frame 1, whose readout start the core reset meets, a frame 2 that every lane is inside at the
    reset, and frame 3, the first after it"""
    case = Case("readout_reset")
    generator = random.Random(31)
    case.marker_all(0)
    for lane, pose in enumerate(RESET_POSES):
        case.add(lane, model.config_packet(pose_transform(pose)))
        case.add(lane, lidar_firing(pose, 16 + 128 * lane, range(lane, 64, 4), scene_distance(generator)))
    case.marker_all(1)
    markers = [case.position(lane) - 1 for lane in range(LANES)]
    for lane, pose in enumerate(RESET_POSES):
        for firing in range(READOUT_RESET_LONG):
            case.add(lane, lidar_firing(pose, 40 + 128 * lane + firing, range(64), scene_distance(generator)))
    case.marker_all(2)
    for lane, pose in enumerate(RESET_POSES):
        case.add(lane, probe_points(lane + 1, 50 + lane, [model.IDENTITY]))
        case.add(lane, model.config_packet(pose_transform(pose)))
        case.add(lane, lidar_firing(pose, 80 + 128 * lane, range(0, 64, 2), scene_distance(generator)))
        case.add(lane, [model.header_beat(tlast=1)] * (lane + 1))
    case.marker_all(3)
    for lane in range(LANES):
        assert case.lanes[lane].index(model.marker_beat(2)) > markers[lane] + HELD_REACH, lane
    # the testbench places this reset from the port timing, so the case names no lane and entry
    case.reset = Reset(RESET_CORE, None, None, [(marker + 1, marker + HELD_REACH) for marker in markers])
    return case


CASE_BUILDERS = (workload, geometry_uncut, geometry, ties, config, readout, markers, ingest_reset, ingest_reset_seek, core_reset, status,
                 body, body_markers, phase_locked, bank_wait, bank_wait_partition0, frame_end, status_pulse, readout_reset,
                 ingest_pulse, turning, bank_wait_bank0, aimed_mixed, lagging)

# the cases that hold body points; the cut changes no other case
BODY_CASES = ("body", "body_markers")


# expected results

class Expected:

    def __init__(self, readouts, first_index, counters, exact_counters=range(16)):
        self.readouts = readouts
        self.first_index = first_index
        self.counters = [counters[index] if index in exact_counters else UNDEFINED for index in range(16)]


def expect_plain(case):
    engine = model.run_streams(case.lanes)
    return Expected(engine.readouts, 0, engine.status()), engine


def next_marker(lane, entry):
    for beat in lane[entry:]:
        if model.beat_kind(beat) == model.KIND_MARKER:
            return model.marker_number(beat)
    raise ValueError("no marker after the reset entry")


def run_reset(case, resumes, cuts):
    engine = model.Engine()
    engine.feed([lane[:cut] for lane, cut in zip(case.lanes, cuts)])
    if case.reset.kind == RESET_CORE:
        engine.reset_core()
    else:
        engine.reset_ingest()
    engine.feed([lane[resume:] for lane, resume in zip(case.lanes, resumes)])
    return engine


def reset_draws(case):
    """resume entries within each lane's range and, for an ingest reset, the amount flushed before them"""
    generator = random.Random(13)
    low = [resume[0] for resume in case.reset.resumes]
    high = [resume[1] for resume in case.reset.resumes]
    reach = FLUSH_REACH if case.reset.kind == RESET_INGEST else 0
    draws = [(low, low), (high, high), (low, [entry - reach for entry in low]), (high, [entry - reach for entry in high])]
    for _ in range(60):
        resumes = [generator.randint(first, last) for first, last in case.reset.resumes]
        draws.append((resumes, [resume - generator.randint(0, reach) for resume in resumes]))
    return draws


def expect_reset(case):
    """frames and counters that are the same wherever the lanes stand at the reset and whatever the flush
    removes. after a core reset readout frames count from 0 again"""
    ingest = case.reset.kind == RESET_INGEST
    exact_counters = range(8) if ingest else range(12)
    first_exact = 0
    if ingest:
        first_exact = max(next_marker(lane, resume) for lane, resumes in zip(case.lanes, case.reset.resumes)
                          for resume in resumes) + 1

    def exact(engine):
        readouts = [readout for readout in engine.readouts
                    if readout.epoch == engine.epoch and readout.frame >= first_exact]
        counters = [engine.status()[index] for index in exact_counters]
        return [(readout.index, readout.frame, readout.image) for readout in readouts], counters

    draws = reset_draws(case)
    reference = run_reset(case, *draws[0])
    expected = exact(reference)
    assert expected[0], "no exact frame"
    for resumes, cuts in draws[1:]:
        assert exact(run_reset(case, resumes, cuts)) == expected, (resumes, cuts)
    readouts = [readout for readout in reference.readouts
                if readout.epoch == reference.epoch and readout.frame >= first_exact]
    return Expected(readouts, readouts[0].index, reference.status(), exact_counters), reference


def run_held_reset(case, resumes, memory=None):
    """an ingest reset before the lanes agree returns every lane to SEEK and drops the recorded numbers.
    the model takes an ingest reset only after agreement, so the lanes are set back here: what a lane
    still holds was in its FIFO and is flushed, and what SEEK discarded before stays counted"""
    engine = model.Engine()
    if memory is not None:
        engine.memory = memory
    engine.feed([lane[:hold] for lane, hold in zip(case.lanes, case.holds)])
    assert any(lane.state == "seek" for lane in engine.lanes)
    for lane in engine.lanes:
        lane.pending.clear()
        lane.state = "seek"
        lane.first_marker = None
    engine.feed([lane[resume:] for lane, resume in zip(case.lanes, resumes)])
    return engine


def expect_held_reset(case):
    """every lane is held, so each resumes exactly at its hold entry, and losing its first beat changes
    the frames"""
    engine = run_held_reset(case, case.holds)
    expected = [readout.image for readout in engine.readouts]
    assert expected
    for lane in range(LANES):
        resumes = list(case.holds)
        resumes[lane] += 1
        assert [readout.image for readout in run_held_reset(case, resumes).readouts] != expected, lane
    return Expected(engine.readouts, 0, engine.status()), engine


def run_pulses(case, resumes):
    """every lane held and its FIFO read before each ingest reset, so nothing is flushed, and lane k resumes
    at resumes[pulse][k]"""
    engine = model.Engine()
    start = [0] * LANES
    for holds, resume in zip(case.pulses, resumes):
        engine.feed([lane[first:hold] for lane, first, hold in zip(case.lanes, start, holds)])
        engine.reset_ingest()
        start = resume
    engine.feed([lane[first:] for lane, first in zip(case.lanes, start)])
    return engine


def expect_pulses(case):
    """every lane takes its held entry after each reset, and losing that entry changes the frames or the
    counters"""
    engine = run_pulses(case, case.pulses)
    expected = ([readout.image for readout in engine.readouts], engine.status())
    for pulse in range(len(case.pulses)):
        for lane in range(LANES):
            resumes = [list(holds) for holds in case.pulses]
            resumes[pulse][lane] += 1
            lossy = run_pulses(case, resumes)
            assert ([readout.image for readout in lossy.readouts], lossy.status()) != expected, (pulse, lane)
    return Expected(engine.readouts, 0, engine.status()), engine


def expect(case):
    if case.pulses is not None:
        return expect_pulses(case)
    if case.reset is None:
        return expect_plain(case)
    if case.holds is not None:
        return expect_held_reset(case)
    return expect_reset(case)


# files

def write_case(directory, case, expected):
    path = os.path.join(directory, case.name)
    os.makedirs(path, exist_ok=True)
    for lane, beats in enumerate(case.lanes):
        with open(os.path.join(path, f"lane{lane}.memh"), "w") as output:
            for tlast, data in beats:
                output.write(f"00{tlast:02X}{data:016X}\n")
            output.write("FF00" + "0" * 16 + "\n")
    with open(os.path.join(path, "frames.memh"), "w") as output:
        for readout in expected.readouts:
            for beat in readout.image:
                output.write(f"{beat:064X}\n")
    meta = [len(expected.readouts), expected.first_index] + expected.counters
    if case.reset is not None and case.reset.lane is not None:
        meta += [1, case.reset.lane, case.reset.entry]
    if case.holds is not None:
        meta += case.holds
    if case.pulses is not None:
        meta += [len(case.pulses), 0, case.pulses[0][0]] + [hold for holds in case.pulses for hold in holds]
    with open(os.path.join(path, "meta.memh"), "w") as output:
        for value in meta:
            output.write(f"{value:08X}\n")


def point_count(beats):
    return sum(1 for beat in beats if model.beat_kind(beat) == model.KIND_POINT)


def check_workload(case, engine):
    """every bank of every partition takes points in the sweep frame"""
    banks = set()
    for source in range(LANES):
        for item in engine.frame_items(source, 0):
            banks.add((item.destination, item.bank))
    assert len(banks) == model.PARTITIONS * model.BANKS
    aimed = {item.destination for source in range(LANES) for item in engine.frame_items(source, 1)}
    assert aimed == {0}, aimed


def check_readout(case, engine):
    writebacks = [readout.writebacks for readout in engine.readouts]
    every_word = model.PARTITIONS * model.BANKS * model.BANK_WORDS
    assert writebacks == [0, every_word, every_word], writebacks
    assert engine.readouts[2].image == model.empty_image(0)


def check_geometry(case, engine):
    """every kept point of the edge frame has a cell of its own"""
    cells = set()
    count = 0
    for source in range(LANES):
        for item in engine.frame_items(source, 0):
            cells.add((item.destination, item.bank, item.address, item.slot))
            count += 1
    assert count == len(cells) == LANES * 2 * model.ROWS, (count, len(cells))


def check_status(case, engine):
    raised = [63 + 64 * lane for lane in range(LANES)]
    counts = engine.status()
    assert counts[0:4] == counts[4:8] == counts[12:16] == raised, counts
    assert counts[8:12] == [1, 2, 3, 4], counts


def check_body(case, engine):
    """every point of the edge frame is dropped or kept as planned, the kept ones each in a cell of their own,
    and every lane counts its body points and its points with two reasons once each"""
    frame = case.body_frame
    for lane in range(LANES):
        transform = pose_transform(BODY_POSES[lane])
        for point, drop in frame.planned[lane]:
            assert model.locate(transform, *point).drop == drop, (lane, point, drop)
        kept = [point for point, drop in frame.planned[lane] if drop is None]
        assert len(engine.frame_items(lane, 0)) == len(kept), lane
    first = model.Engine()
    first.feed([lane[:lane.index(model.marker_beat(1)) + 1] for lane in case.lanes])
    planned = [sum(1 for _, drop in frame.planned[lane] if drop) + case.two_reasons[lane] for lane in range(LANES)]
    assert first.status()[0:4] == planned, (first.status()[0:4], planned)


def body_points(case):
    """points in the body footprint under the transform last taken in their lane, with the reason for which
    the rules without the cut drop them (None for kept). a lane's transform is kept across restarts, so after a reset
    this lists more points, never fewer"""
    found = []
    for lane, beats in enumerate(case.lanes):
        decoder = model.Decoder()
        for beat in beats:
            if model.beat_kind(beat) != model.KIND_POINT:
                decoder.decode(beat, False)
                continue
            point = tuple(model.field(beat[1], low) for low in (0, 16, 32))
            if decoder.active is None or point == (0, 0, 0):
                continue
            vehicle = model.transform_point(decoder.active, *point)
            if vehicle is not None and model.inside_body(vehicle):
                found.append((lane, point, uncut(decoder.active, point).drop))
    return found


# cases written under the rules without the body cut
UNCUT_CASES = ("geometry",)


def check_body_cut(case):
    """E2 and E5: no workload point lies in the footprint, and in every case but the body cases every point in the
    footprint is dropped for another reason too, so the cut leaves its images and counters as they were. the
    body cases hold points that only the cut drops"""
    found = body_points(case)
    if case.name == "workload":
        assert not found, found[:4]
    if case.name in BODY_CASES:
        assert any(reason is None for _, _, reason in found), case.name
    else:
        assert all(reason is not None for _, _, reason in found), [point for point in found if point[2] is None]


def check_phase_locked(case, engine):
    """every firing of every lidar lands, kept, in one column, the same for all four lidars, and every four
    consecutive points of a lidar fall on one bank"""
    beats = len(block_beams())
    firings = PHASE_LOCKED_FRAMES * PHASE_LOCKED_FIRINGS
    columns = []
    for firing in range(firings):
        found = set()
        for lane, pose in enumerate(PHASE_LOCKED_POSES):
            transform = pose_transform(pose)
            start = 1 + len(model.config_packet(transform)) + firing * beats + firing // PHASE_LOCKED_FIRINGS
            points = case.lanes[lane][start:start + beats]
            results = [model.locate(transform, *(model.field(beat[1], low) for low in (0, 16, 32))) for beat in points]
            assert all(result.drop is None for result in results), (lane, firing)
            assert [result.row for result in results] == block_beams(), (lane, firing)
            found |= {result.column for result in results}
            banks = [model.cell_item(result.column, result.row, result.code).bank for result in results]
            assert all(len(set(banks[index:index + 4])) == 1 for index in range(0, beats, 4)), (lane, firing)
        assert len(found) == 1, (firing, found)
        columns.append(found.pop())
    assert columns == sorted(columns) and columns[-1] - columns[0] == 47, columns
    for source in range(LANES):
        for frame in range(PHASE_LOCKED_FRAMES):
            assert len(engine.frame_items(source, frame)) == PHASE_LOCKED_FIRINGS * beats, (source, frame)


def check_turning(case, engine):
    """every firing of every lidar is kept in one column with its own beam order. the first firings of the four
    lie in one partition, lidars 1 and 2 on the same banks and lidar 0 one bank ahead of them"""
    beats = model.ROWS
    for firing in range(TURNING_FRAMES * TURNING_FIRINGS):
        frame = firing // TURNING_FIRINGS
        partitions = set()
        banks = []
        for lane, pose in enumerate(PHASE_LOCKED_POSES):
            transform = pose_transform(pose)
            start = 1 + (frame + 1) * len(model.config_packet(transform)) + firing * beats + frame
            points = case.lanes[lane][start:start + beats]
            results = [model.locate(transform, *(model.field(beat[1], low) for low in (0, 16, 32))) for beat in points]
            assert all(result.drop is None for result in results), (lane, firing)
            assert [result.row for result in results] == turning_beams(lane), (lane, firing)
            assert {result.column for result in results} == {int(turning_column(lane, firing))}, (lane, firing)
            items = [model.cell_item(result.column, result.row, result.code) for result in results]
            partitions |= {item.destination for item in items}
            banks.append([item.bank for item in items])
        if firing == 0:
            assert len(partitions) == 1, partitions
            assert banks[1] == banks[2]
            assert all(ahead == (bank + 1) % model.BANKS for ahead, bank in zip(banks[0], banks[1]))
    for source in range(LANES):
        for frame in range(TURNING_FRAMES):
            assert len(engine.frame_items(source, frame)) == TURNING_FIRINGS * beats, (source, frame)


def check_aimed_mixed(case, engine):
    """every firing of every lidar is kept in its column with its own beam order, and every point goes to
    partition 0"""
    beats = model.ROWS
    for firing in range(AIMED_FRAMES * AIMED_FIRINGS):
        frame = firing // AIMED_FIRINGS
        for lane, pose in enumerate(PHASE_LOCKED_POSES):
            transform = pose_transform(pose)
            start = 1 + (frame + 1) * len(model.config_packet(transform)) + firing * beats + frame
            points = case.lanes[lane][start:start + beats]
            results = [model.locate(transform, *(model.field(beat[1], low) for low in (0, 16, 32))) for beat in points]
            assert all(result.drop is None for result in results), (lane, firing)
            assert [result.row for result in results] == turning_beams(lane), (lane, firing)
            assert {result.column for result in results} == {int(aimed_mixed_column(lane, firing))}, (lane, firing)
            items = [model.cell_item(result.column, result.row, result.code) for result in results]
            assert all(item.destination == 0 for item in items), (lane, firing)
    for source in range(LANES):
        for frame in range(AIMED_FRAMES):
            assert len(engine.frame_items(source, frame)) == AIMED_FIRINGS * beats, (source, frame)


def check_lagging(case, engine):
    """every point is kept in its column and row, and goes to partition 2"""
    for lane, pose in enumerate(PHASE_LOCKED_POSES):
        transform = pose_transform(pose)
        start = 1 + len(model.config_packet(transform))
        points = case.lanes[lane][start:start + LAGGING_FIRINGS * model.ROWS]
        results = [model.locate(transform, *(model.field(beat[1], low) for low in (0, 16, 32))) for beat in points]
        assert all(result.drop is None for result in results), lane
        assert [(result.column, result.row) for result in results] == \
            [(int(column), row) for column, row in lagging_points(lane)], lane
        items = [model.cell_item(result.column, result.row, result.code) for result in results]
        assert all(item.destination == LAGGING_PARTITION for item in items), lane
        assert len(engine.frame_items(lane, 0)) == LAGGING_FIRINGS * model.ROWS, lane


def check_flood(engine, partition, bank, counts, waiting):
    """every point is kept and goes to its bank, the lead-in one bank after another, the flooded bank's 1024
    cells all take points and every lidar holds cells of it, so a lost or corrupted point of any lidar can
    change the image"""
    assert bench_lead_in() == WAIT_LEAD_IN, bench_lead_in()
    cells = bank_cells(partition, bank)
    assert len(cells) == model.BANK_WORDS * model.SLOTS, len(cells)
    used = set()
    lead_in = set()
    for source in range(LANES):
        items = engine.frame_items(source, 0)
        start = WAIT_LEAD_IN if source == waiting else 0
        assert len(items) == start + counts[source], source
        for index, item in enumerate(items[:start]):
            assert (item.destination, item.bank) == (partition, lead_in_bank(bank, index)), (source, index)
            lead_in.add((item.bank, item.address, item.slot))
        assert all((item.destination, item.bank) == (partition, bank) for item in items[start:]), source
        used |= {(item.address, item.slot) for item in items[start:]}
    assert len(used) == len(cells), len(used)
    assert len(lead_in) == WAIT_LEAD_IN, len(lead_in)

    image = engine.readouts[0].image
    sensors = collections.Counter()
    for column, row in cells:
        value = model.image_cell(image, column, row)
        assert value & model.RANGE_EMPTY != model.RANGE_EMPTY, (column, row)
        sensors[(value >> 13) & 3] += 1
    assert all(sensors[sensor] > 0 for sensor in range(LANES)), sensors

    # the lead-in cells are the waiting lidar's alone
    filled = collections.Counter()
    for beat in image:
        for cell in range(4 * model.PARTITIONS):
            value = (beat >> (16 * cell)) & 0xFFFF
            if value & model.RANGE_EMPTY != model.RANGE_EMPTY:
                filled[(value >> 13) & 3] += 1
    assert sum(filled.values()) == len(cells) + WAIT_LEAD_IN, filled
    assert filled[waiting] == sensors[waiting] + WAIT_LEAD_IN, (filled, sensors)


def check_bank_wait(case, engine):
    check_flood(engine, BANK_WAIT_PARTITION, BANK_WAIT_BANK, BANK_WAIT_POINTS, BANK_WAIT_LANE)


def check_bank_wait_partition0(case, engine):
    check_flood(engine, PARTITION0_WAIT_PARTITION, PARTITION0_WAIT_BANK, PARTITION0_WAIT_POINTS,
                PARTITION0_WAIT_LANE)


def check_bank_wait_bank0(case, engine):
    check_flood(engine, BANK0_WAIT_PARTITION, BANK0_WAIT_BANK, BANK0_WAIT_POINTS, BANK0_WAIT_LANE)


def check_frame_end(case, engine):
    """every point is kept, and the points of each frame fall on 32 different banks"""
    for frame in range(FRAME_END_FRAMES):
        banks = [(item.destination, item.bank) for source in range(LANES) for item in engine.frame_items(source, frame)]
        assert len(banks) == LANES * FRAME_END_POINTS and len(set(banks)) == len(banks), (frame, banks)
    assert len(engine.readouts) == FRAME_END_FRAMES, len(engine.readouts)


def check_status_pulse(case, engine):
    """no frame is read out, and every counter but the inserted markers is above zero"""
    counts = engine.status()
    assert not engine.readouts
    assert counts[0] == 7 and all(counts[index] > 0 for index in range(16) if index not in range(8, 12)), counts
    assert counts[8:12] == [0, 0, 0, 0], counts


def check_readout_reset(case, engine):
    """after the reset frame 3 is the only frame, and the lanes count in it"""
    readouts = [readout for readout in engine.readouts if readout.epoch == engine.epoch]
    assert [readout.frame for readout in readouts] == [3], readouts
    assert engine.status()[0:8] == [1, 2, 3, 4, 1, 2, 3, 4], engine.status()


CASE_CHECKS = {"workload": check_workload, "readout": check_readout, "geometry": check_geometry,
               "geometry_cut": check_geometry,
               "status": check_status, "body": check_body,
               "phase_locked": check_phase_locked, "bank_wait": check_bank_wait,
               "bank_wait_partition0": check_bank_wait_partition0, "frame_end": check_frame_end,
               "status_pulse": check_status_pulse,
               "readout_reset": check_readout_reset, "turning": check_turning,
               "bank_wait_bank0": check_bank_wait_bank0, "aimed_mixed": check_aimed_mixed,
               "lagging": check_lagging}


def check_sweep(summaries):
    """the ingest_reset run replays ingest_reset_seek after a core reset. the last frame before it has the
    parity of the first frame after it, so any bank that kept its words through the reset changes the image"""
    engines = {case.name: (case, engine) for case, _, engine in summaries}
    _, before = engines["ingest_reset"]
    seek, after = engines["ingest_reset_seek"]
    expected = [readout.image for readout in after.readouts]
    for partition in range(model.PARTITIONS):
        for bank in range(model.BANKS):
            memory = [[[model.EMPTY_WORD] * model.BANK_WORDS for _ in range(model.BANKS)] for _ in range(model.PARTITIONS)]
            memory[partition][bank] = list(before.memory[partition][bank])
            images = [readout.image for readout in run_held_reset(seek, seek.holds, memory).readouts]
            assert images != expected, (partition, bank)


def generate(directory):
    summaries = []
    for builder in CASE_BUILDERS:
        case = builder()
        if case.name in UNCUT_CASES:
            model.BODY_CUT = False
            try:
                expected, engine = expect(case)
                CASE_CHECKS[case.name](case, engine)
            finally:
                model.BODY_CUT = True
        else:
            expected, engine = expect(case)
            check = CASE_CHECKS.get(case.name)
            if check:
                check(case, engine)
            check_body_cut(case)
        write_case(directory, case, expected)
        summaries.append((case, expected, engine))
    check_sweep(summaries)
    write_readme(directory, summaries)
    return summaries


# readme

def counter_table(expected):
    names = ["dropped", "configuration errors", "markers inserted", "beats discarded"]
    lines = ["==========================  ======  ======  ======  ======",
             "counter (status_select)     lane 0  lane 1  lane 2  lane 3",
             "==========================  ======  ======  ======  ======"]
    for group, name in enumerate(names):
        values = expected.counters[4 * group:4 * group + 4]
        cells = ["undef." if value == UNDEFINED else str(value) for value in values]
        label = f"{name} ({4 * group}-{4 * group + 3})"
        lines.append(f"{label:<26}  " + "  ".join(f"{cell:<6}" for cell in cells).rstrip())
    lines.append(lines[0])
    return "\n".join(lines)


def case_facts(case, expected, engine):
    lengths = ", ".join(str(len(lane)) for lane in case.lanes)
    points = ", ".join(str(point_count(lane)) for lane in case.lanes)
    frames = [readout.frame for readout in expected.readouts]
    numbers = ", ".join(f"{number:d}" for number in frames)
    first = expected.first_index
    last = first + len(expected.readouts) - 1
    text = [f"Entries per lane (FF entry excluded): {lengths}. Point beats per lane: {points}.",
            f"frames.memh holds readout frames {first} to {last} (frame numbers {numbers}).", ""]
    text.append(counter_table(expected))
    return "\n".join(text)


def write_readme(directory, summaries):
    facts = {case.name: case_facts(case, expected, engine) for case, expected, engine in summaries}
    details = {case.name: (case, expected, engine) for case, expected, engine in summaries}
    ingest_case, ingest_expected, ingest_engine = details["ingest_reset"]
    core_case, core_expected, _ = details["core_reset"]
    text = README.format(
        facts=facts,
        ingest_entry=ingest_case.reset.entry,
        core_entry=core_case.reset.entry,
        ingest_first=ingest_expected.first_index,
        ingest_last=ingest_expected.first_index + len(ingest_expected.readouts) - 1,
        ingest_frames=" and ".join(str(readout.frame) for readout in ingest_expected.readouts),
        ingest_total=len(ingest_engine.readouts),
        core_frames=" and ".join(str(readout.frame) for readout in core_expected.readouts),
        readout_writebacks=", ".join(str(readout.writebacks) for readout in details["readout"][2].readouts),
        flush_reach=FLUSH_REACH,
        held_reach=HELD_REACH,
        seek_holds=", ".join(str(hold) for hold in details["ingest_reset_seek"][0].holds),
        workload_readouts=len(details["workload"][2].readouts),
        phase_heights=", ".join(str(pose[3][2]) for pose in PHASE_LOCKED_POSES),
        phase_firings=PHASE_LOCKED_FIRINGS,
        phase_start=PHASE_LOCKED_START,
        phase_first_column=int(PHASE_LOCKED_START),
        phase_last_column=int(PHASE_LOCKED_START + (PHASE_LOCKED_FRAMES * PHASE_LOCKED_FIRINGS - 1) * PHASE_LOCKED_STEP
                              / COLUMN_DEGREES),
        readout_reset_long=READOUT_RESET_LONG,
        wait_bank=BANK_WAIT_BANK,
        wait_partition=BANK_WAIT_PARTITION,
        wait_points_low=BANK_WAIT_POINTS[0],
        wait_points_high=BANK_WAIT_POINTS[3],
        wait_lead_in=WAIT_LEAD_IN,
        frame_end_frames=FRAME_END_FRAMES,
        frame_end_points=FRAME_END_POINTS,
        p0_wait_bank=PARTITION0_WAIT_BANK,
        p0_wait_partition=PARTITION0_WAIT_PARTITION,
        p0_flood_points=PARTITION0_WAIT_POINTS[0],
        p0_waiting_points=PARTITION0_WAIT_POINTS[2],
        pulse_frames=INGEST_PULSES + 1,
        pulse_last=INGEST_PULSES - 1,
        bank0_wait_bank=BANK0_WAIT_BANK,
        bank0_wait_partition=BANK0_WAIT_PARTITION,
        bank0_flood_points=BANK0_WAIT_POINTS[0],
        bank0_waiting_points=BANK0_WAIT_POINTS[3],
        aimed_groups=", ".join(str(group) for group in AIMED_GROUPS[:-1]) + f" and {AIMED_GROUPS[-1]}",
        aimed_frames=AIMED_FRAMES,
        aimed_firings=AIMED_FIRINGS,
        turning_azimuths=", ".join(f"{azimuth:.2f}" for azimuth in TURNING_AZIMUTHS),
        turning_step=TURNING_STEP,
        turning_frames=TURNING_FRAMES,
        turning_firings=TURNING_FIRINGS,
        lagging_partition=LAGGING_PARTITION,
        lagging_points=f"{LAGGING_FIRINGS * model.ROWS:,}",
        lagging_firings=LAGGING_FIRINGS,
        lagging_first_points=", ".join(str(point) for point in LAGGING_FIRST_POINTS[:-1])
        + f" and {LAGGING_FIRST_POINTS[-1]}",
    )
    with open(os.path.join(directory, "README.rst"), "w") as output:
        output.write(text)


README = """Test cases
==========

Every case holds the beats that the testbench sends on the four ingest ports and the images and status
counters that the design must return. The files are written by ``python3 tests/gen_cases.py`` from the
reference model (model/rib_model.py), and ``python3 tests/gen_cases.py --check`` fails when the committed
files differ from what the generator and the model now produce.

The model drops every point in the vehicle's body footprint (the body cut), and every case is written
under that rule but geometry. geometry is written under the rules without the cut, which releases 1.0
and 1.1 were signed off with, and no run replays it; geometry_cut is the same case with its 100 cm
point, which lies in the footprint, moved out of it. body and body_markers test the cut. The generator
checks that every point of the other cases that lies in the footprint is dropped for another reason as
well, so the cut leaves their images and counters as they would be without it, and that no workload
point lies in the footprint.

Files
-----

=================  ======================================================================================
file               content
=================  ======================================================================================
lane0..3.memh      one entry a line, 20 hex digits: bits 79:72 control (00 a beat, FF end of stream),
                   bit 64 tlast, bits 63:0 tdata
frames.memh        the expected readout beats, 2048 lines of 64 hex digits a frame, beat 0 first, frames
                   in readout order
meta.memh          32-bit lines: [0] number of frames in frames.memh, [1] readout index of its first frame,
                   [2..17] status_count for status_select 0 to 15 after the last frame (FFFFFFFF where
                   not exact); reset cases add [18] the number of resets (1), [19] the lane and [20] the
                   entry that place the reset, and ingest_reset_seek adds [21..24] the entry at which
                   each lane is held. ingest_pulse has the number of its resets in [18], 0 in [19], its
                   first hold entry in [20] and the hold entry of lane s for reset k in [21 + 4k + s].
                   readout_reset, whose reset the testbench places from the port timing, has no reset
                   words
=================  ======================================================================================

Running a case
--------------

The testbench presents each lane's entries in order on its ingest port, one beat per accepted transfer,
until the FF entry. Lanes run independently, and any case may be run with gaps in tvalid, except that
the workload is measured with tvalid high whenever a lane has an entry left. Readout
frames are counted from 0 at the end of the last core reset (the reset at the start of the run counts),
and readout frame i of the design is compared with frame i - meta[1] of frames.memh, bit for bit,
for every i from meta[1] to meta[1] + meta[0] - 1. Earlier readout frames are accepted without a check.
The status counters are read once the last checked frame's last beat (tlast) has been accepted and
every lane has reached its FF entry. Every stream ends on a marker that closes the last checked frame, so
nothing is in flight by then.

The first marker of every lane after a core reset only synchronizes the lanes: the design discards it and
everything before it, and the frame after it is the first one read out. Unless a case says otherwise the
first marker is numbered 0, so readout frame i is frame number i + 1.

In a reset case the testbench applies the reset (an ingest reset in ingest_reset, a core reset in
core_reset) once the lane named in meta[19] has had its entries 0 to meta[20] - 1 accepted. The other
lanes are not stopped. The reset is asserted as soon as that is seen, without waiting for the design
to drain, held for a few cycles of its own clock and released. Every lane then goes on from its first
entry not yet accepted, presenting it in the first cycle in which its tready is high again. Beats that
were accepted before the reset but had not reached the lane logic are lost. A readout under way when a
core reset is asserted is abandoned. Each case's reset point is placed so that the exact frames do not
depend on where the other lanes stand or on how many beats the reset removes.

In ingest_reset_seek the lanes are held instead. Each lane stops presenting beats at its hold entry,
and once every lane stands there and lane sync has read what it takes, the ingest reset is asserted
and every lane goes on from its hold entry. Each lane's position at the reset is therefore exact.
ingest_pulse does the same before each of its resets.

Cases
-----

workload
~~~~~~~~

The sustained four-lidar replay (R1, R10, M3): the testbench measures FIGURE points_per_cycle on it and
records the activity for power. Every stream is a frame of sweeping lidars and a frame with all four
lidars aimed at partition 0, each preceded by the synchronizing marker 0. Each lidar sends ten
configuration packets a frame (one per sweep, the pose moving a little between sweeps, as motion
compensation does). In frame 1 every lidar turns once around from its own yaw (0, 90, 180 and 270
degrees), two firings of 64 rows per column on every 16th column, lidars 0 and 2 with ascending and
lidars 1 and 3 with interleaved beam order, so every bank of every partition takes points. In frame 2
every lidar fires four times per column in the columns that partition 0 owns, with interleaved beams,
starting at local groups 0, 8, 16 and 24, which is the aimed pairs pattern of the bank queue study
with its lidars in different local groups. Both frames ({workload_readouts} readout frames) are exact. The figure
counts point beats read from the FIFOs (M3), so a point dropped after the transform would still count;
in this replay none is dropped, and no point lies in the body footprint, which the generator checks.

{facts[workload]}

geometry_cut and geometry
~~~~~~~~~~~~~~~~~~~~~~~~~

Quantization and the range path (R2, M1, M2, M4). In frame 1 every lane sends, under its own
transform (lane 0 identity, the others rotated in yaw, pitch and roll and translated), the point
nearest the lower edge and the point nearest the upper edge of every row, found by searching along
a vertical line in the vehicle frame so that one step further (1 cm in vehicle height) falls into
the next row. Every point has a cell of its own. Lane 0 then sends one point just below row 0 and one
just above row 63, both dropped. In frame 2 lane 0 sends points on the four axes and 1 cm either side
of them, which exercise the azimuth pre-rotation; lane 1 sends points at 110, 250, 1000, 4000, 12000,
25000 and 32000 cm; lane 2 sends the M1 points at 32,760 cm (kept, range code 8190 on the x axis)
and 32,764 cm (dropped) along several axes; lane 3 sends a sensor-frame zero point under a translation
of (300, 0, 20) cm (dropped, the cell of the mount position stays empty), the M4 points 32,700 cm with
200 cm of translation on both sides (dropped for range; a 16-bit wrap would fill cells near columns
256 and 0), and points that saturate a coordinate under coefficients near 2.0 (dropped). All
frames are exact.

Every point within 100 cm lies in the body footprint, so geometry_cut, which the geometry and shift runs
replay, has its shortest range at 110 cm side-on, aimed at column 135, row 44, outside the footprint.
geometry has it at 100 cm, aimed at column 7, row 20, and is written under the rules without the cut.
The 100 cm point itself is sent in the body case, where it is dropped.

{facts[geometry_cut]}

geometry: {facts[geometry]}

ties
~~~~

The merge key and same-word forwarding (R5). Each lane has its own pose; every tie point is searched so
that the model bins it into the named cell with the named range code. In frame 1 cells at columns 100
and 110 of row 30 get range code 500 from lanes 0 and 2, once with lane 0 first and once with lane 2
first, and cells at columns 120 and 130 of row 31 the same from lanes 1 and 3. Between the first and the
second point of a pair each lane sends 96 filler points, so the arrival order in the bank is the order
in the streams. The cell at column 140 of row 32 gets the same code from all four lanes at once. Cells
at columns 150 and 160 of row 33 get code 400 from lane 3 and code 401 from lane 0, in both orders, so
the nearer return wins over the lower sensor. The lower sensor wins every tie. Every lane also sends,
first and again after its late pairs in each frame, eight back-to-back points into the word of columns
200 to 203 of row 25 (every slot twice) and six into slot 1 of the word of columns 300 to 303 of row 26,
so several sources hit one word in consecutive cycles and the bank must forward its merged word. Each
frame then ends on every lane with twelve points into the lane's slot of the word of columns 0 to 3 of
row 0, each nearer than the one before. That word is in bank 0 of partition 0, which the readout reads
first, and the four lanes keep that bank's queue full up to their markers. A drained report sent before
the bank has merged them starts the readout early, and the word then shows an older point. Frame 2
repeats the pairs in the other order with codes 20 higher, so a value left from frame 1 must not win.
Frame 2 starts on every lane with sixteen points into two words of each bank of one partition (lane s,
partition s), rows 36 and 44 of one column group: four into every slot of the first word, eight
alternating between the words, then four into the second word, some nearer and some farther than the
stored cell. The lanes' FIFOs are full when frame 2 starts, so the points reach the bank one a cycle,
its queue stays full and the bank reads three points in consecutive cycles. Of any three alternating
points the third meets its word only in the word written in the cycle before, the merge base of the
protocol model's fault P4. All frames are exact.

{facts[ties]}

config
~~~~~~

Configuration packet rules (M5, S3). Three transforms are used: A (translated), B (yaw 90 degrees)
and C (yaw 180 degrees, pitch 5 degrees, other translation). Packets carrying C are always broken,
so a point that lands where C would put it shows a partly taken packet. Lane 0 sends points before
any packet (dropped), a header with tlast, packet A, packets cut short by tlast on the second and the
third payload beat, packets with one and with two payload beats too many, and finally packet B, with
probe points after each. Lane 1 sends packet A, a run of stray payload beats, a single stray payload
with tlast, a header cut by a point (the point uses A, and the payload beats that follow are a stray
run), and ends frame 1 with a header and two payloads cut by the marker. Lane 2 sends a packet cut by
the header of a complete packet B, a stray payload followed by a complete packet A (the discard ends
at the header, which is taken, so A becomes active without a second error), and a stray run ended by
a point. Lane 3 sets reserved bits 61:48 in its header, payload and point beats and
other bits in its marker, and sets tlast on points and markers; its packet B is complete and is used.
In frame 2 each lane sends probe points under the transform still active from frame 1, and lanes 0
to 3 end with a header and 0 to 3 payload beats cut by the final marker. Both frames are exact.

{facts[config]}

readout
~~~~~~~

Readout cleaning and write-back (R3, R4). Frame 1 writes one cell in every word of the image (lane s
fills rows 16s to 16s+15, one cell per column group). Frame 2 writes a second cell into every eighth
word and leaves every other cell of frame 1 in place. Frame 3 is marker-only. Readout frame 0 needs no
write-back; readout frames 1 and 2 write back every one of the 8192 words (model write-back counts
per readout frame: {readout_writebacks}), and readout frame 2 must come out empty at parity 0,
although frame 1 used the same parity, so a write-back that is lost shows up as a cell of frame 1.
The testbench runs this case twice: once with readout_tready always high, where each image must
leave within 2048 + L cycles of its first word request (R4), and once with readout_tready low at every
row boundary, for one cycle when the first beat of an even row is valid and for two cycles when the
first beat of an odd row is valid (R3), where the images must be the same. All frames are exact.

{facts[readout]}

frame_end
~~~~~~~~~

The time from the closing markers to the first readout beat, replayed by the readout run after its three
passes, with no ingest gaps and readout_tready high. The lidars are mounted as in phase_locked. Each of
{frame_end_frames} frames holds {frame_end_points} points of every lidar. Point k of lidar s falls in partition k mod 4
and bank 2s + k div 4, at the centre of a random cell of that bank, with a random range between 10 and
80 m. The 32 points of a frame therefore cover every bank of every partition once, and no two of them meet
in a bank. The testbench holds every lane at the first point of a frame until the readout of the frame
before has ended, so each frame's points and closing markers arrive together. The generator checks that
every point is kept and that the banks of each frame differ. All frames are exact.

{facts[frame_end]}

markers
~~~~~~~

Marker-only frames (R8, S2). Frame numbers start at 252 (hex FC) and wrap through 255 to 0. The
first frame after reset (frame 253) is marker-only, so its markers reach the partitions during
their initialization sweep, and frame 254 is marker-only too. In frame 255 lane 1 alone sends one
firing; frames 0 and 1 are marker-only on every lane, back to back; in frame 2 every lane sends a
firing. All six readout frames are exact, the empty ones as all-empty images of their parity.

{facts[markers]}

ingest_reset
~~~~~~~~~~~~

An ingest reset in mid-traffic (R6, M6, S2, S5). Frames 1 to 7 follow the synchronizing marker 0.
Every frame on every lane holds three leading points, a configuration packet, half of its points, a
second configuration packet, the other half and the marker, so the leading points use the last
transform of the frame before. Frames 1 and 2 have 200 points a lane. In frame 3 lane 0 has 400
points and lanes 1 to 3 have 10, 24 and 40, so lanes 1 to 3 send marker 3 long before lane 0
reaches its reset entry {ingest_entry}, inside frame 3's second packet after the header and two
payloads (a half-decoded packet, its last beats likely still in the FIFO). From their marker 3 on,
lanes 1 to 3 are held until frame 3 closes, which needs lane 0's marker 3 from after the reset, so
each has at most {held_reach} more entries accepted: lanes 1 and 2 stay inside their frame 4 of 400
points with marker 3 past the FIFO, and lane 3, whose frame 4 has 60 points, has its marker 4 inside
the FIFO or just past it.

After the flush every lane discards beats up to its next marker that is not behind its expected frame,
inserting markers for frames whose marker was flushed, and its decoder drops the points before its
next complete packet: the leading points of frame 4 on lane 0, of frame 5 on lanes 1 and 2, and none
on lane 3, whose frames 5 and 6 have no leading points because it restarts at marker 4 or 5. Frames
{ingest_frames} are exact, readout frames {ingest_first} and {ingest_last} of the {ingest_total} that
the design reads out; earlier frames depend on timing and are not checked. The generator checks that
they, and the drop and configuration error counters, are the same for every position of lanes 1 to 3
within {held_reach} entries after their marker 3, of lane 0 within 6 entries after its reset entry,
and for every number of beats up to {flush_reach} before those positions that the flush removes. The
inserted and discarded beat counters depend on them and are not defined.

Frame 7 ends on lane s with one point into each bank of partition s, in row 41. Its readout has parity
0, as does the first frame after a core reset. The ingest_reset run replays ingest_reset_seek after this
case, and the core reset between them must clear these cells through the initialization sweep. The
generator checks that the frame of ingest_reset_seek changes if any one of the 32 banks keeps its words
through that reset.

{facts[ingest_reset]}

ingest_reset_seek
~~~~~~~~~~~~~~~~~

An ingest reset before the lanes agree (S2, S5). Lane 0 sends three points and marker 250, lane 1
marker 251 and a header with two payloads, and both then send points into their FIFOs while they
wait. Lanes 2 and 3 send only points, and lane 2 a header, so they are still seeking their first
marker. The testbench holds every lane at its hold entry ({seek_holds}), resets, and every lane
resumes with marker 20, a configuration packet, one firing and marker 21. The reset returns every
lane to SEEK and drops the recorded numbers 250 and 251, and the flush removes what lanes 0 and 1
had waiting, so every lane's first marker is 20 and frame 21 is the only frame, exact as readout
frame 0. A design that sent the lanes to RESEEK would insert or discard markers, and one that let
a lane lose its marker 20 would start at frame 22. The generator checks that the image changes if
any lane loses its first beat after the reset. The beats that SEEK discarded before the reset stay
counted, so every counter is exact.

{facts[ingest_reset_seek]}

core_reset
~~~~~~~~~~

A core reset in mid-traffic, with frame numbers continuing across it (R8, S2, S5). The streams have
the shape of ingest_reset, with other ranges, frames 1 to 6, and frame 4 of 400 points on lanes 1 to
3. Lane 0's reset entry is {core_entry}, inside frame 3's second packet. At the reset lanes 1 to 3
stand inside frame 4, as in ingest_reset. After the reset every lane discards up to and including its
first marker, 3 on lane 0 and 4 on lanes 1 to 3, so the first frame is 5. Lanes 1 to 3 run on, and
lane 0 skips up to and including marker 4. Frames {core_frames} are exact and are readout frames 0
and 1 after the reset; the leading points of frame 5 are dropped on every lane, since no packet has
been taken since the reset. Readout frames before the reset are not checked. The counters, which the
reset clears, are exact except the discarded beats, which depend on where each lane stands.

{facts[core_reset]}

status
~~~~~~

Status counters and lane synchronization (S2). Lane 0 starts with three points and a header before
its first marker (3); lane 1 starts at marker 2, followed by a frame 3 with points and marker 3;
lane 2 starts at marker 3; lane 3 with markers 1, 2 and 3. The first frame is therefore 4: lanes 0
and 2 run on, lanes 1 and 3 skip up to and including marker 3, counting what they discard. In frame
4 lane 0 drops a point sent before its first packet, lane 1 two zero points, lane 2 three points
outside the rows, and lane 3 two points beyond the longest range and two saturated ones; lanes 0 to
3 send 4, 3, 2 and 1 headers with tlast. Lane 2 then sends marker 4 again and marker 133 (both
behind, discarded), and marker 4 once more after its marker 5. Every lane sends points for frames 5
to 8 and ends on marker 9, but lane 0 leaves out marker 8, lane 1 markers 5 and 6, lane 2 markers 6
to 8 and lane 3 markers 5 to 8, so the design inserts 1, 2, 3 and 4 markers and the points of the
missing frames fall into the frame that the next real marker closes. Every lane also starts with
zero points before its first marker and sends more zero points and headers with tlast in frame 4, so
that its dropped, configuration error and discarded counts are 63 + 64 times the lane number, which
sets bits 0 to 5 of each counter. Frames 4 to 9 are exact. Under lane 2's transform its two points
above and below the vehicle, (100, 0, 3000) and (100, 0, -3000), also lie in the body footprint; each is
counted once, so the counters are those that the rules without the cut give.

{facts[status]}

body
~~~~

The vehicle-body cut (E1 and E6 of the design review), replayed by the geometry run after geometry_cut:
no ingest gaps, tvalid high whenever a lane has a beat, readout_tready high. Every lane
uses the geometry case's transform (lane 0 the identity, the others rotated in yaw, pitch and roll and
translated), and every position below is in the vehicle frame. In frame 1 every lane sends each side of
the footprint at its bound (x = 250 or -250, y = 100 or -100 cm; dropped) and one centimetre outside it
(kept), at four places along the side; the four corners with each coordinate at its bound or one
centimetre outside (one dropped, three kept); a bumper edge at x = 240 and y = 60 cm with the signs of
the lane's corner, 40 cm high (range 250.6 cm, row 60 or 61, kept by a near-range sphere of 250 cm and
dropped by the footprint); low obstacles just outside the footprint (a kerb 0 to 15 cm high 1 to 4 cm
beside each long side, and a low step 1 and 3 cm ahead of and behind it; kept); five points with a
second reason, each counted once (in the footprint and outside the rows above and below, a saturated
height, a zero point mounted in the footprint, and a height beyond the longest range outside the rows);
and a body point last. Lane 1 also sends geometry's point at 100 cm (dropped). Under the rules without
the cut every point of the frame but those with two reasons would have a cell of its own, so a body
point that is kept, or a point outside that is dropped, changes the image. In frame 2 every lane sends
four firings of 64 beams in which beams strike the body, among the scene's points at full rate:
alternate beams on lane 0, pairs on lane 1, runs of eight and twelve on lane 2 and every third beam on
lane 3, with a body point last. In frame 3 every lane sends 16 beams and a body point, then, before the
marker, a zero point (lane 0), a point outside the rows (lane 1), a saturated point (lane 2) or a point
in the footprint with a saturated height (lane 3). Frame 4 has markers only. All frames are exact.

{facts[body]}

body_markers
~~~~~~~~~~~~

Markers after body points (E3 of the design review), replayed by the markers run after the markers case
and a core reset: 20% ingest gaps, readout_tready random. A marker loads no row sums, so the transform's last stage reads, for
a marker, the sums of the last point that loaded them, and the body term is masked by the marker flag.
Each lane has one transform (yaws 25, 115, 205 and 295 degrees, translated). In frames 1 to 8 but 3 each
lane sends 16 beams of the scene (in frame 6 lane 1 sends six body points instead), in frames 1 and 2 a
body point at its corner of the footprint, and ends before its marker on one of: a body point; a body
point and a zero point (dropped at decode, it loads nothing, so the marker reads the body point's sums); a
body point and a point outside the rows; a body point and a saturated point; a body point and a point in
the footprint with a saturated height. Every lane ends on each of these at least once, and every lane
ends frame 8 on a body point and a zero point. Frame 3 has markers only, right after the endings of frame
2. All frames are exact: a marker that were cut would merge two frames, and one that were counted would
raise its lane's dropped counter.

{facts[body_markers]}

phase_locked
~~~~~~~~~~~~

Four phase-locked lidars aimed at one partition at the full rate, run as ``+test=phase_locked``: no ingest
gaps, tvalid high whenever a lane has a beat, readout_tready high. The four lidars are stacked on one mast
(identity rotation, mounted {phase_heights} cm high), so a sensor azimuth is the vehicle azimuth. Each lidar
fires {phase_firings} times a frame for three frames, the column stepping 0.35 degrees per firing from
column {phase_start}, and every firing of all four lidars lands in the same vehicle column (columns
{phase_first_column} to {phase_last_column}), so in one partition and one local column group. Each firing is
64 points in the row order 0, 16, 32, 48, 1, 17, 33, 49, ... 15, 31, 47, 63 (four laser blocks fired
together), so every four consecutive points of a lidar fall on one bank, and ranges are random between 10
and 80 m. The generator checks the column of every firing of every lidar, the row order and the banks. The
testbench measures the point rate as for the workload figure and requires at least 2.4 points per core
cycle. All frames are exact.

{facts[phase_locked]}

bank_wait
~~~~~~~~~

The bounded wait of the bank arbitration, replayed by the phase_locked run after the phase_locked case and
a core reset: no ingest gaps, readout_tready high. The lidars are mounted as in phase_locked. Lidars 0 to 2
send {wait_points_low} points each to bank {wait_bank} of partition {wait_partition}, each at the centre of one of the bank's 1024 cells
(its 256 words, four cells each), with a random range between 10 and 80 m. Each lidar visits the cells in a
random order of its own, every cell once before any cell again. Lidar 3 first sends a lead-in of {wait_lead_in} points
to the other seven banks of the partition in turn, each point at a cell of its own, and then {wait_points_high}
points to bank {wait_bank} in the same way as the others.

The lead-in is taken without contention while lidars 0 to 2 share bank {wait_bank}, so lidar 3 has had more points
taken in the frame than each of them until well after the testbench's window and never gets first place.
Its points in bank {wait_bank} are therefore taken only through the bound on the wait. The testbench counts the
same lead-in and opens its window only once no lead-in point can be left in lane 3.

The generator checks that every point is kept and lands in its bank, the lead-in in turn, that every
cell of bank {wait_bank} takes points and every lidar holds cells of it, that the cells of the lead-in hold lidar
3's points alone, and that the testbench counts the same lead-in. The frame is exact.

{facts[bank_wait]}

bank_wait_partition0
~~~~~~~~~~~~~~~~~~~~

The bounded wait of the bank arbitration in partition 0, replayed by the phase_locked run after bank_wait
and a core reset: no ingest gaps, readout_tready high. It is built as bank_wait, with a random order and
ranges of its own, but in bank {p0_wait_bank} of partition {p0_wait_partition} with lidar 2 waiting. Lidars 0, 1 and 3 send
{p0_flood_points} points each to that bank, and lidar 2 sends the same lead-in to the other banks of the partition and
then {p0_waiting_points} points to that bank. Lidars on both sides of lidar 2 in number flood the bank, and its points
there are taken only through the bound on the wait. The generator checks the same as for bank_wait. The
frame is exact.

{facts[bank_wait_partition0]}

status_pulse
~~~~~~~~~~~~

Counts for the status counters around short core resets (S2), replayed by the status run before each of
its short core resets. Lane s sends s + 2 zero points, marker 0, 7 + s points before any configuration
packet (dropped, no active transform) and s + 1 headers with tlast (configuration errors), and no further
marker, so no frame is read out. Every counter but the inserted markers is above zero.

{facts[status_pulse]}

readout_reset
~~~~~~~~~~~~~

A core reset at the start of a readout, or in mid-readout (R8, S2, S5), placed by the testbench from the
port timing of the readout of frame 1, so meta.memh has no reset words. Frame 1 is one firing of 16 beams
a lane. Frame 2 is {readout_reset_long} full firings a lane, longer than a lane held after marker 1 can have
accepted ({held_reach} entries), so every lane is inside frame 2 at the reset. After the reset every lane
discards up to and including marker 2, and frame 3 is the first frame: lane s sends s + 1 points before its
configuration packet (dropped, no packet has been taken since the reset), one firing of 32 beams and s + 1
headers with tlast. Frame 3 is exact as readout frame 0 after the reset, and the counters, which the reset
clears, are exact except the discarded beats, which depend on where each lane stands. The generator checks
them for every position of every lane within {held_reach} entries after its marker 1.

{facts[readout_reset]}

ingest_pulse
~~~~~~~~~~~~

Ingest resets shorter than a clk_ingest period, replayed by the ingest_reset run after ingest_reset_seek
and a core reset: no ingest gaps, readout_tready high. Each lane of frames 1 to {pulse_frames} sends a
configuration packet, 16 points, a second packet, 16 more points and the marker, one firing of 32 beams a
frame under the poses of the reset cases. Before reset k (k from 0 to {pulse_last}) every lane is held in frame k + 1 at one of four entries:
its marker, the second packet's header, that packet's second payload beat, or the sixth point of the
first half. Lane s takes the entry (k + s) mod 4 of that list, so each reset has one lane at each kind
and each lane meets every kind twice. The entry a lane offers through the reset is the first that lane
sync takes in RESEEK. A held marker is taken and the lane's frame stays whole, and any other held entry
is discarded with the rest of the frame up to the marker. The generator checks that losing the held
entry of any lane at any reset changes the frames or the discard counters. Frame {pulse_frames} follows
the last reset. All frames are exact.

{facts[ingest_pulse]}

turning
~~~~~~~

Four lidars that turn together with mixed channel orders, replayed by the phase_locked run after
bank_wait_partition0 and a core reset: no ingest gaps, readout_tready high. The lidars are mounted as in
phase_locked. They start at vehicle azimuths {turning_azimuths} degrees and step {turning_step} degrees a
firing, and each sends {turning_frames} frames of {turning_firings} firings of 64 points, with a
configuration packet after every marker. Lidars 0, 1 and 2 fire in the four-block order of phase_locked
and lidar 3 in ascending order. Only the first firing of the four lidars lies in one partition, with
lidars 1 and 2 on the same banks and lidar 0 one bank ahead of them. Lidar 3 starts 3.86 columns into its
column group of four and lidars 0 to 2 less than one column into theirs, so lidar 3 enters each next
group 6 or 7 firings before them and is in the next partition in most firings. Ranges are random between
10 and 80 m. The generator checks that every firing of every lidar is kept in one column, the row order,
and the partition and banks of the first firing. The testbench measures the point rate as for the
workload figure, from the replay's own first point beat, and requires at least 2.4 points per core cycle.
All frames are exact.

{facts[turning]}

bank_wait_bank0
~~~~~~~~~~~~~~~

The bounded wait in bank {bank0_wait_bank} of partition {bank0_wait_partition}, replayed by the phase_locked run after turning and a core
reset: no ingest gaps, readout_tready high. It is built as bank_wait, with a random order and ranges of
its own. Lidars 0 to 2 send {bank0_flood_points} points each to that bank, and lidar 3 sends the same lead-in to the
other banks of the partition and then {bank0_waiting_points} points to that bank. The other flood cases leave this bank
without contention. Here lidar 3 becomes urgent again and again while lidars 0 to 2 request the bank,
so the order of urgent and other inputs is exercised in the arbitration of bank 0. The generator checks
the same as for bank_wait. The frame is exact.

{facts[bank_wait_bank0]}

aimed_mixed
~~~~~~~~~~~

Four lidars aimed at partition 0 with mixed channel orders, replayed last by the phase_locked run after
bank_wait_bank0 and a core reset: no ingest gaps, readout_tready high. The lidars are mounted as in
phase_locked, and every firing lands in a column that partition 0 owns. Lidars 0 to 3 start at local
column groups {aimed_groups} of the partition. Each fires twice in a column and then moves to the
partition's next column. Each lidar sends {aimed_frames} frames of {aimed_firings} firings of 64 points, with a configuration
packet after every marker. Lidars 0, 1 and 2 fire in the four-block order of phase_locked and lidar 3 in
ascending order. All four lanes share the eight banks of partition 0, so the rate depends on how first
place passes among them. Ranges are random between 10 and 80 m. The generator checks that every firing
of every lidar is kept in its column with its row order, and that every point goes to partition 0. The
testbench measures the point rate as for turning and requires at least 2.4 points per core cycle. All
frames are exact.

{facts[aimed_mixed]}

lagging
~~~~~~~

Four lidars aimed at partition {lagging_partition} with mixed channel orders, one of which can fall behind
the others, run as ``+test=lagging``: no ingest gaps, readout_tready high. The lidars are mounted as in
phase_locked. Each sends marker 0, a configuration packet, {lagging_points} points and marker 1. Each
lidar fires {lagging_firings} firings of 64 points, four in each column, in increasing order over the
columns that partition {lagging_partition} owns, lidar s from the partition's owned column 32s (counting
its owned columns from 0). Lidars 0, 2 and 3 fire in the four-block order of phase_locked and lidar 1 in
pairs (rows 0, 32, 1, 33 and so on). Each lidar starts part-way through its sequence of points and wraps
around to its start, at points {lagging_first_points}. Ranges are random between 10 and 80 m. The
generator checks that every point is kept in its column and row and goes to partition
{lagging_partition}. The testbench replays the case from six start phases of clk_ingest against clk_core,
measures the point rate of each replay as for turning and requires at least 2.4 points per core cycle.
The frame is exact in every replay.

{facts[lagging]}
"""


def check(directory):
    with tempfile.TemporaryDirectory() as scratch:
        generate(scratch)
        differences = []
        for root, _, files in os.walk(scratch):
            for name in files:
                fresh = os.path.join(root, name)
                committed = os.path.join(directory, os.path.relpath(fresh, scratch))
                if not os.path.exists(committed) or not filecmp.cmp(fresh, committed, shallow=False):
                    differences.append(os.path.relpath(fresh, scratch))
        for name in differences:
            print(f"differs: {name}")
        print(f"cases: {0 if differences else 1} passed, {1 if differences else 0} failed")
        return not differences


def main():
    parser = argparse.ArgumentParser(description="write the test cases and their expected images from the model")
    parser.add_argument("--check", action="store_true", help="compare the committed cases with fresh ones")
    parser.add_argument("--output", default=CASES, help="cases folder (default tests/cases)")
    arguments = parser.parse_args()
    if arguments.check:
        return 0 if check(arguments.output) else 1
    staging = arguments.output + ".new"
    shutil.rmtree(staging, ignore_errors=True)
    os.makedirs(staging)
    generate(staging)
    shutil.rmtree(arguments.output, ignore_errors=True)
    os.rename(staging, arguments.output)
    return 0


if __name__ == "__main__":
    sys.exit(main())
