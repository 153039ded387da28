# KVPF timing model from the stock model and the measured arcs

import argparse
import math
import re
import sys
from collections import deque
from pathlib import Path


class Group:
    def __init__(self, head, parent=None):
        self.head = head
        self.children = []
        self.parent = parent

    def kind(self):
        return self.head.split("(")[0].strip()

    def argument(self):
        found = re.search(r"\((.*)\)", self.head)
        return found[1].strip().strip('"') if found else ""

    def attribute(self, name):
        for child in self.children:
            if isinstance(child, str):
                found = re.match(rf"\s*{name}\s*:\s*(.*?)\s*;?\s*$", child)
                if found:
                    return found[1].strip('"')
        return None

    def groups(self, kind=None):
        return [child for child in self.children if isinstance(child, Group) and (kind is None or child.kind() == kind)]


def parse(text):
    """Liberty text as nested groups. The stock writer puts one statement on each line."""
    root = Group("root")
    current = root
    for line in text.splitlines():
        stripped = line.strip()
        if not stripped:
            continue
        if stripped.endswith("{"):
            group = Group(stripped[:-1].strip(), current)
            current.children.append(group)
            current = group
        elif stripped == "}":
            current = current.parent
            if current is None:
                sys.exit("views_liberty: unbalanced braces in the stock model")
        else:
            current.children.append(stripped)
    if current is not root:
        sys.exit("views_liberty: the stock model ends inside a group")
    return root


def write(group, depth=0):
    lines = []
    for child in group.children:
        if isinstance(child, Group):
            lines.append("  " * depth + child.head + " {")
            lines.extend(write(child, depth + 1))
            lines.append("  " * depth + "}")
        else:
            lines.append("  " * depth + child)
    return lines


def numbers(text):
    return [float(value) for value in text.split(",")]


def values_line(values):
    return 'values("' + ",".join(f"{value:.5f}" for value in values) + '");'


def set_values(group, values):
    for index, child in enumerate(group.children):
        if isinstance(child, str) and child.startswith("values("):
            group.children[index] = values_line(values)
            return
    sys.exit(f"views_liberty: no values in {group.head}")


def table(group):
    """Index and values of a one-dimensional table."""
    index = values = None
    for child in group.children:
        if isinstance(child, str):
            found = re.match(r'(index_1|values)\("([^"]*)"\)', child)
            if found and found[1] == "index_1":
                index = numbers(found[2])
            elif found:
                values = numbers(found[2])
    return index, values


def interpolate(index, values, load):
    """Linear in load, extended past the ends, as the timer reads a table."""
    if len(index) == 1:
        return values[0]
    position = 1
    while position < len(index) - 1 and index[position] < load:
        position += 1
    low, high = index[position - 1], index[position]
    return values[position - 1] + (values[position] - values[position - 1]) * (load - low) / (high - low)


def read_arcs(path):
    arcs = {}
    for line in Path(path).read_text().splitlines():
        if not line or line.startswith("#"):
            continue
        fields = line.split("\t")
        kind = fields[0]
        if kind in ("setup", "hold"):
            arcs[(kind, fields[1], fields[2])] = [None if value == "-" else float(value) for value in fields[3:5]]
        elif kind == "output":
            arcs[("output", fields[1], fields[2])] = [float(value) for value in fields[3:8]]
        elif kind == "insertion":
            arcs[("insertion", fields[1], fields[2])] = [float(value) for value in fields[3:5]]
        elif kind == "area":
            arcs[("area",)] = float(fields[1])
        elif kind == "bounded":
            arcs[("bounded", fields[1])] = None
        else:
            sys.exit(f"views_liberty: unknown line in {path}: {line}")
    return arcs


