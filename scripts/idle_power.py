#!/usr/bin/env python3

import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# The three kit cells that the RTL names, with the Liberty pin names, so that their output pins are counted under the
# netlist's names. The clock gate latches its enable while the clock is low.
KIT_MODELS = """\
module ICGx1_ASAP7_75t_R (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
  logic enabled;
  always_latch begin
    if (!CLK)
      enabled = ENA | SE;
  end
  assign GCLK = CLK & enabled;
endmodule

module INVx1_ASAP7_75t_R (input logic A, output logic Y);
  assign Y = ~A;
endmodule

module AO22x2_ASAP7_75t_R (input logic A1, input logic A2, input logic B1, input logic B2, output logic Y);
  assign Y = (A1 & A2) | (B1 & B2);
endmodule
"""

# Counts from the start of the window only, and stops the run at its end, so that the coverage file holds the
# window's toggles alone. Coverage is kept per instance, since the file would otherwise sum each point over every
# instance of its module.
WINDOW_MODULE = """\
module activity_window;
  real start_ns;
  real end_ns;
  initial begin
    $c("Verilated::threadContextp()->coveragep()->forcePerInstance(true);");
    if ($value$plusargs("activity_start_ns=%f", start_ns) && $value$plusargs("activity_end_ns=%f", end_ns)) begin
      #(start_ns * 1ns);
      $c("Verilated::threadContextp()->coveragep()->zero();");
      #((end_ns - start_ns) * 1ns);
      $display("ACTIVITY WINDOW %0.1f %0.1f", start_ns, end_ns);
      $finish;
    end
  end
endmodule
"""

RUNS = ("workload", "idle")


def fail(message):
    print(f"FAIL cannot run: {message}", flush=True)
    sys.exit(1)


def run(command, log, cwd=ROOT, environment=None):
    with open(log, "w") as output:
        result = subprocess.run(command, cwd=cwd, stdout=output, stderr=subprocess.STDOUT, env=environment)
    return result.returncode


# BENCH BUILD
def build_bench(work, threads):
    design = json.loads((ROOT / "designs/copy_top.json").read_text())
    (work / "kit_models.sv").write_text(KIT_MODELS)
    (work / "activity_window.sv").write_text(WINDOW_MODULE)
    sources = [str(work / "kit_models.sv"), str(ROOT / "models/fakeregfile_128x64.sv")]
    sources += [str(ROOT / name) for name in design["files"] + design["bench"]["files"]]
    sources.append(str(work / "activity_window.sv"))
    # Every module is inlined, because the counters of a module that stays apart are shared by its instances, and
    # signals wider than the default 256 bits are counted too.
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "--coverage-toggle", "--flatten",
               "--coverage-max-width", "4096",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTITOP", "-Wno-TIMESCALEMOD",
               "--x-initial", "unique", "--x-assign", "unique", "-j", str(threads), "--Mdir", str(work / "obj"),
               "-o", "bench", "-I" + str(ROOT / "rtl"), "-I" + str(ROOT / "tb")] + sources
    if run(command, work / "build.log") != 0:
        fail(f"the bench does not build, see {work / 'build.log'}")


# WINDOWS
# A first run prints the window; a second, identical up to the window's end, counts inside it.
def run_window(work, name, period_ns):
    binary = str(work / "obj/bench")
    plusargs = [f"+test={name}", f"+period_ns={period_ns}"]
    log = work / f"{name}.log"
    if run([binary, f"+verilator+coverage+file+{work / (name + '_full.dat')}"] + plusargs, log) != 0:
        fail(f"the {name} run ends with an error, see {log}")
    text = log.read_text()
    if "BENCH PASS" not in text:
        fail(f"the {name} run does not pass, see {log}")
    figures = dict(re.findall(r"^FIGURE (\w+) ([-0-9.]+)$", text, re.MULTILINE))
    if f"{name}_start_ns" not in figures or f"{name}_end_ns" not in figures:
        fail(f"the {name} run prints no {name}_start_ns and {name}_end_ns")
    start = float(figures[f"{name}_start_ns"])
    end = float(figures[f"{name}_end_ns"])
    counts = work / f"{name}.dat"
    counts.unlink(missing_ok=True)
    window_log = work / f"{name}_window.log"
    run([binary, f"+verilator+coverage+file+{counts}", f"+activity_start_ns={start}", f"+activity_end_ns={end}"]
        + plusargs, window_log)
    if "ACTIVITY WINDOW" not in window_log.read_text() or not counts.exists():
        fail(f"the {name} run did not reach its window's end, see {window_log}")
    return start, end, counts


