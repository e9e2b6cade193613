#!/usr/bin/env python3
"""Scan shift simulation of a cfr_tile or cfr_top netlist"""

import argparse
import gzip
import os
import random
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
KIT = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
KIT_VERILOG = sorted((KIT / "verilog" / "stdcell").glob("asap7sc7p5t_*_RVT_TT_*.v"))
OWN_CELLS = HERE / "scan_cells.v"
SRAM_MODELS = [ROOT / "rtl" / "models" / "fakeram_256x64.sv",
               ROOT / "rtl" / "models" / "fakeram7_64x256.sv"]
VT_LIBRARY = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
CELL_SUFFIX = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")

# bench timing in ns: drive, rising edge, sample, falling edge
PERIOD = 10


class ScanError(Exception):
    pass


def log(message):
    print(f"scan: {message}", flush=True)


# Verilog netlist reader

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d*'[sS]?[bBoOdDhH][\w?]+)|(\d+)|(\S)")


def tokenize(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = []
    for escaped, name, based, number, symbol in TOKEN.findall(text):
        if escaped:
            tokens.append(("id", escaped))
        elif name:
            tokens.append(("id", name))
        elif based:
            tokens.append(("const", based))
        elif number:
            tokens.append(("num", number))
        else:
            tokens.append(("sym", symbol))
    return tokens


def constant_bits(text):
    match = re.fullmatch(r"(\d*)'[sS]?([bBoOdDhH])([\w?]+)", text)
    if not match:
        raise ScanError(f"cannot read constant {text}")
    width = int(match.group(1) or 32)
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[match.group(2).lower()]
    digits = match.group(3).replace("_", "")
    if re.search(r"[xXzZ?]", digits):
        if base != 2:
            raise ScanError(f"cannot read constant {text}")
        bits = digits.rjust(width, "0")[-width:]
    else:
        bits = format(int(digits, base), "b").rjust(width, "0")[-width:]
    return [f"1'b{bit.lower()}" for bit in bits]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = {}
        self.assigns = []

    def port_bits(self, port):
        if port in self.ranges:
            msb, lsb = self.ranges[port]
            step = -1 if msb >= lsb else 1
            return [f"{port}[{i}]" for i in range(msb, lsb + step, step)]
        return [port]


class NetlistReader:
    def __init__(self, tokens, source):
        self.tokens = tokens
        self.position = 0
        self.source = source

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else ("end", "")

    def take(self, value=None):
        token = self.peek()
        if token[0] == "end":
            raise ScanError(f"{self.source}: unexpected end of file")
        if value is not None and token[1] != value:
            raise ScanError(f"{self.source}: expected '{value}', found '{token[1]}'")
        self.position += 1
        return token

    def modules(self):
        found = {}
        while self.peek()[0] != "end":
            kind, value = self.take()
            if value != "module":
                raise ScanError(f"{self.source}: expected 'module', found '{value}'")
            module = self.module()
            found[module.name] = module
        return found

    def module(self):
        module = Module(self.take()[1])
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                kind, value = self.take()
                if kind == "id":
                    module.ports.append(value)
            self.take(")")
        self.take(";")
        while True:
            kind, value = self.peek()
            if value == "endmodule":
                self.take()
                return module
            if value in ("input", "output", "inout", "wire"):
                self.declaration(module)
            elif value == "assign":
                self.take()
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise ScanError(f"{self.source}: assign of {len(right)} bits to {len(left)}")
                module.assigns.extend(zip(left, right))
            elif kind == "id":
                self.instance(module)
            else:
                raise ScanError(f"{self.source}: unexpected '{value}' in module {module.name}")

    def declaration(self, module):
        kind = self.take()[1]
        if self.peek()[1] in ("wire", "reg"):
            self.take()
        width = None
        if self.peek()[1] == "[":
            self.take("[")
            msb = int(self.take()[1])
            self.take(":")
            lsb = int(self.take()[1])
            self.take("]")
            width = (msb, lsb)
        while True:
            name = self.take()[1]
            if width:
                module.ranges[name] = width
            if kind != "wire":
                module.direction[name] = kind
            if self.take()[1] == ";":
                return

    def expression(self, module):
        kind, value = self.peek()
        if value == "{":
            self.take()
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take()[1] == "}":
                    return bits
        if kind == "const":
            self.take()
            return constant_bits(value)
        if kind != "id":
            raise ScanError(f"{self.source}: cannot read expression at '{value}'")
        self.take()
        if self.peek()[1] != "[":
            return module.port_bits(value)
        self.take("[")
        high = int(self.take()[1])
        low = high
        if self.peek()[1] == ":":
            self.take()
            low = int(self.take()[1])
        self.take("]")
        step = -1 if high >= low else 1
        return [f"{value}[{i}]" for i in range(high, low + step, step)]

    def instance(self, module):
        master = self.take()[1]
        if self.peek()[1] == "#":
            raise ScanError(f"{self.source}: parameters on {master} are not read")
        name = self.take()[1]
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take()[1]
            self.take("(")
            bits = [] if self.peek()[1] == ")" else self.expression(module)
            self.take(")")
            pins[pin] = bits
            if self.peek()[1] == ",":
                self.take()
        self.take(")")
        self.take(";")
        if name in module.instances:
            raise ScanError(f"{self.source}: instance {name} appears twice")
        module.instances[name] = (master, pins)


def read_netlist(path):
    start = time.time()
    text = Path(path).read_text()
    modules = NetlistReader(tokenize(text), path).modules()
    cells = sum(len(module.instances) for module in modules.values())
    log(f"read {path}: {len(modules)} module(s), {cells} instances, {time.time() - start:.1f} s")
    return modules


# Cell libraries

def split_modules(text):
    found = {}
    for match in re.finditer(r"^module\s+(\w+)\b.*?^endmodule\b", text, flags=re.S | re.M):
        found[match.group(1)] = match.group(0)
    return found


def header_directions(text):
    directions = {}
    for kind, names in re.findall(r"^\s*(input|output)\b(?:\s+reg)?\s+([^;]+);", text, flags=re.M):
        for name in names.split(","):
            directions[name.strip()] = kind
    return directions


def sv_header(path):
    text = Path(path).read_text()
    match = re.search(r"module\s+(\w+)\s*\((.*?)\);", text, flags=re.S)
    directions = {}
    ranges = {}
    for kind, msb, lsb, name in re.findall(r"(input|output)\s+logic\s*(?:\[(\d+):(\d+)\])?\s*(\w+)", match.group(2)):
        directions[name] = kind
        if msb:
            ranges[name] = (int(msb), int(lsb))
    return match.group(1), directions, ranges


def evaluate(expression, values):
    """Evaluate a Liberty function with ! ' * & + | ^ and parentheses"""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'*&+|^()]", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def either():
        value = both()
        while peek() in ("+", "|", "^"):
            operator = take()
            other = both()
            value = value ^ other if operator == "^" else value | other
        return value

    def both():
        value = factor()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            value &= factor()
        return value

    def factor():
        token = take()
        if token == "!":
            value = 1 - factor()
        elif token == "(":
            value = either()
            take()
        elif token in ("0", "1"):
            value = int(token)
        elif token in values:
            value = values[token]
        else:
            raise ScanError(f"unknown name {token} in function '{expression}'")
        while peek() == "'":
            take()
            value = 1 - value
        return value

    result = either()
    if position != len(tokens):
        raise ScanError(f"cannot read function '{expression}'")
    return result


def read_liberty_cells(path, wanted):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    cells = {}
    starts = [(match.start(), match.group(1)) for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text)]
    for index, (start, name) in enumerate(starts):
        if name not in wanted:
            continue
        end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
        body = text[start:end]
        pins = {}
        pin_starts = [(match.start(), match.group(1)) for match in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)", body)]
        for pin_index, (pin_start, pin) in enumerate(pin_starts):
            pin_end = pin_starts[pin_index + 1][0] if pin_index + 1 < len(pin_starts) else len(body)
            pin_body = body[pin_start:pin_end]
            direction = re.search(r"\bdirection\s*:\s*(\w+)", pin_body)
            function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
            pins[pin] = (direction.group(1) if direction else None, function.group(1) if function else None)
        flop = re.search(r"\bff\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\}", body, flags=re.S)
        cell = {"pins": pins, "ff": None, "latch": bool(re.search(r"\b(latch|statetable)\s*\(", body))}
        if flop:
            clocked = re.search(r"clocked_on\s*:\s*\"([^\"]*)\"", flop.group(3))
            state = re.search(r"next_state\s*:\s*\"([^\"]*)\"", flop.group(3))
            cell["ff"] = (flop.group(1), flop.group(2), clocked.group(1), state.group(1))
        cells[name] = cell
    return cells


