#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import time

MAX_CHAIN_LENGTH = 2000
Q_DELAY_NS = 0.1
KIT = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.ref")
SRAM_MODELS = [
    f"{KIT}/sg13g2_sram/verilog/RM_IHPSG13_2P_1024x32_c2_bm_bist.v",
    f"{KIT}/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
]
CELL_MODELS = f"{KIT}/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
CELL_PRIMITIVES = f"{KIT}/sg13g2_stdcell/verilog/sg13g2_udp.v"
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
FLOP = re.compile(r"sg13g2_s?df")
BUFFER = re.compile(r"sg13g2_(buf|dlygate)")
INVERTER = re.compile(r"sg13g2_inv")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []


def fail(message):
    print(message)
    print("SCAN-SHIFT FAIL")
    sys.exit(1)


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for token in TOKEN.findall(text):
        yield token[1:] if token.startswith("\\") else token


def parse_netlist(path, modules):
    stream = list(tokens(open(path).read()))
    position = 0

    def take():
        nonlocal position
        position += 1
        return stream[position - 1]

    def expression():
        if stream[position] == "{":
            take()
            bits = []
            while stream[position] != "}":
                if stream[position] == ",":
                    take()
                    continue
                bits.extend(expression())
            take()
            return bits
        name = take()
        if "'" in name:
            return ["constant"] * int(name.split("'")[0])
        if position < len(stream) and stream[position] == "[":
            take()
            index = take()
            if take() != "]":
                fail(f"{path}: part select of {name} is not handled")
            return [f"{name}[{index}]"]
        return [("whole", name)]

    module = None
    while position < len(stream):
        word = take()
        if word == "module":
            module = Module(take())
            modules[module.name] = module
            if stream[position] == "(":
                while take() != ")":
                    if stream[position - 1] not in "(,":
                        module.ports.append(stream[position - 1])
            take()
        elif word == "endmodule":
            module = None
        elif module is None:
            continue
        elif word in ("input", "output", "inout", "wire"):
            bounds = None
            if stream[position] == "[":
                take()
                high = int(take())
                take()
                low = int(take())
                take()
                bounds = (high, low)
            while True:
                name = take()
                if word != "wire":
                    module.directions[name] = word
                if bounds:
                    module.ranges[name] = bounds
                if take() == ";":
                    break
        elif word == "assign":
            fail(f"{path}: assign statements are not handled")
        else:
            cell = word
            if stream[position] == "#":
                fail(f"{path}: parameterized instance of {cell}")
            instance = take()
            take()
            pins = {}
            while stream[position] != ")":
                if stream[position] == ",":
                    take()
                    continue
                take()
                pin = take()
                take()
                pins[pin] = [] if stream[position] == ")" else expression()
                take()
            take()
            take()
            module.instances.append((cell, instance, pins))
    return modules


def expand(module, bits):
    names = []
    for bit in bits:
        if isinstance(bit, tuple):
            name = bit[1]
            if name in module.ranges:
                high, low = module.ranges[name]
                step = -1 if high >= low else 1
                names.extend(f"{name}[{index}]" for index in range(high, low + step, step))
            else:
                names.append(name)
        else:
            names.append(bit)
    return names


def pin_bits(modules, cell, pin, width):
    if cell in modules and pin in modules[cell].ranges:
        high, low = modules[cell].ranges[pin]
        step = -1 if high >= low else 1
        return [f"{pin}[{index}]" for index in range(high, low + step, step)]
    return [pin] if width == 1 else [f"{pin}[{index}]" for index in range(width - 1, -1, -1)]


class Connectivity:
    def __init__(self, modules, module):
        self.loads = {}
        self.pin_nets = {}
        self.flops = 0
        self.scan_flops = 0
        for cell, instance, pins in module.instances:
            if FLOP.match(cell):
                self.flops += 1
            if cell in modules:
                self.flops += flop_count(modules, cell)
            if "SCD" in pins:
                self.scan_flops += 1
            for pin, bits in pins.items():
                nets = expand(module, bits)
                for pin_bit, net in zip(pin_bits(modules, cell, pin, len(nets)), nets):
                    self.loads.setdefault(net, []).append((cell, instance, pin_bit))
                    self.pin_nets[(instance, pin_bit)] = net


flop_counts = {}


def flop_count(modules, name):
    if name not in flop_counts:
        flop_counts[name] = Connectivity(modules, modules[name]).flops
    return flop_counts[name]


chain_cache = {}


def chains(modules, name):
    if name in chain_cache:
        return chain_cache[name]
    module = modules[name]
    connectivity = Connectivity(modules, module)
    ports = expand(module, [("whole", "scan_in")]) if "scan_in" in module.directions else []
    result = {}
    for start in ports:
        result[int(start[8:-1])] = trace(modules, module, connectivity, start)
    chain_cache[name] = result
    return result


