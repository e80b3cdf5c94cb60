# ============================================================================
# cycle_model.py  Cycle model of the two row engines
# ============================================================================

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import schedule  # noqa: E402

CHANNELS = 32
WINDOW_COLUMNS = 5
CHAIN_MIN_WIDTH = 10
LINE_BUFFER_LATENCY = 3     # port grant to window shift
STATE_INTERVAL = 5          # decoder frees a state once its symbol leaves stage D
ROW_STATE_LOAD = 10         # decoder loading the initial states of a new row
COND_CHAIN = 5              # last symbol of group g-1 to the first of group g
COND_COPY = 5               # weight bank copy at image start, no slot issues before it


# ----------------------------------------------------------------------------
# Static program facts
# ----------------------------------------------------------------------------

class Program:
    def __init__(self, clusters):
        self.entries = schedule.load_program(clusters)
        self.clusters = clusters
        self.slots = len(self.entries)
        self.controls = schedule.slot_controls(self.entries)
        self.layer2 = [[e["out"] for e in row if e and e["layer"] == "l2" and e["chunk"] == 0]
                       for row in self.entries]
        self.empty = sum(1 for row in self.entries for e in row if e is None)


# ----------------------------------------------------------------------------
# Row engine
# ----------------------------------------------------------------------------

class Engine:
    def __init__(self, row, width, height, program):
        self.row = row
        self.width = width
        self.program = program
        self.positions = [(r, x) for r in range(row, height, 2) for x in range(width)]
        self.feed = 0
        self.period = None          # (P, N) as indexes into positions, None when absent
        self.previous_p = None
        self.slot = 0
        self.finished = not self.positions
        self.symbol = {}            # (position, channel) -> edge of sym_valid
        self.pq_edge = {}           # (position, output) -> edge of the param_quant result
        self.decoded = {}           # position -> channels with a computed symbol
        self.last_symbol = None
        self.state_edge = [-100] * 4
        self.write_pending = None   # finished position not yet written, with its first grant cycle
        self.written = 0            # positions written to the line buffer
        self.window = None          # position whose columns the window holds
        self.load = None            # [target, columns left, last shift edge, first grant cycle]
        self.window_ready = None    # position the window is ready for
        self.slot0_edges = []
        self.upcoming = (None, None)
        self.shifted = True
        self.shift_allowed = 0
        self.closing = False

    def chainable(self, p_index):
        if self.feed >= len(self.positions):
            return False
        if p_index is None:
            return True
        same_row = self.positions[self.feed][0] == self.positions[p_index][0]
        return same_row or self.width >= CHAIN_MIN_WIDTH

    def following_period(self):
        p_index = self.period[1] if self.period else None
        if self.chainable(p_index):
            return p_index, self.feed
        return p_index, None

    def group_done(self, position, group, cycle):
        edge = self.symbol.get((position, 4 * group + 3))
        return edge is not None and edge <= cycle - 1

    def position_done(self, position, cycle):
        edge = self.symbol.get((position, CHANNELS - 1))
        return edge is not None and edge <= cycle - 1