# TOGGLE COUNTS
# Each coverage point is one bit of one signal. Keys are the hierarchy below the design instance with every scope
# separator as a slash, which is how the netlist's flattened names read once generate scopes lose their dots.
def read_counts(path, scope, layouts):
    counts = {}
    dotted = []
    pattern = re.compile(r"^C '(.*)' (\d+)$")
    for line in path.read_text().splitlines():
        match = pattern.match(line)
        if not match:
            continue
        keys = {}
        for item in match.group(1).split("\x01"):
            if "\x02" in item:
                key, value = item.split("\x02", 1)
                keys[key] = value
        if not keys.get("page", "").startswith("v_toggle"):
            continue
        hierarchy = keys.get("h", "")
        if not hierarchy.startswith(scope):
            continue
        instance = hierarchy[len(scope):].lstrip(".")
        # A point counts one direction of a bit where the comment says so, so both add up to the bit's toggles.
        signal = re.sub(r":(0->1|1->0)$", "", keys.get("o", ""))
        count = int(match.group(2))
        if "." in signal:
            dotted.append((instance, signal.split("."), count))
            continue
        name = normal_name(f"{instance}.{signal}".lstrip("."))
        counts[name] = counts.get(name, 0) + count

    # A dotted name is a generate scope or a struct member. The shortest prefix whose members form a known struct is
    # taken as the struct, and whatever no struct claims is a plain signal in a generate scope.
    claimed = set()
    depth = max((len(segments) for _, segments, _ in dotted), default=0)
    for split in range(1, depth):
        groups = {}
        for number, (instance, segments, count) in enumerate(dotted):
            if number in claimed or len(segments) <= split:
                continue
            key = (instance, ".".join(segments[:split]))
            groups.setdefault(key, []).append(number)
        for (instance, base), numbers in groups.items():
            bits = {}
            for number in numbers:
                member = ".".join(dotted[number][1][split:])
                bits[member] = bits.get(member, 0) + dotted[number][2]
            flat = flatten_struct(bits, layouts)
            if not flat:
                continue
            claimed.update(numbers)
            for index, count in flat.items():
                name = normal_name(f"{instance}.{base}[{index}]".lstrip("."))
                counts[name] = counts.get(name, 0) + count
    for number, (instance, segments, count) in enumerate(dotted):
        if number not in claimed:
            name = normal_name(f"{instance}.{'.'.join(segments)}".lstrip("."))
            counts[name] = counts.get(name, 0) + count
    return counts


def normal_name(name):
    return re.sub(r"[./]", "/", name)


# PACKED STRUCTS
# The netlist numbers a packed struct's bits as one vector, first member highest, while coverage names each member.
# Member order comes from the RTL's typedefs, found by their set of member names, and member widths from the highest
# bit index counted.
def struct_layouts():
    layouts = []
    for source in sorted((ROOT / "rtl").glob("*.sv")):
        text = re.sub(r"//[^\n]*", "", source.read_text())
        for body in re.findall(r"struct\s+packed\s*\{(.*?)\}", text, re.S):
            names = []
            for declaration in body.split(";"):
                words = re.sub(r"\[[^\]]*\]", " ", declaration).replace(",", " ").split()
                names += words[1:]
            layouts.append(names)
    return layouts


def flatten_struct(bits, layouts):
    leaves = {}
    for member, count in bits.items():
        match = re.match(r"^(.*?)(?:\[(\d+)\])?$", member)
        path, index = match.group(1), int(match.group(2) or 0)
        leaves.setdefault(path, {})[index] = count

    def ordered(prefix):
        children = []
        for path in leaves:
            if path.startswith(prefix):
                child = path[len(prefix):].split(".", 1)[0]
                if child not in children:
                    children.append(child)
        for layout in layouts:
            if sorted(layout) == sorted(children):
                result = []
                for child in layout:
                    if prefix + child in leaves:
                        result.append(prefix + child)
                    else:
                        result += ordered(prefix + child + ".")
                return result
        raise KeyError(prefix)

    try:
        order = ordered("")
    except KeyError:
        return {}
    flat = {}
    offset = 0
    for path in reversed(order):
        width = max(leaves[path]) + 1
        for index, count in leaves[path].items():
            flat[offset + index] = count
        offset += width
    return flat


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", default=str(ROOT / "build/checks/idle_power"))
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--limit", type=float, default=float(os.environ.get("IDLE_POWER_LIMIT", "15")))
    parser.add_argument("--period-ns", default="0.8888")
    parser.add_argument("--reuse-bench", action="store_true")
    arguments = parser.parse_args()

    work = Path(arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    if not (arguments.reuse_bench and (work / "obj/bench").exists()):
        build_bench(work, arguments.threads)

    activities = {}
    for name in RUNS:
        start, end, counts_file = run_window(work, name, arguments.period_ns)
        counts = read_counts(counts_file, "copy_top_tb.dut", struct_layouts())
        if not counts:
            fail(f"no toggle count under copy_top_tb.dut in {counts_file}")
        table = work / f"{name}.toggles"
        with open(table, "w") as output:
            output.write(f"{end - start}\n")
            for signal in sorted(counts):
                output.write(f"{signal} {counts[signal]}\n")
        activities[name] = (start, end, table)
        print(f"{name}: window {start:.1f} to {end:.1f} ns, {len(counts)} counted bits", flush=True)

    environment = dict(os.environ)
    environment["POWER_WORKLOAD_TOGGLES"] = str(activities["workload"][2])
    environment["POWER_IDLE_TOGGLES"] = str(activities["idle"][2])
    environment["POWER_LIMIT"] = str(arguments.limit)
    command = ["sta", "-no_init", "-no_splash", "-threads", str(arguments.threads), "-exit",
               str(ROOT / "scripts/idle_power.tcl")]
    result = subprocess.run(command, cwd=ROOT, env=environment)
    sys.exit(result.returncode)


if __name__ == "__main__":
    main()
