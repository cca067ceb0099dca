#!/usr/bin/env python3
"""Fails when a timing exception names the sorter, or could cover a path inside it."""

import argparse
import fnmatch
import re
import sys
from pathlib import Path

EXCEPTIONS = {
    "set_false_path", "set_multicycle_path", "set_max_delay", "set_min_delay", "set_path_margin",
    "set_disable_timing", "set_case_analysis", "set_logic_zero", "set_logic_one", "set_logic_dc",
    "set_clock_groups", "set_clock_sense", "set_sense", "create_generated_clock", "set_data_check",
    "set_max_time_borrow",
}
PATH_OPTIONS = ("from", "to", "through")
OBJECT_QUERIES = {"get_cells", "get_cell", "get_pins", "get_pin", "get_nets", "get_net"}
PORT_QUERIES = {"get_ports", "get_port", "all_inputs", "all_outputs"}
CLOCK_QUERIES = {"get_clocks", "get_clock", "all_clocks"}
REACHING_QUERIES = {"all_registers", "all_fanout", "all_fanin", "get_fanout", "get_fanin"}


def commands(path, seen):
    """Yields (file, line number, command text) with continuations joined, following sourced SDC files."""
    if path in seen:
        return
    seen.add(path)
    lines = path.read_text().split("\n")
    number = 0
    while number < len(lines):
        start = number
        text = lines[number]
        while text.endswith("\\") and number + 1 < len(lines):
            number += 1
            text = text[:-1] + " " + lines[number]
        number += 1
        text = text.strip()
        if not text or text.startswith("#"):
            continue
        text = re.sub(r";\s*#.*$", "", text)
        words = text.split()
        if words[0] == "source" and len(words) == 2 and words[1].endswith(".sdc"):
            sourced = Path(words[1])
            if not sourced.exists():
                raise FileNotFoundError(f"{path}:{start + 1}: sourced file {sourced} is missing")
            yield from commands(sourced, seen)
            continue
        yield path, start + 1, text


def shield(text):
    """The text with each braced list as one word, and those lists by their stand-in words."""
    lists = {}

    def keep(match):
        word = f"@list{len(lists)}@"
        lists[word] = match.group(1)
        return word

    return re.sub(r"\{([^{}]*)\}", keep, text), lists


def queries(text):
    """The innermost bracketed queries of a command, as (name, options, patterns)."""
    text, lists = shield(text)
    found = []
    for inner in re.findall(r"\[([^\[\]]*)\]", text):
        words = [part for word in inner.split() for part in lists.get(word, word).split()]
        if not words:
            continue
        options = [word for word in words[1:] if word.startswith("-")]
        patterns = [word for word in words[1:] if not word.startswith("-")]
        found.append((words[0], options, patterns))
    return found


def reaches(pattern, root):
    """Whether a glob pattern names the root instance or can match some name below it."""
    if re.search("sort", pattern, re.IGNORECASE):
        return True
    tokens = list(pattern.replace("\\", ""))

    def closure(states):
        states = set(states)
        for state in sorted(states):
            while state < len(tokens) and tokens[state] == "*":
                state += 1
                states.add(state)
        return states

    def step(states, char):
        following = set()
        for state in states:
            if state < len(tokens):
                if tokens[state] == "*":
                    following.add(state)
                elif tokens[state] in ("?", char):
                    following.add(state + 1)
        return closure(following)

    states = closure({0})
    for char in root:
        states = step(states, char)
    if len(tokens) in states:
        return True
    # Below the root every name goes on with a separator, and the rest of the pattern can always be met.
    return any(step(states, separator) for separator in "./")


def split_lists(text):
    """The words of each -from, -to and -through list, and the objects of a command without them."""
    shielded, braced = shield(text)
    lists = {}
    current = "objects"
    for token in re.findall(r"\[[^\[\]]*\]|\S+", shielded)[1:]:
        for word, content in braced.items():
            token = token.replace(word, "{" + content + "}")
        option = token.lstrip("-").split("_")[-1]
        if token.startswith("-") and option in PATH_OPTIONS:
            current = option
            lists.setdefault(current, [])
        elif token.startswith("-"):
            current = "objects"
        else:
            lists.setdefault(current, []).append(token)
    return lists


