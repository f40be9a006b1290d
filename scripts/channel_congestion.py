#!/usr/bin/env python3
import argparse
import os
import re
import struct
import subprocess
import sys
import tempfile
import zlib
from pathlib import Path

import numpy as np

REPO = Path(__file__).resolve().parent.parent
PLATFORM = "ihp-sg13g2"
PARTITION = "vsc_lane"
LEVELS = ("vsc_lane", "vsc")
PANEL_PIXELS = 600


class Failure(Exception):
    pass


# flow settings
def make_variables(level):
    path = REPO / "flow" / level / "config.mk"
    if not path.is_file():
        raise Failure(f"{path} does not exist")
    flow_home = os.environ.get("FLOW_HOME", "")
    values = {"REPO": str(REPO), "PLATFORM_DIR": f"{flow_home}/platforms/{PLATFORM}"}
    fixed = set(values)
    for line in path.read_text().splitlines():
        match = re.match(r"\s*(?:export\s+)?([A-Za-z_]\w*)\s*(\?=|:=|=)\s*(.*?)\s*$", line)
        if not match or match.group(1) in fixed:
            continue
        name, operator, value = match.groups()
        if operator == "?=" and name in values:
            continue
        values[name] = value
    values.setdefault("FASTROUTE_TCL", "$(PLATFORM_DIR)/fastroute.tcl")
    values.setdefault("MIN_ROUTING_LAYER", "Metal2")
    values.setdefault("MAX_ROUTING_LAYER", "Metal5")
    return values


def expand(text, values, origin):
    for _ in range(10):
        expanded = re.sub(r"\$\((\w+)\)", lambda match: values.get(match.group(1), match.group(0)), text)
        expanded = re.sub(r"\$(?:::)?env\((\w+)\)", lambda match: values.get(match.group(1), match.group(0)), expanded)
        if expanded == text:
            break
        text = expanded
    if "$" in text:
        raise Failure(f"{origin}: cannot expand {text}")
    return text


def layer_span(target, layers, origin):
    if "-" in target:
        low, high = target.split("-", 1)
        if low not in layers or high not in layers:
            raise Failure(f"{origin}: unknown layer range {target}")
        return layers[layers.index(low):layers.index(high) + 1]
    if target not in layers:
        raise Failure(f"{origin}: unknown layer {target}")
    return [target]


# the floorplan's FASTROUTE_TCL is read first and the global route's own
# script after it, so the value that the router saw last is kept
def read_adjustments(values, layers):
    adjustments = {layer: (0.0, "router default") for layer in layers}
    files = []

    def read(path, depth):
        if depth > 4:
            raise Failure(f"{path}: sources nest too deep")
        if not path.is_file():
            raise Failure(f"{path} does not exist")
        files.append(path)
        for number, line in enumerate(path.read_text().splitlines(), 1):
            origin = f"{path}:{number}"
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "source" and len(words) == 2:
                read(Path(expand(words[1], values, origin)), depth + 1)
            elif words[0] == "set_global_routing_layer_adjustment":
                if len(words) != 3:
                    raise Failure(f"{origin}: cannot read {line.strip()}")
                try:
                    value = float(words[2])
                except ValueError:
                    raise Failure(f"{origin}: cannot read {line.strip()}")
                if not 0.0 <= value <= 1.0:
                    raise Failure(f"{origin}: adjustment {value} outside 0 to 1")
                for layer in layer_span(expand(words[1], values, origin), layers, origin):
                    adjustments[layer] = (value, origin)

    for name in ("FASTROUTE_TCL", "PRE_GLOBAL_ROUTE_TCL"):
        if name in values:
            read(Path(expand(values[name], values, name)), 0)
    return adjustments, files


