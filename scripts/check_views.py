#!/usr/bin/env python3
"""Check the hand-off views of the block against each other.

Usage: check_views.py SLOW.lib FAST.lib BLOCK.lef

Fails unless
  - both Liberty views and the LEF exist and parse,
  - every LEF pin (bus bits by their bus) has a pin or bus in each view,
  - no LEF obstruction reaches into the notch, the north-east quarter of
    the macro's SIZE, which holds the channel estimator,
  - both views have the same timing arcs, and
  - every delay arc (clock to output, combinational, clock tree path) is
    at least 5% faster in the fast view than in the slow one, which a
    fast view written with the slow corner's delays does not meet.
"""

import re
import sys

FAST_MARGIN = 0.95
DELAY_TYPES = ("rising_edge", "falling_edge", "combinational",
               "min_clock_tree_path", "max_clock_tree_path")
TOKEN = re.compile(r'\s*(?:(\{)|(\})|([A-Za-z_][A-Za-z0-9_]*)\s*\(([^)]*)\)\s*(?=\{)'
                   r'|([A-Za-z_][A-Za-z0-9_]*)\s*\(([^)]*)\)\s*;'
                   r'|([A-Za-z_][A-Za-z0-9_]*)\s*:\s*([^;]*);)', re.S)


class Group:
    def __init__(self, kind, name):
        self.kind = kind
        self.name = name.strip().strip('"')
        self.attrs = {}
        self.calls = {}
        self.children = []


def parse_liberty(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = text.replace("\\\n", " ")
    root = Group("root", "")
    stack = [root]
    pending = None
    pos = 0
    while pos < len(text):
        if text[pos:].strip() == "":
            break
        match = TOKEN.match(text, pos)
        if not match:
            raise ValueError("%s: cannot parse at offset %d: %r" % (path, pos, text[pos:pos + 60]))
        pos = match.end()
        opening, closing, gkind, gname, ckind, cargs, akey, avalue = match.groups()
        if gkind:
            pending = Group(gkind, gname)
        elif opening:
            if pending is None:
                raise ValueError("%s: brace without group at offset %d" % (path, pos))
            stack[-1].children.append(pending)
            stack.append(pending)
            pending = None
        elif closing:
            if len(stack) == 1:
                raise ValueError("%s: unbalanced brace at offset %d" % (path, pos))
            stack.pop()
        elif ckind:
            stack[-1].calls[ckind] = cargs
        else:
            stack[-1].attrs[akey] = avalue.strip().strip('"')
    if len(stack) != 1:
        raise ValueError("%s: %d groups left open" % (path, len(stack) - 1))
    return root


def table_max(group):
    values = group.calls.get("values")
    if values is None:
        return None
    numbers = [float(x) for x in re.findall(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?", values)]
    return max(numbers) if numbers else None


def arcs(library_path):
    """{(pin, related_pin, timing_type, table): max value}, and the pin names"""
    root = parse_liberty(library_path)
    cells = [g for lib in root.children for g in lib.children if g.kind == "cell"]
    if len(cells) != 1:
        raise ValueError("%s: %d cells, expected one" % (library_path, len(cells)))
    result = {}
    names = set()
    for pin in cells[0].children:
        if pin.kind not in ("pin", "bus"):
            continue
        names.add(pin.name)
        for timing in pin.children:
            if timing.kind != "timing":
                continue
            related = timing.attrs.get("related_pin", "")
            kind = timing.attrs.get("timing_type", "combinational")
            for table in timing.children:
                value = table_max(table)
                if value is not None:
                    result[(pin.name, related, kind, table.kind)] = value
    return result, names


def lef_pins(path):
    pins = set()
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*PIN\s+(\S+)", line)
            if match:
                pins.add(re.sub(r"\[\d+\]$", "", match.group(1)))
    return pins


def lef_notch_obstructions(path):
    """OBS rectangles that overlap the north-east quarter of SIZE"""
    width = height = None
    found = []
    layer = None
    in_obs = False
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", line)
            if match:
                width, height = float(match.group(1)), float(match.group(2))
            if re.match(r"\s*OBS\b", line):
                in_obs = True
            elif in_obs and re.match(r"\s*END\b", line):
                in_obs = False
            match = re.match(r"\s*LAYER\s+(\S+)", line)
            if match:
                layer = match.group(1)
            match = re.match(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", line)
            if in_obs and match:
                if width is None:
                    raise ValueError("%s: OBS before SIZE" % path)
                x1, y1, x2, y2 = (float(v) for v in match.groups())
                if min(x2, width) - max(x1, width / 2) > 0 and min(y2, height) - max(y1, height / 2) > 0:
                    found.append("%s %s" % (layer, " ".join(match.groups())))
    if width is None:
        raise ValueError("%s: no SIZE" % path)
    return found


def main(argv):
    if len(argv) != 4:
        print(__doc__)
        return 2
    slow_path, fast_path, lef_path = argv[1:]
    failures = []
    try:
        slow, slow_names = arcs(slow_path)
        fast, fast_names = arcs(fast_path)
        pins = lef_pins(lef_path)
        notch = lef_notch_obstructions(lef_path)
    except (OSError, ValueError) as error:
        print("VIEWS FAIL: %s" % error)
        return 1
    for rect in notch[:10]:
        failures.append("obstruction in the notch: %s" % rect)
    if len(notch) > 10:
        failures.append("%d more obstructions in the notch" % (len(notch) - 10))
    if not pins:
        failures.append("no PIN in %s" % lef_path)
    for pin in sorted(pins):
        for label, names in (("slow", slow_names), ("fast", fast_names)):
            if pin not in names:
                failures.append("LEF pin %s has no pin in the %s view" % (pin, label))
    if set(slow) != set(fast):
        for key in sorted(set(slow) ^ set(fast)):
            failures.append("arc %s in one view only" % (key,))
    delay_arcs = 0
    for key in sorted(set(slow) & set(fast)):
        pin, related, kind, table = key
        if kind not in DELAY_TYPES or table not in ("cell_rise", "cell_fall"):
            continue
        delay_arcs += 1
        if not fast[key] <= FAST_MARGIN * slow[key]:
            failures.append("%s from %s (%s, %s): fast %.2f not below %.0f%% of slow %.2f"
                            % (pin, related, kind, table, fast[key], 100 * FAST_MARGIN, slow[key]))
    if delay_arcs == 0:
        failures.append("no delay arc to compare")
    print("VIEWS %d LEF pins, %d arcs, %d delay arcs compared" % (len(pins), len(slow), delay_arcs))
    for failure in failures[:40]:
        print("VIEWS FAIL: %s" % failure)
    if failures:
        print("VIEWS FAIL: %d findings" % len(failures))
        return 1
    print("VIEWS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