def judge(text, variables, root, clock):
    """Reasons why an exception touches the sorter; none if it can't."""
    for name, value in variables.items():
        text = re.sub(r"\$\{?" + re.escape(name) + r"\b\}?", value, text)
    reasons = []
    for query, options, patterns in queries(text):
        if query in OBJECT_QUERIES:
            if any(option.startswith(("-hier", "-regexp")) for option in options):
                reasons.append(f"{query} {' '.join(options)} can reach into the sorter")
            reasons += [f"pattern {pattern} can match {root}" for pattern in patterns if reaches(pattern, root)]
        elif query in REACHING_QUERIES:
            clocks = patterns if "-clock" in options else []
            if not clocks or clock in clocks:
                reasons.append(f"{query} can return {root} registers")
    shielded, lists = shield(text)
    bare = re.sub(r"\[[^\[\]]*\]", " ", shielded).split()[1:]
    for word in [part for word in bare for part in lists.get(word, word).split()]:
        if not word.startswith("-") and not re.fullmatch(r"[\d.eE+-]+", word) and reaches(word, root):
            reasons.append(f"name {word} can match {root}")

    # A path exception that no list keeps away from the sorter may cover its register-to-register paths.
    lists = split_lists(text)
    if any(option in lists for option in PATH_OPTIONS):
        def keeps_out(words):
            joined = " ".join(words)
            kinds = {query for query, _, _ in queries(joined)}
            if kinds and kinds <= PORT_QUERIES:
                return True
            if kinds and kinds <= CLOCK_QUERIES:
                names = [pattern for query, _, patterns in queries(joined) for pattern in patterns]
                return bool(names) and not any(fnmatch.fnmatchcase(clock, name) for name in names)
            return False

        if not any(keeps_out(lists[option]) for option in PATH_OPTIONS if option in lists):
            if not reasons:
                reasons.append(f"no -from, -to or -through list keeps it off paths of {clock} inside {root}")
    return reasons


def sorter_roots(netlist, name):
    """Full paths of the sorter instance, from the flat names of a netlist."""
    roots = set()
    for flat in re.findall(r"\\(\S+)", netlist.read_text()):
        parts = flat.split(".")
        for index, part in enumerate(parts[:-1]):
            if re.sub(r"\[.*\]$", "", part) == name:
                roots.add(".".join(parts[:index + 1]))
    return sorted(roots)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sdc", nargs="+", type=Path)
    parser.add_argument("--sorter", default="u_sorter", help="instance name of the sorter")
    parser.add_argument("--netlist", type=Path, help="flat netlist that gives the sorter's full path")
    parser.add_argument("--clock", default="clk", help="clock of the sorter's registers")
    arguments = parser.parse_args()

    roots = [arguments.sorter]
    if arguments.netlist:
        try:
            roots = sorter_roots(arguments.netlist, arguments.sorter)
        except OSError as error:
            print(f"cannot read the netlist: {error}")
            return 2
        if not roots:
            print(f"no instance {arguments.sorter} in {arguments.netlist}")
            return 2

    findings = 0
    checked = 0
    for top in arguments.sdc:
        variables = {}
        try:
            for path, number, text in commands(top, set()):
                words = text.split()
                if words[0] == "set" and len(words) >= 3:
                    variables[words[1]] = text.split(None, 2)[2]
                    continue
                if words[0] not in EXCEPTIONS:
                    continue
                checked += 1
                for root in roots:
                    for reason in judge(text, variables, root, arguments.clock):
                        print(f"{path}:{number}: {words[0]}: {reason}")
                        findings += 1
        except OSError as error:
            print(f"cannot read the constraints: {error}")
            return 2
    print(f"{checked} exceptions checked against {', '.join(roots)}, {findings} findings")
    return 1 if findings else 0


if __name__ == "__main__":
    sys.exit(main())
