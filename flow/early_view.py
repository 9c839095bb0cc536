# Early timing view of a block
import gzip
import os
import re
import sys

RANGE = re.compile(r"^(\s*)(rise|fall)_capacitance_range\s*\(\s*([-0-9.eE+]+)\s*,\s*([-0-9.eE+]+)\s*\)\s*;\s*$")
CAPACITANCE = re.compile(r"^(\s*)(rise_|fall_)?capacitance\s*:\s*[-0-9.eE+]+\s*;\s*$")


def fail(message):
    print(f"Error: early_view: {message}", flush=True)
    sys.exit(1)


# Put a pin's capacitances at the low end of its ranges
def collapse_run(lines):
    ranges = {}
    for line in lines:
        found = RANGE.match(line)
        if found:
            ranges[found.group(2)] = found.group(3)
    if not ranges:
        return lines, 0
    if set(ranges) != {"rise", "fall"}:
        fail(f"a pin has a {' '.join(ranges)} capacitance range only")

    # Drop the single capacitance, which would set both edges to one value
    kept = []
    for line in lines:
        range_found = RANGE.match(line)
        capacitance_found = CAPACITANCE.match(line)
        if range_found:
            indent, edge, low, _ = range_found.groups()
            kept.append(f"{indent}{edge}_capacitance_range ({low}, {low});\n")
        elif capacitance_found and capacitance_found.group(2):
            indent, edge = capacitance_found.group(1), capacitance_found.group(2)
            kept.append(f"{indent}{edge}capacitance : {ranges[edge[:-1]]};\n")
        elif not capacitance_found:
            kept.append(line)
    return kept, 1


# Copy a Liberty file with every capacitance range collapsed
def collapse(source, target):
    opener = gzip.open if source.endswith(".gz") else open
    with opener(source, "rt") as handle:
        lines = handle.readlines()

    # Rewrite each run of attributes between braces, which holds a pin's
    # capacitances together
    written = []
    run = []
    pins = 0
    for line in lines + ["}\n"]:
        if "{" in line or "}" in line:
            kept, count = collapse_run(run)
            written.extend(kept)
            pins += count
            written.append(line)
            run = []
        else:
            run.append(line)
    written.pop()

    ranges = [RANGE.match(line) for line in written]
    remaining = sum(1 for found in ranges if found and found.group(3) != found.group(4))
    if remaining:
        fail(f"{target} keeps {remaining} capacitance ranges")
    partial = target + ".partial"
    with open(partial, "w") as handle:
        handle.writelines(written)
    os.replace(partial, target)
    print(f"early_view: {target}: {pins} pins at the low end of their capacitance range", flush=True)


# Find every group's name, argument and span, by its braces
def groups(text):
    found = []
    stack = []
    header = re.compile(r'(\w+)\s*\(\s*"?([^"()]*?)"?\s*\)\s*\{')
    position = 0
    while True:
        opening = text.find("{", position)
        closing = text.find("}", position)
        if closing < 0:
            break
        if 0 <= opening < closing:
            line_start = text.rfind("\n", 0, opening) + 1
            match = header.search(text, line_start, opening + 1)
            name, argument = (match.group(1), match.group(2)) if match else ("", "")
            stack.append((name, argument, line_start, len(found)))
            found.append(None)
            position = opening + 1
        else:
            if not stack:
                fail("unbalanced braces")
            name, argument, start, index = stack.pop()
            end = text.find("\n", closing) + 1 or len(text)
            found[index] = (name, argument, start, end, len(stack))
            position = closing + 1
    if stack:
        fail("unbalanced braces")
    return found


# Take a simple attribute's value from a group
def attribute(text, name):
    found = re.search(r"^\s*" + name + r'\s*:\s*"?([^";]*)"?\s*;', text, re.M)
    return found.group(1) if found else None


