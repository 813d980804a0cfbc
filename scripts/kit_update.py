#!/usr/bin/env python3
"""Kit update: the cells it bars, their replacements, and the scaled extraction rules."""

import argparse
import gzip
import itertools
import os
import re
import sys

VTS = ("L", "SL", "R", "SRAM")
CORNERS = ("SS", "TT", "FF")
GROUPS = ("AO", "OA", "SIMPLE", "INVBUF", "SEQ")
CAP_SCALE = 1.12
CAP_LAYERS = range(1, 8)                    # Metal 1 to 7 of the rules, M1 to M7


def vt_name(vt):
    return "LVT" if vt == "L" else vt + "VT" if vt != "SRAM" else "SRAM"


# LIBERTY
def liberty_files(platform):
    nldm = os.path.join(platform, "lib", "NLDM")
    names = sorted(os.listdir(nldm))
    files = []
    for vt, corner, group in itertools.product(VTS, CORNERS, GROUPS):
        pattern = re.compile(rf"^asap7sc7p5t_{group}_{vt_name(vt)}_{corner}_nldm_(\d+)\.lib(\.gz)?$")
        found = [name for name in names if pattern.match(name)]
        if not found:
            sys.exit(f"kit_update: no {group} library for {vt_name(vt)} at {corner} in {nldm}")
        # The kit ships a later SIMPLE RVT FF file beside the one the flow reads; the earliest
        # date is the set the other corners match.
        files.append((vt, corner, os.path.join(nldm, sorted(found)[0])))
    return files


def read_cells(path):
    """Cell name to {pin: (direction, function)} for one Liberty file."""
    opener = gzip.open if path.endswith(".gz") else open
    cells = {}
    cell = pin = None
    depth = 0
    pin_depth = None
    with opener(path, "rt") as handle:
        for line in handle:
            text = line.strip()
            match = re.match(r"cell\s*\(\s*\"?([\w]+)\"?\s*\)", text)
            if match:
                cell = match.group(1)
                cells[cell] = {}
            match = re.match(r"pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", text)
            if match and cell:
                pin = match.group(1)
                pin_depth = depth
                cells[cell][pin] = ["", ""]
            if pin and pin_depth is not None and depth == pin_depth + 1:
                match = re.match(r"direction\s*:\s*\"?(\w+)\"?", text)
                if match:
                    cells[cell][pin][0] = match.group(1)
                match = re.match(r"function\s*:\s*\"([^\"]*)\"", text)
                if match:
                    cells[cell][pin][1] = match.group(1)
            depth += line.count("{") - line.count("}")
            if pin_depth is not None and depth <= pin_depth:
                pin = pin_depth = None
    return {name: {pin: tuple(value) for pin, value in pins.items()} for name, pins in cells.items()}


def read_areas(path, cells):
    """Liberty area of each named cell, in square microns."""
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    areas = {}
    for cell in cells:
        start = text.find(f"cell ({cell})")
        match = re.compile(r"area\s*:\s*([\d.]+)").search(text, start) if start >= 0 else None
        if match:
            areas[cell] = float(match.group(1))
    return areas


