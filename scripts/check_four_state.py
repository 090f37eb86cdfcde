#!/usr/bin/env python3
"""Four-state reset check of the top"""

import argparse
import os
import re
import shutil
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_scan_shift import ScanError, write_models  # noqa: E402

TIME_LIMIT_S = 600
CORE_RESET_END = 16
CORE_RESET_LOW_FROM = 3
CORE_RESET_SHORTEST = 2
CREDIT_RETURN = (18, 33)
FABRIC_KNOWN_FROM = 2
FABRIC_FIRST_WAITS = 3
CORE_ANSWER_HCLK = 8
CLK_EDGES_AFTER = 256
HCLK_EDGES_AFTER = 100
TRAFFIC_EDGES = 32
CONTROL = {"clk": ("ev_credit", "fire_valid"), "hclk": ("hreadyout", "hresp")}
DATA = {"clk": ("fire_data", "scan_out"), "hclk": ("hrdata",)}
REQUIRED_TAGS = ("core_waiting", "core_during", "core_first", "core_after", "fabric_waiting", "fabric_first",
                 "fabric_after", "end")
REGISTERS = {0x000: "ID", 0x004: "CONTROL", 0x008: "STATUS", 0x00C: "EVENTS", 0x010: "DROPPED", 0x014: "FIRES",
             0x020: "DATA0", 0x024: "DATA1", 0x028: "DATA2", 0x02C: "DATA3", 0x030: "TABLE"}

LINES = {
    "clocks": re.compile(r"clocks clk_ns ([\d.]+) hclk_ns ([\d.]+)$"),
    "sample": re.compile(r"sample (clk|hclk) (\d+)((?: \w+=[01xzXZ]+)+)$"),
    "edge0": re.compile(r"edge0 (clk|hclk) (\d+) (?:clk|hclk) (\d+) time_ns ([\d.]+)$"),
    "fall": re.compile(r"fall (rst_n|hresetn) clk (\d+) hclk (\d+) time_ns ([\d.]+)$"),
    "transfer": re.compile(r"transfer (\w+) (read|write) ([0-9a-f]{3}) hclk (\d+) time_ns ([\d.]+) waits (\d+) "
                           r"(OKAY|ERROR|CUT|UNKNOWN|HUNG) ([0-9a-fA-FxXzZ]{8}) expect (\S+)$"),
    "count": re.compile(r"count fires_seen (\d+) fires_expected (\d+) events_sent (\d+)$"),
    "error": re.compile(r"error (.+)$"),
    "done": re.compile(r"done clk (\d+) hclk (\d+)$"),
}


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


class Reset:
    def __init__(self, fall_clk, fall_hclk, fall_time):
        self.fall = {"clk": fall_clk, "hclk": fall_hclk}
        self.fall_time = fall_time
        self.edge0 = None
        self.edge0_other = None
        self.edge0_time = None


class Log:
    """The testbench's lines, each of which must parse."""

    def __init__(self, path):
        self.periods = None
        self.samples = {"clk": [], "hclk": []}
        self.resets = {"clk": [Reset(0, 0, 0.0)], "hclk": [Reset(0, 0, 0.0)]}
        self.transfers = []
        self.counts = None
        self.errors = []
        self.finished = False
        self.unparsed = []
        with open(path) as log:
            for number, line in enumerate(log, 1):
                self.read(number, line.rstrip("\n"))
        self.by_edge = {clock: dict(samples) for clock, samples in self.samples.items()}

    def read(self, number, line):
        for kind, pattern in LINES.items():
            match = pattern.match(line)
            if match:
                break
        else:
            self.unparsed.append((number, line))
            return
        fields = match.groups()
        if kind == "clocks":
            self.periods = {"clk": float(fields[0]), "hclk": float(fields[1])}
        elif kind == "sample":
            values = dict(pair.split("=", 1) for pair in fields[2].split())
            self.samples[fields[0]].append((int(fields[1]), values))
        elif kind == "edge0":
            reset = self.resets[fields[0]][-1]
            if reset.edge0 is not None:
                self.unparsed.append((number, f"{line} (a second edge 0 without a fall)"))
                return
            reset.edge0, reset.edge0_other, reset.edge0_time = int(fields[1]), int(fields[2]), float(fields[3])
        elif kind == "fall":
            clock = "clk" if fields[0] == "rst_n" else "hclk"
            self.resets[clock].append(Reset(int(fields[1]), int(fields[2]), float(fields[3])))
        elif kind == "transfer":
            self.transfers.append({"tag": fields[0], "write": fields[1] == "write", "address": int(fields[2], 16),
                                   "edge": int(fields[3]), "time": float(fields[4]), "waits": int(fields[5]),
                                   "outcome": fields[6], "data": fields[7].lower(), "expect": fields[8]})
        elif kind == "count":
            self.counts = {"fires_seen": int(fields[0]), "fires_expected": int(fields[1]),
                           "events_sent": int(fields[2])}
        elif kind == "error":
            self.errors.append(fields[0])
        elif kind == "done":
            self.finished = True