def port_resistance(spef, ports):
    """Resistance in ohms from each output net's driver to its port, through the SPEF's resistor network."""
    names = {}
    scale = 1.0
    resistance = {}
    wanted = {}
    net = None
    section = None
    with open(spef) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "*R_UNIT":
                scale = {"OHM": 1.0, "KOHM": 1e3}[words[2]] * float(words[1])
                continue
            if words[0] == "*NAME_MAP":
                section = "map"
                continue
            if section == "map" and words[0].startswith("*") and len(words) == 2 and words[0][1:].isdigit():
                names[words[0]] = words[1]
                continue
            if words[0] == "*D_NET":
                name = names.get(words[1], words[1])
                net = name if name in ports else None
                if net:
                    wanted[net] = {"driver": None, "edges": {}}
                section = None
                continue
            if net is None:
                continue
            if words[0] in ("*CONN", "*CAP", "*RES"):
                section = words[0]
            elif words[0] == "*END":
                net = None
            elif section == "*CONN" and words[0] == "*I" and words[2] == "O":
                wanted[net]["driver"] = words[1]
            elif section == "*RES" and len(words) == 4:
                edges = wanted[net]["edges"]
                edges.setdefault(words[1], []).append((words[2], float(words[3]) * scale))
                edges.setdefault(words[2], []).append((words[1], float(words[3]) * scale))
    for port in ports:
        if port not in wanted or wanted[port]["driver"] is None:
            sys.exit(f"views_liberty: no driven net {port} in {spef}")
        # Walk the tree from the driver, which is a tree for a routed net
        edges = wanted[port]["edges"]
        found = {wanted[port]["driver"]: 0.0}
        queue = deque([wanted[port]["driver"]])
        while queue:
            node = queue.popleft()
            for other, value in edges.get(node, []):
                if other not in found:
                    found[other] = found[node] + value
                    queue.append(other)
        if port not in found:
            sys.exit(f"views_liberty: the SPEF net {port} has no resistor path from its driver to the port")
        resistance[port] = found[port]
    return resistance


def late_derate(sdc, kind):
    found = re.search(rf"^set_timing_derate -late ([0-9.]+) -{kind}$", Path(sdc).read_text(), re.M)
    if not found:
        sys.exit(f"views_liberty: no late {kind} derate in {sdc}")
    return float(found[1])


