#!/usr/bin/env python3
"""Put the timing groups of each pin of a Liberty file in a fixed order, in place.

write_timing_model does not keep the order of a pin's timing() groups from run to run (the arcs of
cap_rst_n and core_rst_n came in either order in two runs of one layout), so a view rebuilt from the
same layout could differ from the committed one. This script sorts the timing() groups among
themselves by related_pin, timing_type, timing_sense and then their whole text; every other line
keeps its place. The arcs and their values are not changed. A file whose braces do not balance is
refused, and nothing is written.
"""
import re
import sys

TIMING = re.compile(r"^\s*timing\s*\(\s*\)\s*\{\s*$")


class LibertyError(Exception):
    pass


def close_of(lines, start):
    """Index of the line that closes the group opened on line start."""
    depth = 0
    for index in range(start, len(lines)):
        depth += lines[index].count("{") - lines[index].count("}")
        if depth == 0:
            return index
        if depth < 0:
            break
    raise LibertyError(f"the group opened on line {start + 1} does not close")


def key(block):
    text = "".join(block)

    def attribute(name):
        match = re.search(rf"^\s*{name}\s*:\s*\"?([^\";]*)\"?\s*;", text, re.M)
        return match.group(1).strip() if match else ""

    return (attribute("related_pin"), attribute("timing_type"), attribute("timing_sense"), text)


def sort_body(lines):
    """Sort the timing() groups found directly in lines, and recurse into every other group."""
    out = []
    slots = []
    blocks = []
    index = 0
    while index < len(lines):
        line = lines[index]
        if TIMING.match(line):
            end = close_of(lines, index)
            slots.append(len(out))
            out.append(None)
            blocks.append(lines[index:end + 1])
            index = end + 1
            continue
        if line.count("{") > line.count("}"):
            end = close_of(lines, index)
            out.append(line)
            out.extend(sort_body(lines[index + 1:end]))
            out.append(lines[end])
            index = end + 1
            continue
        out.append(line)
        index += 1
    for slot, block in zip(slots, sorted(blocks, key=key)):
        out[slot] = block
    flat = []
    for item in out:
        if isinstance(item, list):
            flat.extend(item)
        else:
            flat.append(item)
    return flat


def main():
    if len(sys.argv) < 2:
        print("usage: sort_liberty_arcs.py FILE.lib [FILE.lib ...]", file=sys.stderr)
        return 2
    for name in sys.argv[1:]:
        with open(name) as handle:
            lines = handle.readlines()
        text = "".join(lines)
        if text.count("{") != text.count("}"):
            print(f"sort_liberty_arcs: FAIL: {name}: braces do not balance", file=sys.stderr)
            return 1
        try:
            result = sort_body(lines)
        except LibertyError as error:
            print(f"sort_liberty_arcs: FAIL: {name}: {error}", file=sys.stderr)
            return 1
        if sorted(result) != sorted(lines):
            print(f"sort_liberty_arcs: FAIL: {name}: the sorted file does not hold the same lines", file=sys.stderr)
            return 1
        with open(name, "w") as handle:
            handle.writelines(result)
        print(f"sort_liberty_arcs: {name}: {sum(1 for line in lines if TIMING.match(line))} timing groups in order")
    return 0


if __name__ == "__main__":
    sys.exit(main())
