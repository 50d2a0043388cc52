#!/usr/bin/env python3
"""Shift-phase plan of a routed level."""

import argparse
import csv
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import trace_chains  # noqa: E402


class PlanError(Exception):
    pass


def read_figures(path):
    # name-value lines, as the check scripts write them, and a verdict line
    figures = {}
    verdict = None
    for line in pathlib.Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if len(words) == 1 and words[0] in ("PASS", "FAIL"):
            verdict = words[0]
        elif len(words) == 2:
            try:
                figures[words[0]] = float(words[1])
            except ValueError:
                raise PlanError(f"{path}: unread line: {line}")
        else:
            raise PlanError(f"{path}: unread line: {line}")
    return figures, verdict


def figure(figures, key, path):
    if key not in figures:
        raise PlanError(f"{path} has no {key}")
    return figures[key]


def sdc_commands(path):
    text = pathlib.Path(path).read_text().replace("\\\n", " ")
    return [line.strip() for line in text.splitlines() if line.strip() and not line.startswith("#")]


def read_clocks(path):
    # name, port, period and rising and falling edges of every clock, in ps
    clocks = {}
    for line in sdc_commands(path):
        if not line.startswith("create_clock"):
            continue
        name = re.search(r"-name\s+(\S+)", line)
        period = re.search(r"-period\s+(\S+)", line)
        port = re.search(r"get_ports\s+\{?([^}\]\s]+)", line)
        if not (name and period and port):
            raise PlanError(f"{path}: unread clock: {line}")
        period = float(period.group(1))
        waveform = re.search(r"-waveform\s+\{([^}]*)\}", line)
        rise, fall = (float(value) for value in waveform.group(1).split()) if waveform else (0.0, period / 2)
        clocks[name.group(1)] = {"port": port.group(1), "period": period, "rise": rise, "fall": fall}
    if not clocks:
        raise PlanError(f"{path} creates no clock")
    return clocks


def port_clock(path, command, port):
    # the clock and edge that a port's delays count from
    for line in sdc_commands(path):
        if line.startswith(command) and re.search(r"get_ports\s+\{?" + re.escape(port), line):
            clock = re.search(r"-clock\s+\[get_clocks\s+\{?([^}\]\s]+)", line)
            if clock:
                return clock.group(1), "falling" if "-clock_fall" in line else "rising"
    raise PlanError(f"{path} sets no {command} on {port}")


def scan_enable(shift_sdc, capture_sdc):
    # case analysis in shift and the multicycle from the port in capture
    held = None
    for line in sdc_commands(shift_sdc):
        match = re.match(r"set_case_analysis\s+(\S+)\s+\[get_ports\s+\{?scan_en\b", line)
        if match:
            held = match.group(1)
    if held is None:
        raise PlanError(f"{shift_sdc} does not hold scan_en")
    cycles = {}
    for line in sdc_commands(capture_sdc):
        if line.startswith("set_multicycle_path") and re.search(r"-from\s.*\bscan_en\b", line):
            for kind in ("setup", "hold"):
                if f"-{kind}" in line:
                    cycles[kind] = int(float(line.split()[-1]))
    if set(cycles) != {"setup", "hold"}:
        raise PlanError(f"{capture_sdc} has no setup and hold multicycle from scan_en")
    return held, cycles


def trace(level, netlists, models):
    cell_outputs = trace_chains.read_cell_outputs(models)
    modules = {}
    for netlist in netlists:
        print(f"shift_plan: reading {netlist}", flush=True)
        trace_chains.read_netlist(netlist, modules)
    if level not in modules:
        raise PlanError(f"no module {level} in {' '.join(netlists)}")
    trace_chains.index_drivers(modules, cell_outputs)
    chains = []
    cache = {}
    for output in modules[level].bits("scan_out"):
        chain = int(re.search(r"\[(\d+)\]", output).group(1))
        source, flops, leading, latches = trace_chains.trace_segment(modules, level, output, cache)
        if source != f"scan_in[{chain}]":
            raise PlanError(f"{output} traces back to {source}, not scan_in[{chain}]")
        inverting = (leading + sum(1 + after for _, after in flops)) % 2
        chains.append((chain, [path for path, _ in flops], latches, inverting))
    return sorted(chains)


def owner(path, level):
    return path[0] if len(path) > 1 else level


def segments_of(chain, flops, latches, level):
    # Segments in chain order, each with its flops and the lockup latch that
    # ends it. Every owner must hold one segment and end it on a latch of its own.
    segments = []
    for path in flops:
        name = owner(path, level)
        if not segments or segments[-1]["owner"] != name:
            if any(segment["owner"] == name for segment in segments):
                raise PlanError(f"chain {chain} enters {name} twice")
            segments.append({"owner": name, "flops": []})
        segments[-1]["flops"].append("/".join(path))
    if len(latches) != len(segments):
        raise PlanError(f"chain {chain} has {len(segments)} segments and {len(latches)} lockup latches")
    for segment, latch in zip(segments, latches):
        if owner(latch, level) != segment["owner"]:
            raise PlanError(f"chain {chain}: the segment in {segment['owner']} ends on {'/'.join(latch)}")
        segment["latch"] = "/".join(latch)
    return segments


