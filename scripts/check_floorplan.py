# Floorplan and scan check of the placed design

import argparse
import re
import sys
from pathlib import Path

import odb
from openroad import Design, Tech

PROJECT = Path(__file__).resolve().parent.parent
FAILURES = []


def check(ok, what):
    print(("ok    " if ok else "FAIL  ") + what, flush=True)
    if not ok:
        FAILURES.append(what)


def flow_settings():
    settings = {}
    for line in (PROJECT / "flow" / "config.mk").read_text().splitlines():
        found = re.match(r"export\s+(\w+)\s*\??=\s*(.*)$", line)
        if found:
            settings[found[1]] = found[2].strip()
    return settings


def orfs_lefs(build):
    variables = {}
    for line in (build / "orfs_vars.tcl").read_text().splitlines():
        found = re.match(r'set env\((\w+)\) "(.*)"$', line)
        if found:
            variables[found[1]] = found[2].replace("$::env(FLOW_HOME)", "/opt/orfs/flow")
    return [variables["TECH_LEF"], variables["SC_LEF"]] + variables["ADDITIONAL_LEFS"].split()


def load(path, build):
    tech = Tech()
    if path.suffix == ".def":
        for lef in orfs_lefs(build):
            tech.readLef(lef)
        design = Design(tech)
        design.readDef(str(path))
    else:
        design = Design(tech)
        design.readDb(str(path))
    return tech, design


def main():
    parser = argparse.ArgumentParser(description="Check the floorplan and scan of a KVPF layout")
    parser.add_argument("design", type=Path)
    parser.add_argument("--stage", choices=["floorplan", "placed"], default="placed")
    parser.add_argument("--build", type=Path, default=PROJECT / "build" / "kvpf")
    args = parser.parse_args()
    settings = flow_settings()

    print(f"check_floorplan: reading {args.design}", flush=True)
    session = load(args.design, args.build)
    block = session[1].getBlock()
    tech = session[0].getDB().getTech()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    core = block.getCoreArea()

    def um(value):
        return value / dbu

    insts = list(block.getInsts())
    macros = [inst for inst in insts if inst.getMaster().isBlock()]
    cells = [inst for inst in insts if not inst.getMaster().isBlock()]

    # Outline
    print("check_floorplan: outline and utilization", flush=True)
    width, height = um(die.dx()), um(die.dy())
    aspect = float(settings["CORE_ASPECT"])
    check(abs(width / height - aspect) <= 0.02 * aspect,
          f"die {width:.2f} x {height:.2f} um is {width / height:.3f}:1 with the long edges north and south (plan {aspect}:1)")

    # Utilization
    core_area = um(core.dx()) * um(core.dy())
    macro_area = sum(um(m.getMaster().getWidth()) * um(m.getMaster().getHeight()) for m in macros)
    cell_area = sum(um(c.getMaster().getWidth()) * um(c.getMaster().getHeight()) for c in cells)
    utilization = 100.0 * (cell_area + macro_area) / core_area
    start = args.build / "synth" / "synth_stat.txt"
    planned = float(settings["CORE_UTILIZATION"])
    if start.exists():
        synth_cells = synth_cell_area(start)
        starting = 100.0 * (synth_cells + macro_area) / core_area
        check(abs(starting - planned) <= 1.0,
              f"starting utilization {starting:.1f}% from the synthesized netlist (plan {planned:g}%)")
    else:
        check(False, f"no synthesis statistics at {start}")
    ceiling = float(settings["PLACE_DENSITY"]) * 100.0 + 10.0
    check(utilization <= ceiling, f"utilization {utilization:.1f}% now, cells and macros over the core (at most {ceiling:.0f}%)")

    check_macros(block, tech, macros, cells, settings, um)
    check_pins(block, macros, settings, um)
    check_scan(block, args.stage)
    check_layers(block, tech, settings)

    if FAILURES:
        print(f"check_floorplan: FAILED, {len(FAILURES)} checks", flush=True)
        sys.exit(1)
    print("check_floorplan: passed", flush=True)


def synth_cell_area(stat):
    text = stat.read_text()
    total = float(re.search(r"Chip area for module '\\kvpf': ([0-9.]+)", text)[1])
    macro = 0.0
    for count, area, name in re.findall(r"^\s+(\d+)\s+([0-9.Ee+]+)\s+(fake\w+)$", text, re.M):
        macro += float(area)
    return total - macro


