"""Reference model of the embroider-voq queueing function.

The model works at the level of cells and frames, with no timing: tail
drop on the fill count, packing into frames of four cells, flush of partial
frames, per-queue order and per-destination credit. A flush is applied to
every partial frame at once, at a point that the caller chooses, which is
how a deterministic case waits longer than FLUSH_CYCLES.
"""

from collections import deque

PORTS = 4
DESTS = 16
CLASSES = 2
QUEUE_CODES = 64
CELLS_PER_FRAME = 4
CREDIT_RESET = 8
THRESHOLD_RESET = 1024
FLUSH_CYCLES_RESET = 1024


def queue_code(dest, class_index):
    return dest * 4 + class_index


def queue_dest(queue):
    return queue // 4


def queue_in_range(queue):
    return queue % 4 < CLASSES


class Frame:
    def __init__(self, port, queue, seqs):
        self.port = port
        self.queue = queue
        self.seqs = list(seqs)

    @property
    def cells(self):
        return len(self.seqs)


class Queue:
    def __init__(self):
        self.threshold = THRESHOLD_RESET
        self.fill = 0
        self.partial = []
        self.stored = deque()


class Port:
    def __init__(self, index):
        self.index = index
        self.queues = [Queue() for _ in range(QUEUE_CODES)]
        self.next_seq = 0
        self.counters = {
            "CELLS_ACCEPTED": 0,
            "DROP_FIFO_FULL": 0,
            "DROP_PARITY": 0,
            "DROP_CLASS": 0,
            "DROP_THRESHOLD": 0,
            "FRAMES_OUT": 0,
            "FLUSHES": 0,
        }


class Block:
    """Queueing state of the whole block after a core reset."""

    def __init__(self):
        self.ports = [Port(index) for index in range(PORTS)]
        self.credit = [CREDIT_RESET] * DESTS
        self.held = [False] * DESTS
        self.dest_frames = [0] * DESTS
        self.frames_written = 0
        self.frames_read = 0
        self.sent_early = [0] * DESTS
        self.stored_frames = []

    def set_threshold(self, port, queue, value):
        if queue_in_range(queue):
            self.ports[port].queues[queue].threshold = value

    def offer(self, port, queue):
        """Offer one cell; returns its sequence number and whether it was accepted."""
        state = self.ports[port]
        seq = state.next_seq
        state.next_seq += 1
        if not queue_in_range(queue):
            state.counters["DROP_CLASS"] += 1
            return seq, False
        slot = state.queues[queue]
        if slot.fill >= slot.threshold:
            state.counters["DROP_THRESHOLD"] += 1
            return seq, False
        state.counters["CELLS_ACCEPTED"] += 1
        slot.fill += 1
        slot.partial.append(seq)
        if len(slot.partial) == CELLS_PER_FRAME:
            self._store(port, queue)
        return seq, True

    def flush(self):
        """Write out every partial frame; each costs four slots."""
        for port in range(PORTS):
            for queue in range(QUEUE_CODES):
                slot = self.ports[port].queues[queue]
                if slot.partial:
                    slot.fill += CELLS_PER_FRAME - len(slot.partial)
                    self.ports[port].counters["FLUSHES"] += 1
                    self._store(port, queue)

    def _store(self, port, queue):
        slot = self.ports[port].queues[queue]
        frame = Frame(port, queue, slot.partial)
        slot.stored.append(frame)
        self.stored_frames.append(frame)
        slot.partial = []
        self.ports[port].counters["FRAMES_OUT"] += 1
        self.frames_written += 1

    def frames_of(self, dest):
        return sum(len(self.ports[port].queues[queue_code(dest, class_index)].stored)
                   for port in range(PORTS) for class_index in range(CLASSES))

    def send(self, dest, count):
        """Dequeue count frames of one destination. Which queues give them is
        the scheduler's choice, so only the count is modelled; the fill of
        that destination's queues is unknown until they are drained."""
        count = min(count, self.frames_of(dest) - self.sent_early[dest], self.credit[dest])
        self.credit[dest] -= count
        self.sent_early[dest] += count
        self.dest_frames[dest] += count
        self.frames_read += count
        return count

    def drain(self):
        """Send every stored frame with credit restored; every fill
        returns to the cells of its partial frame."""
        for dest in range(DESTS):
            remaining = self.frames_of(dest) - self.sent_early[dest]
            self.dest_frames[dest] += remaining
            self.frames_read += remaining
            self.sent_early[dest] = 0
            self.credit[dest] = CREDIT_RESET
        for port in range(PORTS):
            for queue in range(QUEUE_CODES):
                slot = self.ports[port].queues[queue]
                slot.fill -= CELLS_PER_FRAME * len(slot.stored)
                slot.stored.clear()
                assert slot.fill == len(slot.partial)
