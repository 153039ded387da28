# Hand-off view check

import argparse
import fnmatch
import json
import re
import shutil
import subprocess
import sys
import tempfile
import tomllib
from collections import Counter
from pathlib import Path

import klayout.db as kdb
import odb
from openroad import Design, Tech

PROJECT = Path(__file__).resolve().parent.parent
FAILURES = []

# GDS layers of the kit's KLayout layer map
GDS_LAYERS = {
    "M1": (19, 0), "M2": (20, 0), "M3": (30, 0), "M4": (40, 0), "M5": (50, 0),
    "M6": (60, 0), "M7": (70, 0), "M8": (80, 0), "M9": (90, 0),
    "V1": (21, 0), "V2": (25, 0), "V3": (35, 0), "V4": (45, 0),
    "V5": (55, 0), "V6": (65, 0), "V7": (75, 0), "V8": (85, 0),
}
DIE_LAYER = (235, 0)

# Pin edges of the specification, and the half of the edge from the plan
PIN_SIDES = [
    ("seq_*", "north", "west"), ("alloc_*", "north", "east"),
    ("iss0_*", "south", "west"), ("iss1_*", "south", "east"),
    ("apb_*", "west", None), ("core_clk", "west", None), ("pclk", "west", None),
    ("core_rst_n", "west", None), ("presetn", "west", None), ("scan_*", "west", None),
]
OBSTRUCTION_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]

# Clock of the stream, issue and APB ports, which must have arcs
PORT_CLOCKS = [("seq_*", "core_clk"), ("alloc_*", "core_clk"), ("iss0_*", "core_clk"), ("iss1_*", "core_clk"),
               ("apb_*", "pclk")]

# A model's figure may differ from the final database's own by this much
# (ps, or fF for a capacitance). Both sides time the same routed database,
# the model from the views' SPEF and the database from its own extraction,
# and the output tables are read at the constraints' 10 fF by the same
# linear interpolation as the timer's. On the sign-off run's database the
# largest difference was 0.001 ps, from the five decimals that each side
# writes, so 1 ps leaves room for rounding alone. The stock model without
# the derates and the output wires differs by up to 54 ps.
TOLERANCE_PS = 1.0

# Constraints of each mode, from the specification
FIXED_PORTS = {"core_clk", "pclk", "core_rst_n", "presetn"}


def functional_budget(name, kind):
    """Maximum delay (ps) and clock of a port in functional mode, or None."""
    if name in FIXED_PORTS:
        return None
    for pattern, budget, clock in (("seq_*", 400.0, "core_clk"), ("alloc_*", 550.0, "core_clk"),
                                   ("iss[01]_*", 450.0, "core_clk"), ("apb_*", 5000.0, "pclk"),
                                   ("scan_in[[]0[]]", 400.0, "pclk"), ("scan_*", 400.0, "core_clk")):
        if fnmatch.fnmatchcase(name, pattern):
            return budget, clock
    return None


def shift_budget(name, kind):
    """Maximum delay (ps) and clock of a port in scan shift, or None."""
    if name in FIXED_PORTS or name == "scan_en":
        return None
    return 4000.0, "pclk" if name.startswith("apb_") else "core_clk"


SDC_MODES = {
    "func": {"periods": {"core_clk": 1000.0, "pclk": 10000.0}, "case": {"scan_en": "0"}, "budget": functional_budget},
    "shift": {"periods": {"core_clk": 10000.0, "pclk": 10000.0}, "case": {"scan_en": "1"}, "budget": shift_budget},
}
UNCERTAINTY = {("core_clk", "setup"): 30.0, ("core_clk", "hold"): 8.0, ("pclk", "setup"): 300.0, ("pclk", "hold"): 8.0}
DERATES = {"-early 0.9500", "-late 1.0500"} | {
    f"-cell_delay -{side} {value} [get_lib_cells {{{macro}/{macro}}}]"
    for macro in ("fakeram_256x128", "fakeram_256x64", "fakeregfile_128x64")
    for side, value in (("early", "0.9000"), ("late", "1.1000"))}


def check(ok, what):
    print(("ok    " if ok else "FAIL  ") + what, flush=True)
    if not ok:
        FAILURES.append(what)


def compare_ports(found, expected, view):
    missing = sorted(set(expected) - set(found))
    extra = sorted(set(found) - set(expected))
    turned = sorted(bit for bit in set(found) & set(expected) if found[bit] != expected[bit])
    check(not missing, f"{view} has every port bit of the RTL ({len(expected)}); missing {missing[:5]}")
    check(not extra, f"{view} has no port bit beyond the RTL's; extra {extra[:5]}")
    check(not turned, f"{view} port directions match the RTL; differing {turned[:5]}")


def rtl_ports():
    """Port bits of the top module and their directions, from its ANSI header, and its clock ports."""
    design = json.loads((PROJECT / "design.json").read_text())
    top = design["top"]
    clocks = [clock["port"] for clock in design["clocks"]]
    for name in design["files"]:
        text = (PROJECT / name).read_text()
        header = re.search(rf"^module\s+{top}\b(.*?)\);", text, re.M | re.S)
        if header:
            break
    else:
        sys.exit(f"check_views: no module {top} in the design's files")

    ports = {}
    for line in header[1].splitlines():
        line = line.split("//")[0].strip().rstrip(",")
        found = re.match(r"(input|output|inout)\s+(?:logic|wire)?\s*(\[[^\]]*\])?\s*(\w+)$", line)
        if not found:
            continue
        direction, width, name = found.groups()
        if width is None:
            ports[name] = direction
            continue
        bounds = re.fullmatch(r"\[\s*(\d+)\s*:\s*(\d+)\s*\]", width)
        if not bounds:
            sys.exit(f"check_views: port {name} of {top} has a width that is not a number: {width}")
        msb, lsb = int(bounds[1]), int(bounds[2])
        for bit in range(min(msb, lsb), max(msb, lsb) + 1):
            ports[f"{name}[{bit}]"] = direction
    return top, ports, clocks


