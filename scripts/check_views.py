#!/usr/bin/env python3
# ============================================================================
# check_views.py         Hand-off views held to the final database
# ============================================================================
import argparse
import re
import sys
from pathlib import Path

DESIGN = "cell_searcher"
SRAM = "sky130_sram_1kbyte_1rw1r_32x256_8"
CLOCKS = ("clk", "pclk")
MODES = ("func", "shift", "capture")

# Test inputs held by case analysis in each mode: scan enable, test mode
CASES = {"func": ("0", "0"), "shift": ("1", "1"), "capture": ("0", "1")}

# Extraction corners of sign-off, each with its timing model
CORNERS = ("ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95")


def bits(name, indices):
    return [f"{name}[{index}]" for index in indices]


# Ports without arcs in the functional model
NO_ARC = {
    "held by case analysis": ["scan_en", "test_mode"],
    "unread, the registers are word-addressed": bits("apb_paddr", (0, 1)),
    "unread, no register field in these bits": bits("apb_pwdata", [*range(10, 16), *range(25, 32)]),
    "constant, no register field in these bits": bits("apb_prdata", (26, 27, 28, 29, 31)),
}

# Inputs with a setup arc and no hold arc
NO_HOLD = {"reset released through synchronizers": ["rst_n", "presetn"]}

# Inputs without a port delay: the resets are bounded by set_max_delay, and
# the test controls are held by case analysis.
UNDELAYED = ("rst_n", "presetn", "scan_en", "test_mode")

# Commands and object queries of a stand-alone SDC
SDC_COMMANDS = {
    "current_design", "create_clock", "create_generated_clock", "set_clock_uncertainty",
    "set_clock_latency", "set_clock_transition", "set_propagated_clock", "set_clock_groups",
    "set_input_delay", "set_output_delay", "set_case_analysis", "set_driving_cell",
    "set_input_transition", "set_load", "set_timing_derate", "set_max_transition",
    "set_max_capacitance", "set_max_fanout", "set_max_delay", "set_min_delay",
    "set_false_path", "set_multicycle_path", "set_disable_timing", "set_units",
}
SDC_QUERIES = {"get_ports", "get_pins", "get_clocks", "get_cells", "get_lib_cells", "get_nets",
               "list", "current_design", "all_inputs", "all_outputs", "all_clocks"}

counts = {"passed": 0, "failed": 0}


def report(item, problems, note=""):
    if problems:
        counts["failed"] += 1
        for problem in problems[:8]:
            print(f"FAIL  {item}: {problem}")
        if len(problems) > 8:
            print(f"FAIL  {item}: and {len(problems) - 8} more")
    else:
        counts["passed"] += 1
        print(f"PASS  {item}" + (f" ({note})" if note else ""))


def side(box, die):
    touches = (("west", box[0] <= die[0]), ("south", box[1] <= die[1]),
               ("east", box[2] >= die[2]), ("north", box[3] >= die[3]))
    return "+".join(name for name, touch in touches if touch) or "inside"


def same_box(first, second):
    return len(first) == len(second) and all(abs(a - b) < 0.0015 for a, b in zip(first, second))


def covers(box, area):
    return all(box[i] <= area[i] + 0.0015 for i in (0, 1)) and all(box[i] >= area[i] - 0.0015 for i in (2, 3))


def overlap(first, second):
    return (min(first[2], second[2]) > max(first[0], second[0])
            and min(first[3], second[3]) > max(first[1], second[1]))


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------
RECT = r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;"
LAYER = r"\s*LAYER\s+(\S+)\s*;"


def read_def(path):
    """Die, pins, met1 to met4 blockages (in um) and SRAM count."""
    text = path.read_text()
    scale = float(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    die = tuple(int(value) / scale for value in re.search(
        r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M).groups())
    pins = {}
    section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S).group(1)
    for statement in section.split(";")[:-1]:
        name = re.search(r"^\s*- (\S+)", statement).group(1)
        place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) N\b", statement)
        shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        if not place or not shapes or statement.count("+ LAYER") != len(shapes):
            raise ValueError(f"pin {name} is not read")
        x, y = int(place.group(1)), int(place.group(2))
        pins[name] = {
            "use": re.search(r"\+ USE (\S+)", statement).group(1),
            "shapes": [(layer, ((x + int(a)) / scale, (y + int(b)) / scale,
                                (x + int(c)) / scale, (y + int(d)) / scale))
                       for layer, a, b, c, d in shapes],
        }
    blockages = re.search(r"^BLOCKAGES \d+ ;\n(.*?)^END BLOCKAGES", text, re.M | re.S).group(1)
    keepout = [tuple(int(value) / scale for value in box) for box in re.findall(
        r"- LAYER met4 RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)", blockages)]
    srams = len(re.findall(rf"^\s*- \S+ {SRAM} ", text, re.M))
    return die, pins, keepout, srams