def trace(modules, module, connectivity, start):
    length = 0
    inversions = 0
    visited = set()
    net = start
    while True:
        ends = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            current, parity = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            match = re.fullmatch(r"scan_out\[(\d+)\]", current)
            if match and module.directions.get("scan_out") == "output":
                ends.append(("port", int(match.group(1)), None, parity))
            for cell, instance, pin in connectivity.loads.get(current, []):
                if pin == "SCD":
                    ends.append(("flop", instance, None, parity))
                elif cell in modules and pin.startswith("scan_in["):
                    ends.append(("block", instance, (cell, int(pin[8:-1])), parity))
                elif BUFFER.match(cell) and pin == "A":
                    pending.append((connectivity.pin_nets[(instance, "X")], parity))
                elif INVERTER.match(cell) and pin == "A":
                    pending.append((connectivity.pin_nets[(instance, "Y")], parity ^ 1))
        if len(ends) != 1:
            return {"length": length, "end": None, "inversions": inversions,
                    "error": f"{len(ends)} continuations after {length} flops at net {net}"}
        kind, instance, block, parity = ends[0]
        inversions += parity
        if kind == "port":
            return {"length": length, "end": instance, "inversions": inversions, "error": None}
        if instance in visited:
            return {"length": length, "end": None, "inversions": inversions,
                    "error": f"loop at {instance} after {length} flops"}
        visited.add(instance)
        if kind == "flop":
            length += 1
            net = connectivity.pin_nets[(instance, "Q")]
        else:
            cell, chain = block
            inner = chains(modules, cell)[chain]
            if inner["error"]:
                return {"length": length, "end": None, "inversions": inversions,
                        "error": f"{instance}: {inner['error']}"}
            length += inner["length"]
            inversions += inner["inversions"]
            net = connectivity.pin_nets[(instance, f"scan_out[{inner['end']}]")]


# the top and its blocks are all 6_final.odb, so each netlist gets its place
# in the argument list as a prefix
def netlist_from_database(database, work, index):
    netlist = os.path.join(work, f"{index}_{os.path.basename(database)[:-4]}.v")
    script = os.path.join(work, "write_netlist.tcl")
    with open(script, "w") as handle:
        handle.write(f"read_db {os.path.abspath(database)}\nwrite_verilog {os.path.abspath(netlist)}\n")
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", script],
                            capture_output=True, text=True)
    if result.returncode != 0 or not os.path.exists(netlist):
        fail(f"openroad could not write a netlist from {database}:\n{result.stdout}{result.stderr}")
    return netlist


