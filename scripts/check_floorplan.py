#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
from collections import defaultdict

EDGE_TOLERANCE_UM = 0.2
ORIENT_DEF = {"R0": "N", "MY": "FN", "MX": "FS", "R180": "S"}
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
SPEC_TOP_SIGNAL_LAYER = "M7"


def read_settings(path):
    script = (
        "source {%s}\n"
        "set names [info vars]\n"
        "set out {}\n"
        "foreach name $names {\n"
        "  if {[array exists $name] || $name in {names out env argv argv0 argc tcl_interactive}} continue\n"
        "  lappend out $name [set $name]\n"
        "}\n"
        "puts $out\n" % path
    )
    try:
        result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True)
    except (OSError, subprocess.CalledProcessError) as error:
        sys.exit("check_floorplan: cannot read the settings %s: %s" % (path, error))
    listing = tcl_list(result.stdout.strip())
    return dict(zip(listing[0::2], listing[1::2]))


def tcl_list(text):
    items = []
    position = 0
    while position < len(text):
        while position < len(text) and text[position].isspace():
            position += 1
        if position >= len(text):
            break
        if text[position] == "{":
            depth = 1
            end = position + 1
            while depth:
                if text[end] == "{":
                    depth += 1
                elif text[end] == "}":
                    depth -= 1
                end += 1
            items.append(text[position + 1:end - 1])
            position = end
        else:
            end = position
            while end < len(text) and not text[end].isspace():
                end += 1
            items.append(text[position:end].replace("\\[", "[").replace("\\]", "]"))
            position = end
    return items


def read_lef_sizes(paths):
    sizes = {}
    classes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "CLASS" and macro not in classes:
                    classes[macro] = " ".join(words[1:]).rstrip(" ;")
                elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes, classes


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    design = {"components": {}, "pins": {}, "regions": {}, "rows": [], "blockages": [],
              "nets": {}, "wire_layers": set()}
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        sys.exit("check_floorplan: %s has no UNITS" % path)
    dbu = float(units.group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(value) / dbu for value in die.groups())
    design["dbu"] = dbu

    for row in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in row.groups())
        design["rows"].append((x / dbu, y / dbu, (x + count_x * step_x) / dbu, y / dbu))

    section = section_text(text, "REGIONS")
    for line in section.split(";"):
        match = re.match(r"\s*- (\S+)((?: \( -?\d+ -?\d+ \) \( -?\d+ -?\d+ \))+)", line)
        if match:
            numbers = [int(value) / dbu for value in re.findall(r"-?\d+", match.group(2))]
            design["regions"][match.group(1)] = [tuple(numbers[i:i + 4]) for i in range(0, len(numbers), 4)]

    section = section_text(text, "COMPONENTS")
    for line in section.split(";"):
        match = re.match(r"\s*- (\S+) (\S+)(.*)", line, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        region = re.search(r"\+ REGION (\S+)", rest)
        design["components"][unescape(name)] = {
            "master": master,
            "placed": bool(place),
            "x": int(place.group(2)) / dbu if place else None,
            "y": int(place.group(3)) / dbu if place else None,
            "orient": place.group(4) if place else None,
            "region": region.group(1) if region else None,
        }

    section = section_text(text, "PINS")
    for line in section.split(";\n"):
        match = re.match(r"\s*- (\S+) \+ NET (\S+)(.*)", line, re.S)
        if not match:
            continue
        name, _, rest = match.groups()
        layer = re.search(r"\+ LAYER (\S+)", rest)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", rest)
        use = re.search(r"\+ USE (\S+)", rest)
        design["pins"][unescape(name)] = {
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(2)) / dbu if place else None,
            "y": int(place.group(3)) / dbu if place else None,
            "use": use.group(1) if use else "SIGNAL",
        }

    section = section_text(text, "BLOCKAGES")
    for match in re.finditer(r"- PLACEMENT[^;]*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", section):
        design["blockages"].append(tuple(int(value) / dbu for value in match.groups()))

    section = section_text(text, "NETS")
    for line in section.split(";\n"):
        match = re.match(r"\s*- (\S+)(.*)", line, re.S)
        if not match:
            continue
        connections = re.findall(r"\( (\S+) (\S+) \)", match.group(2))
        design["nets"][unescape(match.group(1))] = [(unescape(inst), pin) for inst, pin in connections]
        for layer in re.findall(r"(?:ROUTED|NEW) (M\d+)", match.group(2)):
            design["wire_layers"].add(layer)
    return design


