#!/usr/bin/env python3
# ============================================================================
# pin_order.py           Pin-order table of the integration notes
# ============================================================================
#
# Usage: scripts/pin_order.py DEF [DOCUMENT] [--check]
# DOCUMENT defaults to doc/integration.rst. With --check the table is
# compared with the document and nothing is written.

import os
import re
import sys
import textwrap

DOCUMENT = "doc/integration.rst"
BEGIN = ".. pin-order begin"
END = ".. pin-order end"
ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
EDGES = ("west", "south", "east", "north")
BUS = re.compile(r"^(.+)\[(\d+)\]$")


class Failure(Exception):
    pass


# ----------------------------------------------------------------------------
# DEF reading
# ----------------------------------------------------------------------------
def tokens_of(text):
    return text.replace("(", " ( ").replace(")", " ) ").replace(";", " ; ").split()


def point(tokens, index):
    if tokens[index] != "(" or tokens[index + 3] != ")":
        raise Failure(f"expected a point at '{' '.join(tokens[index:index + 4])}'")
    return float(tokens[index + 1]), float(tokens[index + 2]), index + 4


def transform(x, y, orient):
    return {
        "N": (x, y), "S": (-x, -y), "E": (-y, x), "W": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FE": (y, x), "FW": (-y, -x),
    }[orient]


def parse_pin(statement):
    tokens = tokens_of(statement)
    if len(tokens) < 2 or tokens[0] != "-":
        raise Failure(f"unparsed pin statement '{statement[:60]}'")
    pin = {"name": tokens[1], "use": "SIGNAL", "ports": []}
    port = None
    index = 2
    while index < len(tokens):
        if tokens[index] != "+":
            raise Failure(f"pin {pin['name']}: unparsed '{tokens[index]}'")
        keyword = tokens[index + 1] if index + 1 < len(tokens) else ""
        index += 2
        if keyword in ("NET", "DIRECTION", "USE"):
            pin[keyword.lower()] = tokens[index]
            index += 1
        elif keyword == "SPECIAL":
            pass
        elif keyword == "PORT":
            port = {"shapes": [], "place": None}
            pin["ports"].append(port)
        elif keyword == "LAYER":
            if port is None:
                port = {"shapes": [], "place": None}
                pin["ports"].append(port)
            layer = tokens[index]
            index += 1
            while tokens[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            x1, y1, index = point(tokens, index)
            x2, y2, index = point(tokens, index)
            port["shapes"].append((layer, x1, y1, x2, y2))
        elif keyword in ("FIXED", "PLACED", "COVER"):
            if port is None:
                port = {"shapes": [], "place": None}
                pin["ports"].append(port)
            x, y, index = point(tokens, index)
            orient = tokens[index]
            if orient not in ORIENTS:
                raise Failure(f"pin {pin['name']}: unknown orientation '{orient}'")
            port["place"] = (x, y, orient)
            index += 1
        elif keyword == "UNPLACED":
            pass
        elif keyword.startswith("ANTENNA"):
            while index < len(tokens) and tokens[index] != "+":
                index += 1
        else:
            raise Failure(f"pin {pin['name']}: unparsed keyword '{keyword}'")
    return pin


def read_def(path):
    try:
        handle = open(path, encoding="ascii", errors="replace")
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")

    design = None
    units = None
    die = None
    expected = None
    body = []
    in_pins = False
    closed = False
    with handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if in_pins:
                if words[:2] == ["END", "PINS"]:
                    closed = True
                    break
                body.append(line)
            elif words[0] == "DESIGN":
                design = words[1]
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) for word in words if re.match(r"^-?\d+(\.\d+)?$", word)]
                if len(numbers) != 4:
                    raise Failure("DIEAREA is not a rectangle")
                die = numbers
            elif words[0] == "PINS":
                if len(words) != 3 or words[2] != ";" or not words[1].isdigit():
                    raise Failure(f"unparsed PINS line '{line.strip()}'")
                expected = int(words[1])
                in_pins = True

    if design is None or units is None or die is None:
        raise Failure(f"{path} has no DESIGN, UNITS or DIEAREA line")
    if expected is None:
        raise Failure(f"{path} has no PINS section")
    if not closed:
        raise Failure(f"{path}: PINS section has no END PINS")

    text = " ".join(body)
    if text.strip() and not text.strip().endswith(";"):
        raise Failure("unparsed PINS section: last statement has no ';'")
    statements = [part.strip() for part in text.split(";") if part.strip()]
    pins = [parse_pin(statement) for statement in statements]
    if len(pins) != expected:
        raise Failure(f"unparsed PINS section: {len(pins)} pins read, {expected} declared")
    return design, units, die, pins


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------
def shapes_of(pin):
    placed = []
    for port in pin["ports"]:
        if port["place"] is None:
            raise Failure(f"pin {pin['name']} has no placement")
        if not port["shapes"]:
            raise Failure(f"pin {pin['name']} has no shape")
        x0, y0, orient = port["place"]
        for layer, x1, y1, x2, y2 in port["shapes"]:
            ax, ay = transform(x1, y1, orient)
            bx, by = transform(x2, y2, orient)
            placed.append((layer, x0 + min(ax, bx), y0 + min(ay, by), x0 + max(ax, bx), y0 + max(ay, by)))
    if not placed:
        raise Failure(f"pin {pin['name']} has no placement")
    return placed