def write_wrapper(module, path, chains_count):
    lines = ["module scan_shift_dut (", "  input  logic clk,", "  input  logic scan_en,",
             "  input  logic test_mode,", f"  input  logic [{chains_count - 1}:0] scan_in,",
             f"  output logic [{chains_count - 1}:0] scan_out", ");", "", f"  {module.name} u_top ("]
    connections = []
    for port in module.ports:
        direction = module.directions[port]
        if port in ("scan_en", "test_mode", "scan_in", "scan_out"):
            connections.append(f"    .{port} ({port})")
        elif direction == "output":
            connections.append(f"    .{port} ()")
        elif port.endswith("clk"):
            connections.append(f"    .{port} (clk)")
        elif port.endswith("rst_n"):
            connections.append(f"    .{port} ('1)")
        else:
            connections.append(f"    .{port} ('0)")
    lines.append(",\n".join(connections))
    lines += ["  );", "", "endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def delayed_cell_models(path):
    # the kit's flops have no clock-to-Q delay, so a flop behind a clock gate or
    # tree buffer can take its neighbour's new value in the same time step.
    # a copy with a small delay on Q keeps the shift order.
    text = open(CELL_MODELS).read()
    text, count = re.subn(r"\bbuf \((Q|Q_N), (int_fwire_IQN?)\);", rf"buf #{Q_DELAY_NS} (\1, \2);", text)
    if count == 0:
        fail("no flop outputs found in the cell models")
    with open(path, "w") as handle:
        handle.write(text)


def main():
    parser = argparse.ArgumentParser(description="scan shift simulation through every chain of a netlist")
    parser.add_argument("netlist", help="netlist (.v) or placed database (.odb) of the top")
    parser.add_argument("top", help="top module name")
    parser.add_argument("blocks", nargs="*", help="netlists or databases of hardened blocks inside the top")
    parser.add_argument("--work", help="scratch directory (default build/ownchecks/scan_shift/TOP)")
    arguments = parser.parse_args()

    work = arguments.work or os.path.join("build", "ownchecks", "scan_shift", arguments.top)
    os.makedirs(work, exist_ok=True)
    started = time.time()

    for model in SRAM_MODELS + [CELL_MODELS, CELL_PRIMITIVES]:
        if not os.path.exists(model):
            fail(f"{model} does not exist, check PDK_ROOT")

    # netlists
    netlists = []
    for index, path in enumerate([arguments.netlist] + arguments.blocks):
        if not os.path.exists(path):
            fail(f"{path} does not exist")
        netlists.append(netlist_from_database(path, work, index) if path.endswith(".odb") else path)
    modules = {}
    for path in netlists:
        parse_netlist(path, modules)
    if arguments.top not in modules:
        fail(f"module {arguments.top} is not in {netlists[0]}")
    top = modules[arguments.top]
    if "scan_in" not in top.ranges or "scan_out" not in top.ranges:
        fail(f"{arguments.top} has no scan_in and scan_out vectors")

    # chains in the netlist
    traced = chains(modules, arguments.top)
    flops = flop_count(modules, arguments.top)
    print(f"{arguments.top}: {flops} flops, {len(traced)} scan chains in {netlists[0]}")

    # simulation
    wrapper = os.path.join(work, "scan_shift_dut.sv")
    write_wrapper(top, wrapper, len(traced))
    models = os.path.join(work, "sg13g2_stdcell_q_delay.v")
    delayed_cell_models(models)
    program = os.path.join(work, "scan_shift.vvp")
    compile_log = os.path.join(work, "compile.log")
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "scan_shift_tb",
               f"-Pscan_shift_tb.Chains={len(traced)}", "-o", program,
               "tb/scan_shift_tb.sv", wrapper] + netlists + SRAM_MODELS + [models, CELL_PRIMITIVES]
    result = subprocess.run(command, capture_output=True, text=True)
    open(compile_log, "w").write(result.stdout + result.stderr)
    unexpected = [line for line in (result.stdout + result.stderr).splitlines()
                  if "sorry: ifnone with an edge-sensitive path" not in line]
    if result.returncode != 0 or unexpected:
        fail("\n".join(unexpected[:20]) + f"\ncompile failed, see {compile_log}")
    compiled = time.time()

    limit = flops + 64
    simulation_log = os.path.join(work, "sim.log")
    try:
        result = subprocess.run(["vvp", "-n", program, f"+limit={limit}"],
                                capture_output=True, text=True, timeout=3600)
    except subprocess.TimeoutExpired:
        fail("simulation timed out after 3600 s")
    output = result.stdout + result.stderr
    open(simulation_log, "w").write(output)
    finished = time.time()
    measured = {}
    for line in output.splitlines():
        match = re.fullmatch(r"CHAIN (\d+) LENGTH (\d+) COMPARED (\d+) MISMATCHES (\d+) UNKNOWN (\d+)", line)
        if match:
            measured[int(match.group(1))] = [int(value) for value in match.groups()[1:]]
        elif not line.startswith("CHAIN") and "$finish called" not in line:
            print(line)
    if result.returncode != 0 or not re.search(r"^shift simulation (passed|failed)$", output, re.M):
        fail(f"simulation did not finish, see {simulation_log}")

    # results
    failures = []
    print(f"{'chain':>5} {'simulated':>9} {'netlist':>7} {'compared':>8} {'mismatch':>8} {'unknown':>7}")
    for chain, trace_result in sorted(traced.items()):
        if chain not in measured:
            failures.append(f"chain {chain} was not reported by the simulation")
            continue
        length, compared, mismatches, unknowns = measured[chain]
        print(f"{chain:5d} {length:9d} {trace_result['length']:7d} {compared:8d} {mismatches:8d} {unknowns:7d}")
        if length == 0:
            failures.append(f"chain {chain}: no known bit at scan_out[{chain}] in {limit} cycles")
        if mismatches or unknowns:
            failures.append(f"chain {chain}: {mismatches} mismatches and {unknowns} unknown bits")
        if trace_result["error"]:
            failures.append(f"chain {chain} in the netlist: {trace_result['error']}")
        elif trace_result["end"] != chain:
            failures.append(f"chain {chain} in the netlist ends at scan_out[{trace_result['end']}]")
        elif trace_result["inversions"] % 2:
            failures.append(f"chain {chain} in the netlist inverts")
        if length != trace_result["length"]:
            failures.append(f"chain {chain}: simulated length {length}, {trace_result['length']} flops in the netlist")
        if length > MAX_CHAIN_LENGTH:
            failures.append(f"chain {chain}: {length} flops, above the specification's {MAX_CHAIN_LENGTH}")
    on_chains = sum(trace_result["length"] for trace_result in traced.values())
    if on_chains != flops:
        failures.append(f"{flops - on_chains} of {flops} flops are on no chain")
    print(f"compile {compiled - started:.0f} s, simulation {finished - compiled:.0f} s")
    for failure in failures:
        print(failure)
    print("SCAN-SHIFT FAIL" if failures else "SCAN-SHIFT PASS")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
