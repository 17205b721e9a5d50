# Layout picture

import argparse
import glob
import os
import re
import struct
import sys
import zlib
from collections import Counter, defaultdict

import numpy
import klayout.db as kdb
import klayout.lay as lay


def report(message):
    print(f"image: {message}", flush=True)


def fail(message):
    print(f"image: error: {message}", file=sys.stderr, flush=True)
    sys.exit(1)


def read_lef(path, macros, own):
    name = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) == 2:
                name = words[1]
                macros[name] = {"class": "", "size": None, "own": own}
            elif name and words[0] == "CLASS":
                macros[name]["class"] = " ".join(word for word in words[1:] if word != ";")
            elif name and words[0] == "SIZE" and len(words) >= 4:
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "END" and words[1:2] == [name]:
                name = None


point = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)")
connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
placement = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")


def read_def(path):
    design = {"name": None, "units": 1000, "die": None, "cells": [], "keepouts": [], "nets": []}
    section = None
    statement = ""
    net = None
    complete = False
    with open(path) as definition:
        for line in definition:
            text = line.strip()
            if not text:
                continue
            words = text.split()

            # Header and section boundaries
            if section is None:
                if words[0] == "DESIGN":
                    design["name"] = words[1]
                elif words[0] == "UNITS":
                    design["units"] = int(words[3])
                elif words[0] == "DIEAREA":
                    corners = [tuple(map(int, match)) for match in point.findall(text)]
                    xs = [corner[0] for corner in corners]
                    ys = [corner[1] for corner in corners]
                    design["die"] = (min(xs), min(ys), max(xs), max(ys))
                elif words[0] in ("COMPONENTS", "BLOCKAGES", "NETS"):
                    section = words[0]
                elif words[0] == "END" and words[1:2] == ["DESIGN"]:
                    complete = True
                continue
            if words[0] == "END" and words[1:2] == [section]:
                if net is not None:
                    design["nets"].append(net)
                section = None
                net = None
                continue

            # Components, one statement up to its semicolon
            if section == "COMPONENTS":
                statement += " " + text
                if not text.endswith(";"):
                    continue
                fields = statement.split()
                statement = ""
                found = placement.search(" ".join(fields))
                if fields[0] == "-" and found:
                    design["cells"].append((fields[1].replace("\\", ""), fields[2], int(found.group(2)),
                                            int(found.group(3)), found.group(4)))

            # Placement blockages form the keep-out; layer blockages alone, such as the M6 clearance round the
            # lanes, are left out
            elif section == "BLOCKAGES":
                if "PLACEMENT" not in words:
                    continue
                for first, second in zip(*[iter(point.findall(text))] * 2):
                    box = (int(first[0]), int(first[1]), int(second[0]), int(second[1]))
                    if box not in design["keepouts"]:
                        design["keepouts"].append(box)

            # Net connections only, the routes are skipped
            elif section == "NETS":
                if words[0] == "-":
                    if net is not None:
                        design["nets"].append(net)
                    net = []
                    collecting = True
                    text = text[1:].split(None, 1)[1] if len(words) > 2 else ""
                if net is not None and collecting:
                    head = re.split(r"[+;]", text, maxsplit=1)
                    net.extend(cell.replace("\\", "") for cell, pin in connection.findall(head[0])
                               if cell != "PIN")
                    if len(head) > 1:
                        collecting = False

    if not complete:
        fail(f"{path} has no END DESIGN line, so it is truncated or still being written")
    if design["die"] is None or not design["cells"]:
        fail(f"{path} has no DIEAREA or no placed components")
    return design


# Instance names to units
clock_names = re.compile(r"^(clkbuf|clkload|clkdelay|clkinv|delaybuf|cts)")
hold_names = re.compile(r"^hold\d+$")
buffer_names = re.compile(r"^(place|wire|rebuffer|load_slew|input|output|split|fanout|max_cap|max_length)\d+$"
                          r"|^scan_(in|out)_buffer_\d+$")


