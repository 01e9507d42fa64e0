import os
import re
import subprocess
import time
from pathlib import Path

KIT_CELL_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
]

# Flip-flop outputs change this long after the clock edge. Without it, a zero-delay clock tree lets a
# flop whose clock passes fewer buffers or no clock gate update before its neighbour in the chain samples.
CLOCK_TO_OUTPUT_NS = 0.02

BUFFER_PREFIXES = ("BUF", "HB")
INVERTER_PREFIXES = ("INV", "CKINV")
SCAN_FLOP_PREFIX = "SDFH"


class CheckError(Exception):
    pass


def kit_verilog_dir():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise CheckError("FLOW_HOME is not set, so the ASAP7 cell and macro models cannot be found")
    folder = Path(flow_home) / "platforms" / "asap7" / "verilog"
    missing = [name for name in KIT_CELL_FILES if not (folder / "stdcell" / name).is_file()]
    if missing:
        raise CheckError(f"missing ASAP7 cell models in {folder / 'stdcell'}: {' '.join(missing)}")
    return folder


def base_name(master):
    match = re.fullmatch(r"(\w+)_ASAP7_75t_(R|L|SL)", master)
    return match.group(1) if match else None


def is_buffer(master):
    name = base_name(master)
    return name is not None and name.startswith(BUFFER_PREFIXES)


def is_inverter(master):
    name = base_name(master)
    return name is not None and name.startswith(INVERTER_PREFIXES)


def is_scan_flop(master):
    name = base_name(master)
    return name is not None and name.startswith(SCAN_FLOP_PREFIX)


def is_flop(master):
    name = base_name(master)
    return name is not None and name.startswith(("DFF", "SDF"))


# kit cell models

