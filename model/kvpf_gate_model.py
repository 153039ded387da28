"""Stage FIFO clock gating model"""

import random
from collections import deque
from dataclasses import dataclass

FIFO_DEPTH = 16
POINTER_WRAP = 2 * FIFO_DEPTH
LIST_DEPTH = 256
REOPEN_ROOM = 12
SWEEP_ROWS = 128


@dataclass(frozen=True)
class Beat:
    pages: tuple
    last: bool


class GateModel:
    """One core_clk edge per call of cycle(), with a front region, two port regions and free-running logic.

    A register of a region changes only at an edge where that region's enable register was 1. Every
    combinational term is taken from the values before the edge.
    """

    def __init__(self, reopen_room=REOPEN_ROOM, sweep_rows=SWEEP_ROWS, hold_back=True):
        self.reopen_room = reopen_room
        self.hold_back = hold_back
        self.sweep_rows = sweep_rows

        # Enable registers and stream input (free-running)
        self.front_en = True
        self.port_en = [True, True]
        self.head = None
        self.spare = None
        self.stopped = True
        self.tready = False

        # Front region
        self.pair = ()
        self.hash = ()
        self.write_ptr = [0, 0]
        self.entries = [[None] * FIFO_DEPTH for _ in range(2)]
        self.fill = [False, False]
        self.closing = False
        self.sweep_left = 0
        self.resume = False

        # Port regions
        self.read_ptr = [0, 0]
        self.lists = [deque(), deque()]
        self.output = [None, None]

        # Observations
        self.delivered = [[], []]
        self.cycles = 0
        self.front_edges = 0
        self.port_edges = [0, 0]
        self.front_closings = 0
        self.stall_closings = 0
        self.closing_accepts = 0
        self.port_closings = [0, 0]
        self.written_at = {}
        self.popped_at = {}

    # FIFO occupancy as each side computes it from both pointers
    def held(self, port):
        return (self.write_ptr[port] - self.read_ptr[port]) % POINTER_WRAP

    def reserved(self, port):
        return sum(1 for _, target in self.hash if target == port)

    def room(self, port):
        return FIFO_DEPTH - self.held(port) - self.reserved(port)

    def port_ready(self, port):
        other = 1 - port
        room = self.room(port)
        pair_has_other = any(target == other for _, target in self.pair)
        if not self.hold_back:
            return room >= 2
        return room >= 2 and (self.fill[port] or room >= self.reopen_room or self.port_en[other] or pair_has_other)

    def reset(self, cycles=6):
        for _ in range(cycles):
            self.cycle(None, (False, False), rst=True)

    def cycle(self, beat, window_ready, rst=False):
        """Advance one edge. Returns True when the offered beat was accepted."""

        # Front combinational terms
        ready = [self.port_ready(port) for port in (0, 1)]
        pair_move = bool(self.pair) and ready[0] and ready[1]
        pair_free = not self.pair or pair_move
        sweep_start = self.closing and not self.pair
        front_busy = self.sweep_left > 0 or self.resume or sweep_start or pair_move

        # Stream input handshakes, with the take qualified by the front enable
        accept = beat is not None and self.tready
        take = self.head is not None and pair_free and self.front_en
        stream_wake = (self.head is not None or accept) and pair_free

        # Port combinational terms
        pop = [self.held(port) != 0 and len(self.lists[port]) < LIST_DEPTH for port in (0, 1)]
        output_take = [self.output[port] is not None and window_ready[port] for port in (0, 1)]
        output_load = [bool(self.lists[port]) and (self.output[port] is None or output_take[port])
                       for port in (0, 1)]
        port_busy = [self.held(port) != 0 or bool(self.lists[port]) or self.output[port] is not None
                     for port in (0, 1)]
        port_wake = [self.reserved(port) != 0 for port in (0, 1)]

        # The hash stage has no busy term: its load was a move, so the next edge always passes
        if self.hash and not self.front_en:
            raise AssertionError("hash stage holds pages behind a closed front gate")

        # Front edge
        if self.front_en:
            self.front_edges += 1
            self._front_edge(rst, ready, pair_move, sweep_start, take)

        # Port edges
        for port in (0, 1):
            if self.port_en[port]:
                self.port_edges[port] += 1
                self._port_edge(port, rst, pop[port], output_take[port], output_load[port])

        # Stream input register
        self._stream_edge(rst, beat, accept, take)

        # Enable registers
        front_en = rst or front_busy or stream_wake
        port_en = [rst or port_busy[port] or port_wake[port] for port in (0, 1)]
        self.front_closings += self.front_en and not front_en
        self.stall_closings += self.front_en and not front_en and bool(self.pair)
        self.closing_accepts += self.front_en and not front_en and accept
        for port in (0, 1):
            self.port_closings[port] += self.port_en[port] and not port_en[port]
        self.front_en = front_en
        self.port_en = port_en
        self.cycles += 1
        return accept

    def _front_edge(self, rst, ready, pair_move, sweep_start, take):
        if rst:
            self.pair = ()
            self.hash = ()
            self.write_ptr = [0, 0]
            self.fill = [False, False]
            self.closing = False
            self.sweep_left = self.sweep_rows
            self.resume = False
            return

        # Write the hash stage into the FIFOs
        for page, port in self.hash:
            self.written_at[page] = self.cycles
            self.entries[port][self.write_ptr[port] % FIFO_DEPTH] = page
            self.write_ptr[port] = (self.write_ptr[port] + 1) % POINTER_WRAP

        # Move the pair into the hash stage and take the next beat
        self.hash = self.pair if pair_move else ()
        if take:
            self.pair = self.head.pages
            self.closing = self.closing or self.head.last
        elif pair_move:
            self.pair = ()
        self.fill = list(ready)

        # Sweep after the step's last pair has left, then resume the stream
        self.resume = self.sweep_left == 1
        if self.sweep_left > 0:
            self.sweep_left -= 1
        elif sweep_start:
            self.closing = False
            self.sweep_left = self.sweep_rows

    def _port_edge(self, port, rst, pop, output_take, output_load):
        if rst:
            self.read_ptr[port] = 0
            self.lists[port].clear()
            self.output[port] = None
            return

        # Record the window's take
        if output_take:
            self.delivered[port].append(self.output[port])

        # Read the list into the output register
        if output_load:
            self.output[port] = self.lists[port].popleft()
        elif output_take:
            self.output[port] = None

        # Move the FIFO head into the list
        if pop:
            page = self.entries[port][self.read_ptr[port] % FIFO_DEPTH]
            self.popped_at[page] = self.cycles
            self.lists[port].append(page)
            self.read_ptr[port] = (self.read_ptr[port] + 1) % POINTER_WRAP

    def _stream_edge(self, rst, beat, accept, take):
        if rst:
            self.head = None
            self.spare = None
            self.stopped = True
            self.tready = False
            return

        # Shift the two entries
        if take:
            self.head = self.spare
            self.spare = None
        if accept:
            if self.head is None:
                self.head = beat
            else:
                self.spare = beat

        # Stop after a last beat until the front resumes the stream
        if self.resume and self.front_en:
            self.stopped = False
        if accept and beat.last:
            self.stopped = True
        self.tready = not self.stopped and self.spare is None