# database dump
def read_database(database, lefs, layer_range, scratch):
    out = Path(scratch) / "database.txt"
    environment = dict(os.environ, DB=str(database), OUT=str(out), LEFS=" ".join(str(lef) for lef in lefs),
                       LAYERS=" ".join(layer_range))
    run = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit",
                          str(REPO / "scripts" / "channel_congestion.tcl")],
                         env=environment, capture_output=True, text=True)
    if run.returncode != 0 or not out.is_file():
        tail = (run.stdout + run.stderr).strip().splitlines()[-3:]
        raise Failure(f"openroad could not read {database}: {' / '.join(tail)}")
    design = {"layers": [], "directions": {}, "tracks": {}, "macros": [], "rows": [], "nets": set(),
              "router_capacity": {}, "router_usage": {}}
    complete = False
    for line in out.read_text().splitlines():
        kind, _, rest = line.partition(" ")
        words = rest.split()
        if kind == "dbu":
            design["dbu"] = int(words[0])
        elif kind == "die":
            design["die"] = tuple(int(word) for word in words)
        elif kind == "layer":
            design["layers"].append(words[1])
            design["directions"][words[1]] = words[2]
        elif kind in ("gcell_x", "gcell_y"):
            design[kind] = np.array([int(word) for word in words], dtype=np.int64)
        elif kind in ("tracks_x", "tracks_y"):
            design["tracks"][(words[0], kind[-1])] = np.array([int(word) for word in words[1:]], dtype=np.int64)
        elif kind in ("router_capacity", "router_usage"):
            design[kind].setdefault(words[0], []).append([float(word) for word in words[2:]])
        elif kind == "macro":
            design["macros"].append((words[0], words[1], words[2], tuple(int(word) for word in words[3:7])))
        elif kind == "row":
            design["rows"].append(tuple(int(word) for word in words))
        elif kind == "net":
            design["nets"].add(rest)
        elif kind == "end":
            complete = True
        else:
            raise Failure(f"unexpected line in the dump of {database}: {line[:80]}")
    if not complete or "die" not in design:
        raise Failure(f"the dump of {database} is incomplete")
    if "gcell_x" not in design or len(design["gcell_x"]) == 0 or len(design["gcell_y"]) == 0:
        raise Failure(f"{database} holds no gcell grid")
    return design


# a gcell runs from its grid line to the next one, and the last to the die edge
def gcell_edges(starts, die_low, die_high):
    starts = starts[starts < die_high]
    if len(starts) == 0 or starts[0] != die_low or np.any(np.diff(starts) <= 0) or starts[-1] >= die_high:
        raise Failure(f"the gcell grid does not fit the die {die_low}..{die_high}")
    return np.append(starts, die_high)


def span(edges, low, high):
    first = int(np.searchsorted(edges[1:], low, side="right"))
    last = int(np.searchsorted(edges[:-1], high, side="left")) - 1
    return first, last


