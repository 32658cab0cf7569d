#!/usr/bin/env python3
"""Cell models, the activity window, and the per-instance IR table and maps for scripts/ir_instances.sh.

    ir_instances.py models OUT.v CELLS.txt LIB...
    ir_instances.py window RAW.saif OUT.saif FROM_NS TO_NS PERIOD_NS CLOCK_SCOPE
    ir_instances.py report OUT_DIR SUPPLY_V LIMIT_PCT SCALE INSTANCE...
"""
import csv
import gzip
import math
import os
import re
import struct
import sys
import zlib


# Cell models

def liberty_groups(text, keyword):
    """Each group 'keyword (argument) { body }' in text, as (argument, body)."""
    brace = re.compile(r"[{}]")
    for match in re.finditer(r"\b%s\s*\(([^)]*)\)\s*\{" % keyword, text):
        depth = 1
        position = match.end()
        while depth:
            found = brace.search(text, position)
            depth += 1 if found.group() == "{" else -1
            position = found.end()
        yield match.group(1).strip().strip('"'), text[match.end():position - 1]


def liberty_attribute(body, name):
    match = re.search(r"\b%s\s*:\s*(\"[^\"]*\"|[^;]+);" % name, body)
    return match.group(1).strip().strip('"') if match else None


def verilog_expression(function):
    text = function.replace("*", "&").replace("+", "|").replace("!", "~")
    # Juxtaposition is AND in Liberty
    text = re.sub(r"([A-Za-z0-9_)])\s+(?=[A-Za-z0-9_(~])", r"\1 & ", text)
    return text.strip()


def cell_model(name, body):
    pins = dict(liberty_groups(body, "pin"))
    inputs = [pin for pin, text in pins.items() if liberty_attribute(text, "direction") == "input"]
    outputs = [pin for pin, text in pins.items() if liberty_attribute(text, "direction") == "output"]
    lines = ["module %s (%s);" % (name, ", ".join(outputs + inputs))]
    lines += ["  input %s;" % pin for pin in inputs]
    lines += ["  output %s;" % pin for pin in outputs]

    for state, ff in liberty_groups(body, "ff"):
        if liberty_attribute(ff, "clear") or liberty_attribute(ff, "preset"):
            raise SystemExit("%s: flip-flop with clear or preset" % name)
        names = [item.strip() for item in state.split(",")]
        clock = liberty_attribute(ff, "clocked_on")
        edge = "negedge" if clock.startswith("!") else "posedge"
        lines.append("  reg %s;" % names[0])
        lines.append("  always @(%s %s) %s <= %s;" % (edge, clock.lstrip("!"), names[0],
                                                      verilog_expression(liberty_attribute(ff, "next_state"))))
        lines.append("  wire %s = ~%s;" % (names[1], names[0]))
    for state, latch in liberty_groups(body, "latch"):
        names = [item.strip() for item in state.split(",")]
        lines.append("  reg %s;" % names[0])
        lines.append("  always_latch if (%s) %s = %s;" % (verilog_expression(liberty_attribute(latch, "enable")),
                                                         names[0],
                                                         verilog_expression(liberty_attribute(latch, "data_in"))))
        lines.append("  wire %s = ~%s;" % (names[1], names[0]))
    gate = liberty_attribute(body, "clock_gating_integrated_cell")
    if gate:
        if gate != "latch_posedge_precontrol":
            raise SystemExit("%s: clock gate of kind %s" % (name, gate))
        # The enable latch is open while the clock is low
        lines.append("  reg IQ;")
        lines.append("  always_latch if (~CLK) IQ = ENA | SE;")

    for pin in outputs:
        function = liberty_attribute(pins[pin], "function") or liberty_attribute(pins[pin], "state_function")
        if function is None:
            raise SystemExit("%s: output %s has no function" % (name, pin))
        lines.append("  assign %s = %s;" % (pin, verilog_expression(function)))
    lines.append("endmodule")
    return "\n".join(lines)


