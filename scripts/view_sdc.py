#!/usr/bin/env python3
"""Hand-off SDC with the port budgets resolved against the measured mean clock arrival."""

import argparse
import hashlib
import os
import re
import sys

SIGNOFF_LIBRARY = "/opt/signoff/sdc.tcl"
NUMBER = re.compile(r"^[+-]?(\d+\.?\d*|\.\d+)([eE][+-]?\d+)?$")
AT_MEAN = re.compile(r"^set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]$")
EXPANDED = re.compile(r"^\{\*\}\$(\w+)$")
# Words that must not survive into a file that reads on its own
LEFTOVERS = re.compile(r"\bsource\b|at_mean_arrival|mean_clock_arrival|clock_arrival|clock_tree_built"
                       r"|-reference_pin|\{\*\}|/opt/signoff")
DELAY_FLAGS = {"-max", "-min", "-rise", "-fall", "-add_delay", "-network_latency_included",
               "-source_latency_included"}
VALUE_FLAGS = {"-clock", "-reference_pin"}


class Unresolved(Exception):
    pass


def read_arrivals(path):
    fields = {}
    clocks = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "clock" and len(words) == 3 and NUMBER.match(words[2]):
                clocks[words[1]] = float(words[2])
            elif words[0] in ("corner", "layout", "constraints", "parasitics", "unit") and len(words) == 2:
                fields[words[0]] = words[1]
            else:
                raise Unresolved(f"{path}:{number}: unparsed line: {line.strip()}")
    missing = [name for name in ("corner", "layout", "unit") if name not in fields]
    if missing:
        raise Unresolved(f"{path}: no {', '.join(missing)}")
    if not clocks:
        raise Unresolved(f"{path}: no clock arrival")
    for clock, arrival in clocks.items():
        if arrival <= 0.0:
            raise Unresolved(f"{path}: {clock} has a mean arrival of {arrival}, so it was not measured on a tree")
    fields["clocks"] = clocks
    return fields


def depth_change(text):
    depth = 0
    escaped = False
    for char in text:
        if escaped:
            escaped = False
        elif char == "\\":
            escaped = True
        elif char in "{[":
            depth += 1
        elif char in "}]":
            depth -= 1
    return depth


def commands(lines, name):
    """Tcl commands as (first line number, text, is_comment), blank lines as empty text."""
    pending = []
    depth = 0
    start = 0
    for number, line in enumerate(lines, 1):
        if not pending:
            stripped = line.strip()
            if not stripped:
                yield number, "", False
                continue
            if stripped.startswith("#"):
                yield number, line.rstrip("\n"), True
                continue
            start = number
        pending.append(line.rstrip("\n"))
        depth += depth_change(line)
        if depth < 0:
            raise Unresolved(f"{name}:{start}: unbalanced brackets")
        if depth == 0 and not line.rstrip("\n").endswith("\\"):
            yield start, "\n".join(pending), False
            pending = []
    if pending:
        raise Unresolved(f"{name}:{start}: command not closed at the end of the file")


def words_of(text):
    words = []
    current = ""
    depth = 0
    escaped = False
    for char in text:
        if escaped:
            current += char
            escaped = False
            continue
        if char == "\\":
            escaped = True
            current += char
            continue
        if char in "{[":
            depth += 1
        elif char in "}]":
            depth -= 1
        if char.isspace() and depth == 0:
            if current:
                words.append(current)
            current = ""
        else:
            current += char
    if current:
        words.append(current)
    return words


def tenths(value):
    return float(f"{value:.1f}")


def format_delay(value):
    text = f"{value:.1f}"
    return "0" if text in ("0.0", "-0.0") else text


def resolve_delay(words, clock_variables, arrivals):
    """Commands for one set_input_delay or set_output_delay, two where it sets -max and -min at once."""
    if not any(EXPANDED.match(word) for word in words):
        return None
    command = words[0]
    clock = None
    clock_index = None
    sides = []
    side_indices = []
    positional = []
    index = 1
    while index < len(words):
        word = words[index]
        expanded = EXPANDED.match(word)
        if expanded:
            if expanded.group(1) not in clock_variables or clock is not None:
                raise Unresolved(f"{word} is not one clock from at_mean_arrival")
            clock = clock_variables[expanded.group(1)]
            clock_index = index
        elif word == "-clock_fall":
            raise Unresolved("-clock_fall against the mean arrival of rising-edge registers")
        elif word in VALUE_FLAGS:
            raise Unresolved(f"{word} beside a clock from at_mean_arrival")
        elif word in ("-max", "-min"):
            sides.append(word[1:])
            side_indices.append(index)
        elif word in DELAY_FLAGS:
            pass
        elif word.startswith("-") and not NUMBER.match(word):
            raise Unresolved(f"unknown option {word}")
        else:
            positional.append(index)
        index += 1
    if len(positional) != 2:
        raise Unresolved(f"{command} needs one delay and one list of ports")
    delay_index = positional[0]
    if not NUMBER.match(words[delay_index]):
        raise Unresolved(f"delay {words[delay_index]} is not a plain number")
    delay = float(words[delay_index])
    sign = 1.0 if command == "set_input_delay" else -1.0

    resolved = []
    chosen = set(sides)
    for side in chosen if len(chosen) == 1 else ("max", "min"):
        arrival = arrivals[side]["clocks"].get(clock)
        if arrival is None:
            raise Unresolved(f"no {side} arrival of {clock} in {arrivals[side]['path']}")
        new = list(words)
        new[delay_index] = format_delay(delay + sign * tenths(arrival))
        new[clock_index] = f"-clock {clock} -{side}"
        resolved.append([word for index, word in enumerate(new) if index not in side_indices])
    return resolved


