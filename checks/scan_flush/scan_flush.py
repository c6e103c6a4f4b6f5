#!/usr/bin/env python3
# Exits 1 when a chain does not flush and 2 when the check cannot run.

import argparse
import os
import random
import re
import shutil
import subprocess
import sys
import time

PERIOD_NS = 40  # shift at 25 MHz
PREFIX = [0, 0, 1, 1] * 8 + [0, 1] * 16
SEED = 7


class CannotRun(Exception):
    pass


# FLOW SETTINGS AND CHAIN LISTS

def read_settings(path):
    """Plain assignments of a make configuration, continuation lines joined."""
    try:
        with open(path) as handle:
            text = handle.read().replace("\\\n", " ")
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error}")
    settings = {}
    for line in text.splitlines():
        match = re.match(r"^\s*(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = " ".join(match.group(2).split())
    return settings


def chain_clocks(config):
    settings = read_settings(config)
    if "CW_SCAN_CHAINS" not in settings:
        raise CannotRun(f"CW_SCAN_CHAINS is not set in {config}")
    clocks = {}
    for entry in settings["CW_SCAN_CHAINS"].split():
        match = re.fullmatch(r"(\d+):(\w+)", entry)
        if not match:
            raise CannotRun(f"CW_SCAN_CHAINS entry '{entry}' in {config} is not chain:clock")
        clocks[int(match.group(1))] = match.group(2)
    return clocks


def read_chain_list(path):
    """scan_chains.txt: chain, position and flop name a line."""
    chains = {}
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit():
            raise CannotRun(f"{path}:{number}: unparsed line '{line}'")
        chain, position, name = int(fields[0]), int(fields[1]), fields[2].replace("\\", "")
        flops = chains.setdefault(chain, [])
        if position != len(flops):
            raise CannotRun(f"{path}:{number}: chain {chain} position {position} out of order")
        flops.append(name)
    if not chains:
        raise CannotRun(f"{path} lists no chain")
    return chains


# NETLIST

def plain_name(token):
    token = token.strip()
    return token[1:] if token.startswith("\\") else token


def module_text(path, module):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error}")
    match = re.search(r"^\s*module\s+" + re.escape(module) + r"\b(.*?)^\s*endmodule", text, re.S | re.M)
    if not match:
        raise CannotRun(f"{path} has no module {module}")
    return match.group(1)


def module_ports(body):
    ports = []
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", body, re.M):
        for name in names.split(","):
            width = abs(int(msb) - int(lsb)) + 1 if msb else 1
            ports.append((direction, plain_name(name), width))
    if not ports:
        raise CannotRun("the module declares no ports")
    return ports


def cell_outputs(cells_path):
    outputs = {}
    with open(cells_path) as handle:
        text = handle.read()
    for module, body in re.findall(r"^module\s+(\w+)\s*\(.*?\);(.*?)^endmodule", text, re.S | re.M):
        outputs[module] = set(re.findall(r"^\s*output\s+(?:\[[^]]*\]\s*)?(\w+)\s*;", body, re.M))
    return outputs


def connectivity(body, outputs):
    """Single-bit connections of a flat netlist: pins of each instance, the
    driver of each net and the loads on it. Assigns count as buffers."""
    instances = {}
    drivers = {}
    loads = {}
    identifier = r"(?:\\\S+|[\w$]+(?:\[\d+\])?)"
    for cell, name, pins in re.findall(r"^\s*(\w+)\s+(" + identifier + r")\s*\((.*?)\);", body, re.S | re.M):
        if cell in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        name = plain_name(name)
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(" + identifier + r")\s*\)", pins):
            net = plain_name(net)
            connections[pin] = net
            if pin in outputs.get(cell, ()):
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))
        instances[name] = (cell, connections)
    for target, source in re.findall(r"^\s*assign\s+(" + identifier + r")\s*=\s*(" + identifier + r")\s*;", body, re.M):
        target, source = plain_name(target), plain_name(source)
        drivers[target] = ("assign", source)
        loads.setdefault(source, []).append(("assign", target))
    return instances, drivers, loads


BUFFER = re.compile(r"^sg13g2_(buf|dlygate\w*)_\d+$")