# BOOLEAN FUNCTIONS
def evaluate(expression, values):
    """Evaluate a Liberty function; ! and ' negate, * & and a space are AND, + | OR, ^ XOR."""
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[!'()*&+|^01]", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            value = not primary()
        elif token == "(":
            value = alternatives()
            take()
        elif token in ("0", "1"):
            value = token == "1"
        else:
            value = values[token]
        while peek() == "'":
            take()
            value = not value
        return value

    def product():
        value = primary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            value = primary() and value
        return value

    def exclusive():
        value = product()
        while peek() == "^":
            take()
            value = value != product()
        return value

    def alternatives():
        value = exclusive()
        while peek() in ("+", "|"):
            take()
            value = exclusive() or value
        return value

    return alternatives()


def combinational(function, inputs):
    """True when the function reads only the cell's inputs, not a flop or latch state."""
    names = re.findall(r"[A-Za-z_][\w\[\]]*", function)
    return bool(function) and all(name in inputs for name in names)


def truth_table(function, inputs):
    if not combinational(function, inputs):
        return None
    table = []
    for bits in itertools.product((False, True), repeat=len(inputs)):
        table.append(evaluate(function, dict(zip(inputs, bits))))
    return tuple(table)


def minimal_true_sets(table, inputs):
    """Prime implicants of a positive function as input sets, or None if it is not positive."""
    true_sets = []
    for index, value in enumerate(table):
        chosen = frozenset(name for bit, name in enumerate(inputs) if index >> (len(inputs) - 1 - bit) & 1)
        if value:
            true_sets.append(chosen)
    for index, value in enumerate(table):
        if value:
            for bit in range(len(inputs)):
                if not table[index | 1 << bit]:
                    return None
    return [candidate for candidate in true_sets if not any(other < candidate for other in true_sets)]


def two_level_form(table, inputs):
    """'AOI' or 'OAI' for an inverted read-once sum of products or product of sums of two levels."""
    inverted = tuple(not value for value in table)
    terms = minimal_true_sets(inverted, inputs)
    if terms is None:
        return None
    dual = tuple(not inverted[len(table) - 1 - index] for index in range(len(table)))
    clauses = minimal_true_sets(dual, inputs)

    def read_once(groups):
        flat = [name for group in groups for name in group]
        return (len(groups) >= 2 and any(len(group) >= 2 for group in groups)
                and len(flat) == len(set(flat)) == len(inputs))

    if read_once(terms):
        return "AOI"
    if clauses is not None and read_once(clauses):
        return "OAI"
    return None


# RULE
def drive(base):
    """Drive strength from the xN or xpN suffix of a cell's base name (x1p5 is 1.5, xp33 0.33)."""
    matches = re.findall(r"x(p\d+|\d+(?:p\d+)?)", base)
    if not matches:
        return None
    text = matches[-1]
    if text.startswith("p"):
        return float("0." + text[1:])
    whole, _, fraction = text.partition("p")
    return float(whole + "." + (fraction or "0"))


def split_name(cell):
    match = re.match(r"^(.*)_ASAP7_75t_(L|SL|R|SRAM)$", cell)
    return (match.group(1), match.group(2)) if match else (cell, None)


def family(base):
    """The base name without its drive suffix (AOI21 for AOI21xp5, BUFf for BUFx12f)."""
    matches = list(re.finditer(r"x(p\d+|\d+(?:p\d+)?)", base))
    if not matches:
        return base
    return base[:matches[-1].start()] + base[matches[-1].end():]


def classify(pins):
    outputs = {name: function for name, (direction, function) in pins.items() if direction == "output"}
    inputs = sorted(name for name, (direction, _) in pins.items() if direction == "input")
    return outputs, inputs


def derive(platform):
    per_cell = {}
    fast = {}
    for vt, corner, path in liberty_files(platform):
        for cell, pins in read_cells(path).items():
            per_cell.setdefault(cell, {})[corner] = pins
            if corner == "FF":
                fast[cell] = path
    banned = {}
    info = {}
    for cell, corners in sorted(per_cell.items()):
        views = list(corners.values())
        if any(view != views[0] for view in views[1:]):
            sys.exit(f"kit_update: {cell} has other pins or functions at another corner")
        if set(corners) != set(CORNERS):
            sys.exit(f"kit_update: {cell} is missing at {sorted(set(CORNERS) - set(corners))}")
        outputs, inputs = classify(views[0])
        base, vt = split_name(cell)
        strength = drive(base)
        reasons = []
        form = None
        if outputs and strength is not None and strength < 1:
            reasons.append(f"drive {strength:g}")
        if len(outputs) == 1 and len(inputs) == 4:
            function = next(iter(outputs.values()))
            if combinational(function, inputs):
                form = two_level_form(truth_table(function, inputs), inputs)
                if form:
                    reasons.append(f"{form} with 4 inputs")
        named = re.match(r"^(AOI|OAI)\d+x", base)
        if named and len(inputs) == 4 and form != named.group(1):
            sys.exit(f"kit_update: {cell} is named {named.group(1)} but its function is not")
        info[cell] = {"outputs": outputs, "inputs": inputs, "strength": strength, "vt": vt, "base": base,
                      "fast": fast[cell]}
        if reasons:
            banned[cell] = reasons
    return banned, info


# REPLACEMENTS
def replacement(cell, banned, info):
    """A larger allowed size of the same family, else the function's complement and an inverter."""
    own = info[cell]
    base, vt = own["base"], own["vt"]
    allowed = {name: data for name, data in info.items() if name not in banned and data["vt"] == vt}
    same = [name for name, data in allowed.items()
            if family(data["base"]) == family(base) and data["inputs"] == own["inputs"]
            and data["outputs"] == own["outputs"] and data["strength"] is not None]
    if same:
        return "resize", [min(same, key=lambda name: (allowed[name]["strength"], name))]
    if len(own["outputs"]) != 1:
        return None, []
    (pin, function), = own["outputs"].items()
    table = truth_table(function, own["inputs"])
    if table is None:
        return None, []
    need = max(own["strength"] or 1, 1)

    def smallest(candidates):
        fitting = [name for name in candidates if allowed[name]["strength"] is not None]
        strong = [name for name in fitting if allowed[name]["strength"] >= need] or fitting
        return min(strong, key=lambda name: (allowed[name]["strength"], name)) if strong else None

    equal = [name for name, data in allowed.items()
             if data["inputs"] == own["inputs"] and list(data["outputs"]) == [pin]
             and truth_table(data["outputs"][pin], own["inputs"]) == table]
    if equal:
        chosen = smallest(equal)
        # A delay cell (HB*) is there for hold. Its twin is the allowed buffer of the same area,
        # hence of the same footprint, and the ECO keeps the twin alone, adds the smallest buffer
        # behind it, or removes both, as the cell's chain needs for hold.
        if own["inputs"] == ["A"] and function.strip(" ()") == "A":
            areas = read_areas(own["fast"], [cell] + equal)
            twins = [name for name in equal if abs(areas[name] - areas[cell]) < 1e-6]
            return "hold", [smallest(twins) if twins else chosen, chosen]
        return "equal", [chosen]
    complement = tuple(not value for value in table)
    twins = [name for name, data in allowed.items()
             if data["inputs"] == own["inputs"] and list(data["outputs"]) == [pin]
             and truth_table(data["outputs"][pin], own["inputs"]) == complement]
    inverters = [name for name, data in allowed.items()
                 if data["inputs"] == ["A"] and list(data["outputs"]) == ["Y"]
                 and data["outputs"]["Y"].replace(" ", "") in ("!A", "(!A)", "A'")
                 and data["base"].startswith("INV")]
    if twins and inverters:
        fitting = [name for name in twins if allowed[name]["strength"] is not None]
        twin = min(fitting, key=lambda name: (allowed[name]["strength"], name))
        return "complement", [twin, smallest(inverters)]
    return None, []


# EXTRACTION RULES
def scale_rules(source, target, scale):
    """Scale coupling and fringe columns of every OVER, UNDER, DIAGUNDER and OVERUNDER table of
    Metal 1 to 7; RESOVER tables and the resistance column stay as they are."""
    scaled = rows = 0
    layer = kind = None
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            header = re.match(r"^Metal (\d+) (RESOVER|OVER|UNDER|DIAGUNDER|OVERUNDER)\b", line)
            if header:
                layer, kind = int(header.group(1)), header.group(2)
            elif re.match(r"^Metal (\d+) ", line):
                sys.exit(f"kit_update: unknown rules header: {line.strip()}")
            fields = line.split()
            numeric = len(fields) == 4 and all(re.match(r"^-?[\d.]+(e[-+]?\d+)?$", field) for field in fields)
            if numeric and layer is not None:
                rows += 1
                if layer in CAP_LAYERS and kind != "RESOVER":
                    fields[1] = f"{float(fields[1]) * scale:.6g}"
                    fields[2] = f"{float(fields[2]) * scale:.6g}"
                    line = " ".join(fields) + "\n"
                    scaled += 1
            writer.write(line)
    return scaled, rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    commands = parser.add_subparsers(dest="command", required=True)
    ban = commands.add_parser("ban", help="write the barred cells and their replacements")
    ban.add_argument("--out", required=True)
    ban.add_argument("--compare", help="committed copy that the result must equal")
    rules = commands.add_parser("rules", help="write the scaled extraction rules")
    rules.add_argument("--out", required=True)
    arguments = parser.parse_args()

    if arguments.command == "rules":
        source = os.path.join(arguments.platform, "rcx_patterns.rules")
        scaled, rows = scale_rules(source, arguments.out, CAP_SCALE)
        print(f"kit_update: {scaled} of {rows} table rows scaled by {CAP_SCALE} (coupling and fringe, Metal 1 to 7)")
        if not scaled:
            sys.exit("kit_update: no table row scaled")
        return

    banned, info = derive(arguments.platform)
    lines = ["# Cells barred by the kit update, with the replacement the ECO uses.",
             "# Generated by scripts/kit_update.py ban from the kit's Liberty files; do not edit by hand.",
             "# cell  reason  kind  replacement"]
    for cell in sorted(banned):
        kind, cells = replacement(cell, banned, info)
        lines.append(f"{cell}\t{'; '.join(banned[cell])}\t{kind or 'none'}\t{' '.join(cells) or '-'}")
    text = "\n".join(lines) + "\n"
    with open(arguments.out, "w") as writer:
        writer.write(text)
    counts = {}
    for cell in banned:
        counts[split_name(cell)[1]] = counts.get(split_name(cell)[1], 0) + 1
    print(f"kit_update: {len(banned)} cells barred of {len(info)} ({', '.join(f'{vt} {n}' for vt, n in sorted(counts.items()))})")
    if arguments.compare:
        with open(arguments.compare) as reader:
            if reader.read() != text:
                sys.exit(f"kit_update: {arguments.out} differs from {arguments.compare}")
        print(f"kit_update: equal to {arguments.compare}")


if __name__ == "__main__":
    main()
