#!/usr/bin/env python3
"""Four-state reset check of the top"""

import argparse
import os
import re
import shutil
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_scan_shift import ScanError, write_models  # noqa: E402

TIME_LIMIT_S = 600
CORE_RESET_END = 16
FABRIC_KNOWN_FROM = 2
EDGES_AFTER_RESET = 64
CONTROL = {"clk": ("ev_credit", "fire_valid"), "hclk": ("hreadyout", "hresp")}
DATA = {"clk": ("fire_data", "scan_out"), "hclk": ("hrdata",)}
SAMPLE = re.compile(r"sample (clk|hclk) (\d+) (.*)$")


class FourStateError(Exception):
    pass


def copy_netlists(paths, stamps, work):
    """Copy each netlist of a finished stage into the work folder, so that a rebuild cannot change it."""
    if len(stamps) != len(paths):
        raise FourStateError(f"{len(paths)} netlists but {len(stamps)} stage stamps")
    copies = []
    folder = os.path.join(work, "netlists")
    os.makedirs(folder, exist_ok=True)
    for path, stamp in zip(paths, stamps):
        if not os.path.isfile(path):
            raise FourStateError(f"no netlist {path}")
        if not os.path.isfile(stamp) or os.stat(path).st_mtime > os.stat(stamp).st_mtime:
            raise FourStateError(f"{path} is being rebuilt ({stamp} is missing or older)")
        before = os.stat(stamp).st_mtime
        copy = os.path.join(folder, os.path.relpath(path).replace(os.sep, ".").lstrip("."))
        shutil.copyfile(path, copy)
        if not os.path.isfile(stamp) or os.stat(stamp).st_mtime != before:
            raise FourStateError(f"{path} was rebuilt while it was copied")
        print(f"copied {path}")
        copies.append(copy)
    return copies


def read_log(path):
    samples = {"clk": [], "hclk": []}
    edge0 = {}
    finished = False
    with open(path) as log:
        for line in log:
            line = line.strip()
            match = SAMPLE.match(line)
            if match:
                values = dict(pair.split("=", 1) for pair in match.group(3).split())
                samples[match.group(1)].append((int(match.group(2)), values))
            elif line.startswith("edge0 "):
                clock, edge = line.split()[1:3]
                edge0[clock] = int(edge)
            elif line.startswith("done "):
                finished = True
    return samples, edge0, finished


