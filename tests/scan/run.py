#!/usr/bin/env python3

import argparse
import concurrent.futures
import functools
import glob
import os
import re
import shutil
import subprocess
import sys
import time

# no bytecode in the checkout
sys.dont_write_bytecode = True

import chains

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
LEVELS = ("are_slice", "are_sequencer", "are_top")
PARTITIONS = ("are_slice", "are_sequencer")
SEED = 0x5CA9
SIM_TIMEOUT = 3600


class CheckError(Exception):
    pass


def kit_models():
    for root in (os.environ.get("FLOW_HOME"), os.environ.get("PDK_ROOT")):
        if not root:
            continue
        for pattern in ("platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v", "asap7/verilog/stdcell/asap7sc7p5t_*.v"):
            found = sorted(glob.glob(os.path.join(root, pattern)))
            if found:
                return found
    raise CheckError("no ASAP7 cell models under FLOW_HOME or PDK_ROOT")


def macro_models():
    found = sorted(glob.glob(os.path.join(ROOT, "tb", "macros", "*.v")))
    if not found:
        raise CheckError("no register-file models in tb/macros")
    return found


def netlists(level, revision, stage):
    levels = [level] + (list(PARTITIONS) if level == "are_top" else [])
    paths = [os.path.join(ROOT, "build", name, revision, f"{stage}.v") for name in levels]
    for path in paths:
        if not os.path.isfile(path):
            raise CheckError(f"no netlist {os.path.relpath(path, ROOT)}")
    return paths


# clock ports, period (ps) and held ports of the shift mode
def shift_mode(level):
    path = os.path.join(ROOT, "constraints", f"{level}.shift.sdc")
    if not os.path.isfile(path):
        raise CheckError(f"no {os.path.relpath(path, ROOT)}")
    with open(path) as handle:
        text = re.sub(r"#[^\n]*", "", handle.read())
    clocks = re.findall(r"create_clock\s+(.*?)\[get_ports\s+\{?([^}\]]+)\}?\]", text)
    if len(clocks) != 1:
        raise CheckError(f"{level}: {len(clocks)} clocks in the shift constraints, one expected")
    options, ports = clocks[0]
    period = re.search(r"-period\s+([\d.]+)", options)
    if not period:
        raise CheckError(f"{level}: no period on the shift clock")
    held = {name: value for value, name in re.findall(r"set_case_analysis\s+([01])\s+\[get_ports\s+(\w+)\]", text)}
    for name in ("scan_en", "test_mode"):
        if held.get(name) != "1":
            raise CheckError(f"{level}: the shift constraints do not hold {name} at 1")
    return ports.split(), float(period.group(1)), held


# run-time copy of the kit's models of the cells in use
def write_cells(design, paths, target):
    text = ""
    for path in paths:
        with open(path) as handle:
            text += handle.read() + "\n"
    bodies = {match.group(1): match.group(0) for match in re.finditer(r"module\s+(\w+)\s*\(.*?endmodule", text, re.S)}
    primitives = {match.group(1): match.group(0) for match in re.finditer(r"primitive\s+(\w+)\s*\(.*?endprimitive", text, re.S)}

    masters = {}
    for cell in design.cells:
        masters.setdefault(cell.master, []).append(cell)

    out = ["`timescale 1ns/10ps", ""]
    out.extend(primitives.values())
    missing = []
    for master in sorted(masters):
        if master.startswith("fakeregfile_"):
            continue
        body = bodies.get(chains.base_master(master))
        if body is None:
            if all(not cell.pins for cell in masters[master]):
                out.append(f"module {master};\nendmodule")
            else:
                missing.append(master)
            continue
        body = re.sub(r"^module\s+\w+", f"module {master}", body)

        # the timing section only feeds timing checks, which this simulation
        # does not make, so it is dropped with the delayed copies of the inputs
        timing = body.find("// Timing")
        if timing >= 0:
            body = body[:timing] + "endmodule"
        body = body.replace("delayed_", "")

        # the clock tree has no delay in this simulation, so each flop and
        # latch drives its output 10 ps after the edge to avoid races between
        # clock paths of different depth
        if re.match(r"(DFF|SDF|DHL|DLL)", master):
            body, count = re.subn(r"\bbuf \((QN?), (int_fwire_IQN?)\);", r"buf #(0.01) (\1, \2);", body)
            if count != 1:
                raise CheckError(f"model of {master}: no output buffer to delay")
        out.extend(["`celldefine", body, "`endcelldefine"])
    if missing:
        raise CheckError("no model of " + ", ".join(missing))
    with open(target, "w") as handle:
        handle.write("\n".join(out) + "\n")