def edge_of(box, die):
    layer, xl, yl, xh, yh = box
    dxl, dyl, dxh, dyh = die
    if xl <= dxl:
        return "west"
    if xh >= dxh:
        return "east"
    if yl <= dyl:
        return "south"
    if yh >= dyh:
        return "north"
    return None


# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
def signal_rows(pins, die, units):
    by_edge = {}
    for pin in pins:
        if pin.get("use") in ("POWER", "GROUND"):
            continue
        shapes = shapes_of(pin)
        box = shapes[0]
        edge = edge_of(box, die)
        if edge is None:
            raise Failure(f"pin {pin['name']} does not touch the die edge")
        layers = "/".join(sorted({shape[0] for shape in shapes}))
        if edge in ("west", "east"):
            position = (box[2] + box[4]) / 2.0
        else:
            position = (box[1] + box[3]) / 2.0
        by_edge.setdefault(edge, []).append((pin["name"], layers, position / units))
    if not by_edge:
        raise Failure("no signal pin in the PINS section")

    rows = []
    for edge in EDGES:
        pins_here = by_edge.get(edge, [])

        # West and east run north to south, south and north west to east
        pins_here.sort(key=lambda item: -item[2] if edge in ("west", "east") else item[2])
        # A step of more than twice the usual pitch ends a run of bus bits,
        # so that a bus split over two pin groups is not shown as one range.
        steps = sorted(abs(b[2] - a[2]) for a, b in zip(pins_here, pins_here[1:]))
        pitch = steps[len(steps) // 2] if steps else 0.0
        runs = []
        for order, (name, layer, position) in enumerate(pins_here, start=1):
            match = BUS.match(name)
            base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
            last = runs[-1] if runs else None
            if (last and bit is not None and last["base"] == base and last["layer"] == layer
                    and last["bits"][-1] is not None and abs(bit - last["bits"][-1]) == 1
                    and (len(last["bits"]) == 1 or bit - last["bits"][-1] == last["bits"][-1] - last["bits"][-2])
                    and abs(position - last["positions"][-1]) <= 2.0 * pitch):
                last["bits"].append(bit)
                last["positions"].append(position)
                last["orders"].append(order)
            else:
                runs.append({"base": base, "layer": layer, "bits": [bit], "positions": [position],
                             "orders": [order]})

        # A bus kept whole gets one row, a bus cut into pieces one row a pin
        pieces = {}
        for run in runs:
            if run["bits"][0] is not None:
                pieces[run["base"]] = pieces.get(run["base"], 0) + 1
        for run in runs:
            whole = run["bits"][0] is not None and pieces[run["base"]] == 1 and len(run["bits"]) > 1
            if whole:
                rows.append((f"{run['base']}[{run['bits'][0]}:{run['bits'][-1]}]", edge, run["layer"],
                             f"{run['positions'][0]:.2f} to {run['positions'][-1]:.2f}",
                             f"{run['orders'][0]} to {run['orders'][-1]}"))
                continue
            for bit, position, order in zip(run["bits"], run["positions"], run["orders"]):
                name = run["base"] if bit is None else f"{run['base']}[{bit}]"
                rows.append((name, edge, run["layer"], f"{position:.2f}", str(order)))
    return rows, {edge: len(items) for edge, items in by_edge.items()}


def supply_lines(pins, die):
    lines = []
    for pin in pins:
        if pin.get("use") not in ("POWER", "GROUND"):
            continue
        ends = {}
        for box in shapes_of(pin):
            width = box[3] - box[1]
            if width > (die[2] - die[0]) / 2.0:
                continue
            edge = edge_of(box, die)
            if edge is None:
                raise Failure(f"supply pin {pin['name']} has a shape off the die edge")
            ends.setdefault((edge, box[0]), 0)
            ends[(edge, box[0])] += 1
        parts = [f"{ends[key]} on the {key[0]} edge on {key[1]}"
                 for key in sorted(ends, key=lambda key: (EDGES.index(key[0]), key[1]))]
        if not parts:
            raise Failure(f"supply pin {pin['name']} has no feed point on a die edge")
        lines.append(f"``{pin['name']}``: {' and '.join(parts)}")
    return lines


def render(rows, counts, supplies, source, design):
    header = ("Pin", "Edge", "Layer", "Position (um)", "Order")
    widths = [max(len(header[i]), *(len(row[i]) for row in rows)) for i in range(5)]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()

    total = sum(counts.values())
    edges = ", ".join(f"{counts[edge]} on the {edge} edge" for edge in EDGES if edge in counts)
    intro = (f"The table below is generated by ``scripts/pin_order.py`` from ``{source}`` "
             f"(design ``{design}``). It lists the {total} signal pins, {edges}. Positions are "
             "the pin centres along the edge in die coordinates, and the order counts from the "
             "north end of the west edge and from the west end of the south edge. Bus bits that "
             "stand next to each other in bit order share one row.")
    out = [BEGIN, ""] + textwrap.wrap(intro, 78, break_on_hyphens=False) + [
        "",
        rule,
        line(header),
        rule,
    ]
    out += [line(row) for row in rows]
    out += [rule, "", "The feed points of the supply pins lie at the strap ends listed below.", ""]
    out += [f"* {text}" for text in supplies]
    out += ["", END]
    return out


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main(argv):
    args = [arg for arg in argv if not arg.startswith("--")]
    options = [arg for arg in argv if arg.startswith("--")]
    if not 1 <= len(args) <= 2 or any(option != "--check" for option in options):
        raise Failure("usage: pin_order.py DEF [DOCUMENT] [--check]")
    def_path = args[0]
    document = args[1] if len(args) == 2 else DOCUMENT
    source = os.path.relpath(os.path.abspath(def_path)) if not os.path.isabs(def_path) else def_path

    design, units, die, pins = read_def(def_path)
    rows, counts = signal_rows(pins, die, units)
    supplies = supply_lines(pins, die)
    block = render(rows, counts, supplies, source, design)

    try:
        with open(document, encoding="utf-8") as handle:
            lines = handle.read().split("\n")
    except OSError as error:
        raise Failure(f"cannot read {document}: {error.strerror}")
    begins = [i for i, text in enumerate(lines) if text.strip() == BEGIN]
    ends = [i for i, text in enumerate(lines) if text.strip() == END]
    if len(begins) != 1 or len(ends) != 1 or begins[0] > ends[0]:
        raise Failure(f"{document}: expected one '{BEGIN}' and one '{END}' marker, in that order")

    updated = lines[:begins[0]] + block + lines[ends[0] + 1:]
    if "--check" in options:
        if updated != lines:
            raise Failure(f"{document}: pin table differs from {source}")
        print(f"PASS pin_order: {document} matches {source}")
        return
    with open(document, "w", encoding="utf-8") as handle:
        handle.write("\n".join(updated))
    print(f"PASS pin_order: {sum(counts.values())} signal pins in {len(rows)} rows from {source} "
          f"written to {document}")


if __name__ == "__main__":
    try:
        main(sys.argv[1:])
    except Failure as failure:
        print(f"FAIL pin_order: {failure}")
        sys.exit(1)
