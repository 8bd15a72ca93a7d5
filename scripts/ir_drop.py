#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LOADS = ["functional", "bist", "shift"]


def read_saif(path):
    nets = {}
    stack = []
    duration = None
    for line in open(path):
        text = line.strip()
        depth = text.count("(") - text.count(")")
        if text.startswith("(DURATION"):
            duration = float(text.split()[1].rstrip(")"))
        elif text.startswith("(INSTANCE"):
            stack.append(text.split()[1])
        elif depth > 0:
            stack.append(None)
        elif depth < 0:
            stack.pop()
        elif "(TC " in text:
            name = text[1:].split()[0].replace("\\", "")
            high = float(re.search(r"\(T1 (\d+)\)", text).group(1))
            toggles = float(re.search(r"\(TC (\d+)\)", text).group(1))
            nets["/".join([scope for scope in stack if scope] + [name])] = (high, toggles)
    return duration, nets


def workload_activity(build, period_ns):
    kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref"
    binary = build / "rtl/lugworm_tb"
    sources = [ROOT / "rtl/lugworm_pkg.sv"] + sorted(p for p in (ROOT / "rtl").glob("*.sv") if p.name != "lugworm_pkg.sv")
    sources += [ROOT / "tb/lugworm_tb.sv", ROOT / "tb/lugworm_activity.sv"]

    # BENCH WITH ACTIVITY DUMP
    build.mkdir(parents=True, exist_ok=True)
    if not binary.exists() or max(p.stat().st_mtime for p in sources) > binary.stat().st_mtime:
        command = ["verilator", "--binary", "--timing", "-j", "3", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                   "--trace-saif", "--top-module", "lugworm_tb", "--Mdir", str(build / "rtl"), "-o", "lugworm_tb",
                   "+define+FUNCTIONAL", "--timescale", "1ns/1ps",
                   str(kit / "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
                   str(kit / "sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v"),
                   str(kit / "sg13g2_stdcell/verilog/sg13g2_udp.v"),
                   str(kit / "sg13g2_stdcell/verilog/sg13g2_stdcell.v")] + [str(p) for p in sources]
        with open(build / "rtl_build.log", "w") as log:
            subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, check=True, cwd=ROOT)

    # SUSTAINED WINDOW
    # The window runs from the first corrected beat out to the last line in, when every unit is busy.
    lines = int(open(ROOT / "tests/cases/workload/counts.hex").readline(), 16)
    ends = {"start": "+activity_stop_beats_out=1", "end": f"+activity_stop_lines_in={lines}"}
    runs = {}
    for end, stop in ends.items():
        saif = build / f"workload_{end}.saif"
        with open(build / f"workload_{end}.log", "w") as log:
            subprocess.run([str(binary), "+test=workload", "+case=workload", f"+period_ns={period_ns}",
                            f"+activity_file={saif}", stop], stdout=log, stderr=subprocess.STDOUT, cwd=ROOT)
        runs[end] = read_saif(saif)

    (start_time, start_nets), (end_time, end_nets) = runs["start"], runs["end"]
    window = end_time - start_time
    if window <= 0:
        sys.exit("ir_drop: the workload run stopped before its first corrected beat, no functional activity FAIL")
    cycles = window / (period_ns * 1000.0)
    activity_file = build / "functional.activity"
    with open(activity_file, "w") as out:
        out.write(f"window {cycles:.0f}\n")
        for path, (high, toggles) in end_nets.items():
            if not path.startswith("lugworm_tb/dut/"):
                continue
            start_high, start_toggles = start_nets.get(path, (0.0, 0.0))
            name = path[len("lugworm_tb/dut/"):]
            out.write(f"net {name} {(toggles - start_toggles) / cycles:.5f} {(high - start_high) / window:.4f}\n")
        for bank in [f"ring{i}" for i in range(10)] + ["ref0", "ref1"]:
            rates = []
            for port in ["write_enable", "read_enable"]:
                path = f"lugworm_tb/dut/{bank}/u_sram/{port}"
                rates.append((end_nets[path][0] - start_nets[path][0]) / window)
            out.write(f"bank {bank} {rates[0]:.4f} {rates[1]:.4f}\n")
    print(f"functional activity: window of {cycles:.0f} core cycles from the RTL workload run")
    return activity_file


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", default="build/lugworm/placed.odb")
    parser.add_argument("--config", default="signoff/lugworm.toml")
    parser.add_argument("--limit", type=float)
    parser.add_argument("--out", default="build/ir")
    parser.add_argument("--loads", default=",".join(LOADS))
    parser.add_argument("--threads", default="3")
    args = parser.parse_args()

    config = tomllib.load(open(ROOT / args.config, "rb"))
    limits = tomllib.load(open(ROOT / "signoff/lugworm.limits.toml", "rb"))
    limit = args.limit if args.limit is not None else limits["limits"]["ir_drop_pct"]
    period_ns = limits["timing"]["clock"][0]["period_ns"]
    out_dir = (ROOT / args.out).resolve()
    out_dir.mkdir(parents=True, exist_ok=True)

    environment = dict(os.environ, IR_ODB=str((ROOT / args.odb).resolve()), IR_OUT=str(out_dir),
                       IR_LIMIT_PCT=str(limit))
    for net, taps in config["power"]["sources"].items():
        environment[f"IR_SOURCES_{net}"] = " ".join(f"{layer} {x} {y}" for layer, x, y in taps)

    loads = args.loads.split(",")
    if "functional" in loads:
        environment["IR_ACTIVITY"] = str(workload_activity(ROOT / "build/ir", period_ns))

    # LOADS
    results = []
    for load in loads:
        log_path = out_dir / f"{load}.log"
        with open(log_path, "w") as log:
            session = subprocess.run(["openroad", "-exit", "-no_splash", "-threads", args.threads, str(ROOT / "scripts/ir_drop.tcl")],
                                     env=dict(environment, IR_LOAD=load), stdout=subprocess.PIPE,
                                     stderr=subprocess.STDOUT, text=True, cwd=ROOT)
            log.write(session.stdout)
        lines = [line for line in session.stdout.splitlines() if line.startswith(("ir_drop ", "power ", "registers"))]
        for line in lines:
            print(line)
        checks = [line for line in lines if line.startswith("ir_drop ")]
        results += [line.split()[-1] for line in checks]
        if len([line for line in checks if " drop " in line]) < 2:
            print(f"ir_drop {load} did not finish, see {log_path} FAIL")
            results.append("FAIL")

    # VERDICT
    passed = results.count("PASS")
    failed = len(results) - passed
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
