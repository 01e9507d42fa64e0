#!/usr/bin/env python3
import argparse
import random
import re
import shutil
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import gatesim
from gatesim import CheckError

SHIFT_PERIOD_NS = 10.0
RING_PHASE_NS = 3.0
SAMPLE_BEFORE_EDGE_NS = 1.0
RESET_CYCLES = 16
DRIVEN_INPUTS = ("core_clk", "ring_clk", "core_rst_n", "ring_rst_n", "scan_en", "scan_mode", "scan_in")
# the reset synchronizers are the only flops left out of scan
UNSCANNED = ("u_core_reset.", "u_ring_reset.")


class Chain:
    def __init__(self, index):
        self.index = index
        self.flops = []
        self.inverters = 0
        self.buffers = 0
        self.clock = None
        self.problem = None
        self.result = None

    @property
    def parity(self):
        return (len(self.flops) + self.inverters) % 2


# chain tracing

def trace_chain(netlist, index):
    chain = Chain(index)
    scan_in = f"scan_in[{index}]"
    driver, inversions, cells = netlist.source(f"scan_out[{index}]")
    chain.inverters += inversions
    chain.buffers += len(cells) - inversions
    gate = driver[1] if driver and driver[0] == "pin" else None
    if gate is None or not (gatesim.base_name(gate.master) or "").startswith("AND2"):
        chain.problem = f"scan_out[{index}] is driven by {gatesim.describe(driver)}, not by an AND2 gate with scan_en"
        return chain

    # output gate
    data_net = None
    for pin, other in (("A", "B"), ("B", "A")):
        source, count, _ = netlist.source(netlist.pin_net(gate, pin))
        if source == ("port", "scan_en") and count % 2 == 0:
            data_net = netlist.pin_net(gate, other)
    if data_net is None:
        chain.problem = f"output gate {gate.name} of scan_out[{index}] has no input from scan_en"
        return chain

    # back through the flops to scan_in
    visited = set()
    net = data_net
    while True:
        driver, count, cells = netlist.source(net)
        chain.inverters += count
        chain.buffers += len(cells) - count
        if driver and driver[0] == "port":
            if driver[1] != scan_in:
                chain.problem = f"chain reaches port {driver[1]} instead of {scan_in}"
            break
        if driver is None or not gatesim.is_scan_flop(driver[1].master) or driver[2] != "QN":
            position = f"after {len(chain.flops)} flops from scan_out"
            chain.problem = f"net {net} ({position}) is driven by {gatesim.describe(driver)}, not by a scan flop"
            break
        flop = driver[1]
        if flop.name in visited:
            chain.problem = f"chain loops at {flop.name}"
            break
        visited.add(flop.name)
        chain.flops.append(flop)
        net = netlist.pin_net(flop, "SI")
        if net is None:
            chain.problem = f"SI of {flop.name} is unconnected"
            break
    chain.flops.reverse()

    # one clock port for the whole chain
    roots = {}
    for flop in chain.flops:
        port, inversions = netlist.clock_root(flop)
        roots.setdefault((port or "no port") + (" inverted" if inversions % 2 else ""), flop.name)
    if chain.problem is None:
        if list(roots) in (["core_clk"], ["ring_clk"]):
            chain.clock = list(roots)[0]
        else:
            listed = ", ".join(f"{root} at {name}" for root, name in roots.items())
            chain.problem = f"chain flops are clocked by {listed}"
    return chain


def trace_chains(netlist):
    if "scan_in" not in netlist.widths or "scan_out" not in netlist.widths:
        raise CheckError("the netlist has no scan_in or scan_out bus")
    high, low = netlist.widths["scan_in"]
    if netlist.widths["scan_out"] != (high, low):
        raise CheckError("scan_in and scan_out differ in width")
    chains = [trace_chain(netlist, index) for index in range(min(high, low), max(high, low) + 1)]

    # every scan flop in exactly one chain
    owner = {}
    for chain in chains:
        for flop in chain.flops:
            if flop.name in owner and chain.problem is None:
                chain.problem = f"{flop.name} is also in chain {owner[flop.name]}"
            owner.setdefault(flop.name, chain.index)
    scan_flops = [instance for instance in netlist.instances.values() if gatesim.is_scan_flop(instance.master)]
    unchained = [flop.name for flop in scan_flops if flop.name not in owner]
    plain = [instance.name for instance in netlist.instances.values()
             if gatesim.is_flop(instance.master) and not gatesim.is_scan_flop(instance.master)]
    unchained += [name for name in plain if not name.startswith(UNSCANNED)]
    return chains, unchained, plain


