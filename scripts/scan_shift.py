#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
import time

root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
results = "build/flow/results/ihp-sg13g2/sagebrush_red/base"
pdk = os.environ.get("PDK_ROOT", "/missing")
liberty = f"{pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
cell_models = f"{pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
cell_primitives = f"{pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v"
sram_dir = f"{pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
bench = "tests/scan/sagebrush_red_scan_tb.sv"
specification = "doc/specification.rst"
exit_checks = ["result_valid", "tap_ready", "sts_ready", "sample_ready"]

# the spec's window bound at eight lanes, 131,072/8 + 320 cycles
window_cycles = 16704

passed = 0
failed = 0


def report(ok, text):
    global passed, failed
    if ok:
        passed += 1
    else:
        failed += 1
    print(("PASS " if ok else "FAIL ") + text, flush=True)


def finish():
    print(f"{passed} passed, {failed} failed")
    sys.exit(0 if failed == 0 and passed > 0 else 1)


def broken(text):
    report(False, text)
    finish()


# liberty

def liberty_groups(path):
    text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = re.finditer(r'([A-Za-z_][\w.]*)\s*\(([^()]*)\)\s*\{|\}|([A-Za-z_][\w.]*)\s*:\s*("[^"]*"|[^;]*?)\s*;', text)
    top = {"kind": "library", "name": "", "attributes": {}, "groups": []}
    stack = [top]
    for token in tokens:
        if token.group(1):
            group = {"kind": token.group(1), "name": token.group(2).strip().strip('"'), "attributes": {}, "groups": []}
            stack[-1]["groups"].append(group)
            stack.append(group)
        elif token.group(0) == "}":
            stack.pop()
        else:
            stack[-1]["attributes"][token.group(3)] = token.group(4).strip('"')
    return top


def read_cells(path):
    cells = {}
    for group in liberty_groups(path)["groups"][0]["groups"]:
        if group["kind"] != "cell":
            continue
        cell = {"inputs": [], "outputs": {}, "sequential": False, "scan": None, "clock": None, "gate_clock": None,
                "clear": None}
        for item in group["groups"]:
            if item["kind"] == "pin":
                direction = item["attributes"].get("direction", "").strip('"')
                if direction == "input":
                    cell["inputs"].append(item["name"])
                    if item["attributes"].get("clock_gate_clock_pin") == "true":
                        cell["gate_clock"] = item["name"]
                elif direction == "output":
                    cell["outputs"][item["name"]] = item["attributes"].get("function")
            elif item["kind"] in ("ff", "latch", "statetable"):
                cell["sequential"] = True
                if item["kind"] == "ff":
                    cell["clock"] = item["attributes"].get("clocked_on")
                    cell["clear"] = item["attributes"].get("clear")
            elif item["kind"] == "test_cell":
                roles = {}
                for pin in item["groups"]:
                    role = pin["attributes"].get("signal_type")
                    if pin["kind"] == "pin" and role:
                        roles[role] = pin["name"]
                if "test_scan_in" in roles and "test_scan_out" in roles:
                    cell["scan"] = roles
        cells[group["name"]] = cell
    return cells


# boolean functions, in three-valued logic (None is unknown)

def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][\w]*|[01]|[!'()*&+|^]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "(":
            node = alternatives()
            take()
        elif token == "!":
            node = ("not", primary())
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("pin", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def exclusive():
        node = primary()
        while peek() == "^":
            take()
            node = ("xor", node, primary())
        return node

    def product():
        node = exclusive()
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, exclusive())
        return node

    def alternatives():
        node = product()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, product())
        return node

    return alternatives()


def evaluate(node, values):
    kind = node[0]
    if kind == "const":
        return node[1]
    if kind == "pin":
        return values.get(node[1])
    if kind == "not":
        value = evaluate(node[1], values)
        return None if value is None else 1 - value
    left = evaluate(node[1], values)
    right = evaluate(node[2], values)
    if kind == "and":
        if left == 0 or right == 0:
            return 0
        return None if left is None or right is None else 1
    if kind == "or":
        if left == 1 or right == 1:
            return 1
        return None if left is None or right is None else 0
    return None if left is None or right is None else left ^ right


# netlist

