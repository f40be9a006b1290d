#!/usr/bin/env python3
import argparse
import collections
import csv
import math
import os
import subprocess
import sys
import tempfile
from pathlib import Path

RAILS = ("VDD", "VSS")
LOAD_SCALE = 1.25
SHARE = 0.70
HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
TILE_UM = 4.0
WIRE_TOLERANCE_UM = 0.002
# the solver joins each via to the nearest node of either layer, which can
# lie a little outside the via's own enclosure
VIA_REACH_UM = 3.0
SHOWN = 8

SHAPES_TCL = r"""
if {[file extension $::env(ODB)] eq ".def"} {
  read_lef $::env(TECH_LEF)
  read_def $::env(ODB)
} else {
  read_db $::env(ODB)
}
set block [ord::get_db_block]
set out [open $::env(OUT) w]
puts $out "dbu [$block getDbUnitsPerMicron]"

proc layer_boxes {net via x y} {
  set cuts 0
  set cut_layer ""
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {[$layer getType] eq "CUT"} {
      incr cuts
      set cut_layer [$layer getName]
    } else {
      puts $::out "wire $net [$layer getName] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]"
    }
  }
  return [list $cut_layer $cuts]
}

foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  set name [$net getName]

  # straps, rails and vias
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        lassign [$box getViaXY] x y
        lassign [layer_boxes $name $via $x $y] cut_layer cuts
        puts $out "via $name $cut_layer $cuts [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      } else {
        puts $out "wire $name [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      }
    }
  }

  # block pins, and the supply pins of cells, macros and hardened blocks
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        puts $out "wire $name [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      }
    }
  }
  foreach iterm [$net getITerms] {
    set kind [expr {[[[$iterm getInst] getMaster] isBlock] ? "wire" : "cellpin"}]
    foreach shape [$iterm getGeometries] {
      lassign $shape layer rect
      puts $out "$kind $name [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]"
    }
  }
}
close $out
"""


class Failure(Exception):
    pass


def read_limits(path):
    limits, order = {}, []
    layer = kind = None
    with open(path) as stream:
        lines = stream.read().splitlines()
    for number, line in enumerate(lines, 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2 and layer is None:
            layer, kind = words[1], None
        elif layer and words[0] == "TYPE":
            kind = words[1].rstrip(";")
            if kind in ("ROUTING", "CUT"):
                order.append((layer, kind))
        elif layer and words[0] == "END" and words[1:] == [layer]:
            layer = None
        elif layer and words[0] == "DCCURRENTDENSITY":
            # the kit gives one value a layer. the LEF's tables by WIDTH or
            # CUTAREA would need a lookup that is not written here.
            if len(words) != 4 or words[1] != "AVERAGE" or words[3] != ";":
                raise Failure(f"{path}:{number}: DCCURRENTDENSITY of {layer} is not a single value: {line.strip()}")
            limits[layer] = (kind, float(words[2]))
    between = {}
    for index, (name, kind) in enumerate(order):
        if kind == "CUT" and 0 < index < len(order) - 1:
            below, above = order[index - 1], order[index + 1]
            if below[1] == "ROUTING" and above[1] == "ROUTING":
                between[(below[0], above[0])] = between[(above[0], below[0])] = name
    if not limits:
        raise Failure(f"{path} gives no DCCURRENTDENSITY")
    return limits, between


def tiles(x1, y1, x2, y2):
    for i in range(math.floor(x1 / TILE_UM), math.floor(x2 / TILE_UM) + 1):
        for j in range(math.floor(y1 / TILE_UM), math.floor(y2 / TILE_UM) + 1):
            yield i, j


def read_shapes(odb, lef, scratch):
    out = Path(scratch) / "shapes.tsv"
    script = Path(scratch) / "shapes.tcl"
    script.write_text(SHAPES_TCL)
    environment = dict(os.environ, ODB=str(odb), OUT=str(out), TECH_LEF=str(lef))
    run = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(script)],
                         env=environment, capture_output=True, text=True)
    if run.returncode != 0 or not out.is_file():
        tail = (run.stdout + run.stderr).strip().splitlines()[-3:]
        raise Failure(f"openroad could not list the supply shapes of {odb}: {' / '.join(tail)}")
    wires = collections.defaultdict(lambda: collections.defaultdict(list))
    cell_pins = collections.defaultdict(lambda: collections.defaultdict(list))
    vias = collections.defaultdict(lambda: collections.defaultdict(list))
    with open(out) as stream:
        first = stream.readline().split()
        if first[:1] != ["dbu"]:
            raise Failure(f"unexpected shape list from {odb}")
        dbu = float(first[1])
        for line in stream:
            words = line.split()
            if words[0] in ("wire", "cellpin"):
                net, layer = words[1], words[2]
                box = tuple(int(value) / dbu for value in words[3:7])
                index = wires if words[0] == "wire" else cell_pins
                for tile in tiles(*box):
                    index[(net, layer)][tile].append(box)
            elif words[0] == "via":
                net, cut, cuts = words[1], words[2], int(words[3])
                box = tuple(int(value) / dbu for value in words[4:8])
                if cuts < 1:
                    raise Failure(f"a via of {net} at {box} has no cut")
                via = (net, cut, box, cuts)
                for tile in tiles(*box):
                    vias[(net, cut)][tile].append(via)
            else:
                raise Failure(f"unexpected line in the shape list of {odb}: {line.strip()}")
    return wires, cell_pins, vias