def write_bench(level, design, table, clocks, period, held, cycles, folder):
    top = design.top
    width = len(top.bits("scan_out"))
    if len(top.bits("scan_in")) != width:
        raise CheckError(f"{level}: scan_in and scan_out differ in width")

    lines = [
        f"localparam integer CHAINS = {width};",
        f"localparam integer CYCLES = {cycles};",
        f"localparam real PERIOD = {period / 1000.0};",
        f"localparam integer SEED = {SEED};",
        "",
        "function automatic integer chain_length(input integer chain);",
        "  case (chain)",
    ]
    lines += [f"    {number}: chain_length = {length};" for number, (length, _) in sorted(table.items())]
    lines += ["    default: chain_length = CYCLES;", "  endcase", "endfunction", ""]
    lines += ["function automatic logic chain_inverts(input integer chain);", "  case (chain)"]
    lines += [f"    {number}: chain_inverts = 1'b{inversions % 2};" for number, (_, inversions) in sorted(table.items())]
    lines += ["    default: chain_inverts = 1'b0;", "  endcase", "endfunction"]
    with open(os.path.join(folder, "scan_chains.svh"), "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # every input is held: clocks shift, case analysis as constrained,
    # resets inactive, the rest low
    connections = []
    for port in top.ports:
        direction = top.directions.get(port)
        size = len(top.bits(port))
        if port in ("scan_in", "scan_out"):
            value = port
        elif direction != "input":
            value = ""
        elif port in clocks:
            value = "shift_clk"
        elif port in held:
            value = f"{size}'b{held[port] * size}"
        elif port.endswith("_rst_n"):
            value = f"{size}'b{'1' * size}"
        else:
            value = f"{size}'b0"
        connections.append(f"    .{port}({value})")
    for clock in clocks:
        if clock not in top.ports:
            raise CheckError(f"{level}: shift clock port {clock} is not a port of the netlist")
    with open(os.path.join(folder, "scan_dut.svh"), "w") as handle:
        handle.write(f"  {level} dut (\n" + ",\n".join(connections) + "\n  );\n")


def trace(level, revision, stage, library, paths=None):
    paths = paths or netlists(level, revision, stage)
    design = chains.Design(chains.read_modules(paths), level, library)
    if "scan_out" not in design.top.ports:
        raise CheckError(f"{level}: no scan_out port")
    found = [chains.trace_chain(design, library, number) for number in range(len(design.top.bits("scan_out")))]

    # every scan flop on exactly one chain
    on_chains = {}
    for chain in found:
        for flop in chain.flops:
            on_chains.setdefault(flop, []).append(chain.number)
    flops = chains.scan_flops(design, library)
    unchained = [flop for flop in flops if flop not in on_chains]
    shared = [flop for flop, numbers in on_chains.items() if len(numbers) > 1]
    return design, found, flops, unchained, shared, paths


def simulate(level, design, table, folder, paths, clocks, period, held, log, full):
    cycles = 2 * max([length for length, _ in table.values()] + [0]) + 64
    os.makedirs(folder, exist_ok=True)
    write_cells(design, kit_models(), os.path.join(folder, "cells.v"))
    if not full:
        kept = chains.shift_cone(design, design.library)
        cone = os.path.join(folder, "cone")
        os.makedirs(cone, exist_ok=True)
        paths = chains.write_cone(design, kept, cone)
        log(f"{level}: {len(kept)} of {len(design.cells)} cells in the shift cone")
    write_bench(level, design, table, clocks, period, held, cycles, folder)
    binary = os.path.join(folder, "scan.vvp")
    sources = [os.path.join(ROOT, "tests", "scan", "scan_tb.sv")] + paths + macro_models() + [os.path.join(folder, "cells.v")]
    build = subprocess.run(["iverilog", "-g2012", "-o", binary, "-I", folder, "-s", "scan_tb"] + sources,
                           capture_output=True, text=True, cwd=folder)
    with open(os.path.join(folder, "build.log"), "w") as handle:
        handle.write(build.stdout + build.stderr)
    if build.returncode != 0:
        raise CheckError(f"{level}: iverilog failed, see {os.path.relpath(folder, ROOT)}/build.log")
    started = time.time()
    try:
        run = subprocess.run(["vvp", "-n", binary], capture_output=True, text=True, timeout=SIM_TIMEOUT, cwd=folder)
    except subprocess.TimeoutExpired:
        raise CheckError(f"{level}: simulation timed out after {SIM_TIMEOUT} s")
    with open(os.path.join(folder, "sim.log"), "w") as handle:
        handle.write(run.stdout + run.stderr)
    log(f"{level}: {cycles} shift cycles simulated in {time.time() - started:.0f} s")
    if "SCAN done" not in run.stdout:
        raise CheckError(f"{level}: simulation did not finish, see {os.path.relpath(folder, ROOT)}/sim.log")

    results = {}
    for match in re.finditer(r"^SCAN chain (\d+) (.*)$", run.stdout, re.M):
        fields = dict(zip(*[iter(match.group(2).split())] * 2))
        results[int(match.group(1))] = {key: int(value) for key, value in fields.items()}
    return results


def verdict(length, result):
    if result is None:
        return "FAIL: no simulation result"
    if result["bits"] <= length:
        return "FAIL: pattern not longer than the chain"
    if result["mismatches"] == 0 and result["unknown"] == 0:
        return "PASS"
    text = f"FAIL: {result['mismatches']} wrong and {result['unknown']} unknown of {result['bits']} bits, first at cycle {result['first']}"
    if result["delay"] >= 0:
        text += f", output follows scan_in after {result['delay']} cycles"
    elif result["delay_inverted"] >= 0:
        text += f", output follows scan_in after {result['delay_inverted']} cycles with the other polarity"
    return text


def check_level(level, revision, stage, out, library, log, full):
    lines = []
    failed = False
    try:
        clocks, period, held = shift_mode(level)
        design, found, flops, unchained, shared, paths = trace(level, revision, stage, library)
    except (CheckError, chains.NetlistError) as error:
        return [f"{level:<14} FAIL: {error}"], True

    table = {}
    for chain in found:
        if not chain.errors and len(chain.flops) == chain.stages:
            table[chain.number] = (chain.stages, chain.inversions)

    results = {}
    if table:
        try:
            results = simulate(level, design, table, os.path.join(out, level), paths, clocks, period, held, log, full)
        except (CheckError, chains.NetlistError) as error:
            lines.append(f"{level:<14} FAIL: {error}")
            failed = True

    for chain in found:
        head = f"{level:<14} chain {chain.number:>2}  length {chain.stages:>5}  inversions {chain.inversions:>5}  {','.join(sorted(chain.clocks)) or '-':<9}"
        if chain.errors:
            state = "FAIL: " + "; ".join(chain.errors)
        elif len(chain.flops) != chain.stages:
            state = f"FAIL: {chain.stages} stages but {len(chain.flops)} scan flops"
        else:
            state = verdict(chain.stages, results.get(chain.number))
        failed |= not state.startswith("PASS")
        lines.append(f"{head}  {state}")

    state = "PASS"
    if unchained or shared:
        state = f"FAIL: {len(unchained)} scan flops on no chain ({', '.join(unchained[:3])}), {len(shared)} on two"
        failed = True
    plain = chains.plain_flops(design, library)
    lines.append(f"{level:<14} {len(flops)} scan flops, {len(flops) - len(unchained)} on chains, "
                 f"{len(plain)} non-scan flops{' (' + ', '.join(plain) + ')' if plain else ''}  {state}")
    return lines, failed


# planted fault: a copy of the slice with the SI of the middle flop of chain 1
# moved to the output of a flop a quarter down chain 0
def plant_fault(revision, stage, out, library, log, full):
    level = "are_slice"
    lines = []
    try:
        clocks, period, held = shift_mode(level)
        design, found, _, _, _, paths = trace(level, revision, stage, library)
        if len(found) < 2 or any(chain.errors for chain in found[:2]):
            raise CheckError("the intact slice does not trace, so no fault can be planted")
        victim = design.by_name[found[1].flops[len(found[1].flops) // 2]]
        source = design.by_name[found[0].flops[len(found[0].flops) // 4]]
        net = source.wired["QN"]
        net = net + " " if net.startswith("\\") else net

        with open(paths[0]) as handle:
            text = handle.read()
        found_at = re.search(re.escape(victim.master) + r"\s+" + re.escape(victim.written) + r"\s*\(", text)
        if not found_at:
            raise CheckError(f"{victim.written} not found in {paths[0]}")
        start = found_at.start()
        end = text.find(";", start)
        block, count = re.subn(r"\.SI\([^()]*\)", lambda _: f".SI({net})", text[start:end], count=1)
        if count != 1:
            raise CheckError(f"no SI pin on {victim.name}")
        folder = os.path.join(out, "fault")
        os.makedirs(folder, exist_ok=True)
        planted = os.path.join(folder, f"{level}.v")
        with open(planted, "w") as handle:
            handle.write(text[:start] + block + text[end:])
        lines.append(f"planted fault   are_slice {victim.name}/SI (chain 1, stage {len(found[1].flops) // 2 + 1}) "
                     f"moved to {source.name}/QN (chain 0, stage {len(found[0].flops) // 4 + 1})")

        # the tracer must reject the copy
        faulty_design, faulty, _, unchained, _, _ = trace(level, revision, stage, library, [planted])
        traced = bool(faulty[1].errors) and bool(unchained)
        lines.append(f"planted fault   tracer on the copy: chain 1 {'; '.join(faulty[1].errors) or 'traced'}, "
                     f"{len(unchained)} scan flops on no chain  {'caught' if traced else 'NOT caught'}")

        # the simulation of the copy must miss the intact chain 1 and keep chain 0
        table = {chain.number: (chain.stages, chain.inversions) for chain in found}
        results = simulate(level, faulty_design, table, folder, [planted], clocks, period, held, log, full)
        expected = {0: "PASS", 1: "FAIL"}
        simulated = True
        for number, want in expected.items():
            state = verdict(table[number][0], results.get(number))
            good = state.startswith(want)
            simulated &= good
            lines.append(f"planted fault   simulation chain {number}: {state}  (expected {want})")
        caught = traced and simulated
    except (CheckError, chains.NetlistError) as error:
        lines.append(f"planted fault   FAIL: {error}")
        caught = False
    lines.append(f"planted fault   {'caught' if caught else 'NOT caught'}")
    return lines, not caught


def log_line(started, text):
    print(f"[{time.time() - started:5.0f} s] {text}", file=sys.stderr, flush=True)


def library():
    return chains.Library(chains.read_modules(kit_models() + macro_models(), ports_only=True))


# one process for each level and one for the planted fault
def run_task(task, revision, stage, out, full, started):
    log = functools.partial(log_line, started)
    try:
        models = library()
    except (CheckError, chains.NetlistError) as error:
        return [f"{task:<14} FAIL: {error}"], True
    if task == "fault":
        return plant_fault(revision, stage, out, models, log, full)
    return check_level(task, revision, stage, out, models, log, full)


def main():
    parser = argparse.ArgumentParser(description="scan shift simulation with Icarus Verilog")
    parser.add_argument("what", choices=("all", "levels", "fault"), nargs="?", default="all")
    parser.add_argument("--stage", default="final")
    parser.add_argument("--revision", default="a0")
    parser.add_argument("--levels", default=",".join(LEVELS))
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "scan"))
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--full", action="store_true", help="simulate every cell, not only the shift cone")
    args = parser.parse_args()

    out = os.path.join(os.path.abspath(args.out), args.revision, args.stage)
    started = time.time()
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            print(f"SCAN FAIL: {tool} not found")
            return 1

    tasks = []
    if args.what in ("all", "levels"):
        tasks += args.levels.split(",")
    if args.what in ("all", "fault"):
        tasks.append("fault")

    failed = False
    report = []
    with concurrent.futures.ProcessPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(run_task, task, args.revision, args.stage, out, args.full, started) for task in tasks]
        for task, future in zip(tasks, futures):
            try:
                lines, bad = future.result()
            except Exception as error:
                lines, bad = [f"{task:<14} FAIL: {type(error).__name__}: {error}"], True
            print("\n".join(lines), flush=True)
            report.extend(lines)
            failed |= bad
    report.append(f"SCAN {'FAIL' if failed else 'PASS'} ({args.revision}, {args.stage}, {time.time() - started:.0f} s)")
    print(report[-1])
    os.makedirs(out, exist_ok=True)
    with open(os.path.join(out, f"{args.what}.txt"), "w") as handle:
        handle.write("\n".join(report) + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