def models(out_path, list_path, libraries):
    wanted = {line.strip() for line in open(list_path) if line.strip()}
    found = {}
    for library in libraries:
        opener = gzip.open if library.endswith(".gz") else open
        with opener(library, "rt") as handle:
            text = handle.read().replace("\\\n", " ")
        for name, body in liberty_groups(text, "cell"):
            if name in wanted and name not in found:
                found[name] = cell_model(name, body)
    missing = sorted(wanted - set(found))
    if missing:
        raise SystemExit("no Liberty cell for %s" % " ".join(missing))
    with open(out_path, "w") as out:
        out.write("// Zero-delay models of the cells, from their Liberty functions\n")
        out.write("/* verilator lint_off UNUSEDSIGNAL */\n")
        for name in sorted(found):
            out.write(found[name] + "\n\n")
    print("%d cell models written to %s" % (len(found), out_path))


# Activity window

def window(raw_path, out_path, from_ns, to_ns, period_ns, clock_scope):
    """Keep the design's top instance of Verilator's SAIF, and count its times from the window's start.

    Verilator counts the time before the dump starts as T0 and none of its toggles, so only DURATION
    needs the window's length. The clock of clock_scope must then run at the period within 1%, as for
    sign-off's power check.
    """
    from_ps = round(float(from_ns) * 1000)
    length_ps = round(float(to_ns) * 1000) - from_ps
    scope = clock_scope.split("/")
    path = []
    clock_toggles = None
    tops = 0
    with open(raw_path) as raw, open(out_path, "w") as out:
        for line in raw:
            if line.startswith(" (INSTANCE "):
                tops += 1
                if tops > 1:
                    break
            duration = re.match(r"\(DURATION (\d+)\)", line)
            if duration:
                if int(duration.group(1)) != from_ps + length_ps:
                    raise SystemExit("SAIF lasts %s ps, not up to %d" % (duration.group(1), from_ps + length_ps))
                line = "(DURATION %d)\n" % length_ps
            instance = re.match(r"( *)\(INSTANCE (\S+)", line)
            if instance:
                del path[len(instance.group(1)) - 1:]
                path.append(instance.group(2))
            toggles = re.match(r"\s*\((\S+) \(T0 \d+\) \(T1 \d+\).*\(TC (\d+)\)", line)
            if toggles and path == scope and toggles.group(1) == "clk":
                clock_toggles = int(toggles.group(2))
            # OpenSTA stops at a name with a slash. Such names are only nets between the cells, whose
            # activity is read at the cells' pins.
            if toggles and "/" in toggles.group(1):
                continue
            out.write(line)
        out.write(")\n")
    if not clock_toggles:
        raise SystemExit("no clock toggles at %s in the window" % clock_scope)
    period = 2 * length_ps / 1000.0 / clock_toggles
    if abs(period - float(period_ns)) > 0.01 * float(period_ns):
        raise SystemExit("clock of %s runs at %.4f ns, not within 1%% of %s ns" % (clock_scope, period, period_ns))
    print("activity window %.3f to %.3f ns, %d clock edges at %s, period %.4f ns" %
          (float(from_ns), float(to_ns), clock_toggles, clock_scope, period))


# Table and maps

def read_rows(path):
    with open(path) as handle:
        return list(csv.DictReader(handle))


def cell_names(path):
    """Each cell's own name, keyed by the name by id that the analysis uses."""
    names = {}
    with open(path) as handle:
        next(handle)
        for line in handle:
            number, name = line.rstrip("\n").split(",", 1)
            names["c" + number] = name
    return names


def node_voltages(path):
    """Voltage of each instance's supply node, from analyze_power_grid -voltage_file."""
    voltages = {}
    for row in read_rows(path):
        voltages[row["Instance"]] = (float(row["X location"]), float(row["Y location"]), float(row["Voltage"]))
    return voltages