def unknown(value):
    return sum(1 for bit in value if bit not in "01")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--bench", default="tb/four_state_tb.sv")
    parser.add_argument("--rtl", nargs="*", default=[])
    parser.add_argument("--netlists", nargs="*", default=[])
    parser.add_argument("--stamps", nargs="*", default=[])
    parser.add_argument("--models", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                         "platforms/asap7/verilog/stdcell"))
    parser.add_argument("--macros", nargs="*", default=[])
    parser.add_argument("simulator", nargs=argparse.REMAINDER)
    options = parser.parse_args()
    name = options.name
    work = os.path.abspath(options.work)
    os.makedirs(work, exist_ok=True)

    # Gather the sources, with the kit's cell models for netlists
    try:
        if not options.rtl and not options.netlists:
            raise FourStateError("no RTL or netlist given")
        sources = []
        if options.netlists:
            sources += write_models(options.models, work)
            sources += copy_netlists(options.netlists, options.stamps, work)
        for path in options.rtl + options.macros + [options.bench]:
            if not os.path.isfile(path):
                raise FourStateError(f"no file {path}")
            sources.append(os.path.abspath(path))
    except (OSError, ScanError, FourStateError) as error:
        print(f"FAIL  four_state {name}: {error}")
        return 1
    with open(os.path.join(work, "files.f"), "w") as handle:
        handle.write("\n".join(sources) + "\n")
    print(f"{name}: {len(sources)} source files listed in {work}/files.f")

    # Simulate from power-up through both resets
    command = [word for word in options.simulator if word != "--"]
    if not command:
        print(f"FAIL  four_state {name}: no simulator command given")
        return 1
    print(f"{name}: simulating: {' '.join(command)}")
    log_path = os.path.join(work, "simulation.log")
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, cwd=work, stdout=log, stderr=subprocess.STDOUT, timeout=TIME_LIMIT_S)
        except subprocess.TimeoutExpired:
            print(f"FAIL  four_state {name}: the simulation ran past {TIME_LIMIT_S} s (see {log_path})")
            return 1
        except OSError as error:
            print(f"FAIL  four_state {name}: cannot run the simulator: {error.strerror}")
            return 1
    samples, edge0, finished = read_log(log_path)
    if result.returncode != 0 or not finished or set(edge0) != {"clk", "hclk"}:
        print(f"FAIL  four_state {name}: the simulator exited {result.returncode} "
              f"{'after' if finished else 'before'} the end of the bench (see {log_path})")
        return 1
    print(f"{name}: {len(samples['clk'])} clk and {len(samples['hclk'])} hclk samples, "
          f"edge 0 at rising edge {edge0['clk']} of clk and {edge0['hclk']} of hclk")

    # The core outputs count from the end of the core reset, and the AHB-Lite outputs from the second
    # rising hclk edge after hresetn falls (time 0 here), where the specification already defines them.
    first = {"clk": edge0["clk"] + CORE_RESET_END, "hclk": FABRIC_KNOWN_FROM}
    last_clk = samples["clk"][-1][0] if samples["clk"] else 0
    if last_clk < first["clk"] + EDGES_AFTER_RESET:
        print(f"FAIL  four_state {name}: the run ended at clk edge {last_clk - edge0['clk']}, "
              f"before edge {CORE_RESET_END + EDGES_AFTER_RESET}")
        return 1

    # Check every control output in its window
    misses = []
    for clock, outputs in CONTROL.items():
        for output in outputs:
            window = [(edge, values.get(output)) for edge, values in samples[clock] if edge >= first[clock]]
            if not window or any(values.get(output) is None for _, values in samples[clock]):
                print(f"FAIL  four_state {name}: no samples of {output}")
                return 1
            bad = [edge for edge, value in window if unknown(value)]
            known_from = None
            for edge, values in samples[clock]:
                if unknown(values[output]):
                    known_from = None
                elif known_from is None:
                    known_from = edge
            since = "never known" if known_from is None else f"known from {clock} edge {known_from - edge0[clock]}"
            if bad:
                shown = sorted({value for _, value in window if unknown(value)})
                misses.append(f"{output} ({'/'.join(shown)} at {len(bad)} of {len(window)} samples "
                              f"from {clock} edge {bad[0] - edge0[clock]})")
                print(f"miss  {output}: unknown at {len(bad)} of {len(window)} samples, first at {clock} edge "
                      f"{bad[0] - edge0[clock]}; {since}")
            else:
                print(f"pass  {output}: 0 or 1 at all {len(window)} samples from {clock} edge "
                      f"{first[clock] - edge0[clock]}; {since}")

    # Report the data outputs, which the check leaves out
    for clock, outputs in DATA.items():
        edge, values = samples[clock][-1]
        for output in outputs:
            value = values.get(output, "")
            print(f"note  {output}: {unknown(value)} of {len(value)} bits unknown at {clock} edge "
                  f"{edge - edge0[clock]} (data, not checked)")

    checked = sum(len(outputs) for outputs in CONTROL.values())
    if misses:
        print(f"FAIL  four_state {name}: {len(misses)} of {checked} control outputs unknown after reset: "
              + ", ".join(misses))
        return 1
    print(f"PASS  four_state {name}: {checked} control outputs known after reset, ev_credit and fire_valid "
          f"from clk edge {CORE_RESET_END} to {last_clk - edge0['clk']}, hreadyout and hresp from the second "
          f"hclk edge of the AHB-Lite reset (edge {FABRIC_KNOWN_FROM - edge0['hclk']}) on")
    return 0


if __name__ == "__main__":
    sys.exit(main())