class CellLibrary:
    """Pin directions, scan and buffer behaviour and models of the kit's cells"""

    def __init__(self, masters):
        self.kit_text = {}
        for path in KIT_VERILOG:
            self.kit_text.update(split_modules(path.read_text()))
        self.own_text = split_modules(OWN_CELLS.read_text())
        self.cells = {}
        self.scan_behaviour = {}
        wanted = {}
        for master in masters:
            match = CELL_SUFFIX.match(master)
            if match:
                wanted.setdefault(match.group(2), set()).add(master)
        for suffix, names in sorted(wanted.items()):
            vt = VT_LIBRARY[suffix]
            paths = sorted((KIT / "lib" / "NLDM").glob(f"asap7sc7p5t_INVBUF_{vt}_TT_nldm_*.lib*"))
            paths += sorted((KIT / "lib" / "NLDM").glob(f"asap7sc7p5t_SEQ_{vt}_TT_nldm_*.lib*"))
            if not paths:
                raise ScanError(f"no INVBUF or SEQ Liberty file for {vt} under {KIT}")
            for path in paths:
                self.cells.update(read_liberty_cells(path, names))
        log(f"read Liberty functions of {len(self.cells)} buffer, inverter and sequential cells")

    def rvt_name(self, master):
        match = CELL_SUFFIX.match(master)
        return f"{match.group(1)}_ASAP7_75t_R" if match else None

    def directions(self, master):
        if master in self.cells:
            return {pin: kind for pin, (kind, function) in self.cells[master]["pins"].items()}
        rvt = self.rvt_name(master)
        if rvt in self.kit_text:
            return header_directions(self.kit_text[rvt])
        return None

    def scan_flop(self, master):
        """Edge and inversion from SI to the output when SE is high"""
        if master not in self.scan_behaviour:
            self.scan_behaviour[master] = self.read_scan_flop(master)
        return self.scan_behaviour[master]

    def read_scan_flop(self, master):
        cell = self.cells.get(master)
        if not cell or not cell["ff"]:
            return None
        state, state_inverse, clocked_on, next_state = cell["ff"]
        pins = cell["pins"]
        if "SI" not in pins or "SE" not in pins:
            raise ScanError(f"{master} is a flop without SI and SE")
        clock = [pin for pin in pins if pins[pin][0] == "input" and re.search(rf"\b{pin}\b", clocked_on)]
        if len(clock) != 1:
            raise ScanError(f"{master}: cannot find the clock pin in '{clocked_on}'")
        rise = evaluate(clocked_on, {clock[0]: 1}), evaluate(clocked_on, {clock[0]: 0})
        edge = {(1, 0): "rise", (0, 1): "fall"}.get(rise)
        outputs = [pin for pin in pins if pins[pin][0] == "output"]
        if edge is None or len(outputs) != 1:
            raise ScanError(f"{master}: cannot read its clock edge or output")
        captured = []
        for scan_in in (0, 1):
            values = set()
            for data in (0, 1):
                inputs = {pin: 0 for pin in pins if pins[pin][0] == "input"}
                inputs.update({"SE": 1, "SI": scan_in, "D": data})
                next_value = evaluate(next_state, inputs)
                values.add(evaluate(pins[outputs[0]][1], {state: next_value, state_inverse: 1 - next_value}))
            if len(values) != 1:
                raise ScanError(f"{master}: D reaches the state while SE is high")
            captured.append(values.pop())
        if captured not in ([0, 1], [1, 0]):
            raise ScanError(f"{master}: SI does not reach {outputs[0]}")
        return {"edge": edge, "invert": captured == [1, 0], "output": outputs[0], "clock": clock[0]}

    def sequential(self, master):
        cell = self.cells.get(master)
        return bool(cell and (cell["ff"] or cell["latch"]))

    def follower(self, master):
        """Input, output and inversion of a one-input buffer or inverter"""
        cell = self.cells.get(master)
        if not cell or cell["ff"] or cell["latch"]:
            return None
        inputs = [pin for pin, (kind, _) in cell["pins"].items() if kind == "input"]
        outputs = [pin for pin, (kind, _) in cell["pins"].items() if kind == "output"]
        if len(inputs) != 1 or len(outputs) != 1 or not cell["pins"][outputs[0]][1]:
            return None
        function = cell["pins"][outputs[0]][1]
        values = [evaluate(function, {inputs[0]: value}) for value in (0, 1)]
        if values == [0, 1]:
            return inputs[0], outputs[0], False
        if values == [1, 0]:
            return inputs[0], outputs[0], True
        return None

    def model(self, master, connected):
        """Verilog model text of one master, renamed from its RVT twin"""
        rvt = self.rvt_name(master)
        if rvt is None:
            return None, None
        if rvt in self.own_text:
            return self.own_text[rvt].replace(rvt, master, 1), "own"
        if self.sequential(master):
            return None, None
        if rvt in self.kit_text:
            return self.kit_text[rvt].replace(rvt, master, 1), "kit"
        if not connected:
            return f"module {master};\nendmodule\n", "empty"
        return None, None


