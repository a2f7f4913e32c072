#!/usr/bin/env python3
import argparse
import collections
import itertools
import math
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
FIRST_PLACE_PERIOD = 8
TAKEN_COUNT_LIMIT = 4095
INPUT_BUFFER_DEPTH = 2
WRITE_DELAY = 3
FIRINGS_PER_COLUMN = 4
FIRINGS_PER_LIDAR = 128
TARGET_RATE = 2.4
DEPTHS = range(2, 9)
RANDOM_PHASE_TRIALS = 8
RANDOM_SEED = 2024
TURN_STEP = 0.35
TURN_STEPS = (0.1, 0.2, 0.35, 0.4)
TURN_FRAMES = 3
TURN_FIRINGS_PER_FRAME = 32
TURN_AZIMUTHS = (14.28, 90.18, 189.11, 278.34)
TURN_DRAWS = 8

Point = collections.namedtuple("Point", "destination bank counted")
Frames = collections.namedtuple("Frames", "frames")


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


def aimed_columns(start_local_group, firings):
    """columns of firings that stay in partition 0's column groups, from the given local group on"""
    columns = owned_columns(0)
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


def aimed(start_local_group, beams):
    return firing_traffic(aimed_columns(start_local_group, FIRINGS_PER_LIDAR), beams)


def yaw_column(yaw):
    return round(yaw * rib_model.COLUMNS / 360)


def sweep_trials(yaws):
    """one trial per beam order, all four lidars firing that order"""
    return [[sweep(yaw_column(yaw), order()) for yaw in yaws] for order in BEAM_ORDERS]


def locked_trials(order):
    """phase-locked lidars, all four firing the same column at once"""
    return [[aimed(0, order()) for _ in range(SOURCES)]]


def random_phase_trials(orders):
    """each lidar starting at a random point of its pattern"""
    generator = random.Random(RANDOM_SEED)
    trials = []
    for _ in range(RANDOM_PHASE_TRIALS):
        traffic = []
        for lidar, order in enumerate(orders):
            points = aimed(8 * lidar, order())
            start = generator.randrange(len(points))
            traffic.append(points[start:] + points[:start])
        trials.append(traffic)
    return trials


def one_order_random_phase_trials():
    """the random phases with all four lidars firing one order, for each order"""
    return [traffic for order in BEAM_ORDERS for traffic in random_phase_trials((order,) * SOURCES)]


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


def turning_mixed_trials():
    """lidars turning together from azimuths whose first columns share one owner, every arrangement of
    three four-block lidars and one ascending, and of four-block, pairs and two ascending"""
    arrangements = sorted(set(itertools.permutations((four_block_beams,) * 3 + (ascending_beams,)))
                          | set(itertools.permutations((four_block_beams, interleaved_beams,
                                                        ascending_beams, ascending_beams))),
                          key=lambda orders: [order.__name__ for order in orders])
    return [turning_frames(TURN_AZIMUTHS, orders, (TURN_STEP,) * SOURCES) for orders in arrangements]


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
    ("aimed, one order, random phases",
     one_order_random_phase_trials, False),
    ("aimed, mixed, random phases",
     lambda: random_phase_trials((ascending_beams, interleaved_beams, ascending_beams, interleaved_beams)), True),
    ("aimed, three orders, random phases",
     lambda: random_phase_trials((ascending_beams, interleaved_beams, four_block_beams, four_block_beams)), True),
    ("turning together, mixed", turning_mixed_trials, True),
    ("turning at several rates, mixed", turning_rates_trials, True),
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
        self.first = 0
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
        """each bank takes the point of the input in first place, else of the lowest-numbered one; an input
        that has seen its bank take BANK_WAIT_LIMIT points of others while it waited comes before every input
        that has not; every FIRST_PLACE_PERIOD cycles first place goes to the input with a point waiting that
        has had the fewest points taken, the lowest number on a tie"""
        if self.free_on_issue:
            queue_counts = [len(queue) for queue in self.queues]
        requests = collections.defaultdict(list)
        for source, buffer in enumerate(self.inputs):
            if buffer:
                requests[buffer[0].bank].append(source)
        takes = [0] * SOURCES
        for bank, sources in requests.items():
            if queue_counts[bank] >= self.queue_depth:
                continue
            winner = min(sources, key=lambda source: (self.waited[source] < BANK_WAIT_LIMIT,
                                                      source != self.first, source))
            self.queues[bank].append(self.inputs[winner].popleft())
            takes[winner] = 1
            for source in sources:
                if source == winner:
                    self.waited[source] = 0
                elif self.waited[source] < BANK_WAIT_LIMIT:
                    self.waited[source] += 1

        # first place from the counts before this cycle's takes, among inputs whose point was not taken,
        # for the next cycle on
        waiting = [source for sources in requests.values() for source in sources if not takes[source]]
        if self.cycle % FIRST_PLACE_PERIOD == 0 and waiting:
            self.first = min(waiting, key=lambda source: (self.taken[source], source))
        self.cycle += 1
        halve = any(taken == TAKEN_COUNT_LIMIT and take for taken, take in zip(self.taken, takes))
        self.taken = [(taken >> 1 if halve else taken) + take for taken, take in zip(self.taken, takes)]