def unknown(value):
    return sum(1 for bit in value if bit not in "01")


def reset_before(resets, time):
    """The last reset of one clock whose fall comes before a time."""
    found = resets[0]
    for reset in resets:
        if reset.fall_time <= time:
            found = reset
    return found


def edge_at(reset, period, time):
    """The last rising edge at or before a time, counted like the samples."""
    return reset.edge0 + int((time - reset.edge0_time) // period + 1e-9)


def relative(resets, clock, edge):
    """An edge counted from the edge 0 of the last reset of its clock that fell before it."""
    found = resets[clock][0]
    for reset in resets[clock]:
        if reset.fall[clock] < edge and reset.edge0 is not None:
            found = reset
    return edge - found.edge0


def phases(log):
    """Split the run at each reset that follows power-up; each phase checks from the first edge after its fall."""
    core, fabric = log.resets["clk"], log.resets["hclk"]
    later = sorted([(reset.fall_time, "core reset", reset) for reset in core[1:]]
                   + [(reset.fall_time, "AHB-Lite reset", reset) for reset in fabric[1:]], key=lambda item: item[0])
    result = [{"name": "power-up", "reset": None,
               "start": {"clk": core[0].edge0 + CORE_RESET_END, "hclk": FABRIC_KNOWN_FROM}}]
    for _, kind, reset in later:
        result.append({"name": f"{kind} in traffic", "kind": kind, "reset": reset,
                       "start": {clock: reset.fall[clock] + 1 for clock in ("clk", "hclk")}})
    for index, phase in enumerate(result):
        following = result[index + 1]["start"] if index + 1 < len(result) else None
        phase["end"] = {clock: (following[clock] - 1 if following else None) for clock in ("clk", "hclk")}
    return result


def window(log, clock, phase):
    end = phase["end"][clock]
    return [(edge, values) for edge, values in log.samples[clock]
            if edge >= phase["start"][clock] and (end is None or edge <= end)]


def check_known(log):
    """Hold every control output to 0 or 1 at every sample of every phase."""
    misses = {}
    failures = []
    for phase in phases(log):
        reset = phase["reset"]
        if phase["name"] == "power-up":
            needs = {"clk": log.resets["clk"][0].edge0 + CORE_RESET_END + CLK_EDGES_AFTER,
                     "hclk": log.resets["hclk"][0].edge0 + HCLK_EDGES_AFTER}
        elif phase["kind"] == "core reset":
            needs = {"clk": reset.edge0 + CORE_RESET_END + CLK_EDGES_AFTER}
        else:
            needs = {"hclk": reset.edge0 + HCLK_EDGES_AFTER}
        for clock, edge in needs.items():
            samples = window(log, clock, phase)
            if not samples or samples[-1][0] < edge:
                last = samples[-1][0] if samples else phase["start"][clock]
                failures.append(f"the {phase['name']} phase ends at {clock} edge {relative(log.resets, clock, last)}, "
                                f"before edge {edge - (reset or log.resets[clock][0]).edge0}")
                print(f"miss  {failures[-1]}")
        for clock, outputs in CONTROL.items():
            samples = window(log, clock, phase)
            first = relative(log.resets, clock, samples[0][0]) if samples else None
            last = relative(log.resets, clock, samples[-1][0]) if samples else None
            for output in outputs:
                if not samples or any(output not in values for _, values in samples):
                    failures.append(f"no samples of {output} in the {phase['name']} phase")
                    print(f"miss  {failures[-1]}")
                    continue
                bad = [(edge, values[output]) for edge, values in samples if unknown(values[output])]
                since = known_since(log, clock, output, samples[-1][0]) if phase["name"] == "power-up" else ""
                if bad:
                    shown = "/".join(sorted({value for _, value in bad}))
                    where = f"{clock} edge {relative(log.resets, clock, bad[0][0])}"
                    misses.setdefault(output, []).append(f"{shown} after the {phase['name']} from {where}")
                    print(f"miss  {output} after the {phase['name']}: unknown at {len(bad)} of {len(samples)} "
                          f"samples, first at {where}")
                else:
                    print(f"pass  {output} after the {phase['name']}: 0 or 1 at all {len(samples)} samples, "
                          f"{clock} edges {first} to {last}{since}")
    return misses, failures


def known_since(log, clock, output, last):
    """The edge from which an output stays known up to a given edge, from power-up on."""
    since = None
    for edge, values in log.samples[clock]:
        if edge > last:
            break
        if unknown(values[output]):
            since = None
        elif since is None:
            since = edge
    if since is None:
        return "; never known"
    return f"; known from {clock} edge {relative(log.resets, clock, since)}"


def value_at(log, clock, edge, output):
    return log.by_edge[clock].get(edge, {}).get(output)


def pulses(log, output, edges):
    return sum(1 for edge in edges if value_at(log, "clk", edge, output) == "1")


def traffic_before(log, reset):
    """Fires and event credits in the clk edges just before a reset falls, or a fault if the link was still."""
    edges = range(reset.fall["clk"] - TRAFFIC_EDGES + 1, reset.fall["clk"] + 1)
    fires, credits = pulses(log, "fire_valid", edges), pulses(log, "ev_credit", edges)
    if not fires or not credits:
        return f"{fires} fires and {credits} event credits in the {TRAFFIC_EDGES} clk edges before the fall", []
    return f"; {fires} fires and {credits} event credits in the {TRAFFIC_EDGES} clk edges before the fall", None


def expect_values(log, clock, output, first, last, wanted, what, seen=0):
    """Hold one output to a value over a span of edges; a missing sample fails too. With seen=1 the edges are
    those at which a partner reads the output, which shows what the edge before made."""
    wrong = []
    for edge in range(first, last + 1):
        value = value_at(log, clock, edge - seen, output)
        if value != wanted:
            wrong.append((edge, value))
    if wrong:
        edge, value = wrong[0]
        return [f"{output} is {value} at {clock} edge {relative(log.resets, clock, edge)}, expected {wanted} {what}"]
    return []


def enable_edge(log, reset):
    """The clk edge at or before the address phase of the first enable after a core reset."""
    for transfer in log.transfers:
        if transfer["write"] and transfer["address"] == 0x004 and transfer["data"] == "00000001" \
                and transfer["time"] > reset.edge0_time:
            return edge_at(reset, log.periods["clk"], transfer["time"])
    return None


def low_edges(reset):
    """The rising clk edges at which rst_n is low."""
    return reset.edge0 - reset.fall["clk"] - 1


def check_resets(log):
    """Hold the outputs to the values that the interface specification gives around each reset."""
    failures = []
    for index, reset in enumerate(log.resets["clk"]):
        name = "power-up" if index == 0 else f"core reset in traffic of {low_edges(reset)} clk periods"
        first = reset.edge0 + CORE_RESET_END if index == 0 else reset.fall["clk"] + CORE_RESET_LOW_FROM
        enabled = enable_edge(log, reset)
        if enabled is None:
            failures.append(f"no enable after the {name}")
            continue
        low, high = CREDIT_RETURN
        found = (expect_values(log, "clk", "ev_credit", first, reset.edge0 + low - 1, "0", "before the slots return", 1)
                 + expect_values(log, "clk", "ev_credit", reset.edge0 + low, reset.edge0 + high, "1",
                                 "while the 16 slots return", 1)
                 + expect_values(log, "clk", "ev_credit", reset.edge0 + high + 1, enabled, "0",
                                 "while the instrument is disabled", 1)
                 + expect_values(log, "clk", "fire_valid", first, enabled, "0", "before the enable", 1))
        traffic = ""
        if index > 0:
            traffic, still = traffic_before(log, reset)
            if still is not None:
                found.append(traffic)
        if found:
            failures += found
            for failure in found:
                print(f"miss  after the {name}: {failure}")
        else:
            print(f"pass  outputs after the {name}: ev_credit and fire_valid low from clk edge "
                  f"{first - reset.edge0}, ev_credit high at edges {low} to {high} and low again up to the enable "
                  f"at edge {enabled - reset.edge0}, fire_valid low throughout{traffic}")

    for index, reset in enumerate(log.resets["hclk"]):
        name = "power-up" if index == 0 else "AHB-Lite reset in traffic"
        first, last = reset.fall["hclk"] + FABRIC_KNOWN_FROM, reset.edge0 - 1
        found = (expect_values(log, "hclk", "hreadyout", first, last, "1", "during the AHB-Lite reset")
                 + expect_values(log, "hclk", "hresp", first, last, "0", "during the AHB-Lite reset"))
        traffic = ""
        if index > 0:
            traffic, still = traffic_before(log, reset)
            if still is not None:
                found.append(traffic)
            core = reset_before(log.resets["clk"], reset.fall_time)
            span = range(reset.fall["clk"] + 1, edge_at(core, log.periods["clk"], reset.edge0_time) + 1)
            fires, credits = pulses(log, "fire_valid", span), pulses(log, "ev_credit", span)
            if not fires or not credits:
                found.append(f"{fires} fires and {credits} event credits while hresetn was low, so event "
                             f"processing stopped")
            traffic += f", {fires} and {credits} while hresetn was low"
        if found:
            failures += found
            for failure in found:
                print(f"miss  during the {name}: {failure}")
        else:
            print(f"pass  outputs during the {name}: hreadyout 1 and hresp 0 at hclk edges "
                  f"{first - reset.edge0} to -1{traffic}")
    return failures


def matches(transfer, expected):
    for choice in expected.split("|"):
        outcome, _, value = choice.partition("=")
        if transfer["outcome"] == outcome and (not value or transfer["data"] == value.lower()):
            return True
    return False


def describe(log, transfer):
    register = REGISTERS.get(transfer["address"], f"{transfer['address']:03x}")
    kind = "write" if transfer["write"] else "read"
    return f"{transfer['tag']} {register} {kind} at hclk edge {relative(log.resets, 'hclk', transfer['edge'])}"


def check_transfers(log):
    """Judge every transfer against its expected response, and the first accesses after each reset in time."""
    failures = []
    clk, hclk = log.periods["clk"], log.periods["hclk"]
    setup = 0
    for transfer in log.transfers:
        wrong = None
        if not matches(transfer, transfer["expect"]):
            wrong = f"ended {transfer['outcome']} {transfer['data']}, expected {transfer['expect']}"
        elif transfer["outcome"] == "OKAY" and not transfer["write"] and re.search("[xz]", transfer["data"]):
            wrong = f"read unknown data {transfer['data']}"
        if transfer["tag"] == "core_first":
            reset = reset_before(log.resets["clk"], transfer["time"])
            edge16 = reset.edge0_time + CORE_RESET_END * clk
            since = transfer["time"] - edge16
            earlier = [other for other in log.transfers if other["tag"] == "core_first"
                       and edge16 < other["time"] < transfer["time"]]
            if not earlier and not 0 < since <= hclk + 1e-6:
                wrong = f"first access {since:.3f} ns after clk edge 16, not at the first hclk edge after it"
            if transfer["outcome"] == "ERROR" and since >= CORE_ANSWER_HCLK * hclk:
                wrong = f"ERROR {since:.3f} ns after clk edge 16, later than {CORE_ANSWER_HCLK} hclk periods"
            detail = f"{since:.2f} ns after clk edge 16"
        elif transfer["tag"] == "fabric_first":
            reset = reset_before(log.resets["hclk"], transfer["time"])
            if transfer["edge"] != reset.edge0:
                wrong = f"address phase at hclk edge {transfer['edge'] - reset.edge0}, not at edge 0"
            elif transfer["waits"] > FABRIC_FIRST_WAITS:
                wrong = f"{transfer['waits']} wait states, more than {FABRIC_FIRST_WAITS}"
            detail = f"hclk edge {transfer['edge'] - reset.edge0}"
        else:
            detail = f"hclk edge {relative(log.resets, 'hclk', transfer['edge'])}"
        if wrong:
            failures.append(f"{describe(log, transfer)}: {wrong}")
            print(f"miss  {describe(log, transfer)}: {wrong}")
        elif transfer["tag"] in ("setup", "ready"):
            setup += 1
        else:
            data = f" {transfer['data']}" if transfer["outcome"] == "OKAY" else ""
            print(f"pass  {transfer['tag']} {REGISTERS.get(transfer['address'])} "
                  f"{'write' if transfer['write'] else 'read'} at {detail}: {transfer['outcome']}{data}, "
                  f"{transfer['waits']} wait states")
    print(f"pass  {setup} table, control and status transfers as expected")
    missing = [tag for tag in REQUIRED_TAGS if not any(transfer["tag"] == tag for transfer in log.transfers)]
    if missing:
        failures.append(f"no {', '.join(missing)} transfer")
        print(f"miss  {failures[-1]}")

    # Count the fires against the partners' expectation and check the data that qualifies them
    if log.counts is None:
        failures.append("no final counts")
        print(f"miss  {failures[-1]}")
    elif log.counts["fires_seen"] != log.counts["fires_expected"]:
        failures.append(f"{log.counts['fires_seen']} fires seen, {log.counts['fires_expected']} expected")
        print(f"miss  {failures[-1]}")
    else:
        print(f"pass  {log.counts['fires_seen']} fires after the core reset, as the rules give, from "
              f"{log.counts['events_sent']} events")
    unknown_fires = [edge for edge, values in log.samples["clk"]
                     if values.get("fire_valid") == "1" and unknown(values.get("fire_data", "x"))]
    if unknown_fires:
        failures.append(f"fire_data unknown with fire_valid at {len(unknown_fires)} edges")
        print(f"miss  {failures[-1]}")
    else:
        fires = sum(1 for _, values in log.samples["clk"] if values.get("fire_valid") == "1")
        print(f"pass  fire_data 0 or 1 at all {fires} edges with fire_valid")
    return failures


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

    # Simulate power-up, then two core resets and an AHB-Lite reset in traffic
    command = [word for word in options.simulator if word != "--"]
    if not command:
        print(f"FAIL  four_state {name}: no simulator command given")
        return 1
    print(f"{name}: simulating: {' '.join(command)}")
    log_path = os.path.join(work, "simulation.log")
    start = time.monotonic()
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, cwd=work, stdout=log, stderr=subprocess.STDOUT, timeout=TIME_LIMIT_S)
        except subprocess.TimeoutExpired:
            print(f"FAIL  four_state {name}: the simulation ran past {TIME_LIMIT_S} s (see {log_path})")
            return 1
        except OSError as error:
            print(f"FAIL  four_state {name}: cannot run the simulator: {error.strerror}")
            return 1
    log = Log(log_path)
    first = f", line {log.unparsed[0][0]}: {log.unparsed[0][1][:120]}" if log.unparsed else ""
    if result.returncode != 0:
        print(f"FAIL  four_state {name}: the simulator exited {result.returncode} "
              f"{'after' if log.finished else 'before'} the end of the bench ({log_path}{first})")
        return 1
    if log.unparsed:
        print(f"FAIL  four_state {name}: {len(log.unparsed)} unparsed lines in {log_path}, the first at{first[1:]}")
        return 1
    if log.periods is None or any(reset.edge0 is None for resets in log.resets.values() for reset in resets):
        print(f"FAIL  four_state {name}: the bench left no clock periods or a reset without its edge 0 "
              f"({log_path})")
        return 1
    core, fabric = log.resets["clk"], log.resets["hclk"]
    print(f"{name}: simulated in {time.monotonic() - start:.1f} s, {len(log.samples['clk'])} clk and "
          f"{len(log.samples['hclk'])} hclk samples, {len(log.transfers)} transfers, {len(core)} core and "
          f"{len(fabric)} AHB-Lite resets")

    # Check every control output in every phase, then the specified values and responses
    misses, failures = check_known(log)
    failures += check_resets(log)
    failures += check_transfers(log)
    ending = [f"the bench stopped: {error}" for error in log.errors]
    if not log.finished and not log.errors:
        ending.append("the bench did not finish")
    if len(core) < 3 or len(fabric) < 2:
        ending.append(f"{len(core) - 1} core and {len(fabric) - 1} AHB-Lite resets after power-up, "
                      f"expected two and one")
    if not any(low_edges(reset) == CORE_RESET_SHORTEST for reset in core[1:]):
        ending.append(f"no core reset in traffic with rst_n low at exactly {CORE_RESET_SHORTEST} clk edges")
    for failure in ending:
        print(f"miss  {failure}")
    failures += ending

    # Report the data outputs at the last sample, which only their valid qualifies
    for clock, outputs in DATA.items():
        edge, values = log.samples[clock][-1]
        for output in outputs:
            value = values.get(output, "")
            print(f"note  {output}: {unknown(value)} of {len(value)} bits unknown at {clock} edge "
                  f"{relative(log.resets, clock, edge)} (data)")

    checked = sum(len(outputs) for outputs in CONTROL.values())
    if misses or failures:
        summary = []
        if misses:
            details = ", ".join(f"{output} ({', '.join(phases)})" for output, phases in misses.items())
            summary.append(f"{len(misses)} of {checked} control outputs unknown after reset: {details}")
        if failures:
            summary.append(f"{len(failures)} other faults, the first: {failures[0]}")
        print(f"FAIL  four_state {name}: " + "; ".join(summary))
        return 1
    print(f"PASS  four_state {name}: {checked} control outputs known at every edge after power-up, two core "
          f"resets and an AHB-Lite reset in traffic, and every response as specified")
    return 0


if __name__ == "__main__":
    sys.exit(main())
