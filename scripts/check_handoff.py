#!/usr/bin/env python3
import argparse
import mmap
import os
import re
import struct
import sys

TILE = "sq_tile"
TOP = "mouhoun_sq"
TILE_COPIES = 8
MODES = ["func", "shift"]

# The kit's nominal supply (V) and temperature (C) at each corner.
CORNERS = {"SS": (0.63, 100.0), "TT": (0.70, 25.0), "FF": (0.77, 0.0)}


# GDS
# Only the structure names and their elements and references are read.
HEADER, ENDLIB, STRNAME, ENDSTR, SNAME = 0x00, 0x04, 0x06, 0x07, 0x12
ELEMENTS = {0x08, 0x09, 0x0A, 0x0B, 0x0C, 0x15, 0x2D}  # boundary, path, sref, aref, text, node, box


def gds_string(data, start, end):
    return bytes(data[start:end]).rstrip(b"\0").decode("ascii", "replace")


def read_gds(path):
    structures = {}  # name -> {"elements": count, "references": {name: count}}
    problems = []
    with open(path, "rb") as handle, mmap.mmap(handle.fileno(), 0, access=mmap.ACCESS_READ) as data:
        size = len(data)
        offset = 0
        current = None
        ended = False
        first = True
        while offset + 4 <= size:
            length, record = struct.unpack_from(">HB", data, offset)
            if first and record != HEADER:
                problems.append("does not start with a GDS HEADER record")
                break
            first = False
            if length < 4 or offset + length > size:
                problems.append(f"record at byte {offset} has length {length}, past the end or too short")
                break
            if record == STRNAME:
                current = {"elements": 0, "references": {}}
                structures[gds_string(data, offset + 4, offset + length)] = current
            elif record == ENDSTR:
                current = None
            elif record == SNAME and current is not None:
                name = gds_string(data, offset + 4, offset + length)
                current["references"][name] = current["references"].get(name, 0) + 1
            elif record in ELEMENTS and current is not None:
                current["elements"] += 1
            elif record == ENDLIB:
                ended = True
                break
            offset += length
        if not ended and not problems:
            problems.append("ends without an ENDLIB record")
    return structures, problems


def check_gds(path, top, parts=None):
    """parts: {structure: copies placed in top}, each needing a layout of its own."""
    structures, problems = read_gds(path)
    if problems:
        return problems
    if top not in structures:
        return [f"has no structure {top}"]
    if not structures[top]["elements"]:
        problems.append(f"structure {top} is empty")
    for part, copies in (parts or {}).items():
        if part not in structures:
            problems.append(f"has no structure {part}, so its layout is not merged")
            continue
        if not structures[part]["elements"]:
            problems.append(f"structure {part} is empty, so its layout is not merged")
        placed = structures[top]["references"].get(part, 0)
        if placed != copies:
            problems.append(f"structure {top} places {part} {placed} times, not {copies}")
    undefined = sorted({name for structure in structures.values() for name in structure["references"]}
                       - structures.keys())
    if undefined:
        more = f" and {len(undefined) - 3} more" if len(undefined) > 3 else ""
        problems.append(f"references structures that it does not hold: {', '.join(undefined[:3])}{more}")
    return problems


# LEF
# OpenROAD writes one statement a line. PORT and OBS close with a bare END.
def read_lef(path, macro):
    pins = {}  # name -> {"use": USE, "layers": {layer: shapes}}
    obstructions = {}  # layer -> [(x0, y0, x1, y1)]
    found = closed = False
    size = None
    pin = None
    group = None
    layer = None
    with open(path, errors="replace") as handle:
        for line in handle:
            words = line.split("#")[0].replace(";", " ").split()
            if not words:
                continue
            keyword = words[0]
            if not found:
                found = keyword == "MACRO" and words[1:2] == [macro]
                continue
            if keyword == "END":
                if group and len(words) == 1:
                    group = None
                elif pin and words[1:2] == [pin]:
                    pin = None
                elif words[1:2] == [macro]:
                    closed = True
                    break
            elif keyword == "SIZE" and len(words) >= 4:
                size = (float(words[1]), float(words[3]))
            elif keyword == "PIN" and len(words) > 1:
                pin = words[1]
                pins[pin] = {"use": "SIGNAL", "layers": {}}
            elif keyword == "USE" and pin and len(words) > 1:
                pins[pin]["use"] = words[1]
            elif keyword in ("PORT", "OBS"):
                group = keyword
                layer = None
            elif keyword == "LAYER" and len(words) > 1:
                layer = words[1]
            elif keyword in ("RECT", "POLYGON") and group:
                if group == "PORT" and pin:
                    shapes = pins[pin]["layers"]
                    shapes[layer] = shapes.get(layer, 0) + 1
                elif group == "OBS" and keyword == "RECT":
                    x0, y0, x1, y1 = (float(value) for value in words[-4:])
                    obstructions.setdefault(layer, []).append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
    return found, closed, size, pins, obstructions


