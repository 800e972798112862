#!/usr/bin/env python3
import argparse
import glob
import gzip
import os
import random
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TESTBENCH = os.path.join(ROOT, "tb", "scan_shift_tb.sv")
OWN_MODELS = [os.path.join(ROOT, "tb", "models", name) for name in ("ICGx1_ASAP7_75t_L.v", "fakeram_256x64.v")]
VT_OF_SUFFIX = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
ALIAS = "assign"


class CannotRun(Exception):
    pass


def fail_to_run(message):
    print(f"FAIL scan_shift: cannot run: {message}")
    print("scan_shift: FAIL")
    sys.exit(2)


# NETLIST
def read_netlist(path):
    with open(path) as netlist:
        text = netlist.read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    header = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule\b", text, re.S)
    if not header:
        raise CannotRun(f"no module in {path}")
    body = header.group(3)

    ports = {}
    instances = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        declaration = re.match(r"(input|output|inout)\b\s*(\[(\d+):(\d+)\])?\s*(.+)$", statement, re.S)
        if declaration:
            direction, _, high, low, names = declaration.groups()
            for name in names.split(","):
                ports[name.strip()] = (direction, int(high) if high else None, int(low) if low else None)
            continue
        if re.match(r"(wire|reg|supply0|supply1)\b", statement):
            continue
        alias = re.match(r"assign\s+(\\\S+|[\w\[\]]+)\s*=\s*(\\\S+|[\w\[\]']+)$", statement)
        if alias:
            instances[f"assign {len(instances)}"] = (ALIAS, {"A": [alias.group(2)], "Y": [alias.group(1)]})
            continue
        instance = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not instance:
            raise CannotRun(f"unparsed statement: {statement[:80]}")
        cell, name, connections = instance.groups()
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", connections):
            pins[pin] = [bit.strip() for bit in net.strip().strip("{}").split(",") if bit.strip()]
        instances[name] = (cell, pins)
    return header.group(1), ports, instances


# CELL MODELS FROM LIBERTY
def liberty_expression(function):
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    if re.search(r"[^\w\s~&|^()]", expression):
        raise CannotRun(f"Liberty function not understood: {function}")
    return expression


def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as liberty:
            for line in liberty:
                match = re.match(r"\s*(cell|pin|ff|latch|statetable)\s*\(\s*\"?([^\")]*)\"?", line)
                if match:
                    kind, name = match.groups()
                    if kind == "cell":
                        cell = name if name in wanted and name not in cells else None
                        pin = None
                        if cell:
                            cells[cell] = {"pins": {}, "ff": None, "unsupported": None}
                    elif cell and kind == "pin":
                        pin = name
                        cells[cell]["pins"][pin] = {"direction": None, "function": None}
                    elif cell and kind == "ff":
                        names = [part.strip() for part in name.split(",")]
                        cells[cell]["ff"] = {"state": names[0], "inverse": names[1], "clocked_on": None,
                                             "next_state": None}
                        pin = None
                    elif cell:
                        cells[cell]["unsupported"] = kind
                    continue
                if not cell:
                    continue
                attribute = re.match(r"\s*(direction|function|clocked_on|next_state|clear|preset)\s*:\s*\"?([^\";]*)", line)
                if not attribute:
                    continue
                key, value = attribute.groups()
                if key in ("clocked_on", "next_state") and cells[cell]["ff"]:
                    cells[cell]["ff"][key] = value.strip()
                elif key in ("clear", "preset"):
                    cells[cell]["unsupported"] = f"flop with {key}"
                elif pin and key in ("direction", "function"):
                    cells[cell]["pins"][pin][key] = value.strip()
    return cells


