#!/usr/bin/env python3
"""Find the most write-back words a partition queues, over every spacing of steps."""

from collections import deque

# cycles from a step to the push of its lane 0 word, and the longest extra gap worth trying
OUTPUT_TAP = 15
MAX_GAP = 24


def step_window(queue, pending, macro, lanes, push, span):
    """Run one step of `lanes` reads and the cycles up to the next step; give the new queue, pending pushes and peak."""
    queue = list(queue)
    pending = list(pending)
    if push:
        pending += [(OUTPUT_TAP + lane, macro) for lane in range(lanes)]
    peak = len(queue)
    for cycle in range(span):
        # write the head unless this cycle reads its macro, then take the pushes of this cycle
        read = macro if cycle < lanes else None
        if queue and queue[0] != read:
            queue.pop(0)
        queue += [word for time, word in sorted(pending) if time == cycle]
        pending = [(time, word) for time, word in pending if time != cycle]
        peak = max(peak, len(queue))
    return tuple(queue), tuple(sorted((time - span, word) for time, word in pending)), peak


def worst_queue(lanes):
    """Search every state reachable by steps of full or short rounds, with or without write-back, at least four cycles apart."""
    kinds = {(lanes, True), (lanes, False), (1, True), (1, False)}
    start = ((), (), 0)
    seen = {start}
    todo = deque([start])
    worst = 0
    while todo:
        queue, pending, macro = todo.popleft()
        for active, push in kinds:
            for gap in range(MAX_GAP + 1):
                state_queue, state_pending, peak = step_window(queue, pending, macro, active, push, 4 + gap)
                worst = max(worst, peak)
                state = (state_queue, state_pending, (macro + 1) % 4)
                if state not in seen:
                    seen.add(state)
                    todo.append(state)
    return worst, len(seen)


def main():
    for lanes in (1, 2, 3):
        worst, states = worst_queue(lanes)
        print(f"LANES = {lanes}: at most {worst} write-back words queued ({states} states searched)", flush=True)


if __name__ == "__main__":
    main()
