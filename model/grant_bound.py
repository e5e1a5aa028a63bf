#!/usr/bin/env python3
"""Longest run of refused reads at one bank, under lane order (A0) and oldest refusal first (B0)."""

import argparse
import itertools
import sys

AGE_LIMIT = 3


# read priority

def lane_order(requests):
    return min(lane for lane, _ in requests)


def oldest_first(requests):
    return min(requests, key=lambda request: (-request[1], request[0]))[0]


def saturate(age):
    return min(age + 1, AGE_LIMIT)


# search

def successors(state, rule, age_step):
    """Yield every next state: each lane that is not waiting may present a new read or not."""
    idle = [lane for lane, age in enumerate(state) if age is None]
    waiting = [(lane, age) for lane, age in enumerate(state) if age is not None]
    for count in range(len(idle) + 1):
        for new in itertools.combinations(idle, count):
            requests = waiting + [(lane, 0) for lane in new]
            following = [None] * len(state)
            if requests:
                winner = rule(requests)
                for lane, age in requests:
                    if lane != winner:
                        following[lane] = age_step(age)
            yield tuple(following)


def reachable(lanes, rule, age_step):
    """Return {state: set of next states} from reset, a state being the age of each waiting lane or None."""
    start = (None,) * lanes
    graph = {}
    pending = [start]
    while pending:
        state = pending.pop()
        if state in graph:
            continue
        graph[state] = set(successors(state, rule, age_step))
        pending += [following for following in graph[state] if following not in graph]
    return graph


def longest_run(graph, lane):
    """Return the most refusals in a row of one lane, or None when it can wait for ever.

    A state in which the lane waits counts one refusal. States are peeled off from the end of every run, so
    states that are never peeled off lie on a cycle of waiting.
    """
    waiting = {state for state in graph if state[lane] is not None}
    run = {}
    remaining = set(waiting)
    while remaining:
        done = [state for state in remaining if all(following in run or following not in waiting
                                                    for following in graph[state])]
        if not done:
            return None
        for state in done:
            run[state] = 1 + max((run[following] for following in graph[state] if following in waiting), default=0)
        remaining -= set(done)
    return max(run.values(), default=0)


def runs(lanes, rule, age_step=saturate):
    graph = reachable(lanes, rule, age_step)
    return [longest_run(graph, lane) for lane in range(lanes)]


# stated bounds

def stated(revision, lanes, found):
    """Return what in found contradicts the interface, as a list of sentences."""
    problems = []
    if revision == "A0":
        if found[0] != 0:
            problems.append("lane 0 is refused under lane order")
        if any(run is not None for run in found[1:]):
            problems.append("a lane above 0 has a bounded wait under lane order")
    elif lanes < 5:
        if None in found:
            problems.append("a lane can wait for ever")
        elif max(found) != lanes - 1:
            problems.append("the longest run is %d, not LANES - 1 = %d" % (max(found), lanes - 1))
    elif None not in found:
        problems.append("every lane has a bounded wait at 5 lanes")
    return problems


def show(run):
    return "unbounded" if run is None else str(run)


def check(revisions, lane_counts):
    """Print the runs of every revision and lane count, and return the number of contradictions."""
    failures = 0
    for revision, rule, age_step in revisions:
        for lanes in lane_counts:
            found = runs(lanes, rule, age_step)
            problems = stated(revision, lanes, found)
            failures += len(problems)
            print("%-28s LANES=%d  %s" % (revision, lanes, "  ".join(show(run) for run in found)))
            for problem in problems:
                print("  CHECK FAILED: %s" % problem)
    return failures


# wrong rules for the self-test, each checked against B0's statements

def youngest_first(requests):
    return min(requests, key=lambda request: (request[1], request[0]))[0]


def limit_two(age):
    return min(age + 1, 2)


def unlimited(age):
    return age + 1


WRONG_RULES = (
    ("youngest first", youngest_first, saturate),
    ("age held at 2", oldest_first, limit_two),
    ("age never saturates", oldest_first, unlimited),
)


def self_test():
    missed = 0
    for name, rule, age_step in WRONG_RULES:
        failures = check([("B0 with " + name, rule, age_step)], (3, 4, 5))
        if not failures:
            print("  not caught: %s" % name)
            missed += 1
    print("self-test: %d of %d wrong rules caught" % (len(WRONG_RULES) - missed, len(WRONG_RULES)))
    return missed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--self-test", action="store_true", help="run the check on wrong rules, which must fail")
    arguments = parser.parse_args()
    if arguments.self_test:
        return 1 if self_test() else 0

    print("longest run of refusals of each lane, lane 0 first")
    failures = check((("A0", lane_order, saturate), ("B0", oldest_first, saturate)), (3, 4, 5))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