def simulate(traffic, queue_depth, free_on_issue=False):
    """counted beats read from the four FIFOs per core cycle, first to last counted read"""
    partitions = [Partition(queue_depth, free_on_issue) for _ in range(rib_model.PARTITIONS)]
    fifos = [collections.deque() for _ in range(SOURCES)]
    voqs = [[collections.deque() for _ in range(rib_model.PARTITIONS)] for _ in range(SOURCES)]
    next_point = [0] * SOURCES
    ingest_phase = list(range(SOURCES))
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

def study(free_on_issue):
    """lowest rate over the trials of each scenario, for every depth"""
    results = []
    for name, make_trials, _ in SCENARIOS:
        trials = make_trials()
        rates = [min(rate(traffic, depth, free_on_issue) for traffic in trials) for depth in DEPTHS]
        results.append((name, rates))
    return results


def reaching_depths(results):
    return [depth for index, depth in enumerate(DEPTHS)
            if min(rates[index] for _, rates in results) >= TARGET_RATE]


def word_list(words, conjunction):
    """the words joined with commas and the conjunction before the last"""
    return ", ".join(words[:-1]) + " " + conjunction + " " + words[-1]


def depth_list(depths):
    """depths as a phrase: 2 to 8, 3, 5 and 6, or 4"""
    if not depths:
        return "no depth"
    if len(depths) > 2 and depths == list(range(depths[0], depths[-1] + 1)):
        return "{} to {}".format(depths[0], depths[-1])
    if len(depths) == 1:
        return str(depths[0])
    return ", ".join(map(str, depths[:-1])) + " and " + str(depths[-1])


def order_findings(results):
    """what the patterns of one order and those that mix orders show"""
    one_order = [(name, rates) for name, rates in results if name not in MIXED_ORDERS]
    lowest = min(min(rates) for _, rates in one_order)
    text = ("The patterns in which all four lidars fire one order reach 2.4 at depths {}, with {:.3f} "
            "as their lowest figure.".format(depth_list(reaching_depths(one_order)), lowest))
    for name, rates in results:
        missing = [depth for depth, rate in zip(DEPTHS, rates) if rate < TARGET_RATE]
        if name in MIXED_ORDERS and missing:
            worst = min(rates)
            text += " The pattern \"{}\" misses it at {}{}: {:.3f} at depth {}".format(
                name, "depths " if len(missing) > 1 else "depth ", depth_list(missing), worst,
                DEPTHS[rates.index(worst)])
            if rates.index(worst) != len(rates) - 1:
                text += " and {:.3f} at depth {}".format(rates[-1], DEPTHS[-1])
            text += "."
    return text