def generate_blocks(cells):
    children = defaultdict(set)
    for name, *_ in cells:
        parts = name.split(".")
        if len(parts) > 2 and re.search(r"\[\d+\]$", parts[0]):
            children[re.sub(r"\[\d+\]", "[n]", parts[0])].add(parts[1])
    return {block for block, names in children.items() if len(names) > 1}


def unit_name(name, split):
    parts = name.split(".")
    if len(parts) < 2:
        return None
    head = re.sub(r"\[\d+\]", "[n]", parts[0])
    if head in split and len(parts) > 2:
        return head + "." + re.sub(r"\[\d+\]", "[n]", parts[1])
    return head


def classify(design, macros):
    glue = design["name"]
    split = generate_blocks(design["cells"])
    kinds = {}
    unit_of = {}
    for name, master, *_ in design["cells"]:
        macro = macros[master]
        if macro["class"].startswith(("CORE SPACER", "CORE WELLTAP", "ENDCAP", "CORE ANTENNACELL")) \
           or master.startswith(("FILLER", "DECAP", "TAPCELL")):
            kinds[name] = "fill"
        elif macro["class"].startswith("BLOCK"):
            kinds[name] = "block" if macro["own"] else "memory"
        elif master.startswith(("ICG", "CKINV")) or clock_names.match(name):
            kinds[name] = "clock"
        elif hold_names.match(name):
            kinds[name] = "hold"
        elif buffer_names.match(name):
            kinds[name] = "buffer"
        else:
            kinds[name] = "logic"
        if kinds[name] in ("logic", "memory", "hold", "buffer"):
            unit_of[name] = unit_name(name, split) or (glue if "$" in name and kinds[name] == "logic" else None)

    # Spread units over the netlist
    # Most gates carry flat names after synthesis, so each unnamed gate or buffer takes the unit that is most
    # common among its labelled neighbours, round by round outward from the named registers and memories.
    # Nets of more than 32 pins (resets, scan enable, ties) are skipped because they join every unit.
    neighbours = defaultdict(list)
    for pins in design["nets"]:
        members = [cell for cell in set(pins) if cell in unit_of]
        if 1 < len(members) <= 32:
            weight = 1.0 / (len(members) - 1)
            for cell in members:
                neighbours[cell].append((members, weight))
    pending = {cell for cell, unit in unit_of.items() if unit is None}
    rounds = 0
    while pending:
        votes = {}
        for cell in pending:
            tally = Counter()
            for members, weight in neighbours[cell]:
                for other in members:
                    if unit_of[other] is not None:
                        tally[unit_of[other]] += weight
            if tally:
                votes[cell] = max(sorted(tally), key=tally.get)
        if not votes:
            break
        unit_of.update(votes)
        pending -= votes.keys()
        rounds += 1
    for cell in pending:
        unit_of[cell] = glue
    report(f"{glue}: {len(unit_of) - len(pending)} cells given a unit in {rounds} rounds, {len(pending)} unreached")
    return kinds, unit_of


# Cell boxes in database units, after the DEF orientation
turns = {"N": kdb.Trans.R0, "S": kdb.Trans.R180, "E": kdb.Trans.R270, "W": kdb.Trans.R90,
         "FN": kdb.Trans.M90, "FS": kdb.Trans.M0, "FE": kdb.Trans.M135, "FW": kdb.Trans.M45}


def placed(macro, x, y, orient, per_micron):
    width, height = (round(size * per_micron) for size in macro["size"])
    turn = turns[orient]
    outline = turn * kdb.Box(0, 0, width, height)
    return kdb.Trans(x - outline.left, y - outline.bottom) * turn, kdb.Box(0, 0, width, height)