def open_bands(rectangles):
    """Heights of the gaps between the rectangles' y spans, inside their extent."""
    spans = sorted((y0, y1) for _, y0, _, y1 in rectangles)
    gaps = []
    reach = spans[0][1]
    for low, high in spans[1:]:
        if low > reach + 1e-6:
            gaps.append(low - reach)
        reach = max(reach, high)
    return gaps


def check_lef(path, macro, power_layer, open_layer=None):
    found, closed, size, pins, obstructions = read_lef(path, macro)
    if not found:
        return [f"has no MACRO {macro}"]
    problems = []
    if not closed:
        problems.append(f"has no END {macro}")
    if not size:
        problems.append("has no SIZE")
    signals = [name for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")]
    if not signals:
        problems.append("has no signal PIN")
    bare = [name for name in signals if not pins[name]["layers"]]
    if bare:
        problems.append(f"has {len(bare)} signal pins without a shape, first {bare[0]}")
    for use in ("POWER", "GROUND"):
        supplies = [name for name, pin in pins.items() if pin["use"] == use]
        if not supplies:
            problems.append(f"has no {use} pin")
        for name in supplies:
            if power_layer not in pins[name]["layers"]:
                layers = ", ".join(sorted(str(layer) for layer in pins[name]["layers"])) or "none"
                problems.append(f"{use} pin {name} has no shape on {power_layer} (layers: {layers})")
    if open_layer:
        if not obstructions.get(open_layer):
            problems.append(f"has no {open_layer} obstruction")
        elif not open_bands(obstructions[open_layer]):
            problems.append(f"leaves no band of {open_layer} open")
    return problems


# LIBERTY
def check_liberty(path, cell, corner, library):
    with open(path, errors="replace") as handle:
        text = handle.read()
    problems = []
    named = re.search(r'^\s*library\s*\(\s*"?([^")\s]+)"?\s*\)', text, re.M)
    if not named:
        problems.append("has no library group")
    elif named.group(1) != library:
        problems.append(f"is library {named.group(1)}, not {library}")
    if not re.search(r'^\s*cell\s*\(\s*"?%s"?\s*\)' % re.escape(cell), text, re.M):
        problems.append(f"has no cell ({cell})")
    if not re.search(r"^\s*pin\s*\(", text, re.M):
        problems.append("has no pin")
    if text.count("{") != text.count("}"):
        problems.append(f"has {text.count('{')} opening and {text.count('}')} closing braces")
    voltage, temperature = CORNERS[corner]
    for name, expected in (("nom_voltage", voltage), ("nom_temperature", temperature)):
        value = re.search(r"^\s*%s\s*:\s*([-\d.eE+]+)\s*;" % name, text, re.M)
        if not value:
            problems.append(f"has no {name}, so its corner is unknown")
        elif abs(float(value.group(1)) - expected) > 1e-3:
            problems.append(f"has {name} {value.group(1)}, not {expected:g} as at {corner}")
    return problems


# NETLIST
def check_netlist(path, module, parts=None):
    with open(path, errors="replace") as handle:
        text = handle.read()
    problems = []
    if not re.search(r"^\s*module\s+%s\b" % re.escape(module), text, re.M):
        problems.append(f"has no module {module}")
    if not re.search(r"^\s*endmodule\b", text, re.M):
        problems.append("has no endmodule")
    for part, copies in (parts or {}).items():
        placed = len(re.findall(r"^\s*%s\s+\S+\s*\(" % re.escape(part), text, re.M))
        if placed != copies:
            problems.append(f"instantiates {part} {placed} times, not {copies}")
    return problems


# SPEF
# The header is read up to the first net, and the last line must close it.
def check_spef(path, design):
    problems = []
    header = []
    nets = 0
    with open(path, "rb") as handle:
        for line in handle:
            if line.startswith(b"*D_NET"):
                nets += 1
                break
            header.append(line.decode("ascii", "replace"))
        handle.seek(max(0, os.path.getsize(path) - 4096))
        tail = handle.read().decode("ascii", "replace").split()
    if not header or not header[0].startswith("*SPEF"):
        problems.append("does not start with *SPEF")
    named = [line.split(None, 1)[1].strip().strip('"') for line in header
             if line.startswith("*DESIGN ") and len(line.split(None, 1)) > 1]
    if not named:
        problems.append("has no *DESIGN")
    elif named[0] != design:
        problems.append(f"is *DESIGN {named[0]}, not {design}")
    if not nets:
        problems.append("has no *D_NET")
    elif not tail or tail[-1] != "*END":
        problems.append("does not end with *END")
    return problems


# SDC
# A file that creates no clock must source one that does. A source is read
# beside the file when named through [info script], and $mode in its name
# stands for every mode.
SOURCE = re.compile(r"^\s*source\s+(.*?)\s*$")
BESIDE = re.compile(r"^\[file join \[file dirname \[info script\]\] ([^\[\]\s]+)\]$")
MODE = re.compile(r"\$(mode\b|\{mode\})")


def sdc_sources(path, line, modes):
    argument = line.split(";")[0].strip().strip('"')
    beside = BESIDE.match(argument)
    if beside:
        name = os.path.join(os.path.dirname(path), beside.group(1))
    elif argument.startswith("[") or not argument:
        return None
    elif os.path.isabs(argument):
        name = argument
    else:
        name = os.path.join(os.path.dirname(path), argument)
    names = sorted({MODE.sub(mode, name) for mode in modes})
    if any("$" in name for name in names):
        return None
    return names


def check_sdc(path, modes, depth=0):
    """Returns (problems, creates a clock)."""
    problems = []
    clocks = False
    with open(path, errors="replace") as handle:
        lines = handle.read().splitlines()
    for number, line in enumerate(lines, 1):
        if line.lstrip().startswith("#"):
            continue
        if re.match(r"^\s*create_clock\b", line):
            clocks = True
        source = SOURCE.match(line)
        if not source:
            continue
        names = sdc_sources(path, source.group(1), modes)
        if names is None:
            problems.append(f"line {number} sources a file that can't be resolved: {source.group(1)}")
            continue
        for name in names:
            if not os.path.isfile(name):
                problems.append(f"line {number} sources {name}, which is missing")
            elif name.endswith(".sdc") and depth < 4:
                inner, inner_clocks = check_sdc(name, modes, depth + 1)
                problems += [f"through {os.path.basename(name)}: {problem}" for problem in inner]
                clocks = clocks or inner_clocks
    if depth == 0 and not clocks:
        problems.append("has no create_clock and sources no file with one")
    return problems, clocks


# HAND-OFF SET
def views(level):
    """(file, check) for every view of a level."""
    top = level == TOP
    parts = {TILE: TILE_COPIES} if top else None
    found = [(f"{level}.gds", lambda path: check_gds(path, level, parts)),
             (f"{level}.lef", lambda path: check_lef(path, level, "M9" if top else "M6", None if top else "M6")),
             (f"{level}.v", lambda path: check_netlist(path, level, parts))]
    for corner in CORNERS:
        found.append((f"{level}_{corner}.lib",
                      lambda path, corner=corner: check_liberty(path, level, corner, f"{level}_{corner}")))
        if not top:
            found.append((f"{level}_{corner}_early.lib",
                          lambda path, corner=corner: check_liberty(path, level, corner, f"{level}_{corner}_early")))
        found.append((f"{level}_{corner}.spef", lambda path: check_spef(path, level)))
    sdc = [f"{level}.sdc"] if top else []
    for name in sdc + [f"{level}_{mode}.sdc" for mode in MODES]:
        found.append((name, lambda path: check_sdc(path, MODES)[0]))
    return found


def main():
    parser = argparse.ArgumentParser(description="Checks the hand-off set of both levels.")
    parser.add_argument("--dir", required=True, help="the hand-off folder, with one folder a level")
    arguments = parser.parse_args()

    checked = 0
    problems = []
    for level in (TILE, TOP):
        for name, check in views(level):
            view = f"{level}/{name}"
            path = os.path.join(arguments.dir, level, name)
            checked += 1
            if not os.path.isfile(path):
                problems.append(f"{view} is missing")
                continue
            if not os.path.getsize(path):
                problems.append(f"{view} is empty")
                continue
            try:
                problems += [f"{view} {problem}" for problem in check(path)]
            except Exception as error:
                problems.append(f"{view} can't be read: {type(error).__name__}: {error}")

    for problem in problems:
        print(f"handoff: {problem}")
    verdict = "FAIL" if problems else "PASS"
    print(f"check_handoff: {checked} views in {arguments.dir}, {len(problems)} problems: {verdict}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