def table(results):
    headers = ["depth"] + [name for name, _ in results] + ["reaches 2.4"]
    lines = []
    for index, depth in enumerate(DEPTHS):
        rates = [rates[index] for _, rates in results]
        lines.append([str(depth)] + [f"{rate:.3f}" for rate in rates]
                     + ["yes" if min(rates) >= TARGET_RATE else "no"])
    widths = [max(len(headers[column]), max(len(line[column]) for line in lines)) for column in range(len(headers))]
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
    names = ", ".join(map(str, depths[:-1])) + " and " + str(depths[-1])
    return "Depths {} reach 2.4 points per cycle in every pattern.".format(names)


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
        "and eight banks per partition. Each bank takes the point of the input in first place, else of the "
        "lowest-numbered requesting input, and an input that has seen its bank take {} points of others "
        "while it waited comes before every input that has not. Every {} cycles first place goes to the "
        "input with the fewest points taken among those whose point was not taken in that cycle, the lowest "
        "number on a tie. "
        "A bank's single port issues the read of the point "
        "at the head of its queue, no earlier than the cycle after the point entered the queue, in any "
        "cycle in which it does not write, and writes the merged word three cycles after the read, so a "
        "bank completes one point every two cycles on average. All four partitions are modelled. "
        "The lane pipeline's own registers are left out, and the traffic patterns below hold points only."
        .format(FIFO_DEPTH, VOQ_DEPTH, BANK_WAIT_LIMIT, FIRST_PLACE_PERIOD),
        "",
        "Each lidar sends {} firings of 64 rows, {} firings per column, in one of three orders. Ascending "
        "fires rows 0 to 63 in order, which spreads a firing over the eight banks in turn. Pairs fires rows "
        "0, 32, 1, 33 and so on, two laser blocks together, which sends two points in a row to one bank. "
        "Four-block fires rows 0, 16, 32, 48, 1, 17 and so on, four laser blocks together, which sends four "
        "points in a row to one bank. In the sweep patterns the four lidars turn together from the given "
        "yaws, so each partition gets the points of whichever lidars are in the column groups it owns; the "
        "four fire one order, and the figure is the lowest of the three orders. In the aimed patterns every "
        "point of all four lidars goes to partition 0, each lidar firing only in that partition's columns. "
        "The aimed patterns named by one order are phase-locked: all four lidars fire that order in the same "
        "column at the same time. In the random-phase patterns lidar i starts at local group 8i (yaw 90i "
        "degrees, the same bank sequence as local group 0) and at a random point of its pattern, and the "
        "figure is the lowest of the draws. One order takes {} draws for each of the three orders, with all "
        "four lidars firing it. Mixed gives lidars 0 and 2 ascending and lidars 1 and 3 pairs, and three "
        "orders gives lidars 0 to 3 ascending, pairs, four-block and four-block, in {} draws each. The "
        "figure is points_per_cycle: "
        "points read from the four FIFOs divided by the cycles from the first to the last read, at most "
        "3.0.".format(FIRINGS_PER_LIDAR, FIRINGS_PER_COLUMN, RANDOM_PHASE_TRIALS, RANDOM_PHASE_TRIALS),
        "",
        "In the turning patterns the lidars send {} frames of {} firings, and every frame runs from empty "
        "queues as readout holds every lane between frames, so a frame ends only when its slowest lidar has "
        "sent it. Turning together, the lidars start at azimuths of {} degrees, whose first firings have "
        "one owner, and turn {} degrees a firing. The first firings of the four land in one "
        "partition, and in most firings after it lidar 3 is one column group ahead, in the next partition. "
        "The figure is the lowest "
        "over every arrangement of three four-block lidars with one ascending, and of four-block, pairs and "
        "two ascending. At several rates, each of {} draws gives every lidar a random order, a random "
        "azimuth (the four first firings with one owner) and a step of {} degrees a firing."
        .format(TURN_FRAMES, TURN_FIRINGS_PER_FRAME, word_list([str(azimuth) for azimuth in TURN_AZIMUTHS], "and"),
                TURN_STEP, TURN_DRAWS, word_list([str(step) for step in TURN_STEPS], "or")),
        "",
        "With a registered full flag (a bank queue takes a point only when its count at the start of the "
        "cycle is below the depth):",
        "",
        table(registered),
        "",
        "With a full flag that counts the same cycle's issue to the bank:",
        "",
        table(free),
        "",
        verdict(registered)[:-1] + " with the registered full flag, which is how the bank queue's ready "
        "is built. " + verdict(free)[:-1] + " when the issue frees the entry in the same cycle. "
        "At the planned depth of 4 the lowest figure is {:.3f} with the registered full flag. ".format(min(rates[DEPTHS.index(4)] for _, rates in registered))
        + order_findings(registered) + " Between two choices of first place, the input in first place and "
        "then the lowest-numbered one pass their whole runs on a bank before the others, so phase-locked "
        "lidars leave each bank one after another and spread over the banks. A lidar that falls behind gets "
        "first place and keeps it until it has caught up, so the lidars of one frame finish together.",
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
    registered = study(free_on_issue=False)
    free = study(free_on_issue=True)
    print("registered full flag")
    print(table(registered))
    print(verdict(registered))
    print("full flag freed by the same cycle's issue")
    print(table(free))
    print(verdict(free))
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
