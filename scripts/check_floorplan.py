#!/usr/bin/env python3
"""Floorplan and scan check of the placed block."""

import argparse
import fnmatch
import json
import os
import re
import subprocess
import sys

DEF_ORIENTS = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX",
               "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}


def read_settings(path):
    """Source the flow settings in tclsh and return their arrays as lists."""
    script = r"""
package require json::write
source [lindex $argv 0]
set out {}
foreach name {floorplan grid scan place cts route finish} {
  set entries {}
  foreach key [lsort [array names $name]] {
    set words [lmap word [set ${name}($key)] { json::write string $word }]
    lappend entries $key [json::write array {*}$words]
  }
  lappend out $name [json::write object {*}$entries]
}
foreach name {macro_lefs cell_lefs} {
  lappend out $name [json::write array {*}[lmap word [set $name] { json::write string $word }]]
}
puts [json::write object {*}$out]
"""
    env = dict(os.environ)
    env.setdefault("PLATFORM_DIR", os.path.join(env.get("FLOW_HOME", ""), "platforms/asap7"))
    result = subprocess.run(["tclsh", "/dev/stdin", path], input=script, text=True,
                            capture_output=True, env=env, check=False)
    if result.returncode != 0:
        raise RuntimeError(f"cannot read the settings {path}: {result.stderr.strip()}")
    return json.loads(result.stdout)


def read_lef_macros(paths):
    """Return {macro: (width, height, class, pin x positions)} from LEF files."""
    macros = {}
    for path in paths:
        name = None
        pin_x = []
        in_signal_pin = False
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    pin_x = []
                    macros[name] = [0.0, 0.0, "", pin_x]
                elif name and words[0] == "SIZE":
                    macros[name][0] = float(words[1])
                    macros[name][1] = float(words[3])
                elif name and words[0] == "CLASS" and not macros[name][2]:
                    macros[name][2] = words[1]
                elif name and words[0] == "RECT" and in_signal_pin:
                    pin_x.append((float(words[1]) + float(words[3])) / 2)
                elif name and words[0] == "PIN":
                    in_signal_pin = words[1] not in ("VDD", "VSS")
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
                if words[0] == "OBS":
                    in_signal_pin = False
    return {key: tuple(value) for key, value in macros.items()}


def read_def(path):
    """Return the parts of a DEF that the checks need, in microns."""
    with open(path) as handle:
        text = handle.read()
    design = {"components": {}, "halos": {}, "pins": {}, "rows": [], "nets": {}, "special_layers": {}}
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    design["die"] = die
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, _, count_x, count_y, step_x, step_y = match.groups()
        design["rows"].append((int(x) / units, int(y) / units, int(count_x) * int(step_x) / units,
                               int(count_y), int(step_y) / units))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            name, master, _, x, y, orient = match.groups()
            design["components"][name.replace("\\", "")] = (master, int(x) / units, int(y) / units, DEF_ORIENTS[orient])
            halo = re.search(r"\+\s+HALO\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)", entry)
            if halo:
                design["halos"][name.replace("\\", "")] = tuple(int(v) / units for v in halo.groups())
        elif entry.strip().startswith("-"):
            name = entry.split()[1]
            design["components"][name.replace("\\", "")] = (entry.split()[2], None, None, None)
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        if not name:
            continue
        if re.search(r"\+\s+USE\s+(POWER|GROUND)", entry):
            continue
        layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        design["pins"][name.group(1).replace("\\", "")] = (
            layer.group(1) if layer else None,
            int(place.group(1)) / units if place else None,
            int(place.group(2)) / units if place else None)
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    design["routed_layers"] = set()
    if section:
        for entry in section.group(1).split(";"):
            name = re.search(r"-\s+(\S+)", entry)
            if not name:
                continue
            net = name.group(1).replace("\\", "")
            for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0]):
                design["nets"][(inst.replace("\\", ""), pin)] = net
            for layer in re.findall(r"(?:ROUTED|NEW)\s+(\S+)", entry):
                design["routed_layers"].add(layer)
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if section:
        for entry in section.group(1).split(";"):
            name = re.search(r"-\s+(\S+)", entry)
            if name:
                for layer in re.findall(r"(?:ROUTED|NEW)\s+(\S+)", entry):
                    design["special_layers"].setdefault(layer, set()).add(name.group(1))
    return design