# Colours
top_palette = ([0x2EC4B6, 0x8DB600, 0x4B2C8F, 0x1F3A93, 0xF99379, 0x882D17, 0x9E9A00], 0xC2B280)
lane_palette = ([0x0067A5, 0xF38400, 0x008856, 0xBE0032, 0x875692, 0xF3C300, 0xA1CAF1, 0xE68FAC,
                 0xB3446C, 0x00B3B3], 0x6B4226)
greys = {"clock": (0x3C3C3C, "clock tree and gates"), "buffer": (0x8C8C8C, "repair and port buffers"),
         "hold": (0xC0C0C0, "hold buffers")}


def unit_colours(design, kinds, unit_of, macros, palette):
    area = Counter()
    for name, master, *_ in design["cells"]:
        if kinds[name] in ("logic", "memory"):
            width, height = macros[master]["size"]
            area[unit_of[name]] += width * height
    total = sum(area.values())

    # Fold units under one percent of the logic and memory area into the level's own logic, to keep the legend short
    glue = design["name"]
    small = sorted(unit for unit, value in area.items() if unit != glue and value < 0.01 * total)
    if small:
        report(f"{glue}: {', '.join(small)} drawn with {glue}'s own logic")
    named = sorted(unit for unit in area if unit != glue and unit not in small)
    if len(named) > len(palette[0]):
        fail(f"{glue} has {len(named)} units, more than the {len(palette[0])} colours set for it")
    colours = {unit: palette[0][index] for index, unit in enumerate(named)}
    colours[glue] = palette[1]
    for unit in small:
        colours[unit] = colours[glue]
    legend = [(colours[unit], unit) for unit in named] + [(colours[glue], f"{glue} logic")]
    return colours, legend


def draw_level(cell, design, macros, kinds, unit_of, colours, layers, blocks):
    for name, master, x, y, orient in design["cells"]:
        kind = kinds[name]
        if kind == "fill":
            continue
        transform, box = placed(macros[master], x, y, orient, design["units"])
        if kind == "block":
            cell.shapes(layers["outline"]).insert(transform * box)
            if master in blocks:
                cell.insert(kdb.CellInstArray(blocks[master].cell_index(), transform))
            continue
        if kind == "memory":
            colour = colours.get(unit_of[name], colours[design["name"]])
            cell.shapes(layers[("memory", colour)]).insert(transform * box)
            continue
        key = kind if kind in greys else colours[unit_of[name]]
        cell.shapes(layers[key]).insert(transform * box)
    for box in design["keepouts"]:
        cell.shapes(layers["keepout"]).insert(kdb.Box(*box))
    cell.shapes(layers["outline"]).insert(kdb.Box(*design["die"]))


