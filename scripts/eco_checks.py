#!/usr/bin/env python3
"""The kit ECO's own checks on netlists and on dumps written by scripts/eco_dump.tcl."""

import argparse
import collections
import re
import sys

CHANGE_LIMIT = 0.05


def banned_cells(path):
    cells = set()
    with open(path) as reader:
        for line in reader:
            if line.strip() and not line.startswith("#"):
                cells.add(line.split("\t")[0])
    if not cells:
        sys.exit(f"eco checks: no barred cell in {path}")
    return cells


def netlist_masters(path):
    """Master of every cell instance in a flat Verilog netlist."""
    masters = collections.Counter()
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    with open(path) as reader:
        for line in reader:
            match = pattern.match(line)
            if match and match.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
                masters[match.group(1)] += 1
    return masters


def check_banned(arguments):
    banned = banned_cells(arguments.list)
    masters = netlist_masters(arguments.netlist)
    if sum(masters.values()) == 0:
        sys.exit(f"eco checks: no cell instance in {arguments.netlist}")
    found = {master: count for master, count in masters.items() if master in banned}
    print(f"banned: {sum(masters.values())} instances in {arguments.netlist}")
    for master, count in sorted(found.items(), key=lambda item: (-item[1], item[0])):
        print(f"  {master}\t{count}")
    if found:
        print(f"FAIL banned: {sum(found.values())} instances of {len(found)} barred masters")
        return 1
    print("PASS banned: no barred master")
    return 0


# DUMPS
def read_dump(path):
    dump = {"inst": {}, "other": collections.defaultdict(set)}
    with open(path) as reader:
        for line in reader:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "inst":
                kind, name, master, x, y, orient, status = fields[1:]
                dump["inst"][name] = (kind, master, int(x), int(y), orient, status)
            else:
                dump["other"][fields[0]].add(tuple(fields[1:]))
    if not dump["inst"]:
        sys.exit(f"eco checks: no instance in {path}")
    return dump


def replacement_names(path):
    names = set()
    with open(path) as reader:
        for line in reader:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            names.add(fields[0])
            names.update(fields[4].split())
    return names


def check_changes(arguments):
    """A standard cell is every instance that is neither a macro nor a filler. It has changed when
    it was added or removed, or when its master, location or orientation differs."""
    frozen = read_dump(arguments.frozen)
    eco = read_dump(arguments.eco)
    replaced = replacement_names(arguments.replacements)
    cells_frozen = {name: state for name, state in frozen["inst"].items() if state[0] in ("cell", "tap")}
    cells_eco = {name: state for name, state in eco["inst"].items() if state[0] in ("cell", "tap")}
    counts = collections.Counter()
    beyond = []
    for name in sorted(set(cells_frozen) | set(cells_eco)):
        old = cells_frozen.get(name)
        new = cells_eco.get(name)
        if old is None:
            change = "added"
        elif new is None:
            change = "removed"
        elif old[1] != new[1]:
            change = "resized"
        elif old[2:5] != new[2:5]:
            change = "moved"
        else:
            continue
        if name in replaced:
            counts["replacement " + change] += 1
        else:
            counts[change] += 1
            beyond.append((name, change))
    missing = [name for name in replaced if name not in cells_frozen and name not in cells_eco]
    if missing:
        print(f"FAIL changes: {len(missing)} replacement cells in neither database, first {missing[0]}")
        return 1
    limit = CHANGE_LIMIT * len(cells_frozen)
    print(f"changes: {len(cells_frozen)} standard cells in the frozen database, {len(cells_eco)} in the ECO's")
    for change, count in sorted(counts.items()):
        print(f"  {change}\t{count}")
    share = len(beyond) / len(cells_frozen)
    verdict = "PASS" if len(beyond) <= limit else "FAIL"
    print(f"{verdict} changes: {len(beyond)} changed beyond the replacements, {100 * share:.2f}% "
          f"against {100 * CHANGE_LIMIT:.0f}% ({int(limit)} cells)")
    return 0 if verdict == "PASS" else 1


def check_fixed(arguments):
    """Macros, supply wiring, pins and outline equal the frozen database's."""
    frozen = read_dump(arguments.frozen)
    eco = read_dump(arguments.eco)
    failed = 0
    macros_frozen = {name: state for name, state in frozen["inst"].items() if state[0] == "macro"}
    macros_eco = {name: state for name, state in eco["inst"].items() if state[0] == "macro"}
    if not macros_frozen:
        print("FAIL fixed: no macro in the frozen database")
        failed += 1
    for name in sorted(set(macros_frozen) | set(macros_eco)):
        if macros_frozen.get(name) != macros_eco.get(name):
            print(f"FAIL fixed: macro {name}: {macros_frozen.get(name)} against {macros_eco.get(name)}")
            failed += 1
    for part in ("die", "core", "pin", "supply"):
        old = frozen["other"][part]
        new = eco["other"][part]
        if not old:
            print(f"FAIL fixed: no {part} entry in the frozen database")
            failed += 1
        elif old != new:
            print(f"FAIL fixed: {part}: {len(old - new)} entries gone, {len(new - old)} new, "
                  f"first {sorted(old ^ new)[0]}")
            failed += 1
        else:
            print(f"  {part}\t{len(old)} entries equal")
    if failed:
        return 1
    print(f"PASS fixed: {len(macros_frozen)} macros, supply wiring, pins and outline unchanged")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    banned = commands.add_parser("banned", help="no barred master in a netlist")
    banned.add_argument("--list", required=True)
    banned.add_argument("netlist")
    changes = commands.add_parser("changes", help="standard cells changed beyond the replacements")
    changes.add_argument("--replacements", required=True)
    changes.add_argument("frozen")
    changes.add_argument("eco")
    fixed = commands.add_parser("fixed", help="macros, supply wiring, pins and outline unchanged")
    fixed.add_argument("frozen")
    fixed.add_argument("eco")
    arguments = parser.parse_args()
    check = {"banned": check_banned, "changes": check_changes, "fixed": check_fixed}[arguments.command]
    sys.exit(check(arguments))


if __name__ == "__main__":
    main()