def read_guides(path, design, signal_layers, grid, masks):
    x_edges, y_edges = grid
    columns = len(x_edges) - 1
    cells = columns * (len(y_edges) - 1)
    x1d, y1d, x2d, y2d = design["die"]
    demand = {layer: np.zeros(cells, dtype=np.int32) for layer in signal_layers}
    members = [0] * len(masks)
    seen = set()
    known = set(design["layers"])
    net, boxes, open_net = None, {}, False

    def finish(boxes):
        inside = [False] * len(masks)
        for (layer, crossing), indices in boxes.items():
            unique = np.unique(np.concatenate(indices))
            if crossing:
                demand[layer][unique] += 1
            for index, mask in enumerate(masks):
                inside[index] = inside[index] or bool(mask[unique].any())
        for index, flag in enumerate(inside):
            members[index] += flag

    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            origin = f"{path}:{number}"
            if not words:
                continue
            if open_net:
                if words == [")"]:
                    finish(boxes)
                    net, boxes, open_net = None, {}, False
                    continue
                if len(words) != 5:
                    raise Failure(f"{origin}: cannot read {line.strip()[:80]}")
                try:
                    x1, y1, x2, y2 = (int(word) for word in words[:4])
                except ValueError:
                    raise Failure(f"{origin}: cannot read {line.strip()[:80]}")
                layer = words[4]
                if layer not in known:
                    raise Failure(f"{origin}: unknown layer {layer}")
                if x2 <= x1 or y2 <= y1:
                    raise Failure(f"{origin}: empty guide {line.strip()}")
                if x1 < x1d or y1 < y1d or x2 > x2d or y2 > y2d:
                    raise Failure(f"{origin}: guide outside the die {line.strip()}")
                if layer not in demand:
                    continue
                first_x, last_x = span(x_edges, x1, x2)
                first_y, last_y = span(y_edges, y1, y2)
                indices = (np.arange(first_y, last_y + 1)[:, None] * columns
                           + np.arange(first_x, last_x + 1)[None, :]).ravel()
                # a guide that stays inside one gcell along the layer's direction
                # is a pin access or a via, and takes no track across the gcell
                if design["directions"][layer] == "HORIZONTAL":
                    crossing = last_x > first_x
                else:
                    crossing = last_y > first_y
                boxes.setdefault((layer, crossing), []).append(indices)
            elif net is None:
                if len(words) != 1 or words[0] in ("(", ")"):
                    raise Failure(f"{origin}: expected a net name, found {line.strip()[:80]}")
                net = words[0]
                if net not in design["nets"]:
                    raise Failure(f"{origin}: net {net} is not in the database")
                if net in seen:
                    raise Failure(f"{origin}: net {net} appears twice")
                seen.add(net)
            elif words == ["("]:
                open_net = True
            else:
                raise Failure(f"{origin}: expected '(' after net {net}, found {line.strip()[:80]}")
    if net is not None:
        raise Failure(f"{path} ends inside net {net}")
    if not seen:
        raise Failure(f"{path} holds no net")
    return demand, len(seen), members


def capacities(design, signal_layers, adjustments, grid):
    x_edges, y_edges = grid
    result, per_gcell = {}, {}
    for layer in signal_layers:
        direction = design["directions"][layer]
        axis = "y" if direction == "HORIZONTAL" else "x"
        tracks = design["tracks"].get((layer, axis))
        if tracks is None or len(tracks) == 0:
            raise Failure(f"{layer} has no {direction.lower()} tracks in the database")
        edges = y_edges if axis == "y" else x_edges
        counts = np.diff(np.searchsorted(tracks, edges, side="left"))
        scale = 1.0 - adjustments[layer][0]
        if axis == "y":
            capacity = np.repeat(counts[:, None], len(x_edges) - 1, axis=1)
        else:
            capacity = np.repeat(counts[None, :], len(y_edges) - 1, axis=0)
        result[layer] = capacity.ravel() * scale
        per_gcell[layer] = (int(counts.min()), int(counts.max()))
    return result, per_gcell


def router_maps(design, signal_layers, columns, rows):
    maps = {}
    for layer in signal_layers:
        capacity = np.array(design["router_capacity"].get(layer, []), dtype=np.float64)
        usage = np.array(design["router_usage"].get(layer, []), dtype=np.float64)
        if capacity.shape != (rows, columns) or usage.shape != (rows, columns) or not capacity.any():
            return None
        maps[layer] = (usage.ravel(), capacity.ravel())
    return maps


def ratios(demand, capacity):
    ratio = np.zeros(demand.shape, dtype=np.float64)
    open_cells = capacity > 0
    ratio[open_cells] = demand[open_cells] / capacity[open_cells]
    ratio[~open_cells & (demand > 0)] = np.inf
    return ratio


# channels
def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


