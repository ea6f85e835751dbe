"""Unit-coloured layout and routing-pressure maps of a block (usage: unit_map.py CELLS.tsv OUTDIR [--def ROUTED.def] [--guide route.guide] [--drc 5_route_drc.rpt])."""

import argparse
import collections
import re
import struct
import sys
import zlib

import numpy as np

UNITS = [
    ("u_input", (230, 159, 0)),
    ("u_scan", (86, 180, 233)),
    ("lanes[0]", (0, 158, 115)),
    ("lanes[1]", (120, 200, 80)),
    ("u_packer", (213, 94, 0)),
    ("u_bitplane", (0, 114, 178)),
    ("u_output", (204, 121, 167)),
    ("clock", (200, 0, 0)),
    ("scan enable", (120, 60, 160)),
    ("spare", (0, 0, 0)),
    ("other", (150, 150, 150)),
]
COLOUR = dict(UNITS)
WIRE_SHADE = {"M2": 0.0, "M3": 0.0, "M4": 0.1, "M5": 0.1, "M6": 0.2, "M7": 0.2}
PITCH = {"M2": 0.036, "M3": 0.036, "M4": 0.048, "M5": 0.048, "M6": 0.064, "M7": 0.064}
SCALE = 4
STEP = 10.0


def unit_of(name):
    plain = name.replace("\\", "")
    for unit, _ in UNITS[:7]:
        if plain.startswith(unit):
            return unit
    if re.match(r"(clkbuf|clkload|sram_clock_buffer|clock_|delay|port_delay)", plain) or "clk" in plain.split("/")[0]:
        return "clock"
    if plain.startswith("scan_enable") or plain.startswith("scan_out_buffer"):
        return "scan enable"
    if plain.startswith("spare"):
        return "spare"
    return "other"


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height - 1, -1, -1))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def read_cells(path):
    cells = []
    with open(path) as source:
        width, height = map(float, source.readline().split()[1:3])
        for line in source:
            name, master, kind, x0, y0, x1, y1, pins = line.rstrip("\n").split("\t")
            cells.append((name, master, kind, float(x0), float(y0), float(x1), float(y1), int(pins)))
    return width, height, cells