def read_netlist(path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(path).read(), flags=re.S)
    tokens = re.findall(r"\\\S+|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|[A-Za-z_][\w$]*|\d+|[()\[\]{}.,;:=]", text)
    ports = {}
    instances = []
    aliases = []
    position = 0

    def net_at(index):
        name = tokens[index]
        if index + 3 < len(tokens) and tokens[index + 1] == "[" and tokens[index + 3] == "]":
            return name + "[" + tokens[index + 2] + "]", index + 4
        return name, index + 1

    while position < len(tokens):
        token = tokens[position]
        if token in ("input", "output", "inout"):
            end = tokens.index(";", position)
            body = tokens[position + 1:end]
            width = None
            if body and body[0] == "[":
                width = (int(body[1]), int(body[3]))
                body = body[5:]
            for name in [item for item in body if item != ","]:
                if width:
                    high, low = width
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[f"{name}[{bit}]"] = token
                else:
                    ports[name] = token
            position = end + 1
        elif token in ("wire", "module", "endmodule"):
            position = tokens.index(";", position) + 1 if token != "endmodule" else position + 1
        elif token == "assign":
            left, after = net_at(position + 1)
            right, after = net_at(after + 1)
            aliases.append((left, right))
            position = tokens.index(";", position) + 1
        else:
            end = tokens.index(";", position)
            cell = token
            name = tokens[position + 1]
            pins = {}
            index = position + 3
            while index < end:
                if tokens[index] == ".":
                    pin = tokens[index + 1]
                    if tokens[index + 3] == ")":
                        index += 4
                        continue
                    net, index = net_at(index + 3)
                    pins[pin] = net
                index += 1
            instances.append({"cell": cell, "name": name, "pins": pins})
            position = end + 1
    return ports, instances, aliases


class Design:
    def __init__(self, ports, instances, aliases, cells):
        self.ports = ports
        self.instances = instances
        self.cells = cells
        self.canonical = {}
        for left, right in aliases:
            self.canonical[self.find(left)] = self.find(right)
        self.drivers = {}
        self.loads = {}
        for instance in instances:
            cell = cells.get(instance["cell"])
            for pin, net in instance["pins"].items():
                net = self.find(net)
                instance["pins"][pin] = net
                if cell and pin in cell["outputs"]:
                    self.drivers[net] = (instance, pin)
                else:
                    self.loads.setdefault(net, []).append((instance, pin))
        self.functions = {}
        for name, cell in cells.items():
            for pin, function in cell["outputs"].items():
                if function and not cell["sequential"]:
                    self.functions[(name, pin)] = parse_function(function)

    def find(self, net):
        while net in self.canonical:
            net = self.canonical[net]
        return net

    def propagate(self, known):
        # constants of one mode, pushed forward through combinational cells
        values = {self.find(net): value for net, value in known.items()}
        work = list(values)
        for instance in self.instances:
            for pin, net in instance["pins"].items():
                if net in ("1'b0", "1'b1"):
                    values[net] = int(net[-1])
            for pin in self.cells.get(instance["cell"], {"outputs": {}})["outputs"]:
                function = self.functions.get((instance["cell"], pin))
                if function and function[0] == "const" and pin in instance["pins"]:
                    values[instance["pins"][pin]] = function[1]
                    work.append(instance["pins"][pin])
        while work:
            net = work.pop()
            for instance, _ in self.loads.get(net, []):
                inputs = {pin: values.get(each) for pin, each in instance["pins"].items()}
                for pin, output in instance["pins"].items():
                    function = self.functions.get((instance["cell"], pin))
                    if function is None or output in values:
                        continue
                    value = evaluate(function, inputs)
                    if value is not None:
                        values[output] = value
                        work.append(output)
        return values

    def passes(self, instance, pin, values):
        # the output that follows an input pin under the mode's constants, and whether it inverts
        inputs = {each: values.get(net) for each, net in instance["pins"].items()}
        for output in instance["pins"]:
            function = self.functions.get((instance["cell"], output))
            if function is None:
                continue
            low = evaluate(function, dict(inputs, **{pin: 0}))
            high = evaluate(function, dict(inputs, **{pin: 1}))
            if (low, high) in ((0, 1), (1, 0)):
                return output, low == 1
        return None, False

    def follows(self, instance, pin, values):
        # every output that some value of the cell's unknown inputs lets the pin change
        outputs = []
        for output in instance["pins"]:
            function = self.functions.get((instance["cell"], output))
            if function is None:
                continue
            names = sorted(set(re.findall(r"[A-Za-z_]\w*", self.cells[instance["cell"]]["outputs"][output])) - {pin})
            free = [name for name in names if values.get(instance["pins"].get(name)) is None]
            known = {name: values.get(instance["pins"].get(name)) for name in names if name not in free}
            for choice in range(1 << len(free)):
                inputs = dict(known, **{name: (choice >> bit) & 1 for bit, name in enumerate(free)})
                if evaluate(function, dict(inputs, **{pin: 0})) != evaluate(function, dict(inputs, **{pin: 1})):
                    outputs.append(output)
                    break
        return outputs

    def clock_source(self, net, values):
        seen = set()
        while net not in seen:
            seen.add(net)
            if net in self.ports:
                return net
            if net not in self.drivers:
                return None
            instance, _ = self.drivers[net]
            cell = self.cells[instance["cell"]]
            if cell["gate_clock"]:
                net = instance["pins"].get(cell["gate_clock"])
                continue
            moving = [pin for pin in cell["inputs"] if pin in instance["pins"] and values.get(instance["pins"][pin]) is None]
            if len(moving) != 1:
                return None
            net = instance["pins"][moving[0]]
        return None