# a gap between two lanes that face each other, with no other lane in it, is
# a channel when it holds no row. the gap between the columns holds the
# spine's rows and is therefore left out.
def find_channels(design):
    lanes = sorted((name, box) for name, master, _, box in design["macros"] if master == PARTITION)
    die = design["die"]
    middle = ((die[0] + die[2]) / 2, (die[1] + die[3]) / 2)
    channels, skipped = [], []
    for index, (name_a, a) in enumerate(lanes):
        for name_b, b in lanes[index + 1:]:
            gaps = []
            if a[0] < b[2] and b[0] < a[2]:
                low, high = (a, b) if a[1] < b[1] else (b, a)
                gaps.append(("horizontal", (max(a[0], b[0]), low[3], min(a[2], b[2]), high[1])))
            if a[1] < b[3] and b[1] < a[3]:
                left, right = (a, b) if a[0] < b[0] else (b, a)
                gaps.append(("vertical", (left[2], max(a[1], b[1]), right[0], min(a[3], b[3]))))
            for orientation, box in gaps:
                if box[2] <= box[0] or box[3] <= box[1]:
                    continue
                if any(overlaps(box, other) for name, other in lanes if name not in (name_a, name_b)):
                    continue
                if orientation == "horizontal":
                    side = "west" if (box[0] + box[2]) / 2 < middle[0] else "east"
                else:
                    side = "south" if (box[1] + box[3]) / 2 < middle[1] else "north"
                entry = {"name": side, "lanes": (name_a, name_b), "box": box, "orientation": orientation}
                if any(overlaps(box, row) for row in design["rows"]):
                    skipped.append(entry)
                else:
                    channels.append(entry)
    names = [channel["name"] for channel in channels]
    for channel in channels:
        if names.count(channel["name"]) > 1:
            channel["name"] = f"{channel['name']}_{'_'.join(channel['lanes'])}"
    return lanes, channels, skipped


# picture
GLYPHS = {
    "0": "01110 10001 10011 10101 11001 10001 01110",
    "1": "00100 01100 00100 00100 00100 00100 01110",
    "2": "01110 10001 00001 00010 00100 01000 11111",
    "3": "11110 00001 00001 01110 00001 00001 11110",
    "4": "00010 00110 01010 10010 11111 00010 00010",
    "5": "11111 10000 11110 00001 00001 10001 01110",
    ".": "00000 00000 00000 00000 00000 01100 01100",
    ">": "10000 01000 00100 00010 00100 01000 10000",
    "M": "10001 11011 10101 10101 10001 10001 10001",
    "E": "11111 10000 10000 11110 10000 10000 11111",
    "T": "11111 00100 00100 00100 00100 00100 00100",
    "A": "01110 10001 10001 11111 10001 10001 10001",
    "L": "10000 10000 10000 10000 10000 10000 11111",
}
COLOURS = [(0.0, (25, 30, 80)), (0.25, (30, 90, 190)), (0.5, (40, 165, 120)),
           (0.75, (225, 205, 50)), (1.0, (245, 125, 30))]
OVER = (215, 20, 30)
LANE_LINE = (255, 255, 255)
CHANNEL_LINE = (255, 0, 255)
INK = (0, 0, 0)
PAPER = (255, 255, 255)


def text(image, x, y, string, scale=2):
    for character in string.upper():
        glyph = GLYPHS.get(character)
        if glyph:
            bits = np.array([[bit == "1" for bit in row] for row in glyph.split()])
            block = np.kron(bits, np.ones((scale, scale), dtype=bool))
            region = image[y:y + block.shape[0], x:x + block.shape[1]]
            region[block[:region.shape[0], :region.shape[1]]] = INK
        x += 6 * scale


def colour(ratio):
    stops = np.array([stop for stop, _ in COLOURS])
    table = np.array([rgb for _, rgb in COLOURS], dtype=np.float64)
    clipped = np.clip(np.nan_to_num(ratio, posinf=2.0), 0.0, 1.0)
    rgb = np.stack([np.interp(clipped, stops, table[:, channel]) for channel in range(3)], axis=-1)
    rgb[ratio > 1.0] = OVER
    return rgb.astype(np.uint8)


def outline(image, box, grid, scale, origin, rgb):
    x_edges, y_edges = grid
    rows = (len(y_edges) - 1) * scale
    to_x = lambda value: int(round(np.interp(value, x_edges, np.arange(len(x_edges))) * scale))
    to_y = lambda value: int(round(np.interp(value, y_edges, np.arange(len(y_edges))) * scale))
    left, right = to_x(box[0]), min(to_x(box[2]), (len(x_edges) - 1) * scale - 1)
    top, bottom = rows - 1 - min(to_y(box[3]), rows - 1), rows - 1 - to_y(box[1])
    column, row = origin
    image[row + top:row + bottom + 1, column + left] = rgb
    image[row + top:row + bottom + 1, column + right] = rgb
    image[row + top, column + left:column + right + 1] = rgb
    image[row + bottom, column + left:column + right + 1] = rgb