def orfs_variables(build):
    variables = {}
    for line in (build / "orfs_vars.tcl").read_text().splitlines():
        found = re.match(r'set env\((\w+)\) "(.*)"$', line)
        if found:
            variables[found[1]] = found[2].replace("$::env(FLOW_HOME)", "/opt/orfs/flow")
    return variables


def read_def(path):
    """Die in microns, components by master, the DEF's own vias, and each word that follows a point in the wiring."""
    units = 1000
    die = None
    masters = Counter()
    defined_vias = set()
    after_points = Counter()
    section = None
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None:
                if words[0] == "UNITS":
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    die = [value / units for value in numbers]
                elif words[0] in ("VIAS", "COMPONENTS", "NETS", "SPECIALNETS"):
                    section = words[0]
                continue
            if section == "VIAS" and words[0] == "-":
                defined_vias.add(words[1])
            elif section == "COMPONENTS" and words[0] == "-":
                masters[words[2]] += 1
            elif section in ("NETS", "SPECIALNETS"):
                for before, word in zip(words, words[1:]):
                    if before == ")":
                        after_points[word] += 1
    return die, masters, defined_vias, after_points


def wiring_vias(def_file, tech):
    """Uses of each via in the DEF's wiring, which names a via right after a point."""
    die, masters, defined_vias, after_points = read_def(def_file)
    known = defined_vias | {via.getName() for via in tech.getDB().getTech().getVias()}
    return die, masters, {name: count for name, count in after_points.items() if name in known}