# testbench

def port_declarations(netlist):
    lines = []
    connections = []
    for name, direction in netlist.ports.items():
        width = netlist.widths.get(name)
        vector = f" [{width[0]}:{width[1]}]" if width else ""
        size = abs(width[0] - width[1]) + 1 if width else 1
        if direction == "input":
            if name not in DRIVEN_INPUTS:
                connections.append(f"    .{name}({size}'d0)")
                continue
        else:
            lines.append(f"  wire{vector} {name};")
        connections.append(f"    .{name}({name})")
    return lines, connections


def write_testbench(path, netlist, chains, cycles, stimulus_path, observed_path):
    width = len(chains)
    masks = {clock: sum(1 << chain.index for chain in chains if chain.clock == clock) for clock in ("core_clk", "ring_clk")}
    wires, connections = port_declarations(netlist)
    half = SHIFT_PERIOD_NS / 2
    wait = half - SAMPLE_BEFORE_EDGE_NS
    blocks = []
    for clock, prefix in (("core_clk", "core"), ("ring_clk", "ring")):
        blocks.append(f"""  always @(negedge {clock}) begin : {prefix}_shift
    integer bit_index;
    if (shifting && {prefix}_index < CYCLES) begin
      for (bit_index = 0; bit_index < {width}; bit_index = bit_index + 1)
        if ({prefix.upper()}_CHAINS[bit_index]) scan_in[bit_index] = stimulus[{prefix}_index][bit_index];
      #({wait});
      for (bit_index = 0; bit_index < {width}; bit_index = bit_index + 1)
        if ({prefix.upper()}_CHAINS[bit_index]) observed[{prefix}_index][bit_index] = scan_out[bit_index];
      {prefix}_index = {prefix}_index + 1;
    end
  end
""")
    text = f"""`timescale 1ns/1ps
module scan_shift_tb;
  localparam CYCLES = {cycles};
  localparam [{width - 1}:0] CORE_CHAINS = {width}'h{masks['core_clk']:x};
  localparam [{width - 1}:0] RING_CHAINS = {width}'h{masks['ring_clk']:x};

  reg core_clk = 1'b0;
  reg ring_clk = 1'b0;
  reg core_rst_n = 1'b0;
  reg ring_rst_n = 1'b0;
  reg scan_mode = 1'b1;
  reg scan_en = 1'b0;
  reg [{width - 1}:0] scan_in = {width}'d0;
{chr(10).join(wires)}

  reg [{width - 1}:0] stimulus [0:CYCLES - 1];
  reg [{width - 1}:0] observed [0:CYCLES - 1];
  reg shifting = 1'b0;
  integer core_index = 0;
  integer ring_index = 0;
  integer row;
  integer handle;

  wde dut (
{("," + chr(10)).join(connections)}
  );

  always #({half}) core_clk = !core_clk;
  initial begin
    #({RING_PHASE_NS});
    forever #({half}) ring_clk = !ring_clk;
  end

{chr(10).join(blocks)}
  initial begin
    $readmemb("{stimulus_path}", stimulus);
    for (row = 0; row < CYCLES; row = row + 1) observed[row] = {{{width}{{1'bx}}}};

    // reset pins low, then released before the shift
    repeat ({RESET_CYCLES}) @(negedge core_clk);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (4) @(negedge core_clk);
    scan_en = 1'b1;
    #(1.0);
    shifting = 1'b1;

    wait (core_index == CYCLES && ring_index == CYCLES);
    handle = $fopen("{observed_path}", "w");
    for (row = 0; row < CYCLES; row = row + 1) $fdisplay(handle, "%b", observed[row]);
    $fclose(handle);
    $finish;
  end
endmodule
"""
    Path(path).write_text(text)


# checking