def read_lef(path):
    """Size, pins with their shapes, and obstructions by layer."""
    macro = re.search(rf"^MACRO {DESIGN}\n(.*?)^END {DESIGN}", path.read_text(), re.M | re.S).group(1)
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", macro, re.M)
    pins = {}
    for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", macro, re.M | re.S):
        shapes, layer = [], None
        for line in body.splitlines():
            if match := re.match(LAYER, line):
                layer = match.group(1)
            elif match := re.match(RECT, line):
                shapes.append((layer, tuple(float(value) for value in match.groups())))
        use = re.search(r"USE (\S+) ;", body)
        pins[name] = {"use": use.group(1) if use else "", "shapes": shapes}
    obstructions, layer = {}, None
    body = re.search(r"^  OBS\n(.*?)^  END\n", macro, re.M | re.S)
    for line in (body.group(1) if body else "").splitlines():
        if match := re.match(LAYER, line):
            layer = match.group(1)
        elif match := re.match(RECT, line):
            obstructions.setdefault(layer, []).append(tuple(float(value) for value in match.groups()))
        elif line.strip():
            raise ValueError(f"obstruction line not read: {line.strip()}")
    return (float(size.group(1)), float(size.group(2))) if size else None, pins, obstructions


def read_netlist(path):
    """Direction of every port bit, and the text."""
    text = path.read_text()
    header = re.search(rf"^module {DESIGN} \(.*?\);\n(.*?)^\s*(?:wire|sky130_|endmodule)",
                       text, re.M | re.S).group(1)
    ports = {}
    for direction, high, low, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", header, re.M):
        for name in (name.strip() for name in names.split(",")):
            indices = range(int(low), int(high) + 1) if high else [None]
            for index in indices:
                ports[name if index is None else f"{name}[{index}]"] = direction
    return ports, text


def read_liberty(text):
    """Library group as (kind, name, attributes, children), nested."""
    tokens = re.findall(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+',
                        re.sub(r"/\*.*?\*/", "", text, flags=re.S))
    position = 0

    def group(kind, name):
        nonlocal position
        attributes, children = {}, []
        while position < len(tokens):
            token = tokens[position]
            following = tokens[position + 1] if position + 1 < len(tokens) else ""
            if token == "}":
                position += 1
                return kind, name, attributes, children
            if following == ":":
                end = tokens.index(";", position)
                attributes[token] = " ".join(tokens[position + 2:end]).strip('"')
                position = end + 1
            elif following == "(":
                end = tokens.index(")", position)
                arguments = [item.strip('"') for item in tokens[position + 2:end] if item != ","]
                position = end + 2
                if tokens[end + 1] == "{":
                    children.append(group(token, arguments[0] if arguments else ""))
                elif tokens[end + 1] == ";":
                    attributes[token] = ",".join(arguments)
                else:
                    raise ValueError(f"'{tokens[end + 1]}' after {token}")
            else:
                raise ValueError(f"'{token}' where an attribute or group should be")
        raise ValueError(f"{kind} {name} is not closed")

    if tokens[:2] != ["library", "("] or tokens[3:5] != [")", "{"]:
        raise ValueError("no library group")
    position = 5
    library = group("library", tokens[2].strip('"'))
    if position != len(tokens):
        raise ValueError("text after the library group")
    return library


def read_spef(path):
    """Design, nets, and total capacitance in pF."""
    design, scale, nets, total = "", 0.0, 0, 0.0
    with path.open() as handle:
        for line in handle:
            if line.startswith("*D_NET "):
                nets += 1
                total += float(line.split()[2])
            elif line.startswith("*DESIGN "):
                design = line.split()[1].strip('"')
            elif line.startswith("*C_UNIT "):
                number, unit = line.split()[1:3]
                scale = float(number) * {"PF": 1.0, "FF": 1e-3}.get(unit.upper(), 0.0)
    return design, nets, total * scale


