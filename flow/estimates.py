#!/usr/bin/env python3
# ======================================================================
# estimates.py: global-route estimates against extracted wires
# ======================================================================

import argparse
import collections
import re
import sys

import numpy

VIEWS = ("groute", "extracted")
SETUP_GROUPS = ("clk", "aclk")
LAYERS = ("li1", "met1", "met2", "met3", "met4", "met5")

# setRC.tcl of the sky130hd platform, pF/um and kohm/um
LAYER_CAP = {"li1": 1.499e-4, "met1": 1.72375e-4, "met2": 1.36233e-4,
             "met3": 2.14962e-4, "met4": 1.48128e-4, "met5": 1.54087e-4}
LAYER_RES = {"li1": 7.176e-2, "met1": 8.929e-4, "met2": 8.929e-4,
             "met3": 1.567e-4, "met4": 1.567e-4, "met5": 1.781e-5}

PIN_LINE = re.compile(r"^(?P<numbers>[\s\d.\-]*?)\s*(?P<delay>-?[\d.]+)\s+(?P<time>-?[\d.]+)\s+"
                      r"(?P<edge>[\^v])\s+(?P<pin>\S+)\s+\((?P<cell>[^)]+)\)\s*$")
NET_LINE = re.compile(r"^\s+(?P<net>\S+) \(net\)\s*$")
VALUE_LINE = re.compile(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+(.*\S)\s*$")
SLACK_LINE = re.compile(r"^\s*(-?[\d.]+)\s+slack")


# ======================================================================
# Path reports
# ======================================================================

def parse_paths(path):
    paths = []
    current = None
    with open(path) as report:
        lines = report.read().splitlines()
    for index, line in enumerate(lines):
        if line.startswith("Startpoint:"):
            current = {"start": line.split()[1], "stages": [], "pins": [], "clock": [],
                       "setup": 0.0, "group": None, "arrival_done": False}
            paths.append(current)
            continue
        if current is None:
            continue
        if line.startswith("Path Group:"):
            current["group"] = line.split(":", 1)[1].strip()
            continue
        slack = SLACK_LINE.match(line)
        if slack:
            current["slack"] = float(slack.group(1))
            current = None
            continue
        if "data arrival time" in line:
            current["arrival_done"] = True
            continue
        value = VALUE_LINE.match(line)
        if value and "clock network delay" in value.group(3):
            current["clock"].append(float(value.group(1)))
            continue
        if value and ("library setup time" in value.group(3) or "clock reconvergence" in value.group(3)):
            current["setup"] += float(value.group(1))
            continue
        if current["arrival_done"]:
            continue
        match = PIN_LINE.match(line)
        if not match:
            continue
        numbers = match.group("numbers").split()
        is_driver = index + 1 < len(lines) and NET_LINE.match(lines[index + 1]) is not None
        entry = {"pin": match.group("pin"), "cell": match.group("cell"),
                 "delay": float(match.group("delay")), "driver": is_driver,
                 "slew": float(numbers[-1]) if numbers else 0.0}
        if is_driver:
            entry["net"] = NET_LINE.match(lines[index + 1]).group("net")
            entry["cap"] = float(numbers[-2]) if len(numbers) >= 2 else 0.0
        current["pins"].append(entry)
    for path in paths:
        finish(path)
    return [path for path in paths if "slack" in path]


def finish(path):
    pins = path["pins"]
    path["end"] = pins[-1]["pin"] if pins else None
    path["launch"] = path["clock"][0] if path["clock"] else 0.0
    path["capture"] = path["clock"][1] if len(path["clock"]) > 1 else 0.0
    path["cell_delay"] = sum(pin["delay"] for pin in pins[1:] if pin["driver"])
    path["wire_delay"] = sum(pin["delay"] for pin in pins[1:] if not pin["driver"])
    path["key"] = tuple(pin["pin"] for pin in pins)
    stages = []
    for position, pin in enumerate(pins):
        if pin["driver"]:
            load = pins[position + 1] if position + 1 < len(pins) else None
            stages.append({"driver": pin["pin"], "cell": pin["cell"], "net": pin["net"],
                           "cap": pin["cap"], "cell_delay": pin["delay"], "slew": pin["slew"],
                           "load": load["pin"] if load else None,
                           "wire_delay": load["delay"] if load else 0.0,
                           "load_slew": load["slew"] if load else 0.0})
    path["stages"] = stages


def worst_setup(paths, count):
    chosen = {}
    for path in sorted(paths, key=lambda path: path["slack"]):
        if path["group"] in SETUP_GROUPS and path["end"] not in chosen:
            chosen[path["end"]] = path
    return sorted(chosen.values(), key=lambda path: path["slack"])[:count]


# ======================================================================
# Parasitics and lengths
# ======================================================================

def read_spef(path, wanted):
    names = {}
    nets = {}
    unit_cap = 1.0
    unit_res = 1.0
    net = None
    section = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                unit_cap = float(value) * {"PF": 1.0, "FF": 1e-3}[unit.upper()]
            elif line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                unit_res = float(value) * {"OHM": 1e-3, "KOHM": 1.0}[unit.upper()]
            elif line.startswith("*") and line[1:2].isdigit() and net is None and section != "net":
                key, name = line.split(None, 1)
                names[key] = name.strip().replace("\\", "")
            elif line.startswith("*D_NET"):
                _, key, total = line.split()[:3]
                name = names.get(key, key).replace("\\", "")
                net = {"cap": float(total) * unit_cap, "res": 0.0, "resistors": 0} if name in wanted else None
                if net is not None:
                    nets[name] = net
                section = "net"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*CAP") or line.startswith("*CONN"):
                section = line[1:4].lower()
            elif line.startswith("*END"):
                net = None
                section = None
            elif net is not None and section == "res" and line.strip():
                net["res"] += float(line.split()[-1]) * unit_res
                net["resistors"] += 1
    return nets


def read_lengths(path):
    lengths = {}
    with open(path) as table:
        rows = [line.split() for line in table if line.strip()]
    header = rows[0]
    for row in rows[1:]:
        record = dict(zip(header, row))
        lengths[record["net"].replace("\\", "")] = record
    return header, lengths


def layer_lengths(record):
    result = {}
    for layer in LAYERS:
        for key in (layer + "_wl",):
            if key in record and record[key] not in ("", None):
                result[layer] = float(record[key])
                break
        else:
            result[layer] = 0.0
    return result


def read_net_table(path):
    table = {}
    with open(path) as text:
        for line in text:
            fields = line.split()
            if len(fields) == 6:
                table[fields[0]] = {"pins": int(fields[1]), "diodes": int(fields[2]),
                                    "hpwl": float(fields[3]), "y_low": float(fields[4]),
                                    "y_high": float(fields[5])}
    return table


# ======================================================================
# Path and net lists for the second pass
# ======================================================================

def select(work_dir, outline, count):
    chosen = []
    seen = set()
    for view in VIEWS:
        for path in worst_setup(parse_paths(f"{work_dir}/{outline}_{view}_worst.rpt"), count):
            if path["key"] not in seen:
                seen.add(path["key"])
                chosen.append(path)
    nets = []
    with open(f"{work_dir}/{outline}_paths.txt", "w") as output:
        for path in chosen:
            pins = list(path["key"])
            start = path["start"] if "/" not in pins[0] and pins[0] == path["start"] else pins[0]
            output.write(" ".join("{" + pin + "}" for pin in [start] + pins[1:]) + "\n")
            for stage in path["stages"]:
                if stage["net"] not in nets:
                    nets.append(stage["net"])
    with open(f"{work_dir}/{outline}_nets.txt", "w") as output:
        output.write("\n".join(nets) + "\n")
    print(f"{outline}: {len(chosen)} paths, {len(nets)} nets")



# ======================================================================
# Comparison
# ======================================================================

def short_pin(name):
    return name if len(name) <= 34 else "..." + name[-31:]


def fit_layers(lengths, parasitics, quantity):
    names = [name for name in lengths if name in parasitics]
    used = [layer for layer in LAYERS
            if sum(layer_lengths(lengths[name])[layer] for name in names) > 1000.0]
    columns = used + (["via"] if quantity == "res" else [])
    matrix = numpy.array([[layer_lengths(lengths[name])[layer] for layer in used]
                          + ([float(lengths[name]["#vias"])] if quantity == "res" else [])
                          for name in names])
    vector = numpy.array([parasitics[name][quantity] for name in names])
    solution, _, _, _ = numpy.linalg.lstsq(matrix, vector, rcond=None)
    return dict(zip(columns, solution)), len(names)


def compare(work_dir, outline, count, extracted_spef, tag=""):
    prefix = {"groute": f"{work_dir}/{outline}_groute{tag}", "extracted": f"{work_dir}/{outline}_extracted"}
    matched = {view: {path["key"]: path for path in parse_paths(f"{prefix[view]}_matched.rpt")}
               for view in VIEWS}
    worst = {view: worst_setup(parse_paths(f"{work_dir}/{outline}_{view}_worst.rpt"), count) for view in VIEWS}
    worst_ends = {view: [path["end"] for path in worst[view]] for view in VIEWS}

    with open(f"{work_dir}/{outline}_paths.txt") as text:
        path_lines = [line.split() for line in text.read().splitlines()]
    keys = [tuple(pin.strip("{}") for pin in line) for line in path_lines]

    # Path table
    rows = []
    stage_rows = []
    for key in keys:
        paths = {}
        for view in VIEWS:
            found = matched[view].get(key)
            if found is None:
                candidates = [path for path in matched[view].values()
                              if path["end"] == key[-1] and path["key"][1:] == key[1:]]
                found = candidates[0] if candidates else None
            paths[view] = found
        if None in paths.values():
            print(f"unmatched {key[0]} -> {key[-1]}", file=sys.stderr)
            continue
        estimate, extracted = paths["groute"], paths["extracted"]
        rows.append({
            "start": key[0], "end": key[-1], "group": estimate["group"],
            "slack_g": estimate["slack"], "slack_e": extracted["slack"],
            "wire_g": estimate["wire_delay"], "wire_e": extracted["wire_delay"],
            "cell_g": estimate["cell_delay"], "cell_e": extracted["cell_delay"],
            "clock_g": estimate["launch"] - estimate["capture"] - estimate["setup"],
            "clock_e": extracted["launch"] - extracted["capture"] - extracted["setup"],
            "in_g": key[-1] in worst_ends["groute"], "in_e": key[-1] in worst_ends["extracted"]})
        for stage_g, stage_e in zip(estimate["stages"], extracted["stages"]):
            if stage_g["driver"] == stage_e["driver"] and stage_g["cell"] == stage_e["cell"]:
                stage_rows.append((key[-1], stage_g, stage_e))

    rows.sort(key=lambda row: row["slack_e"])
    print(f"\n{outline}: {len(rows)} paths matched of {len(keys)}")
    print(f"{'start':34} {'endpoint':34} {'grp':4} {'slk_g':>7} {'slk_e':>7} {'d_slk':>7} "
          f"{'wire_g':>7} {'wire_e':>7} {'cell_g':>7} {'cell_e':>7} {'clk_d':>6} sets")
    for row in rows:
        print(f"{short_pin(row['start']):34} {short_pin(row['end']):34} {row['group']:4} "
              f"{row['slack_g']:7.3f} {row['slack_e']:7.3f} {row['slack_e'] - row['slack_g']:7.3f} "
              f"{row['wire_g']:7.3f} {row['wire_e']:7.3f} {row['cell_g']:7.3f} {row['cell_e']:7.3f} "
              f"{row['clock_e'] - row['clock_g']:6.3f} {'G' if row['in_g'] else '-'}{'E' if row['in_e'] else '-'}")

    def summary(selection, label):
        if not selection:
            return
        delta = numpy.array([row["slack_e"] - row["slack_g"] for row in selection])
        wire = numpy.array([row["wire_e"] - row["wire_g"] for row in selection])
        cell = numpy.array([row["cell_e"] - row["cell_g"] for row in selection])
        clock = numpy.array([row["clock_e"] - row["clock_g"] for row in selection])
        print(f"{label}: {len(selection)} paths, slack change mean {delta.mean():.3f} median "
              f"{numpy.median(delta):.3f} worst {delta.min():.3f} 10th pct {numpy.percentile(delta, 10):.3f}; "
              f"wire delay +{wire.mean():.3f} mean (+{wire.max():.3f} max), cell delay +{cell.mean():.3f} "
              f"mean (+{cell.max():.3f} max), clock and setup {clock.mean():+.3f} mean")
        print(f"{label}: worst slack groute {min(row['slack_g'] for row in selection):.3f}, "
              f"extracted {min(row['slack_e'] for row in selection):.3f}; extracted misses "
              f"{sum(row['slack_e'] < 0 for row in selection)}")

    summary([row for row in rows if row["in_g"]], "worst 50 at global route")
    summary([row for row in rows if row["in_e"]], "worst 50 extracted")
    summary(rows, "all matched")

    # Stages
    nets = sorted({stage_g["net"] for _, stage_g, _ in stage_rows})
    net_table = {view: read_net_table(f"{prefix[view]}_nets.txt") for view in VIEWS}
    spef = {"groute": read_spef(f"{prefix['groute']}_slow.spef", set(nets)),
            "extracted": read_spef(extracted_spef, set(nets))}
    lengths = {view: read_lengths(f"{prefix[view]}_lengths.csv")[1] for view in VIEWS}

    stage_by_net = {}
    for end, stage_g, stage_e in stage_rows:
        stage_by_net.setdefault(stage_g["net"], (stage_g, stage_e))
    print(f"\n{outline}: {len(stage_by_net)} nets on the paths, largest stage delay change first")
    print(f"{'net':22} {'driver':26} {'cap_g':>6} {'cap_e':>6} {'wC_g':>6} {'wC_e':>6} {'R_g':>6} {'R_e':>6} "
          f"{'L_g':>6} {'L_d':>6} {'m1m2_g':>6} {'m1m2_d':>6} {'hpwl':>6} {'dio':>5} {'cell':>6} {'wire':>6} {'slew_e':>6}")
    totals = collections.Counter()
    ratios = collections.defaultdict(list)
    records = []
    for net, (stage_g, stage_e) in stage_by_net.items():
        if net not in spef["groute"] or net not in spef["extracted"]:
            continue
        record_g = layer_lengths(lengths["groute"].get(net, {}))
        record_d = layer_lengths(lengths["extracted"].get(net, {}))
        length_g = sum(record_g.values())
        length_d = sum(record_d.values())
        model_d = sum(LAYER_CAP[layer] * record_d[layer] for layer in LAYERS)
        model_r = sum(LAYER_RES[layer] * record_d[layer] for layer in LAYERS)
        diodes_g = net_table["groute"].get(net, {}).get("diodes", 0)
        diodes_e = net_table["extracted"].get(net, {}).get("diodes", 0)
        record = {
            "net": net, "driver": stage_g["driver"], "cell": stage_g["cell"],
            "cap_g": stage_g["cap"], "cap_e": stage_e["cap"],
            "wire_cap_g": spef["groute"][net]["cap"], "wire_cap_e": spef["extracted"][net]["cap"],
            "res_g": spef["groute"][net]["res"], "res_e": spef["extracted"][net]["res"],
            "length_g": length_g, "length_d": length_d,
            "low_g": record_g["met1"] + record_g["met2"], "low_d": record_d["met1"] + record_d["met2"],
            "model_cap_d": model_d, "model_res_d": model_r,
            "hpwl": net_table["extracted"].get(net, {}).get("hpwl", 0.0),
            "diodes_g": diodes_g, "diodes_e": diodes_e,
            "cell_change": stage_e["cell_delay"] - stage_g["cell_delay"],
            "wire_change": stage_e["wire_delay"] - stage_g["wire_delay"],
            "slew_g": stage_g["slew"], "slew_e": stage_e["slew"],
            "load_slew_g": stage_g["load_slew"], "load_slew_e": stage_e["load_slew"]}
        records.append(record)
        for field in ("cap_g", "cap_e", "wire_cap_g", "wire_cap_e", "res_g", "res_e", "length_g", "length_d",
                      "low_g", "low_d", "model_cap_d", "model_res_d"):
            totals[field] += record[field]
        totals["diodes_g"] += diodes_g
        totals["diodes_e"] += diodes_e
        if record["wire_cap_g"] > 0.002:
            ratios["cap"].append(record["cap_e"] / record["cap_g"])
            ratios["wire_cap"].append(record["wire_cap_e"] / record["wire_cap_g"])
            ratios["slew"].append(record["slew_e"] / max(record["slew_g"], 1e-3))
            ratios["length"].append(record["length_d"] / max(record["length_g"], 1e-3))
            ratios["unit_cap"].append(record["wire_cap_e"] / max(record["model_cap_d"], 1e-6))
            ratios["unit_res"].append(record["res_e"] / max(record["model_res_d"], 1e-6))
    records.sort(key=lambda record: -(record["cell_change"] + record["wire_change"]))
    for record in records[:40]:
        print(f"{record['net'][:22]:22} {short_pin(record['driver'])[-26:]:26} {record['cap_g']:6.4f} "
              f"{record['cap_e']:6.4f} {record['wire_cap_g']:6.4f} {record['wire_cap_e']:6.4f} "
              f"{record['res_g']:6.3f} {record['res_e']:6.3f} {record['length_g']:6.0f} {record['length_d']:6.0f} "
              f"{record['low_g']:6.0f} {record['low_d']:6.0f} {record['hpwl']:6.0f} "
              f"{record['diodes_g']:2d}/{record['diodes_e']:<2d} {record['cell_change']:6.3f} "
              f"{record['wire_change']:6.3f} {record['slew_e']:6.3f}")

    print(f"\n{outline}: sums over {len(records)} path nets")
    print(f"  length global {totals['length_g']:.0f} um, detailed {totals['length_d']:.0f} um "
          f"({totals['length_d'] / totals['length_g']:.3f}); met1+met2 {totals['low_g']:.0f} -> {totals['low_d']:.0f} um")
    print(f"  wire cap estimate {totals['wire_cap_g']:.4f} pF, setRC on routed lengths {totals['model_cap_d']:.4f} pF, "
          f"extracted {totals['wire_cap_e']:.4f} pF")
    print(f"  wire res estimate {totals['res_g']:.2f} kohm, setRC on routed lengths without vias {totals['model_res_d']:.2f} kohm, "
          f"extracted {totals['res_e']:.2f} kohm")
    print(f"  driver load estimate {totals['cap_g']:.4f} pF, extracted {totals['cap_e']:.4f} pF; "
          f"diodes {totals['diodes_g']} -> {totals['diodes_e']} "
          f"(+{(totals['diodes_e'] - totals['diodes_g']) * 0.00098:.4f} pF)")
    for name, values in ratios.items():
        values = numpy.array(values)
        print(f"  ratio {name:9} median {numpy.median(values):.3f} 90th pct {numpy.percentile(values, 90):.3f} "
              f"max {values.max():.3f} ({len(values)} nets over 2 fF)")
    slews = numpy.array([record["load_slew_e"] / max(record["load_slew_g"], 1e-3)
                         for record in records if record["load_slew_g"] > 0.3])
    if len(slews):
        print(f"  load slew ratio, slews over 0.3 ns: median {numpy.median(slews):.3f} "
              f"90th pct {numpy.percentile(slews, 90):.3f} max {slews.max():.3f} ({len(slews)} nets)")

    # Layer fit over every net
    all_lengths = {}
    for view in VIEWS:
        try:
            all_lengths[view] = read_lengths(f"{prefix[view]}_all_lengths.csv")[1]
        except OSError:
            print(f"no lengths of every net for {view}")
    if len(all_lengths) == 2:
        names = set(all_lengths["extracted"]) & set(all_lengths["groute"])
        fits = {"groute": read_spef(f"{work_dir}/{outline}_groute_slow.spef", names),
                "extracted": read_spef(extracted_spef, names)}
        print(f"\n{outline}: per-layer fit over every routed net, pF/um and kohm/um")
        for view in VIEWS:
            cap, used = fit_layers(all_lengths[view], fits[view], "cap")
            res, _ = fit_layers(all_lengths[view], fits[view], "res")
            print(f"  {view:10} {used} nets  " + "  ".join(
                f"{layer} C {cap[layer]:.4e} R {res[layer]:.4e}" for layer in cap)
                + f"  via R {res['via']:.4e}")
        # Extracted wires against the global-route lengths that the estimate sees
        cap, used = fit_layers(all_lengths["groute"], fits["extracted"], "cap")
        res, _ = fit_layers(all_lengths["groute"], fits["extracted"], "res")
        print(f"  ext/groute {used} nets  " + "  ".join(
            f"{layer} C {cap[layer]:.4e} R {res[layer]:.4e}" for layer in cap)
            + f"  via R {res['via']:.4e}")
        print("  setRC      " + "  ".join(f"{layer} C {LAYER_CAP[layer]:.4e} R {LAYER_RES[layer]:.4e}"
                                          for layer in ("met1", "met2", "met3", "met4")))



# ======================================================================
# Slew and load
# ======================================================================

def read_checks(path):
    checks = {"slew": {}, "cap": {}}
    section = None
    with open(path) as report:
        for line in report:
            if line.startswith("max slew"):
                section = "slew"
            elif line.startswith("max capacitance"):
                section = "cap"
            elif section and "VIOLATED" in line:
                pin, limit, value = line.split()[:3]
                checks[section][pin] = (float(limit), float(value))
    return checks


def read_loads(path):
    loads = {}
    pin = None
    with open(path) as report:
        for line in report:
            if line.startswith("pin "):
                pin = line.split()[1]
            elif "Total capacitance:" in line and pin:
                loads[pin] = float(line.split(":")[1].split("-")[-1])
    return loads


def electrical(work_dir, outline, tags, slew_limit=1.5):
    extracted = read_checks(f"{work_dir}/{outline}_extracted_electrical.rpt")
    over = {pin: value for pin, (limit, value) in extracted["slew"].items() if value > slew_limit}
    diode_pins = sum(pin.startswith("ANTENNA") for pin in over)
    with open(f"{work_dir}/{outline}_groute_diodes.txt") as text:
        old_diodes = set(text.read().split())
    new_diodes = [pin for pin in over if pin.startswith("ANTENNA") and pin not in old_diodes]
    print(f"\n{outline}: {len(over)} pins over {slew_limit} ns on extracted wires ({diode_pins} diode pins, "
          f"{len(new_diodes)} of them from the route stage), {len(extracted['cap'])} over their load limit")
    over = {pin: value for pin, value in over.items() if pin not in new_diodes}
    for tag in tags:
        estimate = read_checks(f"{work_dir}/{outline}_groute{tag}_electrical.rpt")
        slews = {pin: estimate["slew"].get(pin, (0, 0.0))[1] for pin in over}
        counts = []
        for margin in (0, 10, 20, 30, 40, 50):
            caught = sum(slew >= slew_limit * (1 - margin / 100.0) for slew in slews.values())
            counts.append(f"{margin}%: {caught}")
        flagged = [f"{margin}%: {sum(value >= slew_limit * (1 - margin / 100.0) for _, value in estimate['slew'].values())}"
                   for margin in (0, 20, 30)]
        print(f"    pins that the repair would take on at global route, " + ", ".join(flagged))
        ratios = numpy.array([over[pin] / slews[pin] for pin in over if slews[pin] > 0])
        print(f"  groute{tag or ' setRC'}: extracted slew misses seen at margin " + ", ".join(counts)
              + f"; of {len(over)} pins present at global route; pins over {slew_limit} ns there "
              f"{sum(value > slew_limit for _, value in estimate['slew'].values())}")
        if len(ratios):
            print(f"    slew ratio extracted/estimate on those pins: median {numpy.median(ratios):.3f} "
                  f"90th pct {numpy.percentile(ratios, 90):.3f} max {ratios.max():.3f}")
        try:
            loads = read_loads(f"{work_dir}/{outline}_groute{tag}_loads.rpt")
        except OSError:
            continue
        needed = []
        for pin, (limit, value) in extracted["cap"].items():
            if pin in loads:
                needed.append(100.0 * (1 - loads[pin] / limit))
        needed = numpy.array(needed)
        counts = [f"{margin}%: {int((needed <= margin).sum())}" for margin in (0, 10, 20, 30, 40, 50)]
        ratios = numpy.array([value / loads[pin] for pin, (limit, value) in extracted["cap"].items() if pin in loads])
        print(f"    load misses seen at margin " + ", ".join(counts) + f" of {len(needed)}; "
              f"load ratio extracted/estimate median {numpy.median(ratios):.3f} max {ratios.max():.3f}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("command", choices=("select", "compare", "electrical"))
    parser.add_argument("--dir", required=True)
    parser.add_argument("--outline", required=True)
    parser.add_argument("--count", type=int, default=50)
    parser.add_argument("--spef", help="extracted slow SPEF")
    parser.add_argument("--tag", default="", help="suffix of the global-route view")
    arguments = parser.parse_args()
    if arguments.command == "select":
        select(arguments.dir, arguments.outline, arguments.count)
    elif arguments.command == "electrical":
        electrical(arguments.dir, arguments.outline, ["", arguments.tag] if arguments.tag else [""])
    else:
        compare(arguments.dir, arguments.outline, arguments.count, arguments.spef, arguments.tag)


if __name__ == "__main__":
    sys.exit(main())
