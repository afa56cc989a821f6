#!/usr/bin/env python3
"""Write the deterministic testbench cases and their expected results.

Each case is a list of 64-bit words that the testbench reads with $readmemh.
The operation is in bits 63:56:

  01 THRESHOLD       port 49:48, queue 45:40, value 31:0
  02 CREDIT          dest 35:32, value 31:0
  03 FLUSH_CYCLES    port 49:48, value 31:0
  04 CELLS           port 49:48, queue 45:40, count 31:16, idle MAC cycles after 15:0
  05 SYNC            wait for every port's cells, then 31:0 core cycles
  06 EXPECT_FILL     port 49:48, queue 45:40, value 31:0
  07 EXPECT_COUNTER  port 49:48, register offset 47:32, value 31:0
  08 EXPECT_FRAME    port 49:48, queue 45:40, cells 34:32; the next word
                     holds the low 16 bits of each cell's sequence number
  09 DRAIN           set every credit to 8, wait until the fabric has taken
                     31:0 frames since the case began, then a little longer
  0A CREDIT_HOLD     dest 35:32, bit 0: the fabric holds back that
                     destination's credit returns
  0B EXPECT_DEST     dest 35:32, frames taken by the fabric since reset 31:0
  0C EXPECT_TOP      top register offset 47:32, value 31:0
  FF END
"""

import argparse
import random
import sys

from voq_model import Block, CLASSES, DESTS, PORTS, queue_code, queue_in_range

COUNTER_OFFSETS = {
    "CELLS_ACCEPTED": 0x004,
    "DROP_FIFO_FULL": 0x008,
    "DROP_PARITY": 0x00C,
    "DROP_CLASS": 0x010,
    "DROP_THRESHOLD": 0x014,
    "FRAMES_OUT": 0x018,
    "FLUSHES": 0x01C,
}
FRAMES_WRITTEN = 0x020
FRAMES_READ = 0x024
FILL_BASE = 0x300

# Core cycles per MAC cycle, rounded up
CORE_PER_MAC = 3


class Case:
    def __init__(self, block):
        self.block = block
        self.words = []
        self.touched = set()

    def word(self, operation, port=0, queue=0, dest=0, offset=None, value=0):
        word = (operation << 56) | (port << 48) | (value & 0xFFFFFFFF)
        if offset is None:
            word |= (queue << 40) | (dest << 32)
        else:
            word |= offset << 32
        self.words.append(word)

    def threshold(self, port, queue, value):
        self.block.set_threshold(port, queue, value)
        self.word(0x01, port=port, queue=queue, value=value)

    def credit(self, dest, value):
        self.block.credit[dest] = value
        self.word(0x02, dest=dest, value=value)

    def flush_cycles(self, port, value):
        self.word(0x03, port=port, value=value)

    def cells(self, port, queue, count, gap=0):
        for _ in range(count):
            self.block.offer(port, queue)
        self.touched.add((port, queue))
        self.word(0x04, port=port, queue=queue, value=(count << 16) | gap)

    def sync(self, cycles):
        """Wait long enough for every partial frame to be flushed."""
        self.block.flush()
        self.word(0x05, value=cycles)

    def expect_state(self):
        for port, queue in sorted(self.touched):
            if queue_in_range(queue):
                fill = self.block.ports[port].queues[queue].fill
                self.word(0x06, port=port, queue=queue, value=fill)
        for port in range(PORTS):
            for name, offset in COUNTER_OFFSETS.items():
                value = self.block.ports[port].counters[name]
                self.word(0x07, port=port, offset=offset, value=value)

    def hold(self, dest, held):
        self.block.held[dest] = held
        self.word(0x0A, dest=dest, value=int(held))

    def send(self, dest, count):
        self.block.send(dest, count)

    def expect_dest(self, dest):
        self.word(0x0B, dest=dest, value=self.block.dest_frames[dest])

    def drain(self):
        self.block.drain()
        self.word(0x09, value=self.block.frames_read)

    def expect_top(self):
        self.word(0x0C, offset=FRAMES_WRITTEN, value=self.block.frames_written)
        self.word(0x0C, offset=FRAMES_READ, value=self.block.frames_read)

    def text(self, command):
        """Every frame is expected up front, in the order of its queue."""
        lines = ["// " + command]
        for frame in self.block.stored_frames:
            head = (0x08 << 56) | (frame.port << 48) | (frame.queue << 40) | (frame.cells << 32)
            seqs = 0
            for index, seq in enumerate(frame.seqs):
                seqs |= (seq & 0xFFFF) << (16 * index)
            lines.append("%016x" % head)
            lines.append("%016x" % seqs)
        lines.extend("%016x" % word for word in self.words)
        lines.append("%016x" % (0xFF << 56))
        if len(lines) - 1 > 4096:
            raise SystemExit("case too long for the testbench's 4096 words")
        return "\n".join(lines) + "\n"