def chain_ends(body, outputs, chains):
    """Faults where a listed chain does not start at scan_in[k] or end at
    scan_out[k], traced through buffers, hold delays and assigns."""
    instances, drivers, loads = connectivity(body, outputs)
    faults = []
    for chain, flops in sorted(chains.items()):
        first, last = flops[0], flops[-1]
        if first not in instances or last not in instances:
            faults.append(f"chain {chain}: {first if first not in instances else last} is not in the netlist")
            continue

        net = instances[first][1].get("SCD")
        for _ in range(64):
            if net is None or net == f"scan_in[{chain}]":
                break
            driver = drivers.get(net)
            if driver is None:
                net = None
            elif driver[0] == "assign":
                net = driver[1]
            elif BUFFER.match(instances[driver[0]][0]):
                net = instances[driver[0]][1].get("A")
            else:
                net = None
        if net != f"scan_in[{chain}]":
            faults.append(f"chain {chain}: the first flop {first} is not fed from scan_in[{chain}]")

        pending = [instances[last][1].get("Q")]
        reached = False
        for _ in range(256):
            if not pending:
                break
            net = pending.pop()
            if net == f"scan_out[{chain}]":
                reached = True
                break
            for name, pin in loads.get(net, []):
                if name == "assign":
                    pending.append(pin)
                elif BUFFER.match(instances[name][0]):
                    pending.append(instances[name][1].get("X"))
        if not reached:
            faults.append(f"chain {chain}: the last flop {last} does not drive scan_out[{chain}]")
    return faults


# TESTBENCH

def testbench(design, ports, phases, stimulus_path, response_path):
    lines = ["`timescale 1ns/1ps", "module scan_flush_tb;"]
    connections = []
    for direction, name, width in ports:
        vector = f"[{width - 1}:0] " if width > 1 else ""
        if direction == "input":
            if name in ("scan_mode", "scan_en") or re.match(r"rst_\w*_n$", name):
                value = f"{width}'b" + "1" * width
            else:
                value = f"{width}'b0"
            lines.append(f"  logic {vector}{name} = {value};")
        else:
            lines.append(f"  wire {vector}{name};")
        connections.append(f"    .{name}({name})")
    total = sum(length for _, length in phases)
    lines += [
        "",
        f"  {design} dut (",
        ",\n".join(connections),
        "  );",
        "",
        f"  logic [{width_of(ports, 'scan_in') - 1}:0] stimulus [0:{total - 1}];",
        "  integer response;",
        "  integer cycle;",
        "",
        "  initial begin",
        f'    $readmemh("{stimulus_path}", stimulus);',
        f'    response = $fopen("{response_path}", "w");',
    ]
    base = 0
    for clock, length in phases:
        lines += [
            f"    for (cycle = 0; cycle < {length}; cycle = cycle + 1) begin",
            f"      scan_in = stimulus[{base} + cycle];",
            f'      #{PERIOD_NS // 4} $fwrite(response, "{clock} %0d %h\\n", cycle, scan_out);',
            f"      #{PERIOD_NS // 4} {clock} = 1'b1;",
            f"      #{PERIOD_NS // 2} {clock} = 1'b0;",
            "    end",
        ]
        base += length
    lines += [
        "    $fclose(response);",
        "    $finish;",
        "  end",
        "endmodule",
        "",
    ]
    return "\n".join(lines)


def width_of(ports, name):
    for _, port, width in ports:
        if port == name:
            return width
    raise CannotRun(f"the design has no {name} port")


def run(command, log, timeout, cwd=None):
    start = time.time()
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd, timeout=timeout)
        except FileNotFoundError:
            raise CannotRun(f"{command[0]} not found")
        except subprocess.TimeoutExpired:
            raise CannotRun(f"{os.path.basename(command[0])} timed out after {timeout} s (log {log})")
    if result.returncode != 0:
        raise CannotRun(f"{os.path.basename(command[0])} failed with status {result.returncode} (log {log})")
    return time.time() - start


# MAIN

