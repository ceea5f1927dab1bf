#!/usr/bin/env python3
import glob
import json
import os
import re
import subprocess
import sys

root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
netlist = os.path.abspath(os.environ.get("NETLIST", os.path.join(root, "build", "coe", "final.v")))
parasitics = os.path.abspath(os.environ.get("PARASITICS", os.path.join(root, "build", "signoff", "coe", "parasitics")))
work = os.path.abspath(os.environ.get("WORK", os.path.join(root, "build", "idle_power")))
limit_percent = 15.0
least_annotated_percent = 50.0
period_ns = 0.909


def fail(detail):
    print(f"idle_power_ratio: FAIL {detail}")
    sys.exit(1)


# The testbench writes no files, so a wrapper of its own dumps the DUT's
# activity, from the start of the measured window to its end.
wrapper = """`timescale 1ns/1ps
module coe_power_top;
  coe_tb bench ();
  real start_ns;
  real end_ns;
  initial begin
    if ($value$plusargs("dump_start_ns=%f", start_ns) && $value$plusargs("dump_end_ns=%f", end_ns)) begin
      #(start_ns);
      $dumpfile("activity.vcd");
      $dumpvars(0, bench.dut);
      #(end_ns - start_ns);
      $dumpflush;
      $finish;
    end
  end
endmodule
"""


def build():
    sources = [os.path.join(root, "model", "coe_model.sv")]
    for pattern in ("rtl/*.v", "macros/*.v", "tb/cells/*.v"):
        sources += sorted(glob.glob(os.path.join(root, pattern)))
    sources.append(os.path.join(root, "tb", "coe_tb.sv"))
    top = os.path.join(work, "coe_power_top.sv")
    binary = os.path.join(work, "obj", "vsim")
    inputs = sources + glob.glob(os.path.join(root, "tb", "*.svh"))
    if os.path.exists(binary) and all(os.path.getmtime(path) < os.path.getmtime(binary) for path in inputs):
        return binary
    with open(top, "w") as handle:
        handle.write(wrapper)
    command = ["verilator", "--binary", "--timing", "--trace", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-I" + os.path.join(root, "tb"), "--Mdir", os.path.join(work, "obj"), "-o", "vsim",
               "--top-module", "coe_power_top", "-j", "2"] + sources + [top]
    with open(os.path.join(work, "build.log"), "w") as log:
        if subprocess.call(command, stdout=log, stderr=subprocess.STDOUT) != 0 or not os.path.exists(binary):
            fail("the testbench did not build, see " + log.name)
    return binary


def simulate(binary, test):
    folder = os.path.join(work, test)
    os.makedirs(folder, exist_ok=True)
    plain = subprocess.run([binary, f"+test={test}", f"+period_ns={period_ns}"], cwd=folder,
                           capture_output=True, text=True, timeout=1800)
    with open(os.path.join(folder, "run.log"), "w") as log:
        log.write(plain.stdout + plain.stderr)
    figures = dict(re.findall(r"^FIGURE (\S+) (\S+)", plain.stdout, re.M))
    try:
        start = float(figures[f"{test}_start_ns"])
        end = float(figures[f"{test}_end_ns"])
    except (KeyError, ValueError):
        fail(f"the {test} run printed no window, see {log.name}")
    if end <= start:
        fail(f"the {test} window is empty")
    dumped = subprocess.run([binary, f"+test={test}", f"+period_ns={period_ns}",
                             f"+dump_start_ns={start}", f"+dump_end_ns={end}"],
                            cwd=folder, capture_output=True, text=True, timeout=1800)
    vcd = os.path.join(folder, "activity.vcd")
    if not os.path.exists(vcd) or os.path.getsize(vcd) == 0:
        fail(f"the {test} run wrote no activity")
    return trim(vcd, os.path.join(folder, "dut.vcd")), start, end