def colour(fraction):
    """Blue through green and yellow to red over 0 to 1, magenta above."""
    if fraction > 1.0:
        return (200, 0, 200)
    stops = [(0.0, (30, 60, 200)), (0.35, (40, 180, 90)), (0.7, (240, 220, 40)), (1.0, (220, 30, 30))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(round(a + t * (b - a)) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, pixels):
    height = len(pixels)
    width = len(pixels[0])
    raw = b"".join(b"\x00" + bytes(value for rgb in row for value in rgb) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def drop_map(path, points, width_um, height_um, limit_v, step_x_um, step_y_um, zoom):
    """Worst drop in each step_x_um by step_y_um, limit_v at full red, north up."""
    columns = int(math.ceil(width_um / step_x_um))
    rows = int(math.ceil(height_um / step_y_um))
    worst = [[None] * columns for _ in range(rows)]
    for x, y, drop in points:
        column = min(columns - 1, max(0, int(x / step_x_um)))
        row = min(rows - 1, max(0, rows - 1 - int(y / step_y_um)))
        if worst[row][column] is None or drop > worst[row][column]:
            worst[row][column] = drop
    pixels = []
    for row in worst:
        line = [(235, 235, 235) if value is None else colour(value / limit_v) for value in row]
        line = [rgb for rgb in line for _ in range(zoom)]
        pixels.extend([line] * zoom)
    write_png(path, pixels)


def report(out_dir, supply, limit_pct, scale, instances):
    supply = float(supply)
    limit_pct = float(limit_pct)
    limit_v = supply * limit_pct / 100.0
    maps = os.path.join(out_dir, "maps")
    os.makedirs(maps, exist_ok=True)
    taps = read_rows(os.path.join(out_dir, "row", "taps.csv"))
    stop_size = read_rows(os.path.join(out_dir, "row", "stops.csv"))
    sizes = {row["instance"]: (float(row["width_um"]), float(row["height_um"])) for row in stop_size}
    origins = {row["instance"]: (float(row["x_um"]), float(row["y_um"])) for row in stop_size}
    stop_names = cell_names(os.path.join(out_dir, "stop", "names.csv"))
    row_names = cell_names(os.path.join(out_dir, "row", "names.csv"))
    summary = []
    failed = []
    # instance: {net: (drop, cell, x, y)}, the worst point in row coordinates
    worst_points = {}

    row_voltages = {}
    for net in ("VDD", "VSS"):
        row_voltages[net] = node_voltages(os.path.join(out_dir, "row", "row_%s.voltage.csv" % net))

    def drop(net, voltage):
        return supply - voltage if net == "VDD" else voltage

    for instance in instances:
        if instance not in sizes:
            raise SystemExit("%s is not a stop instance of the row" % instance)
        width, height = sizes[instance]
        x0, y0 = origins[instance]
        cells = {}
        for net in ("VDD", "VSS"):
            stop = node_voltages(os.path.join(out_dir, "stop", "%s_%s.voltage.csv" % (instance, net)))
            if len(stop) < 1000:
                raise SystemExit("%s %s: only %d cells in the stop's voltage file" % (instance, net, len(stop)))
            points = []
            for tap in taps:
                if tap["instance"] != instance or tap["net"] != net:
                    continue
                if tap["tap"] not in row_voltages[net]:
                    raise SystemExit("%s has no voltage in the row's analysis" % tap["tap"])
                points.append((float(tap["x_um"]), float(tap["y_um"]),
                               drop(net, row_voltages[net][tap["tap"]][2])))
            if not points:
                raise SystemExit("%s %s: no taps" % (instance, net))
            row_worst = max(point[2] for point in points)
            stop_worst = 0.0
            sum_worst = 0.0
            worst_cell = None
            for cell, (x, y, voltage) in stop.items():
                stop_drop = drop(net, voltage)
                if math.isnan(stop_drop):
                    raise SystemExit("%s %s: no voltage at %s" % (instance, net, cell))
                nearest = min(points, key=lambda point: (point[0] - x) ** 2 + (point[1] - y) ** 2)
                total = stop_drop + nearest[2]
                cells.setdefault(cell, {"x": x, "y": y})[net] = (stop_drop, nearest[2], total)
                stop_worst = max(stop_worst, stop_drop)
                if worst_cell is None or total > sum_worst:
                    sum_worst = total
                    worst_cell = cell
            verdict = "PASS" if sum_worst <= limit_v else "FAIL"
            if verdict == "FAIL":
                failed.append("%s %s" % (instance, net))
            worst_points.setdefault(instance, {})[net] = (sum_worst, stop_names.get(worst_cell, worst_cell),
                                                          x0 + stop[worst_cell][0], y0 + stop[worst_cell][1])
            summary.append({"instance": instance, "rail": net,
                            "stop_pct": 100 * stop_worst / supply, "row_at_pins_pct": 100 * row_worst / supply,
                            "sum_pct": 100 * sum_worst / supply,
                            "stop_plus_row_pct": 100 * (stop_worst + row_worst) / supply,
                            "limit_pct": limit_pct, "verdict": verdict})
            drop_map(os.path.join(maps, "%s_%s.png" % (instance, net)),
                     [(cell["x"], cell["y"], cell[net][2]) for cell in cells.values() if net in cell],
                     width, height, limit_v, 1.0, 1.0, 6)

        # Map in row coordinates, by the cells' own names
        with open(os.path.join(maps, "%s.csv" % instance), "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["cell", "x_um", "y_um", "vdd_stop_mv", "vdd_row_mv", "vdd_mv",
                             "vss_stop_mv", "vss_row_mv", "vss_mv"])
            for cell, values in sorted(cells.items()):
                if cell not in stop_names:
                    raise SystemExit("%s: no name for %s" % (instance, cell))
                writer.writerow([stop_names[cell], "%.3f" % (x0 + values["x"]), "%.3f" % (y0 + values["y"])] +
                                ["%.4f" % (1e3 * value) for net in ("VDD", "VSS") for value in values[net]])

    # The row's own cells
    for net in ("VDD", "VSS"):
        own = [(x, y, drop(net, voltage)) for name, (x, y, voltage) in row_voltages[net].items()
               if not name.startswith("ir_tap_")]
        if not own:
            raise SystemExit("no row cells in the row's %s analysis" % net)
        tap_points = [(x, y, drop(net, voltage)) for name, (x, y, voltage) in row_voltages[net].items()
                      if name.startswith("ir_tap_")]
        worst_cell = max((name for name in row_voltages[net] if not name.startswith("ir_tap_")),
                         key=lambda name: drop(net, row_voltages[net][name][2]))
        x, y, voltage = row_voltages[net][worst_cell]
        worst = drop(net, voltage)
        worst_points.setdefault("row cells", {})[net] = (worst, row_names.get(worst_cell, worst_cell), x, y)
        verdict = "PASS" if worst <= limit_v else "FAIL"
        if verdict == "FAIL":
            failed.append("row %s" % net)
        summary.append({"instance": "row cells", "rail": net, "stop_pct": float("nan"),
                        "row_at_pins_pct": float("nan"), "sum_pct": 100 * worst / supply,
                        "stop_plus_row_pct": float("nan"), "limit_pct": limit_pct, "verdict": verdict})
        die = read_rows(os.path.join(out_dir, "row", "die.csv"))[0]
        drop_map(os.path.join(maps, "row_%s.png" % net), own + tap_points, float(die["width_um"]),
                 float(die["height_um"]), limit_v, 2.0, 0.5, 2)

    own_cells = sorted(set(row_voltages["VDD"]) & set(row_voltages["VSS"]))
    with open(os.path.join(maps, "row.csv"), "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["cell", "x_um", "y_um", "vdd_mv", "vss_mv"])
        for cell in own_cells:
            if cell not in row_names:
                raise SystemExit("row: no name for %s" % cell)
            x, y, voltage = row_voltages["VDD"][cell]
            writer.writerow([row_names[cell], "%.3f" % x, "%.3f" % y,
                             "%.4f" % (1e3 * drop("VDD", voltage)),
                             "%.4f" % (1e3 * drop("VSS", row_voltages["VSS"][cell][2]))])

    with open(os.path.join(out_dir, "summary.csv"), "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=list(summary[0].keys()))
        writer.writeheader()
        for row in summary:
            writer.writerow({key: ("%.3f" % value if isinstance(value, float) else value)
                             for key, value in row.items()})

    print("Static IR at %s times power-virus power, %.3f V supply, limit %.2f%% (%.1f mV) per rail"
          % (scale, supply, limit_pct, 1e3 * limit_v))
    print("sum: worst point of the instance's map, its own drop plus the row's at its nearest tap")
    print("%-10s %-4s %8s %11s %8s %11s %8s  %s" % ("instance", "rail", "stop %", "row pins %", "sum %",
                                                   "stop+row %", "limit %", "verdict"))

    def shown(value, width):
        return "%*s" % (width, "-") if math.isnan(value) else "%*.3f" % (width, value)

    for row in summary:
        print("%-10s %-4s %s %s %s %s %8.2f  %s" % (row["instance"], row["rail"], shown(row["stop_pct"], 8),
                                                   shown(row["row_at_pins_pct"], 11), shown(row["sum_pct"], 8),
                                                   shown(row["stop_plus_row_pct"], 11), row["limit_pct"],
                                                   row["verdict"]))

    # Worst point of each map, written last, so that it stands only for a finished report
    verdicts = {}
    for row in summary:
        verdicts.setdefault(row["instance"], []).append(row["verdict"])
    table = []
    for name in list(instances) + ["row cells"]:
        points = worst_points[name]
        verdict = "PASS" if verdicts[name] == ["PASS", "PASS"] else "FAIL"
        table.append([name] + [item for net in ("VDD", "VSS") for item in (
            "%.3f" % (100 * points[net][0] / supply), "%.2f" % (1e3 * points[net][0]),
            "%.3f" % points[net][2], "%.3f" % points[net][3], points[net][1])] + ["%.2f" % limit_pct, verdict])
    lines = ["Worst static drop at %s times power-virus power, %.3f V, the row's drop at each stop's pins added"
             % (scale, supply),
             "Locations in um from the row's south-west corner; limit %.2f%% (%.1f mV) per rail"
             % (limit_pct, 1e3 * limit_v),
             "",
             "%-10s %7s %21s %7s %21s  %s" % ("instance", "VDD %", "VDD at x, y (um)", "VSS %", "VSS at x, y (um)",
                                             "verdict")]
    for row in table:
        lines.append("%-10s %7s %21s %7s %21s  %s" % (row[0], row[1], "%s, %s" % (row[3], row[4]), row[6],
                                                       "%s, %s" % (row[8], row[9]), row[12]))
    print("")
    print("\n".join(lines))
    if failed:
        print("Over the limit: %s" % ", ".join(failed))
    with open(os.path.join(out_dir, "worst.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(os.path.join(out_dir, "worst.csv"), "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["instance", "vdd_pct", "vdd_mv", "vdd_x_um", "vdd_y_um", "vdd_cell",
                         "vss_pct", "vss_mv", "vss_x_um", "vss_y_um", "vss_cell", "limit_pct", "verdict"])
        writer.writerows(table)
    return not failed


def main():
    command = sys.argv[1] if len(sys.argv) > 1 else ""
    if command == "models":
        models(sys.argv[2], sys.argv[3], sys.argv[4:])
    elif command == "window":
        window(*sys.argv[2:8])
    elif command == "report":
        sys.exit(0 if report(sys.argv[2], sys.argv[3], sys.argv[4], sys.argv[5], sys.argv[6:]) else 1)
    else:
        raise SystemExit(__doc__)


if __name__ == "__main__":
    main()