def header(source, arrivals, clocks, layout_hash):
    slow = arrivals["max"]
    fast = arrivals["min"]
    rows = [f"#   {'clock':<10} {slow['corner']:>7} {fast['corner']:>7}"]
    for clock in clocks:
        rows.append(f"#   {clock:<10} {tenths(slow['clocks'][clock]):>7.1f} {tenths(fast['clocks'][clock]):>7.1f}")
    return [
        f"# Hand-off copy of {source}, written by make views (scripts/view_sdc.py).",
        "# The port budgets there count from the mean clock arrival A at the block's",
        "# registers. Here they are plain delays against the clock at the block's",
        "# clock port. An input that arrives D after the mean arrival comes D + A",
        "# after the edge at the port, and an output that must be ready D before the",
        "# capture at the mean arrival is due D - A before that edge.",
        "#",
        f"#   set_input_delay  -max D  ->  -max (D + A at {slow['corner']})",
        f"#   set_input_delay  -min D  ->  -min (D + A at {fast['corner']})",
        f"#   set_output_delay -max D  ->  -max (D - A at {slow['corner']})",
        f"#   set_output_delay -min D  ->  -min (D - A at {fast['corner']})",
        "#",
        f"# The -max delays are meant for setup at {slow['corner']} and the -min delays for",
        f"# hold at {fast['corner']}. At other corners the clock reaches the registers at",
        "# another time, so the port checks there are off by the change in A.",
        "#",
        f"# Mean clock arrival at the registers from the clock port ({slow['unit']}), each",
        "# corner measured in a session of its own:",
        "#",
        *rows,
        "#",
        "# They come from this layout, with these parasitics and constraints:",
        "#",
        f"#   layout       {slow['layout']}",
        f"#   sha256       {layout_hash}",
        f"#   parasitics   {slow.get('parasitics', 'not named')}",
        f"#   constraints  {slow.get('constraints', 'not named')}",
    ]


def rewrite(source, arrivals, layout_hash):
    with open(source) as handle:
        lines = handle.readlines()
    clock_variables = {}
    body = []
    comments = []
    for number, text, is_comment in commands(lines, source):
        try:
            if is_comment:
                comments.append(text)
                continue
            if not text:
                body.extend(comments)
                comments = []
                body.append("")
                continue
            stripped = text.strip()
            words = words_of(stripped)
            at_mean = AT_MEAN.match(stripped)
            if words[:2] == ["source", SIGNOFF_LIBRARY] and len(words) == 2:
                comments = []
                continue
            if at_mean:
                clock_variables[at_mean.group(1)] = at_mean.group(2)
                comments = []
                continue
            body.extend(comments)
            comments = []
            resolved = None
            if words[0] in ("set_input_delay", "set_output_delay"):
                resolved = resolve_delay(words, clock_variables, arrivals)
            if resolved:
                body.extend(" ".join(command) for command in resolved)
            else:
                body.append(text)
            for name in clock_variables:
                if re.search(rf"\${name}\b|\$\{{{name}\}}", body[-1]):
                    raise Unresolved(f"${name} is used outside a port delay")
            if LEFTOVERS.search(body[-1]):
                raise Unresolved(f"can't be resolved: {body[-1].splitlines()[0]}")
        except Unresolved as error:
            raise Unresolved(f"{source}:{number}: {error}") from None
    body.extend(comments)

    clocks = list(dict.fromkeys(clock_variables.values()))
    for clock in clocks:
        for side in ("max", "min"):
            if clock not in arrivals[side]["clocks"]:
                raise Unresolved(f"{source}: no {side} arrival of {clock} in {arrivals[side]['path']}")

    title = []
    if body and body[0].startswith("#"):
        title = [body.pop(0), ""]
    while body and not body[0]:
        body.pop(0)
    squeezed = []
    for line in title + header(source, arrivals, clocks, layout_hash) + [""] + body:
        if line or (squeezed and squeezed[-1]):
            squeezed.append(line)
    while squeezed and not squeezed[-1]:
        squeezed.pop()

    for number, written, is_comment in commands([line + "\n" for line in squeezed], "output"):
        if not is_comment and LEFTOVERS.search(written):
            raise Unresolved(f"written line {number} still needs the sign-off procedures: {written}")
    return "\n".join(squeezed) + "\n"


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="Rewrite an SDC whose port budgets use at_mean_arrival into one "
                                     "with plain delays from the measured mean clock arrival.")
    parser.add_argument("source", help="SDC that sources the sign-off procedures")
    parser.add_argument("output", help="SDC to write")
    parser.add_argument("--max-arrivals", required=True, help="arrival file of the slow corner, for -max delays")
    parser.add_argument("--min-arrivals", required=True, help="arrival file of the fast corner, for -min delays")
    arguments = parser.parse_args()

    try:
        arrivals = {}
        for side, path in (("max", arguments.max_arrivals), ("min", arguments.min_arrivals)):
            arrivals[side] = read_arrivals(path)
            arrivals[side]["path"] = path
        for field in ("layout", "unit"):
            if arrivals["max"][field] != arrivals["min"][field]:
                raise Unresolved(f"the arrival files name different {field}s: "
                                 f"{arrivals['max'][field]} and {arrivals['min'][field]}")
        text = rewrite(arguments.source, arrivals, sha256(arrivals["max"]["layout"]))
    except (OSError, Unresolved) as error:
        print(f"view_sdc: FAIL: {error}")
        if os.path.exists(arguments.output):
            os.remove(arguments.output)
        return 2

    with open(arguments.output + ".new", "w") as handle:
        handle.write(text)
    os.replace(arguments.output + ".new", arguments.output)
    print(f"view_sdc: wrote {arguments.output} from {arguments.source}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
