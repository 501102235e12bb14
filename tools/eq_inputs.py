#!/usr/bin/env python3
# Netlist copy and job file for an eqcheck run of the layout netlist against the RTL

import argparse
import os
import re
from pathlib import Path


def strip_netlist(text, ports):
    """Turn the given output ports into wires and drop cells without pins (taps, fill)."""
    for port in ports:
        declaration = re.compile(rf"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?){re.escape(port)}\s*;", re.M)
        text, found = declaration.subn(rf"\1wire\2{port};", text)
        if found != 1:
            raise SystemExit(f"eq_inputs: no output {port} in the netlist")
        header = re.search(r"\bmodule\s+\S+\s*\((.*?)\)\s*;", text, re.S)
        names = [name.strip() for name in header.group(1).split(",")]
        kept = ",\n    ".join(name for name in names if name != port)
        text = text[:header.start(1)] + kept + text[header.end(1):]
    return re.sub(r"^\s*\w+\s+\S+\s*\(\s*\)\s*;\n", "", text, flags=re.M)


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser(description="Write the netlist copy and the job file of an eqcheck run.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--folder", required=True, help="the working folder, with the inputs in its in/")
    parser.add_argument("--top", required=True)
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--constant", action="append", default=[], help="NAME=VALUE, an input held")
    parser.add_argument("--hints", required=True)
    parser.add_argument("--golden-x", default="free")
    parser.add_argument("--wall", type=int, required=True)
    parser.add_argument("--threads", type=int, required=True)
    args = parser.parse_args()

    folder = Path(os.path.realpath(args.folder))
    inputs = folder / "in"
    inputs.mkdir(parents=True, exist_ok=True)
    netlist = strip_netlist(Path(args.netlist).read_text(), args.remove_port)
    (inputs / "net.v").write_text(netlist)

    constants = ", ".join(f"{name}: {value}" for name, value in (item.split("=") for item in args.constant))
    libraries = [os.path.realpath(path) for path in args.liberty]
    job = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(libraries)}",
        "mode: replace",
        f"golden_x: {args.golden_x}",
        "coarse_cells: true",
        f"clock: {quoted(args.clock)}",
        f"constants: {{{constants}}}",
        f"hints: {quoted([os.path.realpath(args.hints)])}",
        f"budget_wall_s: {args.wall}",
        f"threads: {args.threads}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    (folder / "job.yaml").write_text("\n".join(job) + "\n")


if __name__ == "__main__":
    main()
