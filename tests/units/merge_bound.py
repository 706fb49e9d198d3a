#!/usr/bin/env python3
import argparse
import collections
import sys

LANES = 4
QUEUE = 4
SKID = 2
PAIR_DEPTH = 3
ARRIVAL = 3
WINDOW = 150
STATE_LIMIT = 100000

# entries of T that every lane handed to the pair buffer during the stall
STALL_PAIRS = 2
LATE = 900000

State = collections.namedtuple('State', [
    'available', 'used', 'select_pop', 'select_valid', 'select_size',
    'pairs', 'rel_valid', 'offered', 'offered_idle', 'ready_seen', 'arriving'])


def after_stall(entries):
    queues = (entries,) * LANES
    idle = (0,) * LANES
    return State(queues, queues, idle, 0, 0, (2,) * PAIR_DEPTH, 2, 1, 0, 0, (idle,) * ARRIVAL)


def selections(available):
    # slot 0 can take any head, slot 1 another head or the successor of the first
    heads = [lane for lane in range(LANES) if available[lane]]
    if sum(available) <= 1:
        return [tuple(heads)]
    pops = set()
    for first in heads:
        if available[first] >= 2:
            pops.add((first, first))
        for other in heads:
            if other != first:
                pops.add(tuple(sorted((first, other))))
    return sorted(pops)


def step(state, issue):
    # lanes pop while at most QUEUE - SKID entries are used
    issued = tuple(int(issue and state.used[lane] <= QUEUE - SKID) for lane in range(LANES))
    pushes = state.arriving[0]

    # merge
    consumed = state.offered if state.ready_seen else state.offered_idle
    pending = len(state.pairs) - consumed + state.select_valid
    two_visible = max(state.available) >= 2 or sum(1 for count in state.available if count) >= 2
    fire = sum(state.available) > 0 and pending < PAIR_DEPTH and (two_visible or pending == 0)

    # pair buffer and output registers, with rel_ready high
    pairs = state.pairs[consumed:]
    next_valid = len(pairs) > 0
    rel_valid = pairs[0] if next_valid else 0
    if state.select_valid:
        pairs = pairs + (state.select_size,)

    used = tuple(state.used[lane] + pushes[lane] - state.select_pop[lane] for lane in range(LANES))
    arriving = state.arriving[1:] + (issued,)
    following = []
    for pops in selections(state.available) if fire else [()]:
        select_pop = tuple(pops.count(lane) for lane in range(LANES))
        available = tuple(state.available[lane] - select_pop[lane] + pushes[lane] for lane in range(LANES))
        following.append((pops, State(available, used, select_pop, int(fire), len(pops), pairs,
                                      rel_valid, int(next_valid), int(next_valid and not state.rel_valid),
                                      1, arriving)))
    return state.rel_valid, following


def explore(entries, first_issue):
    # every state reachable at a cycle, with the fewest and most descriptors
    # delivered on the way to it and the step that gave the fewest
    frontier = {after_stall(entries): (0, 0)}
    history = []
    for cycle in range(WINDOW):
        reached = {}
        steps = {}
        for state, (fewest, most) in frontier.items():
            delivered, following = step(state, (cycle - first_issue) % 2 == 0)
            for pops, successor in following:
                low, high = fewest + delivered, most + delivered
                if successor in reached:
                    if reached[successor][0] <= low:
                        low = reached[successor][0]
                    else:
                        steps[successor] = (state, pops)
                    high = max(high, reached[successor][1])
                else:
                    steps[successor] = (state, pops)
                reached[successor] = (low, high)
        if len(reached) > STATE_LIMIT:
            sys.exit(f'more than {STATE_LIMIT} states at cycle {cycle}')
        history.append(steps)
        frontier = reached
    return frontier, history


def worst_order(frontier, history):
    state = min(frontier, key=lambda candidate: frontier[candidate][0])
    taken = []
    for steps in reversed(history):
        state, pops = steps[state]
        taken.append(pops)
    taken.reverse()

    # entries selected together in a cycle get consecutive times, so the
    # merge's order of T gives exactly the selections of this path
    order = [[10 + LANES * index + lane for index in range(STALL_PAIRS)] for lane in range(LANES)]
    for cycle, pops in enumerate(taken):
        for slot, lane in enumerate(sorted(pops)):
            order[lane].append(100000 + 8 * cycle + slot)
    length = STALL_PAIRS + QUEUE + WINDOW // 2 + 4
    for lane in range(LANES):
        while len(order[lane]) < length:
            order[lane].append(LATE + 8 * len(order[lane]) + lane)
    return order


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--order', help='write the worst order of T at three entries and even issue cycles')
    arguments = parser.parse_args()

    print(f'descriptors in cycles 0 to {WINDOW - 1} after a long stall')
    print('entries  issue cycles  fewest  most')
    lowest = None
    for entries in (3, 4):
        for first_issue, parity in ((0, 'even'), (1, 'odd')):
            frontier, history = explore(entries, first_issue)
            fewest = min(low for low, high in frontier.values())
            most = max(high for low, high in frontier.values())
            print(f'{entries:7d}  {parity:12s}  {fewest:6d}  {most:4d}')
            lowest = fewest if lowest is None else min(lowest, fewest)
            if arguments.order and entries == 3 and first_issue == 0:
                with open(arguments.order, 'w') as output:
                    output.write('# generated by python3 tests/units/merge_bound.py --order FILE, '
                                 'the worst order of T with three entries a queue and even issue cycles\n')
                    output.write(f'descriptors {fewest}\n')
                    output.write(f'first_issue {first_issue}\n')
                    for lane, times in enumerate(worst_order(frontier, history)):
                        output.write(f'lane {lane} ' + ' '.join(str(time) for time in times) + '\n')
    print(f'fewest {lowest}')


if __name__ == '__main__':
    main()