def main():
    parser = argparse.ArgumentParser(description="Draws a placed or final layout with its cells coloured by unit.")
    parser.add_argument("definition", help="DEF of the level")
    parser.add_argument("picture", help="PNG to write")
    parser.add_argument("lefs", nargs="*", help="abstracts of the level's own blocks")
    parser.add_argument("--block", action="append", default=[], metavar="MASTER=DEF",
                        help="draw the contents of a hardened block from its own DEF")
    parser.add_argument("--height", type=int, default=780, help="largest side of the die in pixels")
    options = parser.parse_args()

    # Check the inputs
    if not os.environ.get("FLOW_HOME"):
        fail("FLOW_HOME is not set, so the kit's LEF files cannot be found")
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    kit = ([os.path.join(platform, "asap7_tech_1x_201209.lef")]
           + sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef")))
           + [os.path.join(platform, name) for name in ("fakeram_256x128.lef", "fakeram7_64x28.lef")])
    blocks = {}
    for entry in options.block:
        master, separator, path = entry.partition("=")
        if not separator or not master:
            fail(f"--block takes MASTER=DEF, not {entry}")
        blocks[master] = path
    for path in [options.definition] + kit + options.lefs + list(blocks.values()):
        if not os.path.isfile(path):
            fail(f"input {path} is missing")
    picture = os.path.abspath(options.picture)
    if not os.path.isdir(os.path.dirname(picture)):
        fail(f"folder for {options.picture} is missing")

    # Read the abstracts
    macros = {}
    for path in kit:
        read_lef(path, macros, False)
    for path in options.lefs:
        read_lef(path, macros, True)
    report(f"read {len(macros)} macros from {len(kit) + len(options.lefs)} LEF files")

    # Read the level and the blocks drawn inside it
    report(f"reading {options.definition}")
    design = read_def(options.definition)
    report(f"{design['name']}: {len(design['cells'])} cells, {len(design['nets'])} nets, "
           f"{len(design['keepouts'])} keep-out areas")
    inner = {}
    for master, path in blocks.items():
        report(f"reading {path} for {master}")
        inner[master] = read_def(path)
        if inner[master]["name"] != master:
            fail(f"{path} holds {inner[master]['name']}, not {master}")
    for level in [design] + list(inner.values()):
        missing = Counter(master for _, master, *_ in level["cells"] if macros.get(master, {}).get("size") is None)
        if missing:
            names = ", ".join(f"{master} ({count})" for master, count in missing.most_common(5))
            fail(f"{level['name']} uses macros that no LEF file given defines: {names}")
    for master, level in inner.items():
        if master not in macros or not macros[master]["own"]:
            fail(f"--block {master} has no abstract among the LEF files given")
        die = level["die"]
        width, height = macros[master]["size"]
        if (die[2] - die[0], die[3] - die[1]) != (round(width * level["units"]), round(height * level["units"])):
            fail(f"{master}'s DEF die does not match its abstract's size {width} x {height} um")
        if level["units"] != design["units"]:
            fail(f"{master}'s DEF has {level['units']} units a micron, the level has {design['units']}")

    # Units and colours
    kinds, unit_of = classify(design, macros)
    outlines = sorted({master for name, master, *_ in design["cells"] if kinds[name] == "block"})
    colours, legend = unit_colours(design, kinds, unit_of, macros, top_palette if outlines else lane_palette)
    inner_colours = {}
    inner_legend = []
    for master, level in inner.items():
        level["kinds"], level["unit_of"] = classify(level, macros)
        inner_colours[master], rows = unit_colours(level, level["kinds"], level["unit_of"], macros, lane_palette)
        inner_legend.append((master, rows))

    # One layer a colour, drawn in list order so later layers lie on top
    layout = kdb.Layout()
    layout.dbu = 1.0 / design["units"]
    styles = []
    layers = {}

    def layer(key, fill, frame, dither, width=1):
        layers[key] = layout.layer(len(styles) + 1, 0)
        styles.append((len(styles) + 1, fill, frame, dither, width))

    every_colour = list(colours.values()) + [colour for table in inner_colours.values() for colour in table.values()]
    for colour in dict.fromkeys(every_colour):
        layer(colour, colour, colour, 0)
    for kind, (colour, _) in greys.items():
        layer(kind, colour, colour, 0)
    for colour in dict.fromkeys(every_colour):
        layer(("memory", colour), colour, 0x202020, 4, 2)
    layer("keepout", 0xD00000, 0xD00000, 9, 2)
    layer("outline", 0x000000, 0x000000, 1, 2)
    layer("swatch", 0xFFFFFF, 0x000000, 1, 1)
    layer("text", 0xFFFFFF, 0xFFFFFF, 1)

    # Blocks first, so the level can place them
    block_cells = {}
    for master, level in inner.items():
        block_cells[master] = layout.create_cell(master)
        draw_level(block_cells[master], level, macros, level["kinds"], level["unit_of"], inner_colours[master],
                   layers, {})
    top = layout.create_cell(design["name"])
    draw_level(top, design, macros, kinds, unit_of, colours, layers, block_cells)

    # Legend right of the die, sized in pixels
    left, bottom, right, upper = design["die"]
    scale = options.height / max(right - left, upper - bottom)
    entries = []
    if inner:
        entries.append(("heading", None, f"{design['name']} units"))
    entries += [("unit", colour, text) for colour, text in legend]
    for master, rows in inner_legend:
        entries.append(("heading", None, f"{master} units"))
        entries += [("unit", colour, text) for colour, text in rows]
    entries.append(("heading", None, "other cells"))
    entries += [("unit", kind, text) for kind, (_, text) in greys.items()]
    example = inner_legend[0][1][0][0] if inner else legend[0][0]
    entries.append(("unit", ("memory", example), "SRAM, in its unit's colour"))
    if design["keepouts"]:
        entries.append(("unit", "keepout", "keep-out"))
    for master in outlines:
        entries.append(("unit", "outline", f"{master} outline"))
    entries.append(("note", None, "fill, decap and taps not drawn"))
    column = right + 24 / scale
    row = upper - 10 / scale
    for kind, key, text in entries:
        if kind == "heading":
            row -= 6 / scale
        if kind == "unit":
            swatch = kdb.Box(round(column), round(row - 6 / scale), round(column + 12 / scale), round(row + 6 / scale))
            top.shapes(layers[key]).insert(swatch)
            if key == "outline":
                top.shapes(layers["swatch"]).insert(swatch)
        # Labels are centred on their swatch, and the text layer's own colour is white to hide klayout's origin dot.
        label = kdb.Text(text, kdb.Trans(round(column + (16 if kind == "unit" else 0) / scale), round(row)))
        label.valign = kdb.VAlign.VAlignCenter
        top.shapes(layers["text"]).insert(label)
        row -= 18 / scale
    longest = max(len(text) for *_, text in entries)
    window = kdb.DBox(left, min(row, bottom), column + (24 + 9 * longest) / scale, upper)
    window = (window * layout.dbu).enlarged(8 / scale * layout.dbu)
    width = round(window.width() / layout.dbu * scale)
    height = round(window.height() / layout.dbu * scale)

    # Render
    report("drawing")
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("text-color", "#000000")
    view.set_config("default-font-size", "1")
    view.set_config("drawing-workers", "2")
    index = view.show_layout(layout, False)
    view.clear_layers()
    for number, fill, frame_colour, dither, line in styles:
        properties = lay.LayerProperties()
        properties.source = f"{number}/0@{index + 1}"
        properties.fill_color = fill
        properties.frame_color = frame_colour
        properties.dither_pattern = dither
        properties.width = line
        view.insert_layer(view.end_layers(), properties)
    view.select_cell(top.cell_index(), index)
    view.max_hier()
    pixels = view.get_pixels_with_options(width, height, 0, 1, 1.0, window)

    # Write an indexed PNG
    # Without oversampling the picture holds only the legend's colours and the text's, and an indexed PNG of it
    # is about a third of klayout's own RGBA file.
    raw = pixels.to_bytes()
    if len(raw) != 8 + 4 * width * height:
        fail(f"klayout returned {len(raw)} bytes for a picture of {width} x {height} px")
    buffer = numpy.frombuffer(raw, dtype="<u4", offset=8).reshape(height, width) & 0xFFFFFF
    shades, indices = numpy.unique(buffer, return_inverse=True)
    if len(shades) > 256:
        fail(f"picture has {len(shades)} colours, more than an indexed PNG holds")
    rows = numpy.zeros((height, width + 1), dtype=numpy.uint8)
    rows[:, 1:] = indices.reshape(height, width)
    palette = b"".join(int(shade).to_bytes(3, "big") for shade in shades)
    with open(picture, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        for kind, data in ((b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)), (b"PLTE", palette),
                           (b"IDAT", zlib.compress(rows.tobytes(), 9)), (b"IEND", b"")):
            png.write(struct.pack(">I", len(data)) + kind + data)
            png.write(struct.pack(">I", zlib.crc32(kind + data)))
    report(f"wrote {options.picture}, {width} x {height} px, {os.path.getsize(picture) // 1024} kB")


main()