def main():
    parser = argparse.ArgumentParser(description="Write the KVPF timing model from the stock model and the measured arcs")
    parser.add_argument("--stock", required=True, type=Path)
    parser.add_argument("--arcs", required=True, type=Path)
    parser.add_argument("--spef", required=True, type=Path)
    parser.add_argument("--sdc", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    root = parse(args.stock.read_text())
    library = root.groups("library")[0]
    cell = library.groups("cell")[0]
    arcs = read_arcs(args.arcs)
    used = set()
    cell_derate = late_derate(args.sdc, "cell_delay")
    net_derate = late_derate(args.sdc, "net_delay")
    print(f"views_liberty: {args.stock.name} with {len(arcs)} measured arcs", flush=True)

    # Supplies as power and ground pins at the library's voltage
    voltage = float(library.attribute("nom_voltage"))
    position = next(index for index, child in enumerate(library.children)
                    if isinstance(child, str) and child.startswith("nom_voltage"))
    library.children[position + 1:position + 1] = [f"voltage_map (VDD, {voltage:.2f});", "voltage_map (VSS, 0.00);"]
    for index, child in enumerate(library.children):
        if isinstance(child, str) and child.startswith("comment"):
            library.children[index] = 'comment : "KVPF block model from its final database, by flow/views_timing.tcl and scripts/views_liberty.py";'
    for name, kind in (("VDD", "primary_power"), ("VSS", "primary_ground")):
        pins = [group for group in cell.groups("pin") if group.argument() == name]
        if len(pins) != 1:
            sys.exit(f"views_liberty: the stock model has no pin {name}")
        supply = Group(f'pg_pin("{name}")', cell)
        supply.children = [f"voltage_name : {name};", f"pg_type : {kind};"]
        cell.children[cell.children.index(pins[0])] = supply

    # Outline area, as for any hard block
    for index, child in enumerate(cell.children):
        if isinstance(child, str) and child.startswith("area"):
            cell.children[index] = f"area : {arcs[('area',)]:.4f};"
    used.add(("area",))

    # Output wire resistance for the tables' other loads
    outputs = {key[1] for key in arcs if key[0] == "output"}
    resistance = port_resistance(args.spef, outputs)
    print(f"views_liberty: driver-to-port resistance of {len(resistance)} outputs, largest "
          f"{max(resistance.values()):.0f} ohm on {max(resistance, key=resistance.get)}", flush=True)

    dropped = []
    pins = cell.groups("pin") + [pin for bus in cell.groups("bus") for pin in bus.groups("pin")]
    for pin in pins:
        name = pin.argument()
        for timing in pin.groups("timing"):
            clock = timing.attribute("related_pin")
            kind = timing.attribute("timing_type")
            if kind in ("setup_rising", "hold_rising"):
                key = (kind.split("_")[0], name, clock)
                if key not in arcs:
                    # Only a port that the constraints bound by a maximum
                    # delay alone may lose its arc
                    if ("bounded", name) not in arcs:
                        sys.exit(f"views_liberty: no measured {key[0]} of {name} to {clock}")
                    used.add(("bounded", name))
                    pin.children.remove(timing)
                    dropped.append(f"{kind} of {name}")
                    continue
                used.add(key)
                for edge, value in zip(("rise_constraint", "fall_constraint"), arcs[key]):
                    groups = timing.groups(edge)
                    if groups and value is None:
                        sys.exit(f"views_liberty: no measured {edge} of {key}")
                    if groups:
                        set_values(groups[0], [value])
            elif kind == "rising_edge":
                key = ("output", name, clock)
                if key not in arcs:
                    sys.exit(f"views_liberty: no measured clock-to-output of {name}")
                used.add(key)
                load, arrival_rise, arrival_fall, slew_rise, slew_fall = arcs[key]
                wire = resistance[name] * 1e-3
                for delay, transition, arrival, slew in (("cell_rise", "rise_transition", arrival_rise, slew_rise),
                                                         ("cell_fall", "fall_transition", arrival_fall, slew_fall)):
                    # The delay keeps the measured arrival at the constraints'
                    # load, and follows the driver's table and the wire's
                    # resistance, derated, for the other loads
                    index, stock = table(timing.groups(delay)[0])
                    at_load = interpolate(index, stock, load)
                    set_values(timing.groups(delay)[0], [
                        arrival + cell_derate * (value - at_load) + net_derate * wire * (point - load)
                        for point, value in zip(index, stock)])
                    index, stock = table(timing.groups(transition)[0])
                    at_load = interpolate(index, stock, load)
                    set_values(timing.groups(transition)[0], [
                        max(slew + value - at_load + math.log(9) * wire * (point - load), value)
                        for point, value in zip(index, stock)])
            elif kind in ("min_clock_tree_path", "max_clock_tree_path"):
                key = ("insertion", name, kind[:3])
                if key not in arcs:
                    sys.exit(f"views_liberty: no measured insertion delay of {name}")
                used.add(key)
                for edge, value in zip(("cell_rise", "cell_fall"), arcs[key]):
                    set_values(timing.groups(edge)[0], [value])
            else:
                sys.exit(f"views_liberty: {name} has a {kind} arc, which this script does not measure")

    unused = sorted(set(arcs) - used)
    if unused:
        sys.exit(f"views_liberty: the stock model has no arc for {len(unused)} measured ones, such as {unused[:3]}")
    for arc in dropped:
        print(f"views_liberty: dropped the {arc}, which the constraints bound by a maximum delay alone", flush=True)

    args.out.write_text("\n".join(write(root)) + "\n")
    print(f"views_liberty: wrote {args.out}", flush=True)


main()