def write_models(cells, path):
    with open(path, "w") as models:
        models.write("`timescale 1ns/1ps\n")
        for name, cell in sorted(cells.items()):
            if cell["unsupported"]:
                raise CannotRun(f"{name} has a {cell['unsupported']}, which no model is written for")
            pins = cell["pins"]
            models.write(f"module {name} ({', '.join(pins)});\n")
            for pin, info in pins.items():
                models.write(f"  {info['direction']} {pin};\n")
            flop = cell["ff"]
            if flop:
                clock = flop["clocked_on"]
                edge = "negedge" if clock.startswith("!") else "posedge"
                models.write(f"  reg {flop['state']};\n")
                # Non-blocking, so every flop samples before any of them changes, whatever the depth of the
                # zero-delay clock tree in front of it.
                models.write(f"  always @({edge} {clock.lstrip('!')}) {flop['state']} <= "
                             f"{liberty_expression(flop['next_state'])};\n")
            for pin, info in pins.items():
                if info["direction"] == "output":
                    if not info["function"]:
                        raise CannotRun(f"{name}.{pin} has no function")
                    function = info["function"]
                    if flop:
                        function = re.sub(rf"\b{flop['inverse']}\b", f"(!{flop['state']})", function)
                    models.write(f"  assign {pin} = {liberty_expression(function)};\n")
            models.write("endmodule\n\n")


def own_model_outputs(path):
    outputs = {}
    with open(path) as model:
        text = model.read()
    for module, body in re.findall(r"\bmodule\s+(\w+)(.*?)\bendmodule", text, re.S):
        outputs[module] = set(re.findall(r"\boutput\s+(?:reg\s+|wire\s+)?(?:\[[^\]]*\]\s*)?(\w+)", body))
    return outputs


def single_input_inverts(cell):
    inputs = [pin for pin, info in cell["pins"].items() if info["direction"] == "input"]
    outputs = [info["function"] for info in cell["pins"].values() if info["direction"] == "output"]
    if cell["ff"] or len(inputs) != 1 or len(outputs) != 1:
        return None
    function = outputs[0].replace(" ", "")
    if function in (inputs[0], f"({inputs[0]})"):
        return False
    if function in (f"!{inputs[0]}", f"(!{inputs[0]})", f"!({inputs[0]})"):
        return True
    return None