class CellLibrary:
    def __init__(self):
        self.folder = kit_verilog_dir()
        self.modules = {}
        self.primitives = []
        self.outputs = {}
        for file_name in KIT_CELL_FILES:
            text = (self.folder / "stdcell" / file_name).read_text()
            for match in re.finditer(r"^`ifdef _udp_def_\w+_.*?^`endif", text, re.M | re.S):
                self.primitives.append(match.group(0))
            for match in re.finditer(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule", text, re.M | re.S):
                name = match.group(1)
                if name in self.modules:
                    continue
                self.modules[name] = match.group(0)
                self.outputs[name] = set(re.findall(r"^\s*output\s+(\w+)", match.group(0), re.M))
        self.macro_outputs = {}
        self.macro_text = {}

    def macro_model(self, master):
        path = self.folder / f"{master}.v"
        if not path.is_file():
            raise CheckError(f"no Verilog model for macro {master} in {self.folder}")
        if master not in self.macro_outputs:
            text = path.read_text()
            self.macro_text[master] = text
            self.macro_outputs[master] = set(re.findall(r"^\s*output\s+(?:reg\s+)?(?:\[[^\]]*\]\s*)?(\w+)", text, re.M))
        return path

    def output_pins(self, master):
        name = base_name(master)
        if name is not None:
            if name not in self.modules:
                raise CheckError(f"no kit model for cell {master}")
            return self.outputs[name]
        self.macro_model(master)
        return self.macro_outputs[master]

    # The kit has models for the R flavour only, so every L and SL master used gets a copy under its own
    # name. A copy keeps the function section and drops the timing section, whose checks are all zero and
    # whose condition gates only slow the run. The delayed pins that the checks drove become the pins
    # themselves, and flip-flops get the clock-to-output delay on their output buffer.
    def write(self, path, masters):
        parts = ["`timescale 1ns/10ps"]
        parts.extend(self.primitives)
        for master in sorted(masters):
            name = base_name(master)
            if name is None:
                continue
            if name not in self.modules:
                raise CheckError(f"no kit model for cell {master}")
            text = self.modules[name].replace(f"{name}_ASAP7_75t_R", master, 1)
            function, timing, _ = text.partition("// Timing")
            if timing:
                text = re.sub(r"\bdelayed_(\w+)", r"\1", function) + "endmodule"
            if "altos_dff" in text:
                text, count = re.subn(r"buf \((QN?), int_fwire_IQN?\);",
                                      lambda match: f"buf #({CLOCK_TO_OUTPUT_NS}) ({match.group(1)}, int_fwire_I{match.group(1)});",
                                      text)
                if count != 1:
                    raise CheckError(f"cannot find the output buffer of {master} in its kit model")
            parts.append(f"`celldefine\n{text}\n`endcelldefine")

        # Icarus rejects the edge path without a data source in the macro models' specify blocks, and the
        # blocks hold nothing but zero delays and checks, so the copies leave them out.
        for master in sorted(masters):
            if base_name(master) is None:
                self.macro_model(master)
                parts.append(re.sub(r"^\s*specify\b.*?^\s*endspecify\b", "", self.macro_text[master], flags=re.M | re.S))
        Path(path).write_text("\n\n".join(parts) + "\n")


# netlist

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\[\s*\d+\s*(?::\s*\d+\s*)?\]|[(){}.,;=]")


class Instance:
    def __init__(self, master, name, start, end):
        self.master = master
        self.name = name
        self.pins = {}
        self.start = start
        self.end = end


class Netlist:
    def __init__(self, path):
        self.path = Path(path)
        if not self.path.is_file():
            raise CheckError(f"no netlist at {self.path}")
        self.text = self.path.read_text()
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.driver = {}
        self.assigns = {}
        self.verilog = {}
        self.top = None
        self.parse()

    def tokens(self):
        text = re.sub(r"/\*.*?\*/", lambda m: " " * len(m.group(0)), self.text, flags=re.S)
        text = re.sub(r"//[^\n]*", lambda m: " " * len(m.group(0)), text)
        return [(m.group(0), m.start(), m.end()) for m in TOKEN.finditer(text)]

    def parse(self):
        tokens = self.tokens()
        position = 0
        count = len(tokens)

        def statement_end(index):
            while index < count and tokens[index][0] != ";":
                index += 1
            return index

        while position < count:
            word, start, _ = tokens[position]
            if word == "module":
                if self.top is not None:
                    raise CheckError(f"{self.path} holds more than one module, but a flat netlist is expected")
                self.top = tokens[position + 1][0]
                position = statement_end(position) + 1
            elif word == "endmodule":
                position += 1
            elif word in ("input", "output", "inout", "wire"):
                end = statement_end(position)
                words = [token[0] for token in tokens[position + 1:end]]
                width = None
                for item in words:
                    if item.startswith("["):
                        high, low = [int(value) for value in item.strip("[] ").split(":")]
                        width = (high, low)
                    elif item != ",":
                        name = self.net_name(item)
                        if word != "wire":
                            self.ports[name] = word
                        if width is not None:
                            self.widths[name] = width
                position = end + 1
            elif word == "assign":
                end = statement_end(position)
                words = [token[0] for token in tokens[position + 1:end]]
                if "=" not in words:
                    raise CheckError(f"cannot read the assign statement at character {start} of {self.path}")
                split = words.index("=")
                targets = self.bits(words[:split])
                values = self.bits(words[split + 1:])
                if len(targets) != len(values):
                    raise CheckError(f"the assign statement at character {start} of {self.path} changes width")
                self.assigns.update(zip(targets, values))
                position = end + 1
            else:
                end = statement_end(position)
                self.read_instance(tokens[position:end], start, tokens[end][2])
                position = end + 1

    def net_name(self, word):
        return word[1:] if word.startswith("\\") else word

    def read_instance(self, tokens, start, end):
        master = tokens[0][0]
        name = self.net_name(tokens[1][0])
        if tokens[2][0] != "(":
            raise CheckError(f"cannot read the statement at character {start} of {self.path}")
        instance = Instance(master, name, start, end)
        index = 3
        while index < len(tokens) and tokens[index][0] == ".":
            pin = tokens[index + 1][0]
            index += 3
            depth = 1
            expression = []
            while depth:
                word = tokens[index][0]
                if word == "(":
                    depth += 1
                elif word == ")":
                    depth -= 1
                if depth:
                    expression.append(word)
                index += 1
            instance.pins[pin] = self.bits(expression)
            if index < len(tokens) and tokens[index][0] == ",":
                index += 1
        self.instances[name] = instance

    def bits(self, words):
        bits = []
        index = 0
        while index < len(words):
            word = words[index]
            if word in ("{", "}", ","):
                index += 1
                continue
            if "'" in word:
                size, value = word.split("'")
                digits = bin(int(value[1:], {"b": 2, "h": 16, "d": 10}[value[0].lower()]))[2:]
                digits = digits.zfill(int(size))[-int(size):]
                bits.extend(f"1'b{digit}" for digit in digits)
                index += 1
                continue
            name = self.net_name(word)
            reference = word + " " if word.startswith("\\") else word
            if index + 1 < len(words) and words[index + 1].startswith("["):
                select = words[index + 1].strip("[] ")
                index += 2
                if ":" in select:
                    high, low = [int(value) for value in select.split(":")]
                else:
                    high = low = int(select)
            elif name in self.widths:
                high, low = self.widths[name]
                index += 1
            else:
                bits.append(name)
                self.verilog[name] = reference
                index += 1
                continue
            step = -1 if high >= low else 1
            for bit in range(high, low + step, step):
                key = f"{name}[{bit}]"
                bits.append(key)
                self.verilog[key] = f"{reference}[{bit}]"
        return bits

    def connect(self, library):
        for name, direction in self.ports.items():
            for bit in self.port_bits(name):
                if direction == "input":
                    self.driver[bit] = ("port", bit)
        for instance in self.instances.values():
            outputs = library.output_pins(instance.master)
            for pin in outputs & instance.pins.keys():
                for bit in instance.pins[pin]:
                    self.drive(bit, ("pin", instance, pin))
        for target, value in self.assigns.items():
            self.drive(target, ("assign", value))

    def drive(self, bit, driver):
        if bit in self.driver:
            raise CheckError(f"net {bit} has two drivers")
        self.driver[bit] = driver

    def port_bits(self, name):
        if name in self.widths:
            high, low = self.widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]

    def masters(self):
        return {instance.master for instance in self.instances.values()}

    def pin_net(self, instance, pin):
        bits = instance.pins.get(pin)
        if not bits or len(bits) != 1:
            return None
        return bits[0]

    # Walks back from a net through buffers and inverters, counting the inversions.
    def source(self, net, limit=64):
        inversions = 0
        cells = []
        for _ in range(limit):
            driver = self.driver.get(net)
            if driver is None or driver[0] == "port":
                return driver, inversions, cells
            if driver[0] == "assign":
                net = driver[1]
                continue
            _, instance, pin = driver
            if not (is_buffer(instance.master) or is_inverter(instance.master)):
                return driver, inversions, cells
            cells.append(instance)
            inversions += is_inverter(instance.master)
            net = self.pin_net(instance, "A")
            if net is None:
                return None, inversions, cells
        raise CheckError(f"more than {limit} buffers in a row behind net {net}")

    # The clock port behind a clock pin, through buffers, inverters and clock gates.
    def clock_root(self, instance, pin="CLK"):
        net = self.pin_net(instance, pin)
        inversions = 0
        for _ in range(256):
            if net is None:
                return None, inversions
            driver, count, _ = self.source(net)
            inversions += count
            if driver is None:
                return None, inversions
            if driver[0] == "port":
                return driver[1], inversions
            gate = driver[1]
            if base_name(gate.master) is None or not base_name(gate.master).startswith("ICG"):
                return None, inversions
            net = self.pin_net(gate, "CLK")
        return None, inversions


