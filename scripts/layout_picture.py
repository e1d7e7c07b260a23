#!/usr/bin/env python3
import argparse
import glob
import os
import re
import struct
import sys
import zlib

import numpy

SRAM_PREFIX = "RM_IHPSG13"
NOT_LOGIC_CLASSES = {"SPACER", "WELLTAP", "ANTENNACELL", "ENDCAP"}
NOT_LOGIC_NAMES = re.compile(r"^sg13g2_(fill|decap|antenna)")
SPARE = re.compile(r"^spare_\d+_")
SUPERSAMPLE = 4
MARGIN = 6  # px of white around the die
SMOOTHING = 5.0  # um, half the side of the square over which logic cover is averaged

# PALETTE
WHITE = 0
DIE = 1
FRAME = 2
SRAM = 3
SRAM_EDGE = 4
SPARE_COLOUR = 5
GREENS = (6, 7, 8, 9)  # light to dark, by the share of a pixel that logic cells cover
PALETTE = [(0xff, 0xff, 0xff), (0x45, 0x5a, 0x64), (0x26, 0x32, 0x38), (0xef, 0x6c, 0x00), (0xbf, 0x36, 0x0c),
           (0xc2, 0x18, 0x5b), (0xc8, 0xe6, 0xc9), (0x81, 0xc7, 0x84), (0x43, 0xa0, 0x47), (0x1b, 0x5e, 0x20)]

# LEF and DEF orientations as the matrix that takes a master's (x, y) into the placed cell.
ORIENTATIONS = {"N": ((1, 0), (0, 1)), "S": ((-1, 0), (0, -1)), "FN": ((-1, 0), (0, 1)), "FS": ((1, 0), (0, -1)),
                "W": ((0, -1), (1, 0)), "E": ((0, 1), (-1, 0)), "FW": ((0, 1), (1, 0)), "FE": ((0, -1), (-1, 0))}


class PictureError(Exception):
    pass


def read_lef(paths):
    """Class and size in um of each macro, from LEF files and every LEF in a folder given."""
    files = []
    for path in paths:
        if os.path.isdir(path):
            found = sorted(glob.glob(os.path.join(path, "*.lef")))
            if not found:
                raise PictureError(f"no LEF in {path}")
            files.extend(found)
        else:
            files.append(path)
    macros = {}
    for path in files:
        name = None
        try:
            lines = open(path)
        except OSError as error:
            raise PictureError(f"cannot read LEF {path}: {error.strerror}")
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                name = words[1]
                macros[name] = {"class": None, "size": None}
            elif name is None:
                continue
            elif words[0] == "CLASS" and macros[name]["class"] is None:
                macros[name]["class"] = [word for word in words[1:] if word != ";"] or ["NONE"]
            elif words[0] == "SIZE" and len(words) >= 4 and words[2] == "BY":
                macros[name]["size"] = (float(words[1]), float(words[3].rstrip(";")))
            elif words[0] == "END" and words[1:2] == [name]:
                if macros[name]["class"] is None or macros[name]["size"] is None:
                    raise PictureError(f"{path}: macro {name} has no CLASS or no SIZE")
                name = None
    return macros


def read_def(path):
    """The design's name, die box and placed components, in um, from the head of a DEF."""
    design, scale, die, components, unplaced = None, None, None, [], 0
    statement = None
    try:
        lines = open(path)
    except OSError as error:
        raise PictureError(f"cannot read DEF {path}: {error.strerror}")
    for line in lines:
        words = line.split()
        if not words:
            continue
        if statement is None:
            if words[0] == "DESIGN":
                design = words[1]
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                scale = 1.0 / float(words[3])
            elif words[0] == "DIEAREA":
                points = [float(number) for number in re.findall(r"-?\d+(?:\.\d+)?", line)]
                xs, ys = points[0::2], points[1::2]
                die = (min(xs), min(ys), max(xs), max(ys))
            elif words[0] == "COMPONENTS":
                statement = ""
            continue
        if words[:2] == ["END", "COMPONENTS"]:
            break
        statement += " " + line.strip()
        if not statement.endswith(";"):
            continue
        fields = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*);$", statement)
        if not fields:
            raise PictureError(f"{path}: cannot parse component '{statement.strip()[:80]}'")
        place = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", fields.group(3))
        if place:
            orientation = place.group(3)
            if orientation not in ORIENTATIONS:
                raise PictureError(f"{path}: {fields.group(1)} has orientation {orientation}")
            components.append((fields.group(1), fields.group(2), int(place.group(1)), int(place.group(2)),
                               orientation))
        else:
            unplaced += 1
        statement = ""
    else:
        raise PictureError(f"{path}: no COMPONENTS section, or no END COMPONENTS")
    if design is None or scale is None or die is None:
        raise PictureError(f"{path}: no DESIGN, UNITS or DIEAREA before the components")
    die = tuple(value * scale for value in die)
    components = [(name, master, x * scale, y * scale, orientation)
                  for name, master, x, y, orientation in components]
    return design, die, components, unplaced