# Chain tracing

class Design:
    def __init__(self, modules, library, blocks):
        self.modules = modules
        self.library = library
        self.blocks = blocks
        self.views = {}

    def view(self, name):
        if name not in self.views:
            self.views[name] = ModuleView(self, self.modules[name])
        return self.views[name]

    def directions(self, master):
        if master in self.modules:
            module = self.modules[master]
            return {port: module.direction[port] for port in module.ports}, module.ranges
        if master in self.blocks:
            return self.blocks[master]
        directions = self.library.directions(master)
        if directions is None:
            raise ScanError(f"no pin directions for cell {master}")
        return directions, {}


def pin_bits(pin, count, ranges):
    if pin in ranges:
        msb, lsb = ranges[pin]
        step = -1 if msb >= lsb else 1
        names = [f"{pin}[{i}]" for i in range(msb, lsb + step, step)]
        if len(names) != count:
            raise ScanError(f"pin {pin} has {len(names)} bits but {count} are connected")
        return names
    if count == 1:
        return [pin]
    return [f"{pin}[{count - 1 - i}]" for i in range(count)]


class ModuleView:
    """Connectivity of one module, bit by bit"""

    def __init__(self, design, module):
        self.design = design
        self.module = module
        self.loads = {}
        self.pin_net = {}
        self.outputs = set()
        self.traced = None
        for port in module.ports:
            if module.direction.get(port) == "output":
                self.outputs.update(module.port_bits(port))
        for name, (master, pins) in module.instances.items():
            if not any(pins.values()):
                continue
            directions, ranges = design.directions(master)
            for pin, bits in pins.items():
                if pin not in directions:
                    raise ScanError(f"{module.name}/{name}: {master} has no pin {pin}")
                for pin_bit, net in zip(pin_bits(pin, len(bits), ranges), bits):
                    self.pin_net[(name, pin_bit)] = net
                    if directions[pin] == "input":
                        self.loads.setdefault(net, []).append((name, pin_bit))
        for left, right in module.assigns:
            self.loads.setdefault(right, []).append(("=", left))

    def master(self, name):
        return self.module.instances[name][0]

    def follow(self, net, path):
        """Scan inputs, scan outputs and sub-block scan inputs reached from a net"""
        found = []
        start = net
        stack = [(net, 0)]
        seen = set()
        while stack:
            net, inversions = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in self.outputs and re.fullmatch(r"scan_out\[\d+\]", net):
                found.append((("port", net), inversions))
            for name, pin in self.loads.get(net, []):
                if name == "=":
                    stack.append((pin, inversions))
                    continue
                master = self.master(name)
                if master in self.design.modules:
                    if re.fullmatch(r"scan_in\[\d+\]", pin):
                        found.append((("block", name, pin), inversions))
                    continue
                if pin == "SI" and self.design.library.scan_flop(master):
                    found.append((("flop", name), inversions))
                    continue
                follower = self.design.library.follower(master)
                if follower and follower[0] == pin:
                    output = self.pin_net.get((name, follower[1]))
                    if output is not None:
                        stack.append((output, inversions + follower[2]))
        if not found:
            raise ScanError(f"{path}: the chain ends at net {start} without a scan input or scan_out")
        if len(found) > 1:
            names = ", ".join(" ".join(item[0][1:]) for item in found[:4])
            raise ScanError(f"{path}: the chain forks into {names}")
        return found[0]

    def scan_ports(self, direction):
        ports = {}
        for port in self.module.ports:
            if self.module.direction.get(port) == direction and port in ("scan_in", "scan_out"):
                for bit in self.module.port_bits(port):
                    ports[int(re.search(r"\[(\d+)\]", bit).group(1))] = bit
        return ports

    def chains(self):
        """Trace every chain from scan_in[k] to scan_out[k]"""
        if self.traced:
            return self.traced
        inputs = self.scan_ports("input")
        outputs = self.scan_ports("output")
        if sorted(inputs) != sorted(outputs) or not inputs:
            raise ScanError(f"{self.module.name}: scan_in and scan_out ports do not match")
        chains = {}
        errors = []
        on_chain = set()
        blocks_used = {}
        for index in sorted(inputs):
            try:
                chains[index] = self.trace(index, inputs[index], outputs[index], on_chain, blocks_used)
            except ScanError as error:
                errors.append(str(error))
        flops = [name for name, (master, pins) in self.module.instances.items()
                 if master not in self.design.modules and self.design.library.scan_flop(master)]
        missing = [name for name in flops if name not in on_chain]
        if missing:
            errors.append(f"{self.module.name}: {len(missing)} scan flops on no chain, for example {missing[0]}")
        for name, (master, pins) in self.module.instances.items():
            if master in self.design.modules:
                expected = sorted(self.design.view(master).scan_ports("input"))
                if sorted(blocks_used.get(name, [])) != expected:
                    errors.append(f"{self.module.name}: chains of {name} used {sorted(blocks_used.get(name, []))}, expected {expected}")
        self.traced = (chains, errors, len(flops))
        return self.traced

    def trace(self, index, scan_in, scan_out, on_chain, blocks_used):
        # Each stage is (edge, inversions after its SI, name), and entry
        # counts the inverters between scan_in and the first stage.
        path = f"{self.module.name} chain {index}"
        net = scan_in
        stages = []
        entry = None
        record = []
        while True:
            target, inversions = self.follow(net, f"{path} after {stages[-1][2] if stages else scan_in}")
            if stages:
                edge, inverted, name = stages[-1]
                stages[-1] = (edge, inverted + inversions, name)
            else:
                entry = inversions
            kind = target[0]
            if kind == "port":
                if target[1] != scan_out:
                    raise ScanError(f"{path} ends at {target[1]}, not {scan_out}")
                return {"entry": entry, "stages": stages, "record": record}
            if kind == "flop":
                name = target[1]
                if name in on_chain:
                    raise ScanError(f"{path} reaches {name} a second time")
                on_chain.add(name)
                flop = self.design.library.scan_flop(self.master(name))
                stages.append((flop["edge"], int(flop["invert"]), name))
                record.append(name)
                net = self.pin_net.get((name, flop["output"]))
                if net is None:
                    raise ScanError(f"{path}: {name} has no net on {flop['output']}")
                continue
            block, pin = target[1], target[2]
            inner_index = int(re.search(r"\[(\d+)\]", pin).group(1))
            if inner_index in blocks_used.setdefault(block, []):
                raise ScanError(f"{path} enters {block} {pin} a second time")
            blocks_used[block].append(inner_index)
            inner_chains, inner_errors, _ = self.design.view(self.master(block)).chains()
            if inner_index not in inner_chains:
                raise ScanError(f"{path} enters {block} {pin}, whose chain is broken")
            inner = inner_chains[inner_index]
            if stages:
                edge, inverted, name = stages[-1]
                stages[-1] = (edge, inverted + inner["entry"], name)
            else:
                entry += inner["entry"]
            stages.extend((edge, inverted, f"{block}/{name}") for edge, inverted, name in inner["stages"])
            record.append(f"{block} chain {inner_index}")
            net = self.pin_net.get((block, f"scan_out[{inner_index}]"))
            if net is None:
                raise ScanError(f"{path}: {block} scan_out[{inner_index}] is not connected")


