#!/usr/bin/env python3
"""Floorplan and scan targets of mmvd_top, held against a placed DEF and the flow's settings."""

import argparse
import math
import os
import re
import sys
from collections import defaultdict

UTILIZATION_TARGET = 0.46
UTILIZATION_BAND = (0.455, 0.465)
SLVT_SHARE_MAX = 0.25
CHANNEL_MIN_UM = 7.5
HALO_UM = 1.0
HOLD_BUFFERS_PER_INPUT = 5
CLOCK_PIN_SHARE = 0.42
CLOCK_PIN_TOLERANCE_UM = 5.0
CHAINS = 16
TOP_SIGNAL_LAYER = 7
MACROS = ("fakeram_256x64", "fakeram7_128x64")
UPRIGHT = {"N": "R0", "FN": "MY"}

# Pin sides by interface: edge and the stretch of it, as shares of the outline
PIN_SIDES = [
    (r"desc_", "west", (0.0, 0.5)),
    (r"fill_", "west", (0.5, 1.0)),
    (r"org_", "south", (0.5, 1.0)),
    (r"res_", "south", (0.5, 1.0)),
    (r"ring_", "north", (0.0, 0.5)),
    (r"scan_", "north", (0.0, 0.5)),
    (r"clk$", "south", (0.0, 1.0)),
    (r"rst_n$", "south", (0.0, 1.0)),
]


def read_lef(paths):
    macros = {}
    for path in paths:
        name = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"size": (0.0, 0.0), "pins": {}, "class": ""}
                elif name and words[0] == "SIZE":
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "CLASS" and not macros[name]["class"]:
                    macros[name]["class"] = words[1]
                elif name and words[0] == "PIN":
                    pin = words[1]
                    macros[name]["pins"][pin] = {"direction": "", "use": "SIGNAL"}
                elif name and pin and words[0] == "DIRECTION":
                    macros[name]["pins"][pin]["direction"] = words[1]
                elif name and pin and words[0] == "USE":
                    macros[name]["pins"][pin]["use"] = words[1]
                elif name and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return macros


def statements(lines, start):
    """Statements of a DEF section from its first line, each joined up to its semicolon."""
    text = []
    for line in lines[start + 1:]:
        if line.startswith("END "):
            break
        text.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []


def read_def(path):
    with open(path) as handle:
        lines = handle.readlines()
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "blockages": []}
    sections = {}
    for number, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            design["dbu"] = int(words[3])
        elif words[0] == "DIEAREA":
            values = [int(value) for value in re.findall(r"-?\d+", line)]
            design["die"] = list(zip(values[0::2], values[1::2]))
        elif words[0] == "ROW":
            design["rows"].append((int(words[3]), int(words[4]), int(words[7]), int(words[9]), int(words[11])))
        elif words[0] in ("COMPONENTS", "PINS", "NETS", "BLOCKAGES") and len(words) == 3:
            sections[words[0]] = number
    for needed in ("dbu", "die"):
        if needed not in design:
            raise ValueError(f"DEF has no {needed.upper()}")
    for needed in ("COMPONENTS", "PINS", "NETS"):
        if needed not in sections:
            raise ValueError(f"DEF has no {needed} section")
    for text in statements(lines, sections["COMPONENTS"]):
        match = re.match(r"- (\S+) (\S+) .*\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
        if not match:
            match_unplaced = re.match(r"- (\S+) (\S+)", text)
            if not match_unplaced:
                raise ValueError(f"unread component: {text[:80]}")
            design["components"][match_unplaced.group(1).replace("\\", "")] = {
                "master": match_unplaced.group(2), "status": "UNPLACED", "x": 0, "y": 0, "orient": "N"}
            continue
        name, master, status, x, y, orient = match.groups()
        design["components"][name.replace("\\", "")] = {
            "master": master, "status": status, "x": int(x), "y": int(y), "orient": orient}
    for text in statements(lines, sections["PINS"]):
        match = re.match(r"- (\S+) \+ NET (\S+)", text)
        if not match:
            raise ValueError(f"unread pin: {text[:80]}")
        pin = {"special": "+ SPECIAL" in text, "layers": re.findall(r"\+ LAYER (\S+)", text)}
        placed = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
        pin["at"] = (int(placed.group(2)), int(placed.group(3))) if placed else None
        design["pins"][match.group(1).replace("\\", "")] = pin
    for text in statements(lines, sections["NETS"]):
        match = re.match(r"- (\S+)", text)
        if not match:
            raise ValueError(f"unread net: {text[:80]}")
        head = text.split(" + ")[0]
        terminals = [(comp.replace("\\", ""), pin) for comp, pin in re.findall(r"\( (\S+) (\S+) \)", head)]
        design["nets"][match.group(1).replace("\\", "")] = {
            "terminals": terminals, "layers": set(re.findall(r"(?:ROUTED|NEW) (M\d+)", text))}
    if "BLOCKAGES" in sections:
        for text in statements(lines, sections["BLOCKAGES"]):
            box = [int(value) for value in re.findall(r"\( (-?\d+) (-?\d+) \)", text) for value in value]
            design["blockages"].append({"text": text, "box": box})
    return design


def polygon_area(points):
    return abs(sum(x1 * y2 - x2 * y1 for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1]))) / 2