def write_png(path, image):
    height = image.shape[0]
    raw = np.hstack([np.zeros((height, 1), dtype=np.uint8), image.reshape(height, -1)]).tobytes()

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", image.shape[1], height, 8, 2, 0, 0, 0)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 6))
                           + chunk(b"IEND", b""))


def draw(path, ratio_maps, signal_layers, grid, macros, channels):
    x_edges, y_edges = grid
    columns, rows = len(x_edges) - 1, len(y_edges) - 1
    scale = max(1, PANEL_PIXELS // max(columns, rows))
    margin, title, bar = 16, 28, 70
    panel_width, panel_height = columns * scale, rows * scale
    width = margin + len(signal_layers) * (panel_width + margin) + bar
    height = margin + title + panel_height + margin
    image = np.full((height, width, 3), PAPER, dtype=np.uint8)

    for index, layer in enumerate(signal_layers):
        left = margin + index * (panel_width + margin)
        top = margin + title
        rgb = colour(ratio_maps[layer].reshape(rows, columns))[::-1]
        image[top:top + panel_height, left:left + panel_width] = np.repeat(np.repeat(rgb, scale, axis=0), scale, axis=1)
        text(image, left, margin, layer)
        for box in macros:
            outline(image, box, grid, scale, (left, top), LANE_LINE)
        for channel in channels:
            outline(image, channel["box"], grid, scale, (left, top), CHANNEL_LINE)

    # colour bar, demand over capacity from 0 at the bottom to over 1 at the top
    left = width - bar + 8
    top = margin + title
    length = panel_height
    values = np.linspace(1.1, 0.0, length)
    image[top:top + length, left:left + 16] = colour(values)[:, None, :]
    for label, value in (("0", 0.0), ("0.5", 0.5), ("1", 1.0), (">1", 1.1)):
        y = top + int(round((1.1 - value) / 1.1 * (length - 1)))
        text(image, left + 20, max(0, min(y - 7, height - 14)), label)
    write_png(path, image)


def summarize(ratio, demand, capacity, cells):
    values = ratio[cells]
    worst = int(cells[np.argmax(values)])
    return {
        "worst": float(values.max()),
        "mean": float(values[np.isfinite(values)].mean()) if np.isfinite(values).any() else float("inf"),
        "over": int(np.count_nonzero(demand[cells] > capacity[cells])),
        "at": worst,
    }


def format_ratio(value):
    return "inf" if not np.isfinite(value) else f"{value:.3f}"


def router_columns(router, router_ratios, layer, cells):
    if router is None:
        return f"{'n/a':>12} {'n/a':>11}"
    usage, capacity = router[layer]
    over = int(np.count_nonzero(usage[cells] > capacity[cells]))
    return f"{format_ratio(router_ratios[layer][cells].max()):>12} {over:11d}"


def main():
    parser = argparse.ArgumentParser(description="global route demand against capacity in the channels between lanes")
    parser.add_argument("level", choices=LEVELS)
    parser.add_argument("--guide", type=Path)
    parser.add_argument("--db", type=Path, help="5_1_grt.odb, or a DEF read with --lef")
    parser.add_argument("--lef", type=Path, action="append", default=[])
    parser.add_argument("--out", type=Path)
    options = parser.parse_args()

    results = REPO / "build" / options.level / "results" / PLATFORM / options.level / "base"
    guide = options.guide or results / "route.guide"
    database = options.db or results / "5_1_grt.odb"
    out = options.out or REPO / "build" / "congestion" / options.level
    lines = []

    def report(line=""):
        print(line)
        lines.append(line)

    for path in [guide, database] + options.lef:
        if not path.is_file():
            raise Failure(f"{path} does not exist")
    lefs = []
    if database.suffix == ".def":
        kit = Path(os.environ.get("PDK_ROOT", "")) / PLATFORM / "libs.ref" / "sg13g2_stdcell" / "lef"
        lefs = [kit / "sg13g2_tech.lef", kit / "sg13g2_stdcell.lef"] + options.lef
        for path in lefs:
            if not path.is_file():
                raise Failure(f"{path} does not exist")

    values = make_variables(options.level)
    low, high = values["MIN_ROUTING_LAYER"], values["MAX_ROUTING_LAYER"]
    with tempfile.TemporaryDirectory() as scratch:
        design = read_database(database, lefs, (low, high), scratch)
    layers = design["layers"]
    signal_layers = layer_span(f"{low}-{high}", layers, f"flow/{options.level}/config.mk")
    adjustments, adjustment_files = read_adjustments(values, layers)
    die = design["die"]
    grid = (gcell_edges(design["gcell_x"], die[0], die[2]), gcell_edges(design["gcell_y"], die[1], die[3]))
    columns, rows = len(grid[0]) - 1, len(grid[1]) - 1
    dbu = design["dbu"]
    um = lambda value: value / dbu

    report(f"level {options.level}")
    report(f"guide {guide}")
    report(f"database {database}")
    report(f"die {um(die[2] - die[0]):.2f} x {um(die[3] - die[1]):.2f} um, gcells {columns} x {rows}, "
           f"typical {um(np.median(np.diff(grid[0]))):.2f} x {um(np.median(np.diff(grid[1]))):.2f} um")
    shown = dict.fromkeys(str(path.relative_to(REPO)) if path.is_relative_to(REPO) else str(path) for path in adjustment_files)
    report(f"layer adjustments from {', '.join(shown)}")

    lanes, channels, skipped = find_channels(design)
    masks = []
    for channel in channels:
        # a gcell belongs to the channel when its centre lies inside it, so
        # that the gcells at the mouth that lie mostly in the spine or over a
        # lane are not judged as channel
        box = channel["box"]
        x_centres = (grid[0][:-1] + grid[0][1:]) / 2
        y_centres = (grid[1][:-1] + grid[1][1:]) / 2
        inside_x = np.nonzero((x_centres > box[0]) & (x_centres < box[2]))[0]
        inside_y = np.nonzero((y_centres > box[1]) & (y_centres < box[3]))[0]
        if len(inside_x) == 0 or len(inside_y) == 0:
            raise Failure(f"channel {channel['name']} holds no gcell centre")
        first_x, last_x = int(inside_x[0]), int(inside_x[-1])
        first_y, last_y = int(inside_y[0]), int(inside_y[-1])
        channel["gcells"] = (first_x, last_x, first_y, last_y)
        channel["cells"] = (np.arange(first_y, last_y + 1)[:, None] * columns
                            + np.arange(first_x, last_x + 1)[None, :]).ravel()
        mask = np.zeros(columns * rows, dtype=bool)
        mask[channel["cells"]] = True
        masks.append(mask)

    demand, net_count, members = read_guides(guide, design, signal_layers, grid, masks)
    capacity, track_range = capacities(design, signal_layers, adjustments, grid)
    ratio_maps = {layer: ratios(demand[layer], capacity[layer]) for layer in signal_layers}
    router = router_maps(design, signal_layers, columns, rows)
    router_ratios = {layer: ratios(*router[layer]) for layer in signal_layers} if router else None
    report(f"{net_count} nets in the guide")
    report("demand counts the nets whose guide runs through a gcell along the layer's direction, and "
           "capacity is the layer's tracks in the gcell less the adjustment")
    report("the router's own usage over capacity (with blockages) is shown beside it and is not judged"
           if router else "the database holds no router capacity, so the router's own figures are not shown")
    report()

    report("whole die")
    report(f"{'layer':8} {'direction':10} {'tracks a gcell':>14} {'adjustment':>10} {'worst':>7} {'mean':>7} {'over':>6}"
           f" {'router worst':>12} {'router over':>11}")
    all_cells = np.arange(columns * rows)
    for layer in signal_layers:
        figures = summarize(ratio_maps[layer], demand[layer], capacity[layer], all_cells)
        tracks = "{}..{}".format(*track_range[layer]) if track_range[layer][0] != track_range[layer][1] else str(track_range[layer][0])
        report(f"{layer:8} {design['directions'][layer].lower():10} {tracks:>14} {adjustments[layer][0]:10.2f} "
               f"{format_ratio(figures['worst']):>7} {format_ratio(figures['mean']):>7} {figures['over']:6d}"
               f" {router_columns(router, router_ratios, layer, all_cells)}")
    report()

    report(f"{len(lanes)} instances of {PARTITION}: "
           + (", ".join(f"{name} ({um(box[0]):.2f}, {um(box[1]):.2f})" for name, box in lanes) or "none"))
    for gap in skipped:
        box = gap["box"]
        report(f"gap between {gap['lanes'][0]} and {gap['lanes'][1]} x {um(box[0]):.2f}..{um(box[2]):.2f} "
               f"y {um(box[1]):.2f}..{um(box[3]):.2f} holds rows, not a channel")

    failures = []
    table = []
    for channel, nets in zip(channels, members):
        box = channel["box"]
        cells = channel["cells"]
        first_x, last_x, first_y, last_y = channel["gcells"]
        report(f"channel {channel['name']}: between {channel['lanes'][0]} and {channel['lanes'][1]}, "
               f"x {um(box[0]):.2f}..{um(box[2]):.2f} y {um(box[1]):.2f}..{um(box[3]):.2f} um "
               f"({um(min(box[2] - box[0], box[3] - box[1])):.2f} um wide), "
               f"gcells x {first_x}..{last_x} y {first_y}..{last_y}, {nets} nets")
        for layer in signal_layers:
            figures = summarize(ratio_maps[layer], demand[layer], capacity[layer], cells)
            at = figures["at"]
            where = f"({um(grid[0][at % columns]):.1f}, {um(grid[1][at // columns]):.1f})"
            table.append((channel["name"], nets, layer, len(cells), figures, int(demand[layer][at]), capacity[layer][at], where,
                          router_columns(router, router_ratios, layer, cells)))
            if figures["over"]:
                failures.append(f"channel {channel['name']} {layer} has {figures['over']} gcells over capacity "
                                f"(worst {format_ratio(figures['worst'])} at {where} um)")
    report()
    report("demand over capacity in the channels")
    report(f"{'channel':10} {'nets':>5} {'layer':8} {'gcells':>6} {'worst':>7} {'mean':>7} {'over':>5} "
           f"{'demand':>6} {'capacity':>8} {'worst gcell at um':>18} {'router worst':>12} {'router over':>11}")
    for name, nets, layer, count, figures, worst_demand, worst_capacity, where, router_text in table:
        report(f"{name:10} {nets:5d} {layer:8} {count:6d} {format_ratio(figures['worst']):>7} "
               f"{format_ratio(figures['mean']):>7} {figures['over']:5d} {worst_demand:6d} {worst_capacity:8.2f} "
               f"{where:>18} {router_text}")
    if not table:
        report("(no channel)")

    out.mkdir(parents=True, exist_ok=True)
    picture = out / "congestion.png"
    draw(picture, ratio_maps, signal_layers, grid, [box for _, _, _, box in design["macros"]], channels)
    report()
    report(f"picture {picture}")

    if options.level == "vsc" and not channels:
        failures.append(f"no channel found between the {len(lanes)} instances of {PARTITION}")
    verdict = "CHANNEL_CONGESTION " + ("FAIL: " + "; ".join(failures) if failures else "PASS")
    report(verdict)
    (out / "channels.txt").write_text("\n".join(lines) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as failure:
        print(f"CHANNEL_CONGESTION FAIL: {failure}")
        sys.exit(1)
    except Exception as error:
        print(f"CHANNEL_CONGESTION FAIL: {type(error).__name__}: {error}")
        sys.exit(1)
