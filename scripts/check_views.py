#!/usr/bin/env python3
"""Checks the hand-off views of the routed block against its netlist and against each other."""

import argparse
import gzip
import re
import sys
from pathlib import Path

CORNER_ORDER = ["ff", "tt", "ss"]
MODE_CLOCKS = {"func": {"clk_core", "clk_sched", "pclk"}, "shift": {"scan_clk"}}
MODE_SCAN_MODE = {"func": "0", "shift": "1"}
POWER_PINS = {"VDD": "POWER", "VSS": "GROUND"}
# the fast view must lead the slow one by a clear margin, or it took the slow corner's delays
MIN_FAST_LEAD = 0.20


def netlist_ports(path, top):
    text = Path(path).read_text()
    header = re.search(r"^module\s+" + re.escape(top) + r"\b.*?;(.*?)^endmodule", text, re.S | re.M)
    if not header:
        raise ValueError(f"{path}: no module {top}")
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);",
                                               header.group(1), re.M):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = (int(value) for value in width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    return ports


def def_die(path):
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match:
                x0, y0, x1, y1 = (int(value) for value in match.groups())
                return (x1 - x0) / units, (y1 - y0) / units
    raise ValueError(f"{path}: no DIEAREA")


def def_pins(path):
    """Signal pins of the DEF, with their placed point in um."""
    text = Path(path).read_text()
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if not section:
        raise ValueError(f"{path}: no PINS section")
    pins = {}
    for entry in section.group(1).split(";\n    - ")[0:]:
        name = re.match(r"\s*-?\s*(\S+)", entry)
        placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        if name and placed and "+ SPECIAL" not in entry:
            pins[name.group(1)] = (int(placed.group(1)) / units, int(placed.group(2)) / units)
    return pins


def edge_of(point, size):
    x, y = point
    if x <= 0.2:
        return "west"
    if x >= size[0] - 0.2:
        return "east"
    if y >= size[1] - 0.2:
        return "north"
    if y <= 0.2:
        return "south"
    return "inside"


def lef_view(path, top):
    text = Path(path).read_text()
    macro = re.search(r"^MACRO\s+" + re.escape(top) + r"\s*$(.*?)^END\s+" + re.escape(top), text, re.S | re.M)
    if not macro:
        raise ValueError(f"{path}: no MACRO {top}")
    body = macro.group(1)
    centres = {}
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
    pins = {}
    for name, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
        use = re.search(r"USE\s+(\w+)", pin_body)
        shapes = len(re.findall(r"RECT", pin_body))
        first = re.search(r"RECT\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)", pin_body)
        if first:
            x0, y0, x1, y1 = (float(value) for value in first.groups())
            centres[name] = ((x0 + x1) / 2, (y0 + y1) / 2)
        pins[name] = (direction.group(1).lower() if direction else "", use.group(1) if use else "", shapes)
    return (float(size.group(1)), float(size.group(2))) if size else None, pins, centres


def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)


def liberty_view(path, top):
    """The cell's pins with direction and timing groups, and the library's nominal conditions."""
    tokens = liberty_tokens(Path(path).read_text())
    library = {}
    pins = {}
    stack = []
    position = 0
    current_pin = None
    current_timing = None
    while position < len(tokens):
        token = tokens[position]
        following = tokens[position + 1] if position + 1 < len(tokens) else ""
        if following == "(":
            close = tokens.index(")", position)
            argument = " ".join(tokens[position + 2:close]).strip('"')
            after = tokens[close + 1] if close + 1 < len(tokens) else ""
            if after == "{":
                stack.append((token, argument))
                if token == "pin" and any(group == "cell" and name == top for group, name in stack):
                    current_pin = argument
                    pins[current_pin] = {"direction": "", "timing": []}
                if token == "timing" and current_pin is not None:
                    current_timing = {"related_pin": "", "timing_type": "", "cell_rise": None}
                    pins[current_pin]["timing"].append(current_timing)
                position = close + 2
                continue
            if token == "values" and current_timing is not None and stack and stack[-1][0] == "cell_rise":
                first = tokens[position + 2].strip('"').split(",")[0]
                if current_timing["cell_rise"] is None:
                    current_timing["cell_rise"] = float(first)
            position = close + 1
            continue
        if token == "}":
            group, _ = stack.pop()
            if group == "pin":
                current_pin = None
            if group == "timing":
                current_timing = None
        elif following == ":":
            value = tokens[position + 2].strip('"')
            if len(stack) == 1:
                library[token] = value
            if current_timing is not None and stack[-1][0] == "timing" and token in ("related_pin", "timing_type"):
                current_timing[token] = value
            elif current_pin is not None and stack[-1][0] == "pin" and token == "direction":
                pins[current_pin]["direction"] = value
            position += 3
            continue
        position += 1
    return library, pins