def trace(design, start, values, scan_flops, stop_ports):
    # from a net forward through transparent cells to every scan input pin and scan output port
    sinks = []
    inverted = {start: False}
    work = [start]
    while work:
        net = work.pop()
        if net in stop_ports:
            sinks.append(("port", net, inverted[net]))
        for instance, pin in design.loads.get(net, []):
            if instance["name"] in scan_flops and pin == scan_flops[instance["name"]]["in"]:
                sinks.append(("flop", instance, inverted[net]))
                continue
            output, inverts = design.passes(instance, pin, values)
            if output is None:
                continue
            following = instance["pins"].get(output)
            if following is not None and following not in inverted:
                inverted[following] = inverted[net] ^ inverts
                work.append(following)
    return sinks


def find_chains(design, count):
    values = design.propagate({"scan_en": 1, "test_mode": 1})
    scan_flops = {}
    other_flops = []
    for instance in design.instances:
        cell = design.cells.get(instance["cell"])
        if cell is None or not cell["sequential"] or cell["gate_clock"]:
            continue
        if cell["scan"]:
            scan_flops[instance["name"]] = {"in": cell["scan"]["test_scan_in"], "out": cell["scan"]["test_scan_out"],
                                            "enable": cell["scan"].get("test_scan_enable"), "clock": cell["clock"],
                                            "instance": instance}
        else:
            other_flops.append(instance)

    outputs = {f"scan_out[{index}]" for index in range(count)}
    chains = []
    placed = {}
    for index in range(count):
        chain = {"index": index, "flops": [], "clocks": [], "domains": set(), "inverted": False, "end": None,
                 "error": None, "disabled": 0}
        net = design.find(f"scan_in[{index}]")
        inverted = False
        while True:
            sinks = trace(design, net, values, scan_flops, outputs)
            flops = [sink for sink in sinks if sink[0] == "flop"]
            ends = [sink for sink in sinks if sink[0] == "port"]
            if len(flops) + len(ends) != 1:
                where = chain["flops"][-1]["name"] if chain["flops"] else f"scan_in[{index}]"
                names = " ".join(sink[1]["name"] if sink[0] == "flop" else sink[1] for sink in sinks[:4])
                if sinks:
                    chain["error"] = f"forks after {where} into {len(sinks)} scan inputs ({names})"
                else:
                    chain["error"] = f"ends after {where}, whose output reaches no scan input or scan_out"
                break
            kind, target, flips = (flops or ends)[0]
            inverted ^= flips
            if kind == "port":
                chain["end"] = target
                break
            if target["name"] in placed:
                chain["error"] = f"{target['name']} is already in chain {placed[target['name']]}"
                break
            placed[target["name"]] = index
            flop = scan_flops[target["name"]]
            chain["flops"].append(target)
            if values.get(target["pins"].get(flop["enable"])) != 1:
                chain["disabled"] += 1
            chain["clocks"].append(design.clock_source(target["pins"].get(flop["clock"]), values))
            chain["domains"].add(chain["clocks"][-1])
            net = target["pins"].get(flop["out"])
            if net is None:
                chain["error"] = f"{target['name']} has no scan output net"
                break
        chain["inverted"] = inverted
        chains.append(chain)
    unplaced = [name for name in scan_flops if name not in placed]
    return chains, unplaced, other_flops