def read_chains(path):
    """Return the chains as lists of (position, instance, kind, clock)."""
    chains = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            chain, position, instance, kind, clock = line.split()
            chains.setdefault(int(chain), []).append((int(position), instance.replace("\\", ""), kind, clock))
    return chains


class Checker:
    def __init__(self):
        self.failures = 0

    def report(self, name, ok, detail):
        print(f"check_floorplan: {'PASS' if ok else 'FAIL'} {name}: {detail}", flush=True)
        if not ok:
            self.failures += 1


def boxes_overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--settings", required=True)
    args = parser.parse_args()

    print(f"check_floorplan: reading {args.settings}", flush=True)
    settings = read_settings(args.settings)
    floorplan, grid, scan, route = (settings[k] for k in ("floorplan", "grid", "scan", "route"))
    lef = read_lef_macros(settings["cell_lefs"] + settings["macro_lefs"])
    print(f"check_floorplan: reading {args.def_file}", flush=True)
    design = read_def(args.def_file)
    chains = read_chains(args.chains)
    check = Checker()
    halo = float(floorplan["halo"][0])

    # core from the rows
    core_left = min(row[0] for row in design["rows"])
    core_bottom = min(row[1] for row in design["rows"])
    core_right = max(row[0] + row[2] for row in design["rows"])
    core_top = max(row[1] + row[3] * row[4] for row in design["rows"])
    core_width = core_right - core_left
    core_height = core_top - core_bottom

    # outline and utilization
    aspect = core_height / core_width
    want_aspect = float(floorplan["aspect"][0])
    check.report("outline", abs(aspect - want_aspect) < 0.01,
                 f"core {core_width:.2f} x {core_height:.2f} um, height over width {aspect:.3f} (want {want_aspect})")
    used = 0.0
    macros = {}
    cells = []
    for name, (master, x, y, orient) in design["components"].items():
        if master not in lef:
            check.report("masters", False, f"{name} has no LEF master {master}")
            continue
        width, height, kind, pin_x = lef[master]
        if x is None:
            check.report("placed", False, f"{name} is not placed")
            continue
        if orient in ("R90", "R270", "MXR90", "MYR90"):
            width, height = height, width
        box = (x, y, x + width, y + height)
        if kind == "BLOCK":
            macros[name] = (master, box, orient, pin_x)
        elif not master.startswith(("FILLER", "DECAP")):
            cells.append((name, box))
        if not master.startswith(("FILLER", "DECAP")):
            used += width * height
    utilization = used / (core_width * core_height)
    start = float(floorplan["utilization"][0])
    ceiling = float(settings["place"]["max_utilization"][0])
    check.report("utilization", start - 0.02 <= utilization <= ceiling,
                 f"{100 * utilization:.1f}% of the core (outline set at {100 * start:.0f}%, ceiling {100 * ceiling:.0f}%)")

    # bands, rescaled to the core
    widths = [float(w) for w in floorplan["band_widths"]]
    scale = core_width / sum(widths)
    band = {}
    edge = core_left
    for name, width in zip(floorplan["band_names"], widths):
        band[name] = (edge, edge + width * scale)
        edge += width * scale

    # macros: count, bands, rows, orientation and pin sides
    meta = {n: m for n, m in macros.items() if m[0] == floorplan["meta_master"][0]}
    stage = {n: m for n, m in macros.items() if m[0] == floorplan["stage_master"][0]}
    check.report("macro count", len(meta) == 16 and len(stage) == 8,
                 f"{len(meta)} metadata and {len(stage)} staging macros")

    def pin_side(macro):
        _, _, orient, pin_x = macro
        master_width = lef[macro[0]][0]
        west = sum(1 for x in pin_x if x < master_width / 2) > len(pin_x) / 2
        if orient in ("MY", "R180"):
            west = not west
        return "west" if west else "east"

    def inside(box, span):
        return span[0] - 1e-3 <= box[0] and box[2] <= span[1] + halo + 1e-3

    outside = [n for n, m in meta.items() if not inside(m[1], band["control"])]
    outside += [n for n, m in stage.items() if not inside(m[1], band["staging"])]
    check.report("macro bands", not outside,
                 "metadata in the control band, staging in the staging band" if not outside
                 else f"{len(outside)} macros out of their band, such as {outside[0]}")

    rows = {}
    for name, macro in meta.items():
        rows.setdefault(round(macro[1][1], 1), []).append(macro)
    row_ys = sorted(rows)
    middle = (core_bottom + core_top) / 2
    layout_ok = len(row_ys) == 4 and all(len(rows[y]) == 4 for y in row_ys) \
        and sum(1 for y in row_ys if y < middle) == 2
    check.report("metadata rows", layout_ok,
                 f"{len(row_ys)} rows at {', '.join(f'{y:.1f}' for y in row_ys)} um, two at each end wanted")
    facing = True
    for y in row_ys:
        ordered = sorted(rows[y], key=lambda m: m[1][0])
        sides = [pin_side(m) for m in ordered]
        facing &= sides == ["east", "west", "east", "west"]
    check.report("metadata orientation", facing,
                 "each pair of banks faces one pin channel, pairs back to back" if facing
                 else "a row does not read pins east, west, east, west")

    columns = {}
    for name, macro in stage.items():
        columns.setdefault(round(macro[1][0], 1), []).append(macro)
    column_xs = sorted(columns)
    sides = [sorted({pin_side(m) for m in columns[x]}) for x in column_xs]
    check.report("staging orientation", sides == [["west"], ["east"]],
                 f"columns at x {', '.join(f'{x:.1f}' for x in column_xs)} with pins {sides}")
    corridor = float(floorplan["stage_corridor"][0])
    gaps = []
    for x in column_xs:
        boxes = sorted((m[1] for m in columns[x]), key=lambda b: b[1])
        gaps += [upper[1] - lower[3] for lower, upper in zip(boxes, boxes[1:])]
    check.report("staging corridors", gaps and all(abs(g - corridor) < 1.0 for g in gaps),
                 f"{len(gaps)} corridors of {min(gaps, default=0):.2f} to {max(gaps, default=0):.2f} um (about {corridor} wanted)")

    # keep-outs: halo width, wider on the staging pin side, no cell in a
    # keep-out and no macro in another's
    reach = halo + float(floorplan["pin_keepout"][0])
    rules = {}
    for name, macro in macros.items():
        left = right = halo
        if name in stage:
            left, right = (reach, halo) if pin_side(macro) == "west" else (halo, reach)
        rules[name] = (left, halo, right, halo)
    short = [n for n, rule in rules.items()
             if n not in design["halos"] or any(h < r - 1e-3 for h, r in zip(design["halos"][n], rule))]
    check.report("halo setting", halo >= 2.0 and not short,
                 f"halo {halo} um, {reach} um at the staging pin edges" if not short
                 else f"{len(short)} macros with a smaller halo than {halo} um ({reach} um on the staging pin side), such as {short[0]}")
    intruders = []
    keepouts = [(n, (b[0] - rules[n][0], b[1] - rules[n][1], b[2] + rules[n][2], b[3] + rules[n][3]))
                for n, (_, b, _, _) in macros.items()]
    grid_size = 10.0
    buckets = {}
    for name, box in keepouts:
        for gx in range(int(box[0] // grid_size), int(box[2] // grid_size) + 1):
            for gy in range(int(box[1] // grid_size), int(box[3] // grid_size) + 1):
                buckets.setdefault((gx, gy), []).append((name, box))
    for name, box in cells:
        gx, gy = int(box[0] // grid_size), int(box[1] // grid_size)
        for macro_name, keepout in buckets.get((gx, gy), []):
            if boxes_overlap(box, keepout):
                intruders.append((name, macro_name))
                break
    for name, (_, box, _, _) in macros.items():
        for other, keepout in keepouts:
            if other != name and boxes_overlap(box, keepout):
                intruders.append((name, other))
    check.report("keep-outs", not intruders,
                 f"no cell or macro within {halo} um of a macro or {reach} um of a staging pin edge" if not intruders
                 else f"{len(intruders)} intrusions, such as {intruders[0][0]} at {intruders[0][1]}")

    # pins: edge and layer by interface, clk and rst_n at mid-height
    die_left, die_bottom, die_right, die_top = design["die"]
    side_layers = set(floorplan["side_layers"])
    north_layers = set(floorplan["north_layers"])
    wrong = []
    for name, (layer, x, y) in design["pins"].items():
        if x is None:
            wrong.append(f"{name} unplaced")
            continue
        if name.startswith("rop_") or name in ("clk", "rst_n"):
            edge, layers = abs(x - die_left) < 1.0, side_layers
        elif name.startswith("l2_"):
            edge, layers = abs(x - die_right) < 1.0, side_layers
        else:
            edge, layers = abs(y - die_top) < 1.0, north_layers
        if not edge or layer not in layers:
            wrong.append(f"{name} on {layer} at ({x:.2f}, {y:.2f})")
    check.report("pin sides", not wrong,
                 f"{len(design['pins'])} pins on their edges and layers" if not wrong
                 else f"{len(wrong)} misplaced, such as {wrong[0]}")
    height = die_top - die_bottom
    off_middle = [n for n in ("clk", "rst_n")
                  if n in design["pins"] and design["pins"][n][2] is not None
                  and abs(design["pins"][n][2] - (die_bottom + height / 2)) > 0.05 * height]
    check.report("clock pins", not off_middle, "clk and rst_n within 5% of mid-height" if not off_middle
                 else f"{', '.join(off_middle)} away from mid-height")

    def byte_span(patterns, byte):
        ys = [design["pins"][n][2] for n in design["pins"]
              if any(re.fullmatch(p, n) and int(re.search(r"\[(\d+)\]", n).group(1)) in bits
                     for p, bits in patterns(byte))
              and design["pins"][n][2] is not None]
        return (min(ys), max(ys)) if ys else None

    bytes_count = int(floorplan["bytes"][0])
    half = 8 * bytes_count
    misaligned = []
    for byte in range(bytes_count):
        data = set(range(8 * byte, 8 * byte + 8))
        west = byte_span(lambda b: [(r"rop_(req|rsp)_data\[\d+\]", data), (r"rop_req_mask\[\d+\]", {b})], byte)
        east = byte_span(lambda b: [(r"l2_(wr|ret)_data\[\d+\]", data | {d + half for d in data}),
                                    (r"l2_wr_byte_enable\[\d+\]", {b, b + bytes_count})], byte)
        if not west or not east or west[1] < east[0] or east[1] < west[0]:
            misaligned.append(byte)
    check.report("byte lanes", not misaligned,
                 f"{bytes_count} bytes share their band west and east" if not misaligned
                 else f"{len(misaligned)} bytes apart, such as byte {misaligned[0]}")

    # scan chains: count, balance, lockups, ends and connections
    count = int(scan["chains"][0])
    lengths = {c: sum(1 for e in chain if e[2] == "flop") for c, chain in chains.items()}
    check.report("chain count", sorted(chains) == list(range(count)), f"{len(chains)} chains, {count} wanted")
    check.report("chain balance", lengths and max(lengths.values()) - min(lengths.values()) <= 1,
                 f"{min(lengths.values(), default=0)} to {max(lengths.values(), default=0)} flops")
    scan_flops = {n for n, (m, *_rest) in design["components"].items() if m.startswith("SDF")}
    chained = [e[1] for chain in chains.values() for e in chain if e[2] == "flop"]
    check.report("chain cover", set(chained) == scan_flops and len(chained) == len(scan_flops),
                 f"{len(chained)} chained of {len(scan_flops)} scan flops")
    # Follow a pin back to the pin that drives it, through buffers and
    # inverters that repair may have put on the chain.
    drivers = {}
    for (inst, pin), net in design["nets"].items():
        master = design["components"].get(inst, ("",))[0]
        if (inst == "PIN" and pin.startswith("scan_in")) or pin in ("Y", "QN", "Q"):
            drivers[net] = (inst, pin, master)

    def source_of(key):
        for _ in range(64):
            driver = drivers.get(design["nets"].get(key))
            if driver is None:
                return None
            inst, pin, master = driver
            if not master.startswith(("BUF", "INV", "CKINV", "HB")):
                return (inst, pin)
            key = (inst, "A")
        return None

    lockup_faults = []
    end_faults = []
    link_faults = []
    for number, chain in chains.items():
        chain = sorted(chain)
        flops = [e for e in chain if e[2] == "flop"]
        for previous, current in zip(chain, chain[1:]):
            if current[2] == "flop" and previous[2] == "flop" and previous[3] != current[3]:
                lockup_faults.append(f"chain {number} at {current[0]}")
        if flops and any(fnmatch.fnmatchcase(flops[-1][1], p) for p in scan["sync_first_stage"]):
            end_faults.append(f"chain {number} ends on {flops[-1][1]}")
        previous = ("PIN", f"scan_in[{number}]")
        for position, name, kind, clock in chain:
            data_pin = "SI" if kind == "flop" else "D"
            if source_of((name, data_pin)) != previous:
                link_faults.append(f"chain {number} at {name}/{data_pin}")
                break
            previous = (name, "QN" if kind == "flop" else "Q")
        if link_faults and link_faults[-1].startswith(f"chain {number} "):
            continue
        if source_of(("PIN", f"scan_out[{number}]")) != previous:
            link_faults.append(f"chain {number} does not reach scan_out[{number}]")
    check.report("lockup latches", not lockup_faults,
                 "a lockup latch at every change of clock" if not lockup_faults
                 else f"{len(lockup_faults)} changes without a latch, such as {lockup_faults[0]}")
    check.report("chain ends", not end_faults,
                 "no chain ends on a synchronizer's first stage" if not end_faults else end_faults[0])
    check.report("chain links", not link_faults,
                 "every chain runs from scan_in to scan_out" if not link_faults
                 else f"{len(link_faults)} broken, such as {link_faults[0]}")

    # routing layers: signals up to the top signal layer, M8 and M9 for the grid
    top = route["signal_layers"][0].split("-")[1]
    strap_layers = grid["straps"][0::5]
    level = lambda layer: int(re.sub(r"\D", "", layer) or 0)
    high_signals = sorted(l for l in design["routed_layers"] if level(l) > level(top))
    high_pins = sorted({p[0] for p in design["pins"].values() if p[0] and level(p[0]) > level(top)})
    check.report("signal layers", not high_signals and not high_pins,
                 f"signals and pins on {top} and below" if not (high_signals or high_pins)
                 else f"signals on {high_signals + high_pins}")
    power_only = all(nets <= {"VDD", "VSS"} for layer, nets in design["special_layers"].items() if level(layer) > level(top))
    mesh = all(layer in design["special_layers"] for layer in strap_layers)
    check.report("supply layers", power_only and mesh,
                 f"grid straps on {', '.join(strap_layers)}, only VDD and VSS above {top}")

    if check.failures:
        print(f"check_floorplan: FAILED, {check.failures} checks", flush=True)
        return 1
    print("check_floorplan: all checks passed", flush=True)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, RuntimeError, AttributeError, KeyError, ValueError) as error:
        print(f"check_floorplan: FAILED, the check could not run: {error}", flush=True)
        sys.exit(2)
