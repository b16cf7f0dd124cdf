#!/usr/bin/env python3
import argparse
import os
import struct
import sys
import zlib

import klayout.db as db
import klayout.lay as lay
import numpy as np

PROJECT_DIR = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PLATFORM_LEF_DIR = os.path.join(os.environ.get("FLOW_HOME") or "/opt/orfs/flow", "platforms/ihp-sg13g2/lef")
KIT_LEF_DIR = os.path.join(os.environ.get("PDK_ROOT") or "/opt/pdk", "ihp-sg13g2/libs.ref/sg13g2_sram/lef")

PALETTE = ["#1f77b4", "#ff7f0e", "#2ca02c", "#d62728", "#9467bd", "#8c564b", "#e377c2", "#bcbd22", "#17becf",
           "#393b79", "#e7ba52", "#637939", "#ad494a", "#7b4173"]
NO_UNIT_COLOUR = "#a0a0a0"
PAGE_COLOUR = "#f0f0f0"
DIE_COLOUR = "#ffffff"
INK_COLOUR = "#000000"
SUPERSAMPLE = 4
ROTATED = {"W", "E", "FW", "FE"}


class ParseError(Exception):
    pass


def rgb(colour):
    return np.array([int(colour[i:i + 2], 16) for i in (1, 3, 5)], dtype=np.float64)


# LEF SIZES
def read_lef(path, sizes):
    master = None
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            fields = line.split()
            if len(fields) >= 2 and fields[0] == "MACRO":
                master = fields[1]
                sizes[master] = {"size": None, "block": None}
            elif not master:
                continue
            elif fields[:1] == ["CLASS"] and len(fields) >= 2 and sizes[master]["block"] is None:
                sizes[master]["block"] = fields[1] == "BLOCK"
            elif fields[:1] == ["SIZE"]:
                try:
                    sizes[master]["size"] = (float(fields[1]), float(fields[3]))
                except (IndexError, ValueError):
                    raise ParseError(f"{path}:{number}: unparsed SIZE of {master}") from None
            elif fields == ["END", master]:
                if sizes[master]["size"] is None:
                    raise ParseError(f"{path}: macro {master} has no SIZE")
                master = None


# DEF COMPONENTS
def statements(lines, first_number):
    tokens, start = [], None
    for number, line in enumerate(lines, first_number):
        for token in line.replace("(", " ( ").replace(")", " ) ").replace(";", " ; ").split():
            if start is None:
                start = number
            if token == ";":
                yield start, tokens
                tokens, start = [], None
                continue
            tokens.append(token)
            # A section ends with END and its name, without a semicolon.
            if tokens[0] == "END" and len(tokens) == 2:
                yield start, tokens
                tokens, start = [], None
    if tokens:
        yield start, tokens