def reset_stages(design, other_flops):
    # flops left out of the chains must be held cleared by test_mode alone, whatever the reset pins do
    loose = []
    for reset_core in (0, 1):
        for reset_fe in (0, 1):
            values = design.propagate({"scan_en": 1, "test_mode": 1, "rst_core_n": reset_core, "rst_fe_n": reset_fe})
            for instance in other_flops:
                clear = design.cells[instance["cell"]]["clear"]
                cleared = evaluate(parse_function(clear), {pin: values.get(net) for pin, net in instance["pins"].items()}) if clear else None
                if cleared != 1 and instance["name"] not in loose:
                    loose.append(instance["name"])
    held = [instance["name"] for instance in other_flops if instance["name"] not in loose]
    return held, loose


def specified_chains():
    # the chains by clock from section Test mode and scan, the clk_core lengths from section Spare cells
    if not os.path.isfile(specification):
        broken(f"{specification} is missing")
    text = " ".join(open(specification).read().split())
    clocks = re.search(r"chains 0 to (\d+) on clk_core and chain (\d+) on clk_fe", text)
    lengths = re.search(r"hold ([\d,]+) or ([\d,]+) clk_core flops each", text)
    if clocks is None:
        broken(f"{specification} names no chains by clock ('chains 0 to N on clk_core and chain M on clk_fe')")
    if lengths is None:
        broken(f"{specification} gives no clk_core chain length ('hold N or M clk_core flops each')")
    core_last, fe_chain = int(clocks.group(1)), int(clocks.group(2))
    if fe_chain != core_last + 1:
        broken(f"{specification} numbers the chains 0 to {core_last} and {fe_chain}, which leaves a gap")
    domains = ["clk_core"] * (core_last + 1) + ["clk_fe"]
    shortest, longest = sorted(int(each.replace(",", "")) for each in lengths.groups())
    return domains, (shortest, longest)


def synchronizer_stages(design):
    # flops whose clear follows a reset pin combinationally in functional mode, as the reset synchronizer stages do
    values = design.propagate({"scan_en": 0, "test_mode": 0})
    reached = set()
    work = []
    for port in ("rst_core_n", "rst_fe_n"):
        if port not in design.ports:
            broken(f"the netlist has no {port} port")
        reached.add(design.find(port))
        work.append(design.find(port))
    stages = set()
    while work:
        net = work.pop()
        for instance, pin in design.loads.get(net, []):
            cell = design.cells.get(instance["cell"])
            if cell is None:
                continue
            if cell["sequential"]:
                if cell["clear"] and pin in re.findall(r"[A-Za-z_]\w*", cell["clear"]):
                    stages.add(instance["name"])
                continue
            for output in design.follows(instance, pin, values):
                following = instance["pins"].get(output)
                if following is not None and following not in reached:
                    reached.add(following)
                    work.append(following)
    return stages


