#!/usr/bin/env python3

import argparse
import glob
import os
import re
import shlex
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
KIT = os.path.join(FLOW_HOME, "platforms", "asap7")
PLATFORM = os.path.join(ROOT, "build", "platform", "asap7_m7")
PLACED_DEF = os.path.join(ROOT, "build", "flow", "results", "asap7", "tnm", "base", "3_place.odb.def")
WORK = os.path.join(ROOT, "build", "scan")
BENCH = os.path.join(ROOT, "tb", "tnm_scan_shift_tb.sv")
SRAM_MODELS = os.path.join(ROOT, "tb", "models")

CHAINS = 16
SUFFIX = "_ASAP7_75t_"
THRESHOLDS = ("R", "L", "SL")
KIT_FILES = ("AO", "OA", "INVBUF", "SIMPLE")
PHYSICAL = ("TAPCELL*", "FILLER*", "DECAP*")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTING = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF[HL]x")
FLOP = re.compile(r"^(SDF|DFF|DHL|DLL)")
ASYNCHRONOUS = re.compile(r"^DFFASR")
CONSTANT = re.compile(r"^\d*'[bh][01xz]+$")

# Behavioural models of the kit's sequential cells. The kit's own models take their clock and data from
# wires that only the specify block drives, and a two-state build ignores specify blocks. As in the kit,
# SETN wins when both asynchronous inputs are low.
SEQUENTIAL = {
    "SDFH": ("output reg QN, input D, SE, SI, CLK", "always @(posedge CLK) QN <= !(SE ? SI : D);"),
    "SDFL": ("output reg QN, input D, SE, SI, CLK", "always @(negedge CLK) QN <= !(SE ? SI : D);"),
    "DFFASRHQN": ("output reg QN, input D, RESETN, SETN, CLK",
                  "always @(posedge CLK or negedge RESETN or negedge SETN)\n"
                  "    if (!SETN) QN <= 1'b0;\n"
                  "    else if (!RESETN) QN <= 1'b1;\n"
                  "    else QN <= !D;"),
    "DFFHQN": ("output reg QN, input D, CLK", "always @(posedge CLK) QN <= !D;"),
    "DFFLQN": ("output reg QN, input D, CLK", "always @(negedge CLK) QN <= !D;"),
    "DFFHQ": ("output reg Q, input D, CLK", "always @(posedge CLK) Q <= D;"),
    "DFFLQ": ("output reg Q, input D, CLK", "always @(negedge CLK) Q <= D;"),
    "DHL": ("output reg Q, input D, CLK", "always @(*) if (CLK) Q = D;"),
    "DLL": ("output reg Q, input D, CLK", "always @(*) if (!CLK) Q = D;"),
    "ICG": ("output GCLK, input ENA, SE, CLK",
            "reg enable;\n  always @(*) if (!CLK) enable = ENA | SE;\n  assign GCLK = CLK & enable;"),
}
FAMILY = re.compile(r"^(SDFH|SDFL|DFFASRHQN|DFFHQN|DFFLQN|DFFHQ|DFFLQ|DHL|DLL|ICG)x")


class Failure(Exception):
    pass


def step(message):
    print(f"scan shift: {message}", flush=True)


def run(command, log, cwd=None):
    with open(log, "w") as output:
        return subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, cwd=cwd).returncode


def tail(path, lines=15):
    with open(path, errors="replace") as log:
        return "".join(log.readlines()[-lines:])


def base_name(master):
    return master.split(SUFFIX)[0]


# NETLIST FROM THE DEF

def def_masters(path):
    with open(path) as layout:
        text = layout.read()
    start = text.index("\nCOMPONENTS ")
    end = text.index("\nEND COMPONENTS", start)
    return set(re.findall(r"^\s*- \S+ (\S+)", text[start:end], re.M))


