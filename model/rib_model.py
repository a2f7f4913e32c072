#!/usr/bin/env python3
import argparse
import collections
import math
import sys

KIND_POINT = 0
KIND_MARKER = 1
KIND_HEADER = 2
KIND_PAYLOAD = 3

LANES = 4
PARTITIONS = 4
ROWS = 64
COLUMNS = 512
BANKS = 8
BANK_WORDS = 256
READOUT_BEATS = 2048
SLOTS = 4

RANGE_EMPTY = 0x1FFF
EMPTY_WORD = 0x1FFF1FFF1FFF1FFF
ROW_OFFSET = 48
COEFFICIENT_ONE = 1 << 14
K_GAIN_Q14 = 26981
RANGE_SCALE_Q24 = 386669
COORDINATE_WIDTH = 18
CORDIC_WIDTH = 24
ANGLE_WIDTH = 20
ATAN_TABLE = (131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304,
              652, 326, 163, 81, 41, 20, 10, 5)
FRAME_NUMBERS = 256
COUNTER_MAX = 0xFFFF

# release 1.2 (ECO 1): the vehicle's body footprint in cm of the vehicle frame, bounds included, whatever z.
# BODY_CUT False gives release 1.1's rules, which lack the cut
BODY_X_LIMIT = 250
BODY_Y_LIMIT = 100
BODY_CUT = True

Bin = collections.namedtuple("Bin", "column row code drop")
Item = collections.namedtuple("Item", "destination bank address slot code")
Readout = collections.namedtuple("Readout", "epoch index frame image writebacks")


