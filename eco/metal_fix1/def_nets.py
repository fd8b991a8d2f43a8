#!/usr/bin/env python3
import argparse
import sys


def read_def(path):
    with open(path) as handle:
        return handle.read().split("\n")


def section(lines, keyword):
    """Line range of a section's body, between its header and END line."""
    start = next((i for i, line in enumerate(lines) if line.startswith(keyword + " ")), None)
    if start is None:
        return None
    end = next(i for i in range(start + 1, len(lines)) if lines[i].startswith("END " + keyword))
    return start, end


def entries(lines, bounds):
    """Ordered name -> text of each entry of a NETS or SPECIALNETS section."""
    result = {}
    name = None
    for i in range(bounds[0] + 1, bounds[1]):
        line = lines[i]
        if line.lstrip().startswith("- "):
            name = line.split()[1]
            if name in result:
                sys.exit(f"def_nets: net {name} appears twice")
            result[name] = [line]
        elif name is None:
            sys.exit(f"def_nets: line {i + 1} is outside any net")
        else:
            result[name].append(line)
    return result


def connections(text):
    return " ".join(text).split("+ ROUTED")[0].split(" + ")[0].split(";")[0].split()


def plain(name):
    return name.replace("\\", "")


def listed(path):
    with open(path) as handle:
        return {plain(line.strip()) for line in handle if line.strip()}


def nets_of(path, keyword="NETS"):
    lines = read_def(path)
    bounds = section(lines, keyword)
    if bounds is None:
        sys.exit(f"def_nets: {path} has no {keyword} section")
    return lines, bounds, entries(lines, bounds)


def splice(args):
    lines, bounds, patched = nets_of(args.patched)
    _, _, scratch = nets_of(args.routed)
    wanted = listed(args.nets)
    routed = {name: text for name, text in scratch.items() if plain(name) in wanted}
    if len(routed) != len(wanted):
        sys.exit(f"def_nets: {len(wanted) - len(routed)} of the {len(wanted)} listed nets "
                 f"are not in the routed DEF")
    missing = [name for name in routed if name not in patched]
    if missing:
        sys.exit(f"def_nets: routed nets not in the patched DEF: {' '.join(missing[:10])}")
    # A net left with a single pin, such as a tie whose loads all moved, has no wire.
    unrouted = [name for name, text in routed.items() if "+ ROUTED" not in " ".join(text)]
    open_nets = [name for name in unrouted if " ".join(connections(routed[name])).count("(") > 1]
    if open_nets:
        sys.exit(f"def_nets: listed nets without wires: {' '.join(open_nets[:10])}")
    for name, text in routed.items():
        if connections(text) != connections(patched[name]):
            sys.exit(f"def_nets: net {name} has other pins in the routed DEF")
        patched[name] = text
    body = [line for text in patched.values() for line in text]
    out = lines[: bounds[0] + 1] + body + lines[bounds[1]:]
    with open(args.out, "w") as handle:
        handle.write("\n".join(out))
    print(f"spliced {len(routed)} nets into {args.out}, {len(unrouted)} of them without wires")


def compare(args):
    """Every section but NETS equal, and in NETS only the listed nets differ."""
    before_lines, before_bounds, before = nets_of(args.before)
    after_lines, after_bounds, after = nets_of(args.after)
    allowed = listed(args.nets)
    faults = 0
    head_before = before_lines[: before_bounds[0]] + before_lines[before_bounds[1]:]
    head_after = after_lines[: after_bounds[0]] + after_lines[after_bounds[1]:]
    if head_before != head_after:
        for i, (one, two) in enumerate(zip(head_before, head_after)):
            if one != two:
                print(f"outside NETS: first difference at line {i + 1}: {one[:100]!r} / {two[:100]!r}")
                break
        else:
            print(f"outside NETS: {len(head_before)} lines against {len(head_after)}")
        faults += 1
    removed = [name for name in before if name not in after]
    added = [name for name in after if name not in before]
    for name in removed[:20]:
        print(f"net removed: {name}")
    faults += len(removed)
    changed = [name for name in after if name in before and after[name] != before[name]] + added
    unlisted = [name for name in changed if plain(name) not in allowed]
    for name in unlisted[:20]:
        print(f"changed but not listed: {name}")
    faults += len(unlisted)
    kept = [name for name in before if plain(name) in allowed and after.get(name) == before[name]]
    print(f"nets compared {len(after)}, changed {len(changed)}, listed {len(allowed)}, "
          f"listed but unchanged {len(kept)}, changed but not listed {len(unlisted)}")
    if faults:
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    step = commands.add_parser("splice")
    step.add_argument("--patched", required=True)
    step.add_argument("--routed", required=True)
    step.add_argument("--nets", required=True)
    step.add_argument("--out", required=True)
    step.set_defaults(run=splice)
    step = commands.add_parser("compare")
    step.add_argument("--before", required=True)
    step.add_argument("--after", required=True)
    step.add_argument("--nets", required=True)
    step.set_defaults(run=compare)
    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