def chain_delay(chain):
    """Cycles from scan_in to the scan_out sample, and the inversion

    With r and f the delays seen just before a rising and a falling edge, a
    rising-edge stage gives (r + 1, r) and a falling-edge stage (f + 1, f + 1)
    from its predecessor's (r, f). The bench samples scan_out between the
    edges, where it shows f.
    """
    before_rise, before_fall = 0, 0
    inversions = chain["entry"]
    for edge, inverted, name in chain["stages"]:
        if edge == "rise":
            before_rise, before_fall = before_rise + 1, before_rise
        else:
            before_rise, before_fall = before_fall + 1, before_fall + 1
        inversions += inverted
    return before_fall, inversions


def read_chain_file(path):
    chains = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            match = re.fullmatch(r"(?:scan_)?(\d+)", fields[0])
            if len(fields) not in (3, 5) or not match or not fields[1].isdigit():
                raise ScanError(f"{path}:{number}: cannot read '{line.strip()}'")
            name = fields[2].replace("\\", "")
            if len(fields) == 5:
                if fields[3] != "chain":
                    raise ScanError(f"{path}:{number}: cannot read '{line.strip()}'")
                name = f"{name} chain {fields[4]}"
            chains.setdefault(int(match.group(1)), []).append(name)
    return chains