def wrap(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value


def field(data, low):
    return wrap(data >> low, 16)


# beats

def point_beat(x, y, z, tlast=0, reserved=0):
    data = (KIND_POINT << 62) | (reserved << 48)
    data |= (x & 0xFFFF) | ((y & 0xFFFF) << 16) | ((z & 0xFFFF) << 32)
    return (tlast, data)


def marker_beat(number, tlast=0, reserved=0):
    return (tlast, (KIND_MARKER << 62) | (reserved << 8) | (number & 0xFF))


def header_beat(tlast=0, reserved=0):
    return (tlast, (KIND_HEADER << 62) | (reserved << 48))


def payload_beat(values, tlast=0, reserved=0):
    data = (KIND_PAYLOAD << 62) | (reserved << 48)
    for position, value in enumerate(values):
        data |= (value & 0xFFFF) << (16 * position)
    return (tlast, data)


def beat_kind(beat):
    return beat[1] >> 62


def marker_number(beat):
    return beat[1] & 0xFF


def config_packet(transform):
    beats = [header_beat()]
    for index in range(4):
        beats.append(payload_beat(transform[3 * index:3 * index + 3], tlast=int(index == 3)))
    return beats


def pose_transform(yaw, pitch, roll, translation):
    """rotation R = Rz(yaw) Ry(pitch) Rx(roll) in degrees, vehicle point = R sensor point + translation"""
    matrix = rotation_matrix(yaw, pitch, roll)
    coefficients = []
    for row in matrix:
        for value in row:
            coefficients.append(max(-32768, min(32767, round(value * COEFFICIENT_ONE))))
    return tuple(coefficients) + tuple(round(value) for value in translation)


def rotation_matrix(yaw, pitch, roll):
    cos_yaw = math.cos(math.radians(yaw))
    sin_yaw = math.sin(math.radians(yaw))
    cos_pitch = math.cos(math.radians(pitch))
    sin_pitch = math.sin(math.radians(pitch))
    cos_roll = math.cos(math.radians(roll))
    sin_roll = math.sin(math.radians(roll))
    return ((cos_yaw * cos_pitch,
             cos_yaw * sin_pitch * sin_roll - sin_yaw * cos_roll,
             cos_yaw * sin_pitch * cos_roll + sin_yaw * sin_roll),
            (sin_yaw * cos_pitch,
             sin_yaw * sin_pitch * sin_roll + cos_yaw * cos_roll,
             sin_yaw * sin_pitch * cos_roll - cos_yaw * sin_roll),
            (-sin_pitch, cos_pitch * sin_roll, cos_pitch * cos_roll))


IDENTITY = pose_transform(0, 0, 0, (0, 0, 0))


# range path

def transform_point(transform, x, y, z):
    """vehicle coordinates, or None when one saturates"""
    result = []
    for j in range(3):
        total = transform[3 * j] * x + transform[3 * j + 1] * y + transform[3 * j + 2] * z
        value = ((total + 8192) >> 14) + transform[9 + j]
        if value < -(1 << (COORDINATE_WIDTH - 1)) or value >= (1 << (COORDINATE_WIDTH - 1)):
            return None
        result.append(value)
    return tuple(result)


def inside_body(vehicle):
    """the rounded vehicle x and y, as the transform's stage 4 compares them, within the body footprint"""
    return -BODY_X_LIMIT <= vehicle[0] <= BODY_X_LIMIT and -BODY_Y_LIMIT <= vehicle[1] <= BODY_Y_LIMIT


def cordic_vectoring(x, y, angle):
    for shift, step in enumerate(ATAN_TABLE):
        if y >= 0:
            x, y, angle = x + (y >> shift), y - (x >> shift), angle + step
        else:
            x, y, angle = x - (y >> shift), y + (x >> shift), angle - step
        x = wrap(x, CORDIC_WIDTH)
        y = wrap(y, CORDIC_WIDTH)
        angle %= 1 << ANGLE_WIDTH
    return x, y, angle


def azimuth_stage(vehicle_x, vehicle_y):
    """azimuth (2^20 per turn) and horizontal range (quarter cm times K)"""
    x = vehicle_x << 2
    y = vehicle_y << 2

    # pre-rotation into the right half plane
    if x < 0 and y >= 0:
        x, y, angle = y, -x, 1 << 18
    elif x < 0:
        x, y, angle = -y, x, 3 << 18
    else:
        angle = 0

    x, _, angle = cordic_vectoring(x, y, angle)
    return angle, x


def scale_z(vehicle_z):
    return (vehicle_z * K_GAIN_Q14 + 2048) >> 12


def elevation_stage(horizontal, scaled_z):
    """signed elevation (2^20 per turn) and range (quarter cm times K squared)"""
    x, _, angle = cordic_vectoring(horizontal, scaled_z, 0)
    return wrap(angle, ANGLE_WIDTH), x


def locate(transform, x, y, z):
    """where a sensor point lands, or why it is dropped: the first reason in the pipeline's order, since a
    point is dropped and counted once whatever the number of reasons. a point cut by the body keeps the
    column, row and code it would have had"""
    if x == 0 and y == 0 and z == 0:
        return Bin(None, None, None, "zero")
    vehicle = transform_point(transform, x, y, z)
    if vehicle is None:
        return Bin(None, None, None, "saturated")
    azimuth, horizontal = azimuth_stage(vehicle[0], vehicle[1])
    elevation, distance = elevation_stage(horizontal, scale_z(vehicle[2]))
    column = azimuth >> 11
    row = (elevation >> 11) + ROW_OFFSET
    code = (distance * RANGE_SCALE_Q24) >> 24
    if BODY_CUT and inside_body(vehicle):
        return Bin(column, row, code, "body")
    if row < 0 or row >= ROWS:
        return Bin(column, row, code, "row")
    if code >= RANGE_EMPTY:
        return Bin(column, row, code, "range")
    return Bin(column, row, code, None)


# ownership and bank mapping

def owner(group):
    return ((group & 3) + (group >> 5)) & 3


def bank_of(local, row):
    return ((local & 7) + (row & 7)) & 7


def address_of(local, row):
    return (row << 2) | (local >> 3)


def cell_item(column, row, code):
    group = column >> 2
    local = group >> 2
    return Item(owner(group), bank_of(local, row), address_of(local, row), column & 3, code)


# cells and words

def make_cell(parity, sensor, code):
    return (parity << 15) | (sensor << 13) | code


def merge_cell(cell, parity, sensor, code):
    stored_parity = cell >> 15
    stored_sensor = (cell >> 13) & 3
    stored_range = cell & RANGE_EMPTY
    if stored_parity != parity or (code, sensor) < (stored_range, stored_sensor):
        return make_cell(parity, sensor, code)
    return cell


def merge_word(word, slot, parity, sensor, code):
    shift = 16 * slot
    cell = (word >> shift) & 0xFFFF
    cell = merge_cell(cell, parity, sensor, code)
    return (word & ~(0xFFFF << shift)) | (cell << shift)


def clean_word(word, parity):
    """readout word and whether the stored word needs a write-back"""
    cleaned = 0
    stale = False
    for slot in range(SLOTS):
        cell = (word >> (16 * slot)) & 0xFFFF
        if (cell >> 15) != parity:
            stale = True
        if (cell >> 15) != parity or (cell & RANGE_EMPTY) == RANGE_EMPTY:
            cell = make_cell(parity, 0, RANGE_EMPTY)
        cleaned |= cell << (16 * slot)
    return cleaned, stale


def readout_position(partition, beat_index):
    return (partition - ((beat_index & 31) >> 3)) & 3


def image_cell(image, column, row):
    beat = image[row * 32 + (column >> 4)]
    return (beat >> (16 * (column & 15))) & 0xFFFF


def empty_image(parity):
    cell = make_cell(parity, 0, RANGE_EMPTY)
    beat = 0
    for column in range(16):
        beat |= cell << (16 * column)
    return [beat] * READOUT_BEATS


# frame numbers

def frame_distance(number, expected):
    return (number - expected) % FRAME_NUMBERS


def is_behind(number, expected):
    return frame_distance(number, expected) >= FRAME_NUMBERS // 2


def signed_offset(number, base):
    distance = frame_distance(number, base)
    if distance >= FRAME_NUMBERS // 2:
        distance -= FRAME_NUMBERS
    return distance


def count_up(value, amount=1):
    return min(value + amount, COUNTER_MAX)


# partition lane decoder

class Decoder:

    def __init__(self):
        self.state = "idle"
        self.values = []
        self.active = None
        self.dropped = 0
        self.config_errors = 0

    def decode(self, beat, restart):
        """a cell Item for a binned point, "marker" for a marker, else None"""
        tlast, data = beat
        kind = data >> 62
        if restart:
            self.state = "idle"
            self.values = []
            self.active = None

        if self.state == "discard":
            if kind == KIND_PAYLOAD:
                if tlast:
                    self.state = "idle"
                return None
            self.state = "idle"

        if self.state == "collect":
            if kind == KIND_PAYLOAD:
                self.collect(tlast, data)
                return None
            self.config_errors = count_up(self.config_errors)
            self.state = "idle"

        if kind == KIND_HEADER:
            if tlast:
                self.config_errors = count_up(self.config_errors)
            else:
                self.state = "collect"
                self.values = []
            return None
        if kind == KIND_PAYLOAD:
            self.config_errors = count_up(self.config_errors)
            if not tlast:
                self.state = "discard"
            return None
        if kind == KIND_MARKER:
            return "marker"
        return self.point(data)

    def collect(self, tlast, data):
        self.values.extend((field(data, 0), field(data, 16), field(data, 32)))
        complete = len(self.values) == 12
        if complete and tlast:
            self.active = tuple(self.values)
            self.state = "idle"
        elif complete or tlast:
            self.config_errors = count_up(self.config_errors)
            self.state = "discard" if complete else "idle"

    def point(self, data):
        x = field(data, 0)
        y = field(data, 16)
        z = field(data, 32)
        if self.active is None:
            self.dropped = count_up(self.dropped)
            return None
        result = locate(self.active, x, y, z)
        if result.drop is not None:
            self.dropped = count_up(self.dropped)
            return None
        return cell_item(result.column, result.row, result.code)


# lane synchronization

class LaneSync:

    def __init__(self):
        self.state = "seek"
        self.expected = 0
        self.first_marker = None
        self.restart = False
        self.inserted = 0
        self.discarded = 0
        self.pending = collections.deque()

    def discard(self):
        self.discarded = count_up(self.discarded)

    def step(self, emit):
        """handle the beat at the FIFO head; emit(beat, restart) forwards one beat"""
        beat = self.pending.popleft()
        is_marker = beat_kind(beat) == KIND_MARKER

        # a lane whose stream lacks marker B - 1 leaves SKIP at the next marker that is not behind
        if self.state == "skip":
            if not is_marker or is_behind(marker_number(beat), self.expected):
                self.discard()
                if is_marker and marker_number(beat) == (self.expected - 1) % FRAME_NUMBERS:
                    self.state = "run"
                return
            self.state = "run"

        if self.state == "reseek":
            if not is_marker or is_behind(marker_number(beat), self.expected):
                self.discard()
                return
            self.state = "run"

        if not is_marker:
            self.forward(beat, emit)
            return

        number = marker_number(beat)
        if is_behind(number, self.expected):
            self.discard()
            return
        while number != self.expected:
            self.inserted = count_up(self.inserted)
            self.forward(marker_beat(self.expected), emit)
            self.expected = (self.expected + 1) % FRAME_NUMBERS
        self.forward(beat, emit)
        self.expected = (self.expected + 1) % FRAME_NUMBERS

    def forward(self, beat, emit):
        emit(beat, self.restart)
        self.restart = False


# whole engine, transaction level

class Engine:
    """points in per-lane order, frames closed per source by markers, banks merged and read out in order"""

    def __init__(self):
        self.epoch = -1
        self.readouts = []
        self.reset_core()

    def reset_core(self):
        self.epoch += 1
        self.lanes = [LaneSync() for _ in range(LANES)]
        self.decoders = [Decoder() for _ in range(LANES)]
        self.open_frames = [[] for _ in range(LANES)]
        self.closed_frames = [[] for _ in range(LANES)]
        self.readout_count = 0
        self.first_frame = None

        # initialization sweep
        self.memory = [[[EMPTY_WORD] * BANK_WORDS for _ in range(BANKS)] for _ in range(PARTITIONS)]

    def reset_ingest(self):
        """beats still in the FIFOs are flushed, so pass only the beats read before the flush to feed()"""
        for lane in self.lanes:
            if lane.state in ("seek", "wait"):
                raise ValueError("ingest reset before the lanes are synchronized")
            lane.pending.clear()
            lane.state = "reseek"
            lane.restart = True

    def feed(self, segments):
        for lane, segment in zip(self.lanes, segments):
            lane.pending.extend(segment)
        self.seek()
        for source, lane in enumerate(self.lanes):
            emit = self.receiver(source)
            while lane.pending and lane.state in ("skip", "run", "reseek"):
                lane.step(emit)
        self.close_frames()

    def seek(self):
        for lane in self.lanes:
            while lane.state == "seek" and lane.pending:
                beat = lane.pending.popleft()
                lane.discard()
                if beat_kind(beat) == KIND_MARKER:
                    lane.first_marker = marker_number(beat)
                    lane.state = "wait"
        if any(lane.state != "wait" for lane in self.lanes):
            return

        base = self.lanes[0].first_marker
        largest = max(signed_offset(lane.first_marker, base) for lane in self.lanes)
        first_frame = (base + largest + 1) % FRAME_NUMBERS
        self.first_frame = first_frame
        for lane in self.lanes:
            lane.expected = first_frame
            lane.restart = True
            if lane.first_marker == (first_frame - 1) % FRAME_NUMBERS:
                lane.state = "run"
            else:
                lane.state = "skip"

    def receiver(self, source):
        decoder = self.decoders[source]

        def emit(beat, restart):
            result = decoder.decode(beat, restart)
            if result == "marker":
                self.closed_frames[source].append(self.open_frames[source])
                self.open_frames[source] = []
            elif result is not None:
                self.open_frames[source].append(result)

        return emit

    def close_frames(self):
        while all(len(frames) > self.readout_count for frames in self.closed_frames):
            self.build_frame()

    def build_frame(self):
        parity = self.readout_count & 1
        frames = [frames[self.readout_count] for frames in self.closed_frames]

        # merge, sources taken in turn
        for position in range(max(len(items) for items in frames)):
            for sensor, items in enumerate(frames):
                if position < len(items):
                    self.merge(items[position], sensor, parity)

        image, writebacks = self.read_out(parity)
        number = (self.first_frame + self.readout_count) % FRAME_NUMBERS
        self.readouts.append(Readout(self.epoch, self.readout_count, number, image, writebacks))
        self.readout_count += 1

    def merge(self, item, sensor, parity):
        words = self.memory[item.destination][item.bank]
        words[item.address] = merge_word(words[item.address], item.slot, parity, sensor, item.code)

    def read_out(self, parity):
        image = []
        writebacks = 0
        for index in range(READOUT_BEATS):
            row = index >> 5
            local = index & 31
            bank = bank_of(local, row)
            address = address_of(local, row)
            beat = 0
            for partition in range(PARTITIONS):
                word, stale = clean_word(self.memory[partition][bank][address], parity)
                if stale:
                    self.memory[partition][bank][address] = word
                    writebacks += 1
                beat |= word << (64 * readout_position(partition, index))
            image.append(beat)
        return image, writebacks

    def status(self):
        """status_count for status_select 0 to 15"""
        counts = [decoder.dropped for decoder in self.decoders]
        counts += [decoder.config_errors for decoder in self.decoders]
        counts += [lane.inserted for lane in self.lanes]
        counts += [lane.discarded for lane in self.lanes]
        return counts

    def frame_items(self, source, index):
        """cell items of one closed frame of one source, in stream order"""
        return self.closed_frames[source][index]


def run_streams(streams):
    engine = Engine()
    engine.feed(streams)
    return engine


# self-test

def bin_of(point, transform=IDENTITY):
    return locate(transform, *point)


def single_point_image(transform, point, sensor):
    streams = [[marker_beat(0)] for _ in range(LANES)]
    streams[sensor] += config_packet(transform) + [point_beat(*point)]
    for stream in streams:
        stream.append(marker_beat(1))
    return run_streams(streams).readouts[0].image


def check_review_rows():
    near = bin_of((2000, 0, 300))
    far = bin_of((1000, 0, -300))
    assert near.drop is None and near.row == 60 and abs(near.code - 505) <= 1, near
    assert far.drop is None and far.row == 24, far


def check_accuracy():
    """column, row and range code within one step of the exact geometry"""
    state = 12345
    for _ in range(2000):
        point = []
        for _ in range(3):
            state = (state * 1103515245 + 12345) % (1 << 31)
            point.append(state % 16001 - 8000)
        result = bin_of(tuple(point))
        x, y, z = point
        horizontal = math.hypot(x, y)
        azimuth = math.degrees(math.atan2(y, x)) % 360
        elevation = math.degrees(math.atan2(z, horizontal))
        column = math.floor(azimuth / (360 / COLUMNS))
        row = math.floor(elevation / (360 / COLUMNS)) + ROW_OFFSET
        code = math.floor(math.sqrt(x * x + y * y + z * z) / 4)
        if result.drop is None:
            assert min((result.column - column) % COLUMNS, (column - result.column) % COLUMNS) <= 1, (point, result)
            assert abs(result.row - row) <= 1 and abs(result.code - code) <= 1, (point, result)
        elif result.drop == "body":
            assert abs(x) <= BODY_X_LIMIT and abs(y) <= BODY_Y_LIMIT, (point, result)
        else:
            assert result.drop == "row" and (row <= 0 or row >= ROWS - 1), (point, result)


def check_m1_limits():
    kept = bin_of((32760, 0, 0))
    dropped = bin_of((32764, 0, 0))
    assert kept.drop is None and kept.code == 8190, kept
    assert dropped.drop == "range" and dropped.code >= RANGE_EMPTY, dropped


def check_zero_point():
    mounted = pose_transform(0, 0, 0, (300, 0, 20))
    assert bin_of((0, 0, 0), mounted).drop == "zero"
    assert bin_of((1, 0, 0), mounted).drop is None


def check_saturation():
    doubled = (32767, 32767, 32767, 0, COEFFICIENT_ONE, 0, 0, 0, COEFFICIENT_ONE, 0, 0, 0)
    assert bin_of((32767, 32767, 32767), doubled).drop == "saturated"
    shifted = pose_transform(0, 0, 0, (200, 0, 0))
    wrapped_column = bin_of((-32636, 0, 0)).column
    result = bin_of((32700, 0, 0), shifted)
    assert result.drop == "range" and abs(wrapped_column - 256) <= 1, (result, wrapped_column)


def check_tie_rule():
    point = (2000, 700, 100)
    expected = bin_of(point)
    for order in ((1, 3), (3, 1)):
        streams = [[marker_beat(0)] for _ in range(LANES)]
        for sensor in order:
            streams[sensor] += config_packet(IDENTITY) + [point_beat(*point)]
        for stream in streams:
            stream.append(marker_beat(1))
        image = run_streams(streams).readouts[0].image
        assert image_cell(image, expected.column, expected.row) == make_cell(0, 1, expected.code)
    cell = make_cell(0, 3, 500)
    assert merge_cell(cell, 0, 1, 500) == make_cell(0, 1, 500)
    assert merge_cell(make_cell(0, 1, 500), 0, 3, 500) == make_cell(0, 1, 500)
    assert merge_cell(make_cell(0, 0, 501), 0, 3, 500) == make_cell(0, 3, 500)
    assert merge_cell(make_cell(1, 0, 100), 0, 3, 500) == make_cell(0, 3, 500)


def check_readout_order():
    point = (3000, 0, 0)
    result = bin_of(point)
    for sensor in range(LANES):
        image = single_point_image(IDENTITY, point, sensor)
        assert image_cell(image, result.column, result.row) == make_cell(0, sensor, result.code)
        others = sum(1 for beat, empty in zip(image, empty_image(0)) if beat != empty)
        assert others == 1
    for column in range(0, COLUMNS, 7):
        item = cell_item(column, 5, 9)
        index = 5 * 32 + (column >> 4)
        position = readout_position(item.destination, index)
        assert 64 * position + 16 * item.slot == 16 * (column & 15)


def check_writeback():
    streams = [[marker_beat(0)] + config_packet(IDENTITY) + [point_beat(2500, 100 * lane, 0)] for lane in range(LANES)]
    for stream in streams:
        stream += [marker_beat(1), marker_beat(2), marker_beat(3)]
    engine = run_streams(streams)
    counts = [readout.writebacks for readout in engine.readouts]
    assert counts == [0, PARTITIONS * BANKS * BANK_WORDS, PARTITIONS * BANKS * BANK_WORDS], counts
    assert engine.readouts[2].image == empty_image(0)


def check_lane_sync():
    tail = config_packet(IDENTITY) + [point_beat(1000, 0, 0), marker_beat(7)]
    streams = [[point_beat(1, 2, 3), marker_beat(5), point_beat(4, 5, 6), marker_beat(6)] + tail,
               [marker_beat(3), marker_beat(4), marker_beat(5), marker_beat(6)] + tail,
               [marker_beat(6)] + tail + [marker_beat(7)],
               [marker_beat(5), point_beat(7, 8, 9)] + tail]
    for stream in streams:
        stream.append(marker_beat(9))
    engine = run_streams(streams)
    assert all(lane.expected == 10 for lane in engine.lanes)
    assert [lane.discarded for lane in engine.lanes] == [4, 4, 2, 8]
    assert [lane.inserted for lane in engine.lanes] == [1, 1, 1, 1]
    assert len(engine.readouts) == 3
    result = bin_of((1000, 0, 0))
    assert image_cell(engine.readouts[0].image, result.column, result.row) == make_cell(0, 0, result.code)
    assert engine.readouts[1].image == empty_image(1)


def check_config_rules():
    decoder = Decoder()
    packet = config_packet(IDENTITY)
    short = packet[:3] + [payload_beat((0, 0, 0), tlast=1)]
    long = packet[:4] + [payload_beat((0, 0, 0))] + [payload_beat((0, 0, 0), tlast=1)]
    stray = [payload_beat((1, 2, 3)), payload_beat((1, 2, 3), tlast=1)]
    beats = [header_beat(tlast=1)] + short + long + stray + packet
    for beat in beats:
        decoder.decode(beat, False)
    assert decoder.config_errors == 4 and decoder.active == IDENTITY
    decoder.decode(point_beat(0, 0, 0), True)
    assert decoder.active is None and decoder.dropped == 1


def check_body_cut():
    """release 1.2: a point whose rounded vehicle x and y lie in the body footprint is dropped, bounds included
    and whatever z; one centimetre outside it is kept; a point with two reasons counts once; a marker is never
    cut or counted"""
    global BODY_CUT
    for x, y in ((250, 100), (250, -100), (-250, 100), (-250, -100), (250, 0), (-250, 0), (120, 100), (-80, -100)):
        result = bin_of((x, y, -40))
        assert result.drop == "body" and 0 <= result.row < ROWS, ((x, y), result)
    for x, y in ((251, 0), (-251, 0), (0, 101), (0, -101), (251, 100), (250, 101), (-251, -100), (-250, -101),
                 (251, 101), (-251, 101)):
        assert bin_of((x, y, -40)).drop is None, (x, y)

    # the bumper edge inside the rows, beyond a sphere of 250 cm
    bumper = bin_of((240, 60, 40))
    assert bumper.drop == "body" and bumper.row == 61 and bumper.code == 62, bumper
    BODY_CUT = False
    try:
        kept = bin_of((240, 60, 40))
    finally:
        BODY_CUT = True
    assert kept.drop is None and kept[:3] == bumper[:3], kept

    # the vehicle frame decides, after the translation
    mounted = pose_transform(0, 0, 0, (150, 0, 190))
    assert bin_of((100, 0, -190), mounted).drop == "body"
    assert bin_of((101, 0, -190), mounted).drop is None

    # the rounded row sums: x = 0.5 times the sensor's x rounds half up
    halved = (8192, 0, 0, 0, COEFFICIENT_ONE, 0, 0, 0, COEFFICIENT_ONE, 0, 0, 0)
    for sensor_x, drop in ((500, "body"), (501, None), (-501, "body"), (-502, None)):
        assert bin_of((sensor_x, 0, -40), halved).drop == drop, (sensor_x, drop)

    # two or three reasons count once: outside the rows, saturated z, zero point, beyond the longest range
    flat = (0, 0, 0, 0, 0, 0, 32767, 32767, 32767, 0, 0, 0)
    tall = (COEFFICIENT_ONE, 0, 0, 0, COEFFICIENT_ONE, 0, 0, 0, 32767, 0, 0, 0)
    decoder = Decoder()
    beats = config_packet(IDENTITY) + [point_beat(0, 0, 300)]
    beats += config_packet(flat) + [point_beat(30000, 30000, 30000)]
    beats += config_packet(pose_transform(0, 0, 0, (100, 0, 0))) + [point_beat(0, 0, 0)]
    beats += config_packet(tall) + [point_beat(0, 0, 20000)]
    for beat in beats:
        decoder.decode(beat, False)
    assert decoder.dropped == 4 and decoder.config_errors == 0, decoder.dropped
    assert bin_of((0, 0, 300)).drop == "body" and locate(flat, 30000, 30000, 30000).drop == "saturated"
    assert locate(tall, 0, 0, 20000).drop == "body"
    BODY_CUT = False
    try:
        assert bin_of((0, 0, 300)).drop == "row" and locate(tall, 0, 0, 20000).drop == "row"
        assert locate(tall, 0, 0, 20000).code >= RANGE_EMPTY
    finally:
        BODY_CUT = True

    # a body point just before a marker: the marker closes the frame and is not counted
    streams = [[marker_beat(0)] for _ in range(LANES)]
    streams[2] += config_packet(IDENTITY) + [point_beat(3000, 0, 0), point_beat(100, 50, 0)]
    for stream in streams:
        stream.append(marker_beat(1))
    streams[2] += [point_beat(-250, -100, 10), point_beat(0, 0, 0)]
    for stream in streams:
        stream.append(marker_beat(2))
    engine = run_streams(streams)
    assert len(engine.readouts) == 2 and engine.status()[0:4] == [0, 0, 3, 0], engine.status()
    far = bin_of((3000, 0, 0))
    assert image_cell(engine.readouts[0].image, far.column, far.row) == make_cell(0, 2, far.code)
    assert engine.readouts[1].image == empty_image(1)


SELF_TESTS = (check_review_rows, check_accuracy, check_m1_limits, check_zero_point, check_saturation, check_tie_rule,
              check_readout_order, check_writeback, check_lane_sync, check_config_rules, check_body_cut)


def self_test():
    failed = 0
    for test in SELF_TESTS:
        try:
            test()
        except AssertionError as error:
            failed += 1
            print(f"FAIL {test.__name__}: {error}")
    print(f"self-test: {len(SELF_TESTS) - failed} passed, {failed} failed")
    return failed == 0


def main():
    parser = argparse.ArgumentParser(description="bit-exact reference model of the range-image binner")
    parser.add_argument("--self-test", action="store_true", help="run the model's own checks")
    parser.add_argument("--point", nargs=3, type=int, metavar=("X", "Y", "Z"),
                        help="bin one sensor-frame point with the identity transform")
    arguments = parser.parse_args()
    if arguments.point:
        print(bin_of(tuple(arguments.point)))
    if arguments.self_test:
        return 0 if self_test() else 1
    if not arguments.point:
        parser.print_help()
    return 0


if __name__ == "__main__":
    sys.exit(main())
