# Hand-off view check

import argparse
import json
import re
import shutil
import subprocess
import sys
import tempfile
from collections import Counter
from pathlib import Path

import klayout.db as kdb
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


def check_liberty(design, path, library, top, ports, supplies, clocks):
    print(f"check_views: Liberty model {path}", flush=True)
    if not path.exists():
        check(False, f"{path} exists")
        return {}
    try:
        design.evalTclString(f"read_liberty {{{path}}}")
    except Exception as error:
        check(False, f"{path.name} reads without error ({error})")
        return {}
    cells = design.evalTclString(f"get_name [get_lib_cells -quiet {library}/{top}]")
    check(cells == top, f"{path.name} holds cell {top} in library {library}")
    if cells != top:
        return {}
    listing = design.evalTclString(f"""
      set pins {{}}
      foreach pin [get_lib_pins {library}/{top}/*] {{
        lappend pins "[get_name $pin] [get_property $pin direction]"
      }}
      join $pins \\n
    """)
    found = dict(line.split() for line in listing.splitlines())

    # Leave out the bus headers, whose bits are listed too
    buses = {name.split("[")[0] for name in found if "[" in name}
    found = {name: direction for name, direction in found.items() if name not in buses}
    check(set(supplies) <= set(found), f"{path.name} lists the supply pins {sorted(supplies)}")
    signals = {name: direction for name, direction in found.items() if name not in supplies}
    compare_ports(signals, ports, path.name)

    # Arcs of each clock and its insertion delay, read from the text
    text = path.read_text()
    related = Counter(re.findall(r'related_pin\s*:\s*"?(\w+)"?\s*;', text))
    latency = {}
    for clock in clocks:
        check(related[clock] > 0, f"{path.name} has {related[clock]} arcs related to {clock}")
        found = re.search(rf'pin\("{clock}"\)\s*\{{.*?max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{{\s*values\("([-0-9.]+)"\)',
                          text, re.S)
        check(found is not None, f"{path.name} gives the insertion delay of {clock}")
        if found:
            latency[clock] = float(found[1])
    return latency


def check_lef(tech, path, top, ports, die):
    print(f"check_views: LEF abstract {path}", flush=True)
    if not path.exists():
        check(False, f"{path} exists")
        return {}
    tech.readLef(str(path))
    master = tech.getDB().findMaster(top)
    check(master is not None, f"{path.name} holds macro {top}")
    if master is None:
        return {}
    dbu = tech.getDB().getTech().getDbUnitsPerMicron()
    width, height = master.getWidth() / dbu, master.getHeight() / dbu
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    check(abs(width - die_width) < 1e-3 and abs(height - die_height) < 1e-3,
          f"{path.name} SIZE {width:.3f} BY {height:.3f} equals the die {die_width:.3f} x {die_height:.3f} um")
    check(master.getType() == "BLOCK", f"{path.name} macro class is BLOCK ({master.getType()})")

    signals = {}
    supplies = {}
    shapeless = []
    for mterm in master.getMTerms():
        name = mterm.getName()
        if mterm.getSigType() in ("POWER", "GROUND"):
            supplies[name] = mterm.getSigType()
            continue
        signals[name] = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}.get(mterm.getIoType(), mterm.getIoType())
        if not any(mpin.getGeometry() for mpin in mterm.getMPins()):
            shapeless.append(name)
    compare_ports(signals, ports, path.name)
    check(not shapeless, f"{path.name} pins all have shapes; without {shapeless[:5]}")
    check(sorted(supplies.values()) == ["GROUND", "POWER"], f"{path.name} has one power and one ground pin {supplies}")
    return supplies


def check_netlist(design, path, top, ports):
    print(f"check_views: netlist {path}", flush=True)
    if not path.exists():
        check(False, f"{path} exists")
        return
    design.readVerilog(str(path))
    design.link(top)
    block = design.getBlock()
    check(block is not None and block.getName() == top, f"{path.name} links with module {top} on top")
    if block is None:
        return
    found = {}
    for bterm in block.getBTerms():
        found[bterm.getName()] = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}.get(bterm.getIoType(), bterm.getIoType())
    compare_ports(found, ports, path.name)
    physical = [inst.getName() for inst in block.getInsts() if not any(
        mterm.getSigType() not in ("POWER", "GROUND") for mterm in inst.getMaster().getMTerms())]
    check(not physical, f"{path.name} holds no physical-only cells; found {physical[:3]}")
    print(f"check_views: {path.name} has {len(block.getInsts())} instances", flush=True)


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