def read_guides(path):
    demand = collections.Counter()
    with open(path) as source:
        for line in source:
            fields = line.split()
            if len(fields) != 5 or fields[4] not in PITCH:
                continue
            x0, y0, x1, y1 = (int(v) / 1000.0 for v in fields[:4])
            length = max(x1 - x0, y1 - y0)
            cx, cy = (x0 + x1) / 2, (y0 + y1) / 2
            demand[(int(cx // STEP), int(cy // STEP), fields[4])] += length
    return demand


def read_wires(path):
    segments = []
    in_nets = False
    unit = 1000.0
    point = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
    with open(path) as source:
        for line in source:
            if line.startswith("UNITS DISTANCE MICRONS"):
                unit = float(line.split()[3])
            elif line.startswith("NETS "):
                in_nets = True
            elif line.startswith("END NETS"):
                break
            elif in_nets:
                match = re.match(r"\s*(?:\+ ROUTED|NEW)\s+(M\d)\s+(.*)", line)
                if not match or match.group(1) not in WIRE_SHADE:
                    continue
                points = point.findall(match.group(2))
                if len(points) < 2:
                    continue
                (x0, y0), (x1, y1) = points[0], points[1]
                x1 = x0 if x1 == "*" else x1
                y1 = y0 if y1 == "*" else y1
                segments.append((match.group(1), float(x0) / unit, float(y0) / unit, float(x1) / unit, float(y1) / unit))
    return segments


def read_markers(path):
    markers = collections.Counter()
    seen = set()
    kind = None
    with open(path) as source:
        for line in source:
            match = re.match(r"\s*violation type:\s*(.*)", line)
            if match:
                kind = match.group(1).strip()
                continue
            match = re.search(r"bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)", line)
            if match:
                x0, y0, x1, y1 = map(float, match.groups()[:4])
                key = (kind, match.group(5), round(x0, 2), round(y0, 2))
                if key in seen:
                    continue
                seen.add(key)
                markers[(int((x0 + x1) / 2 // STEP), int((y0 + y1) / 2 // STEP))] += 1
    return markers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cells")
    parser.add_argument("outdir")
    parser.add_argument("--def", dest="routed")
    parser.add_argument("--guide")
    parser.add_argument("--drc")
    args = parser.parse_args()
    width, height, cells = read_cells(args.cells)
    outdir = args.outdir
    guides = read_guides(args.guide) if args.guide else None
    markers = read_markers(args.drc) if args.drc else None

    # unit picture
    image = np.full((int(height * SCALE) + 1, int(width * SCALE) + 1, 3), 255, dtype=np.uint8)
    area = collections.defaultdict(collections.Counter)
    pins = collections.Counter()
    holds = collections.Counter()
    for name, master, kind, x0, y0, x1, y1, count in cells:
        if kind == "BLOCK":
            image[int(y0 * SCALE):int(y1 * SCALE), int(x0 * SCALE):int(x1 * SCALE)] = (210, 210, 210)
            continue
        if master.startswith(("TAPCELL", "FILLER", "DECAP", "FILLERxp")):
            continue
        unit = unit_of(name)
        image[int(y0 * SCALE):max(int(y1 * SCALE), int(y0 * SCALE) + 1), int(x0 * SCALE):max(int(x1 * SCALE), int(x0 * SCALE) + 1)] = COLOUR[unit]
        cell_bin = (int((x0 + x1) / 2 // STEP), int((y0 + y1) / 2 // STEP))
        area[cell_bin][unit] += (x1 - x0) * (y1 - y0)
        pins[cell_bin] += count
        if re.search(r"(^|/)hold\d+$", name):
            holds[cell_bin] += 1
    # routed wires over the cells, upper layers darker
    if args.routed:
        shade = np.zeros(image.shape[:2])
        for layer, x0, y0, x1, y1 in read_wires(args.routed):
            c0, c1 = sorted((int(x0 * SCALE), int(x1 * SCALE)))
            r0, r1 = sorted((int(y0 * SCALE), int(y1 * SCALE)))
            region = shade[r0:r1 + 1, c0:c1 + 1]
            np.maximum(region, 0.08 + WIRE_SHADE[layer], out=region)
        image = (image * (1 - shade[:, :, None])).astype(np.uint8)
    legend_y = 4
    for unit, colour in UNITS:
        image[legend_y:legend_y + 8, 4:12] = colour
        legend_y += 12
    write_png(outdir + "/units.png", image)

    # pressure picture: guide demand over track capacity on M2 and M3, markers as dots
    bins_x, bins_y = int(width // STEP) + 1, int(height // STEP) + 1
    pressure = np.zeros((bins_y, bins_x))
    if guides:
        for (bx, by, layer), length in guides.items():
            if layer in ("M2", "M3"):
                capacity = STEP * STEP / PITCH[layer]
                pressure[by, bx] = max(pressure[by, bx], length / capacity)
    heat = np.full((int(height * SCALE) + 1, int(width * SCALE) + 1, 3), 255, dtype=np.uint8)
    peak = max(pressure.max(), 1e-9)
    for by in range(bins_y):
        for bx in range(bins_x):
            level = pressure[by, bx] / peak
            colour = (255, int(255 * (1 - level)), int(255 * (1 - level)))
            heat[int(by * STEP * SCALE):int((by + 1) * STEP * SCALE), int(bx * STEP * SCALE):int((bx + 1) * STEP * SCALE)] = colour
    for name, master, kind, x0, y0, x1, y1, count in cells:
        if kind == "BLOCK":
            heat[int(y0 * SCALE):int(y1 * SCALE), int(x0 * SCALE):int(x0 * SCALE) + 2] = (80, 80, 80)
            heat[int(y0 * SCALE):int(y1 * SCALE), int(x1 * SCALE) - 2:int(x1 * SCALE)] = (80, 80, 80)
            heat[int(y0 * SCALE):int(y0 * SCALE) + 2, int(x0 * SCALE):int(x1 * SCALE)] = (80, 80, 80)
            heat[int(y1 * SCALE) - 2:int(y1 * SCALE), int(x0 * SCALE):int(x1 * SCALE)] = (80, 80, 80)
    if markers:
        most = max(markers.values())
        for (bx, by), count in markers.items():
            radius = max(1, int(STEP * SCALE / 2 * (count / most) ** 0.5))
            cx, cy = int((bx + 0.5) * STEP * SCALE), int((by + 0.5) * STEP * SCALE)
            heat[max(cy - radius, 0):cy + radius, max(cx - radius, 0):cx + radius] = (0, 0, 160)
    write_png(outdir + "/pressure.png", heat)

    # table of the hottest bins
    rows = []
    for key in set(area) | set(markers or {}):
        bx, by = key
        cell_area = sum(area[key].values())
        m2 = (guides or {}).get((bx, by, "M2"), 0) / (STEP * STEP / PITCH["M2"])
        m3 = (guides or {}).get((bx, by, "M3"), 0) / (STEP * STEP / PITCH["M3"])
        rows.append((markers.get(key, 0) if markers else 0, bx, by, cell_area, pins[key], holds[key], m2, m3, area[key]))
    rows.sort(key=lambda r: (-r[0], -r[3]))
    with open(outdir + "/bins.txt", "w") as out:
        out.write("Generated by scripts/unit_map.py: the 40 hottest 10 um bins, by router markers, then cell area\n")
        out.write("markers  bin(x,y um)  cell_um2  pins  holdbufs  M2%  M3%  units (um2)\n")
        for markers_in, bx, by, cell_area, pin_count, hold_count, m2, m3, units in rows[:40]:
            share = ", ".join("%s %.0f" % (u, a) for u, a in units.most_common(4))
            out.write("%7d  (%3d,%3d)  %7.1f  %5d  %5d  %3.0f  %3.0f  %s\n" % (markers_in, bx * STEP, by * STEP, cell_area, pin_count, hold_count, 100 * m2, 100 * m3, share))
    print(open(outdir + "/bins.txt").read())


main()
