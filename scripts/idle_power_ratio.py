#!/usr/bin/env python3
import argparse
import concurrent.futures
import json
import os
import re
import shlex
import shutil
import subprocess
import sys

root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
layout = os.path.abspath(os.environ.get("LAYOUT", os.path.join(root, "build", "coe")))
spef = os.path.abspath(os.environ.get("SPEF", os.path.join(root, "build", "signoff", "coe", "parasitics", "TT.spef")))
work = os.path.abspath(os.environ.get("WORK", os.path.join(root, "build", "idle-power")))
simulate = shlex.split(os.environ.get("SIMULATE", ""))
analyze = shlex.split(os.environ.get("ANALYZE", ""))
sdc = os.path.join(root, "constraints", "coe_func.sdc")
tests = ("workload", "idle")
limit_percent = 15.0
least_annotated_percent = 90.0
most_unextracted_percent = 1.0


class Failure(Exception):
    pass


def fail(detail):
    print(f"idle_power_ratio: FAIL {detail}")
    sys.exit(1)


def kit_files():
    with open(os.path.join(root, "design.json")) as handle:
        macros = json.load(handle)["macros"]
    liberty = os.path.join(platform, "lib", "NLDM")
    libraries = []
    for flavor in ("LVT", "SLVT"):
        for group, issue in (("AO", "211120.lib.gz"), ("INVBUF", "220122.lib.gz"), ("OA", "211120.lib.gz"),
                             ("SIMPLE", "211120.lib.gz"), ("SEQ", "220123.lib")):
            libraries.append(os.path.join(liberty, f"asap7sc7p5t_{group}_{flavor}_TT_nldm_{issue}"))
    libraries += [os.path.join(liberty, macro + ".lib") for macro in macros]
    lef = os.path.join(platform, "lef")
    lefs = [os.path.join(lef, name) for name in ("asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
                                                 "asap7sc7p5t_28_SL_1x_220121a.lef")]
    lefs += [os.path.join(lef, macro + ".lef") for macro in macros]
    return libraries, lefs


# the flow and the sign-off runs may rewrite the layout meanwhile, so the netlist,
# the layout and the parasitics are copied first
def snapshot():
    inputs = os.path.join(work, "inputs")
    sources = {"final.v": os.path.join(layout, "final.v"), "final.def": os.path.join(layout, "final.def"),
               "parasitics.spef": spef}
    for path in sources.values():
        if not os.path.isfile(path):
            fail("cannot read " + path)
    if os.path.getmtime(spef) < os.path.getmtime(sources["final.def"]):
        fail(f"the parasitics {spef} are older than the layout {sources['final.def']}")
    if abs(os.path.getmtime(sources["final.v"]) - os.path.getmtime(sources["final.def"])) > 600:
        fail(f"the netlist and the layout in {layout} were not written together")
    for folder in (inputs,) + tuple(os.path.join(work, test) for test in tests):
        shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(inputs)
    for name, path in sources.items():
        shutil.copyfile(path, os.path.join(inputs, name))
    return inputs


# with no window given, the bench runs alone to its own end
wrapper = """`timescale 1ns/1ps
module idle_power_top;
  coe_tb bench ();
  real start_ns;
  real end_ns;
  initial begin
    if ($value$plusargs("start_ns=%f", start_ns) && $value$plusargs("end_ns=%f", end_ns)) begin
      #(start_ns);
      $dumpfile("nets.vcd");
      $dumpvars(1, bench.dut);
      #(end_ns - start_ns);
      $finish;
    end
  end
endmodule
"""


