#!/usr/bin/env python3
import argparse
import collections
import functools
import itertools
import math
import multiprocessing
import os
import random
import sys
import textwrap

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import rib_model

SOURCES = 4
FIFO_DEPTH = 128
VOQ_DEPTH = 4
BANK_WAIT_LIMIT = 15
ORDER_PERIOD = 16
TAKEN_COUNT_LIMIT = 4095
INPUT_BUFFER_DEPTH = 2
WRITE_DELAY = 3
FIRINGS_PER_COLUMN = 4
FIRINGS_PER_LIDAR = 128
TARGET_RATE = 2.4
DEPTHS = range(2, 9)
RANDOM_PHASE_TRIALS = 8
RANDOM_ORDER_DRAWS = 256
RANDOM_SEED = 2024
INGEST_PHASES = 4
CASE_PARTITION = 2
CASE_STARTS = (1653, 4748, 5852, 6004)
TURN_STEP = 0.35
TURN_STEPS = (0.1, 0.2, 0.35, 0.4)
TURN_FRAMES = 3
TURN_FIRINGS_PER_FRAME = 32
TURN_AZIMUTHS = (14.28, 90.18, 189.11, 278.34)
TURN_DRAWS = 48
WORKERS = 4

Point = collections.namedtuple("Point", "destination bank counted")
Frames = collections.namedtuple("Frames", "frames")
Phased = collections.namedtuple("Phased", "traffic phases")


# traffic

def ascending_beams():
    return list(range(rib_model.ROWS))


def interleaved_beams():
    """upper and lower laser blocks fired in pairs"""
    half = rib_model.ROWS // 2
    order = []
    for beam in range(half):
        order += [beam, beam + half]
    return order


def four_block_beams():
    """four laser blocks fired together: rows 0, 16, 32, 48, 1, 17 and so on, four points on one bank"""
    quarter = rib_model.ROWS // 4
    order = []
    for beam in range(quarter):
        order += [beam + block * quarter for block in range(4)]
    return order


BEAM_ORDERS = (ascending_beams, interleaved_beams, four_block_beams)