def describe(driver):
    if driver is None:
        return "nothing"
    if driver[0] == "port":
        return f"port {driver[1]}"
    return f"{driver[1].master} {driver[1].name}.{driver[2]}"


# simulation

def run_logged(command, log_path, timeout):
    start = time.monotonic()
    with open(log_path, "w") as log:
        log.write(" ".join(str(part) for part in command) + "\n")
        log.flush()
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{Path(command[0]).name} ran past {timeout} s, see {log_path}")
        except FileNotFoundError:
            raise CheckError(f"{command[0]} is not installed")
    if result.returncode != 0:
        raise CheckError(f"{Path(command[0]).name} exited with {result.returncode}, see {log_path}")
    return time.monotonic() - start


def compile_simulation(out_dir, netlist, library, testbench, top, timeout=600):
    cells = out_dir / "cells.v"
    library.write(cells, netlist.masters())
    image = out_dir / f"{top}.vvp"
    command = ["iverilog", "-g2005-sv", "-o", str(image), "-s", top, str(cells), str(netlist.path), str(testbench)]
    seconds = run_logged(command, out_dir / "compile.log", timeout)
    return image, seconds


def run_simulation(out_dir, image, log_name, plusargs=(), timeout=900):
    return run_logged(["vvp", "-n", str(image), *plusargs], out_dir / log_name, timeout)