# CHAIN TRACE
class Design:
    def __init__(self, ports, instances, cells, own_outputs):
        self.ports = ports
        self.instances = instances
        self.cells = cells
        self.loads = {}
        self.driver = {}
        self.port_of_net = {}
        for name, (direction, high, low) in ports.items():
            bits = [name] if high is None else [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
            for bit in bits:
                self.port_of_net[bit] = (direction, bit)
        for name, (cell, pins) in instances.items():
            outputs = own_outputs.get(cell)
            if outputs is None:
                outputs = {pin for pin, info in cells[cell]["pins"].items() if info["direction"] == "output"}
            for pin, nets in pins.items():
                for net in nets:
                    if pin in outputs:
                        self.driver[net] = (name, pin)
                    else:
                        self.loads.setdefault(net, []).append((name, pin))

    def is_scan_flop(self, name):
        cell = self.cells.get(self.instances[name][0])
        return bool(cell and cell["ff"] and "SI" in cell["pins"])

    # Spare cells have their inputs tied and belong to no chain
    @staticmethod
    def is_spare(name):
        return name.lstrip("\\").startswith("spare_")

    # SI pins and scan outputs that a net reaches through buffers and inverters
    def link_targets(self, net, inverted, depth=0):
        found = []
        port = self.port_of_net.get(net)
        if port and port[0] == "output" and port[1].startswith("scan_out["):
            found.append(("port", port[1], inverted))
        for name, pin in self.loads.get(net, []):
            cell_name, pins = self.instances[name]
            if pin == "SI" and self.is_scan_flop(name):
                found.append(("flop", name, inverted))
                continue
            cell = self.cells.get(cell_name)
            inverts = single_input_inverts(cell) if cell else None
            if inverts is None or depth > 32:
                continue
            output = next(pin for pin, info in cell["pins"].items() if info["direction"] == "output")
            for next_net in pins.get(output, []):
                found.extend(self.link_targets(next_net, inverted ^ inverts, depth + 1))
        return found

    def clock_port(self, net):
        for _ in range(64):
            port = self.port_of_net.get(net)
            if port and port[0] == "input":
                return port[1]
            if net not in self.driver:
                return "?"
            name, _ = self.driver[net]
            cell_name, pins = self.instances[name]
            if cell_name.startswith("ICG"):
                inputs = pins.get("CLK", [])
            else:
                cell = self.cells.get(cell_name)
                if not cell or single_input_inverts(cell) is None:
                    return "?"
                inputs = [bit for pin, nets in pins.items() if cell["pins"][pin]["direction"] == "input" for bit in nets]
            if len(inputs) != 1:
                return "?"
            net = inputs[0]
        return "?"

    # Flops from scan_in to scan_out of one chain, the inverters between them, and where the chain breaks
    def trace(self, chain):
        net = f"scan_in[{chain}]"
        inverted = False
        flops = []
        inverters = 0
        seen = set()
        while True:
            targets = self.link_targets(net, False)
            if len(targets) != 1:
                where = f"after {flops[-1]}" if flops else f"at scan_in[{chain}]"
                what = "ends open" if not targets else f"splits in {len(targets)}"
                return flops, inverters, inverted, f"{what} {where}"
            kind, target, link_inverts = targets[0]
            inverters += link_inverts
            inverted ^= link_inverts
            if kind == "port":
                if target != f"scan_out[{chain}]":
                    return flops, inverters, inverted, f"ends on {target}"
                return flops, inverters, inverted, None
            if target in seen:
                return flops, inverters, inverted, f"loops at {target}"
            seen.add(target)
            flops.append(target)
            inverted = not inverted
            outputs = self.instances[target][1].get("QN", [])
            if len(outputs) != 1:
                return flops, inverters, inverted, f"ends open at {target}"
            net = outputs[0]


# STIMULUS
def chain_stream(chain, length, walking):
    bits = []
    for position in range(walking):
        bits.append(1 if position == 8 else 0)
    for position in range(walking):
        bits.append(0 if position == 8 else 1)
    generator = random.Random(0x5CA7 + 977 * chain)
    while len(bits) < length:
        bits.append(generator.getrandbits(1))
    return bits


# Shortest delay and polarity at which a scan output repeats its stream over at least `least` cycles
def first_match(stream, observed, least):
    for delay in range(0, len(observed) - least + 1):
        for polarity in (0, 1):
            if all(observed[cycle] == str(stream[cycle - delay] ^ polarity) for cycle in range(delay, len(observed))):
                return delay, polarity
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                         "platforms", "asap7"))
    arguments = parser.parse_args()
    sys.stdout.reconfigure(line_buffering=True)
    started = time.time()

    try:
        for path in [arguments.netlist, TESTBENCH] + OWN_MODELS:
            if not os.path.isfile(path):
                raise CannotRun(f"no file {path}")
        os.makedirs(arguments.work, exist_ok=True)

        top, ports, instances = read_netlist(arguments.netlist)
        own_outputs = {}
        for path in OWN_MODELS:
            own_outputs.update(own_model_outputs(path))
        wanted = {cell for cell, _ in instances.values()} - set(own_outputs) - {ALIAS}

        suffixes = {re.sub(r".*_ASAP7_75t_", "", cell) for cell in wanted}
        vts = {VT_OF_SUFFIX[suffix] for suffix in suffixes if suffix in VT_OF_SUFFIX}
        libraries = sorted(path for path in glob.glob(os.path.join(arguments.platform, "lib", "NLDM", "*_TT_*.lib*"))
                           if any(f"_{vt}_" in os.path.basename(path) for vt in vts))
        if not libraries:
            raise CannotRun(f"no typical Liberty under {arguments.platform}/lib/NLDM")
        cells = read_liberty(libraries, wanted)
        missing = sorted(wanted - set(cells))
        if missing:
            raise CannotRun(f"no Liberty model for {', '.join(missing[:5])}")
        models = os.path.join(arguments.work, "cells.v")
        write_models(cells, models)
        cells[ALIAS] = {"pins": {"A": {"direction": "input", "function": None},
                                 "Y": {"direction": "output", "function": "A"}}, "ff": None}

        design = Design(ports, instances, cells, own_outputs)
        scan_in = ports.get("scan_in")
        scan_out = ports.get("scan_out")
        if not scan_in or not scan_out or scan_in[1] is None:
            raise CannotRun("no scan_in or scan_out bus in the netlist")
        chains = abs(scan_in[1] - scan_in[2]) + 1
        if scan_out[1] is None or abs(scan_out[1] - scan_out[2]) + 1 != chains:
            raise CannotRun("scan_in and scan_out differ in width")
        flop_count = sum(1 for name in instances if design.is_scan_flop(name) and not design.is_spare(name))
        spare_count = sum(1 for name in instances if design.is_scan_flop(name) and design.is_spare(name))
        if not flop_count:
            raise CannotRun("no scan flops in the netlist")
    except CannotRun as error:
        fail_to_run(error)

    # TRACE
    traces = [design.trace(chain) for chain in range(chains)]
    lengths = [len(flops) for flops, _, _, error in traces if error is None]
    traced = [name for flops, _, _, _ in traces for name in flops]
    on_chains = sum(1 for name in traced if not design.is_spare(name))
    spares_on_chains = len(traced) - on_chains
    longest = max(lengths + [len(flops) for flops, _, _, _ in traces] + [1])
    spares = ""
    if spare_count:
        spares = f", {spare_count - spares_on_chains} spare flops off the chains"
        if spares_on_chains:
            spares += f" and {spares_on_chains} on them"
    print(f"scan_shift: {top}, {len(instances)} cells, {flop_count} scan flops, {on_chains} traced on {chains} chains"
          f"{spares}")

    # SIMULATION
    walking = 24
    cycles = 2 * walking + 2 * longest + 64
    streams = [chain_stream(chain, cycles, walking) for chain in range(chains)]
    stimulus = os.path.join(arguments.work, "stimulus.txt")
    log = os.path.join(arguments.work, "scan_out.txt")
    with open(stimulus, "w") as output:
        for cycle in range(cycles):
            output.write("".join(str(streams[chain][cycle]) for chain in reversed(range(chains))) + "\n")
    if os.path.exists(log):
        os.remove(log)

    compiled = os.path.join(arguments.work, "scan_shift.vvp")
    compile_command = ["iverilog", "-g2012", "-o", compiled, "-s", "scan_shift_tb",
                       f"-Pscan_shift_tb.CHAINS={chains}", f"-Pscan_shift_tb.MAX_CYCLES={cycles}",
                       TESTBENCH, arguments.netlist, models] + OWN_MODELS
    run_command = ["vvp", "-n", compiled, f"+stimulus={stimulus}", f"+log={log}", f"+cycles={cycles}"]
    for command in (compile_command, run_command):
        with open(os.path.join(arguments.work, os.path.basename(command[0]) + ".log"), "w") as output:
            try:
                result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=1800)
            except (OSError, subprocess.TimeoutExpired) as error:
                fail_to_run(f"{command[0]}: {error}")
        if result.returncode != 0:
            fail_to_run(f"{' '.join(command[:2])} returned {result.returncode}, see {output.name}")
    with open(log) as lines:
        observed = [line.strip() for line in lines]
    if not observed or observed[-1] != f"end {cycles}" or len(observed) != cycles + 1:
        fail_to_run(f"the simulation log {log} is incomplete")
    simulated = time.time() - started

    # CHECK
    failed = 0
    for chain in range(chains):
        flops, inverters, inverted, error = traces[chain]
        clock = design.clock_port(design.instances[flops[0]][1]["CLK"][0]) if flops else "-"
        column = [observed[cycle][chains - 1 - chain] for cycle in range(cycles)]
        seen = first_match(streams[chain], column, walking * 2 + 32)
        seen_text = "the pattern never appears" if seen is None else \
            f"pattern out after {seen[0]} cycles{', inverted' if seen[1] else ''}"
        if error is not None:
            failed += 1
            print(f"FAIL chain {chain} ({clock}): trace {error}, {len(flops)} flops before it, {seen_text}")
            continue
        described = f"chain {chain} ({clock}): {len(flops)} flops, {inverters} inverters"
        if seen == (len(flops), int(inverted)):
            print(f"PASS {described}, {seen_text}")
        else:
            failed += 1
            print(f"FAIL {described}, expected after {len(flops)} cycles{', inverted' if inverted else ''}, {seen_text}")

    print(f"scan_shift: {chains - failed} of {chains} chains passed, chain lengths {min(lengths, default=0)} to "
          f"{max(lengths, default=0)}, {cycles} shift cycles, {simulated:.0f} s")
    if on_chains != flop_count:
        failed += 1
        print(f"FAIL scan_shift: {on_chains} of {flop_count} scan flops lie on a chain")
    print(f"scan_shift: {'FAIL' if failed else 'PASS'}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