def run(command, folder, log_name, timeout):
    log = os.path.join(folder, log_name)
    try:
        with open(log, "w") as handle:
            status = subprocess.call(command, cwd=folder, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise Failure(f"{command[0]} did not finish: {error}")
    with open(log) as handle:
        return status, handle.read(), log


def window(text, test, log):
    figures = dict(re.findall(r"^FIGURE (\S+) (\S+)", text, re.M))
    try:
        start = float(figures[f"{test}_start_ns"])
        end = float(figures[f"{test}_end_ns"])
    except (KeyError, ValueError):
        raise Failure(f"the {test} run printed no window, see {log}")
    if end <= start:
        raise Failure(f"the {test} window runs from {start:g} ns back to {end:g} ns, see {log}")
    return start, end


# the bench runs once in full on the netlist, to pass and to give its window, then
# again to the window's end with the core's nets dumped over the window
def simulate_test(test, inputs):
    folder = os.path.join(work, test)
    os.makedirs(folder)
    top = os.path.join(work, "idle_power_top.sv")
    netlist = os.path.join(inputs, "final.v")
    status, text, log = run(simulate + [netlist, top, f"+test={test}"], folder, "full.log", 3600)
    if status != 0 or "BENCH PASS" not in text or "BENCH FAIL" in text:
        raise Failure(f"the {test} run does not pass on the netlist, see {log}")
    start, end = window(text, test, log)
    status, text, log = run(simulate + [netlist, top, f"+test={test}", f"+start_ns={start:g}", f"+end_ns={end:g}"],
                            folder, "dump.log", 3600)
    if status != 0 or "BENCH FAIL" in text:
        raise Failure(f"the {test} run with the dump failed, see {log}")
    opened = re.search(rf"^FIGURE {test}_start_ns (\S+)", text, re.M)
    if not opened or float(opened.group(1)) != start:
        raise Failure(f"the {test} run with the dump did not open its window at {start:g} ns, see {log}")


def dump_span(vcd):
    try:
        with open(vcd, "rb") as handle:
            scale = None
            for line in handle:
                scale = scale or re.match(rb"\$timescale\s+(\d+)\s*(s|ms|us|ns|ps|fs)\s+\$end", line)
                if line.startswith(b"$enddefinitions"):
                    break
            first = handle.readline()
            handle.seek(max(0, os.path.getsize(vcd) - 65536))
            tail = handle.read().split(b"\n")
    except OSError as error:
        raise Failure(f"cannot read {vcd}: {error}")
    stamps = [line for line in tail if line.startswith(b"#")]
    if not scale or not first.startswith(b"#") or not stamps:
        raise Failure(f"{vcd} is not a complete dump")
    unit = int(scale.group(1)) * {b"s": 1e9, b"ms": 1e6, b"us": 1e3, b"ns": 1.0, b"ps": 1e-3, b"fs": 1e-6}[scale.group(2)]
    return int(first[1:]) * unit, int(stamps[-1][1:]) * unit


def check_dump(test):
    folder = os.path.join(work, test)
    log = os.path.join(folder, "full.log")
    if not os.path.isfile(log):
        raise Failure(f"no {test} run in {folder}")
    with open(log) as handle:
        start, end = window(handle.read(), test, log)
    vcd = os.path.join(folder, "nets.vcd")
    if not os.path.isfile(vcd):
        raise Failure(f"the {test} run wrote no activity")
    first, last = dump_span(vcd)
    if abs(first - start) > 0.001 or abs(last - end) > 0.001:
        raise Failure(f"the {test} activity covers {first:g} to {last:g} ns, and its window {start:g} to {end:g} ns")
    return start, end


# the power reader takes activity at cell pins only, while the dump holds nets, so each
# net's variable moves under its driver's instance with the driver's pin name; loads then
# take the driver's activity
power_script = r"""
foreach library {@LIBRARIES@} { read_liberty $library }
foreach lef {@LEFS@} { read_lef $lef }
read_def @LAYOUT@

# the extraction keeps '/' inside flat names and divides with '@DIVIDER@', so the reader
# divides with '@DIVIDER@' too until the parasitics are in
sta::set_path_divider @DIVIDER@
read_spef @SPEF@
sta::set_path_divider /
report_parasitic_annotation

# outputs left open, such as the spare cells', drive no wire, so they are no nets without parasitics
set open_outputs 0
foreach pin [get_pins -quiet -of_objects [get_cells -quiet *] -filter "direction==output"] {
  if {[get_nets -quiet -of_objects $pin] in {"" NULL}} {
    incr open_outputs
  }
}
puts "open outputs: $open_outputs"
read_sdc @SDC@
set_propagated_clock [all_clocks]

# driver pin of each net
proc plain {name} { string map {\\ {}} $name }
set drivers [dict create]
set sources [all_inputs]
foreach net [get_nets *] {
  foreach pin [get_pins -quiet -of_objects $net -filter "direction==output"] {
    lappend sources $pin
    set name [plain [get_full_name $pin]]
    set cut [string last / $name]
    dict set drivers [plain [get_full_name $net]] [list [string range $name 0 $cut-1] [string range $name $cut+1 end]]
  }
}

# the dump with each net's variable at its driver pin
set nets [open @NETS@ r]
set pins [open @PINS@ w]
fconfigure $nets -translation binary
fconfigure $pins -translation binary
set depth 0
set moved 0
set scopes [dict create]
while {[gets $nets line] >= 0} {
  set words [regexp -all -inline {\S+} $line]
  set key [lindex $words 0]
  if {$key eq "\$scope"} { incr depth }
  if {$key eq "\$var" && $depth == 3 && [llength $words] == 6 && [lindex $words 2] == 1} {
    set name [plain [lindex $words 4]]
    if {[dict exists $drivers $name]} {
      lassign [dict get $drivers $name] instance pin
      dict lappend scopes $instance "\$var wire 1 [lindex $words 3] $pin \$end"
      incr moved
      continue
    }
  }
  if {$key eq "\$upscope"} {
    if {$depth == 3} {
      dict for {instance lines} $scopes {
        puts $pins "\$scope module $instance \$end"
        puts $pins [join $lines \n]
        puts $pins "\$upscope \$end"
      }
    }
    incr depth -1
  }
  puts $pins $line
  if {$key eq "\$enddefinitions"} break
}
fcopy $nets $pins
close $nets
close $pins
puts "moved: $moved nets to their drivers"

read_vcd -scope idle_power_top/bench/dut @PINS@
file delete @PINS@
report_activity_annotation

# tie cells on the output ports stay out of the dump, whose ports are buses, and would
# otherwise take an input's default activity
foreach cell [get_cells -quiet -filter "ref_name=~TIELO*"] { set_power_activity -pins [get_pins -of_objects $cell] -density 0 -duty 0 }
foreach cell [get_cells -quiet -filter "ref_name=~TIEHI*"] { set_power_activity -pins [get_pins -of_objects $cell] -density 0 -duty 1 }

report_power -digits 6

# the reader drops the activity of pins on the macros' read nets, annotated or not, so
# those nets count as unannotated here
set measured 0
foreach source $sources {
  incr measured [expr {[lindex [get_property $source activity] 2] eq "vcd"}]
}
puts "annotated: $measured of [llength $sources] driven nets"
"""


def power(test, inputs):
    folder = os.path.join(work, test)
    libraries, lefs = kit_files()
    for path in libraries + lefs + [sdc]:
        if not os.path.isfile(path):
            raise Failure("cannot read " + path)
    parasitics = os.path.join(inputs, "parasitics.spef")
    with open(parasitics) as handle:
        divider = re.search(r"^\*DIVIDER (\S)", handle.read(4096), re.M)
    if not divider:
        raise Failure(f"{parasitics} names no divider")
    script = os.path.join(folder, "power.tcl")
    fields = {"@LIBRARIES@": " ".join(libraries), "@LEFS@": " ".join(lefs), "@LAYOUT@": os.path.join(inputs, "final.def"),
              "@DIVIDER@": divider.group(1), "@SPEF@": parasitics, "@SDC@": sdc,
              "@NETS@": os.path.join(folder, "nets.vcd"), "@PINS@": os.path.join(folder, "pins.vcd")}
    text = power_script
    for field, value in fields.items():
        text = text.replace(field, value)
    with open(script, "w") as handle:
        handle.write(text)
    status, text, log = run(analyze + [script],
                            folder, "power.log", 3600)
    groups = {}
    for name, total in re.findall(r"^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+\S+\s+\S+\s+\S+\s+(\S+)",
                                  text, re.M):
        groups[name] = float(total)
    unextracted = re.search(r"^Found (\d+) unannotated drivers", text, re.M)
    partly = re.search(r"^Found (\d+) partially unannotated drivers", text, re.M)
    open_outputs = re.search(r"^open outputs: (\d+)", text, re.M)
    annotated = re.search(r"^annotated: (\d+) of (\d+) driven nets", text, re.M)
    if status != 0 or "Total" not in groups or "Macro" not in groups or not annotated or \
            not unextracted or not partly or not open_outputs:
        raise Failure(f"no power report for {test}, see {log}")
    measured, driven = int(annotated.group(1)), int(annotated.group(2))
    return {
        "cells_w": groups["Total"] - groups["Macro"] - groups.get("Pad", 0.0),
        "annotated_percent": 100.0 * measured / max(driven, 1),
        "unextracted_percent": 100.0 * (int(unextracted.group(1)) + int(partly.group(1)) - int(open_outputs.group(1)))
        / max(driven, 1),
        "nets": driven,
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--power-only", action="store_true",
                        help="keep the inputs and activity already in the work folder")
    power_only = parser.parse_args().power_only

    if power_only:
        inputs = os.path.join(work, "inputs")
        for name in ("final.v", "final.def", "parasitics.spef"):
            if not os.path.isfile(os.path.join(inputs, name)):
                fail(f"no {name} in {inputs}")
    else:
        if not simulate:
            fail("no simulator command in SIMULATE")
        inputs = snapshot()
        with open(os.path.join(work, "idle_power_top.sv"), "w") as handle:
            handle.write(wrapper)

    if not analyze:
        fail("no power analysis command in ANALYZE")

    found = {}
    try:
        with concurrent.futures.ThreadPoolExecutor(len(tests)) as pool:
            if not power_only:
                list(pool.map(lambda test: simulate_test(test, inputs), tests))
            windows = dict(zip(tests, pool.map(check_dump, tests)))
            found = dict(zip(tests, pool.map(lambda test: power(test, inputs), tests)))
    except Failure as error:
        fail(str(error))
    except Exception as error:
        fail(f"the script stopped: {error!r}")

    idle = found["idle"]
    workload = found["workload"]
    if workload["cells_w"] <= 0:
        fail("no standard-cell power under workload")
    ratio = 100.0 * idle["cells_w"] / workload["cells_w"]
    for test in tests:
        start, end = windows[test]
        print(f"{test}: {found[test]['cells_w'] * 1e3:.3f} mW in standard cells over {start:g} to {end:g} ns, "
              f"{found[test]['annotated_percent']:.1f}% of {found[test]['nets']} driven nets annotated, "
              f"{found[test]['unextracted_percent']:.2f}% without full parasitics")
    verdict = "PASS"
    thin = [test for test in tests if found[test]["annotated_percent"] < least_annotated_percent]
    if thin:
        print(f"activity reaches under {least_annotated_percent:.0f}% of nets in {' and '.join(thin)}")
        verdict = "FAIL"
    bare = [test for test in tests if found[test]["unextracted_percent"] > most_unextracted_percent]
    if bare:
        print(f"over {most_unextracted_percent:.0f}% of nets lack parasitics in {' and '.join(bare)}")
        verdict = "FAIL"
    if ratio > limit_percent:
        print(f"the ratio is over {limit_percent:.0f}%")
        verdict = "FAIL"
    print(f"idle_power_ratio: {verdict} {ratio:.2f}% (idle {idle['cells_w'] * 1e3:.3f} mW, "
          f"workload {workload['cells_w'] * 1e3:.3f} mW)")
    sys.exit(0 if verdict == "PASS" else 1)


main()