def compare_chain_file(chains, path, level):
    errors = []
    differing = set()
    recorded = read_chain_file(path)
    if sorted(recorded) != sorted(chains):
        errors.append(f"{path} lists chains {sorted(recorded)}, the {level} netlist has {sorted(chains)}")
    for index in sorted(set(recorded) & set(chains)):
        traced = chains[index]["record"]
        listed = recorded[index]
        if traced == listed:
            continue
        position = next((i for i, (a, b) in enumerate(zip(traced, listed)) if a != b), min(len(traced), len(listed)))
        netlist_name = traced[position] if position < len(traced) else "the end"
        file_name = listed[position] if position < len(listed) else "the end"
        differing.add(index)
        errors.append(f"{level} chain {index} differs from {path} at position {position}: "
                      f"netlist {netlist_name}, file {file_name} ({len(traced)} against {len(listed)} entries)")
    log(f"compared the {level} chains with {path}: {'same order' if not errors else f'{len(errors)} differences'}")
    return errors, differing


# Bench and simulation

def input_value(port, reset):
    if port in ("clk", "axil_clk"):
        return "clock"
    if port in ("scan_en", "test_mode"):
        return "1'b1"
    if port in ("rst_n", "axil_rst_n"):
        return "1'b1" if reset == "released" else "1'b0"
    if port == "scan_in":
        return "pattern"
    return None


