#!/usr/bin/env python3
import argparse
import re
import shutil
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "scan"))
import gatesim
from gatesim import CheckError

CORE_PERIOD_NS = 1.0
RING_PERIOD_NS = 10.0
RING_PHASE_NS = 0.3
CORE_RESET_CYCLES = 16
POWER_UP_CORE_RESET_CYCLES = 48
RING_RESET_CYCLES = 4
CORE_CHECK_CYCLES = 64
RING_CHECK_CYCLES = 32

# Control outputs of the interface: the handshakes on each port, and the scan outputs, which must be low
# outside shift. The data buses are only reported.
CONTROL_OUTPUTS = {
    "w_ready": ("core_clk", None),
    "a_ready": ("core_clk", None),
    "r_valid": ("core_clk", None),
    "ring_out_valid": ("ring_clk", None),
    "scan_out": ("core_clk", "0"),
}
DATA_OUTPUTS = {
    "r_data": "core_clk",
    "ring_out_data": "ring_clk",
}
DRIVEN_INPUTS = ("core_clk", "ring_clk", "core_rst_n", "ring_rst_n")

# Both resets start together from power-up, where the core reset lasts 48 cycles so that the ring reset
# reaches the core side of the mailboxes first. In the second order the ring reset starts at power-up, and a
# core reset of the plain minimum starts later and ends a few core cycles after it.
SCENARIOS = ("together", "ring_first")


def write_testbench(path, netlist, trace_path):
    connections = []
    wires = []
    for name, direction in netlist.ports.items():
        width = netlist.widths.get(name)
        size = abs(width[0] - width[1]) + 1 if width else 1
        if direction == "input" and name not in DRIVEN_INPUTS:
            connections.append(f"    .{name}({size}'d0)")
            continue
        if direction != "input":
            wires.append(f"  wire{f' [{width[0]}:{width[1]}]' if width else ''} {name};")
        connections.append(f"    .{name}({name})")
    for name in list(CONTROL_OUTPUTS) + list(DATA_OUTPUTS):
        if netlist.ports.get(name) != "output":
            raise CheckError(f"the netlist has no output port {name}")

    samples = {}
    for name, (clock, _) in CONTROL_OUTPUTS.items():
        samples.setdefault(clock, []).append(name)
    for name, clock in DATA_OUTPUTS.items():
        samples.setdefault(clock, []).append(name)
    sample_blocks = []
    for clock, names in samples.items():
        formats = " ".join(f"{name}=%b" for name in names)
        sample_blocks.append(
            f"  always @(negedge {clock}) if (handle) $fdisplay(handle, \"{clock} %0.3f {formats}\", $realtime, {', '.join(names)});")

    ring_release = RING_PHASE_NS + RING_PERIOD_NS * RING_RESET_CYCLES
    core_fall = ring_release + 8 * CORE_PERIOD_NS - CORE_RESET_CYCLES * CORE_PERIOD_NS - 0.1
    text = f"""`timescale 1ns/1ps
module four_state_tb;
  reg core_clk = 1'b0;
  reg ring_clk = 1'b0;
  reg core_rst_n = 1'b0;
  reg ring_rst_n = 1'b0;
  integer handle = 0;
{chr(10).join(wires)}

  wde dut (
{("," + chr(10)).join(connections)}
  );

  always #({CORE_PERIOD_NS / 2}) core_clk = !core_clk;
  initial begin
    #({RING_PHASE_NS});
    forever #({RING_PERIOD_NS / 2}) ring_clk = !ring_clk;
  end

  initial handle = $fopen("{trace_path}", "w");
{chr(10).join(sample_blocks)}

  // each reset pin low for its minimum length, released on a falling edge
  initial begin
    if ($test$plusargs("ring_first")) core_rst_n = 1'b1;
    fork
      begin
        if ($test$plusargs("ring_first")) begin
          #({core_fall});
          @(negedge core_clk) core_rst_n = 1'b0;
        end
        repeat ($test$plusargs("ring_first") ? {CORE_RESET_CYCLES} : {POWER_UP_CORE_RESET_CYCLES}) @(posedge core_clk);
        @(negedge core_clk) core_rst_n = 1'b1;
        $fdisplay(handle, "release core_clk %0.3f", $realtime);
      end
      begin
        repeat ({RING_RESET_CYCLES}) @(posedge ring_clk);
        @(negedge ring_clk) ring_rst_n = 1'b1;
        $fdisplay(handle, "release ring_clk %0.3f", $realtime);
      end
    join
    fork
      #({(CORE_CHECK_CYCLES + 1) * CORE_PERIOD_NS});
      #({(RING_CHECK_CYCLES + 1) * RING_PERIOD_NS});
    join
    $fclose(handle);
    $finish;
  end
endmodule
"""
    Path(path).write_text(text)