def sweep_columns(start_column, firings):
    return [(start_column + firing // FIRINGS_PER_COLUMN) % rib_model.COLUMNS for firing in range(firings)]


def owned_columns(partition):
    return [column for column in range(rib_model.COLUMNS) if rib_model.owner(column >> 2) == partition]


def aimed_columns(start_local_group, firings, partition=0):
    """columns of firings that stay in the partition's column groups, from the given local group on"""
    columns = owned_columns(partition)
    start = 4 * start_local_group
    return [columns[(start + firing // FIRINGS_PER_COLUMN) % len(columns)] for firing in range(firings)]


def firing_traffic(columns, beams):
    points = []
    for column in columns:
        for row in beams:
            item = rib_model.cell_item(column, row, 0)
            points.append(Point(item.destination, item.bank, True))
    return points


def sweep(start_column, beams):
    return firing_traffic(sweep_columns(start_column, FIRINGS_PER_LIDAR), beams)


@functools.lru_cache(maxsize=None)
def aimed(partition, start_local_group, order):
    return firing_traffic(aimed_columns(start_local_group, FIRINGS_PER_LIDAR, partition), order())


def aimed_from(partition, lidar, order, start):
    """lidar i from local group 8i (yaw 90i degrees, the same bank sequence as local group 0), from the given point on"""
    points = aimed(partition, 8 * lidar, order)
    return points[start:] + points[:start]


def yaw_column(yaw):
    return round(yaw * rib_model.COLUMNS / 360)


def sweep_trials(yaws):
    """one trial per beam order, all four lidars firing that order"""
    return [[sweep(yaw_column(yaw), order()) for yaw in yaws] for order in BEAM_ORDERS]


def locked_trials(order):
    """phase-locked lidars, all four firing the same column at once"""
    return [[aimed(0, 0, order) for _ in range(SOURCES)]]


def one_order_trials():
    """for each order, all four lidars firing it from random points, the same draws for every order"""
    trials = []
    for order in BEAM_ORDERS:
        generator = random.Random(RANDOM_SEED)
        for _ in range(RANDOM_PHASE_TRIALS):
            trials.append([aimed_from(0, lidar, order, generator.randrange(FIRINGS_PER_LIDAR * rib_model.ROWS))
                           for lidar in range(SOURCES)])
    return trials


def random_order_trials(one_phase):
    """every lidar of a random order from a random point, at a random ingest phase of its own or one for all four"""
    generator = random.Random(RANDOM_SEED + one_phase)
    trials = []
    for _ in range(RANDOM_ORDER_DRAWS):
        orders = [generator.choice(BEAM_ORDERS) for _ in range(SOURCES)]
        starts = [generator.randrange(FIRINGS_PER_LIDAR * rib_model.ROWS) for _ in range(SOURCES)]
        if one_phase:
            phases = [generator.randrange(INGEST_PHASES)] * SOURCES
        else:
            phases = [generator.randrange(INGEST_PHASES) for _ in range(SOURCES)]
        traffic = [aimed_from(0, lidar, order, start) for lidar, (order, start) in enumerate(zip(orders, starts))]
        trials.append(Phased(traffic, phases))
    return trials


def fixed_case_trials():
    """four-block, pairs, four-block and four-block from fixed points in partition 2, at each ingest phase for
    all four lanes"""
    orders = (four_block_beams, interleaved_beams, four_block_beams, four_block_beams)
    traffic = [aimed_from(CASE_PARTITION, lidar, order, start)
               for lidar, (order, start) in enumerate(zip(orders, CASE_STARTS))]
    return [Phased(traffic, [phase] * SOURCES) for phase in range(INGEST_PHASES)]


def turn_columns(azimuth, step, first, firings):
    return [int(math.floor((azimuth + step * firing) * rib_model.COLUMNS / 360)) % rib_model.COLUMNS
            for firing in range(first, first + firings)]


def turning_frames(azimuths, orders, steps):
    """frames of lidars that turn from the given azimuths, each by its own step a firing"""
    frames = []
    for frame in range(TURN_FRAMES):
        first = frame * TURN_FIRINGS_PER_FRAME
        frames.append([firing_traffic(turn_columns(azimuth, step, first, TURN_FIRINGS_PER_FRAME), order())
                       for azimuth, order, step in zip(azimuths, orders, steps)])
    return Frames(frames)


def turning_together_trials():
    """lidars turning together from azimuths whose first columns share one owner, in every assignment of orders"""
    return [turning_frames(TURN_AZIMUTHS, orders, (TURN_STEP,) * SOURCES)
            for orders in itertools.product(BEAM_ORDERS, repeat=SOURCES)]


def one_owner_azimuths(generator):
    while True:
        azimuths = [generator.uniform(0, 360) for _ in range(SOURCES)]
        columns = [turn_columns(azimuth, 0, 0, 1)[0] for azimuth in azimuths]
        if len({rib_model.owner(column >> 2) for column in columns}) == 1:
            return azimuths


def turning_rates_trials():
    """lidars of random orders from random azimuths with one owner, each turning by a random step"""
    generator = random.Random(RANDOM_SEED)
    trials = []
    for _ in range(TURN_DRAWS):
        azimuths = one_owner_azimuths(generator)
        orders = [generator.choice(BEAM_ORDERS) for _ in range(SOURCES)]
        steps = [generator.choice(TURN_STEPS) for _ in range(SOURCES)]
        trials.append(turning_frames(azimuths, orders, steps))
    return trials


SCENARIOS = (
    ("sweep, yaws 0/90/180/270",
     lambda: sweep_trials((0, 90, 180, 270)), False),
    ("sweep, yaws 0/45/180/225",
     lambda: sweep_trials((0, 45, 180, 225)), False),
    ("aimed, ascending",
     lambda: locked_trials(ascending_beams), False),
    ("aimed, pairs",
     lambda: locked_trials(interleaved_beams), False),
    ("aimed, four-block",
     lambda: locked_trials(four_block_beams), False),
    ("aimed, one order, random points",
     one_order_trials, False),
    ("aimed, random orders, one ingest phase",
     lambda: random_order_trials(True), True),
    ("aimed, random orders, own ingest phases",
     lambda: random_order_trials(False), True),
    ("aimed, partition 2, fixed points",
     fixed_case_trials, True),
    ("turning together",
     turning_together_trials, True),
    ("turning at several rates",
     turning_rates_trials, True),
)
MIXED_ORDERS = {name for name, _, mixed in SCENARIOS if mixed}


# cycle model

class Partition:

    def __init__(self, queue_depth, free_on_issue):
        self.queue_depth = queue_depth
        self.free_on_issue = free_on_issue
        self.inputs = [collections.deque() for _ in range(SOURCES)]
        self.queues = [collections.deque() for _ in range(rib_model.BANKS)]
        self.writes = [set() for _ in range(rib_model.BANKS)]
        self.waited = [0] * SOURCES
        self.taken = [0] * SOURCES
        self.rank = list(range(SOURCES))
        self.cycle = 0

    def issue(self, cycle):
        """a read in any cycle without the write of an earlier read"""
        for bank, queue in enumerate(self.queues):
            if cycle in self.writes[bank]:
                self.writes[bank].discard(cycle)
            elif queue:
                queue.popleft()
                self.writes[bank].add(cycle + WRITE_DELAY)

    def arbitrate(self, queue_counts):
        """each bank takes the point of the first requesting input in the order of the inputs; an input that has
        seen its bank take BANK_WAIT_LIMIT points of others while it waited comes before every input that has
        not; every ORDER_PERIOD cycles the inputs are ordered by points taken, fewest first, the lowest number
        on a tie; an input without a point is raised to the fewest points taken among the inputs with one"""
        if self.free_on_issue:
            queue_counts = [len(queue) for queue in self.queues]
        held = [source for source, buffer in enumerate(self.inputs) if buffer]
        requests = collections.defaultdict(list)
        for source in held:
            requests[self.inputs[source][0].bank].append(source)
        takes = [0] * SOURCES
        for bank, sources in requests.items():
            if queue_counts[bank] >= self.queue_depth:
                continue
            winner = min(sources, key=lambda source: (self.waited[source] < BANK_WAIT_LIMIT, self.rank[source]))
            self.queues[bank].append(self.inputs[winner].popleft())
            takes[winner] = 1
            for source in sources:
                if source == winner:
                    self.waited[source] = 0
                elif self.waited[source] < BANK_WAIT_LIMIT:
                    self.waited[source] += 1

        # order from the counts before this cycle's takes, for the next cycle on
        if self.cycle % ORDER_PERIOD == 0:
            order = sorted(range(SOURCES), key=lambda source: (self.taken[source], source))
            for place, source in enumerate(order):
                self.rank[source] = place
        self.cycle += 1

        # an input without a point is raised to the fewest points taken among those with one
        counts = list(self.taken)
        if held:
            fewest = min(self.taken[source] for source in held)
            for source in range(SOURCES):
                if source not in held and self.taken[source] < fewest:
                    counts[source] = fewest
        halve = any(taken == TAKEN_COUNT_LIMIT and take for taken, take in zip(self.taken, takes))
        self.taken = [(count >> 1 if halve else count) + take for count, take in zip(counts, takes)]


def simulate(traffic, queue_depth, free_on_issue=False, phases=None):
    """counted beats read from the four FIFOs per core cycle, first to last counted read"""
    partitions = [Partition(queue_depth, free_on_issue) for _ in range(rib_model.PARTITIONS)]
    fifos = [collections.deque() for _ in range(SOURCES)]
    voqs = [[collections.deque() for _ in range(rib_model.PARTITIONS)] for _ in range(SOURCES)]
    next_point = [0] * SOURCES
    ingest_phase = list(phases or range(SOURCES))
    total = sum(len(points) for points in traffic)
    reads = 0
    counted = 0
    first_read = None
    last_read = None
    cycle = 0

    while reads < total:

        # registered counts seen by every ready in this cycle
        queue_counts = [[len(queue) for queue in partition.queues] for partition in partitions]
        input_counts = [[len(buffer) for buffer in partition.inputs] for partition in partitions]
        voq_counts = [[len(voq) for voq in row] for row in voqs]
        fifo_counts = [len(fifo) for fifo in fifos]

        # banks, then arbitration into the bank queues
        for destination, partition in enumerate(partitions):
            partition.issue(cycle)
            partition.arbitrate(queue_counts[destination])

        # virtual output queues into the input buffers
        for source in range(SOURCES):
            for destination, partition in enumerate(partitions):
                voq = voqs[source][destination]
                if voq and input_counts[destination][source] < INPUT_BUFFER_DEPTH:
                    partition.inputs[source].append(voq.popleft())

        # fifo reads, beats without a destination end in the lane
        for source, fifo in enumerate(fifos):
            if not fifo:
                continue
            head = fifo[0]
            if head.destination is not None:
                if voq_counts[source][head.destination] >= VOQ_DEPTH:
                    continue
                voqs[source][head.destination].append(head)
            fifo.popleft()
            reads += 1
            if head.counted:
                counted += 1
                if first_read is None:
                    first_read = cycle
                last_read = cycle

        # ingest writes, three in every four core cycles
        for source, fifo in enumerate(fifos):
            ingest_phase[source] += 3
            if ingest_phase[source] < 4:
                continue
            ingest_phase[source] -= 4
            if next_point[source] < len(traffic[source]) and fifo_counts[source] < FIFO_DEPTH:
                fifo.append(traffic[source][next_point[source]])
                next_point[source] += 1

        cycle += 1

    if first_read is None:
        return 0, 0
    return counted, last_read - first_read + 1


def rate(traffic, queue_depth, free_on_issue=False):
    """a trial of frames runs them one after another from empty queues, as readout holds every lane between them"""
    if isinstance(traffic, Frames):
        return case_rate(traffic.frames, queue_depth, free_on_issue)
    if isinstance(traffic, Phased):
        counted, cycles = simulate(traffic.traffic, queue_depth, free_on_issue, traffic.phases)
    else:
        counted, cycles = simulate(traffic, queue_depth, free_on_issue)
    return counted / cycles


def case_frames(directory):
    """traffic of each frame of a test case's lane files, as the lanes forward it after synchronization"""
    lanes = []
    for lane in range(SOURCES):
        with open(os.path.join(directory, f"lane{lane}.memh")) as lines:
            beats = []
            for line in lines:
                value = int(line, 16)
                if value >> 72 == 0xFF:
                    break
                beats.append(((value >> 64) & 1, value & ((1 << 64) - 1)))
        lanes.append(beats)

    frames = []
    for beats in lanes:
        decoder = rib_model.Decoder()
        start = next(index for index, beat in enumerate(beats) if rib_model.beat_kind(beat) == rib_model.KIND_MARKER)
        lane_frames = [[]]
        for index, beat in enumerate(beats[start + 1:]):
            result = decoder.decode(beat, index == 0)
            is_point = rib_model.beat_kind(beat) == rib_model.KIND_POINT
            if result == "marker":
                lane_frames[-1].append(Point(None, None, False))
                lane_frames.append([])
            elif result is None:
                lane_frames[-1].append(Point(None, None, is_point))
            else:
                lane_frames[-1].append(Point(result.destination, result.bank, True))
        frames.append(lane_frames[:-1])
    return [list(frame) for frame in zip(*frames)]


def case_rate(frames, queue_depth, free_on_issue=False):
    """frames run one after another from empty queues, as readout holds every lane between them"""
    counted = 0
    cycles = 0
    for traffic in frames:
        frame_counted, frame_cycles = simulate(traffic, queue_depth, free_on_issue)
        counted += frame_counted
        cycles += frame_cycles
    return counted / cycles


# report

TRIALS = []
Result = collections.namedtuple("Result", "name rates below trials")


def trial_rates(task):
    """figures of one trial at every depth, with the registered full flag and then freed by the issue"""
    scenario, index = task
    trial = TRIALS[scenario][index]
    return [[rate(trial, depth, free_on_issue) for depth in DEPTHS] for free_on_issue in (False, True)]


def study():
    """lowest figure and trials below the target of each scenario at every depth, for both full flags"""
    TRIALS[:] = [make_trials() for _, make_trials, _ in SCENARIOS]
    tasks = [(scenario, index) for scenario, trials in enumerate(TRIALS) for index in range(len(trials))]

    # the workers are forked after the trials are built, so each reads them from its own copy of the process
    # instead of through the pipe
    with multiprocessing.get_context("fork").Pool(WORKERS) as pool:
        figures = dict(zip(tasks, pool.map(trial_rates, tasks, chunksize=1)))

    studies = []
    for flag in range(2):
        results = []
        for scenario, (name, _, _) in enumerate(SCENARIOS):
            trials = [figures[scenario, index][flag] for index in range(len(TRIALS[scenario]))]
            rates = [min(column) for column in zip(*trials)]
            below = [sum(rate < TARGET_RATE for rate in column) for column in zip(*trials)]
            results.append(Result(name, rates, below, len(trials)))
        studies.append(results)
    return studies


def lowest(results):
    return [min(result.rates[index] for result in results) for index in range(len(DEPTHS))]


def reaching_depths(results):
    return [depth for depth, rate in zip(DEPTHS, lowest(results)) if rate >= TARGET_RATE]


def word_list(words, conjunction):
    """the words joined with commas and the conjunction before the last"""
    if len(words) == 1:
        return words[0]
    return ", ".join(words[:-1]) + " " + conjunction + " " + words[-1]


def depth_list(depths):
    """depths as a phrase: 2 to 8, 3, 5 and 6, or 4"""
    if not depths:
        return "no depth"
    if len(depths) > 2 and depths == list(range(depths[0], depths[-1] + 1)):
        return "{} to {}".format(depths[0], depths[-1])
    return word_list([str(depth) for depth in depths], "and")


def depth_phrase(depths):
    return ("depths " if len(depths) > 1 else "depth ") + depth_list(depths)


def order_findings(results):
    """what the patterns of one order and those that mix orders show"""
    one_order = [result for result in results if result.name not in MIXED_ORDERS]
    text = ("The patterns in which all four lidars fire one order reach 2.4 at {}, with {:.3f} as their lowest "
            "figure.".format(depth_phrase(reaching_depths(one_order)), min(lowest(one_order))))
    for result in results:
        missing = [depth for depth, rate in zip(DEPTHS, result.rates) if rate < TARGET_RATE]
        if result.name in MIXED_ORDERS and missing:
            worst = min(result.rates)
            text += " The pattern \"{}\" misses it at {}, with {:.3f} at depth {}".format(
                result.name, depth_phrase(missing), worst, DEPTHS[result.rates.index(worst)])
            if result.rates.index(worst) != len(DEPTHS) - 1:
                text += " and {:.3f} at depth {}".format(result.rates[-1], DEPTHS[-1])
            text += "."
    return text


def below_findings(results):
    """how many trials fall below the target at each depth"""
    trials = sum(result.trials for result in results)
    counts = [sum(result.below[index] for result in results) for index in range(len(DEPTHS))]
    missing = [depth for depth, count in zip(DEPTHS, counts) if count]
    clear = [depth for depth, count in zip(DEPTHS, counts) if not count]
    if not missing:
        return "None of the {:,} trials falls below 2.4 at any depth.".format(trials)
    parts = ["{} at depth {}".format(count, depth) for depth, count in zip(DEPTHS, counts) if count]
    text = "Of the {:,} trials, {} fall below 2.4".format(trials, word_list(parts, "and"))
    if clear:
        text += ", and none at {}".format(depth_phrase(clear))
    return text + "."


def lowest_findings(results):
    figures = ["{:.3f} at depth {}".format(rate, depth) for depth, rate in zip(DEPTHS, lowest(results))]
    return "The lowest figure of all patterns is {}.".format(word_list(figures, "and"))


def table(results):
    headers = ["pattern", "trials"] + ["depth {}".format(depth) for depth in DEPTHS]
    lines = [[result.name, str(result.trials)] + ["{:.3f}".format(rate) for rate in result.rates]
             for result in results]
    lines.append(["lowest", ""] + ["{:.3f}".format(rate) for rate in lowest(results)])
    lines.append(["reaches 2.4", ""] + ["yes" if rate >= TARGET_RATE else "no" for rate in lowest(results)])
    widths = [max(len(line[column]) for line in lines + [headers]) for column in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    text = [rule, "  ".join(header.ljust(width) for header, width in zip(headers, widths)).rstrip(), rule]
    for line in lines:
        text.append("  ".join(value.ljust(width) for value, width in zip(line, widths)).rstrip())
    text.append(rule)
    return "\n".join(text)


def verdict(results):
    depths = reaching_depths(results)
    if not depths:
        return "No depth from 2 to 8 reaches 2.4 points per cycle in every pattern."
    if len(depths) == 1:
        return "Only depth {} reaches 2.4 points per cycle in every pattern.".format(depths[0])
    return "Depths {} reach 2.4 points per cycle in every pattern.".format(depth_list(depths))


def workload_table(results):
    lines = ["=====  ==================  ===================",
             "depth  registered full     freed by the issue",
             "=====  ==================  ==================="]
    for depth, registered, free in results:
        lines.append(f"{depth:<5}  {registered:<18.3f}  {free:.3f}")
    lines.append(lines[0])
    return "\n".join(lines)


def workload_study(directory):
    frames = case_frames(directory)
    return [(depth, case_rate(frames, depth), case_rate(frames, depth, True)) for depth in DEPTHS]


def report(registered, free, workload, command):
    text = [
        "Bank queue depth study",
        "======================",
        "",
        "A cycle model of the point path from the four ingest FIFOs to the banks estimates the sustained "
        "rate for BANK_QUEUE_DEPTH 2 to 8. It holds each source's FIFO ({} entries), written three core "
        "cycles in four and read at most once a cycle into that source's four virtual output queues ({} "
        "entries each), every partition's four two-entry input buffers, per-bank arbitration over the four "
        "inputs with at most one point per bank queue per cycle and head-of-line blocking, the bank queues, "
        "and eight banks per partition. A bank's single port issues the read of the point at the head of its "
        "queue, no earlier than the cycle after the point entered the queue, in any cycle in which it does "
        "not write, and writes the merged word three cycles after the read, so a bank completes one point "
        "every two cycles on average. All four partitions are modelled. The lane pipeline's own registers "
        "are left out, and the traffic patterns below hold points only.".format(FIFO_DEPTH, VOQ_DEPTH),
        "",
        "Each bank takes the point of the requesting input that comes first in the order of the four inputs. "
        "Every {} cycles the inputs are put in order of the points taken from them in the frame, fewest "
        "first and the lowest number first on a tie. The order is made from the counts at the start of that "
        "cycle and is used from the next cycle until the next order is made. An input that has seen its bank "
        "take {} points of others while it waited comes before every input that has not, and such inputs "
        "keep the order among themselves. The counts are {} bits wide, and all four are halved when one "
        "would overflow. In a cycle in which an input holds no point and another does, its count is raised "
        "to the fewest points taken among the inputs that hold one, if it is below that, so a lidar that "
        "sent its points to other partitions for a while does not come first when it returns, ahead of "
        "lidars that were served meanwhile. Every input is placed in each order whether or not its point was taken in that "
        "cycle, so a lidar that falls behind comes before the others on every bank it shares with them "
        "until its count has caught up, and the lidars of one frame finish together."
        .format(ORDER_PERIOD, BANK_WAIT_LIMIT, TAKEN_COUNT_LIMIT.bit_length()),
        "",
        "Each lidar sends {} firings of 64 rows, {} firings per column, in one of three orders. Ascending "
        "fires rows 0 to 63 in order, which spreads a firing over the eight banks in turn. Pairs fires rows "
        "0, 32, 1, 33 and so on, two laser blocks together, which sends two points in a row to one bank. "
        "Four-block fires rows 0, 16, 32, 48, 1, 17 and so on, four laser blocks together, which sends four "
        "points in a row to one bank. Ingest writes each lane in three core cycles of four, and unless a "
        "pattern sets the ingest phases, each lane skips a different cycle of the four. "
        "In the sweep patterns the four lidars turn together from the given "
        "yaws, so each partition gets the points of whichever lidars are in the column groups it owns. The "
        "four fire one order, and the figure is the lowest of the three orders. In the aimed patterns every "
        "point of all four lidars goes to one partition, partition 0 unless the name gives another, each "
        "lidar firing only in that partition's columns from local group 8i for lidar i (yaw 90i degrees, "
        "the same bank sequence as local group 0). The aimed patterns named by one order are phase-locked, "
        "so all four lidars fire that order in the same column at the same time. In the other aimed "
        "patterns each lidar starts at a given or random point of its pattern, and the figure is the lowest "
        "of the trials. One order takes {} draws of random points for each of the three orders, with all "
        "four lidars firing it. Random orders gives every lidar one of the three orders at random, so that "
        "any assignment of orders to the four inputs can come up, and draws random points. It takes {} "
        "draws with one random ingest phase for all four lanes and {} draws with a random ingest phase for "
        "each lane. Partition 2 with fixed points gives lidars 0 to 3 four-block, pairs, four-block and "
        "four-block, starting at points {}, once at each of the four ingest phases with all lanes at the "
        "same phase. Under the arbitration of release 1.4, which every 8 cycles gave first place to the input "
        "with the fewest points taken among those whose point was not taken in that cycle, this case leaves "
        "lidar 1 behind, because its point is taken in almost every cycle of the choice. "
        "The figure is points_per_cycle, the points read from the four FIFOs divided by the "
        "cycles from the first to the last read, which is 3.0 when the path keeps up with ingest."
        .format(FIRINGS_PER_LIDAR, FIRINGS_PER_COLUMN, RANDOM_PHASE_TRIALS, RANDOM_ORDER_DRAWS,
                RANDOM_ORDER_DRAWS, word_list([str(start) for start in CASE_STARTS], "and")),
        "",
        "In the turning patterns the lidars send {} frames of {} firings, and every frame runs from empty "
        "queues as readout holds every lane between frames, so a frame ends only when its slowest lidar has "
        "sent it. Turning together, the lidars start at azimuths of {} degrees, whose first firings have "
        "one owner, and turn {} degrees a firing. The first firings of the four land in one "
        "partition, and in most firings after it lidar 3 is one column group ahead, in the next partition. "
        "The figure is the lowest over all {} assignments of the three orders to the four lidars. At "
        "several rates, each of {} draws gives every lidar a random order, a random azimuth (the four first "
        "firings with one owner) and a step of {} degrees a firing."
        .format(TURN_FRAMES, TURN_FIRINGS_PER_FRAME, word_list([str(azimuth) for azimuth in TURN_AZIMUTHS], "and"),
                TURN_STEP, len(BEAM_ORDERS) ** SOURCES, TURN_DRAWS,
                word_list([str(step) for step in TURN_STEPS], "or")),
        "",
        "The tables give the lowest figure of each pattern at each depth. With a registered full flag (a "
        "bank queue takes a point only when its count at the start of the cycle is below the depth):",
        "",
        table(registered),
        "",
        "With a full flag that counts the same cycle's issue to the bank:",
        "",
        table(free),
        "",
        verdict(registered)[:-1] + " with the registered full flag, which is how the bank queue's ready "
        "is built. " + verdict(free)[:-1] + " when the issue frees the entry in the same cycle. "
        + lowest_findings(registered)[:-1] + " with the registered full flag. " + below_findings(registered)
        + " " + order_findings(registered),
    ]
    if workload:
        text += [
            "",
            "The same model run on the workload test case (its point, configuration and marker beats as "
            "the lanes forward them, each frame from empty queues because readout holds every lane between "
            "frames) estimates the figure that the testbench measures:",
            "",
            workload_table(workload),
        ]
    text += ["", "Made by::", "", "    " + command, ""]
    return "\n".join(textwrap.fill(line, 100) if len(line) > 100 and not line.startswith("=") else line
                     for line in text)


def main():
    parser = argparse.ArgumentParser(description="cycle model of the bank queues for BANK_QUEUE_DEPTH 2 to 8")
    parser.add_argument("--output", help="write the result tables as reStructuredText to this file")
    parser.add_argument("--workload", help="also estimate the figure of the test case in this folder")
    arguments = parser.parse_args()
    registered, free = study()
    print("registered full flag")
    print(table(registered))
    print(verdict(registered))
    print(below_findings(registered))
    print("full flag freed by the same cycle's issue")
    print(table(free))
    print(verdict(free))
    print(below_findings(free))
    workload = None
    if arguments.workload:
        workload = workload_study(arguments.workload)
        print("workload case")
        print(workload_table(workload))
    if arguments.output:
        command = "python3 model/queue_study.py"
        if arguments.workload:
            command += " --workload " + arguments.workload
        command += " --output " + arguments.output
        with open(arguments.output, "w") as output:
            output.write(report(registered, free, workload, command))
    return 0


if __name__ == "__main__":
    sys.exit(main())