class Model:
    def __init__(self, clusters=6, width=256, height=4, cond=False, cond_gap=COND_CHAIN,
                 pq_latency=schedule.PQ_LATENCY, decode_latency=schedule.DECODE_LATENCY, copy_cycles=None):
        self.program = Program(clusters)
        self.width = width
        self.height = height
        self.cond = cond
        self.cond_gap = cond_gap
        if copy_cycles is None:
            copy_cycles = COND_COPY if cond else 0
        self.copy_cycles = copy_cycles
        self.pq_latency = pq_latency
        self.decode_latency = decode_latency
        self.engines = [Engine(0, width, height, self.program), Engine(1, width, height, self.program)]
        self.issues = []            # (edge, row, slot)
        self.cycle = 0
        for engine in self.engines:
            if not engine.finished:
                self.start_load(engine, engine.feed, 0)

    # ------------------------------------------------------------------------
    # Window loading
    # ------------------------------------------------------------------------

    def start_load(self, engine, target, cycle):
        if target is None:
            return
        row, x = engine.positions[target]
        if engine.window is not None:
            old_row, old_x = engine.positions[engine.window]
            if old_row == row and old_x + 1 == x:
                engine.load = [target, [x + 2], None, cycle]
                return
        engine.load = [target, [x + offset for offset in range(-2, 3)], None, cycle]

    def column_available(self, engine, column, cycle):
        row, _ = engine.positions[engine.load[0]]
        if column < 0 or column >= self.width:
            return True
        for above in (row - 1, row - 2):
            if above < 0:
                continue
            owner = self.engines[above & 1]
            index = (above >> 1) * self.width + column
            needed = index + 1
            if above & 1 and engine.row == 0 and self.width < CHAIN_MIN_WIDTH:
                needed = ((above >> 1) + 1) * self.width
            if owner.written < needed:
                return False
        return True

    def line_buffer_cycle(self, cycle):
        port_busy = {0: False, 1: False}
        for engine in self.engines:
            load = engine.load
            if load is None or load[3] > cycle or not load[1]:
                continue
            column = load[1][0]
            if not self.column_available(engine, column, cycle):
                continue
            zero = column < 0 or column >= self.width
            if not zero:
                if port_busy[0] or port_busy[1]:
                    continue
                port_busy[0] = port_busy[1] = True
            load[1].pop(0)
            load[2] = cycle + LINE_BUFFER_LATENCY
        for engine in self.engines:
            if engine.write_pending is None or engine.write_pending[1] > cycle:
                continue
            port = engine.row
            if port_busy[port]:
                continue
            port_busy[port] = True
            engine.written += 1
            engine.write_pending = None

    def window_cycle(self, cycle):
        for engine in self.engines:
            load = engine.load
            if load is not None and not load[1] and load[2] is not None and load[2] <= cycle:
                engine.window = load[0]
                engine.window_ready = load[0]
                engine.load = None

    # ------------------------------------------------------------------------
    # Decoder
    # ------------------------------------------------------------------------

    def decode(self, engine, position):
        done = engine.decoded.get(position, 0)
        while done < CHANNELS:
            a = engine.pq_edge.get((position, 2 * done))
            b = engine.pq_edge.get((position, 2 * done + 1))
            if a is None or b is None:
                break
            edge = max(a, b) + self.decode_latency
            if engine.last_symbol is not None:
                gap = 1
                if self.cond and done % 4 == 0 and done > 0:
                    gap = self.cond_gap
                if done == 0 and engine.positions[position][1] == 0:
                    gap = ROW_STATE_LOAD
                edge = max(edge, engine.last_symbol + gap)
            edge = max(edge, engine.state_edge[done & 3] + STATE_INTERVAL)
            engine.symbol[(position, done)] = edge
            engine.state_edge[done & 3] = edge
            engine.last_symbol = edge
            done += 1
        engine.decoded[position] = done

    # ------------------------------------------------------------------------
    # Issue
    # ------------------------------------------------------------------------

    def shift_cycle(self, engine, cycle):
        """Close a period: the finished position moves into the previous-position register
        once the register's old position is written."""
        if engine.finished or engine.shifted or cycle < engine.shift_allowed:
            return
        if engine.previous_p is not None and not engine.position_done(engine.previous_p, cycle):
            return
        if engine.write_pending is not None:
            return
        if engine.previous_p is not None:
            engine.write_pending = (engine.previous_p, cycle + 1)
        engine.previous_p = None
        engine.shifted = True
        if engine.upcoming == (None, None):
            engine.closing = True

    def can_issue(self, engine, cycle):
        if engine.finished or engine.closing or (engine.slot == 0 and not engine.shifted):
            return False
        if cycle < self.copy_cycles:
            return False
        p_index, n_index = engine.upcoming if engine.slot == 0 else engine.period
        if engine.slot == 0:
            return n_index is None or engine.window_ready == n_index
        control = self.program.controls[engine.slot]
        if control["group_wait"] and p_index is not None and n_index is not None:
            if not engine.group_done(p_index, control["group"], cycle):
                return False
        return True

    def issue(self, engine, cycle):
        edge = cycle + 1
        slot = engine.slot
        control = self.program.controls[slot]
        if slot == 0:
            p_index, n_index = engine.upcoming
            if n_index is not None:
                engine.feed = n_index + 1
            engine.period = (p_index, n_index)
            engine.window_ready = None
            engine.slot0_edges.append((edge, p_index))
        p_index, n_index = engine.period
        if p_index is not None:
            for output in self.program.layer2[slot]:
                engine.pq_edge[(p_index, output)] = edge + schedule.SUM_READY + self.pq_latency
            self.decode(engine, p_index)
        if control["above_last"]:
            self.start_load(engine, engine.following_period()[1], edge + 1)
        self.issues.append((edge, engine.row, slot))
        engine.slot += 1
        if engine.slot == self.program.slots:
            engine.slot = 0
            engine.upcoming = engine.following_period()
            engine.previous_p = p_index
            engine.shifted = False
            engine.shift_allowed = edge + schedule.OPERAND_CAPTURE - 1

    def end_check(self, engine, cycle):
        if engine.closing and engine.write_pending is None and not engine.finished:
            engine.finished = True
            engine.finish_cycle = cycle

    # ------------------------------------------------------------------------
    # Run
    # ------------------------------------------------------------------------

    def run(self, limit=10_000_000):
        for engine in self.engines:
            engine.upcoming = (None, engine.feed)
        cycle = 0
        while not all(e.finished for e in self.engines):
            self.window_cycle(cycle)
            self.line_buffer_cycle(cycle)
            for engine in self.engines:
                self.end_check(engine, cycle)
                self.shift_cycle(engine, cycle)
            engine = self.engines[cycle & 1]
            if self.can_issue(engine, cycle):
                self.issue(engine, cycle)
            cycle += 1
            if cycle > limit:
                raise RuntimeError("model did not finish")
        self.cycle = cycle
        return self.figures()

    # ------------------------------------------------------------------------
    # Figures
    # ------------------------------------------------------------------------

    def figures(self):
        finish = []
        loops = []
        row_times = []
        for engine in self.engines:
            for index, (row, x) in enumerate(engine.positions):
                last = engine.symbol.get((index, CHANNELS - 1))
                finish.append(last)
                if x > 0:
                    loops.append(engine.symbol[(index, 0)] - engine.symbol[(index - 1, CHANNELS - 1)])
            for edge, p_index in engine.slot0_edges:
                if p_index is not None:
                    row_times.append(engine.symbol[(p_index, CHANNELS - 1)] + schedule.SYMBOL_TO_ISSUE - edge)
        finish.sort()
        count = len(finish)
        low, high = count // 4, (3 * count) // 4
        per_position = (finish[high] - finish[low]) / max(1, high - low)
        steady = [edge for edge, _, _ in self.issues if finish[low] <= edge < finish[high]]
        span = finish[high] - finish[low]
        middle = sorted(loops)[len(loops) // 2] if loops else 0
        return {
            "cycles_per_position": per_position,
            "loop_max": max(loops) if loops else 0,
            "loop_median": middle,
            "steady_bubbles": span - len(steady),
            "row_time_max": max(row_times) if row_times else 0,
            "row_period": 2 * self.program.slots,
            "cycles": self.cycle,
            "empty_entries": self.program.empty,
            "steady_span": span,
            "first_issue": min(edge for edge, _, _ in self.issues),
        }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lanes", type=int, default=48)
    parser.add_argument("--width", type=int, default=256)
    parser.add_argument("--height", type=int, default=4)
    parser.add_argument("--cond", action="store_true")
    parser.add_argument("--chain", type=int, default=COND_CHAIN)
    args = parser.parse_args()
    model = Model(clusters=args.lanes // 8, width=args.width, height=args.height, cond=args.cond,
                  cond_gap=args.chain)
    for name, value in model.run().items():
        print("%-22s %s" % (name, value))


if __name__ == "__main__":
    main()