# Map each output pin to the span of its clock-to-output timing group
def output_arcs(text, clock):
    spans = {}
    found = groups(text)
    pins = [group for group in found if group[0] == "pin"]
    for name, argument, start, end, depth in pins:
        body = text[start:end]
        if attribute(body, "direction") != "output":
            continue
        for timing in found:
            if timing[0] != "timing" or not (start < timing[2] and timing[3] <= end):
                continue
            arc = text[timing[2]:timing[3]]
            if attribute(arc, "related_pin") == clock and attribute(arc, "timing_type") == "rising_edge":
                if argument in spans:
                    fail(f"pin {argument} has two clock-to-output arcs")
                spans[argument] = (timing[2], timing[3])
    return spans


# Take the first value of each delay table in an arc
def first_delays(arc):
    return [float(value) for value in re.findall(r'cell_(?:rise|fall)\([^)]*\)\s*\{[^}]*?values\(\s*"\s*([-0-9.eE+]+)', arc)]


# Write the late view with the model's clock-to-output arcs
def splice(late_path, model_path, target, clock):
    with open(late_path) as handle:
        late = handle.read()
    with open(model_path) as handle:
        model = handle.read()

    late_arcs = output_arcs(late, clock)
    model_arcs = output_arcs(model, clock)
    print(f"early_view: {len(late_arcs)} clock-to-output arcs in {late_path}, {len(model_arcs)} in {model_path}", flush=True)
    if not late_arcs:
        fail(f"{late_path} has no clock-to-output arc")
    if set(late_arcs) != set(model_arcs):
        differing = sorted(set(late_arcs) ^ set(model_arcs))
        fail(f"the late view and the early model have different clock-to-output arcs: {' '.join(differing[:10])}")

    # Check that the model's arcs name the late view's table templates
    def templates(text):
        return sorted(text[start:end] for name, _, start, end, _ in groups(text) if name == "lu_table_template")

    if templates(late) != templates(model):
        fail(f"{model_path} and {late_path} define different table templates")

    # Report how much earlier the early arcs are at the smallest load
    shifts = []
    for pin, (start, end) in late_arcs.items():
        late_delays = first_delays(late[start:end])
        model_delays = first_delays(model[model_arcs[pin][0]:model_arcs[pin][1]])
        if len(late_delays) != 2 or len(model_delays) != 2:
            fail(f"pin {pin} lacks a cell_rise or cell_fall table")
        shifts.extend((late_value - model_value, pin) for late_value, model_value in zip(late_delays, model_delays))
    low, high = min(shifts), max(shifts)
    print(f"early_view: early arcs {low[0]:.2f} ps ({low[1]}) to {high[0]:.2f} ps ({high[1]}) before the late arcs at the smallest load", flush=True)

    # Replace the late view's output arcs, from the last up
    early = late
    for pin, (start, end) in sorted(late_arcs.items(), key=lambda item: -item[1][0]):
        model_start, model_end = model_arcs[pin]
        early = early[:start] + model[model_start:model_end] + early[end:]

    # Rename the library, so that a top can read both views
    name = re.match(r"\s*library\s*\(\s*(\w+)\s*\)", late)
    if not name:
        fail(f"{late_path} names no library")
    early = early.replace(f"library ({name.group(1)})", f"library ({name.group(1)}_early)", 1)

    # Check that all but the output arcs is the late view's
    def without_arcs(text):
        spans = sorted(output_arcs(text, clock).values())
        kept = []
        position = 0
        for start, end in spans:
            kept.append(text[position:start])
            position = end
        kept.append(text[position:])
        return "".join(kept).replace(f"library ({name.group(1)}_early)", f"library ({name.group(1)})", 1)

    if without_arcs(early) != without_arcs(late):
        fail("the early view differs from the late view outside the clock-to-output arcs")

    partial = target + ".partial"
    with open(partial, "w") as handle:
        handle.write(early)
    os.replace(partial, target)
    print(f"early_view: wrote {target}, the late view with {len(late_arcs)} early clock-to-output arcs", flush=True)


def main():
    if len(sys.argv) == 4 and sys.argv[1] == "collapse":
        collapse(sys.argv[2], sys.argv[3])
    elif len(sys.argv) == 6 and sys.argv[1] == "splice":
        splice(*sys.argv[2:])
    else:
        fail("usage: early_view.py collapse SOURCE TARGET | splice LATE MODEL TARGET CLOCK")


main()