def distance(point, box):
    dx = max(box[0] - point[0], 0.0, point[0] - box[2])
    dy = max(box[1] - point[1], 0.0, point[1] - box[3])
    return math.hypot(dx, dy)


# width across the run of the widest shape that holds the whole segment. a
# segment that joins two shapes gets the narrower of the widest shapes under
# its two ends.
def wire_width(indexes, p0, p1):
    dx, dy = abs(p1[0] - p0[0]), abs(p1[1] - p0[1])
    whole, ends = None, [None, None]
    candidates = {id(box): box for index in indexes for point in (p0, p1)
                  for box in index.get((math.floor(point[0] / TILE_UM), math.floor(point[1] / TILE_UM)), [])}
    for box in candidates.values():
        if dy <= WIRE_TOLERANCE_UM < dx:
            width = box[3] - box[1]
        elif dx <= WIRE_TOLERANCE_UM < dy:
            width = box[2] - box[0]
        else:
            width = min(box[2] - box[0], box[3] - box[1])
        holds = [distance(point, box) <= WIRE_TOLERANCE_UM for point in (p0, p1)]
        if all(holds):
            whole = width if whole is None else max(whole, width)
        for end in (0, 1):
            if holds[end]:
                ends[end] = width if ends[end] is None else max(ends[end], width)
    if whole is not None:
        return whole
    if None in ends:
        return None
    return min(ends)


def nearest_via(index, p0, p1):
    found = None
    seen = set()
    for point in (p0, p1):
        x, y = point
        for i in range(math.floor((x - VIA_REACH_UM) / TILE_UM), math.floor((x + VIA_REACH_UM) / TILE_UM) + 1):
            for j in range(math.floor((y - VIA_REACH_UM) / TILE_UM), math.floor((y + VIA_REACH_UM) / TILE_UM) + 1):
                for via in index.get((i, j), []):
                    if id(via) in seen:
                        continue
                    seen.add(id(via))
                    # of equally near vias the one with fewer cuts is taken
                    key = (min(distance(p0, via[2]), distance(p1, via[2])), via[3], via[2])
                    if key[0] <= VIA_REACH_UM and (found is None or key < found[0]):
                        found = (key, via)
    return found[1] if found else None


def read_header(path):
    with open(path, newline="") as stream:
        header = [column.strip() for column in next(csv.reader(stream), [])]
    if header != HEADER:
        raise Failure(f"{path}: unknown columns {header} (expected {HEADER})")


def judge_file(level, net, path, shapes, limits, between, results, cell_results):
    wires, cell_pins, vias = shapes
    via_current = collections.defaultdict(float)
    via_rows = {}
    unmatched = []
    rows = 0
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        next(reader, None)
        for line, row in enumerate(reader, 2):
            if len(row) != len(HEADER):
                raise Failure(f"{path}:{line}: {len(row)} fields, expected {len(HEADER)}")
            try:
                layer0, layer1 = row[0].strip(), row[3].strip()
                p0 = (float(row[1]), float(row[2]))
                p1 = (float(row[4]), float(row[5]))
                current = abs(float(row[6]))
            except ValueError:
                raise Failure(f"{path}:{line}: cannot read {row}")
            if not math.isfinite(current):
                raise Failure(f"{path}:{line}: current {row[6]}")
            rows += 1
            if layer0 == layer1:
                if limits.get(layer0, ("", 0))[0] != "ROUTING":
                    raise Failure(f"{path}:{line}: {layer0} has no DC limit in the technology LEF")
                # a segment into a cell's own pin is no part of the grid. the
                # solver draws each cell's current at a node of that pin, so
                # such segments are listed apart and not judged.
                judged = results
                width = wire_width([wires[(net, layer0)]], p0, p1)
                if width is None:
                    judged = cell_results
                    width = wire_width([wires[(net, layer0)], cell_pins[(net, layer0)]], p0, p1)
                if width is None:
                    unmatched.append(f"{layer0} ({p0[0]:g}, {p0[1]:g}) to ({p1[0]:g}, {p1[1]:g})")
                    continue
                limit_ma = limits[layer0][1] * width
                where = f"({(p0[0] + p1[0]) / 2:.2f}, {(p0[1] + p1[1]) / 2:.2f})"
                judged.append((LOAD_SCALE * current * 1e3 / limit_ma, level, net, layer0, where,
                               current * 1e3, f"{width:.2f} um", limit_ma))
            else:
                cut = between.get((layer0, layer1))
                if cut is None or limits.get(cut, ("", 0))[0] != "CUT":
                    raise Failure(f"{path}:{line}: no cut layer with a DC limit joins {layer0} and {layer1}")
                via = nearest_via(vias[(net, cut)], p0, p1)
                if via is None:
                    unmatched.append(f"{cut} ({p0[0]:g}, {p0[1]:g}) to ({p1[0]:g}, {p1[1]:g})")
                    continue
                # the solver splits a via array into parallel resistors, so
                # the array carries the sum of its rows, shared by its cuts
                via_current[id(via)] += current
                via_rows[id(via)] = via
    if rows == 0:
        raise Failure(f"{path} holds no segment")
    for key, current in via_current.items():
        _, cut, box, cuts = via_rows[key]
        limit_ma = limits[cut][1] * cuts
        where = f"({(box[0] + box[2]) / 2:.2f}, {(box[1] + box[3]) / 2:.2f})"
        results.append((LOAD_SCALE * current * 1e3 / limit_ma, level, net, cut, where,
                        current * 1e3, f"{cuts} cuts", limit_ma))
    return rows, len(via_current), unmatched