def read_sdc(path):
    """Command, arguments, and the arguments outside braces, of each line."""
    commands = []
    for line in path.read_text().replace("\\\n", " ").splitlines():
        if line.strip() and not line.lstrip().startswith("#"):
            command, _, rest = line.strip().partition(" ")
            commands.append((command, rest, re.sub(r"\{[^}]*\}", "", rest)))
    return commands


def objects(kind, text):
    names = []
    for braced, bare in re.findall(rf"\[{kind} (?:\{{([^}}]*)\}}|([^\s\]{{]+))\]", text):
        names += braced.split() if braced else [bare]
    return names


# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
def check_gds(path, macro_path, srams):
    try:
        import klayout.db as db
    except ImportError:
        report("gds/macros", ["the klayout Python module is missing"])
        return
    layout = db.Layout()
    layout.read(str(path))
    top = [cell.name for cell in layout.top_cells()]
    problems = [] if top == [DESIGN] else [f"{len(top)} top cells: {', '.join(top[:3])}"]
    problems += [f"cell {cell.name} has no layout" for cell in layout.each_cell() if cell.is_empty()]
    report("gds/cells", problems, f"{layout.cells()} cells")

    def shapes(layout, cell):
        return sum(layout.cell(index).shapes(layer).size()
                   for index in [cell.cell_index(), *cell.called_cells()]
                   for layer in layout.layer_indexes())

    problems = []
    sram, macro = layout.cell(SRAM), db.Layout()
    macro.read(str(macro_path))
    if sram is None or layout.cell(DESIGN) is None:
        problems.append(f"no cell {SRAM} or {DESIGN}")
    else:
        placed = sum(instance.size() for instance in layout.cell(DESIGN).each_inst()
                     if instance.cell_index == sram.cell_index())
        if placed != srams:
            problems.append(f"{placed} SRAM instances, {srams} in the DEF")
        streamed, own = shapes(layout, sram), shapes(macro, macro.cell(SRAM))
        if streamed != own:
            problems.append(f"the SRAM holds {streamed} shapes, {own} in its own GDS")
    report("gds/macros", problems, f"{srams} SRAMs with their layout")


# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
def check_lef(path, die, signals, supplies, keepout, ports):
    try:
        size, pins, obstructions = read_lef(path)
    except (AttributeError, ValueError) as error:
        report("lef/parse", [f"not read: {error}"])
        return
    width, height = die[2] - die[0], die[3] - die[1]
    report("lef/size", [] if size and same_box(size, (width, height)) else
           [(f"SIZE {size[0]:g} BY {size[1]:g}" if size else "no SIZE") +
            f", the die is {width:g} by {height:g}"], f"{width:g} x {height:g} um")

    lef_signals = {name for name, pin in pins.items() if pin["use"] == "SIGNAL"}
    problems = [f"{name} missing" for name in sorted(set(ports) - lef_signals)]
    problems += [f"{name} not a port" for name in sorted(lef_signals - set(ports))]
    report("lef/pins", problems, f"{len(lef_signals)} signal pins")

    problems, sides = [], {}
    for name in sorted(lef_signals & set(signals)):
        [(def_layer, def_box)] = signals[name]["shapes"]
        if len(pins[name]["shapes"]) != 1:
            problems.append(f"{name} has {len(pins[name]['shapes'])} shapes, one in the DEF")
            continue
        [(layer, box)] = pins[name]["shapes"]
        if layer != def_layer or not same_box(box, def_box):
            problems.append(f"{name} on {layer} {side(box, die)} at {box}, "
                            f"{def_layer} {side(def_box, die)} at {def_box} in the DEF")
        key = f"{side(box, die)} {layer}"
        sides[key] = sides.get(key, 0) + 1
    report("lef/sides", problems, ", ".join(f"{count} {key}" for key, count in sorted(sides.items())))

    problems, straps = [], []
    for name, pin in sorted(supplies.items()):
        lef_pin = pins.get(name, {"use": "missing", "shapes": []})
        if lef_pin["use"] != pin["use"]:
            problems.append(f"{name} has USE {lef_pin['use']}, {pin['use']} in the DEF")
        shapes, def_shapes = sorted(lef_pin["shapes"]), sorted(pin["shapes"])
        if len(shapes) != len(def_shapes) or not all(
                a[0] == b[0] and same_box(a[1], b[1]) for a, b in zip(shapes, def_shapes)):
            problems.append(f"{name} shapes differ from the DEF's")
        if {layer for layer, _ in shapes} != {"met5"}:
            problems.append(f"{name} not on met5 alone")
        straps += [box for _, box in shapes]
    report("lef/supplies", problems, f"{', '.join(sorted(supplies))} on met5")

    problems = [f"{layer} not obstructed over the die" for layer in ("met1", "met2", "met3", "met4")
                if not any(covers(box, die) for box in obstructions.get(layer, []))]
    if not keepout:
        problems.append("no keep-out blockage on met4 in the DEF")
    report("lef/obstructions", problems, "met1 to met4 over the die and the keep-out")

    # met5 holds the supply straps, which must stay open. Over the keep-out,
    # the straps and the obstructions together must close it.
    problems = [f"obstruction {box} covers the supply pin at {strap}"
                for box in obstructions.get("met5", []) for strap in straps if overlap(box, strap)]
    for x0, y0, x1, y1 in keepout:
        reached = y0
        for low, high in sorted((box[1], box[3]) for box in obstructions.get("met5", []) + straps
                                if box[0] <= x0 and box[2] >= x1):
            if low <= reached + 0.0015:
                reached = max(reached, high)
        if reached < y1 - 0.0015:
            problems.append(f"keep-out open on met5 above y = {reached:g} um")
    report("lef/met5", problems, "supply pins open, keep-out closed")