class Source:
    """Stream beats of two pages each, in steps, held until accepted."""

    def __init__(self, rng, beats, step_beats, port_choice, offer_rate=1.0):
        self.rng = rng
        self.beats_left = beats
        self.step_beats = step_beats
        self.port_choice = port_choice
        self.offer_rate = offer_rate
        self.next_page = 0
        self.in_step = 0
        self.pending = None
        self.sent = [[], []]

    def offer(self):
        if self.pending is None and self.beats_left > 0 and self.rng.random() < self.offer_rate:
            pages = []
            for _ in range(2):
                port = self.port_choice(self.rng)
                pages.append((self.next_page, port))
                self.next_page += 1
            self.in_step += 1
            last = self.in_step >= self.step_beats or self.beats_left == 1
            if last:
                self.in_step = 0
            self.pending = Beat(tuple(pages), last)
            self.beats_left -= 1
        return self.pending

    def accepted(self):
        for page, port in self.pending.pages:
            self.sent[port].append(page)
        self.pending = None


def run(model, source, cycles, ready_rate=(1.0, 1.0), rng=None):
    """Drive the model for a number of cycles with random window readiness."""
    rng = rng or random.Random(0)
    for _ in range(cycles):
        beat = source.offer()
        window_ready = tuple(rng.random() < rate for rate in ready_rate)
        if model.cycle(beat, window_ready):
            source.accepted()


def steady_figures(port_choice, cycles=20000, warmup=3000, seed=1, reopen_room=REOPEN_ROOM, hold_back=True):
    """Front open share and delivered pages a cycle in a steady window."""
    rng = random.Random(seed)
    model = GateModel(reopen_room=reopen_room, hold_back=hold_back)
    model.reset()
    source = Source(rng, beats=10 ** 9, step_beats=10 ** 9, port_choice=port_choice)
    run(model, source, warmup, rng=rng)
    edges = model.front_edges
    delivered = sum(map(len, model.delivered))
    run(model, source, cycles, rng=rng)
    share = (model.front_edges - edges) / cycles
    rate = (sum(map(len, model.delivered)) - delivered) / cycles
    return share, rate


if __name__ == "__main__":
    half = steady_figures(lambda rng: 0)
    full = steady_figures(lambda rng: rng.randrange(2))
    free = steady_figures(lambda rng: rng.randrange(2), hold_back=False)
    print(f"half load: front open {half[0]:.3f}, {half[1]:.3f} pages a cycle")
    print(f"full load: front open {full[0]:.3f}, {full[1]:.3f} pages a cycle")
    print(f"full load without the hold-back: front open {free[0]:.3f}, {free[1]:.3f} pages a cycle")