def self_test(args):
    """Run the check on the views as built, which must pass, then on broken copies, which must each fail."""
    breaks = [
        (None, "the views as built", None),
        ("kvpf_ss.lib", "a Liberty port renamed", lambda text: text.replace('pin("seq_tlast")', 'pin("seq_tlast_x")', 1)),
        ("kvpf_ff.lib", "a Liberty port turned", lambda text: re.sub(
            r'(pin\("iss0_valid"\) \{\s*direction : )output', r"\1input", text, count=1)),
        ("kvpf.lef", "a LEF of the wrong size", lambda text: re.sub(
            r"SIZE ([0-9.]+) BY", lambda m: f"SIZE {float(m[1]) + 0.216:.3f} BY", text, count=1)),
        ("kvpf.lef", "a LEF pin left out", lambda text: re.sub(
            r"  PIN seq_tvalid\n.*?  END seq_tvalid\n", "", text, count=1, flags=re.S)),
        ("kvpf.v", "a netlist port turned", lambda text: text.replace(" input seq_tlast;", " output seq_tlast;", 1)),
        ("kvpf.gds", "a GDS with a via lost", None),
    ]
    script = Path(__file__).resolve()
    openroad = shutil.which("openroad")
    outcomes = []
    for name, what, change in breaks:
        with tempfile.TemporaryDirectory(prefix="check_views_") as scratch:
            # Link the good views and write the broken one in their place
            views = Path(scratch) / "views"
            views.mkdir()
            for view in args.views.iterdir():
                (views / view.name).symlink_to(view.resolve())
            gds = Path(scratch) / "kvpf.gds"
            if name is None:
                gds.symlink_to(args.gds.resolve())
            elif change is None:
                layout = kdb.Layout()
                layout.read(str(args.gds))
                via = next(cell for cell in layout.each_cell() if cell.name.startswith("VIA_") and not cell.is_empty())
                via.clear_shapes()
                layout.write(str(gds))
            else:
                gds.symlink_to(args.gds.resolve())
                target = views / name
                original = target.read_text()
                broken = change(original)
                if broken == original:
                    sys.exit(f"check_views: self-test could not make {what} in {name}")
                target.unlink()
                target.write_text(broken)
            print(f"check_views: self-test with {what}", flush=True)
            run = subprocess.run([openroad, "-python", "-exit", str(script), "--views", str(views), "--gds", str(gds),
                                  "--def", str(args.def_file), "--build", str(args.build)],
                                 capture_output=True, text=True)
            failed = [line for line in run.stdout.splitlines() if line.startswith("FAIL")]
            if name is None:
                passed = run.returncode == 0 and not failed
                outcomes.append(passed)
                print(("ok    " if passed else "FAIL  ") + f"{what} pass" + (f", but {failed[0]}" if failed else ""), flush=True)
                if not passed:
                    break
                continue
            caught = run.returncode != 0 and bool(failed)
            outcomes.append(caught)
            print(("ok    " if caught else "FAIL  ") + f"{what} is refused" + (f": {failed[0]}" if failed else ""), flush=True)
    if not all(outcomes):
        print("check_views: self-test FAILED", flush=True)
        sys.exit(1)
    print("check_views: self-test passed", flush=True)


def main():
    parser = argparse.ArgumentParser(description="Check the KVPF hand-off views against the RTL and the layout")
    parser.add_argument("--views", type=Path, default=PROJECT / "build" / "kvpf" / "views")
    parser.add_argument("--gds", type=Path, default=PROJECT / "build" / "kvpf" / "final" / "kvpf.gds")
    parser.add_argument("--def", dest="def_file", type=Path, required=True)
    parser.add_argument("--build", type=Path, default=PROJECT / "build" / "kvpf")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    if args.self_test:
        self_test(args)
        return

    top, ports, clocks = rtl_ports()
    print(f"check_views: {top} has {len(ports)} port bits in the RTL", flush=True)
    variables = orfs_variables(args.build)
    tech = Tech()
    for lef in [variables["TECH_LEF"], variables["SC_LEF"]] + variables["ADDITIONAL_LEFS"].split():
        tech.readLef(lef)
    print(f"check_views: reading {args.def_file}", flush=True)
    die, masters, used_vias = wiring_vias(args.def_file, tech)
    if die is None:
        sys.exit(f"check_views: no DIEAREA in {args.def_file}")
    supplies = check_lef(tech, args.views / f"{top}.lef", top, ports, die)
    design = Design(tech)
    check_netlist(design, args.views / f"{top}.v", top, ports)
    latency = {}
    for corner in ("ss", "ff"):
        latency[corner] = check_liberty(design, args.views / f"{top}_{corner}.lib", f"{top}_{corner}", top, ports,
                                        supplies, clocks)

    # A fast model written with the slow corner loaded takes the slow delays
    for clock in clocks:
        if clock in latency["ss"] and clock in latency["ff"]:
            slow, fast = latency["ss"][clock], latency["ff"][clock]
            check(fast < slow, f"{clock} insertion delay {fast:.1f} ps in the fast model, below {slow:.1f} ps in the slow")

    spef = args.views / f"{top}.spef"
    nets = 0
    if spef.exists():
        with open(spef) as text:
            header = text.read(4096)
            text.seek(0)
            nets = sum(1 for line in text if line.startswith("*D_NET"))
    check(spef.exists() and f'*DESIGN "{top}"' in header and nets > 0, f"{spef.name} is a SPEF of {top} with {nets} nets")
    sdc = args.views / f"{top}.sdc"
    check(sdc.exists() and "set_propagated_clock" in sdc.read_text(), f"{sdc.name} has propagated clocks")

    check_gds(args.gds, top, die, masters, used_vias, variables.get("GDS_ALLOW_EMPTY", ""))

    if FAILURES:
        print(f"check_views: FAILED, {len(FAILURES)} checks", flush=True)
        sys.exit(1)
    print("check_views: passed", flush=True)


main()