def place(boxes, origin, size, orientation):
    """Boxes of a master's own frame, moved into the parent as DEF places the master."""
    if len(boxes) == 0:
        return boxes
    matrix = numpy.array(ORIENTATIONS[orientation], dtype=float)
    corners = numpy.array([[0, 0], [size[0], size[1]]], dtype=float) @ matrix.T
    offset = numpy.array(origin) - corners.min(axis=0)
    low = boxes[:, 0:2] @ matrix.T + offset
    high = boxes[:, 2:4] @ matrix.T + offset
    return numpy.hstack([numpy.minimum(low, high), numpy.maximum(low, high)])


def collect(path, macros, blocks, counts):
    """Boxes of each kind in a level's DEF, relative to its die's lower-left corner, with each block's
    own DEF drawn inside its frame."""
    design, die, components, unplaced = read_def(path)
    counts["unplaced"] += unplaced
    kinds = {"logic": [], "spare": [], "sram": [], "frame": []}
    for name, master, x, y, orientation in components:
        if master not in macros:
            raise PictureError(f"{path}: {name} is a {master}, which no LEF given defines")
        kind, size = macros[master]["class"], macros[master]["size"]
        x, y = x - die[0], y - die[1]
        box = place(numpy.array([[0.0, 0.0, size[0], size[1]]]), (x, y), size, orientation)[0]
        if kind[0] == "CORE":
            if (len(kind) > 1 and kind[1] in NOT_LOGIC_CLASSES) or NOT_LOGIC_NAMES.match(master):
                counts["left out"] += 1
            elif SPARE.match(name):
                kinds["spare"].append(box)
            else:
                kinds["logic"].append(box)
        elif kind[0] == "BLOCK" and master.startswith(SRAM_PREFIX):
            kinds["sram"].append(box)
        elif kind[0] == "BLOCK":
            kinds["frame"].append(box)
            if master not in blocks:
                counts["empty blocks"] += 1
                continue
            inner_die, inner = blocks[master]
            if abs(inner_die[0] - size[0]) > 0.01 or abs(inner_die[1] - size[1]) > 0.01:
                raise PictureError(f"{master}: its DEF's die is {inner_die[0]} by {inner_die[1]} um, "
                                   f"its LEF's size {size[0]} by {size[1]} um")
            for inner_kind, inner_boxes in inner.items():
                kinds[inner_kind].extend(place(inner_boxes, (x, y), size, orientation))
        else:
            raise PictureError(f"{path}: {name} is a {master} of class {' '.join(kind)}, which is not drawn")
    arrays = {kind: numpy.array(boxes, dtype=float).reshape(-1, 4) for kind, boxes in kinds.items()}
    return design, (die[2] - die[0], die[3] - die[1]), arrays


def pixels(boxes, scale, height, minimum=0):
    """Boxes in um as pixel bounds, y down, each at least `minimum` px wide and high."""
    bounds = numpy.empty((len(boxes), 4), dtype=int)
    for axis in (0, 1):
        low, high = boxes[:, axis] * scale, boxes[:, axis + 2] * scale
        grow = numpy.maximum(0.0, minimum - (high - low)) / 2
        bounds[:, axis] = numpy.rint(low - grow)
        bounds[:, axis + 2] = numpy.maximum(numpy.rint(high + grow), bounds[:, axis] + 1)
    bounds[:, [1, 3]] = height - bounds[:, [3, 1]]
    return bounds


def covered(bounds, width, height):
    """How many boxes cover each pixel, by a summed difference image."""
    bounds = bounds.copy()
    bounds[:, [0, 2]] = numpy.clip(bounds[:, [0, 2]], 0, width)
    bounds[:, [1, 3]] = numpy.clip(bounds[:, [1, 3]], 0, height)
    steps = numpy.zeros((height + 1, width + 1), dtype=numpy.int32)
    numpy.add.at(steps, (bounds[:, 1], bounds[:, 0]), 1)
    numpy.add.at(steps, (bounds[:, 1], bounds[:, 2]), -1)
    numpy.add.at(steps, (bounds[:, 3], bounds[:, 0]), -1)
    numpy.add.at(steps, (bounds[:, 3], bounds[:, 2]), 1)
    return steps.cumsum(axis=0).cumsum(axis=1)[:height, :width]