def write_bench(module, work, cycles, reset):
    lines = ["`timescale 1ns/1ps", "", "module scan_bench;", "", "  logic clock = 1'b0;"]
    held_low = []
    connections = []
    for port in module.ports:
        width = ""
        if port in module.ranges:
            msb, lsb = module.ranges[port]
            width = f"[{msb}:{lsb}] "
        kind = module.direction[port]
        if kind == "output":
            lines.append(f"  wire {width}{port};")
        else:
            value = input_value(port, reset)
            if value == "clock":
                lines.append(f"  wire {port} = clock;")
            elif value == "pattern":
                lines.append(f"  logic {width}{port};")
            elif value:
                lines.append(f"  wire {width}{port} = {value};")
            else:
                lines.append(f"  wire {width}{port} = '0;")
                held_low.append(port)
        connections.append(f".{port}({port})")
    chains = len(module.port_bits("scan_in"))
    lines += [
        f"  logic [{chains - 1}:0] pattern [{cycles}];",
        "  string pattern_file;",
        "  string output_file;",
        "  int output_handle;",
        "",
        f"  {module.name} dut ({', '.join(connections)});",
        "",
        "  initial begin",
        "    if (!$value$plusargs(\"pattern=%s\", pattern_file) || !$value$plusargs(\"output=%s\", output_file)) begin",
        "      $display(\"scan bench: +pattern= and +output= are needed\");",
        "      $fatal(1);",
        "    end",
        "    $readmemb(pattern_file, pattern);",
        "    output_handle = $fopen(output_file, \"w\");",
        "    if (output_handle == 0) begin",
        "      $display(\"scan bench: cannot write %s\", output_file);",
        "      $fatal(1);",
        "    end",
        f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin",
        "      #1 scan_in = pattern[cycle];",
        f"      #{PERIOD // 2 - 1} clock = 1'b1;",
        f"      #{PERIOD // 2 - 1} $fwrite(output_handle, \"%b\\n\", scan_out);",
        "      #1 clock = 1'b0;",
        "      if (cycle % 2000 == 0)",
        f"        $display(\"scan bench: cycle %0d of {cycles}\", cycle);",
        "    end",
        "    $fclose(output_handle);",
        f"    $display(\"scan bench: done after {cycles} cycles\");",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    path = work / "scan_bench.sv"
    path.write_text("\n".join(lines) + "\n")
    if held_low:
        log(f"inputs held low: {', '.join(held_low)}")
    return path


def write_models(design, work):
    texts = ["`timescale 1ns/1ps", ""]
    counts = {"own": 0, "kit": 0, "empty": 0}
    missing = []
    used = {}
    for module in design.modules.values():
        for name, (master, pins) in module.instances.items():
            if master in design.modules or master in design.blocks:
                continue
            used[master] = used.get(master, False) or any(pins.values())
    for master in sorted(used):
        text, source = design.library.model(master, used[master])
        if text is None:
            missing.append(master)
            continue
        counts[source] += 1
        texts.append(re.sub(r"`(timescale|celldefine|endcelldefine)[^\n]*", "", text))
    if missing:
        raise ScanError(f"no simulation model for {', '.join(missing)}")
    path = work / "scan_cells_used.v"
    path.write_text("\n".join(texts) + "\n")
    log(f"models: {counts['kit']} kit cells, {counts['own']} own scan flop and clock gate models, "
        f"{counts['empty']} empty physical cells")
    return path


def run(command, log_path, timeout, echo=False):
    log(f"running {Path(str(command[0])).name} (log {log_path}, time-out {timeout} s)")
    start = time.time()
    with open(log_path, "w") as log_file:
        process = subprocess.Popen(["timeout", "-k", "30", str(timeout)] + [str(part) for part in command],
                                   stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            log_file.write(line)
            if echo and line.startswith("scan bench"):
                print(f"  {line.rstrip()}", flush=True)
        process.wait()
    elapsed = time.time() - start
    if process.returncode in (124, 137):
        raise ScanError(f"{Path(str(command[0])).name} timed out after {timeout} s, see {log_path}")
    if process.returncode != 0:
        tail = Path(log_path).read_text().splitlines()[-15:]
        print("\n".join(f"  {line}" for line in tail))
        raise ScanError(f"{Path(str(command[0])).name} failed with exit code {process.returncode}, see {log_path}")
    log(f"{Path(str(command[0])).name} finished in {elapsed:.0f} s")
    return elapsed


def simulate(simulator, sources, work, cycles, timeout):
    pattern = work / "pattern.txt"
    dump = work / "scan_out.txt"
    if dump.exists():
        dump.unlink()
    plusargs = [f"+pattern={pattern}", f"+output={dump}"]
    if simulator == "verilator":
        build = work / "obj_dir"
        command = ["verilator", "--binary", "--timing", "-j", "4", "--top-module", "scan_bench",
                   "-Mdir", build, "-o", "scan_bench", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                   "-Wno-SPECIFYIGN", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT", "-Wno-LATCH",
                   "-CFLAGS", "-O1", *sources]
        run(command, work / "verilator_build.log", timeout)
        run([build / "scan_bench", *plusargs], work / "simulation.log", timeout, echo=True)
    else:
        image = work / "scan_bench.vvp"
        run(["iverilog", "-g2012", "-s", "scan_bench", "-o", image, *sources], work / "iverilog.log", timeout)
        run(["vvp", "-n", image, *plusargs], work / "simulation.log", timeout, echo=True)
    if not dump.exists():
        raise ScanError(f"the bench wrote no {dump}")
    return dump.read_text().split()


def make_patterns(chains, cycles):
    patterns = {}
    for index in chains:
        generator = random.Random(7919 * (index + 1))
        patterns[index] = [generator.getrandbits(1) for _ in range(cycles)]
    return patterns


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=("tile", "top"), required=True)
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--top-netlist")
    parser.add_argument("--tile-chains", default=str(ROOT / "build/cfr_tile/scan_chains.txt"))
    parser.add_argument("--top-chains", default=str(ROOT / "build/cfr_top/scan_chains.txt"))
    parser.add_argument("--work")
    parser.add_argument("--simulator", choices=("verilator", "icarus"), default="verilator")
    parser.add_argument("--reset", choices=("released", "asserted"), default="released")
    parser.add_argument("--timeout", type=int, default=3600)
    arguments = parser.parse_args()

    start = time.time()
    try:
        return check(arguments, start)
    except ScanError as error:
        log(f"ERROR {error}")
        log(f"FAIL after {time.time() - start:.0f} s")
        return 1


def check(arguments, start):
    work = Path(arguments.work or ROOT / "build" / "scan" / arguments.level)
    work.mkdir(parents=True, exist_ok=True)
    inputs = [arguments.tile_netlist, arguments.tile_chains]
    if arguments.level == "top":
        if not arguments.top_netlist:
            raise ScanError("--top-netlist is needed for the top")
        inputs += [arguments.top_netlist, arguments.top_chains]
    for path in inputs + [str(path) for path in SRAM_MODELS] + [str(OWN_CELLS)]:
        if not Path(path).is_file():
            raise ScanError(f"missing input {path}")
    if not KIT_VERILOG:
        raise ScanError(f"no cell models under {KIT}/verilog/stdcell")

    # Read the netlists and the cells they use
    modules = read_netlist(arguments.tile_netlist)
    if "cfr_tile" not in modules:
        raise ScanError(f"{arguments.tile_netlist} has no module cfr_tile")
    sources = [arguments.tile_netlist]
    top_name = "cfr_tile"
    if arguments.level == "top":
        top_modules = read_netlist(arguments.top_netlist)
        if "cfr_top" not in top_modules:
            raise ScanError(f"{arguments.top_netlist} has no module cfr_top")
        top_modules.pop("cfr_tile", None)
        modules.update(top_modules)
        sources.append(arguments.top_netlist)
        top_name = "cfr_top"
    blocks = {}
    for path in SRAM_MODELS:
        name, directions, ranges = sv_header(path)
        blocks[name] = (directions, ranges)
    masters = {master for module in modules.values() for master, pins in module.instances.values()}
    library = CellLibrary(masters - set(modules) - set(blocks))
    design = Design(modules, library, blocks)

    # Trace the chains
    errors = []
    tile_chains, tile_errors, tile_flops = design.view("cfr_tile").chains()
    errors += tile_errors
    log(f"cfr_tile: {tile_flops} scan flops, {len(tile_chains)} chains traced")
    differing = set()
    if tile_chains:
        file_errors, differing = compare_chain_file(tile_chains, arguments.tile_chains, "cfr_tile")
        errors += file_errors
    chains = tile_chains
    if arguments.level == "top":
        chains, top_errors, top_flops = design.view("cfr_top").chains()
        errors += top_errors
        tiles = sum(1 for master, pins in modules["cfr_top"].instances.values() if master == "cfr_tile")
        log(f"cfr_top: {top_flops} scan flops of its own and {tiles} tiles, {len(chains)} chains traced")
        if differing:
            errors.append(f"cfr_top: every compute chain runs through a tile chain that differs from its record")
        differing = set()
        if chains:
            file_errors, differing = compare_chain_file(chains, arguments.top_chains, "cfr_top")
            errors += file_errors
    for error in errors:
        log(f"ERROR {error}")
    width = len(modules[top_name].port_bits("scan_in"))
    if not chains:
        raise ScanError("no chain could be traced")

    # Shift a pattern twice the longest chain through every chain
    delays = {index: chain_delay(chain) for index, chain in chains.items()}
    longest = max(delay for delay, inversions in delays.values())
    cycles = 2 * longest + 64
    patterns = make_patterns(range(width), cycles)
    with open(work / "pattern.txt", "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(str(patterns[index][cycle]) for index in reversed(range(width))) + "\n")
    log(f"shifting {cycles} cycles into {width} chains, resets {arguments.reset}, simulator {arguments.simulator}")
    model_file = write_models(design, work)
    bench = write_bench(modules[top_name], work, cycles, arguments.reset)
    all_sources = [bench, model_file] + [str(path) for path in SRAM_MODELS] + sources
    if arguments.level == "tile":
        all_sources = [bench, model_file] + sources
    outputs = simulate(arguments.simulator, all_sources, work, cycles, arguments.timeout)
    if len(outputs) != cycles or any(len(line) != width for line in outputs):
        raise ScanError(f"the bench wrote {len(outputs)} lines, expected {cycles} of {width} bits")

    # Compare every scan_out bit after the chain has filled
    failed = len(errors)
    for index in range(width):
        if index not in chains:
            log(f"chain {index}: not traced, FAIL")
            failed += 1
            continue
        delay, inversions = delays[index]
        flops = len(chains[index]["stages"])
        misses = []
        checked = 0
        for cycle in range(delay, cycles):
            expected = patterns[index][cycle - delay] ^ (inversions & 1)
            actual = outputs[cycle][width - 1 - index]
            checked += 1
            if actual != str(expected):
                misses.append((cycle, expected, actual))
        result = "PASS" if not misses else "FAIL"
        if index in differing:
            result += ", but FAIL against the chain record"
        log(f"chain {index}: {flops} flops, {inversions} inversions, {delay} cycles to scan_out, "
            f"{checked} bits checked, {len(misses)} misses, {result}")
        for cycle, expected, actual in misses[:3]:
            log(f"  cycle {cycle}: scan_out[{index}] is {actual}, expected {expected}")
        if misses:
            failed += 1
    elapsed = time.time() - start
    if failed:
        log(f"FAIL: {failed} chain or structure errors, {elapsed:.0f} s")
        return 1
    log(f"PASS: {width} chains of {top_name}, {elapsed:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