def box_of(component, macros, dbu):
    width, height = macros[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["x"] / dbu, component["y"] / dbu
    return (x, y, x + width, y + height)


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


class Report:
    def __init__(self):
        self.lines = []
        self.failed = 0

    def item(self, passed, name, detail):
        self.lines.append(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        self.failed += not passed


def utilization_of(design, macros, l_area):
    cells = {name: c for name, c in design["components"].items() if c["master"] in macros}
    macro_area = sum(macros[c["master"]]["size"][0] * macros[c["master"]]["size"][1]
                     for c in cells.values() if c["master"] in MACROS)
    cell_area = sum(macros[c["master"]]["size"][0] * macros[c["master"]]["size"][1] for c in cells.values()
                    if macros[c["master"]]["class"] == "CORE" and not c["master"].startswith("FILLER"))
    return (cell_area + macro_area) / l_area, cell_area, macro_area


def check(design, macros, flow_dir, report, placed=None):
    dbu = design["dbu"]
    die = [(x / dbu, y / dbu) for x, y in design["die"]]
    xs = sorted({x for x, _ in die})
    ys = sorted({y for _, y in die})
    width, height = xs[-1], ys[-1]
    components = design["components"]
    cells = {name: c for name, c in components.items() if c["master"] in macros}
    unknown = sorted({c["master"] for c in components.values() if c["master"] not in macros})
    report.item(not unknown, "views", f"masters without LEF: {unknown[:5]}" if unknown else "every master has a LEF")

    # Outline
    l_area = polygon_area(die)
    notch = (width / 2, height / 2, width, height)
    is_l = len(die) == 6 and math.isclose(l_area, 0.75 * width * height, rel_tol=1e-3)
    ratio = width / height
    report.item(is_l and abs(ratio - 1.2) < 0.01,
                "outline", f"{len(die)} vertices, W x H {width:.3f} x {height:.3f} um (W/H {ratio:.3f}), L {l_area:.0f} um2")

    macro_names = [name for name, c in cells.items() if c["master"] in MACROS]
    standard = [c for c in cells.values()
                if macros[c["master"]]["class"] == "CORE" and not c["master"].startswith("FILLER")]

    # Utilization over the L, held at placement; a later layout reports its own figure beside it
    utilization, cell_area, macro_area = utilization_of(design, macros, l_area)
    measured = f"cells {cell_area:.0f} um2, macros {macro_area:.0f} um2"
    if placed is not None:
        placed_utilization = utilization_of(placed, macros, l_area)[0]
        measured = f"at placement; {100 * utilization:.2f}% in this layout ({measured})"
        utilization = placed_utilization
    report.item(UTILIZATION_BAND[0] <= utilization <= UTILIZATION_BAND[1], "utilization",
                f"{100 * utilization:.2f}% of the L (target {100 * UTILIZATION_TARGET:.0f}%, band "
                f"{100 * UTILIZATION_BAND[0]:.1f} to {100 * UTILIZATION_BAND[1]:.1f}%) {measured}")

    # Notch
    in_notch = [name for name, c in cells.items()
                if c["status"] != "UNPLACED" and overlap(box_of(c, macros, dbu), notch)]
    rows_in_notch = 0
    for x, y, count, _, step in design["rows"]:
        row = (x / dbu, y / dbu, (x + count * step) / dbu, y / dbu + 0.27)
        rows_in_notch += overlap(row, notch)
    pins_in_notch = [name for name, pin in design["pins"].items() if pin["at"]
                     and pin["at"][0] / dbu > width / 2 + 1e-3 and pin["at"][1] / dbu > height / 2 + 1e-3]
    report.item(not in_notch and not rows_in_notch and not pins_in_notch, "notch",
                f"{len(in_notch)} instances, {rows_in_notch} rows and {len(pins_in_notch)} pins in the notch "
                f"{notch[0]:.1f}..{notch[2]:.1f} x {notch[1]:.1f}..{notch[3]:.1f} um")

    # Macros: count, upright, fixed
    expected = {"fakeram_256x64": 18, "fakeram7_128x64": 2}
    counts = {master: sum(cells[n]["master"] == master for n in macro_names) for master in MACROS}
    report.item(counts == expected, "macro count", f"{counts}")
    turned = [f"{n} {cells[n]['orient']}" for n in macro_names if cells[n]["orient"] not in UPRIGHT]
    loose = [n for n in macro_names if cells[n]["status"] != "FIXED"]
    report.item(not turned and not loose, "macro orientation",
                f"turned: {turned[:4]}, not fixed: {loose[:4]}" if turned or loose else "every macro R0 or MY and fixed")

    # Halos, pin channels and room for hold buffers
    boxes = {n: box_of(cells[n], macros, dbu) for n in macro_names}
    buffer_area = macros["BUFx2_ASAP7_75t_R"]["size"][0] * macros["BUFx2_ASAP7_75t_R"]["size"][1]
    faults = []
    narrowest = None
    for name, box in boxes.items():
        for other, other_box in boxes.items():
            if other != name and overlap(box, other_box):
                faults.append(f"{name} overlaps {other}")
        pins_west = cells[name]["orient"] == "N"
        channel = (box[0] - CHANNEL_MIN_UM, box[1], box[0], box[3]) if pins_west else (box[2], box[1], box[2] + CHANNEL_MIN_UM, box[3])
        if channel[0] < xs[0] or channel[2] > width:
            faults.append(f"{name} has its pin channel outside the die")
        for other, other_box in boxes.items():
            if other != name and overlap(channel, other_box):
                faults.append(f"{name} pin channel is closed by {other}")
        gaps = [box[0] - ob[2] if pins_west else ob[0] - box[2] for other, ob in boxes.items()
                if other != name and ob[1] < box[3] and box[1] < ob[3]
                and ((pins_west and ob[2] <= box[0]) or (not pins_west and ob[0] >= box[2]))]
        gap = min(gaps) if gaps else (box[0] if pins_west else width - box[2])
        narrowest = gap if narrowest is None else min(narrowest, gap)
        inputs = sum(1 for pin in macros[cells[name]["master"]]["pins"].values()
                     if pin["direction"] == "INPUT" and pin["use"] == "SIGNAL")
        room = min(gap, 16.0) * (box[3] - box[1])
        if room < HOLD_BUFFERS_PER_INPUT * inputs * buffer_area:
            faults.append(f"{name} has {room:.0f} um2 beside its pins for {inputs} inputs")
        halo = (box[0] - HALO_UM, box[1] - HALO_UM, box[2] + HALO_UM, box[3] + HALO_UM)
        for cell_name, cell in cells.items():
            if cell_name in boxes or cell["status"] == "UNPLACED":
                continue
            if macros[cell["master"]]["class"] != "CORE":
                continue
            x, y = cell["x"] / dbu, cell["y"] / dbu
            if halo[0] < x + 0.01 and x < halo[2] and halo[1] < y + 0.01 and y < halo[3]:
                cell_box = box_of(cell, macros, dbu)
                if overlap(cell_box, halo):
                    faults.append(f"{cell_name} stands in the halo of {name}")
                    break
    report.item(not faults, "keep-outs",
                "; ".join(faults[:6]) if faults else
                f"{HALO_UM} um halos clear, narrowest pin channel {narrowest:.1f} um, "
                f"room for {HOLD_BUFFERS_PER_INPUT} hold buffers an input")
    soft = sum("SOFT" in b["text"] for b in design["blockages"])
    report.item(soft > 0, "channel blockages", f"{soft} soft placement blockages")

    # Pin sides by interface
    misplaced = []
    checked = 0
    for name, pin in design["pins"].items():
        if pin["special"]:
            continue
        if not pin["at"]:
            misplaced.append(f"{name} unplaced")
            continue
        x, y = pin["at"][0] / dbu, pin["at"][1] / dbu
        if x < 0.5:
            edge, along = "west", y / height
        elif y < 0.5:
            edge, along = "south", x / width
        elif y > height - 0.5:
            edge, along = "north", x / width
        else:
            edge, along = "other", 0.0
        for pattern, side, (low, high) in PIN_SIDES:
            if re.match(pattern, name):
                checked += 1
                if edge != side or not (low - 1e-3 <= along <= high + 1e-3):
                    misplaced.append(f"{name} on the {edge} edge at {x:.1f},{y:.1f}")
                break
        else:
            misplaced.append(f"{name} belongs to no interface")
    for name in ("clk", "rst_n"):
        pin = design["pins"].get(name)
        if pin and pin["at"] and abs(pin["at"][0] / dbu - CLOCK_PIN_SHARE * width) > CLOCK_PIN_TOLERANCE_UM:
            misplaced.append(f"{name} at x {pin['at'][0] / dbu:.1f}, not near {CLOCK_PIN_SHARE} W")
    report.item(not misplaced and checked > 0, "pin sides",
                "; ".join(misplaced[:6]) if misplaced else f"{checked} signal pins on their interface's edge")

    # Routing layers
    settings = ""
    for file_name in sorted(os.listdir(flow_dir)):
        if file_name.endswith(".tcl"):
            with open(os.path.join(flow_dir, file_name)) as handle:
                settings += handle.read()
    ranges = re.findall(r"set_routing_layers\s+-signal\s+M(\d+)-M(\d+)", settings)
    high_pins = [name for name, pin in design["pins"].items() if not pin["special"]
                 and any(int(layer[1:]) > TOP_SIGNAL_LAYER for layer in pin["layers"] if layer.startswith("M"))]
    high_wires = [name for name, net in design["nets"].items()
                  if any(int(layer[1:]) > TOP_SIGNAL_LAYER for layer in net["layers"])]
    layers_ok = bool(ranges) and all(1 <= int(low) and int(high) <= TOP_SIGNAL_LAYER for low, high in ranges)
    report.item(layers_ok and not high_pins and not high_wires, "routing layers",
                f"flow sets signal layers {['M%s-M%s' % r for r in ranges]}, {len(high_pins)} pins and "
                f"{len(high_wires)} nets above M{TOP_SIGNAL_LAYER}")

    # Threshold flavours
    logic = [c for c in standard if not c["master"].startswith(("TAPCELL", "FILLER", "DECAP"))]
    slvt = sum(c["master"].endswith("_SL") for c in logic)
    share = slvt / len(logic) if logic else 1.0
    report.item(logic and share <= SLVT_SHARE_MAX, "SLVT share",
                f"{slvt} of {len(logic)} cells, {100 * share:.1f}% (at most {100 * SLVT_SHARE_MAX:.0f}%)")

    check_chains(design, macros, cells, report)


def check_chains(design, macros, cells, report):
    """Sixteen chains from scan_in[i] to scan_out[i]; 15 on ring_clk alone, none ending on a first stage."""
    driver = {}
    loads = defaultdict(list)
    pin_of = {}
    for net_name, net in design["nets"].items():
        for comp, pin in net["terminals"]:
            if comp == "PIN":
                pin_of[net_name] = pin.replace("\\", "")
                continue
            master = macros.get(cells.get(comp, {}).get("master", ""), {})
            direction = master.get("pins", {}).get(pin, {}).get("direction", "")
            pin_of.setdefault((comp, pin), net_name)
            if direction == "OUTPUT":
                driver[net_name] = (comp, pin)
            else:
                loads[net_name].append((comp, pin))
    net_at = {}
    for net_name, net in design["nets"].items():
        for comp, pin in net["terminals"]:
            net_at[(comp, pin)] = net_name

    flops = [n for n, c in cells.items() if c["master"].startswith("SDFH")]
    plain = [n for n, c in cells.items() if c["master"].startswith(("DFF", "DHL", "DLL"))]
    report.item(flops and not plain, "scan cells", f"{len(flops)} SDFH cells, {len(plain)} flip-flops without scan")

    def clock_port(net_name):
        for _ in range(32):
            if net_name in pin_of:
                return pin_of[net_name]
            source = driver.get(net_name)
            if not source:
                return ""
            master = cells[source[0]]["master"]
            if master.startswith("ICG"):
                net_name = net_at.get((source[0], "CLK"), "")
            elif re.match(r"(BUF|INV|CKINV|HB)", master):
                net_name = net_at.get((source[0], "A"), "")
            else:
                return ""
        return ""

    domain = {flop: clock_port(net_at.get((flop, "CLK"), "")) for flop in flops}

    def fan_in(net_name, depth):
        found = []
        if net_name in pin_of:
            found.append("port:" + pin_of[net_name])
        source = driver.get(net_name)
        if source:
            comp = source[0]
            if cells[comp]["master"].startswith("SDFH"):
                found.append(comp)
            elif depth > 0:
                for pin_name, pin in macros[cells[comp]["master"]]["pins"].items():
                    if pin["direction"] == "INPUT" and (comp, pin_name) in net_at:
                        found += fan_in(net_at[(comp, pin_name)], depth - 1)
        return found

    def first_stage(flop):
        for source in fan_in(net_at.get((flop, "D"), ""), 3):
            if source.startswith("port:") and source.endswith("rst_n"):
                return True
            if not source.startswith("port:") and domain.get(source) and domain[source] != domain[flop]:
                return True
        return False

    def reached(net_name, depth=0):
        """Scan inputs and output ports that a net reaches, through buffers and inverters."""
        scan_loads, ports = [], []
        if net_name in pin_of and driver.get(net_name) and pin_of[net_name].startswith("scan_out"):
            ports.append(pin_of[net_name])
        for comp, pin in loads[net_name]:
            master = cells[comp]["master"]
            if pin == "SI":
                scan_loads.append(comp)
            elif re.match(r"(BUF|HB|INV|CKINV)", master) and depth < 16:
                more_loads, more_ports = reached(net_at.get((comp, "Y"), ""), depth + 1)
                scan_loads += more_loads
                ports += more_ports
        return scan_loads, ports

    faults = []
    seen = set()
    lengths = []
    for chain in range(CHAINS):
        net_name = f"scan_in[{chain}]"
        if net_name not in design["nets"]:
            faults.append(f"no net {net_name}")
            continue
        order = []
        out_port = None
        for _ in range(len(flops) + 1):
            scan_loads, ports = reached(net_name)
            if len(scan_loads) != 1:
                out_port = ports[0] if len(ports) == 1 and not scan_loads else None
                break
            flop = scan_loads[0]
            if flop in seen:
                faults.append(f"chain {chain} meets {flop} twice")
                break
            seen.add(flop)
            order.append(flop)
            net_name = net_at.get((flop, "QN"), "")
        if out_port != f"scan_out[{chain}]":
            faults.append(f"chain {chain} ends at {out_port or 'no port'} after {len(order)} cells")
        if not order:
            continue
        domains = {domain[flop] for flop in order}
        wanted = {"ring_clk"} if chain == CHAINS - 1 else {"clk"}
        if domains != wanted:
            faults.append(f"chain {chain} runs on {sorted(domains)}")
        if first_stage(order[-1]):
            faults.append(f"chain {chain} ends on the synchronizer stage {order[-1]}")
        lengths.append(len(order))
    missing = len(flops) - len(seen)
    if missing:
        faults.append(f"{missing} scan cells on no chain")
    report.item(not faults, "scan chains",
                "; ".join(faults[:6]) if faults else
                f"{CHAINS} chains, {min(lengths)} to {max(lengths)} cells, every scan cell on one")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--flow", required=True, help="folder of the flow's Tcl scripts")
    parser.add_argument("--placed-def", help="placed DEF whose utilization is held, when --def is a later layout")
    parser.add_argument("--report")
    args = parser.parse_args()
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    lefs = [os.path.join(platform, name) for name in (
        "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x64.lef", "fakeram7_128x64.lef")]
    report = Report()
    try:
        macros = read_lef(lefs)
        design = read_def(args.def_file)
        placed = read_def(args.placed_def) if args.placed_def else None
        check(design, macros, args.flow, report, placed)
    except (OSError, ValueError, KeyError, ZeroDivisionError) as error:
        report.item(False, "check", f"could not run: {error}")
    text = "\n".join(report.lines) + f"\n{'FAIL' if report.failed else 'PASS'} check_floorplan: {report.failed} failed\n"
    print(text, end="")
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text)
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