# The simulator dumps the whole bench, whose real variables the power
# reader cannot parse, so only the DUT's signals are kept.
def trim(source, target):
    scope = []
    kept = set()
    with open(source) as read, open(target, "w") as write:
        for line in read:
            words = line.split()
            if words[:1] == ["$timescale"]:
                write.write(line)
            elif words[:1] == ["$scope"]:
                scope.append(words[2])
                if scope[:3] == ["coe_power_top", "bench", "dut"]:
                    write.write(line)
            elif words[:1] == ["$upscope"]:
                if scope[:3] == ["coe_power_top", "bench", "dut"]:
                    write.write(line)
                scope.pop()
            elif words[:1] == ["$var"]:
                if scope[:3] == ["coe_power_top", "bench", "dut"] and words[1] != "real":
                    kept.add(words[3])
                    write.write(line)
            elif words[:1] == ["$enddefinitions"]:
                write.write(line)
                break
        for line in read:
            first = line[:1]
            if first == "#" or first == "$":
                write.write(line)
            elif first in "01xzXZ" and first:
                if line[1:].strip() in kept:
                    write.write(line)
            elif first == "b":
                if line.split()[1] in kept:
                    write.write(line)
    if not kept:
        fail(f"no DUT signals in {source}")
    return target


def power(vcd, test):
    with open(os.path.join(root, "design.json")) as handle:
        macros = json.load(handle)["macros"]
    liberty = os.path.join(platform, "lib", "NLDM")
    libraries = []
    for flavor in ("LVT", "SLVT"):
        for group in ("AO", "INVBUF", "OA", "SIMPLE", "SEQ"):
            libraries += glob.glob(os.path.join(liberty, f"asap7sc7p5t_{group}_{flavor}_SS_nldm_2*.lib*"))
    libraries += [os.path.join(liberty, macro + ".lib") for macro in macros]
    spef = os.path.join(parasitics, "SS.spef")
    for path in [netlist, spef] + libraries:
        if not os.path.exists(path):
            fail("cannot read " + path)
    lines = [f"read_liberty {path}" for path in libraries]
    lines += [
        f"read_verilog {netlist}",
        "link_design coe",
        f"read_spef {spef}",
        "set ::clock_tree_built 1",
        f"read_sdc {os.path.join(root, 'constraints', 'coe_func.sdc')}",
        "set_propagated_clock [all_clocks]",
        f"read_vcd -scope dut {vcd}",
        "report_activity_annotation",
        "report_power -digits 6",
    ]
    script = os.path.join(work, test, "power.tcl")
    with open(script, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    result = subprocess.run(["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", script],
                            capture_output=True, text=True)
    with open(os.path.join(work, test, "power.log"), "w") as log:
        log.write(result.stdout + result.stderr)
    groups = {}
    for name, total in re.findall(r"^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+\S+\s+\S+\s+\S+\s+(\S+)",
                                  result.stdout, re.M):
        groups[name] = float(total)
    annotated = re.search(r"^vcd\s+(\d+)", result.stdout, re.M)
    unannotated = re.search(r"^unannotated\s+(\d+)", result.stdout, re.M)
    if result.returncode != 0 or "Total" not in groups or "Macro" not in groups:
        fail(f"no power report for {test}, see {log.name}")
    cells = groups["Total"] - groups["Macro"] - groups.get("Pad", 0.0)
    if not annotated or not unannotated:
        fail(f"no activity annotation for {test}, see {log.name}")
    count = int(annotated.group(1))
    total = count + int(unannotated.group(1))
    share = f"{count} of {total} pins annotated, {100.0 * count / total:.1f}%"
    return cells, share, 100.0 * count / total


os.makedirs(work, exist_ok=True)
binary = build()
found = {}
for test in ("workload", "idle"):
    vcd, start, end = simulate(binary, test)
    cells, share, annotated = power(vcd, test)
    found[test] = (cells, start, end, share, annotated)
if found["workload"][0] <= 0:
    fail("no standard-cell power under workload")
ratio = 100.0 * found["idle"][0] / found["workload"][0]
print("idle power: standard cells %.3f mW idle (%.0f to %.0f ns, %s) against %.3f mW under workload "
      "(%.0f to %.0f ns, %s), ratio %.1f%% (limit %.0f%%; SS, macros excluded)"
      % (found["idle"][0] * 1e3, found["idle"][1], found["idle"][2], found["idle"][3],
         found["workload"][0] * 1e3, found["workload"][1], found["workload"][2], found["workload"][3],
         ratio, limit_percent))
# Power from default activity measures nothing, so a thin annotation fails.
thin = [test for test in found if found[test][4] < least_annotated_percent]
if thin:
    print(f"idle_power_ratio: FAIL activity reaches under {least_annotated_percent:.0f}% of pins in {' and '.join(thin)}")
    sys.exit(1)
if ratio > limit_percent:
    print(f"idle_power_ratio: FAIL {ratio:.1f}% over {limit_percent:.0f}%")
    sys.exit(1)
print(f"idle_power_ratio: PASS {ratio:.1f}%")