def lef_files(masters):
    tech = sorted(glob.glob(os.path.join(PLATFORM, "lef", "*tech*.lef")))
    if not tech:
        raise Failure(f"no technology LEF in {PLATFORM}/lef (make platform builds it)")
    cells = [os.path.join(KIT, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in THRESHOLDS]
    macros = []
    for master in sorted(masters):
        if SUFFIX not in master:
            path = os.path.join(KIT, "lef", f"{master}.lef")
            if not os.path.exists(path):
                raise Failure(f"no LEF for macro {master} in {KIT}/lef")
            macros.append(path)
    return tech[:1] + cells + macros


def write_netlist(layout, masters, folder):
    lefs = lef_files(masters)
    netlist = os.path.join(folder, "tnm.v")
    script = os.path.join(folder, "write_netlist.tcl")
    with open(script, "w") as tcl:
        for lef in lefs:
            tcl.write(f"read_lef {lef}\n")
        tcl.write(f"read_def {layout}\n")
        tcl.write(f"write_verilog -remove_cells {{{' '.join(PHYSICAL)}}} {netlist}\n")
    log = os.path.join(folder, "write_netlist.log")
    if run(["openroad", "-no_init", "-no_splash", "-exit", script], log) != 0 or not os.path.exists(netlist):
        raise Failure(f"openroad could not write the netlist:\n{tail(log)}")
    return netlist, lefs


def output_pins(lefs):
    outputs = {}
    for path in lefs:
        with open(path) as lef:
            text = lef.read()
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            outputs[name] = {pin for pin, direction in re.findall(r"PIN (\S+)\s+DIRECTION (\w+)", body)
                             if direction == "OUTPUT"}
    return outputs


# NETLIST READING

def clean(name):
    return name.replace("\\", "").replace(" ", "").strip()


class Netlist:
    def __init__(self, path, outputs):
        with open(path) as verilog:
            self.text = verilog.read()
        self.masters = {}
        self.pins = {}
        self.spans = {}
        self.drivers = {}
        self.loads = {}
        for match in re.finditer(r"[^;]+;", self.text):
            statement = match.group(0).strip()
            declaration = re.match(r"^(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;$", statement)
            if declaration:
                kind, high, low, name = declaration.groups()
                bits = [name] if high is None else [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)]
                if kind == "input":
                    for bit in bits:
                        self.drivers[bit] = ("port", bit, None)
                continue
            assignment = re.match(r"^assign\s+(\S+)\s*=\s*(\S+)\s*;$", statement)
            if assignment:
                self.drivers[clean(assignment[1])] = ("assign", clean(assignment[2]), None)
                continue
            cell = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*;$", statement, re.S)
            if not cell or cell[1] in ("module", "endmodule"):
                continue
            master, name = cell[1], clean(cell[2])
            pins = {pin: clean(net) for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", cell[3])}
            self.masters[name] = master
            self.pins[name] = pins
            self.spans[name] = match.span()
            for pin, net in pins.items():
                if net.startswith("{") or not net:
                    continue
                if pin in outputs.get(master, ()):
                    self.drivers[net] = ("cell", name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))


# CHAIN TRACE

class Chain:
    def __init__(self, index):
        self.index = index
        self.flops = []
        self.buffers = 0
        self.inverters = 0
        self.inverted = False
        self.start = None
        self.problem = None
        self.synchronizer = None

    @property
    def traced(self):
        return self.problem is None and self.start == f"scan_in[{self.index}]"

    def trace_note(self):
        if self.problem:
            return self.problem
        if self.start != f"scan_in[{self.index}]":
            return f"starts at {self.start}, not scan_in[{self.index}]"
        return f"from scan_in[{self.index}]"


# Walk back from scan_out through buffers, inverters and scan flops (SI to QN) to an input port.
def trace(netlist, index):
    chain = Chain(index)
    seen = set()
    net = f"scan_out[{index}]"
    for _ in range(len(netlist.masters) + 2):
        if CONSTANT.match(net):
            chain.problem = f"tied to {net}"
            break
        source = netlist.drivers.get(net)
        if source is None:
            chain.problem = f"net {net} has no driver"
            break
        kind, name, pin = source
        if kind == "port":
            chain.start = name
            break
        if kind == "assign":
            net = name
            continue
        master = base_name(netlist.masters[name])
        if INVERTING.match(master):
            chain.inverters += 1
            net = netlist.pins[name].get("A", "")
        elif BUFFER.match(master):
            chain.buffers += 1
            net = netlist.pins[name].get("A", "")
        elif SCAN_FLOP.match(master):
            if name in seen:
                chain.problem = f"loop through {name}"
                break
            seen.add(name)
            chain.flops.append(name)
            net = netlist.pins[name].get("SI", "")
        elif ASYNCHRONOUS.match(master):
            place = "inside the chain" if chain.flops else "at its end"
            chain.problem = f"synchronizer stage {name} {place}"
            chain.synchronizer = name
            break
        else:
            chain.problem = f"driven by {netlist.masters[name]} {name}"
            break
        if not net:
            chain.problem = f"open input on {name}"
            break
    else:
        chain.problem = "no end found"
    chain.flops.reverse()
    # Every scan flop drives the chain from QN, so each one inverts as an inverter does.
    chain.inverted = (len(chain.flops) + chain.inverters) % 2 == 1
    return chain


