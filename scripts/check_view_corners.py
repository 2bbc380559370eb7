#!/usr/bin/env python3
"""usage: check_view_corners.py SLOW.lib FAST.lib

A fast model written with the slow corner loaded too keeps nearly the slow clock-to-output
delays, which would hide hold misses at the top. The kit's cells are about 30% faster at FF
than at SS, so every clock-to-output arc of the fast model must stay under 90% of the slow one
at every load of its table.
"""
import re
import sys

LIMIT = 0.9

ARC_TYPES = ("rising_edge", "falling_edge")


def groups(text):
    """Yield (kind, name, body) for each pin group, with nested groups in its body."""
    for match in re.finditer(r'\bpin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', text):
        depth = 1
        index = match.end()
        while depth:
            brace = re.compile(r"[{}]").search(text, index)
            depth += 1 if brace.group() == "{" else -1
            index = brace.end()
        yield match.group(1), text[match.end():index - 1]


def clock_to_output(path):
    """{pin: [worst delay at each load]} over the pin's clock-to-output arcs."""
    with open(path) as source:
        text = source.read()
    arcs = {}
    for pin, body in groups(text):
        for timing in re.finditer(r"timing\s*\(\s*\)\s*\{(.*?)\n\s*\}\n", body, re.S):
            block = timing.group(1)
            kind = re.search(r"timing_type\s*:\s*(\w+)", block)
            if not kind or kind.group(1) not in ARC_TYPES:
                continue
            for table in re.finditer(r"cell_(?:rise|fall)\s*\([^)]*\)\s*\{[^}]*?values\s*\(\s*\"([^\"]+)\"", block):
                values = [float(value) for value in table.group(1).split(",")]
                worst = arcs.get(pin, [float("-inf")] * len(values))
                arcs[pin] = [max(old, new) for old, new in zip(worst, values)]
    return arcs


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    slow_path, fast_path = sys.argv[1:]
    slow = clock_to_output(slow_path)
    fast = clock_to_output(fast_path)
    if not slow or not fast:
        print(f"FAIL no clock-to-output arcs in {slow_path if not slow else fast_path}")
        return 1
    if set(slow) != set(fast):
        print(f"FAIL the models differ in their clocked outputs: {sorted(set(slow) ^ set(fast))[:5]}")
        return 1
    failures = [pin for pin in sorted(slow) if any(f > LIMIT * s for s, f in zip(slow[pin], fast[pin]))]
    ratio = max(max(f / s for s, f in zip(slow[pin], fast[pin])) for pin in slow)
    worst = max(slow, key=lambda pin: slow[pin][0])
    print(f"{len(slow)} clocked outputs, fast over slow at most {ratio:.3f}; "
          f"{worst} {slow[worst][0]:.1f} ps slow, {fast[worst][0]:.1f} ps fast at the smallest load")
    if failures:
        print(f"FAIL {len(failures)} outputs are over {LIMIT:.0%} of the slow delay in {fast_path}, for example {failures[0]}: "
              f"{slow[failures[0]][0]:.1f} ps slow, {fast[failures[0]][0]:.1f} ps fast")
        return 1
    print(f"PASS every clock-to-output arc of the fast model is under {LIMIT:.0%} of the slow one")
    return 0


if __name__ == "__main__":
    sys.exit(main())