def read_def(path):
    design = {"name": None, "units": None, "die": None, "divider": "/", "components": []}
    expected = None
    with open(path) as handle:
        lines = iter(handle)
        number = 0
        for line in lines:
            number += 1
            fields = line.replace("(", " ( ").replace(")", " ) ").replace(";", " ; ").split()
            if not fields:
                continue
            if fields[0] == "DESIGN" and len(fields) >= 2:
                design["name"] = fields[1]
            elif fields[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                if len(fields) < 4 or not fields[3].isdigit() or int(fields[3]) == 0:
                    raise ParseError(f"{path}:{number}: unparsed UNITS line: {line.strip()}")
                design["units"] = int(fields[3])
            elif fields[0] == "DIVIDERCHAR" and len(fields) >= 2:
                design["divider"] = fields[1].strip('"')
            elif fields[0] == "DIEAREA":
                design["die"] = die_box(fields, path, number)
            elif fields[0] == "COMPONENTS":
                if len(fields) < 2 or not fields[1].isdigit():
                    raise ParseError(f"{path}:{number}: unparsed COMPONENTS line: {line.strip()}")
                expected = int(fields[1])
                read_components(lines, number + 1, path, design["components"])
                break
    if design["die"] is None:
        raise ParseError(f"{path}: no DIEAREA before the COMPONENTS section")
    if design["units"] is None:
        raise ParseError(f"{path}: no UNITS DISTANCE MICRONS statement")
    if expected is None:
        raise ParseError(f"{path}: no COMPONENTS section")
    if len(design["components"]) != expected:
        raise ParseError(f"{path}: COMPONENTS {expected} announced, {len(design['components'])} read")
    return design


def die_box(fields, path, number):
    try:
        values = [int(token) for token in fields[1:] if token not in ("(", ")", ";")]
    except ValueError:
        values = []
    if len(values) < 4 or len(values) % 2:
        raise ParseError(f"{path}:{number}: unparsed DIEAREA: {' '.join(fields)}")
    xs, ys = values[0::2], values[1::2]
    if max(xs) <= min(xs) or max(ys) <= min(ys):
        raise ParseError(f"{path}:{number}: empty DIEAREA: {' '.join(fields)}")
    return min(xs), min(ys), max(xs), max(ys)


def read_components(lines, first_number, path, components):
    for number, tokens in statements(lines, first_number):
        if tokens == ["END", "COMPONENTS"]:
            return
        if tokens[0] == "END":
            break
        if len(tokens) < 3 or tokens[0] != "-":
            raise ParseError(f"{path}:{number}: unparsed component: {' '.join(tokens)}")
        name, master = tokens[1], tokens[2]
        for index, token in enumerate(tokens):
            if token in ("PLACED", "FIXED", "COVER"):
                place = tokens[index + 1:index + 6]
                if len(place) < 5 or place[0] != "(" or place[3] != ")":
                    raise ParseError(f"{path}:{number}: unparsed placement of {name}")
                try:
                    x, y = int(place[1]), int(place[2])
                except ValueError:
                    raise ParseError(f"{path}:{number}: unparsed placement of {name}") from None
                components.append((name, master, token, x, y, place[4]))
                break
            if token == "UNPLACED":
                components.append((name, master, token, None, None, None))
                break
        else:
            components.append((name, master, "UNPLACED", None, None, None))
    raise ParseError(f"{path}: COMPONENTS section not closed by END COMPONENTS")


# UNITS
def hierarchy(name, divider):
    parts, current, escaped = [], "", False
    for char in name:
        if escaped:
            current += char
            escaped = False
        elif char == "\\":
            escaped = True
        elif char in (".", divider):
            parts.append(current)
            current = ""
        else:
            current += char
    return parts + [current]


def unit_of(name, divider):
    # Generate scopes (g_lane[1]) stay with the instance below them, so each lane is a unit of its own.
    parts = hierarchy(name, divider)[:-1]
    for index, part in enumerate(parts):
        if not part.startswith("g_"):
            return ".".join(parts[:index + 1])
    return None


# TEXT
def text_masks(labels):
    layout = db.Layout()
    layout.dbu = 0.001
    shapes = layout.create_cell("labels").shapes(layout.layer(1, 0))
    view = lay.LayoutView()
    for key, value in (("background-color", "#ffffff"), ("text-color", "#000000"), ("grid-visible", "false"),
                       ("text-font", "0"), ("text-lazy-rendering", "false"), ("cell-box-visible", "false")):
        view.set_config(key, value)
    view.show_layout(layout, False)
    view.add_missing_layers()
    view.max_hier()

    height = 48

    def render(text):
        shapes.clear()
        shapes.insert(db.Text(text, 0, 0))
        width = 9 * len(text) + 16
        view.zoom_box(db.DBox(-4, -height / 2, width - 4, height / 2))
        pixels = view.get_pixels(width, height)
        return np.array([[pixels.pixel(x, y) & 0xffffff != 0xffffff for x in range(width)] for y in range(height)])

    # The view marks the text origin with a dot below the glyphs, so only rows above it are kept, in one band for
    # every label to keep a common baseline.
    reference = render("Mgjpqy_|[]")
    inked = np.flatnonzero(reference[:height // 2 - 1].any(axis=1))
    top, bottom = inked[0], inked[-1] + 1

    masks = {}
    for text in labels:
        band = render(text)[top:bottom]
        columns = np.flatnonzero(band.any(axis=0))
        masks[text] = band[:, columns[0]:columns[-1] + 1] if len(columns) else band[:, :1]
    return masks


def magnify(mask, factor):
    return np.repeat(np.repeat(mask, factor, axis=0), factor, axis=1)


def stamp(image, mask, left, top, colour):
    left, top = max(0, left), max(0, top)
    region = image[top:top + mask.shape[0], left:left + mask.shape[1]]
    region[mask[:region.shape[0], :region.shape[1]]] = colour


def outline(image, top, left, bottom, right, width, colour):
    image[top:top + width, left:right] = colour
    image[bottom - width:bottom, left:right] = colour
    image[top:bottom, left:left + width] = colour
    image[top:bottom, right - width:right] = colour


def fitted_label(mask, height, width, largest):
    # Tall macros such as the R90 buffer macros take the name turned, and a name that fits no way is drawn small.
    for factor in range(largest, 0, -1):
        for candidate in (mask, np.rot90(mask)):
            if candidate.shape[0] * factor <= height and candidate.shape[1] * factor <= width:
                return magnify(candidate, factor)
    return mask


# PNG
def write_png(path, image):
    height, width, _ = image.shape
    rows = np.concatenate([np.zeros((height, 1), dtype=np.uint8), image.reshape(height, width * 3)], axis=1)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows.tobytes(), 6))
                  + chunk(b"IEND", b""))