def main():
    parser = argparse.ArgumentParser(description="scan flush simulation")
    parser.add_argument("--design", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="the level's scan_chains.txt")
    parser.add_argument("--config", required=True, help="the level's flow configuration")
    parser.add_argument("--partition", help="module of a hardened partition in the netlist")
    parser.add_argument("--partition-netlist")
    parser.add_argument("--partition-chains")
    parser.add_argument("--partition-config")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--sram-models", nargs="*", default=[])
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()
    here = os.path.dirname(os.path.abspath(__file__))
    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)
    started = time.time()

    # EXPECTED CHAINS
    clocks = chain_clocks(arguments.config)
    own = read_chain_list(arguments.chains)
    if set(own) != set(clocks):
        raise CannotRun(f"{arguments.chains} lists chains {sorted(own)}, the flow settings {sorted(clocks)}")
    expected = {chain: (clocks[chain], len(flops), arguments.design) for chain, flops in own.items()}

    # Chain 4k+j of the top is chain j of the partition instance ending in k
    design_body = module_text(arguments.netlist, arguments.design)
    sources = [arguments.netlist]
    partition_bodies = {}
    if arguments.partition:
        if not (arguments.partition_netlist and arguments.partition_chains and arguments.partition_config):
            raise CannotRun("a partition needs its netlist, chain list and configuration")
        partition_clocks = chain_clocks(arguments.partition_config)
        partition_chains = read_chain_list(arguments.partition_chains)
        if set(partition_chains) != set(partition_clocks):
            raise CannotRun(f"{arguments.partition_chains} does not match the partition's CW_SCAN_CHAINS")
        count = len(partition_chains)
        instances = re.findall(r"^\s*" + re.escape(arguments.partition) + r"\s+(\\?\S+)\s*\(", design_body, re.M)
        if not instances:
            raise CannotRun(f"{arguments.netlist} instantiates no {arguments.partition}")
        for instance in instances:
            index = re.search(r"(\d+)$", plain_name(instance))
            if not index:
                raise CannotRun(f"partition instance {plain_name(instance)} has no number")
            for chain, flops in partition_chains.items():
                number = count * int(index.group(1)) + chain
                if number in expected:
                    raise CannotRun(f"chain {number} is both the top's and {plain_name(instance)}'s")
                expected[number] = (partition_clocks[chain], len(flops), plain_name(instance))
        partition_bodies[arguments.partition] = (module_text(arguments.partition_netlist, arguments.partition), partition_chains)
        sources.append(arguments.partition_netlist)

    ports = module_ports(design_body)
    width = width_of(ports, "scan_in")
    if width_of(ports, "scan_out") != width:
        raise CannotRun("scan_in and scan_out differ in width")
    if sorted(expected) != list(range(width)):
        raise CannotRun(f"chains {sorted(expected)} do not cover scan_in[{width - 1}:0]")
    input_names = {name for direction, name, _ in ports if direction == "input"}
    for chain, (clock, _, _) in expected.items():
        if clock not in input_names:
            raise CannotRun(f"chain {chain} is on {clock}, which is no input of {arguments.design}")

    # CELL MODELS
    cells = os.path.join(work, "cells.v")
    run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {arguments.liberty}; write_verilog -noattr {cells}"],
        os.path.join(work, "cells.log"), 300)
    outputs = cell_outputs(cells)
    outputs["sg13g2_lgcp_1"] = {"GCLK"}
    outputs["sg13g2_slgcp_1"] = {"GCLK"}

    # CHAIN ENDS
    faults = chain_ends(design_body, outputs, own)
    for module, (body, chains) in partition_bodies.items():
        faults += [f"{module} {fault}" for fault in chain_ends(body, outputs, chains)]
    for fault in faults:
        print(f"MISS: {fault}")
    if not faults:
        print(f"ok:   every listed chain runs from scan_in[k] to scan_out[k] in the netlist")

    # STIMULUS
    # One phase a clock port, with only that clock running, so that a chain
    # which strays into another domain stops shifting. Each chain gets the
    # 0011 and 0101 prefix, then random bits, twice its domain's longest
    # chain in all: whatever fills a chain must also come out of it.
    generator = random.Random(SEED)
    phases = []
    streams = {}
    for clock in sorted({clock for clock, _, _ in expected.values()}):
        longest = max(length for chain_clock, length, _ in expected.values() if chain_clock == clock)
        length = 2 * longest + 2 * len(PREFIX)
        phases.append((clock, length))
        for chain, (chain_clock, _, _) in expected.items():
            if chain_clock == clock:
                streams[(clock, chain)] = PREFIX + [generator.randint(0, 1) for _ in range(length - len(PREFIX))]
    stimulus = os.path.join(work, "stimulus.hex")
    with open(stimulus, "w") as handle:
        for clock, length in phases:
            for cycle in range(length):
                word = 0
                for chain in range(width):
                    if (clock, chain) in streams:
                        word |= streams[(clock, chain)][cycle] << chain
                handle.write(f"{word:x}\n")
    response = os.path.join(work, "response.txt")
    bench = os.path.join(work, "scan_flush_tb.sv")
    with open(bench, "w") as handle:
        handle.write(testbench(arguments.design, ports, phases, stimulus, response))

    # BUILD AND RUN
    objects = os.path.join(work, "obj")
    shutil.rmtree(objects, ignore_errors=True)
    build_seconds = run(
        ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-DFUNCTIONAL",
         "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
         "--x-initial", "unique", "--x-assign", "unique",
         "--output-groups", str(arguments.threads), "--output-split-cfuncs", "1000",
         "-j", str(arguments.threads), "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1",
         "--top-module", "scan_flush_tb", "-Mdir", objects,
         cells, os.path.join(here, "clock_gates.v"), *arguments.sram_models, *sources, bench],
        os.path.join(work, "build.log"), arguments.timeout)
    if os.path.exists(response):
        os.remove(response)
    run_seconds = run([os.path.join(objects, "Vscan_flush_tb"), "+verilator+rand+reset+2", f"+verilator+seed+{SEED}"],
                      os.path.join(work, "run.log"), arguments.timeout)

    # RESPONSE
    observed = {clock: [None] * length for clock, length in phases}
    try:
        with open(response) as handle:
            lines = handle.read().splitlines()
    except OSError:
        raise CannotRun(f"the simulation wrote no {response}")
    for line in lines:
        match = re.fullmatch(r"(\w+) (\d+) ([0-9a-f]+)", line)
        if not match or match.group(1) not in observed:
            raise CannotRun(f"unparsed response line '{line}'")
        observed[match.group(1)][int(match.group(2))] = int(match.group(3), 16)
    for clock, values in observed.items():
        if None in values:
            raise CannotRun(f"the response misses cycles of the {clock} phase")

    # COMPARE
    failed = len(faults)
    for chain in range(width):
        clock, length, owner = expected[chain]
        sent = streams[(clock, chain)]
        seen = [(value >> chain) & 1 for value in observed[clock]]
        total = len(sent)
        if all(seen[cycle] == sent[cycle - length] for cycle in range(length, total)):
            print(f"ok:   chain {chain} ({owner}, {clock}) flushes after {length} cycles")
            continue
        failed += 1
        found = [(shift, inverted) for shift in range(total - 2 * len(PREFIX)) for inverted in (0, 1)
                 if all(seen[cycle] == sent[cycle - shift] ^ inverted for cycle in range(shift, total))]
        if found:
            shift, inverted = found[0]
            print(f"MISS: chain {chain} ({owner}, {clock}) flushes after {shift} cycles{' inverted' if inverted else ''}, "
                  f"scan_chains.txt lists {length} flops")
        else:
            errors = sum(seen[cycle] != sent[cycle - length] for cycle in range(length, total))
            print(f"MISS: chain {chain} ({owner}, {clock}) does not flush: {errors} of {total - length} bits wrong "
                  f"at {length} cycles, no other length fits")

    seconds = time.time() - started
    print(f"scan_flush: {arguments.design}, {width} chains, {sum(length for _, length in phases)} shift cycles, "
          f"build {build_seconds:.0f} s, run {run_seconds:.1f} s, total {seconds:.0f} s")
    if failed:
        print(f"scan_flush: FAIL, {failed} misses")
        return 1
    print("scan_flush: PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CannotRun as error:
        print(f"scan_flush: FAIL, cannot run: {error}")
        sys.exit(2)