def finish(case):
    """Check the totals, drain with credit restored and check again."""
    case.expect_top()
    case.drain()
    case.expect_state()
    case.expect_top()


def random_queue(rng, allow_out_of_range):
    class_index = rng.randrange(4 if allow_out_of_range else CLASSES)
    return queue_code(rng.randrange(DESTS), class_index)


def withhold_credit(case):
    for dest in range(DESTS):
        case.credit(dest, 0)


def tail_drop(rng):
    """Thresholds against bursts, with credit withheld, then a partial
    release of one destination and a full drain."""
    case = Case(Block())
    flush = 256
    settle = flush + 600
    for port in range(PORTS):
        case.flush_cycles(port, flush)
    withhold_credit(case)

    # Thresholds, among them the three-cell example of the interface
    chosen = {port: [] for port in range(PORTS)}
    for queue, value in ((queue_code(0, 0), 2), (queue_code(1, 0), 5), (queue_code(2, 1), 8),
                         (queue_code(3, 0), 13), (queue_code(4, 1), 0), (queue_code(5, 0), 1)):
        case.threshold(0, queue, value)
        chosen[0].append(queue)
    for port in range(1, PORTS):
        for _ in range(8):
            queue = random_queue(rng, False)
            case.threshold(port, queue, rng.randrange(0, 40))
            chosen[port].append(queue)

    def phase(first):
        for port in range(PORTS):
            length = 0
            if first and port == 0:
                case.cells(0, queue_code(0, 0), 3)
                length += 3
            while length < 50:
                if rng.random() < 0.1:
                    queue = random_queue(rng, True)
                elif rng.random() < 0.7:
                    queue = rng.choice(chosen[port])
                else:
                    queue = random_queue(rng, False)
                count = rng.randrange(1, 9)
                gap = rng.randrange(0, 4)
                case.cells(port, queue, count, gap)
                length += count + gap
        case.sync(settle)
        case.expect_state()

    for index in range(3):
        phase(index == 0)

    # Two credits for destination 1, whose returns are held back
    dest = 1
    case.hold(dest, True)
    case.credit(dest, 2)
    case.send(dest, 2)
    case.word(0x05, value=800)
    case.expect_dest(dest)
    case.hold(dest, False)

    # Drain, then fill again from empty queues
    finish(case)
    withhold_credit(case)
    phase(False)
    finish(case)
    return case


def flush(rng):
    """Partial frames of one to three cells, each flushed and counted as
    four slots against the threshold."""
    case = Case(Block())
    flush_cycles = 64
    settle = flush_cycles + 400
    for port in range(PORTS):
        case.flush_cycles(port, flush_cycles)
    withhold_credit(case)
    thresholds = {port: {} for port in range(PORTS)}
    for queue, value in ((queue_code(0, 0), 8), (queue_code(1, 0), 6), (queue_code(2, 1), 4),
                         (queue_code(3, 1), 12)):
        case.threshold(0, queue, value)
        thresholds[0][queue] = value
    for port in range(1, PORTS):
        for _ in range(4):
            queue = random_queue(rng, False)
            value = rng.randrange(4, 24)
            case.threshold(port, queue, value)
            thresholds[port][queue] = value

    # One burst per queue in each step, so that its cells stay together
    for step in range(10):
        for port in range(PORTS):
            queues = sorted(set(thresholds[port]) | {random_queue(rng, False)})
            for queue in rng.sample(queues, rng.randrange(1, 4)):
                count = rng.choice((1, 1, 2, 3, 3, 4, 5))
                case.cells(port, queue, count)
        case.sync(settle)
        case.expect_state()
    finish(case)
    return case


CASES = {"tail_drop": tail_drop, "flush": flush}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("case", choices=sorted(CASES))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()
    command = "python3 model/make_cases.py %s --seed %d -o %s" % (
        arguments.case, arguments.seed, arguments.output)
    print("writing %s" % arguments.output, file=sys.stderr)
    case = CASES[arguments.case](random.Random(arguments.seed))
    with open(arguments.output, "w") as handle:
        handle.write(case.text(command))
    print("%d words, %d frames expected" % (len(case.words), len(case.block.stored_frames)),
          file=sys.stderr)


if __name__ == "__main__":
    main()