def judge(trace_path):
    release = {}
    samples = {"core_clk": [], "ring_clk": []}
    for line in Path(trace_path).read_text().splitlines():
        words = line.split()
        if words[0] == "release":
            release[words[1]] = float(words[2])
        elif words[0] in samples:
            samples[words[0]].append((float(words[1]), dict(word.split("=") for word in words[2:])))
    if set(release) != {"core_clk", "ring_clk"}:
        raise CheckError(f"{trace_path} does not show both resets released")

    periods = {"core_clk": CORE_PERIOD_NS, "ring_clk": RING_PERIOD_NS}
    counts = {"core_clk": CORE_CHECK_CYCLES, "ring_clk": RING_CHECK_CYCLES}
    results = []
    for name, (clock, required) in CONTROL_OUTPUTS.items():
        start = release[clock] + periods[clock]
        window = [(moment, values[name]) for moment, values in samples[clock] if moment >= start]
        unknown = [moment for moment, value in window if any(bit not in "01" for bit in value)]
        wrong = [moment for moment, value in window if required and any(bit != required for bit in value)]
        seen = sorted({value for _, value in window})
        failed = bool(unknown or wrong or len(window) < counts[clock])
        results.append((name, clock, len(window), unknown, wrong, seen, required, failed))
    data = []
    for name, clock in DATA_OUTPUTS.items():
        start = release[clock] + periods[clock]
        window = [values[name] for moment, values in samples[clock] if moment >= start]
        unknown = sum(1 for value in window if any(bit not in "01" for bit in value))
        data.append((name, clock, len(window), unknown))
    return release, results, data


def run_check(netlist_path, out_dir, label="four_state"):
    start = time.monotonic()
    out_dir.mkdir(parents=True, exist_ok=True)
    library = gatesim.CellLibrary()
    netlist = gatesim.Netlist(netlist_path)
    netlist.connect(library)
    trace_path = (out_dir / "outputs.txt").resolve()
    testbench = out_dir / "four_state_tb.v"
    write_testbench(testbench, netlist, trace_path)
    image, compile_seconds = gatesim.compile_simulation(out_dir, netlist, library, testbench, "four_state_tb")
    print(f"netlist {netlist_path}: {len(netlist.instances)} instances, icarus compile {compile_seconds:.0f} s")

    failing = set()
    for scenario in SCENARIOS:
        if trace_path.exists():
            trace_path.unlink()
        plusargs = ["+ring_first"] if scenario == "ring_first" else []
        seconds = gatesim.run_simulation(out_dir, image, f"{scenario}.log", plusargs)
        shutil.copy(trace_path, out_dir / f"{scenario}_outputs.txt")
        release, results, data = judge(trace_path)
        print(f"\n{scenario}: core reset released at {release['core_clk']:.1f} ns, ring reset at "
              f"{release['ring_clk']:.1f} ns, simulated in {seconds:.0f} s")
        print(f"{'output':15} {'clock':9} {'samples':>7} {'unknown':>7}  {'values':12} result")
        for name, clock, count, unknown, wrong, seen, required, failed in results:
            shown = ",".join(sorted({value[0] if len(set(value)) == 1 else "mixed" for value in seen}))
            verdict = "PASS"
            if failed:
                failing.add(name)
                reasons = []
                if unknown:
                    reasons.append(f"unknown from {unknown[0]:.1f} to {unknown[-1]:.1f} ns")
                if wrong:
                    reasons.append(f"not {required} at {wrong[0]:.1f} ns")
                if count < (CORE_CHECK_CYCLES if clock == "core_clk" else RING_CHECK_CYCLES):
                    reasons.append("too few samples")
                verdict = "FAIL " + ", ".join(reasons)
            print(f"{name:15} {clock:9} {count:>7} {len(unknown):>7}  {shown[:12]:12} {verdict}")
        for name, clock, count, unknown in data:
            print(f"{name:15} {clock:9} {count:>7} {unknown:>7}  {'(data)':12} not judged")

    image.unlink()
    seconds = time.monotonic() - start
    if failing:
        print(f"{label} FAIL {', '.join(sorted(failing))} unknown or wrong after reset, {seconds:.0f} s")
        return False, failing
    print(f"{label} PASS {len(CONTROL_OUTPUTS)} control outputs known in {len(SCENARIOS)} reset orders, {seconds:.0f} s")
    return True, failing