def check_membership(netlist, chains):
    problems = []
    scan_flops = {name for name, master in netlist.masters.items() if SCAN_FLOP.match(base_name(master))}
    other_flops = sorted(name for name, master in netlist.masters.items()
                         if FLOP.match(base_name(master)) and name not in scan_flops)
    members = [flop for chain in chains for flop in chain.flops]
    repeated = len(members) - len(set(members))
    if repeated:
        problems.append(f"{repeated} flops in more than one chain")
    left = scan_flops - set(members)
    if left:
        problems.append(f"{len(left)} scan flops in no chain, such as {sorted(left)[0]}")
    print(f"flops: {len(scan_flops)} scan flops, {len(set(members) & scan_flops)} of them in the 16 chains")

    synchronizer = [name for name in other_flops if ASYNCHRONOUS.match(base_name(netlist.masters[name]))]
    plain = [name for name in other_flops if name not in synchronizer]
    if plain:
        problems.append(f"{len(plain)} flops without scan, such as {plain[0]}")
    if len(synchronizer) != 2:
        problems.append(f"{len(synchronizer)} synchronizer stages found, 2 expected")
    chained = [chain.index for chain in chains if chain.synchronizer]
    ending = [chain.index for chain in chains if chain.synchronizer and not chain.flops]
    if chained:
        problems.append(f"a synchronizer stage in chains {', '.join(map(str, chained))}")
    print(f"synchronizer: {', '.join(synchronizer) or 'none'}, "
          f"{'in chains ' + ', '.join(map(str, chained)) if chained else 'in no chain'}, "
          f"{'ends chains ' + ', '.join(map(str, ending)) if ending else 'no chain ends on a stage'}")
    return problems


def write_chain_files(chains, folder):
    table = os.path.join(folder, "chains.txt")
    with open(table, "w") as output:
        for chain in chains:
            output.write(f"{chain.index} {len(chain.flops)} {int(chain.inverted)}\n")
    with open(os.path.join(folder, "chains.tsv"), "w") as output:
        output.write("chain\tposition\tflop\n")
        for chain in chains:
            for position, flop in enumerate(chain.flops):
                output.write(f"{chain.index}\t{position}\t{flop}\n")
    return table


# BROKEN COPIES
# Each kind of damage is one the shift must catch: crossed chains, an open scan input, and a flop whose
# scan enable is tied off. Only the last leaves the trace intact, so only the simulation sees it.