def final_database(path):
    """Die, signal pin shapes, supply straps on M8 and M9, and signal instances and routed nets of the final database."""
    database = odb.dbDatabase.create()
    odb.read_db(database, str(path))
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    final = {
        "dbu": dbu,
        "die": [die.xMin(), die.yMin(), die.xMax(), die.yMax()],
        "pins": {},
        "straps": {"VDD": set(), "VSS": set()},
    }
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        final["pins"][bterm.getName()] = {(box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
                                         for bpin in bterm.getBPins() for box in bpin.getBoxes()}
    for net in final["straps"]:
        for swire in block.findNet(net).getSWires():
            for box in swire.getWires():
                if not box.isVia() and box.getTechLayer().getName() in ("M8", "M9"):
                    final["straps"][net].add((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    final["instances"] = {inst.getName().replace("\\", "") for inst in block.getInsts()
                          if any(mterm.getSigType() not in ("POWER", "GROUND") for mterm in inst.getMaster().getMTerms())}
    final["routed_nets"] = sum(1 for net in block.getNets()
                               if net.getSigType() not in ("POWER", "GROUND") and net.getWire() is not None)
    final["spacing"] = {layer.getName(): layer.getSpacing() for layer in database.getTech().getLayers()
                        if layer.getType() == "ROUTING"}
    print(f"check_views: final database {path}: {len(final['pins'])} signal pins, {len(final['instances'])} instances "
          f"with signal pins, {final['routed_nets']} routed nets", flush=True)
    return final


def expected_side(name):
    """Edge and half of the edge that the specification gives a port."""
    for pattern, edge, half in PIN_SIDES:
        if fnmatch.fnmatchcase(name.split("[")[0], pattern):
            return edge, half
    return None, None


def check_lef(tech, path, top, ports, final):
    print(f"check_views: LEF abstract {path}", flush=True)
    if not path.exists():
        check(False, f"{path} exists")
        return {}
    tech.readLef(str(path))
    master = tech.getDB().findMaster(top)
    check(master is not None, f"{path.name} holds macro {top}")
    if master is None:
        return {}
    scale = tech.getDB().getTech().getDbUnitsPerMicron() / final["dbu"]
    die = final["die"]
    width, height = round(master.getWidth() / scale), round(master.getHeight() / scale)
    check(width == die[2] - die[0] and height == die[3] - die[1],
          f"{path.name} SIZE {width / final['dbu']:.3f} BY {height / final['dbu']:.3f} equals the final die "
          f"{(die[2] - die[0]) / final['dbu']:.3f} x {(die[3] - die[1]) / final['dbu']:.3f} um")
    check(master.getType() == "BLOCK", f"{path.name} macro class is BLOCK ({master.getType()})")

    def shapes(mterm):
        return {(box.getTechLayer().getName(), round(box.xMin() / scale), round(box.yMin() / scale),
                 round(box.xMax() / scale), round(box.yMax() / scale))
                for mpin in mterm.getMPins() for box in mpin.getGeometry()}

    signals = {}
    supplies = {}
    pin_shapes = {}
    for mterm in master.getMTerms():
        name = mterm.getName()
        if mterm.getSigType() in ("POWER", "GROUND"):
            supplies[name] = (mterm.getSigType(), shapes(mterm))
            continue
        signals[name] = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}.get(mterm.getIoType(), mterm.getIoType())
        pin_shapes[name] = shapes(mterm)
    compare_ports(signals, ports, path.name)
    shapeless = [name for name, found in pin_shapes.items() if not found]
    check(not shapeless, f"{path.name} pins all have shapes; without {shapeless[:5]}")
    moved = sorted(name for name, found in pin_shapes.items() if found != final["pins"].get(name))
    check(not moved, f"{path.name} pin shapes equal the final database's pins; differing {moved[:5]}")

    # Edges of the specification
    center = (die[0] + die[2]) / 2
    per_edge = Counter()
    wrong = []
    for name, found in sorted(pin_shapes.items()):
        edge, half = expected_side(name)
        if edge is None:
            wrong.append(f"{name} (no side in the specification)")
            continue
        for _, x0, y0, x1, y1 in found:
            on_edge = {"north": y1 == die[3], "south": y0 == die[1], "west": x0 == die[0], "east": x1 == die[2]}[edge]
            in_half = half is None or (x1 <= center if half == "west" else x0 >= center)
            if not (on_edge and in_half):
                wrong.append(f"{name} at ({x0 / final['dbu']:.3f}, {y0 / final['dbu']:.3f})")
        per_edge[edge] += 1
    check(not wrong, f"{path.name} puts every signal pin on its edge of the specification "
          f"({', '.join(f'{edge} {count}' for edge, count in sorted(per_edge.items()))}); wrong {wrong[:3]}")

    # Supply pins on the M8 and M9 straps, where the bumps land
    check(sorted(kind for kind, _ in supplies.values()) == ["GROUND", "POWER"] and supplies.get("VDD", ("",))[0] == "POWER"
          and supplies.get("VSS", ("",))[0] == "GROUND", f"{path.name} has the power pin VDD and the ground pin VSS")
    bumps = tomllib.loads((PROJECT / "signoff" / "kvpf.bumps.toml").read_text())["power"]["sources"]
    for net in ("VDD", "VSS"):
        found = supplies.get(net, ("", set()))[1]
        straps = final["straps"][net]
        layers = Counter(layer for layer, *_ in found)
        check(found and found == straps, f"{path.name} {net} pin is the final database's {len(straps)} M8 and M9 straps "
              f"({layers['M9']} on M9, {layers['M8']} on M8); off the straps {sorted(found - straps)[:2]}, "
              f"missing {sorted(straps - found)[:2]}")
        landing = [(x, y) for layer, x, y in bumps[net]
                   if not any(shape[0] == layer and shape[1] <= round(x * final["dbu"]) <= shape[3]
                              and shape[2] <= round(y * final["dbu"]) <= shape[4] for shape in found)]
        check(not landing, f"{path.name} {net} pin covers its {len(bumps[net])} bump feed points of "
              f"signoff/kvpf.bumps.toml; uncovered {landing[:3]}")

    # Obstructions over M1 to M7 with each pin's access open
    obstructions = {}
    for box in master.getObstructions():
        layer = box.getTechLayer().getName()
        obstructions.setdefault(layer, kdb.Region()).insert(kdb.Box(
            round(box.xMin() / scale), round(box.yMin() / scale), round(box.xMax() / scale), round(box.yMax() / scale)))
    check(sorted(obstructions) == OBSTRUCTION_LAYERS, f"{path.name} obstructs exactly {OBSTRUCTION_LAYERS}; "
          f"found {sorted(obstructions)}")
    outline = kdb.Region(kdb.Box(*die))
    blocked = []
    open_area = []
    for layer in OBSTRUCTION_LAYERS:
        spacing = final["spacing"][layer]
        pins = kdb.Region()
        for found in pin_shapes.values():
            for shape in found:
                if shape[0] == layer:
                    pins.insert(kdb.Box(*shape[1:]))
        obstruction = obstructions.get(layer, kdb.Region())
        # A pin and its spacing stay clear
        if not (obstruction & pins.sized(spacing - 1)).is_empty():
            blocked.append(layer)
        # All else is covered
        if not (outline - obstruction - pins.sized(2 * spacing)).is_empty():
            open_area.append(layer)
    check(not blocked, f"{path.name} keeps every signal pin and its spacing clear of obstructions; blocked on {blocked}")
    check(not open_area, f"{path.name} obstructs the whole die on {OBSTRUCTION_LAYERS[0]} to "
          f"{OBSTRUCTION_LAYERS[-1]} outside the pins; open on {open_area}")
    return {net: kind for net, (kind, _) in supplies.items()}


def check_netlist(design, path, top, ports, final):
    print(f"check_views: netlist {path}", flush=True)
    if not path.exists():
        check(False, f"{path} exists")
        return None
    design.readVerilog(str(path))
    design.link(top)
    block = design.getBlock()
    check(block is not None and block.getName() == top, f"{path.name} links with module {top} on top")
    if block is None:
        return None
    found = {}
    for bterm in block.getBTerms():
        found[bterm.getName()] = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}.get(bterm.getIoType(), bterm.getIoType())
    compare_ports(found, ports, path.name)
    physical = [inst.getName() for inst in block.getInsts() if not any(
        mterm.getSigType() not in ("POWER", "GROUND") for mterm in inst.getMaster().getMTerms())]
    check(not physical, f"{path.name} holds no physical-only cells; found {physical[:3]}")
    names = {inst.getName().replace("\\", "") for inst in block.getInsts()}
    check(names == final["instances"], f"{path.name} has the final database's {len(final['instances'])} instances "
          f"with signal pins ({len(names)}); missing {sorted(final['instances'] - names)[:3]}, "
          f"extra {sorted(names - final['instances'])[:3]}")
    return names


def liberty_groups(text):
    """Liberty text as nested groups: (kind, argument, attributes, children)."""
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    tokens = re.finditer(r'(\w+)\s*\(([^)]*)\)\s*\{|\}|(\w+)\s*:\s*("[^"]*"|[^;\n]+?)\s*;?\s*\n|(\w+)\s*\(([^)]*)\)\s*;', text)
    root = ("root", "", {}, [])
    stack = [root]
    for token in tokens:
        if token[1]:
            group = (token[1], token[2].strip().strip('"'), {}, [])
            stack[-1][3].append(group)
            stack.append(group)
        elif token[0] == "}":
            stack.pop()
            if not stack:
                raise ValueError("unbalanced braces")
        elif token[3]:
            stack[-1][2][token[3]] = token[4].strip().strip('"')
        else:
            stack[-1][2].setdefault(token[5], []).append(token[6].strip())
    if len(stack) != 1:
        raise ValueError("the text ends inside a group")
    return root


def table_values(group):
    attributes = group[2]
    values = [float(value) for value in attributes["values"][0].strip('"').split(",")]
    index = [float(value) for value in attributes["index_1"][0].strip('"').split(",")] if "index_1" in attributes else None
    return index, values


def interpolate(index, values, load):
    """Linear in load, extended past the ends, as the timer reads a table."""
    position = 1
    while position < len(index) - 1 and index[position] < load:
        position += 1
    low, high = index[position - 1], index[position]
    return values[position - 1] + (values[position] - values[position - 1]) * (load - low) / (high - low)


def read_port_timing(path):
    rows = {}
    for line in path.read_text().splitlines():
        if not line or line.startswith("#"):
            continue
        fields = line.split("\t")
        if fields[0] in ("setup", "hold"):
            rows[(fields[0], fields[1], fields[2], fields[3])] = float(fields[4])
        elif fields[0] == "output":
            rows[("output", fields[1], fields[2], fields[3])] = tuple(float(value) for value in fields[4:7])
        elif fields[0] == "capacitance":
            rows[("capacitance", fields[1])] = float(fields[2])
        elif fields[0] == "insertion":
            rows[("insertion", fields[1], fields[2])] = (float(fields[3]), float(fields[4]))
        else:
            raise ValueError(f"unknown line {line}")
    return rows


def clock_of(name):
    for pattern, clock in PORT_CLOCKS:
        if fnmatch.fnmatchcase(name, pattern):
            return clock
    return None


def check_liberty(design, path, library, top, ports, supplies, clocks, timing_path, corner, area):
    print(f"check_views: Liberty model {path}", flush=True)
    if not path.exists():
        check(False, f"{path} exists")
        return
    try:
        design.evalTclString(f"read_liberty {{{path}}}")
    except Exception as error:
        check(False, f"{path.name} reads without error ({error})")
        return
    cells = design.evalTclString(f"get_name [get_lib_cells -quiet {library}/{top}]")
    check(cells == top, f"{path.name} holds cell {top} in library {library}")
    if cells != top:
        return
    try:
        root = liberty_groups(path.read_text())
        cell = next(group for group in root[3][0][3] if group[0] == "cell" and group[1] == top)
    except (ValueError, StopIteration, IndexError) as error:
        check(False, f"{path.name} parses as a library with cell {top} ({error})")
        return
    pins = {}
    for group in cell[3]:
        if group[0] == "pin":
            pins[group[1]] = group
        elif group[0] == "bus":
            pins.update({member[1]: member for member in group[3] if member[0] == "pin"})
    pg_pins = {group[1]: group[2].get("pg_type") for group in cell[3] if group[0] == "pg_pin"}
    signals = {name: group[2].get("direction") for name, group in pins.items()}
    compare_ports(signals, ports, path.name)
    check(pg_pins == {"VDD": "primary_power", "VSS": "primary_ground"}
          and supplies == {"VDD": "POWER", "VSS": "GROUND"},
          f"{path.name} has the LEF's supplies as power and ground pins {pg_pins}")
    found_area = float(cell[2].get("area", "0"))
    check(abs(found_area - area) < 0.01, f"{path.name} area {found_area:.3f} um2 is the LEF outline's {area:.3f}")

    # Arcs of each pin
    arcs = {}
    for name, group in pins.items():
        for timing in group[3]:
            if timing[0] == "timing":
                arcs[(name, timing[2].get("related_pin"), timing[2].get("timing_type"))] = timing
    for clock in clocks:
        attributes = pins.get(clock, ("", "", {}, []))[2]
        check(attributes.get("clock") == "true" and float(attributes.get("capacitance", "0")) > 0,
              f"{path.name} marks {clock} as a clock with capacitance {attributes.get('capacitance')} fF")
    unread = set()
    for entry in tomllib.loads((PROJECT / "signoff" / "kvpf.toml").read_text()).get("allow", []):
        if entry.get("what") == "unread_input":
            unread.update(entry["names"])
    missing = []
    counts = Counter()
    for name, direction in sorted(ports.items()):
        clock = clock_of(name)
        if clock is None:
            continue
        if direction == "input" and name not in unread:
            kinds = ("setup_rising", "hold_rising")
        elif direction == "output":
            kinds = ("rising_edge",)
        else:
            continue
        for kind in kinds:
            if (name, clock, kind) in arcs:
                counts[kind] += 1
            else:
                missing.append(f"{kind} of {name} to {clock}")
    check(not missing, f"{path.name} has setup and hold on every read stream, issue and APB input and clock to "
          f"output on every such output ({dict(counts)}); missing {missing[:3]}")

    # Timing against the final database's own at this corner
    if not timing_path.exists():
        check(False, f"{timing_path} exists")
        return
    reference = read_port_timing(timing_path)
    differences = []
    unmatched = []
    compared = Counter()

    def compare(what, model, database):
        difference = model - database
        compared[what.split()[0]] += 1
        differences.append((abs(difference), f"{what}: model {model:.3f}, database {database:.3f}"))

    for key, value in reference.items():
        if key[0] in ("setup", "hold"):
            kind, name, clock, edge = key
            timing = arcs.get((name, clock, f"{kind}_rising"))
            constraint = [group for group in (timing[3] if timing else []) if group[0] == f"{edge}_constraint"]
            if not constraint:
                unmatched.append(f"{kind} {edge} of {name} to {clock}")
                continue
            compare(f"{kind} {edge} of {name}", table_values(constraint[0])[1][0], value)
        elif key[0] == "output":
            _, name, clock, edge = key
            arrival, slew, load = value
            timing = arcs.get((name, clock, "rising_edge"))
            delays = [group for group in (timing[3] if timing else []) if group[0] == f"cell_{edge}"]
            transitions = [group for group in (timing[3] if timing else []) if group[0] == f"{edge}_transition"]
            if not delays or not transitions:
                unmatched.append(f"clock to {edge} of {name}")
                continue
            compare(f"output {edge} delay of {name} at {load:g} fF", interpolate(*table_values(delays[0]), load), arrival)
            compare(f"output {edge} transition of {name} at {load:g} fF", interpolate(*table_values(transitions[0]), load), slew)
        elif key[0] == "capacitance":
            name = key[1]
            if name not in pins or "capacitance" not in pins[name][2]:
                unmatched.append(f"capacitance of {name}")
                continue
            compare(f"capacitance of {name}", float(pins[name][2]["capacitance"]), value)
        elif key[0] == "insertion":
            _, clock, edge = key
            for side, database in zip(("min", "max"), value):
                timing = arcs.get((clock, None, f"{side}_clock_tree_path"))
                delays = [group for group in (timing[3] if timing else []) if group[0] == f"cell_{edge}"]
                if not delays:
                    unmatched.append(f"{side} insertion {edge} of {clock}")
                    continue
                compare(f"insertion {side} {edge} of {clock}", table_values(delays[0])[1][0], database)
    check(not unmatched, f"{path.name} has an arc for each of the final database's {len(reference)} port figures "
          f"at the {corner} corner; missing {unmatched[:3]}")
    reference_arcs = {(key[1], key[2], f"{key[0]}_rising") for key in reference if key[0] in ("setup", "hold")}
    stale = sorted(f"{kind} of {name}" for name, clock, kind in arcs if kind in ("setup_rising", "hold_rising")
                   and (name, clock, kind) not in reference_arcs)
    check(not stale, f"{path.name} has no setup or hold arc that the final database lacks; extra {stale[:3]}")
    differences.sort(reverse=True)
    beyond = [text for difference, text in differences if difference > TOLERANCE_PS]
    largest = differences[0] if differences else (0.0, "none")
    check(differences and not beyond, f"{path.name} agrees with the final database at the {corner} corner within "
          f"{TOLERANCE_PS} ps or fF ({dict(compared)}, largest difference {largest[0]:.4f}: {largest[1]}); "
          f"beyond {beyond[:2]}")


def parse_sdc(text):
    """Clocks, uncertainty, propagation, case analysis, derates and port delays of a written SDC."""
    text = text.replace("\\\n", " ")
    found = {"clocks": {}, "uncertainty": {}, "propagated": set(), "case": {}, "derates": set(), "delays": {},
             "references": set()}
    for line in text.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "create_clock":
            name = re.search(r"-name (\S+)", line)[1]
            found["clocks"][name] = (float(re.search(r"-period (\S+)", line)[1]), re.search(r"get_ports \{(\S+)\}", line)[1])
        elif words[0] == "set_clock_uncertainty":
            found["uncertainty"][(words[-1], words[1].lstrip("-"))] = float(words[2])
        elif words[0] == "set_propagated_clock":
            found["propagated"].update(re.findall(r"get_clocks \{(\S+)\}", line))
        elif words[0] == "set_case_analysis":
            found["case"][re.search(r"get_ports \{(\S+)\}", line)[1]] = words[1]
        elif words[0] == "set_timing_derate":
            found["derates"].add(" ".join(words[1:]))
        elif words[0] in ("set_input_delay", "set_output_delay"):
            side = "min" if " -min " in line else "max"
            clock = re.search(r"-clock \[get_clocks \{(\S+)\}\]", line)[1]
            reference = re.search(r"-reference_pin \[get_pins \{(\S+)\}\]", line)
            if reference:
                found["references"].add(reference[1])
            for group in re.findall(r"get_ports \{([^}]+)\}", line):
                for port in group.split():
                    found["delays"].setdefault((port, words[0].split("_")[1]), {})[side] = (float(words[1]), clock)
    return found


def check_sdc(path, mode, ports, instances):
    print(f"check_views: {mode} constraints {path}", flush=True)
    if not path.exists():
        check(False, f"{path} exists")
        return
    found = parse_sdc(path.read_text())
    expected = SDC_MODES[mode]
    check(found["clocks"] == {name: (period, name) for name, period in expected["periods"].items()},
          f"{path.name} clocks {found['clocks']} have the periods {expected['periods']}")
    check(found["propagated"] == set(expected["periods"]), f"{path.name} propagates {sorted(found['propagated'])}")
    check(found["uncertainty"] == UNCERTAINTY, f"{path.name} uncertainty {found['uncertainty']}")
    check(found["case"] == expected["case"], f"{path.name} case analysis {found['case']}")
    check(DERATES <= found["derates"], f"{path.name} has the derates of the constraints; missing {sorted(DERATES - found['derates'])[:2]}")

    # Port delays against the specification's budgets and sign-off's
    wrong = []
    budgeted = Counter()
    timing_ports = tomllib.loads((PROJECT / "signoff" / "kvpf.toml").read_text()).get("timing", {}).get("port", [])
    for name, direction in sorted(ports.items()):
        kind = "input" if direction == "input" else "output"
        budget = expected["budget"](name, kind)
        delays = found["delays"].get((name, kind), {})
        if budget is None:
            if delays:
                wrong.append(f"{name} has a delay")
            continue
        maximum, clock = budget
        if delays != {"min": (0.0, clock), "max": (maximum, clock)}:
            wrong.append(f"{name} {delays}")
            continue
        budgeted[kind] += 1
        for entry in timing_ports:
            if mode in entry.get("modes", []) and fnmatch.fnmatchcase(name, entry["name"]):
                limits = [1000 * value for value in entry[f"{kind}_ns"]]
                if [delays["min"][0], delays["max"][0]] != limits:
                    wrong.append(f"{name} against signoff/kvpf.toml {entry['name']} {limits}")
    check(not wrong, f"{path.name} gives every port its budget of the specification and of signoff/kvpf.toml "
          f"({budgeted['input']} inputs, {budgeted['output']} outputs); differing {wrong[:3]}")
    if instances is not None:
        lost = sorted(pin for pin in found["references"] if pin.rsplit("/", 1)[0] not in instances)
        check(found["references"] and not lost, f"{path.name} refers its budgets to {len(found['references'])} "
              f"register clock pins of the netlist; not in it {lost[:3]}")


def check_spef(path, top, final):
    print(f"check_views: parasitics {path}", flush=True)
    if not path.exists():
        check(False, f"{path} exists")
        return
    nets = 0
    with open(path) as text:
        header = text.read(4096)
        text.seek(0)
        nets = sum(1 for line in text if line.startswith("*D_NET"))
    check(f'*DESIGN "{top}"' in header and nets == final["routed_nets"],
          f"{path.name} is a SPEF of {top} with a net for each of the final database's {final['routed_nets']} "
          f"routed nets ({nets})")


def check_gds(path, top, die, masters, used_vias, allow_empty):
    print(f"check_views: GDS {path}", flush=True)
    if not path.exists():
        check(False, f"{path} exists")
        return
    layout = kdb.Layout()
    layout.read(str(path))
    tops = [cell.name for cell in layout.top_cells()]
    check(tops == [top], f"{path.name} has the one top cell {top} ({tops})")
    cell = layout.cell(top)
    if cell is None:
        return

    # Die outline
    outline = layout.find_layer(*DIE_LAYER)
    box = cell.bbox_per_layer(outline) if outline is not None else kdb.Box()
    found = [box.left * layout.dbu, box.bottom * layout.dbu, box.right * layout.dbu, box.top * layout.dbu]
    check(all(abs(a - b) < 1e-3 for a, b in zip(found, die)), f"{path.name} die outline {found} equals the DEF's {die}")

    # Layers
    empty = []
    for name, (layer, datatype) in GDS_LAYERS.items():
        index = layout.find_layer(layer, datatype)
        if index is None or cell.begin_shapes_rec(index).at_end():
            empty.append(name)
    check(not empty, f"{path.name} has shapes on every metal and via layer; empty {empty}")

    # Instances by master against the DEF's components
    placed = Counter()
    for inst in cell.each_inst():
        placed[inst.cell.name] += inst.cell_inst.size()
    differing = sorted(name for name in masters if placed[name] != masters[name])
    check(not differing, f"{path.name} places every DEF component ({sum(masters.values())}) under its master; differing {differing[:5]}")
    allowed = re.compile(allow_empty) if allow_empty else None
    hollow = sorted(name for name in masters if layout.cell(name) is not None and layout.cell(name).is_empty()
                    and not (allowed and allowed.match(name)))
    check(not hollow, f"{path.name} has a layout for every master outside {allow_empty!r}; empty {hollow[:5]}")
    stubs = sorted(name for name in masters if allowed and allowed.match(name))
    print(f"check_views: {path.name} holds {len(stubs)} macro masters without layout: {stubs}", flush=True)

    # Vias: each one that the DEF's wiring uses, as a cell with shapes
    lost = sorted(name for name in used_vias
                  if layout.cell(f"VIA_{name}") is None or layout.cell(f"VIA_{name}").is_empty())
    check(used_vias and not lost, f"{path.name} has shapes for each of the {len(used_vias)} vias in the wiring "
          f"({sum(used_vias.values())} uses); lost {lost[:5]}")


def lef_edit(pattern, replacement, flags=0):
    return lambda text: re.sub(pattern, replacement, text, count=1, flags=flags)


def liberty_value(pin, kind, constraint, delta):
    """Change the first value of one table in one arc of one pin by delta."""
    def change(text):
        found = re.search(rf'pin\("{re.escape(pin)}"\) \{{.*?timing_type : {kind};.*?{constraint}\(\w+\) \{{\s*'
                          rf'(?:index_1\("[^"]*"\);\s*)?values\("([-0-9.]+)', text, re.S)
        return text[:found.start(1)] + f"{float(found[1]) + delta:.5f}" + text[found.end(1):]
    return change


def drop_arc(pin, kind):
    def change(text):
        found = re.search(rf'pin\("{re.escape(pin)}"\) \{{.*?\n(\s*)timing\(\) \{{\s*related_pin : "\w+";\s*timing_type : {kind};', text, re.S)
        start = found.start(0) + found[0].rindex("timing()") - len(found[1])
        end = text.index(f"\n{found[1]}}}", start) + len(found[1]) + 2
        return text[:start] + text[end + 1:]
    return change


def break_gds(source, target):
    layout = kdb.Layout()
    layout.read(str(source))
    via = next(cell for cell in layout.each_cell() if cell.name.startswith("VIA_") and not cell.is_empty())
    via.clear_shapes()
    layout.write(str(target))


def break_def(source, target):
    text = source.read_text()
    target.write_text(re.sub(r"DIEAREA \( 0 0 \) \( (\d+) ", lambda m: f"DIEAREA ( 0 0 ) ( {int(m[1]) + 216} ", text, count=1))


def extra_arc(pin):
    """Give an unread input a setup arc copied from a read one."""
    def change(text):
        arc = re.search(r'\n(\s*)timing\(\) \{\s*related_pin : "core_clk";\s*timing_type : setup_rising;.*?\n\1\}', text, re.S)
        found = re.search(rf'(pin\("{re.escape(pin)}"\) \{{\s*direction : input;\s*capacitance : [0-9.]+;)', text)
        return text[:found.end(1)] + arc[0] + text[found.end(1):]
    return change


def drop_net(text):
    start = text.index("\n*D_NET ")
    return text[:start] + text[text.index("\n*END", start) + 5:]


BREAKS = [
    (None, "the views as built", None),
    ("kvpf_ss.lib", "a Liberty port renamed", lambda text: text.replace('pin("seq_tlast")', 'pin("seq_tlast_x")', 1)),
    ("kvpf_ff.lib", "a Liberty port turned", lambda text: re.sub(
        r'(pin\("iss0_valid"\) \{\s*direction : )output', r"\1input", text, count=1)),
    ("kvpf.lef", "a LEF of the wrong size", lambda text: re.sub(
        r"SIZE ([0-9.]+) BY", lambda m: f"SIZE {float(m[1]) + 0.216:.3f} BY", text, count=1)),
    ("kvpf.lef", "a LEF pin left out", lef_edit(r"  PIN seq_tvalid\n.*?  END seq_tvalid\n", "", re.S)),
    ("kvpf.v", "a netlist port turned", lambda text: text.replace(" input seq_tlast;", " output seq_tlast;", 1)),
    ("kvpf.gds", "a GDS with a via lost", break_gds),
    ("kvpf.lef", "a stream pin moved to the south edge", lef_edit(
        r"(  PIN seq_tlast\n.*?RECT +[0-9.]+) [0-9.]+ ([0-9.]+) [0-9.]+ ;", r"\1 0 \2 0.084 ;", re.S)),
    ("kvpf.lef", "a VDD strap moved off the straps", lef_edit(
        r"(  PIN VDD\n.*?LAYER M9 ;\n\s*RECT )([0-9.]+) ([0-9.]+) ([0-9.]+)",
        lambda m: f"{m[1]}{float(m[2]) + 1.0:.3f} {m[3]} {float(m[4]) + 1.0:.3f}", re.S)),
    ("kvpf.lef", "an obstruction over the pin access", lef_edit(
        r"(  OBS\n.*?LAYER M5 ;\n)", r"\1      RECT 0.000 150.000 245.376 153.360 ;\n", re.S)),
    ("kvpf.lef", "the M3 obstruction left out", lef_edit(r"    LAYER M3 ;\n      RECT [^\n]*\n", "")),
    ("kvpf_ss.lib", "a setup arc beyond the tolerance", liberty_value("seq_tvalid", "setup_rising", "rise_constraint", 3 * TOLERANCE_PS)),
    ("kvpf_ff.lib", "a clock-to-output table beyond the tolerance", liberty_value("iss1_valid", "rising_edge", "cell_fall", -3 * TOLERANCE_PS)),
    ("kvpf_ss.lib", "an insertion delay beyond the tolerance", liberty_value("core_clk", "max_clock_tree_path", "cell_rise", 3 * TOLERANCE_PS)),
    ("kvpf_ff.lib", "an APB hold arc left out", drop_arc("apb_psel", "hold_rising")),
    ("kvpf_ss.lib", "a clock pin without its capacitance", lambda text: re.sub(
        r'(pin\("pclk"\) \{\s*direction : input;\s*clock : true;\s*)capacitance : [0-9.]+;\s*', r"\1", text, count=1)),
    ("kvpf_shift.sdc", "the shift-mode SDC missing", "delete"),
    ("kvpf_func.sdc", "a stream budget changed", lambda text: re.sub(
        r"set_input_delay 400\.0000 (.*?\{seq_tlast\})", r"set_input_delay 450.0000 \1", text, count=1)),
    ("kvpf_shift.sdc", "a budget referred to a pin outside the netlist", lambda text: re.sub(
        r"-reference_pin \[get_pins \{[^}]+\}\]", "-reference_pin [get_pins {u_missing/CLK}]", text, count=1)),
    ("kvpf.v", "a netlist instance left out", lambda text: re.sub(
        r"\n (BUFx2_ASAP7_75t_R \S+ \(.*?\);)", "\n", text, count=1, flags=re.S)),
    ("6_final.def", "a DEF of another die", break_def),
    ("kvpf.lef", "VDD marked as ground", lef_edit(r"(  PIN VDD\n    DIRECTION INOUT ;\n    USE )POWER", r"\1GROUND")),
    ("kvpf_ss.lib", "VSS as a signal pin", lambda text: text.replace(
        'pg_pin("VSS") {\n      voltage_name : VSS;\n      pg_type : primary_ground;', 'pin("VSS") {\n      direction : input;', 1)),
    ("kvpf_ff.lib", "the cells' area in place of the outline's", lambda text: re.sub(
        r"area : [0-9.]+;", "area : 21713.686;", text, count=1)),
    ("kvpf_ss.lib", "a setup arc on a reserved input", extra_arc("seq_tdata[100]")),
    ("kvpf.spef", "a SPEF net left out", drop_net),
    ("kvpf_shift.sdc", "a shift clock at the functional period", lambda text: text.replace(
        "create_clock -name core_clk -period 10000.0000", "create_clock -name core_clk -period 1000.0000", 1)),
    ("kvpf_func.sdc", "an ideal pclk", lambda text: text.replace("set_propagated_clock [get_clocks {pclk}]\n", "", 1)),
    ("kvpf_func.sdc", "a hold uncertainty changed", lambda text: text.replace(
        "set_clock_uncertainty -hold 8.0000 pclk", "set_clock_uncertainty -hold 5.0000 pclk", 1)),
    ("kvpf_shift.sdc", "shift with scan_en low", lambda text: text.replace(
        "set_case_analysis 1 [get_ports {scan_en}]", "set_case_analysis 0 [get_ports {scan_en}]", 1)),
    ("kvpf_func.sdc", "the late derate left out", lambda text: text.replace("set_timing_derate -late 1.0500\n", "", 1)),
]


def self_test(args):
    """Run the check on the views as built, which must pass, then on broken copies, which must each fail."""
    script = Path(__file__).resolve()
    openroad = shutil.which("openroad")
    scratch = Path(tempfile.mkdtemp(prefix="check_views_"))
    runs = []
    try:
        for number, (name, what, change) in enumerate(BREAKS):
            # Link the good views and write the broken one in their place
            views = scratch / f"views_{number}"
            views.mkdir()
            for view in args.views.iterdir():
                (views / view.name).symlink_to(view.resolve())
            gds = scratch / f"kvpf_{number}.gds"
            gds.symlink_to(args.gds.resolve())
            def_file = scratch / f"kvpf_{number}.def"
            def_file.symlink_to(args.def_file.resolve())
            if name == "kvpf.gds":
                gds.unlink()
                change(args.gds, gds)
            elif name == "6_final.def":
                def_file.unlink()
                change(args.def_file, def_file)
            elif name is not None:
                target = views / name
                original = target.read_text()
                target.unlink()
                if change != "delete":
                    broken = change(original)
                    if broken == original:
                        sys.exit(f"check_views: self-test could not make {what} in {name}")
                    target.write_text(broken)
            command = [openroad, "-python", "-exit", str(script), "--views", str(views), "--gds", str(gds),
                       "--def", str(def_file), "--build", str(args.build), "--odb", str(args.odb),
                       "--port-timing", str(args.port_timing)]
            runs.append((name, what, command))

        # Three checks at a time, each one process
        outcomes = []
        running = []
        pending = list(runs)
        while pending or running:
            while pending and len(running) < 3:
                name, what, command = pending.pop(0)
                print(f"check_views: self-test with {what}", flush=True)
                running.append((name, what, subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)))
            name, what, process = running.pop(0)
            output = process.communicate()[0]
            failed = [line for line in output.splitlines() if line.startswith("FAIL")]
            if name is None:
                passed = process.returncode == 0 and not failed
                outcomes.append(passed)
                print(("ok    " if passed else "FAIL  ") + f"{what} pass" + (f", but {failed[0]}" if failed else ""), flush=True)
                if not passed:
                    print(output[-3000:], flush=True)
                continue
            caught = process.returncode != 0 and bool(failed)
            outcomes.append(caught)
            print(("ok    " if caught else "FAIL  ") + f"{what} is refused, {len(failed)} failed", flush=True)
            for line in failed:
                print(f"        {line[6:]}", flush=True)
            if not failed:
                print(output[-3000:], flush=True)
    finally:
        shutil.rmtree(scratch)
    if not all(outcomes):
        print("check_views: self-test FAILED", flush=True)
        sys.exit(1)
    print(f"check_views: self-test passed, {len(outcomes) - 1} broken copies refused", flush=True)