def kit_conditions(platform_lib_dir, corner):
    """Nominal voltage and temperature of the kit's sequential library at a corner."""
    matches = sorted(Path(platform_lib_dir).glob(f"asap7sc7p5t_SEQ_RVT_{corner.upper()}_nldm_*.lib*"))
    if not matches:
        raise ValueError(f"no sequential library of corner {corner} in {platform_lib_dir}")
    opener = gzip.open if matches[0].suffix == ".gz" else open
    with opener(matches[0], "rt") as handle:
        text = handle.read(200000)
    voltage = float(re.search(r"nom_voltage\s*:\s*([\d.]+)", text).group(1))
    temperature = float(re.search(r"nom_temperature\s*:\s*(-?[\d.]+)", text).group(1))
    return voltage, temperature


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", default="bmrx")
    parser.add_argument("--views", required=True, help="folder of the views")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF, for the die size")
    parser.add_argument("--kit-libs", required=True, help="folder of the kit's NLDM Liberty")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    views = Path(args.views)
    misses = []
    lines = []

    ports = netlist_ports(views / f"{args.top}.v", args.top)
    lines.append(f"netlist ports {len(ports)}")

    # abstract
    die = def_die(args.def_file)
    size, lef_pins, lef_centres = lef_view(views / f"{args.top}.lef", args.top)
    if size is None or abs(size[0] - die[0]) > 1e-3 or abs(size[1] - die[1]) > 1e-3:
        misses.append(f"LEF size {size} differs from the die {die}")
    signal_pins = {name: value for name, value in lef_pins.items() if name not in POWER_PINS}
    if set(signal_pins) != set(ports):
        missing = sorted(set(ports) - set(signal_pins))[:5]
        extra = sorted(set(signal_pins) - set(ports))[:5]
        misses.append(f"LEF pins differ from the netlist ports (missing {missing}, extra {extra})")
    for name, (direction, _, shapes) in signal_pins.items():
        if name in ports and direction != ports[name]:
            misses.append(f"LEF pin {name} is {direction}, the netlist port {ports[name]}")
        if shapes == 0:
            misses.append(f"LEF pin {name} has no shape")
    for name, use in POWER_PINS.items():
        if name not in lef_pins or lef_pins[name][1] != use or lef_pins[name][2] == 0:
            misses.append(f"LEF has no {use.lower()} pin {name} with shapes")
    # pins by edge, with each edge's pitch, and every LEF pin where the DEF places it
    placed = def_pins(args.def_file)
    by_edge = {}
    for name in sorted(signal_pins):
        if name not in lef_centres:
            continue
        edge = edge_of(lef_centres[name], size)
        if name not in placed:
            misses.append(f"LEF pin {name} is not placed in the DEF")
        elif edge != edge_of(placed[name], size):
            misses.append(f"LEF pin {name} is on the {edge} edge, the DEF places it on the {edge_of(placed[name], size)} edge")
        elif edge in ("west", "east") and abs(lef_centres[name][1] - placed[name][1]) > 0.1:
            misses.append(f"LEF pin {name} lies at y {lef_centres[name][1]:.3f} um, the DEF places it at {placed[name][1]:.3f} um")
        elif edge in ("north", "south") and abs(lef_centres[name][0] - placed[name][0]) > 0.1:
            misses.append(f"LEF pin {name} lies at x {lef_centres[name][0]:.3f} um, the DEF places it at {placed[name][0]:.3f} um")
        by_edge.setdefault(edge, []).append(lef_centres[name])
    for edge in ("west", "east", "north", "south", "inside"):
        if edge not in by_edge:
            continue
        along = sorted(point[1] if edge in ("west", "east") else point[0] for point in by_edge[edge])
        steps = [round(b - a, 3) for a, b in zip(along, along[1:])]
        pitch = f"pitch {min(steps):.3f} um" if steps else "one pin"
        lines.append(f"pins {edge}: {len(along)}, from {along[0]:.3f} to {along[-1]:.3f} um, {pitch}")
        if edge in ("inside", "south"):
            misses.append(f"{len(along)} LEF pins lie on the {edge} of the die, which holds none")
    lines.append(f"LEF size {size[0]:.3f} x {size[1]:.3f} um, {len(signal_pins)} signal pins, "
                 f"{lef_pins.get('VDD', ('', '', 0))[2]} VDD and {lef_pins.get('VSS', ('', '', 0))[2]} VSS shapes")

    # timing models
    clock_to_output = {}
    for path in sorted(views.glob(f"{args.top}_*_*.lib")):
        mode, corner = path.stem.split("_")[-2:]
        library, pins = liberty_view(path, args.top)
        if set(pins) != set(ports):
            misses.append(f"{path.name}: pins differ from the netlist ports")
        for name, pin in pins.items():
            if name in ports and pin["direction"] != ports[name]:
                misses.append(f"{path.name}: pin {name} is {pin['direction']}, the netlist port {ports[name]}")
        voltage, temperature = kit_conditions(args.kit_libs, corner)
        if abs(float(library.get("nom_voltage", -1)) - voltage) > 1e-6 \
                or abs(float(library.get("nom_temperature", -999)) - temperature) > 1e-6:
            misses.append(f"{path.name}: {library.get('nom_voltage')} V, {library.get('nom_temperature')} C, "
                          f"the kit's {corner} corner is {voltage} V, {temperature} C")
        outputs = {}
        constrained = 0
        for name, pin in pins.items():
            for timing in pin["timing"]:
                kind = timing["timing_type"]
                if kind == "rising_edge" and timing["related_pin"] in MODE_CLOCKS[mode] \
                        and timing["cell_rise"] is not None:
                    outputs[name] = max(outputs.get(name, 0.0), timing["cell_rise"])
                if kind in ("setup_rising", "hold_rising") and timing["related_pin"] in MODE_CLOCKS[mode]:
                    constrained += 1
        if not outputs or not constrained:
            misses.append(f"{path.name}: {len(outputs)} clocked outputs and {constrained} input constraints")
        clock_to_output.setdefault(mode, {})[corner] = outputs
        worst = max(outputs.values()) if outputs else 0.0
        lines.append(f"{path.name}: {len(pins)} pins, {constrained} input constraints, "
                     f"{len(outputs)} clocked outputs, slowest clock to output {worst:.1f} ps")

    # corners in order, each written with its own delays
    for mode, corners in sorted(clock_to_output.items()):
        present = [corner for corner in CORNER_ORDER if corner in corners]
        if "ss" not in present or "ff" not in present:
            misses.append(f"{mode}: models at SS and FF are both needed, found {present}")
            continue
        for faster, slower in zip(present, present[1:]):
            common = set(corners[faster]) & set(corners[slower])
            bad = [name for name in common if corners[faster][name] >= corners[slower][name]]
            if bad:
                misses.append(f"{mode}: {len(bad)} outputs are not faster at {faster} than at {slower} "
                              f"(e.g. {sorted(bad)[0]})")
        common = set(corners["ff"]) & set(corners["ss"])
        short = [name for name in common if corners["ff"][name] > (1 - MIN_FAST_LEAD) * corners["ss"][name]]
        if short:
            misses.append(f"{mode}: {len(short)} outputs lead at FF by less than {MIN_FAST_LEAD:.0%} of SS "
                          f"(e.g. {sorted(short)[0]})")

    # constraints
    for mode, clocks in MODE_CLOCKS.items():
        path = views / f"{args.top}_{mode}.sdc"
        text = path.read_text()
        found = set(re.findall(r"create_clock -name (\S+)", text))
        if found != clocks:
            misses.append(f"{path.name}: clocks {sorted(found)}, expected {sorted(clocks)}")
        case = re.search(r"set_case_analysis (\d) \[get_ports \{scan_mode\}\]", text)
        if not case or case.group(1) != MODE_SCAN_MODE[mode]:
            misses.append(f"{path.name}: scan_mode is not held at {MODE_SCAN_MODE[mode]}")
        lines.append(f"{path.name}: clocks {' '.join(sorted(found))}")

    lines.extend(f"MISS {miss}" for miss in misses)
    lines.append(f"views check: {'FAIL' if misses else 'PASS'}")
    Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
