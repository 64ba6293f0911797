#!/usr/bin/env python3
"""Write a Liberty view without power: the same cells, pins and timing, with no power groups or leakage.

The top's sign-off and flow count each counter SRAM at a set power of its own. They add that power to what the SRAM's
Liberty states, so the view that they read must state none. This script writes that view from the kit's Liberty at
build time. It removes every internal, leakage and switching power group, the power table templates, and every cell
and pin leakage attribute, and keeps every other line as it is.

It stops with an error, and writes nothing, on an input that it cannot judge: unbalanced braces, an unterminated string
or comment, no cell, a power group or attribute left in the result, or a timing group that the result lost.

    liberty_without_power.py INPUT.lib OUTPUT.lib
"""

import os
import re
import sys

# Groups and simple attributes that carry power
POWER_GROUPS = {
    "internal_power",
    "leakage_power",
    "switching_power",
    "dynamic_current",
    "leakage_current",
    "power_lut_template",
}
POWER_ATTRIBUTES = {"cell_leakage_power", "pin_leakage_power"}
POWER_WORDS = re.compile(r"\b(" + "|".join(sorted(POWER_GROUPS | POWER_ATTRIBUTES)) + r")\b")


class LibertyError(Exception):
    pass


def scan(text):
    """Yield (kind, start, end, name) for each group opening, group closing and simple attribute at any depth.

    Strings and comments are skipped, so a brace or a semicolon inside them does not count.
    """
    depth = 0
    position = 0
    statement_start = 0
    length = len(text)
    while position < length:
        char = text[position]
        if char == '"':
            end = text.find('"', position + 1)
            while end != -1 and text[end - 1] == "\\":
                end = text.find('"', end + 1)
            if end == -1:
                raise LibertyError(f"unterminated string at character {position}")
            position = end + 1
            continue
        if text.startswith("/*", position):
            end = text.find("*/", position + 2)
            if end == -1:
                raise LibertyError(f"unterminated comment at character {position}")
            position = end + 2
            statement_start = position
            continue
        if char == "{":
            header = text[statement_start:position]
            # The group's name is the last word before its arguments; a complex attribute before it may lack its ';'
            match = re.search(r"([A-Za-z_][A-Za-z0-9_]*)\s*\([^()]*\)\s*$", header)
            if not match:
                raise LibertyError(f"group without a name before character {position}: {header.strip()[:60]!r}")
            yield ("open", statement_start, position + 1, match.group(1))
            depth += 1
            position += 1
            statement_start = position
            continue
        if char == "}":
            depth -= 1
            if depth < 0:
                raise LibertyError(f"a closing brace without an opening one at character {position}")
            yield ("close", position, position + 1, None)
            position += 1
            statement_start = position
            continue
        if char == ";":
            statement = text[statement_start:position]
            match = re.match(r"\s*([A-Za-z_][A-Za-z0-9_]*)", statement)
            yield ("attribute", statement_start, position + 1, match.group(1) if match else None)
            position += 1
            statement_start = position
            continue
        position += 1
    if depth != 0:
        raise LibertyError(f"{depth} group(s) left open at the end of the file")


def strip_power(text):
    """Return the text without its power groups and attributes, and the number removed of each."""
    removed = {}
    spans = []
    stack = []
    for kind, start, end, name in scan(text):
        if kind == "open":
            stack.append((name, start))
        elif kind == "close":
            name, group_start = stack.pop()
            if name in POWER_GROUPS and not any(outer in POWER_GROUPS for outer, _ in stack):
                spans.append((group_start, end))
                removed[name] = removed.get(name, 0) + 1
        elif name in POWER_ATTRIBUTES and not any(outer in POWER_GROUPS for outer, _ in stack):
            spans.append((start, end))
            removed[name] = removed.get(name, 0) + 1
    spans.sort()
    pieces = []
    kept_from = 0
    for start, end in spans:
        # Take the removed item's own line with it when nothing else stands on that line
        line_start = text.rfind("\n", 0, start) + 1
        line_end = text.find("\n", end)
        line_end = len(text) if line_end == -1 else line_end
        if not text[line_start:start].strip() and not text[end:line_end].strip():
            start, end = line_start, min(line_end + 1, len(text))
        pieces.append(text[kept_from:start])
        kept_from = end
    pieces.append(text[kept_from:])
    return "".join(pieces), removed


def count_groups(text, names):
    counts = {name: 0 for name in names}
    for kind, _, _, name in scan(text):
        if kind == "open" and name in counts:
            counts[name] += 1
    return counts


def main(argv):
    if len(argv) != 3:
        print(__doc__.strip().splitlines()[-1].strip(), file=sys.stderr)
        return 2
    source, target = argv[1], argv[2]
    try:
        with open(source, encoding="utf-8") as channel:
            text = channel.read()
        stripped, removed = strip_power(text)
        kept = ("cell", "pin", "bus", "timing", "cell_rise", "cell_fall", "rise_transition", "fall_transition",
                "rise_constraint", "fall_constraint")
        before = count_groups(text, kept)
        after = count_groups(stripped, kept)
        if before["cell"] == 0:
            raise LibertyError("the file has no cell")
        lost = {name: (before[name], after[name]) for name in kept if before[name] != after[name]}
        if lost:
            raise LibertyError(f"groups lost with the power: {lost}")
        left = [name for kind, _, _, name in scan(stripped) if name and POWER_WORDS.fullmatch(name)]
        if left:
            raise LibertyError(f"power left in the result: {sorted(set(left))}")
    except (OSError, LibertyError) as error:
        print(f"liberty_without_power: {source}: {error}", file=sys.stderr)
        return 1
    header = (f"/* Generated by scripts/liberty_without_power.py from {os.path.basename(source)}: its cells, pins and\n"
              f"   timing without power groups or leakage. Do not edit. */\n")
    os.makedirs(os.path.dirname(os.path.abspath(target)), exist_ok=True)
    temporary = target + ".tmp"
    with open(temporary, "w", encoding="utf-8") as channel:
        channel.write(header + stripped)
    os.replace(temporary, target)
    summary = ", ".join(f"{count} {name}" for name, count in sorted(removed.items())) or "nothing"
    print(f"liberty_without_power: {target}: removed {summary}; kept {after['cell']} cell(s), "
          f"{after['pin'] + after['bus']} pin(s) and bus(es), {after['timing']} timing group(s)")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