# ----------------------------------------------------------------------------
# Timing models
# ----------------------------------------------------------------------------
def check_liberty(path, corner, ports):
    """Checks one model, and gives the clock-to-output delay of each output."""
    item = f"liberty/{corner}"
    try:
        library = read_liberty(path.read_text())
    except (ValueError, IndexError) as error:
        report(f"{item}/parse", [f"not read: {error}"])
        return {}
    cells = [child for child in library[3] if child[0] == "cell"]
    report(f"{item}/parse", [] if [cell[1] for cell in cells] == [DESIGN] else
           [f"cells {[cell[1] for cell in cells]}"], library[1])
    if len(cells) != 1:
        return {}
    pins = {}
    for child in cells[0][3]:
        members = child[3] if child[0] == "bus" else [child]
        pins.update((member[1], member) for member in members if member[0] in ("pin", "pg_pin"))

    problems = [f"{name} missing" for name in sorted(set(ports) - set(pins))]
    problems += [f"{name} not a port" for name in sorted(set(pins) - set(ports) - {"VDD", "VSS"})]
    problems += [f"{name} is {pins[name][2].get('direction')}, {direction} in the netlist"
                 for name, direction in ports.items()
                 if name in pins and pins[name][2].get("direction") != direction]
    problems += [f"{name} not a supply pin" for name in ("VDD", "VSS")
                 if name not in pins or pins[name][0] != "pg_pin"]
    report(f"{item}/pins", problems, f"{len(pins)} pins")

    problems = []
    for clock in CLOCKS:
        kinds = {child[2].get("timing_type") for child in pins.get(clock, (0, 0, {}, []))[3]}
        if clock not in pins or pins[clock][2].get("clock") != "true":
            problems.append(f"{clock} is not a clock pin")
        elif not {"min_clock_tree_path", "max_clock_tree_path"} <= kinds:
            problems.append(f"{clock} has no clock tree delay")
    report(f"{item}/clocks", problems, " ".join(CLOCKS))

    no_arc = {name for names in NO_ARC.values() for name in names}
    no_hold = {name for names in NO_HOLD.values() for name in names}
    problems, delays = [], {}
    for name, direction in sorted(ports.items()):
        if name in CLOCKS or name not in pins:
            continue
        arcs = [child for child in pins[name][3] if child[0] == "timing"]
        kinds = [arc[2].get("timing_type", "") for arc in arcs if arc[2].get("related_pin") in CLOCKS]
        if name in no_arc:
            if arcs:
                problems.append(f"{name} is listed without arcs but has {len(arcs)}")
        elif direction == "input":
            hold = any(kind.startswith("hold") for kind in kinds)
            if not any(kind.startswith("setup") for kind in kinds):
                problems.append(f"input {name} has no setup arc")
            if hold == (name in no_hold):
                problems.append(f"input {name} " + ("has a hold arc" if hold else "has no hold arc"))
        elif not any(kind in ("rising_edge", "falling_edge") for kind in kinds):
            problems.append(f"output {name} has no clock-to-output arc")
        else:
            delays[name] = max((float(table[2]["values"].split(",")[0]) for arc in arcs
                                for table in arc[3] if table[0] in ("cell_rise", "cell_fall")), default=0.0)
    listed = "; ".join(f"{len(names)} {reason}" for reason, names in {**NO_ARC, **NO_HOLD}.items())
    report(f"{item}/arcs", problems, f"listed: {listed}")

    note = library[2].get("comment", "")
    report(f"{item}/note", [] if "SRAM" in note and "estimates" in note else
           ["the header does not say that paths through the SRAMs are estimates"])
    return delays


# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
def check_sdc(path, mode, ports, netlist):
    item = f"sdc/{mode}"
    commands = read_sdc(path)
    report(f"{item}/source", [f"sources {rest}" for command, rest, _ in commands if command == "source"])

    problems = []
    for command, rest, bare in commands:
        if command != "source" and command not in SDC_COMMANDS:
            problems.append(f"not an SDC command: {command} {rest[:40]}")
        if "$" in bare or "expr" in bare:
            problems.append(f"unresolved: {command} {rest[:60]}")
        problems += [f"query {query} in {command}" for query in re.findall(r"\[([^\s\]]+)", bare)
                     if query not in SDC_QUERIES]
    report(f"{item}/commands", problems, f"{len(commands)} commands")

    held = {}
    for command, rest, _ in commands:
        if command == "set_case_analysis":
            value = rest.split()[0] if rest else ""
            for name in objects("get_ports", rest):
                held.setdefault(name, []).append(value)
    problems = [f"{name} held at {held.get(name) or 'nothing'}, not {value}"
                for name, value in zip(("scan_en", "test_mode"), CASES[mode])
                if held.get(name) != [value]]
    report(f"{item}/case", problems, "scan_en {}, test_mode {}".format(*CASES[mode]))

    problems, delayed = [], set()
    for command, rest, _ in commands:
        if command in ("set_input_delay", "set_output_delay"):
            value = rest.split()[0] if rest else ""
            if not re.fullmatch(r"-?\d+(\.\d+)?", value):
                problems.append(f"{command} {rest[:60]}: delay '{value}' is not a number")
            if "-clock" not in rest:
                problems.append(f"{command} {rest[:60]}: no clock")
            delayed.update(objects("get_ports", rest))
    problems += [f"port {name} has no delay" for name in sorted(ports)
                 if name not in delayed and name not in CLOCKS and name not in UNDELAYED]
    report(f"{item}/delays", problems, f"{len(delayed)} ports with numeric delays")

    problems = [] if ports else ["no netlist to hold the objects to"]
    text = " ".join(rest for _, rest, _ in commands)
    for name in sorted(set(objects("get_ports", text))):
        pattern = re.escape(name).replace(r"\*", ".*").replace(r"\?", ".")
        if not any(re.fullmatch(pattern, port) for port in ports):
            problems.append(f"port {name} not in the netlist")
    for name in sorted(set(objects("get_pins", text))):
        instance = name.rsplit("/", 1)[0]
        if f"\\{instance} " not in netlist and f" {instance} (" not in netlist:
            problems.append(f"pin {name} not in the netlist")
    clocks = {rest.split()[1] for command, rest, _ in commands
              if command == "create_clock" and rest.startswith("-name ")}
    if clocks != set(CLOCKS):
        problems.append(f"clocks {sorted(clocks)}")
    report(f"{item}/objects", problems, "ports, reference pins and clocks in the netlist")