# the nearest flop behind a net, through the gating logic
def nearest_flop(netlist, library, net, depth=4):
    frontier = [net]
    seen = set(frontier)
    for _ in range(depth):
        found = []
        ahead = []
        for bit in frontier:
            driver, _, _ = netlist.source(bit)
            if driver is None or driver[0] != "pin":
                continue
            instance = driver[1]
            if gatesim.is_flop(instance.master):
                found.append(driver)
                continue
            for pin, bits in instance.pins.items():
                if pin in library.output_pins(instance.master):
                    continue
                for other in bits:
                    if other not in seen:
                        seen.add(other)
                        ahead.append(other)
        if len(found) > 1:
            names = ", ".join(sorted(driver[1].name for driver in found))
            raise CheckError(f"{len(found)} flops at the same depth behind {net}: {names}")
        if found:
            return found[0]
        frontier = ahead
    raise CheckError(f"no flop within {depth} gates behind {net}")


# The flop behind r_valid gets its own output as its D input, so no reset or load reaches it and it stays
# at X from the start. The reset gating of the port lies between the flop and the output.
def bad_netlist(netlist_path, out_dir):
    library = gatesim.CellLibrary()
    netlist = gatesim.Netlist(netlist_path)
    netlist.connect(library)
    flop, pin = nearest_flop(netlist, library, "r_valid")[1:]
    output = netlist.verilog[netlist.pin_net(flop, pin)]
    statement = netlist.text[flop.start:flop.end]
    changed, count = re.subn(r"\.D\s*\([^()]*\)", lambda match: f".D({output})", statement)
    if count != 1:
        raise CheckError(f"cannot find pin D of {flop.name}")
    path = out_dir / "bad_r_valid_unreset.v"
    path.write_text(netlist.text[:flop.start] + changed + netlist.text[flop.end:])
    return path, flop.name


def main():
    parser = argparse.ArgumentParser(description="four-state simulation of the control outputs after reset")
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--bad", action="store_true",
                        help="run on a copy with the r_valid flop left unreset and pass only if it is rejected")
    arguments = parser.parse_args()

    try:
        if not arguments.bad:
            passed, _ = run_check(arguments.netlist, arguments.out)
            return 0 if passed else 1

        arguments.out.mkdir(parents=True, exist_ok=True)
        path, flop = bad_netlist(arguments.netlist, arguments.out)
        print(f"bad input {path.name}: D of {flop} (behind r_valid) tied to its own output")
        passed, failing = run_check(path, arguments.out / path.stem, label="bad input")
        if not passed and "r_valid" in failing:
            print("four_state_bad PASS the copy is rejected on r_valid")
            return 0
        print(f"four_state_bad FAIL the copy is not rejected on r_valid (failing: {', '.join(sorted(failing)) or 'none'})")
        return 1
    except CheckError as error:
        print(f"four_state{'_bad' if arguments.bad else ''} FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