def pin_edge(inst, um):
    """Side of the die that the macro's signal pins face, after its orientation."""
    master = inst.getMaster()
    xs = []
    for mterm in master.getMTerms():
        if mterm.getSigType() in ("POWER", "GROUND"):
            continue
        for mpin in mterm.getMPins():
            for box in mpin.getGeometry():
                xs.append((box.xMin() + box.xMax()) / 2)
    left = sum(1 for x in xs if x < master.getWidth() / 2)
    native = "west" if left > len(xs) / 2 else "east"
    mirrored = inst.getOrient() in ("MY", "R180")
    if mirrored:
        return "east" if native == "west" else "west"
    return native


def check_macros(block, tech, macros, cells, settings, um):
    print("check_floorplan: macros, halos, rows and taps", flush=True)
    core = block.getCoreArea()
    grid = tech.getManufacturingGrid() if tech.hasManufacturingGrid() else 1
    rows = list(block.getRows())
    row_height = rows[0].getSite().getHeight()
    site_width = rows[0].getSite().getWidth()
    halo = round(float(settings["MACRO_HALO"]) * block.getDbUnitsPerMicron())
    center_x = (core.xMin() + core.xMax()) / 2
    center_y = (core.yMin() + core.yMax()) / 2

    check(len(macros) == 14, f"{len(macros)} macros (plan 14)")
    for inst in macros:
        name = inst.getName()
        box = inst.getBBox()
        orient = inst.getOrient()
        check(orient in ("R0", "MY", "MX", "R180"), f"{name} is {orient}, never turned by 90 degrees")
        check(box.xMin() % grid == 0 and box.yMin() % grid == 0, f"{name} on the manufacturing grid")
        check((box.yMin() - core.yMin()) % row_height == 0 and (box.xMin() - core.xMin()) % site_width == 0,
              f"{name} on the row and site grid")
        check(core.xMin() <= box.xMin() and box.xMax() <= core.xMax() and core.yMin() <= box.yMin() and box.yMax() <= core.yMax(),
              f"{name} inside the core")
        facing = pin_edge(inst, um)
        master = inst.getMaster().getName()
        if master == "fakeram_256x128":
            west = box.xMin() < center_x
            flush_side = (box.xMin() - core.xMin() < site_width) if west else (core.xMax() - box.xMax() < site_width)
            check(core.yMax() - box.yMax() < row_height and flush_side,
                  f"{name} flush with the north and {'west' if west else 'east'} edges")
            check(facing == ("east" if west else "west"), f"{name} pins face inward ({facing})")
        elif master == "fakeram_256x64":
            port = int(re.search(r"g_port\\?\[(\d)", name)[1])
            west = box.xMax() <= center_x
            check(west == (port == 0) and box.yMax() <= center_y + um_to_dbu(block, 15.0),
                  f"{name} in the lower middle, {'west' if port == 0 else 'east'} of the corridor")
            check(facing == ("west" if port == 0 else "east"), f"{name} pins face port {port}'s window logic ({facing})")
        elif master == "fakeregfile_128x64":
            partner = facing_partner(inst, macros, facing)
            check(partner is not None, f"{name} pins face a shared channel with another bitmap macro ({facing})")

    # Halos: no cell inside a macro's halo
    print("check_floorplan: keep-outs", flush=True)
    intrusions = 0
    for inst in macros:
        box = inst.getBBox()
        xl, yl, xh, yh = box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo
        for cell in cells:
            if not cell.isPlaced():
                continue
            cb = cell.getBBox()
            if cb.xMin() < xh and cb.xMax() > xl and cb.yMin() < yh and cb.yMax() > yl:
                intrusions += 1
    check(intrusions == 0, f"{intrusions} cells inside macro halos of {settings['MACRO_HALO']} um")

    # Rows beside macros: none shorter than the channel minimum, each with taps
    channel_min = float(settings["CHANNEL_MIN"]) * block.getDbUnitsPerMicron()
    short = [row.getName() for row in rows if row.getBBox().dx() < channel_min]
    check(not short, f"{len(short)} rows shorter than {settings['CHANNEL_MIN']} um")
    taps = {}
    for cell in cells:
        if cell.getMaster().getType() in ("CORE_WELLTAP", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST"):
            box = cell.getBBox()
            taps.setdefault(box.yMin(), []).append((box.xMin(), box.xMax()))
    untapped = 0
    for row in rows:
        box = row.getBBox()
        inside = [t for t in taps.get(box.yMin(), []) if t[0] >= box.xMin() and t[1] <= box.xMax()]
        if len(inside) < 2:
            untapped += 1
    check(untapped == 0, f"{untapped} rows without taps at both ends")
    soft = [b for b in block.getBlockages() if b.isSoft()]
    check(len(soft) >= 4, f"{len(soft)} soft placement blockages in the bitmap channels")


def um_to_dbu(block, value):
    return round(value * block.getDbUnitsPerMicron())


def facing_partner(inst, macros, facing):
    box = inst.getBBox()
    for other in macros:
        if other is inst or other.getMaster().getName() != inst.getMaster().getName():
            continue
        ob = other.getBBox()
        if ob.yMin() != box.yMin():
            continue
        gap = ob.xMin() - box.xMax() if facing == "east" else box.xMin() - ob.xMax()
        if 0 < gap <= um_to_dbu(inst.getBlock(), 20.0):
            other_facing = pin_edge(other, None)
            if other_facing == ("west" if facing == "east" else "east"):
                return other
    return None


def check_pins(block, macros, settings, um):
    print("check_floorplan: pin sides", flush=True)
    die = block.getDieArea()
    core = block.getCoreArea()
    center_x = (core.xMin() + core.xMax()) / 2
    west_macro_bottom = min(m.getBBox().yMin() for m in macros if m.getMaster().getName() == "fakeram_256x128")
    rules = [
        (r"seq_", "north", lambda x, y: x < center_x),
        (r"alloc_", "north", lambda x, y: x > center_x),
        (r"iss0_", "south", lambda x, y: x < center_x),
        (r"iss1_", "south", lambda x, y: x > center_x),
        (r"(apb_|core_clk$|pclk$|core_rst_n$|presetn$|scan_)", "west", lambda x, y: y < west_macro_bottom),
    ]
    misplaced = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        placed, x, y = bterm.getFirstPinLocation()
        side = None
        if placed:
            edge = um_to_dbu(block, 1.0)
            if y >= die.yMax() - edge:
                side = "north"
            elif y <= die.yMin() + edge:
                side = "south"
            elif x <= die.xMin() + edge:
                side = "west"
            elif x >= die.xMax() - edge:
                side = "east"
        rule = next((r for r in rules if re.match(r[0], name)), None)
        if rule is None or side != rule[1] or not rule[2](x, y):
            misplaced.append(f"{name} ({side}, {um(x):.1f}, {um(y):.1f})")
    check(not misplaced, f"{len(misplaced)} pins off their planned side" + (": " + ", ".join(misplaced[:5]) if misplaced else ""))


def clock_root(inst):
    """Clock port behind a register's clock pin, through clock gates and buffers."""
    for _ in range(64):
        net = inst.findITerm("CLK").getNet() if inst.findITerm("CLK") else None
        if net is None:
            return None
        for bterm in net.getBTerms():
            return bterm.getName()
        driver = next((it for it in net.getITerms() if it.isOutputSignal()), None)
        if driver is None:
            return None
        inst = driver.getInst()
        if inst.findITerm("CLK") is None:
            inputs = [it for it in inst.getITerms() if it.isInputSignal()]
            if len(inputs) != 1:
                return None
            net = inputs[0].getNet()
            for bterm in net.getBTerms():
                return bterm.getName()
            driver = next((it for it in net.getITerms() if it.isOutputSignal()), None)
            if driver is None:
                return None
            inst = driver.getInst()
    return None


def check_scan(block, stage):
    print("check_floorplan: scan flip-flops and chains", flush=True)
    flops = [i for i in block.getInsts() if re.match(r"(DFF|SDF|ASYNC_DFF)", i.getMaster().getName())]
    plain = [f.getName() for f in flops if not f.getMaster().getName().startswith("SDF")]
    unexpected = [n for n in plain if not re.match(r"u_(core|apb)_reset_sync\.", n)]
    check(not unexpected, f"{len(unexpected)} flip-flops outside the reset synchronizers without a scan twin")
    scan = [f for f in flops if f.getMaster().getName().startswith("SDF")]
    loose_enable = [f.getName() for f in scan if (f.findITerm("SE").getNet() is None or f.findITerm("SE").getNet().getName() != "scan_en")]
    gates = [i for i in block.getInsts() if i.getMaster().getName().startswith("ICG")]
    loose_gates = [g.getName() for g in gates if g.findITerm("SE").getNet() is None or g.findITerm("SE").getNet().getName() != "scan_en"]
    check(not loose_enable and not loose_gates,
          f"scan_en reaches every scan flip-flop and clock gate ({len(loose_enable)} flip-flops and {len(loose_gates)} gates miss it)")
    if stage == "floorplan":
        print("note  chains are stitched after global placement and not judged here", flush=True)
        return

    chains = []
    seen = set()
    for index in range(64):
        port = block.findBTerm(f"scan_in[{index}]")
        if port is None:
            break
        chain = []
        net = port.getNet()
        while net is not None:
            nxt = next((it for it in net.getITerms() if it.getMTerm().getName() in ("SI", "D") and
                        (it.getMTerm().getName() == "SI" or it.getInst().getMaster().getName().startswith("DLL"))), None)
            if any(b.getName() == f"scan_out[{index}]" for b in net.getBTerms()) or nxt is None:
                chain_end = any(b.getName() == f"scan_out[{index}]" for b in net.getBTerms())
                break
            inst = nxt.getInst()
            if inst.getName() in seen:
                chain_end = False
                break
            seen.add(inst.getName())
            chain.append(inst)
            out = inst.findITerm("QN") or inst.findITerm("Q")
            net = out.getNet()
        chains.append((chain, chain_end))

    check(len(chains) == int(flow_settings()["SCAN_CHAINS"]), f"{len(chains)} chains (plan {flow_settings()['SCAN_CHAINS']})")
    lengths = [len([i for i in chain if i.getMaster().getName().startswith("SDF")]) for chain, _ in chains]
    check(all(end for _, end in chains), "every chain runs from its scan_in to its scan_out port")
    check(lengths and max(lengths) - min(lengths) <= 1, f"chain lengths {lengths} within one flip-flop")
    check(sum(lengths) == len(scan), f"{sum(lengths)} of {len(scan)} scan flip-flops on chains")
    tails = [chain[-1].getName() for chain, _ in chains if chain]
    check(not [t for t in tails if re.search(r"_sync\.meta", t)], "no chain ends on a synchronizer's first stage")
    if chains and chains[0][0]:
        head = chains[0][0]
        roots = [clock_root(i) if i.getMaster().getName().startswith("SDF") else "latch" for i in head]
        pclk_count = len([r for r in roots if r == "pclk"])
        latch_at = roots.index("latch") if "latch" in roots else -1
        check(pclk_count > 0 and roots[:pclk_count] == ["pclk"] * pclk_count and latch_at == pclk_count,
              f"chain 0 starts with its {pclk_count} pclk flip-flops and a lockup latch after them")
        after = [i for i in head[latch_at + 1:]] + [i for chain, _ in chains[1:] for i in chain]
        late = [i.getName() for i in after if i.getMaster().getName().startswith("SDF") and clock_root(i) == "pclk"]
        check(not late, f"{len(late)} pclk flip-flops after the lockup latch")


def check_layers(block, tech, settings):
    print("check_floorplan: routing layers", flush=True)
    top = tech.findLayer(settings["MAX_SIGNAL_LAYER"]).getRoutingLevel()
    high = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if box.getTechLayer().getRoutingLevel() > top:
                    high.append(bterm.getName())
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(net.getWire())
        while decoder.next() != odb.dbWireDecoder.END_DECODE:
            layer = decoder.getLayer()
            if layer is not None and layer.getRoutingLevel() > top:
                high.append(net.getName())
                break
    check(not high, f"{len(high)} signal pins or wires above {settings['MAX_SIGNAL_LAYER']}")


if __name__ == "__main__":
    main()