def smooth(share, radius):
    """Mean over a square of 2 * radius + 1 px around each pixel."""
    if radius == 0:
        return share
    padded = numpy.pad(share, radius + 1, mode="edge")
    sums = padded.cumsum(axis=0).cumsum(axis=1)
    span = 2 * radius + 1
    total = sums[span:, span:] - sums[:-span, span:] - sums[span:, :-span] + sums[:-span, :-span]
    return total[:share.shape[0], :share.shape[1]] / span ** 2


def frame(image, bounds, colour, thickness):
    for left, top, right, bottom in bounds:
        image[top:top + thickness, left:right] = colour
        image[bottom - thickness:bottom, left:right] = colour
        image[top:bottom, left:left + thickness] = colour
        image[top:bottom, right - thickness:right] = colour


def write_png(path, image):
    rows = numpy.hstack([numpy.zeros((image.shape[0], 1), dtype=numpy.uint8), image])
    palette = bytes(value for colour in PALETTE for value in colour)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    header = struct.pack(">IIBBBBB", image.shape[1], image.shape[0], 8, 3, 0, 0, 0)
    with open(path, "wb") as target:
        target.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"PLTE", palette)
                     + chunk(b"IDAT", zlib.compress(rows.tobytes(), 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="picture of a level's placement: die, blocks framed, SRAMs, "
                                                 "logic cells and spare cells, without straps or wires")
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", action="extend", required=True,
                        help="LEF files or folders with every master's size")
    parser.add_argument("--block", nargs="+", action="extend", default=[],
                        help="DEF of a hardened block, drawn inside each of its instances")
    parser.add_argument("--width", type=int, default=1600, help="px across the die")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    macros = read_lef(args.lef)
    blocks = {}
    for path in args.block:
        design, size, arrays = collect(path, macros, {}, {"unplaced": 0, "left out": 0, "empty blocks": 0})
        blocks[design] = (size, arrays)
    counts = {"unplaced": 0, "left out": 0, "empty blocks": 0}
    design, size, arrays = collect(args.def_file, macros, blocks, counts)
    if len(arrays["logic"]) == 0:
        raise PictureError(f"{args.def_file}: no placed logic cell")

    scale = args.width / size[0]
    width, height = args.width, max(1, round(size[1] * scale))
    image = numpy.full((height + 2 * MARGIN, width + 2 * MARGIN), WHITE, dtype=numpy.uint8)
    die = image[MARGIN:MARGIN + height, MARGIN:MARGIN + width]

    # LOGIC CELLS
    # Cells are far below a pixel at the top, so each pixel is shaded by the share of it that
    # logic covers, counted on a finer grid.
    fine = covered(pixels(arrays["logic"], scale * SUPERSAMPLE, height * SUPERSAMPLE),
                   width * SUPERSAMPLE, height * SUPERSAMPLE) > 0
    share = fine.reshape(height, SUPERSAMPLE, width, SUPERSAMPLE).mean(axis=(1, 3))
    share = smooth(share, round(SMOOTHING * scale))
    for colour, floor in zip(GREENS, (0.0, 0.25, 0.5, 0.75)):
        die[share > floor] = colour

    # SPARE CELLS
    # A spare cell is drawn at least two pixels across, so that a cluster shows at the top.
    die[covered(pixels(arrays["spare"], scale, height, minimum=2), width, height) > 0] = SPARE_COLOUR

    # MACROS AND OUTLINES
    srams = pixels(arrays["sram"], scale, height)
    for left, top, right, bottom in srams:
        die[max(top, 0):bottom, max(left, 0):right] = SRAM
    frame(die, srams, SRAM_EDGE, 1)
    frame(die, pixels(arrays["frame"], scale, height), FRAME, 2)
    frame(image, [(MARGIN - 2, MARGIN - 2, MARGIN + width + 2, MARGIN + height + 2)], DIE, 2)

    write_png(args.out, image)
    print(f"layout_picture: {design} {size[0]:.2f} x {size[1]:.2f} um as {image.shape[1]} x {image.shape[0]} px "
          f"in {args.out}: {len(arrays['logic'])} logic cells, {len(arrays['spare'])} spare cells, "
          f"{len(arrays['sram'])} SRAMs, {len(arrays['frame'])} blocks ({counts['empty blocks']} without a DEF, "
          f"drawn empty), {counts['left out']} fill, decap and diode cells left out, "
          f"{counts['unplaced']} unplaced cells not drawn")


if __name__ == "__main__":
    try:
        main()
    except PictureError as error:
        sys.exit(f"layout_picture: {error}")