def run(command, log, limit):
    with open(log, "w") as output:
        try:
            return subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=limit, cwd=root).returncode
        except subprocess.TimeoutExpired:
            return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", nargs="?", default=f"{results}/6_final.v")
    parser.add_argument("--build", default="build/scan")
    parser.add_argument("--cycles", type=int, default=window_cycles + 64)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--trace-only", action="store_true", help="check the chains without the shift simulation")
    options = parser.parse_args()
    os.chdir(root)
    started = time.time()

    # tools and files
    sram_models = [f"{sram_dir}/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
    sram_models += [f"{sram_dir}/RM_IHPSG13_1P_256x{width}_c2_bm_bist.v" for width in (64, 32, 16)]
    needed = [options.netlist, liberty]
    if not options.trace_only:
        for tool in ("iverilog", "vvp"):
            if shutil.which(tool) is None:
                broken(f"{tool} is not on PATH")
        needed += [cell_models, cell_primitives, bench] + sram_models
    for path in needed:
        if not os.path.isfile(path):
            broken(f"{path} is missing")
    clocks, (shortest, longest) = specified_chains()
    os.makedirs(options.build, exist_ok=True)

    # a placed or routed database is written out as Verilog first
    netlist = options.netlist
    if netlist.endswith(".odb"):
        if shutil.which("openroad") is None:
            broken("openroad is not on PATH")
        script = f"{options.build}/write_netlist.tcl"
        netlist = f"{options.build}/{os.path.basename(netlist)[:-4]}.v"
        with open(script, "w") as output:
            output.write(f"read_db {options.netlist}\nwrite_verilog {netlist}\n")
        status = run(["openroad", "-exit", "-no_init", "-threads", "4", script], f"{options.build}/write_netlist.log", 600)
        if status != 0 or not os.path.isfile(netlist):
            broken(f"openroad could not write {netlist}")
    print(f"netlist {netlist}")

    # chains from the netlist
    cells = read_cells(liberty)
    ports, instances, aliases = read_netlist(netlist)
    unknown = sorted({instance["cell"] for instance in instances
                      if instance["cell"] not in cells and not instance["cell"].startswith("RM_IHPSG13_")})
    if unknown:
        broken(f"cells without a Liberty model: {' '.join(unknown[:8])}")
    count = len([port for port in ports if port.startswith("scan_in[")])
    if count == 0:
        broken("the netlist has no scan_in ports")
    if count != len([port for port in ports if port.startswith("scan_out[")]):
        broken("scan_in and scan_out differ in width")
    report(count == len(clocks), f"chain count: {count} scan_in ports, {len(clocks)} chains in the specification")
    design = Design(ports, instances, aliases, cells)
    chains, unplaced, other_flops = find_chains(design, count)
    stages = synchronizer_stages(design)

    print()
    print(f"{'chain':>5} {'flops':>6}  {'clock':<9} {'polarity':<9} end")
    for chain in chains:
        domains = ",".join(sorted(str(domain) for domain in chain["domains"])) or "-"
        print(f"{chain['index']:>5} {len(chain['flops']):>6}  {domains:<9} "
              f"{'inverted' if chain['inverted'] else 'direct':<9} {chain['end'] or chain['error']}")
    print()

    traced = {}
    for chain in chains:
        index = chain["index"]
        problems = []
        if chain["error"]:
            problems.append(chain["error"])
        elif chain["end"] != f"scan_out[{index}]":
            problems.append(f"ends at {chain['end']}")
        domain = clocks[index] if index < len(clocks) else None
        if domain is None:
            problems.append("is not in the specification")
        else:
            strays = [(flop["name"], clock) for flop, clock in zip(chain["flops"], chain["clocks"]) if clock != domain]
            if strays:
                problems.append(f"{len(strays)} flops not on {domain}, such as {strays[0][0]} on {strays[0][1]}")
        if chain["disabled"]:
            problems.append(f"{chain['disabled']} flops whose scan enable is not 1 in shift")
        if not chain["flops"]:
            problems.append("holds no flop")
        reset_flops = [flop["name"] for flop in chain["flops"] if flop["name"] in stages]
        if reset_flops:
            problems.append(f"holds reset synchronizer stage {' '.join(reset_flops)}")
        if domain == "clk_core" and not shortest <= len(chain["flops"]) <= longest:
            problems.append(f"{len(chain['flops'])} flops where the specification has {shortest} or {longest}")
        if not chain["error"] and domain is not None:
            traced[index] = (domain, len(chain["flops"]))
        if problems:
            report(False, f"trace chain {index}: " + "; ".join(problems))
        else:
            target = f", {shortest} or {longest} in the specification" if domain == "clk_core" else ""
            report(True, f"trace chain {index}: {len(chain['flops'])} flops on {domain}{target}")

    # balance over every chain traced to its end, whatever its other faults
    lengths = {}
    for domain, length in traced.values():
        lengths.setdefault(domain, []).append(length)
    for domain, values in sorted(lengths.items()):
        report(max(values) - min(values) <= 1 or len(values) == 1,
               f"balance on {domain}: {len(values)} chains of {min(values)} to {max(values)} flops")
    report(not unplaced, f"every scan flop in a chain ({len(unplaced)} left out"
           + (f", such as {unplaced[0]})" if unplaced else ")"))
    held, loose = reset_stages(design, other_flops)
    report(not loose, f"flops outside the chains held in reset by test_mode: {len(held)} "
           f"({' '.join(held)})" + (f", not held: {' '.join(loose[:8])}" if loose else ""))
    chained = [flop["name"] for chain in chains for flop in chain["flops"] if flop["name"] in stages]
    if stages:
        report(not chained, f"reset synchronizer stages found by their clear: {len(stages)}, "
               f"{len(chained)} of them in a chain" + (f" ({' '.join(chained)})" if chained else ""))
    else:
        report(False, "reset synchronizer stages found by their clear: none, so the chains cannot be checked for them")
    unscanned = [instance["name"] for instance in other_flops if instance["name"] not in stages]
    report(not unscanned, f"flops without scan other than the reset synchronizer stages: {len(unscanned)}"
           + (f" ({' '.join(unscanned[:8])})" if unscanned else ""))

    if options.trace_only:
        print(f"run time {time.time() - started:.0f} s")
        finish()

    # cell models with a clock-to-output delay, so that a flop behind a deeper clock branch takes the old value
    models = f"{options.build}/sg13g2_stdcell_delayed.v"
    with open(models, "w") as output:
        output.write("// generated by scripts/scan_shift.py from the PDK's sg13g2_stdcell.v, with 10 ps on flop outputs\n")
        inside = False
        for line in open(cell_models):
            if re.match(r"\s*module sg13g2_s?df", line):
                inside = True
            elif re.match(r"\s*endmodule", line):
                inside = False
            if inside:
                line = re.sub(r"^(\s*)buf \((Q|Q_N), ", r"\1buf #(0.01) (\2, ", line)
            output.write(line)

    # simulation
    simulation = f"{options.build}/scan.vvp"
    compile_log = f"{options.build}/compile.log"
    status = run(["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "sagebrush_red_scan_tb", "-o", simulation, bench,
                  models, cell_primitives] + sram_models + [netlist], compile_log, 900)
    # the kit's specify blocks carry ifnone edge paths that Icarus skips; every path is zero there anyway
    declined = [line.strip() for line in open(compile_log)
                if ("error" in line.lower() or "sorry" in line.lower())
                and "ifnone with an edge-sensitive path is not supported" not in line]
    if status != 0 or declined:
        print("\n".join(declined[:12]))
        broken(f"iverilog failed (log {compile_log})")

    # a chain that the trace lost is still shifted, as far as it was traced, so that the simulation shows the break too
    arguments = [f"+seed={options.seed}", f"+cycles={options.cycles}"]
    for chain in chains:
        arguments.append(f"+length{chain['index']}={max(1, len(chain['flops']))}")
        arguments.append(f"+invert{chain['index']}={int(chain['inverted'])}")
    simulation_log = f"{options.build}/scan.log"
    status = run(["vvp", "-n", simulation] + arguments, simulation_log, options.timeout)
    lines = open(simulation_log).read().splitlines()
    if status is None:
        report(False, f"simulation timed out after {options.timeout} s (log {simulation_log})")
    elif status != 0 or "SCAN DONE" not in lines:
        report(False, f"simulation ended early with status {status} (log {simulation_log})")

    verdicts = {}
    for line in lines:
        match = re.match(r"(PASS|FAIL) (shift chain (\d+)|exit (\w+))\b(.*)", line)
        if match:
            verdicts[match.group(2)] = match.group(1) == "PASS"
            report(match.group(1) == "PASS", match.group(2) + match.group(5))
    for index in range(count):
        if f"shift chain {index}" not in verdicts:
            report(False, f"shift chain {index}: not simulated")
    for name in exit_checks:
        if f"exit {name}" not in verdicts:
            report(False, f"exit {name}: not checked")

    print(f"run time {time.time() - started:.0f} s")
    finish()


main()