# MAIN
def main():
    parser = argparse.ArgumentParser(description="Draws a placed DEF with its cells coloured by top-level unit.")
    parser.add_argument("def_file", nargs="?", default=os.path.join(PROJECT_DIR, "build/fbe/4_place.def"))
    parser.add_argument("--out", help="PNG to write (default place_units.png beside the DEF)")
    parser.add_argument("--lef", action="append", help="LEF with cell or macro sizes (repeatable)")
    parser.add_argument("--lef-dir", action="append",
                        help="folder searched for MASTER.lef when a master has no size yet (repeatable)")
    parser.add_argument("--width", type=int, default=1600, help="picture width in pixels")
    args = parser.parse_args()
    out_file = args.out or os.path.join(os.path.dirname(os.path.abspath(args.def_file)), "place_units.png")
    lef_files = args.lef or [os.path.join(PLATFORM_LEF_DIR, "sg13g2_stdcell.lef")]
    lef_dirs = args.lef_dir or [PLATFORM_LEF_DIR, KIT_LEF_DIR]

    try:
        design = read_def(args.def_file)
    except (OSError, ParseError) as error:
        sys.exit(f"unit_picture: {error}")
    placed = [component for component in design["components"] if component[2] != "UNPLACED"]
    if not placed:
        sys.exit(f"unit_picture: {args.def_file}: no placed components")

    # Masters that the LEFs given lack are looked up by name, the way the Makefile finds the SRAM LEFs.
    sizes = {}
    try:
        for lef in lef_files:
            read_lef(lef, sizes)
        for master in sorted({component[1] for component in placed} - set(sizes)):
            found = [os.path.join(folder, master + ".lef") for folder in lef_dirs
                     if os.path.exists(os.path.join(folder, master + ".lef"))]
            if found:
                read_lef(found[0], sizes)
    except (OSError, ParseError) as error:
        sys.exit(f"unit_picture: {error}")

    # SCALE
    units_per_micron = design["units"]
    die_x0, die_y0, die_x1, die_y1 = design["die"]
    margin = max(8, args.width // 80)
    text_factor = max(1, round(args.width / 800))
    die_width = args.width - 2 * margin
    scale = die_width / (die_x1 - die_x0)
    die_height = max(1, round((die_y1 - die_y0) * scale))

    # CELLS AND MACROS
    divider = design["divider"]
    units = [unit_of(component[0], divider) for component in placed]
    names = sorted(set(units) - {None})
    no_unit = len(names)
    index_of = {unit: index for index, unit in enumerate(names)}
    names.append("no unit")
    cell_count = [0] * (no_unit + 1)
    macro_count = [0] * (no_unit + 1)
    boxes, macros, unsized = [], [], set()
    for (name, master, status, x, y, orient), unit in zip(placed, units):
        index = index_of.get(unit, no_unit)
        entry = sizes.get(master)
        if entry is None and status == "FIXED":
            sys.exit(f"unit_picture: no LEF gives the size of {master} (fixed instance {name}), "
                     "give its LEF with --lef or --lef-dir")
        if entry is None:
            unsized.add(master)
            width = height = 1.0 / scale
        else:
            width, height = (value * units_per_micron for value in entry["size"])
            if orient in ROTATED:
                width, height = height, width
        if entry and entry["block"]:
            macros.append((index, x, y, width, height))
            macro_count[index] += 1
        else:
            boxes.append((index, x, y, width, height))
            cell_count[index] += 1
    if unsized:
        print(f"unit_picture: no LEF size for {len(unsized)} masters, drawn as dots: {' '.join(sorted(unsized))}")

    # Colours follow the unit names in order, so that a unit keeps its colour from one placement to the next.
    colours = np.zeros((no_unit + 2, 3))
    for index in range(no_unit):
        colours[index] = rgb(PALETTE[index % len(PALETTE)])
    colours[no_unit] = rgb(NO_UNIT_COLOUR)
    colours[no_unit + 1] = rgb(DIE_COLOUR)

    # Each cell fills its footprint on a grid four times finer than the picture, and each pixel takes the mean
    # colour of its sixteen samples, so that white space shows as a paler colour.
    fine_scale = scale * SUPERSAMPLE
    fine = np.full((die_height * SUPERSAMPLE, die_width * SUPERSAMPLE), no_unit + 1, dtype=np.int16)
    for index, x, y, width, height in boxes:
        left = int((x - die_x0) * fine_scale)
        right = max(left + 1, int((x + width - die_x0) * fine_scale))
        top = int((die_y1 - y - height) * fine_scale)
        bottom = max(top + 1, int((die_y1 - y) * fine_scale))
        fine[top:bottom, left:right] = index
    die_image = np.zeros((die_height, die_width, 3))
    for channel in range(3):
        samples = colours[:, channel][fine].reshape(die_height, SUPERSAMPLE, die_width, SUPERSAMPLE)
        die_image[:, :, channel] = samples.mean(axis=(1, 3))

    # LEGEND
    legend_labels = []
    for index in range(no_unit + 1):
        if cell_count[index] + macro_count[index] == 0:
            continue
        label = f"{names[index]}  {cell_count[index]:,}"
        if macro_count[index]:
            label += f" + {macro_count[index]} SRAM" + ("s" if macro_count[index] > 1 else "")
        legend_labels.append((index, label))
    die_microns = [(high - low) / units_per_micron for low, high in ((die_x0, die_x1), (die_y0, die_y1))]
    title = (f"{design['name'] or os.path.basename(args.def_file)} placed, {len(boxes):,} cells by unit and "
             f"{len(macros)} macro{'' if len(macros) == 1 else 's'}, "
             f"die {die_microns[0]:.1f} x {die_microns[1]:.1f} um")
    macro_names = sorted({names[macro[0]] for macro in macros})
    masks = text_masks([title] + [label for _, label in legend_labels] + macro_names)

    line_height = (masks[title].shape[0] + 6) * text_factor
    swatch = masks[title].shape[0] * text_factor
    column_width = max(masks[label].shape[1] * text_factor for _, label in legend_labels) + swatch + 2 * margin
    columns = max(1, die_width // column_width)
    legend_rows = -(-len(legend_labels) // columns)
    legend_top = margin + die_height + margin
    picture_height = legend_top + line_height * (legend_rows + 1) + margin

    # PICTURE
    image = np.empty((picture_height, args.width, 3))
    image[:, :] = rgb(PAGE_COLOUR)
    image[margin:margin + die_height, margin:margin + die_width] = die_image
    ink = rgb(INK_COLOUR)
    outline(image, margin - 1, margin - 1, margin + die_height + 1, margin + die_width + 1, 1, ink)

    # Macros are drawn over the cells as tinted boxes with a frame in their unit colour and the unit name inside.
    frame = max(2, text_factor)
    for index, x, y, width, height in macros:
        left = margin + int((x - die_x0) * scale)
        top = margin + int((die_y1 - y - height) * scale)
        right = max(margin + int((x + width - die_x0) * scale), left + 2 * frame + 1)
        bottom = max(margin + int((die_y1 - y) * scale), top + 2 * frame + 1)
        image[top:bottom, left:right] = 0.8 * rgb(DIE_COLOUR) + 0.2 * colours[index]
        outline(image, top, left, bottom, right, frame, colours[index])
        glyphs = fitted_label(masks[names[index]], bottom - top - 2 * frame - 2, right - left - 2 * frame - 2,
                              text_factor)
        stamp(image, glyphs, (left + right - glyphs.shape[1]) // 2, (top + bottom - glyphs.shape[0]) // 2, ink)

    stamp(image, magnify(masks[title], text_factor), margin, legend_top, ink)
    for position, (index, label) in enumerate(legend_labels):
        row, column = divmod(position, columns)
        left = margin + column * column_width
        top = legend_top + (row + 1) * line_height
        image[top:top + swatch, left:left + swatch] = colours[index]
        stamp(image, magnify(masks[label], text_factor), left + swatch + 3 * text_factor, top, ink)

    write_png(out_file, np.clip(np.rint(image), 0, 255).astype(np.uint8))
    for index, label in legend_labels:
        print(f"unit_picture: {label}")
    print(f"unit_picture: wrote {out_file} ({args.width} x {picture_height} px)")


if __name__ == "__main__":
    main()