def phase_of(name, level, clocks):
    # The level's own registers take the first phase, and copy N of the
    # partition takes phase N.
    phases = sorted(clocks, key=lambda clock: (clocks[clock]["rise"], clock))
    if name == level:
        return phases[0]
    match = re.search(r"(\d+)$", name)
    clock = f"scan_clk_{match.group(1)}" if match else None
    if clock not in clocks:
        raise PlanError(f"no scan clock for {name} among {', '.join(phases)}")
    return clock


def list_table(title, headings, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [headings] + rows:
        lines += [f"   * - {cell}" if index == 0 else f"     - {cell}" for index, cell in enumerate(row)]
    return lines + [""]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--models", required=True, help="folder of the kit's cell models")
    parser.add_argument("--shift-sdc", required=True)
    parser.add_argument("--capture-sdc", required=True)
    parser.add_argument("--skew", required=True, help="figures of the shift-phase skew check")
    parser.add_argument("--skew-limit", type=float, required=True)
    parser.add_argument("--ir", required=True, help="figures of the shift IR check")
    parser.add_argument("--label", required=True, help="the build that the figures come from")
    parser.add_argument("--rst", required=True)
    parser.add_argument("--csv", required=True)
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    try:
        clocks = read_clocks(args.shift_sdc)
        held, cycles = scan_enable(args.shift_sdc, args.capture_sdc)
        strobe_clock, strobe_edge = port_clock(args.shift_sdc, "set_output_delay", "scan_out")
        drive_clock, drive_edge = port_clock(args.shift_sdc, "set_input_delay", "scan_in")
        skew, _ = read_figures(args.skew)
        ir, ir_verdict = read_figures(args.ir)
        if ir_verdict is None:
            raise PlanError(f"{args.ir} ends without a verdict")
        chains = trace(args.level, args.netlists, args.models)
        plan = [(chain, segments_of(chain, flops, latches, args.level), inverting)
                for chain, flops, latches, inverting in chains]
    except (PlanError, trace_chains.TraceError, OSError) as error:
        sys.exit(f"shift_plan: FAIL: {error}")

    # every chain must pass the owners in one order
    owners = [segment["owner"] for segment in plan[0][1]]
    for chain, segments, _ in plan:
        if [segment["owner"] for segment in segments] != owners:
            sys.exit(f"shift_plan: FAIL: chain {chain} runs through {', '.join(s['owner'] for s in segments)}")
    try:
        phases = [phase_of(name, args.level, clocks) for name in owners]
    except PlanError as error:
        sys.exit(f"shift_plan: FAIL: {error}")
    print(f"shift_plan: {len(plan)} chains through {', '.join(owners)}", flush=True)

    # one row an element of every chain, in shift order
    with open(args.csv, "w", newline="") as table:
        writer = csv.writer(table, lineterminator="\n")
        writer.writerow(["chain", "segment", "clock", "position", "kind", "instance"])
        for chain, segments, _ in plan:
            position = 0
            for segment, phase in zip(segments, phases):
                for flop in segment["flops"]:
                    writer.writerow([chain, segment["owner"], phase, position, "flop", flop])
                    position += 1
                writer.writerow([chain, segment["owner"], phase, position, "lockup latch", segment["latch"]])
                position += 1

    lines = [f".. Generated by scripts/shift_plan.py from the routed netlists, constraints and checks of "
             f"{args.level} ({args.label}).", ""]

    # clocks, in the order of their rising edges
    rows = []
    for clock in sorted(clocks, key=lambda name: (clocks[name]["rise"], name)):
        key = clock
        try:
            registers = int(figure(skew, f"{key}_registers", args.skew))
            spans = [f"{figure(skew, f'{key}_latency_min_{corner}_ps', args.skew):.1f} to "
                     f"{figure(skew, f'{key}_latency_max_{corner}_ps', args.skew):.1f}" for corner in ("ss", "ff")]
            skews = [figure(skew, f"{key}_skew_{corner}_ps", args.skew) for corner in ("ss", "ff")]
        except PlanError as error:
            sys.exit(f"shift_plan: FAIL: {error}")
        clocked = [name for name, phase in zip(owners, phases) if phase == clock]
        clocked = [f"``{name}`` (own registers)" if name == args.level else f"``{name}``" for name in clocked]
        rows.append([f"``{clock}`` (port ``{clocks[clock]['port']}``)", f"{clocks[clock]['rise'] / 1000:.2f}",
                     f"{clocks[clock]['fall'] / 1000:.2f}", ", ".join(clocked),
                     registers, spans[0], spans[1], f"{skews[0]:.1f}", f"{skews[1]:.1f}"])
    period = next(iter(clocks.values()))["period"]
    lines += list_table(f"Scan clocks in the {period / 1000:g} ns tester cycle",
                        ["clock", "rises (ns)", "falls (ns)", "clocks", "flops and latches", "latency at SS (ps)",
                         "latency at FF (ps)", "skew at SS (ps)", "skew at FF (ps)"], rows)
    worst = max(float(row[7]) for row in rows)
    lines += [f"The skew within each phase is at most {worst:.1f} ps at SS, against the limit of "
              f"{args.skew_limit:g} ps.", ""]

    # chains and their segments
    rows = []
    for chain, segments, inverting in plan:
        counts = [len(segment["flops"]) for segment in segments]
        rows.append([chain, f"``scan_in[{chain}]``"] + counts + [sum(counts), f"``scan_out[{chain}]``",
                                                                  "yes" if inverting else "no"])
    lines += list_table("Chains, with the flops of each segment in shift order",
                        ["chain", "from"] + [f"``{name}``" for name in owners] + ["flops", "to", "inverts"], rows)
    balance = [max(len(s[index]["flops"]) for _, s, _ in plan) - min(len(s[index]["flops"]) for _, s, _ in plan)
               for index in range(len(owners))]
    lines += ["Segments of one owner differ by at most " + ", ".join(
        f"{spread} {'flop' if spread == 1 else 'flops'} in ``{name}``" for name, spread in zip(owners, balance)) + ".",
              ""]

    # segment ends, with the hold margin that the lockup latch leaves on the clocks alone
    rows = []
    for index, (name, phase) in enumerate(zip(owners, phases)):
        latches = {re.sub(rf"_{chain}$", "_<c>", segments[index]["latch"]) for chain, segments, _ in plan}
        latch = f"``{latches.pop()}``" if len(latches) == 1 else "see the chain table"
        if index + 1 < len(owners):
            following, next_phase = f"``{owners[index + 1]}``", phases[index + 1]
            gap = (clocks[phase]["fall"] - clocks[next_phase]["rise"]) % period
            margin = gap + figure(skew, f"{phase}_latency_min_ff_ps", args.skew) \
                - figure(skew, f"{next_phase}_latency_max_ff_ps", args.skew)
            rows.append([f"``{name}``", latch, f"``{phase}``", following, f"``{next_phase}``",
                         f"{gap / 1000:.2f}", f"{margin:.1f}"])
        else:
            rows.append([f"``{name}``", latch, f"``{phase}``", "``scan_out``",
                         f"tester strobe, {strobe_edge} edge of ``{strobe_clock}``", "tester", "tester"])
    lines += list_table("Segment ends, each on a DLLx1 lockup latch that opens on the falling edge of its clock",
                        ["segment", "lockup latch (c is the chain)", "latch clock", "next segment", "next clock",
                         "falling edge to next rising edge (ns)",
                         "hold margin on the clocks at FF (ps)"], rows)
    if len(owners) > 1:
        lines += ["The hold margin on the clocks is that gap plus the earliest clock arrival of the latch's phase "
                  "less the latest of the next phase, both at FF, before the latch's own delay.", ""]

    # scan enable and tester pins
    rows = [
        ["shift", f"held at {held} by case analysis", "every scan flop takes SI and every clock gate is open"],
        ["capture", f"free, multicycle of {cycles['setup']} for setup and {cycles['hold']} for hold "
                    "from the port", "scan_en changes only in a tester cycle with no scan clock pulse, and "
                    "one more such cycle follows every change"],
        ["tester pins", f"``scan_in`` against the {drive_edge} edge of ``{drive_clock}``",
         f"``scan_out`` strobed against the {strobe_edge} edge of ``{strobe_clock}``"],
    ]
    lines += list_table("Scan enable and tester pins", ["mode", "timing", "protocol"], rows)

    # shift IR
    rows = []
    for rail in ("VDD", "VSS"):
        try:
            if f"total_drop_{rail}_mv" in ir:
                parts = (f"{figure(ir, f'top_drop_{rail}_mv', args.ir):.3f} + "
                         f"{figure(ir, f'partition_drop_{rail}_mv', args.ir):.3f}")
                total = figure(ir, f"total_drop_{rail}_mv", args.ir)
                share = figure(ir, f"total_drop_{rail}_pct", args.ir)
            else:
                total = figure(ir, f"partition_drop_{rail}_mv", args.ir)
                share = figure(ir, f"partition_drop_{rail}_pct", args.ir)
                parts = f"{total:.3f}"
            rows.append([rail, parts, f"{total:.3f}", f"{share:.3f}", f"{figure(ir, 'limit_mv', args.ir):.3f}"])
            scaled = figure(ir, "scaled_power_mw", args.ir)
        except PlanError as error:
            sys.exit(f"shift_plan: FAIL: {error}")
    lines += list_table(f"Static IR drop in shift at 1.25 times the shift peak ({scaled:.1f} mW), {ir_verdict}",
                        ["rail", "drop, top + partition where both count (mV)", "drop (mV)", "of the supply (%)",
                         "limit (mV)"], rows)

    pathlib.Path(args.rst).write_text("\n".join(lines))
    flops = sum(len(segment["flops"]) for _, segments, _ in plan for segment in segments)
    print(f"shift_plan: {args.level}: {len(plan)} chains, {flops} flops, {len(clocks)} clocks, shift IR {ir_verdict}")


if __name__ == "__main__":
    main()
