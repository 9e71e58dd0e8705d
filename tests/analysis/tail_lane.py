#!/usr/bin/env python3
# where a good tail can start at index 102 of P within the pacing contract, searched
# by the rules of burst_bound.py
import os
import sys
from collections import deque
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import burst_bound as bb

BURST_48 = {1: 40, 2: 40, 3: 47, 4: 47, 5: 48, 6: 48, 7: 48, 8: 48, 9: 56}
BURST_56 = {1: 48, 2: 48, 3: 55, 4: 55, 5: 56, 6: 56, 7: 56, 8: 56, 9: 56}


def tail_index(key, response):
    state, residue = key[0], key[1]
    if response in (bb.EMPTY, bb.SKIPPED):
        return None
    sop, eop, size, bad = response
    if bad or not eop:
        return None
    if state == bb.FRAME and not sop:
        return residue + size
    if state != bb.FRAME and sop:
        return residue + 8 + size
    return None


def search(threshold, gaps, burst, faults, tail, overflow_ok=False):
    start = (bb.START, 0)
    parent = {start: None}
    queue = deque([start])
    hits = set()
    first = None
    while queue:
        node = queue.popleft()
        key, fill = node
        for gap in gaps:
            for response, length, after, new_fill in bb.outcomes(key, fill, gap, threshold, burst, faults):
                if after is None:
                    continue
                index = tail_index(key, response)
                if index == tail:
                    hits.add((key[1], key[2], bb.label(response), fill))
                    if first is None:
                        steps = [(response, key, fill, new_fill, after)]
                        walk = node
                        while parent[walk] is not None:
                            walk, step = parent[walk]
                            steps.append(step)
                        steps.reverse()
                        first = steps
                following = (after, new_fill)
                if following not in parent:
                    parent[following] = (node, (response, key, fill, new_fill, after))
                    queue.append(following)
    return hits, first


def main():
    tail = 102
    for threshold, table in ((48, BURST_48), (56, BURST_56)):
        for faults in (False, True):
            for spacing in range(1, 10):
                burst = table[spacing]
                if threshold == 56 and faults:
                    burst = 48
                hits, first = search(threshold, [spacing], burst, faults, tail)
                name = "faults" if faults else "clean"
                print(f"threshold {threshold} spacing {spacing} B {burst} {name}: "
                      f"{len(hits)} ways to a good tail at index {tail}")
                for residue, deficit, response, fill in sorted(hits)[:8]:
                    print(f"    residue {residue} deficit {deficit} fill {fill} then {response}")
                if first and "--trace" in sys.argv:
                    for response, key, fill, new_fill, after in first:
                        print(f"      {bb.label(response):14} {key[0]} {key[1]} {key[2]} fill {fill} -> {new_fill}  {after[:3]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
