#!/usr/bin/env python3
"""Givens array row schedule estimate"""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import dpd_arith

STEPS = 16
ROTATION_ISSUE = 6
BOUNDARY_INTERVAL = {3: 18, 4: 13}


class Array:
    def __init__(self, cells, vectoring=10, broadcast=2, rotation=8, write=1,
                 read=1, returned=None, boundary_interval=None, rows_in_flight=2):
        self.cells = cells
        self.vectoring = vectoring
        self.broadcast = broadcast
        self.rotation = rotation
        self.write = write
        self.read = read
        self.returned = broadcast if returned is None else returned
        self.boundary_interval = (BOUNDARY_INTERVAL[cells] if boundary_interval is None
                                  else boundary_interval)
        self.rows_in_flight = rows_in_flight

        # Give each cell its elements in table order
        self.owner = {}
        self.cell_elements = []
        for cell, columns in enumerate(dpd_arith.cell_map(cells)):
            elements = [(i, j) for j in columns for i in range(j)]
            self.cell_elements.append(elements)
            for i, j in elements:
                self.owner[(i, j)] = cell

    def run(self, rows):
        never = float('inf')
        start = {}
        vector_start = {}
        parameters = {}
        x_ready = {}
        x_column = {}
        written = {}
        done = {}
        chain = []
        pending = [[] for _ in range(self.cells)]
        cell_free = [0] * self.cells
        boundary_free = 0
        next_row = 0
        next_step = {}
        active = []
        t = 0

        def step_written(n, i):
            times = [written.get((n, i, j), never) for j in range(i + 1, STEPS + 1)]
            return max(times)

        while len(done) < rows:
            # Admit a row when a row register set is free
            if next_row < rows and len(active) < self.rows_in_flight:
                n = next_row
                hazard = step_written(n - 1, 0) if n else 0
                if t >= hazard:
                    start[n] = t
                    x_ready[(n, 0)] = t
                    for j in range(1, STEPS + 1):
                        x_column[(n, 0, j)] = t
                    next_step[n] = 0
                    active.append(n)
                    next_row += 1

            # Accept one vectoring, oldest row first
            if t >= boundary_free:
                for n in active:
                    i = next_step[n]
                    if i >= STEPS or x_ready.get((n, i), never) > t:
                        continue
                    if n and vector_start.get((n - 1, i), never) + self.vectoring > t:
                        continue
                    if n and step_written(n - 1, i) > t:
                        continue
                    vector_start[(n, i)] = t
                    parameters[(n, i)] = t + self.vectoring + self.broadcast
                    for j in range(i + 1, STEPS + 1):
                        pending[self.owner[(i, j)]].append((n, i, j))
                    next_step[n] = i + 1
                    boundary_free = t + self.boundary_interval
                    break

            # Issue one rotation in each free cell, the chain element first
            for cell in range(self.cells):
                if t < cell_free[cell]:
                    continue
                best = None
                for item in pending[cell]:
                    n, i, j = item
                    if parameters[(n, i)] > t or x_column.get((n, i, j), never) > t:
                        continue
                    if n and written.get((n - 1, i, j), never) + self.read > t:
                        continue
                    key = (j != i + 1, n, i, j)
                    if best is None or key < best[0]:
                        best = (key, item)
                if best is None:
                    continue
                n, i, j = best[1]
                pending[cell].remove(best[1])
                cell_free[cell] = t + ROTATION_ISSUE
                x_column[(n, i + 1, j)] = t + self.rotation
                written[(n, i, j)] = t + self.rotation + self.write
                if j == i + 1:
                    x_ready[(n, i + 1)] = t + self.rotation + self.returned

            # Retire rows whose last write has landed
            for n in list(active):
                if next_step[n] == STEPS:
                    last = max(step_written(n, i) for i in range(STEPS))
                    if last <= t:
                        done[n] = last
                        chain += [x_ready[(n, i + 1)] - vector_start[(n, i)]
                                  for i in range(STEPS - 1)]
                        active.remove(n)
                        self.forget(n - 2, vector_start, parameters, x_ready, x_column, written)

            t += 1

        return start, done, chain

    @staticmethod
    def forget(n, *tables):
        if n < 0:
            return
        for table in tables:
            for key in [key for key in table if key[0] == n]:
                del table[key]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--cells', type=int, choices=(3, 4), action='append')
    parser.add_argument('--rows', type=int, default=510)
    parser.add_argument('--vectoring', type=int, default=10)
    parser.add_argument('--broadcast', type=int, default=2)
    parser.add_argument('--rotation', type=int, default=8)
    parser.add_argument('--write', type=int, default=1)
    parser.add_argument('--read', type=int, default=1)
    parser.add_argument('--returned', type=int, help='return of x(i+1), default the broadcast')
    parser.add_argument('--boundary-interval', type=int)
    arguments = parser.parse_args()

    for cells in arguments.cells or [3, 4]:
        array = Array(cells, arguments.vectoring, arguments.broadcast, arguments.rotation,
                      arguments.write, arguments.read, arguments.returned,
                      arguments.boundary_interval)
        busiest = max(len(elements) for elements in array.cell_elements)
        print('P = %d: %d elements in the busiest cell, boundary every %d cycles'
              % (cells, busiest, array.boundary_interval))
        start, done, chain = array.run(arguments.rows)

        # Measure the interval over the second half, after the pipeline fills
        rows = arguments.rows
        half = rows // 2
        interval = (done[rows - 1] - done[half - 1]) / float(rows - half)
        total = done[rows - 1] - start[0]
        print('  column step chain %d to %d cycles, mean %.1f'
              % (min(chain), max(chain), sum(chain) / float(len(chain))))
        print('  row interval %.1f cycles (rotation bound %d)' % (interval, ROTATION_ISSUE * busiest))
        print('  %d rows in %d cycles' % (rows, total))
    return 0


if __name__ == '__main__':
    sys.exit(main())
