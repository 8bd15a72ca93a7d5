import json
import sys
from pathlib import Path

work = Path(sys.argv[1])
table = Path(sys.argv[2])

INTERFACES = [("pixel", "pixel in ``s_pix_*``"), ("reference", "reference in ``s_ref_*``"),
              ("corrected", "corrected out ``m_cor_*``"), ("axi", "AXI4-Lite ``s_axil_*``"),
              ("jtag", "JTAG ``jtag_*``"), ("scan", "scan ``scan_*``")]
MODES = {"scan": "shift"}


def checks(path):
    if not path.exists():
        return None
    text = path.read_text()
    start = text.find("{")
    if start < 0:
        sys.exit(f"no report in {path}")
    return json.loads(text[start:])["checks"]


def periods(prefix):
    return {name: float(period) for name, period in
            (line.split() for line in Path(f"{prefix}.periods").read_text().splitlines())}


# An input's figure is its setup requirement against the capturing edge at the clock port: data delay from the
# port, less the capture clock's latency, plus the flop's setup time. An output's figure is its delay from the
# launching edge at the clock port.
def figure(prefix, name, kind, suffix=""):
    found = checks(Path(f"{prefix}.{name}.{kind}{suffix}.json"))
    if found is None:
        return None
    if not found:
        sys.exit(f"{prefix}.{name}.{kind}{suffix}.json holds no path")
    clock_periods = periods(prefix)
    values = []
    for check in found:
        if kind == "inputs":
            launch = check["source_path"][0]["arrival"]
            target = check["target_clock_path"]
            latency = target[-1]["arrival"] - target[0]["arrival"]
            values.append(check["data_arrival_time"] - launch - latency + check["margin"])
        else:
            edge = 0.0 if check["source_clock_edge"] == "rise" else clock_periods[check["source_clock"]] / 2 * 1e-9
            values.append(check["data_arrival_time"] - edge)
    return max(values) * 1e9


rows = []
for name, label in INTERFACES:
    mode = MODES.get(name, "func")
    for kind, what in (("inputs", "setup at inputs"), ("outputs", "clock to output")):
        cells = []
        for corner in ("slow", "fast"):
            model = figure(work / f"model_{mode}_{corner}", name, kind)
            flat = figure(work / f"flat_{mode}_{corner}", name, kind)
            underated = figure(work / f"flat_{mode}_{corner}", name, kind, ".underated")
            if model is None and flat is None:
                cells = None
                break
            if model is None or flat is None:
                sys.exit(f"{name} {kind} at {corner}: a path on one side only")
            cells.append((model, underated, flat))
        if cells is None:
            continue
        rows.append([label, what, mode] + [f"{value:.3f}" for cell in cells for value in
                                           (cell[0], cell[1], cell[0] - cell[1], cell[2] - cell[0])])

header = ["interface", "figure", "mode", "slow model", "slow flat", "slow model - flat", "slow derated flat - model",
          "fast model", "fast flat", "fast model - flat", "fast derated flat - model"]
lines = [".. Written by make model_check (scripts/model_compare.sh) from final.odb and the views of make views.", "",
         ".. list-table::", "   :header-rows: 1", ""]
for row in [header] + rows:
    lines.append(f"   * - {row[0]}")
    lines.extend(f"     - {cell}" for cell in row[1:])
# CLOCK TREE PATHS
# Each model gives the earliest and latest arrival of its clock ports at a register or macro, rise and fall.
def tree_paths(path):
    found = {}
    pin = kind = None
    for line in path.read_text().splitlines():
        line = line.strip()
        if line.startswith('pin("'):
            pin = line.split('"')[1]
        elif line.startswith("timing_type :"):
            kind = line.split(":")[1].strip(" ;")
        elif line.startswith("values(") and kind in ("min_clock_tree_path", "max_clock_tree_path"):
            value = float(line.split('"')[1])
            side = kind.split("_")[0]
            found.setdefault((pin, side), []).append(value)
    return found


trees = {corner: tree_paths(work.parent / f"lugworm_{corner}.lib") for corner in ("slow", "fast")}
clocks = sorted({pin for pin, side in trees["slow"]})
if not clocks:
    sys.exit("the models give no clock tree path")
lines += ["", ".. list-table::", "   :header-rows: 1", "",
          "   * - clock port", "     - slow earliest (ns)", "     - slow latest (ns)",
          "     - fast earliest (ns)", "     - fast latest (ns)"]
for pin in clocks:
    lines.append(f"   * - ``{pin}``")
    for corner in ("slow", "fast"):
        lines.append(f"     - {min(trees[corner][(pin, 'min')]):.3f}")
        lines.append(f"     - {max(trees[corner][(pin, 'max')]):.3f}")
table.write_text("\n".join(lines) + "\n")
print(f"Model comparison: {len(rows)} rows in {table}")