def section_text(text, name):
    match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.S | re.M)
    return match.group(1) if match else ""


def overlap(a, b):
    return max(0.0, min(a[2], b[2]) - max(a[0], b[0])) * max(0.0, min(a[3], b[3]) - max(a[1], b[1]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("def_file")
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    lefs = tcl_list(settings["cell_lefs"]) + tcl_list(settings["macro_lefs"])
    sizes, classes = read_lef_sizes(lefs)
    try:
        design = read_def(arguments.def_file)
    except OSError as error:
        sys.exit("check_floorplan: cannot read %s: %s" % (arguments.def_file, error))
    failures = []
    notes = []

    def box_of(name):
        component = design["components"][name]
        width, height = sizes[component["master"]]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (component["x"], component["y"], component["x"] + width, component["y"] + height)

    unknown = sorted({c["master"] for c in design["components"].values() if c["master"] not in sizes})
    if unknown:
        failures.append("masters missing from the LEFs: %s" % ", ".join(unknown))
        report(failures, notes)
    unplaced = [name for name, c in design["components"].items() if not c["placed"]]
    if unplaced:
        failures.append("%d instances are not placed (first %s)" % (len(unplaced), unplaced[0]))
        report(failures, notes)

    # core from the rows
    if not design["rows"]:
        failures.append("the DEF has no rows")
        report(failures, notes)
    row_height = float(settings["row_height"])
    core = (min(r[0] for r in design["rows"]), min(r[1] for r in design["rows"]),
            max(r[2] for r in design["rows"]), max(r[3] for r in design["rows"]) + row_height)
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    macros = {name: c for name, c in design["components"].items() if classes.get(c["master"], "").startswith("BLOCK")}
    cells = {name: c for name, c in design["components"].items() if name not in macros}
    fillers = re.compile(r"^(FILLER|DECAP)")
    cell_area = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in cells.values()
                    if not fillers.match(c["master"]))
    macro_area = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in macros.values())

    # utilization
    low, high = (float(value) for value in tcl_list(settings["fp_utilization_range"]))
    utilization = (cell_area + macro_area) / core_area
    notes.append("utilization %.1f%% (cells %.1f um2, macros %.1f um2, core %.3f x %.3f um)"
                 % (100 * utilization, cell_area, macro_area, core[2] - core[0], core[3] - core[1]))
    if not low <= utilization <= high:
        failures.append("utilization %.1f%% is outside %.0f%% to %.0f%%" % (100 * utilization, 100 * low, 100 * high))

    # region density
    limit = float(settings["fp_region_max_density"])
    keepouts = design["blockages"]
    planned_regions = tcl_list(settings["fp_regions"])[0::2]
    for region in planned_regions:
        if region not in design["regions"]:
            failures.append("region %s is missing" % region)
    for region, boxes in design["regions"].items():
        area = sum((b[2] - b[0]) * (b[3] - b[1]) - sum(overlap(b, k) for k in keepouts) for b in boxes)
        used = 0.0
        for component in cells.values():
            if fillers.match(component["master"]):
                continue
            width, height = sizes[component["master"]]
            x = component["x"] + width / 2
            y = component["y"] + height / 2
            if any(b[0] <= x < b[2] and b[1] <= y < b[3] for b in boxes):
                used += width * height
        density = used / area if area > 0 else float("inf")
        notes.append("region %-8s density %5.1f%% (%.1f um2 of cells in %.1f um2)" % (region, 100 * density, used, area))
        if density > limit:
            failures.append("region %s is at %.1f%% density, above %.0f%%" % (region, 100 * density, 100 * limit))

    # replay macros: columns, orientations, channels and slices
    regfile_master = settings["fp_regfile_master"]
    cache_master = settings["fp_cache_master"]
    halo = float(settings["fp_macro_halo"])
    min_channel = float(settings["fp_min_row_width"])
    orients = [ORIENT_DEF[o] for o in tcl_list(settings["fp_regfile_orients"])]
    regfiles = sorted((c["x"], c["y"], name) for name, c in macros.items() if c["master"] == regfile_master)
    if len(regfiles) != 2 * len(orients):
        failures.append("expected %d %s macros, found %d" % (2 * len(orients), regfile_master, len(regfiles)))
    else:
        columns = [regfiles[2 * i:2 * i + 2] for i in range(len(orients))]
        for index, column in enumerate(columns):
            if abs(column[0][0] - column[1][0]) > 1e-3:
                failures.append("replay column %d is not one column: %s" % (index, ", ".join(n for _, _, n in column)))
            for x, y, name in column:
                if design["components"][name]["orient"] != orients[index]:
                    failures.append("%s is %s, planned %s in column %d" % (name, design["components"][name]["orient"], orients[index], index))
            bottom = min(column, key=lambda entry: entry[1])
            if abs(bottom[1] - core[1]) > 1e-3:
                failures.append("%s is not flush with the south core edge" % bottom[2])
        width = sizes[regfile_master][0]
        for left, right in ((0, 1), (2, 3)):
            channel = columns[right][0][0] - (columns[left][0][0] + width)
            if channel - 2 * halo < min_channel:
                failures.append("channel between columns %d and %d leaves %.2f um of rows, under %.1f um"
                                % (left, right, channel - 2 * halo, min_channel))
            for row in range(2):
                names = [sorted(columns[c], key=lambda entry: entry[1])[row][2] for c in (left, right)]
                slices = [re.search(r"g_slice\[(\d+)\]", n) for n in names]
                if None in slices or slices[0].group(1) != slices[1].group(1):
                    failures.append("facing macros %s and %s hold different slices" % tuple(names))
        gap = columns[2][0][0] - (columns[1][0][0] + width)
        if gap > 2 * halo:
            failures.append("middle columns are not back to back (%.2f um apart)" % gap)

    caches = [name for name, c in macros.items() if c["master"] == cache_master]
    if len(caches) != 1:
        failures.append("expected one %s, found %d" % (cache_master, len(caches)))
    else:
        cache = caches[0]
        box = box_of(cache)
        if design["components"][cache]["orient"] != ORIENT_DEF[settings["fp_cache_orient"]]:
            failures.append("%s is %s, planned %s (pins facing west)" % (cache, design["components"][cache]["orient"], ORIENT_DEF[settings["fp_cache_orient"]]))
        if core[3] - box[3] > float(settings["fp_grid"]) + 1e-3:
            failures.append("%s is not on the north core edge" % cache)
        if regfiles and box[0] < max(x for x, _, _ in regfiles) + sizes[regfile_master][0]:
            failures.append("%s is not east of the replay macro block" % cache)
        elif regfiles:
            gap = box[0] - (max(x for x, _, _ in regfiles) + sizes[regfile_master][0])
            planned_gap = float(settings["fp_cache_gap"])
            notes.append("routing gap at the cache's pin edge %.2f um" % gap)
            if gap < planned_gap - 1e-3:
                failures.append("%s stands %.2f um from the last replay column, planned %.2f um" % (cache, gap, planned_gap))

    # macros inside the core, apart, and keep-outs free of cells
    names = sorted(macros)
    for index, name in enumerate(names):
        box = box_of(name)
        if box[0] < core[0] - 1e-3 or box[1] < core[1] - 1e-3 or box[2] > core[2] + 1e-3 or box[3] > core[3] + 1e-3:
            failures.append("%s lies outside the core" % name)
        for other in names[index + 1:]:
            if overlap(box, box_of(other)) > 1e-6:
                failures.append("%s overlaps %s" % (name, other))
    intruders = defaultdict(list)
    for name in names:
        box = box_of(name)
        keepout = (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)
        for cell, component in cells.items():
            width, height = sizes[component["master"]]
            cell_box = (component["x"], component["y"], component["x"] + width, component["y"] + height)
            if overlap(keepout, cell_box) > 1e-9:
                intruders[name].append(cell)
    for name, found in intruders.items():
        failures.append("keep-out of %s holds %d cells (first %s)" % (name, len(found), found[0]))

    # pins on their edges, clk_core at the north centre, buses by sample phase
    die = design["die"]
    def edge_of(pin):
        if pin["x"] is None:
            return None
        if abs(pin["x"] - die[0]) <= EDGE_TOLERANCE_UM:
            return "west"
        if abs(pin["x"] - die[2]) <= EDGE_TOLERANCE_UM:
            return "east"
        if abs(pin["y"] - die[3]) <= EDGE_TOLERANCE_UM:
            return "north"
        if abs(pin["y"] - die[1]) <= EDGE_TOLERANCE_UM:
            return "south"
        return "inside"
    pin_edges = tcl_list(settings["pin_edges"])
    planned = {}
    for edge, patterns in zip(pin_edges[0::2], pin_edges[1::2]):
        for pattern in tcl_list(patterns):
            planned[pattern] = edge
    for name, pin in sorted(design["pins"].items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        want = next((edge for pattern, edge in planned.items() if fnmatch(name, pattern)), None)
        have = edge_of(pin)
        if want is None:
            failures.append("pin %s has no planned edge" % name)
        elif have != want:
            failures.append("pin %s is on the %s edge, planned %s" % (name, have or "no", want))
        if pin["layer"] and LAYER_ORDER.index(pin["layer"]) > LAYER_ORDER.index(SPEC_TOP_SIGNAL_LAYER):
            failures.append("pin %s is on %s, above %s" % (name, pin["layer"], SPEC_TOP_SIGNAL_LAYER))
    clock = design["pins"].get("clk_core")
    if clock and clock["x"] is not None and abs(clock["x"] - (die[0] + die[2]) / 2) > float(settings["pin_clock_gap"]) / 2:
        failures.append("clk_core is %.2f um from the north-edge centre" % (clock["x"] - (die[0] + die[2]) / 2))
    for bus in ("conv_data", "eq_data"):
        phase_y = defaultdict(list)
        for name, pin in design["pins"].items():
            match = re.fullmatch(r"%s\[(\d+)\]" % bus, name)
            if match and pin["y"] is not None:
                phase_y[(int(match.group(1)) % 64) // 8].append(pin["y"])
        for phase in range(7):
            if phase_y[phase] and phase_y[phase + 1] and min(phase_y[phase]) <= max(phase_y[phase + 1]):
                failures.append("%s phase %d is not north of phase %d" % (bus, phase, phase + 1))

    # routing layers
    signal_low, signal_high = settings["signal_layers"].split("-")
    if LAYER_ORDER.index(signal_high) > LAYER_ORDER.index(SPEC_TOP_SIGNAL_LAYER):
        failures.append("signal layers %s reach above %s" % (settings["signal_layers"], SPEC_TOP_SIGNAL_LAYER))
    clock_high = settings["clock_layers"].split("-")[1]
    if LAYER_ORDER.index(clock_high) > LAYER_ORDER.index(SPEC_TOP_SIGNAL_LAYER):
        failures.append("clock layers %s reach above %s" % (settings["clock_layers"], SPEC_TOP_SIGNAL_LAYER))
    high_wires = sorted(layer for layer in design["wire_layers"]
                        if LAYER_ORDER.index(layer) > LAYER_ORDER.index(SPEC_TOP_SIGNAL_LAYER))
    if high_wires:
        failures.append("signal wires on %s" % ", ".join(high_wires))

    # scan flops and chains
    scan_map = tcl_list(settings["scan_flop_map"])
    plain_flops = set(scan_map[0::2])
    scan_flops = set(scan_map[1::2])
    plain = [name for name, c in cells.items() if c["master"] in plain_flops or c["master"].startswith("DFF")]
    if plain:
        failures.append("%d plain flops remain (first %s)" % (len(plain), plain[0]))
    flops = {name for name, c in cells.items() if c["master"] in scan_flops}
    notes.append("%d scan flops" % len(flops))
    check_chains(design, flops, failures, notes)

    report(failures, notes)


def fnmatch(name, pattern):
    return re.fullmatch(re.escape(pattern).replace(r"\*", ".*").replace(r"\?", "."), name) is not None


OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L"}
REPEATERS = re.compile(r"^(BUF|INV|CKINV|HB)")
TIE_CELLS = re.compile(r"^TIE(HI|LO)")


def check_chains(design, flops, failures, notes):
    driver = {}
    si_net = {}
    control_nets = defaultdict(dict)
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            if inst == "PIN" and re.fullmatch(r"scan_in\[\d+\]", pin):
                driver[net] = ("PIN", pin)
            elif pin in OUTPUT_PINS:
                driver[net] = (inst, pin)
            if inst in flops and pin == "SI":
                si_net[inst] = net
            if inst in flops and pin in ("CLK", "SE", "SI"):
                control_nets[inst][pin] = net
    input_net = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            if pin == "A":
                input_net[inst] = net
    components = design["components"]

    # spare flops stay off the chains only while CLK, SE and SI are all on tie cells
    def tied(net):
        source = driver.get(net)
        return source is not None and source[0] != "PIN" and TIE_CELLS.match(components[source[0]]["master"])
    spares = {flop for flop, nets in control_nets.items() if all(tied(nets.get(pin)) for pin in ("CLK", "SE", "SI"))}
    if spares:
        notes.append("%d spare flops with CLK, SE and SI tied, exempt from the chains" % len(spares))
        flops = flops - spares
        si_net = {flop: net for flop, net in si_net.items() if flop not in spares}

    def origin(net):
        for _ in range(64):
            source = driver.get(net)
            if source is None:
                return None
            inst, _pin = source
            if inst != "PIN" and REPEATERS.match(components[inst]["master"]) and inst in input_net:
                net = input_net[inst]
                continue
            return inst if inst != "PIN" else _pin
        return None

    floating = sorted(flops - set(si_net))
    if floating:
        failures.append("%d scan flops have no SI connection (first %s)" % (len(floating), floating[0]))
        return
    previous = {flop: origin(net) for flop, net in si_net.items()}
    if all(source == flop for flop, source in previous.items()):
        notes.append("scan chains not stitched yet (each SI takes its own flop's QN)")
        return
    successor = {source: flop for flop, source in previous.items() if source in flops}
    starts = [flop for flop, source in previous.items() if source and source.startswith("scan_in")]
    seen = set()
    for start in starts:
        flop = start
        while flop and flop not in seen:
            seen.add(flop)
            flop = successor.get(flop)
    missing = flops - seen
    notes.append("%d scan chains, %d flops on them" % (len(starts), len(seen)))
    if missing:
        failures.append("%d scan flops are on no chain from scan_in (first %s)" % (len(missing), sorted(missing)[0]))


def report(failures, notes):
    for note in notes:
        print("check_floorplan: %s" % note)
    for failure in failures:
        print("check_floorplan: FAIL %s" % failure)
    if failures:
        print("check_floorplan: %d failures" % len(failures))
        sys.exit(1)
    print("check_floorplan: pass")
    sys.exit(0)


if __name__ == "__main__":
    main()