def main():
    parser = argparse.ArgumentParser(description="Check the KVPF hand-off views against the RTL and the final database")
    parser.add_argument("--views", type=Path, default=PROJECT / "build" / "kvpf" / "views")
    parser.add_argument("--gds", type=Path, default=PROJECT / "build" / "kvpf" / "final" / "kvpf.gds")
    parser.add_argument("--def", dest="def_file", type=Path, required=True)
    parser.add_argument("--build", type=Path, default=PROJECT / "build" / "kvpf")
    parser.add_argument("--odb", type=Path, default=PROJECT / "build" / "kvpf" / "final" / "kvpf.odb")
    parser.add_argument("--port-timing", type=Path, default=PROJECT / "build" / "kvpf" / "reports" / "views")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    if args.self_test:
        self_test(args)
        return

    top, ports, clocks = rtl_ports()
    print(f"check_views: {top} has {len(ports)} port bits in the RTL", flush=True)
    variables = orfs_variables(args.build)
    final = final_database(args.odb)
    tech = Tech()
    for lef in [variables["TECH_LEF"], variables["SC_LEF"]] + variables["ADDITIONAL_LEFS"].split():
        tech.readLef(lef)
    print(f"check_views: reading {args.def_file}", flush=True)
    die, masters, used_vias = wiring_vias(args.def_file, tech)
    if die is None:
        sys.exit(f"check_views: no DIEAREA in {args.def_file}")
    check(die == [value / final["dbu"] for value in final["die"]], f"{args.def_file.name} die {die} is the final database's")
    supplies = check_lef(tech, args.views / f"{top}.lef", top, ports, final)
    area = (final["die"][2] - final["die"][0]) * (final["die"][3] - final["die"][1]) / final["dbu"] ** 2
    design = Design(tech)
    instances = check_netlist(design, args.views / f"{top}.v", top, ports, final)
    for corner, suffix in (("slow", "ss"), ("fast", "ff")):
        check_liberty(design, args.views / f"{top}_{suffix}.lib", f"{top}_{suffix}", top, ports, supplies, clocks,
                      args.port_timing / f"port_timing_{corner}.tsv", corner, area)
    check_spef(args.views / f"{top}.spef", top, final)
    for mode in SDC_MODES:
        check_sdc(args.views / f"{top}_{mode}.sdc", mode, ports, instances)
    check_gds(args.gds, top, die, masters, used_vias, variables.get("GDS_ALLOW_EMPTY", ""))

    if FAILURES:
        print(f"check_views: FAILED, {len(FAILURES)} checks", flush=True)
        sys.exit(1)
    print("check_views: passed", flush=True)


main()
