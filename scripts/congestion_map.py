#!/usr/bin/env python3
# ============================================================================
# congestion_map.py : congestion picture from the global route's guides
# ============================================================================
import argparse
import re
import struct
import sys
import zlib

import numpy

# Each gcell's demand is the number of nets whose guide covers it on a layer,
# and its capacity is the layer's tracks across it, less the adjustment, the
# supply straps and, on M1 to M4, the macros. The map shows the fullest layer.
HORIZONTAL = {"M2", "M4", "M6", "M8"}
PITCH = {"M1": 0.036, "M2": 0.036, "M3": 0.036, "M4": 0.048, "M5": 0.048, "M6": 0.064, "M7": 0.064,
         "M8": 0.080, "M9": 0.080}
MACRO_LAYERS = {"M1", "M2", "M3", "M4"}


def macro_sizes(lef_paths):
    sizes, macro = {}, None
    for path in lef_paths:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif macro and words[:1] == ["CLASS"] and words[1] != "BLOCK":
                    macro = None
                elif macro and words[:1] == ["SIZE"]:
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path, sizes):
    design = {"macro_boxes": [], "stripes": []}
    section = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            words = stripped.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    design["dbu"] = int(words[3])
                elif words[0] == "GCELLGRID":
                    design.setdefault("grid", {})[words[1]] = (int(words[2]), int(words[4]), int(words[6]))
                elif words[0] in ("COMPONENTS", "SPECIALNETS"):
                    section = words[0]
                continue
            if stripped == f"END {section}":
                section = None
                continue
            if section == "SPECIALNETS":
                match = re.search(r"(?:ROUTED|NEW) (M\d+) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)",
                                  stripped)
                if match and int(match.group(2)) > 0:
                    layer, width, x0, y0, x1, y1 = match.groups()
                    x1 = x0 if x1 == "*" else x1
                    y1 = y0 if y1 == "*" else y1
                    design["stripes"].append((layer, int(width), int(x0), int(y0), int(x1), int(y1)))
                continue
            statement += " " + stripped
            if not stripped.endswith(";"):
                continue
            match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:FIXED|FIRM|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", statement)
            statement = ""
            if match and match.group(2) in sizes:
                width, height = (round(v * design["dbu"]) for v in sizes[match.group(2)])
                if match.group(5) in ("E", "W", "FE", "FW"):
                    width, height = height, width
                x, y = int(match.group(3)), int(match.group(4))
                design["macro_boxes"].append((match.group(1), x, y, x + width, y + height))
    return design


def read_guides(path, layers):
    boxes = {layer: [] for layer in layers}
    with open(path) as handle:
        net_boxes = set()
        for line in handle:
            words = line.split()
            if len(words) == 5 and words[4] in boxes:
                net_boxes.add((words[4], *map(int, words[:4])))
            elif words == [")"]:
                for layer, *box in net_boxes:
                    boxes[layer].append(box)
                net_boxes = set()
    return boxes


def build_map(design, guides, adjustment):
    (x_origin, nx, step), (y_origin, ny, _) = design["grid"]["X"], design["grid"]["Y"]
    dbu = design["dbu"]
    fullest = numpy.zeros((ny, nx))
    totals = {}
    for layer, boxes in guides.items():
        demand = numpy.zeros((ny, nx))
        for x0, y0, x1, y1 in boxes:
            # A box of one gcell is pin access or a via, not a wire along the layer.
            if (x1 - x0 if layer in HORIZONTAL else y1 - y0) <= step:
                continue
            i0, i1 = (x0 - x_origin) // step, (x1 - 1 - x_origin) // step
            j0, j1 = (y0 - y_origin) // step, (y1 - 1 - y_origin) // step
            demand[max(j0, 0):j1 + 1, max(i0, 0):i1 + 1] += 1
        tracks = step / dbu / PITCH[layer]
        capacity = numpy.full((ny, nx), tracks * (1 - adjustment.get(layer, 0.0)))
        for stripe_layer, width, sx0, sy0, sx1, sy1 in design["stripes"]:
            if stripe_layer != layer:
                continue
            half = width // 2
            i0, i1 = (min(sx0, sx1) - half - x_origin) // step, (max(sx0, sx1) + half - x_origin) // step
            j0, j1 = (min(sy0, sy1) - half - y_origin) // step, (max(sy0, sy1) + half - y_origin) // step
            capacity[max(j0, 0):j1 + 1, max(i0, 0):i1 + 1] -= width / dbu / PITCH[layer] + 1
        if layer in MACRO_LAYERS:
            for _, x0, y0, x1, y1 in design["macro_boxes"]:
                i0, i1 = (x0 - x_origin) // step, (x1 - 1 - x_origin) // step
                j0, j1 = (y0 - y_origin) // step, (y1 - 1 - y_origin) // step
                capacity[max(j0 + 1, 0):j1, max(i0 + 1, 0):i1] = 0
        capacity = numpy.maximum(capacity, 0)
        ratio = numpy.where(capacity > 0, demand / numpy.maximum(capacity, 1e-9), numpy.where(demand > 0, 2.0, 0))
        fullest = numpy.maximum(fullest, ratio)
        totals[layer] = (demand.sum(), capacity.sum(), int((demand > numpy.floor(capacity)).sum()))
    return fullest, totals


def colour(ratio):
    stops = [(0.0, (20, 20, 60)), (0.4, (30, 90, 200)), (0.7, (40, 190, 80)),
             (0.9, (240, 220, 40)), (1.0, (240, 40, 30)), (2.0, (255, 255, 255))]
    ratio = numpy.clip(ratio, 0, 2.0)
    image = numpy.zeros(ratio.shape + (3,))
    for (r0, c0), (r1, c1) in zip(stops, stops[1:]):
        inside = (ratio >= r0) & (ratio <= r1)
        share = ((ratio - r0) / (r1 - r0))[..., None]
        image = numpy.where(inside[..., None], numpy.array(c0) + share * (numpy.array(c1) - numpy.array(c0)), image)
    return image.astype(numpy.uint8)


def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Draws the global route's demand against track capacity.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--guide", required=True)
    parser.add_argument("--lef", action="append", default=[], help="LEF with the macros' sizes")
    parser.add_argument("--layers", default="M2 M3 M4 M5 M6")
    parser.add_argument("--adjustment", default="", help="LAYER VALUE pairs, as in the flow settings")
    parser.add_argument("--scale", type=int, default=2, help="pixels per gcell")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    words = args.adjustment.split()
    adjustment = {words[k]: float(words[k + 1]) for k in range(0, len(words), 2)}
    sizes = macro_sizes(args.lef)
    design = read_def(args.def_path, sizes)
    if "grid" not in design or not design["grid"].keys() >= {"X", "Y"}:
        print(f"congestion map: {args.def_path} has no GCELLGRID", file=sys.stderr)
        return 1
    guides = read_guides(args.guide, args.layers.split())
    if not any(guides.values()):
        print(f"congestion map: {args.guide} holds no guides on {args.layers}", file=sys.stderr)
        return 1
    fullest, totals = build_map(design, guides, adjustment)

    pixels = colour(fullest[::-1])
    pixels = pixels.repeat(args.scale, axis=0).repeat(args.scale, axis=1)
    write_png(args.out, pixels)
    for layer, (demand, capacity, full) in totals.items():
        print(f"{layer:4s} demand {demand:9.0f}  capacity {capacity:9.0f}  {100 * demand / max(capacity, 1):5.1f}%"
              f"  gcells over capacity {full}")
    print(f"gcells at 90% or more on their fullest layer: {int((fullest >= 0.9).sum())} of {fullest.size}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