def break_netlist(netlist, chains, kind, folder):
    edits = []

    def replace_pin(name, pin, value):
        start, end = netlist.spans[name]
        statement = netlist.text[start:end]
        changed, count = re.subn(rf"\.{pin}\([^()]*\)", f".{pin}({value})", statement)
        if count != 1:
            raise Failure(f"cannot find pin {pin} of {name}")
        edits.append((start, end, changed))

    def original_net(name, pin):
        start, end = netlist.spans[name]
        return re.search(rf"\.{pin}\(([^()]*)\)", netlist.text[start:end])[1]

    if not all(chain.traced for chain in chains):
        raise Failure("the netlist to break must trace cleanly first")
    if kind == "crossed":
        first, second = chains[3], chains[4]
        upper = first.flops[len(first.flops) // 2]
        lower = second.flops[len(second.flops) // 2]
        upper_net, lower_net = original_net(upper, "SI"), original_net(lower, "SI")
        replace_pin(upper, "SI", lower_net)
        replace_pin(lower, "SI", upper_net)
        note = f"SI of {upper} (chain 3) and {lower} (chain 4) swapped"
    elif kind == "scan-in":
        port = "scan_in[5]"
        for name, pin in netlist.loads.get(port, []):
            replace_pin(name, pin, "")
        note = f"{port} disconnected from {len(netlist.loads.get(port, []))} pins"
    else:
        chain = chains[6]
        flop = chain.flops[len(chain.flops) // 2]
        replace_pin(flop, "SE", "1'b0")
        note = f"SE of {flop} (chain 6) tied low"

    text = netlist.text
    for start, end, changed in sorted(edits, reverse=True):
        text = text[:start] + changed + text[end:]
    path = os.path.join(folder, "tnm.v")
    with open(path, "w") as output:
        output.write(text)
    return path, note


# CELL MODELS

def write_models(masters, folder):
    os.makedirs(folder, exist_ok=True)
    kit = []
    for group in KIT_FILES:
        kit += sorted(glob.glob(os.path.join(KIT, "verilog", "stdcell", f"asap7sc7p5t_{group}_RVT_*.v")))
    if len(kit) != len(KIT_FILES):
        raise Failure(f"kit cell models missing in {KIT}/verilog/stdcell")

    files = list(kit)
    available = set()
    for path in kit:
        with open(path) as model:
            text = model.read()
        available |= set(re.findall(r"^module (\S+)", text, re.M))
        for vt in THRESHOLDS[1:]:
            copy = os.path.join(folder, os.path.basename(path).replace("_RVT_", f"_{vt}VT_"))
            renamed = text.replace(f"{SUFFIX}R", f"{SUFFIX}{vt}")
            with open(copy, "w") as output:
                output.write(renamed)
            available |= set(re.findall(r"^module (\S+)", renamed, re.M))
            files.append(copy)

    sram = []
    for path in sorted(glob.glob(os.path.join(SRAM_MODELS, "*.sv"))):
        with open(path) as model:
            modules = set(re.findall(r"^module (\w+)", model.read(), re.M))
        if modules & masters and not any(SUFFIX in module for module in modules):
            sram.append(path)
            available |= modules

    own = []
    unknown = []
    for master in sorted(masters - available):
        family = FAMILY.match(master)
        if family:
            ports, body = SEQUENTIAL[family[1]]
            own.append(f"module {master} ({ports});\n  {body}\nendmodule\n")
        else:
            unknown.append(master)
    if unknown:
        raise Failure(f"no simulation model for {', '.join(unknown)}")
    sequential = os.path.join(folder, "sequential_cells.v")
    with open(sequential, "w") as output:
        output.write("\n".join(own))
    return files + [sequential] + sram, len(own)


# BUILD AND RUN

class Bench:
    def __init__(self, sources, folder, jobs, simulator):
        self.folder = folder
        file_list = os.path.join(folder, "files.f")
        with open(file_list, "w") as output:
            output.write("\n".join(sources) + "\n")
        top = ["--top", "tnm_scan_shift_tb", "--timescale", "1ns/1ps"]
        if simulator:
            self.command = shlex.split(simulator) + ["-f", file_list] + top
            self.random_start = []
            return

        # Registers start from random values, so a chain that was not flushed shows up as wrong bits.
        command = ["verilator", "--binary", "--timing", "-j", str(jobs), *top,
                   "--x-initial", "unique", "--x-assign", "unique",
                   "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN", "-Wno-MULTITOP",
                   "--MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1",
                   "-Mdir", os.path.join(folder, "obj"), "-o", "tnm_scan_shift_tb", "-f", file_list]
        log = os.path.join(folder, "build.log")
        binary = os.path.join(folder, "obj", "tnm_scan_shift_tb")
        if os.path.exists(binary):
            os.remove(binary)
        if run(command, log) != 0 or not os.path.exists(binary):
            raise Failure(f"the bench did not build:\n{tail(log)}")
        self.command = [binary]
        self.random_start = ["+verilator+rand+reset+2", "+verilator+seed+{seed}"]

    def run(self, table, seed, name):
        log = os.path.join(self.folder, f"{name}.log")
        random_start = [argument.format(seed=seed) for argument in self.random_start]
        status = run(self.command + random_start + [f"+chains={table}", f"+seed={seed}"], log, cwd=self.folder)
        results = {}
        searches = {}
        summary = None
        with open(log, errors="replace") as output:
            for line in output:
                result = re.match(r"SCAN CHAIN (\d+) length \d+\s+\S+ checked (\d+) errors (\d+) unknown (\d+) (PASS|FAIL)",
                                  line)
                if result:
                    results[int(result[1])] = (int(result[2]), int(result[3]), int(result[4]), result[5])
                    continue
                search = re.match(r"SCAN CHAIN (\d+) (shows .*)", line)
                if search:
                    searches[int(search[1])] = search[2].strip()
                if line.startswith("SCAN SHIFT"):
                    summary = line.strip()
        return status, results, searches, summary, log


# A table with chain 0 one flop longer and chain 1 of the other polarity must fail on exactly those two,
# and the search must find the traced values, or the bench is not checking what it claims to.
def self_test(bench, chains, folder, seed):
    table = os.path.join(folder, "chains_wrong.txt")
    with open(table, "w") as output:
        for chain in chains:
            length = len(chain.flops) + (1 if chain.index == 0 else 0)
            inverted = chain.inverted != (chain.index == 1)
            output.write(f"{chain.index} {length} {int(inverted)}\n")
    status, results, searches, summary, log = bench.run(table, seed, "self_test")
    verdicts = [results.get(chain.index, (0, 0, 0, "MISSING"))[3] for chain in chains]
    expected = ["FAIL", "FAIL"] + ["PASS"] * (len(chains) - 2)
    found = [f"shows length {len(chain.flops)} {'inverted' if chain.inverted else 'true'}" for chain in chains[:2]]
    if verdicts != expected or [searches.get(0), searches.get(1)] != found:
        return f"bench self-test: wrong table gave {' '.join(verdicts)}, see {log}"
    print(f"bench self-test: chain 0 one flop too long and chain 1 of the other polarity both failed, "
          f"and the search found {found[0][6:]} and {found[1][6:]}")
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", default=PLACED_DEF)
    parser.add_argument("--work", default=WORK)
    parser.add_argument("--break", dest="damage", choices=("crossed", "scan-in", "enable"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=4, choices=range(1, 5))
    parser.add_argument("--simulator", help="command that compiles and runs a file list in one step")
    arguments = parser.parse_args()

    began = time.time()
    layout = os.path.abspath(arguments.layout)
    work = os.path.abspath(arguments.work)
    folder = os.path.join(work, f"break_{arguments.damage}" if arguments.damage else "netlist")
    failures = []
    try:
        if not os.path.exists(layout):
            raise Failure(f"no DEF at {layout}; place the design first or give --def with a placed or routed DEF")
        os.makedirs(folder, exist_ok=True)

        step(f"netlist from {layout}")
        masters = def_masters(layout)
        netlist_path, lefs = write_netlist(layout, masters, folder)
        outputs = output_pins(lefs)
        netlist = Netlist(netlist_path, outputs)
        step(f"{len(netlist.masters)} cells in {netlist_path}")

        if arguments.damage:
            chains = [trace(netlist, index) for index in range(CHAINS)]
            netlist_path, note = break_netlist(netlist, chains, arguments.damage, folder)
            step(f"broken copy: {note}")
            netlist = Netlist(netlist_path, outputs)

        chains = [trace(netlist, index) for index in range(CHAINS)]
        failures += check_membership(netlist, chains)
        table = write_chain_files(chains, folder)

        sources, own = write_models(set(netlist.masters.values()), os.path.join(folder, "models"))
        step(f"{own} sequential cell models written, building the bench")
        started = time.time()
        bench = Bench(sources + [netlist_path, BENCH], folder, arguments.jobs, arguments.simulator)
        step(f"build took {time.time() - started:.0f} s")

        started = time.time()
        status, results, searches, summary, log = bench.run(table, arguments.seed, "shift")
        step(f"shift took {time.time() - started:.0f} s, {summary or 'no summary line'}")
    except Failure as failure:
        print(f"SCAN SHIFT FAIL: {failure}")
        return 1

    # RESULTS
    for chain in chains:
        checked, errors, unknown, verdict = results.get(chain.index, (0, 0, 0, "MISSING"))
        passed = chain.traced and verdict == "PASS"
        detail = f"{checked} bits checked" if verdict == "PASS" else \
            f"{errors} of {checked} bits wrong, {unknown} unknown" if verdict == "FAIL" else "no result"
        if chain.index in searches:
            detail += f", {searches[chain.index]}"
        print(f"chain {chain.index:2d}: {len(chain.flops)} flops, {chain.buffers} buffers, {chain.inverters} inverters, "
              f"{'inverted' if chain.inverted else 'true'}, "
              f"{chain.trace_note()}, shift {verdict} ({detail}) {'PASS' if passed else 'FAIL'}")
        if not passed:
            failures.append(f"chain {chain.index}")
    if summary is None or not summary.startswith("SCAN SHIFT PASS") or status != 0:
        failures.append(f"simulation exit {status}, see {log}")
    elif not failures:
        problem = self_test(bench, chains, folder, arguments.seed)
        if problem:
            failures.append(problem)

    minutes, seconds = divmod(int(time.time() - began), 60)
    if failures:
        print(f"SCAN SHIFT FAIL: {'; '.join(failures)} ({minutes} min {seconds} s)")
        return 1
    lengths = [len(chain.flops) for chain in chains]
    print(f"SCAN SHIFT PASS: {CHAINS} chains of {min(lengths)} to {max(lengths)} flops "
          f"({minutes} min {seconds} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