# ----------------------------------------------------------------------------
# Views against the database
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out_dir", type=Path, help="build folder with final.def and macros/")
    parser.add_argument("--views", type=Path, help="views folder, OUT_DIR/views by default")
    arguments = parser.parse_args()
    views = arguments.views or arguments.out_dir / "views"

    names = [f"{DESIGN}.gds", f"{DESIGN}.lef", f"{DESIGN}.v", f"{DESIGN}_power.v"]
    names += [f"{DESIGN}_{corner}.{suffix}" for corner in CORNERS for suffix in ("lib", "spef")]
    names += [f"{DESIGN}_{mode}.sdc" for mode in MODES]
    present = set()
    for name in names:
        path = views / name
        problem = "missing" if not path.is_file() else "empty" if path.stat().st_size == 0 else ""
        report(f"files/{name}", [problem] if problem else [])
        if not problem:
            present.add(name)

    try:
        die, def_pins, keepout, srams = read_def(arguments.out_dir / "final.def")
    except (OSError, AttributeError, ValueError) as error:
        report("database/def", [f"not read: {error}"])
        return
    signals = {name: pin for name, pin in def_pins.items() if pin["use"] == "SIGNAL"}
    supplies = {name: pin for name, pin in def_pins.items() if pin["use"] in ("POWER", "GROUND")}

    # Netlists
    ports, netlist = {}, ""
    if f"{DESIGN}.v" in present:
        ports, netlist = read_netlist(views / f"{DESIGN}.v")
        problems = [f"{name} not in the DEF" for name in sorted(set(ports) - set(signals))]
        problems += [f"DEF pin {name} not in the netlist" for name in sorted(set(signals) - set(ports))]
        report("netlist/ports", problems, f"{len(ports)} ports")
    if f"{DESIGN}_power.v" in present and ports:
        power_ports, power_netlist = read_netlist(views / f"{DESIGN}_power.v")
        expected = dict(ports, **{name: "inout" for name in supplies})
        problems = [f"port {name}" for name in sorted(set(power_ports) ^ set(expected))]
        count, power_count = (len(re.findall(r"^ \S+ \S+\s+\(", text, re.M))
                              for text in (netlist, power_netlist))
        if count != power_count:
            problems.append(f"{power_count} instances, {count} in the netlist")
        problems += [f"{pin} of the SRAMs not on {net}" for pin, net in (("vccd1", "VDD"), ("vssd1", "VSS"))
                     if power_netlist.count(f".{pin}({net})") != srams]
        report("netlist/supplies", problems, f"{power_count} instances, {', '.join(sorted(supplies))}")

    if f"{DESIGN}.gds" in present:
        check_gds(views / f"{DESIGN}.gds", arguments.out_dir / "macros" / f"{SRAM}.gds", srams)
    if f"{DESIGN}.lef" in present:
        check_lef(views / f"{DESIGN}.lef", die, signals, supplies, keepout, ports)

    # Timing models. A fast model with the slow clock-to-output delays would
    # hide hold violations at the chip level.
    delays = {corner: check_liberty(views / f"{DESIGN}_{corner}.lib", corner, ports)
              for corner in CORNERS if f"{DESIGN}_{corner}.lib" in present}
    slow, fast = delays.get("ss_100C_1v60"), delays.get("ff_n40C_1v95")
    if slow and fast:
        problems = [f"{name}: {fast[name]:.3f} ns at ff, {slow[name]:.3f} ns at ss"
                    for name in sorted(set(slow) & set(fast)) if fast[name] >= slow[name]]
        if set(slow) != set(fast):
            problems.append("the corners have different output arcs")
        report("liberty/corners", problems, "every clock-to-output faster at ff than at ss")

    # Parasitics
    totals = {corner: read_spef(views / f"{DESIGN}_{corner}.spef")
              for corner in CORNERS if f"{DESIGN}_{corner}.spef" in present}
    for corner, (design, nets, total) in totals.items():
        problems = [] if design == DESIGN else [f"design {design}"]
        problems += [] if nets and total > 0 else ["no nets or no capacitance"]
        report(f"spef/{corner}", problems, f"{nets} nets, {total:.1f} pF")
    if len(totals) == len(CORNERS):
        problems = [] if len({nets for _, nets, _ in totals.values()}) == 1 else ["net counts differ"]
        capacitance = [totals[corner][2] for corner in CORNERS]
        if not capacitance[0] > capacitance[1] > capacitance[2]:
            problems.append("total capacitance does not fall from ss to tt to ff")
        report("spef/corners", problems, "max, nominal and min extraction")

    for mode in MODES:
        if f"{DESIGN}_{mode}.sdc" in present:
            check_sdc(views / f"{DESIGN}_{mode}.sdc", mode, ports, netlist)


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        report("check", [f"stopped: {type(error).__name__}: {error}"])
    print(f"{counts['passed']} passed, {counts['failed']} failed")
    sys.exit(1 if counts["failed"] else 0)