def main():
    parser = argparse.ArgumentParser(description="DC current density of the supply straps and vias of both levels")
    parser.add_argument("lane", nargs="?", default="build/signoff/vsc_lane")
    parser.add_argument("top", nargs="?", default="build/signoff/vsc")
    parser.add_argument("--lef", default=os.path.expandvars("$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef"))
    options = parser.parse_args()

    results = []
    cell_results = []
    failures = []
    try:
        # metal limits are mA per um of width and cut limits mA per cut, as
        # the SG13G2 Process Specification, section 2.15, gives them
        limits, between = read_limits(options.lef)
        print("layer      kind      DC limit")
        for layer, (kind, value) in limits.items():
            print(f"{layer:10} {kind:8} {value:6g} mA per {'um' if kind == 'ROUTING' else 'cut'}")

        # current files
        levels = {"vsc_lane": Path(options.lane), "vsc": Path(options.top)}
        files = {(level, net): folder / "ir" / f"{net}.current.csv" for level, folder in levels.items() for net in RAILS}
        for path in files.values():
            if not path.is_file():
                raise Failure(f"{path} does not exist")
            read_header(path)

        # layouts
        layouts = {}
        for level, folder in levels.items():
            found = [path for path in (folder / "layout" / "final.odb", folder / "layout" / "final.def") if path.is_file()]
            if not found:
                raise Failure(f"{folder / 'layout'} holds neither final.odb nor final.def")
            layouts[level] = found[0]

        # the lane's own analysis feeds it at its TopMetal1 pins, which carry no
        # current there. the top's analysis models those pins as wires and
        # draws each lane's current at the middle of every pin, so the lanes'
        # TopMetal1 is judged from the top's file.
        for level, layout in layouts.items():
            with tempfile.TemporaryDirectory() as scratch:
                shapes = read_shapes(layout, options.lef, scratch)
            for net in RAILS:
                rows, via_count, unmatched = judge_file(level, net, files[(level, net)], shapes, limits, between,
                                                        results, cell_results)
                print(f"{level} {net}: {rows} rows, {via_count} vias, {len(unmatched)} rows on no shape of {layout}")
                if unmatched:
                    failures.append(f"{level} {net}: {len(unmatched)} rows on no shape, first {unmatched[0]}")
    except Failure as failure:
        print(f"EM_CHECK FAIL: {failure}")
        return 1

    # worst of each layer, then the worst items
    worst = {}
    for result in results:
        key = result[1:4]
        if key not in worst or result[0] > worst[key][0]:
            worst[key] = result
    print(f"\nratios at {LOAD_SCALE} times the analysed current, limit {SHARE:.2f}")
    print(f"{'level':9} {'net':4} {'layer':10} {'worst ratio':>11}")
    for key in sorted(worst):
        print(f"{key[0]:9} {key[1]:4} {key[2]:10} {worst[key][0]:11.4f}")
    print(f"\n{'ratio':>7} {'level':9} {'net':4} {'layer':10} {'at um':24} {'mA':>9} {'size':>10} {'limit mA':>9}")
    for ratio, level, net, layer, where, current, size, limit in sorted(results, reverse=True)[:SHOWN]:
        print(f"{ratio:7.4f} {level:9} {net:4} {layer:10} {where:24} {current:9.4f} {size:>10} {limit:9.3f}")
    if cell_results:
        ratio, level, net, layer, where = max(cell_results)[:5]
        print(f"\n{len(cell_results)} segments into cells' own pins, not judged, worst {ratio:.4f} "
              f"on {layer} of {net} in {level} at {where}")
    if not results:
        failures.append("no strap or via was judged")
    over = [result for result in results if result[0] > SHARE]
    if over:
        top = max(over)
        failures.append(f"{len(over)} straps and vias above {SHARE:.0%} of their DC limit, worst {top[0]:.3f} "
                        f"on {top[3]} of {top[2]} in {top[1]} at {top[4]}")
    if failures:
        print("EM_CHECK FAIL: " + "; ".join(failures))
        return 1
    print("EM_CHECK PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"EM_CHECK FAIL: {type(error).__name__}: {error}")
        sys.exit(1)