def write_stimulus(path, chains, cycles, seed):
    generator = random.Random(seed)
    patterns = {chain.index: [generator.getrandbits(1) for _ in range(cycles)] for chain in chains}
    width = len(chains)
    with open(path, "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(str(patterns[bit][cycle]) for bit in reversed(range(width))) + "\n")
    return patterns


def compare(chains, patterns, observed_path, cycles):
    rows = Path(observed_path).read_text().split()
    if len(rows) != cycles:
        raise CheckError(f"{observed_path} has {len(rows)} rows, {cycles} expected")
    width = len(chains)
    for chain in chains:
        length = len(chain.flops)
        column = [row[width - 1 - chain.index] for row in rows]
        unknown = mismatches = checked = 0
        first = None
        for cycle in range(length, cycles):
            expected = str(patterns[chain.index][cycle - length] ^ chain.parity)
            seen = column[cycle]
            checked += 1
            if seen not in "01":
                unknown += 1
            elif seen != expected:
                mismatches += 1
            else:
                continue
            if first is None:
                first = f"cycle {cycle}: {seen}, expected {expected}"
        chain.result = (checked, mismatches, unknown, first)


def run_check(netlist_path, out_dir, margin, seed, label="scan_shift"):
    start = time.monotonic()
    out_dir.mkdir(parents=True, exist_ok=True)
    library = gatesim.CellLibrary()
    netlist = gatesim.Netlist(netlist_path)
    netlist.connect(library)
    chains, unchained, plain = trace_chains(netlist)

    print(f"netlist {netlist_path}: {len(netlist.instances)} instances, {len(chains)} chains, "
          f"{len(plain)} flops outside scan ({', '.join(sorted(plain)) or 'none'})")
    lines = [f"{'chain':>5} {'clock':9} {'length':>6} {'buffers':>7} {'inverters':>9} {'parity':>6}  result"]
    traced = all(chain.problem is None for chain in chains) and not unchained
    if unchained:
        print(f"FAIL {len(unchained)} flops are in no chain, such as {unchained[0]}")

    cycles = 0
    if traced:
        cycles = max(len(chain.flops) for chain in chains) + margin
        stimulus_path = out_dir / "stimulus.mem"
        observed_path = out_dir / "observed.txt"
        patterns = write_stimulus(stimulus_path, chains, cycles, seed)
        testbench = out_dir / "scan_shift_tb.v"
        write_testbench(testbench, netlist, chains, cycles, stimulus_path.resolve(), observed_path.resolve())
        image, compile_seconds = gatesim.compile_simulation(out_dir, netlist, library, testbench, "scan_shift_tb")
        if observed_path.exists():
            observed_path.unlink()
        run_seconds = gatesim.run_simulation(out_dir, image, "simulation.log")
        image.unlink()
        print(f"icarus: compile {compile_seconds:.0f} s, {cycles} shift cycles in {run_seconds:.0f} s")
        compare(chains, patterns, observed_path, cycles)

    failed = not traced
    for chain in chains:
        row = (f"{chain.index:>5} {chain.clock or '-':9} {len(chain.flops):>6} {chain.buffers:>7} {chain.inverters:>9} "
               f"{'odd' if chain.parity else 'even':>6}  ")
        if chain.problem:
            row += f"FAIL trace: {chain.problem}"
            failed = True
        elif chain.result is None:
            row += "not simulated"
        else:
            checked, mismatches, unknown, first = chain.result
            if mismatches or unknown:
                failed = True
                row += f"FAIL {mismatches} mismatches, {unknown} unknown of {checked} bits, first at {first}"
            else:
                row += f"PASS {checked} bits"
        lines.append(row)
    print("\n".join(lines))
    (out_dir / "chains.txt").write_text(
        "\n".join(f"{chain.index} {chain.clock} {' '.join(flop.name for flop in chain.flops)}" for chain in chains) + "\n")

    seconds = time.monotonic() - start
    lengths = [len(chain.flops) for chain in chains]
    summary = f"{len(chains)} chains, {sum(lengths)} flops, lengths {min(lengths)} to {max(lengths)}"
    if not traced:
        untraced = sum(1 for chain in chains if chain.problem)
        print(f"{label} FAIL {untraced} of {len(chains)} chains not traced, {len(unchained)} flops in no chain, "
              f"nothing simulated, {summary}, {seconds:.0f} s")
    elif failed:
        failing = sum(1 for chain in chains if any(chain.result[1:3]))
        print(f"{label} FAIL {failing} of {summary}, {cycles} cycles, {seconds:.0f} s")
    else:
        print(f"{label} PASS {summary}, {cycles} cycles, {seconds:.0f} s")
    return not failed, chains


# bad inputs

def replace_pins(text, instance, connections):
    statement = text[instance.start:instance.end]
    for pin, net in connections.items():
        statement, count = re.subn(rf"\.{pin}\s*\([^()]*\)", lambda match: f".{pin}({net})", statement)
        if count != 1:
            raise CheckError(f"cannot find pin {pin} of {instance.name}")
    return text[:instance.start] + statement + text[instance.end:]


def bad_netlists(netlist_path, out_dir):
    library = gatesim.CellLibrary()
    netlist = gatesim.Netlist(netlist_path)
    netlist.connect(library)
    chains, _, _ = trace_chains(netlist)
    usable = [chain for chain in chains if chain.problem is None and len(chain.flops) > 4]
    if len(usable) < 2:
        raise CheckError("the good netlist has too few traceable chains to break")

    # SI and D of one flop exchanged, so the chain leaves the scan path
    swapped_chain = usable[0]
    flop = swapped_chain.flops[len(swapped_chain.flops) // 2]
    scan_net = netlist.pin_net(flop, "SI")
    data_net = netlist.pin_net(flop, "D")
    if data_net is None:
        raise CheckError(f"{flop.name} has no single-bit D connection to swap")
    text = replace_pins(netlist.text, flop, {"SI": netlist.verilog[data_net], "D": netlist.verilog[scan_net]})
    swapped_flop = flop.name
    swapped_path = out_dir / "bad_si_swapped.v"
    swapped_path.write_text(text)

    # scan enable of one flop tied low, so it captures its functional input during shift
    tied_chain = usable[1]
    flop = tied_chain.flops[len(tied_chain.flops) // 2]
    tied_path = out_dir / "bad_se_tied.v"
    tied_path.write_text(replace_pins(netlist.text, flop, {"SE": "1'b0"}))
    return [(swapped_path, swapped_chain.index, "trace", f"SI and D of {swapped_flop} exchanged"),
            (tied_path, tied_chain.index, "simulation", f"SE of {flop.name} tied low")]


def main():
    parser = argparse.ArgumentParser(description="scan shift simulation through every chain of the netlist")
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--margin", type=int, default=64, help="shift cycles beyond the longest chain")
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--bad", action="store_true",
                        help="run on broken copies of the netlist and pass only if every copy is rejected")
    arguments = parser.parse_args()

    try:
        if not arguments.bad:
            passed, _ = run_check(arguments.netlist, arguments.out, arguments.margin, arguments.seed)
            return 0 if passed else 1

        arguments.out.mkdir(parents=True, exist_ok=True)
        rejected = 0
        cases = bad_netlists(arguments.netlist, arguments.out)
        for path, broken, stage, change in cases:
            print(f"\nbad input {path.name}: {change} (chain {broken})")
            case_dir = arguments.out / path.stem
            shutil.rmtree(case_dir, ignore_errors=True)
            passed, chains = run_check(path, case_dir, arguments.margin, arguments.seed, label="bad input")
            failing = [chain.index for chain in chains if chain.problem or (chain.result and any(chain.result[1:3]))]
            by_trace = any(chain.problem for chain in chains)
            if not passed and failing == [broken] and by_trace == (stage == "trace"):
                rejected += 1
                print(f"rejected as expected: chain {broken} fails in the {stage}")
            else:
                print(f"not rejected as expected: failing chains {failing}, expected chain {broken} in the {stage}")
        if rejected == len(cases):
            print(f"scan_shift_bad PASS {rejected} of {len(cases)} broken netlists rejected")
            return 0
        print(f"scan_shift_bad FAIL {len(cases) - rejected} of {len(cases)} broken netlists not rejected")
        return 1
    except CheckError as error:
        print(f"scan_shift{'_bad' if arguments.bad else ''} FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
