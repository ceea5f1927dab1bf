#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import subprocess
import sys


class Unparsed(Exception):
    pass


results = []


def check(name, body):
    try:
        faults, detail = body()
    except (Unparsed, OSError) as error:
        faults, detail = [str(error)], ""
    except Exception as error:
        faults, detail = [f"{type(error).__name__}: {error}"], ""
    status = "FAIL" if faults else "PASS"
    results.append(status)
    text = "; ".join(faults[:6]) if faults else detail
    if len(faults) > 6:
        text += f"; and {len(faults) - 6} more"
    print(f"check {name}: {status} {text}".rstrip())


def read(path):
    with open(path) as handle:
        return handle.read()


# ports of the RTL top, from its ANSI header
def rtl_ports(path):
    text = re.sub(r"//[^\n]*", "", read(path))
    match = re.search(r"\bmodule\s+coe\s*(?:#\s*\((.*?)\))?\s*\((.*?)\);", text, re.S)
    if not match:
        raise Unparsed(f"{path}: no header of module coe")
    parameters = {}
    for item in match.group(1).split(",") if match.group(1) else []:
        found = re.fullmatch(r"\s*parameter\s+(\w+)\s*=\s*(\d+)\s*", item)
        if not found:
            raise Unparsed(f"{path}: parameter not understood: {item.strip()}")
        parameters[found.group(1)] = int(found.group(2))
    ports = {}
    for item in match.group(2).split(","):
        found = re.fullmatch(r"\s*(input|output|inout)\s+wire\s*(?:\[([^:\]]+):([^\]]+)\])?\s*(\w+)\s*", item)
        if not found:
            raise Unparsed(f"{path}: port not understood: {item.strip()}")
        direction, high, low, name = found.groups()
        if high is None:
            ports[name] = (direction, None)
        else:
            ports[name] = (direction, (evaluate(high, parameters, path), evaluate(low, parameters, path)))
    return ports


def evaluate(expression, parameters, path):
    terms = re.findall(r"\s*([+-]?)\s*(\w+)\s*", expression)
    if not terms or "".join(sign + term for sign, term in terms) != re.sub(r"\s+", "", expression):
        raise Unparsed(f"{path}: range not understood: {expression}")
    total = 0
    for sign, term in terms:
        if term.isdigit():
            value = int(term)
        elif term in parameters:
            value = parameters[term]
        else:
            raise Unparsed(f"{path}: unknown parameter {term}")
        total += -value if sign == "-" else value
    return total


# ports of a netlist's top module, from its declarations
def netlist_ports(path):
    ports = {}
    with open(path) as handle:
        header = ""
        for line in handle:
            if line.startswith("//") or not line.strip():
                continue
            header += line
            if ";" in line:
                break
        match = re.fullmatch(r"\s*module\s+coe\s*\(([^;]*)\)\s*;\s*", header)
        if not match:
            raise Unparsed(f"{path}: no module coe at the top")
        listed = [name.strip() for name in match.group(1).split(",")]
        for line in handle:
            if not line.strip():
                continue
            found = re.fullmatch(r"\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*;\s*", line)
            if found:
                direction, high, low, name = found.groups()
                ports[name] = (direction, None if high is None else (int(high), int(low)))
            elif re.match(r"\s*(wire|assign|endmodule)\b|\s*\w+\s+\\?[\w\[\].$]+\s*\(", line):
                break
            else:
                raise Unparsed(f"{path}: line not understood in the port declarations: {line.strip()}")
    if sorted(listed) != sorted(ports):
        raise Unparsed(f"{path}: the port list and the declarations differ")
    return ports


# bits named NAME[INDEX] gathered into buses
def gather(bits, what):
    ports = {}
    for name, direction in bits.items():
        found = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, index = (found.group(1), int(found.group(2))) if found else (name, None)
        entry = ports.setdefault(base, [set(), set()])
        entry[0].add(direction)
        entry[1].add(index)
    gathered = {}
    for base, (directions, indices) in ports.items():
        if len(directions) != 1:
            raise Unparsed(f"{what}: bits of {base} differ in direction")
        if indices == {None}:
            gathered[base] = (directions.pop(), None)
        elif None in indices:
            raise Unparsed(f"{what}: {base} is both a bus and a single pin")
        elif indices != set(range(min(indices), max(indices) + 1)):
            raise Unparsed(f"{what}: bits of {base} are not contiguous")
        else:
            gathered[base] = (directions.pop(), (max(indices), min(indices)))
    return gathered


# a LEF abstract of one macro
def lef_macro(path):
    statements = []
    for number, line in enumerate(read(path).splitlines(), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        if not line.endswith(";") and not re.fullmatch(r"(MACRO|PIN|END|PORT|OBS|UNITS)\b.*", line):
            raise Unparsed(f"{path} line {number}: not understood: {line}")
        statements.append((number, line.rstrip(";").split()))
    macro = {"pins": {}, "obs": set(), "obs_rects": [], "size": None, "class": None}
    stack = []
    pin = None
    layer = None
    for number, words in statements:
        keyword = words[0]
        where = stack[-1] if stack else "top"
        if keyword == "END":
            if not stack:
                if words[1:] == ["LIBRARY"]:
                    continue
                raise Unparsed(f"{path} line {number}: END without a block")
            stack.pop()
            layer = None
        elif where == "top" and keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
            continue
        elif where == "top" and keyword == "UNITS":
            stack.append("units")
        elif where == "units" and keyword == "DATABASE":
            continue
        elif where == "top" and keyword == "MACRO":
            if words[1:] != ["coe"]:
                raise Unparsed(f"{path} line {number}: macro {' '.join(words[1:])}, not coe")
            stack.append("macro")
        elif where == "macro" and keyword in ("FOREIGN", "ORIGIN", "SYMMETRY", "SITE"):
            continue
        elif where == "macro" and keyword == "CLASS":
            macro["class"] = " ".join(words[1:])
        elif where == "macro" and keyword == "SIZE" and len(words) == 4 and words[2] == "BY":
            macro["size"] = (float(words[1]), float(words[3]))
        elif where == "macro" and keyword == "PIN" and len(words) == 2:
            pin = macro["pins"].setdefault(words[1], {"direction": None, "use": None, "shapes": []})
            stack.append("pin")
        elif where == "pin" and keyword == "DIRECTION":
            pin["direction"] = words[1]
        elif where == "pin" and keyword == "USE":
            pin["use"] = words[1]
        elif where == "pin" and (keyword == "SHAPE" or keyword.startswith("ANTENNA")):
            continue
        elif where == "pin" and keyword == "PORT":
            stack.append("port")
        elif where in ("port", "obs") and keyword == "LAYER":
            layer = words[1]
            if where == "obs":
                macro["obs"].add(layer)
        elif where == "port" and keyword == "RECT" and len(words) == 5 and layer:
            pin["shapes"].append((layer, tuple(float(value) for value in words[1:])))
        elif where == "obs" and keyword == "RECT" and len(words) == 5 and layer:
            macro["obs_rects"].append((layer, tuple(float(value) for value in words[1:])))
        elif where == "macro" and keyword == "OBS":
            stack.append("obs")
        else:
            raise Unparsed(f"{path} line {number}: not understood in {where}: {' '.join(words)}")
    if stack:
        raise Unparsed(f"{path}: ends inside a {stack[-1]} block")
    return macro


# Liberty as nested groups; each group is (name, arguments, attributes, groups)
liberty_token = re.compile(r'\s+|/\*.*?\*/|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


def liberty(path):
    text = read(path).replace("\\\n", " ")
    tokens, end = [], 0
    for match in liberty_token.finditer(text):
        if match.start() != end:
            break
        end = match.end()
        token = match.group()
        if token.strip() and not token.startswith("/*"):
            tokens.append(token)
    if end != len(text):
        raise Unparsed(f"{path}: not understood at character {end}")
    position = 0

    def expect(token):
        nonlocal position
        if position >= len(tokens) or tokens[position] != token:
            found = tokens[position] if position < len(tokens) else "the end"
            raise Unparsed(f"{path}: {token} expected at token {position}, found {found}")
        position += 1

    def arguments():
        nonlocal position
        expect("(")
        values = []
        while tokens[position] != ")":
            if tokens[position] != ",":
                values.append(tokens[position].strip('"'))
            position += 1
        position += 1
        return values

    def group_body():
        nonlocal position
        attributes, groups = {}, []
        while tokens[position] != "}":
            name = tokens[position]
            position += 1
            if tokens[position] == ":":
                position += 1
                attributes[name] = tokens[position].strip('"')
                position += 1
                expect(";")
            elif tokens[position] == "(":
                values = arguments()
                if tokens[position] == "{":
                    position += 1
                    inner_attributes, inner_groups = group_body()
                    expect("}")
                    groups.append((name, values, inner_attributes, inner_groups))
                else:
                    expect(";")
                    attributes[name] = values
            else:
                raise Unparsed(f"{path}: attribute or group expected at {name}")
        return attributes, groups

    try:
        name = tokens[position]
        position += 1
        values = arguments()
        expect("{")
        attributes, groups = group_body()
        expect("}")
    except IndexError:
        raise Unparsed(f"{path}: ends inside a group")
    if name != "library" or position != len(tokens):
        raise Unparsed(f"{path}: not one library group")
    return (name, values, attributes, groups)


def liberty_cell(path):
    library = liberty(path)
    types, templates = {}, {}
    cells = []
    for name, values, attributes, groups in library[3]:
        if name == "type":
            types[values[0]] = attributes
        elif name == "lu_table_template":
            templates[values[0]] = attributes
        elif name == "cell":
            cells.append((values[0], attributes, groups))
    if [cell[0] for cell in cells] != ["coe"]:
        raise Unparsed(f"{path}: cells {[cell[0] for cell in cells]}, not coe alone")
    ports, clocks, supplies = {}, {}, {}
    outputs = [0.0]
    for name, values, attributes, groups in cells[0][2]:
        for timing in timing_groups(name, groups):
            if timing[2].get("timing_type") in ("rising_edge", "falling_edge"):
                outputs += [float(number) for table in timing[3] if table[0] in ("cell_rise", "cell_fall")
                            for row in table[2]["values"] for number in row.split(",")]
        if name == "pg_pin":
            supplies[values[0]] = attributes.get("pg_type")
        elif name == "pin":
            ports[values[0]] = (attributes.get("direction"), None)
            for timing in (group for group in groups if group[0] == "timing"):
                kind = timing[2].get("timing_type", "")
                if kind.endswith("clock_tree_path"):
                    for table, table_values, table_attributes, _ in timing[3]:
                        index = table_attributes.get("index_1") or templates[table_values[0]]["index_1"]
                        first = (float(index[0].split(",")[0]), float(table_attributes["values"][0].split(",")[0]))
                        clocks.setdefault(values[0], {}).setdefault(kind, {})[table] = first
        elif name == "bus":
            bus_type = types.get(attributes.get("bus_type"))
            if bus_type is None:
                raise Unparsed(f"{path}: bus {values[0]} has no type")
            width = (int(bus_type["bit_from"]), int(bus_type["bit_to"]))
            if abs(width[0] - width[1]) + 1 != int(bus_type["bit_width"]):
                raise Unparsed(f"{path}: type of bus {values[0]} disagrees with its width")
            ports[values[0]] = (attributes.get("direction"), width)
    return library[2], ports, clocks, supplies, max(outputs)


def timing_groups(name, groups):
    found = [group for group in groups if group[0] == "timing"]
    if name == "bus":
        found += [timing for pin in groups if pin[0] == "pin" for timing in pin[3] if timing[0] == "timing"]
    return found


def compare(reference, other, what, directions):
    faults = []
    for name, (direction, width) in reference.items():
        if name not in other:
            faults.append(f"port {name}: missing from the {what}")
            continue
        other_direction, other_width = other[name]
        if directions.get(other_direction, other_direction) != direction:
            faults.append(f"port {name}: {direction} in the RTL, {other_direction} in the {what}")
        if other_width != width:
            faults.append(f"port {name}: width {shown(width)} in the RTL, {shown(other_width)} in the {what}")
    faults += [f"port {name}: in the {what}, not in the RTL" for name in other if name not in reference]
    return faults


def shown(width):
    return "1" if width is None else f"[{width[0]}:{width[1]}]"


# pin edges and layers of the floorplan, first match wins
EDGES = [
    ("west", ("rx_*", "lc_*"), {"M4", "M6"}),
    ("east", ("wr_*", "tx_*", "cpl_*"), {"M4", "M6"}),
    ("north", ("h*", "core_clk", "core_rst_n", "scan_*", "test_mode"), {"M5", "M7"}),
]


def planned_edge(name):
    for edge, patterns, layers in EDGES:
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
            return edge, layers
    return None, None


def edge_of(box, width, height):
    left, bottom, right, top = box
    touches = [edge for edge, flag in (("west", left == 0), ("east", abs(right - width) < 5e-4),
                                       ("south", bottom == 0), ("north", abs(top - height) < 5e-4)) if flag]
    return touches[0] if len(touches) == 1 else None


def die_area(path):
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            found = re.match(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", line)
            if found:
                left, bottom, right, top = (int(value) / units for value in found.groups())
                if (left, bottom) != (0, 0):
                    raise Unparsed(f"{path}: the die does not start at the origin")
                return right, top
            if line.startswith("COMPONENTS"):
                break
    raise Unparsed(f"{path}: no DIEAREA ahead of the components")


# the ports and the count of nets of a SPEF file
def spef_ports(path):
    with open(path, "rb") as handle:
        text = handle.read()
    design = re.search(rb'^\*DESIGN\s+"([^"]*)"', text, re.M)
    if not design or design.group(1) != b"coe":
        raise Unparsed(f"{path}: no *DESIGN of coe")
    start = text.find(b"\n*PORTS\n")
    end = text.find(b"\n*D_NET ", start)
    if start < 0 or end < 0:
        raise Unparsed(f"{path}: no *PORTS ahead of the nets")
    directions = {"I": "input", "O": "output", "B": "inout"}
    bits = {}
    for line in text[start + 8:end].decode().splitlines():
        if not line.strip():
            continue
        found = re.fullmatch(r"(\S+)\s+([IOB])(\s+\*[CL].*)?", line.strip())
        if not found:
            raise Unparsed(f"{path}: port line not understood: {line.strip()}")
        bits[found.group(1)] = directions[found.group(2)]
    return bits, text.count(b"\n*D_NET ")


def placed_cells(path):
    counts, declared = {}, None
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                declared = int(line.split()[1])
                break
        for line in handle:
            if line.startswith("END COMPONENTS"):
                break
            found = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
            if found:
                counts[found.group(2)] = counts.get(found.group(2), 0) + 1
    if declared is None or sum(counts.values()) != declared:
        raise Unparsed(f"{path}: the components could not be counted")
    return counts


# the layout's top cell, its outline and every placed cell of the DEF in it
def check_gds(path, layout_path, size):
    import klayout.db
    layout = klayout.db.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != ["coe"]:
        return [f"top cells {tops}, not coe alone"], ""
    top = layout.top_cells()[0]
    counts = {}
    for instance in top.each_inst():
        name = layout.cell(instance.cell_index).name
        counts[name] = counts.get(name, 0) + instance.size()
    placed = placed_cells(layout_path)
    faults = [f"{master}: {count} in the DEF, {counts.get(master, 0)} in the GDS"
              for master, count in sorted(placed.items()) if counts.get(master, 0) != count]
    faults += [f"{name}: in the GDS, not placed in the DEF" for name in sorted(counts)
               if name not in placed and not name.startswith("VIA")]
    box = top.dbbox()
    if box.left < -5e-4 or box.bottom < -5e-4 or box.right > size[0] + 5e-4 or box.top > size[1] + 5e-4:
        faults.append(f"outline {box} reaches beyond the die")
    return faults, f"{sum(placed.values())} instances of {len(placed)} cells as placed in the DEF, outline {box}"


# SDC commands and the object queries they may hold
SDC_COMMANDS = {
    "current_design", "create_clock", "create_generated_clock", "group_path", "set_case_analysis",
    "set_clock_gating_check", "set_clock_groups", "set_clock_latency", "set_clock_sense", "set_clock_transition",
    "set_clock_uncertainty", "set_data_check", "set_disable_timing", "set_driving_cell", "set_false_path",
    "set_fanout_load", "set_ideal_network", "set_input_delay", "set_input_transition", "set_load",
    "set_logic_one", "set_logic_zero", "set_max_capacitance", "set_max_delay", "set_max_fanout",
    "set_max_transition", "set_min_delay", "set_min_pulse_width", "set_multicycle_path", "set_output_delay",
    "set_propagated_clock", "set_sense", "set_timing_derate", "set_units", "set_wire_load_mode",
}
SDC_QUERIES = {
    "all_clocks", "all_inputs", "all_outputs", "all_registers", "current_design", "get_cells", "get_clocks",
    "get_lib_cells", "get_lib_pins", "get_nets", "get_pins", "get_ports",
}


def sdc_commands(path):
    command, start = "", 0
    for number, line in enumerate(read(path).splitlines(), 1):
        if not command and (not line.strip() or line.lstrip().startswith("#")):
            continue
        if not command:
            start = number
        if line.endswith("\\"):
            command += line[:-1] + " "
            continue
        command += line
        yield start, command.strip()
        command = ""
    if command:
        raise Unparsed(f"{path}: ends inside a command")


# faults of one command: words outside the SDC, variables, paths and unbalanced text
def sdc_faults(command):
    faults = []
    depth, brackets, word, quoted = 0, [], "", False
    words = []
    index = 0
    while index < len(command):
        character = command[index]
        if character == "\\":
            word += command[index:index + 2]
            index += 2
            continue
        if depth:
            if character == "{":
                depth += 1
            elif character == "}":
                depth -= 1
            word += character
        elif character == "{":
            depth = 1
            word += character
        elif character == '"':
            quoted = not quoted
        elif character == "$":
            faults.append("a variable")
        elif character == "[":
            brackets.append(len(words))
            match = re.match(r"\[\s*(\w+)", command[index:])
            if not match or match.group(1) not in SDC_QUERIES:
                faults.append(f"a command inside brackets ({match.group(1) if match else '?'})")
        elif character == "]":
            if not brackets:
                faults.append("an unbalanced bracket")
            else:
                brackets.pop()
        elif character in " \t" and not quoted:
            if word:
                words.append(word)
            word = ""
        elif character == ";":
            faults.append("two commands on one line")
        else:
            word += character
        index += 1
    if word:
        words.append(word)
    if depth or brackets or quoted:
        faults.append("unbalanced braces, brackets or quotes")
    if not words or words[0] not in SDC_COMMANDS:
        faults.append(f"{words[0] if words else 'nothing'} is no SDC command")
    for word in words:
        text = word.strip("{}")
        if text.startswith("/") or "/opt/" in text or "/work/" in text or "/build/" in text or "/home/" in text:
            faults.append(f"a path ({text})")
    return faults


def check_sdc_text(path):
    faults, clocks, count = [], set(), 0
    for number, command in sdc_commands(path):
        count += 1
        for fault in sdc_faults(command):
            faults.append(f"{os.path.basename(path)} line {number}: {fault}: {command[:60]}")
        found = re.match(r"create_clock\s+-name\s+(\w+)\b.*\[get_ports\s+\{?(\w+)\}?\]", command)
        if found and found.group(1) == found.group(2):
            clocks.add(found.group(1))
    for clock in ("core_clk", "hclk"):
        if clock not in clocks:
            faults.append(f"{os.path.basename(path)}: no clock {clock} on its own port")
    return faults, f"{count} commands, every value resolved"


# each mode's constraints read on the netlist in a fresh timer session; any warning or error fails
def sdc_sessions(views, libraries, work, modes):
    os.makedirs(work, exist_ok=True)
    runs = {}
    for mode in modes:
        script = os.path.join(work, f"read_{mode}.tcl")
        with open(script, "w") as handle:
            for library in libraries:
                handle.write(f"read_liberty {{{library}}}\n")
            handle.write('puts "libraries read"\n')
            handle.write(f"read_verilog {{{os.path.join(views, 'coe.v')}}}\nlink_design coe\n")
            handle.write(f"read_sdc {{{os.path.join(views, f'coe_{mode}.sdc')}}}\n")
            handle.write('puts "constraints read"\n')
        log = open(os.path.join(work, f"read_{mode}.log"), "w")
        runs[mode] = (subprocess.Popen(["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", script],
                                       stdout=log, stderr=subprocess.STDOUT), log)
    outcome = {}
    for mode, (process, log) in runs.items():
        try:
            status = process.wait(timeout=600)
        except subprocess.TimeoutExpired:
            process.kill()
            status = "a time-out"
        log.close()
        outcome[mode] = (status, read(log.name).splitlines())
    return outcome


def sdc_reading(mode, outcome):
    def body():
        status, lines = outcome[mode]
        # the kit's own Liberty warnings are left to the kit; from the netlist on, any warning fails
        start = lines.index("libraries read") if "libraries read" in lines else 0
        faults = [f"coe_{mode}.sdc: {line.strip()}" for number, line in enumerate(lines)
                  if re.match(r"\s*Error\b", line) or (number > start and re.match(r"\s*Warning\b", line))]
        if "libraries read" not in lines:
            faults.append(f"coe_{mode}.sdc: the timer did not read the libraries")
        if status != 0:
            faults.append(f"coe_{mode}.sdc: the timer ended with {status}")
        if "constraints read" not in lines:
            faults.append(f"coe_{mode}.sdc: the timer did not reach the end of its script")
        return faults, "read on the netlist without a warning"
    return body


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--views", required=True)
    parser.add_argument("--libs", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--same-abstract", help="a LEF abstract that this one must equal, pin for pin and shape for shape")
    arguments = parser.parse_args()
    views = arguments.views

    def view(name):
        path = os.path.join(views, name)
        if not os.path.isfile(path):
            raise OSError(f"missing view {path}")
        return path

    modes = ("func", "shift")
    corners = ("SS", "TT", "FF")
    libraries = arguments.libs.split()
    for library in libraries:
        if not os.path.isfile(library):
            print(f"check_views: FAIL cannot read {library}")
            return 1
    present = [mode for mode in modes if os.path.isfile(os.path.join(views, f"coe_{mode}.sdc"))]
    try:
        sessions = sdc_sessions(views, libraries, arguments.work, present)
    except OSError as error:
        print(f"check_views: FAIL the timer could not start: {error}")
        return 1

    reference = {}

    def rtl():
        reference.update(rtl_ports(arguments.rtl))
        return [], f"{len(reference)} ports of module coe"
    check("rtl", rtl)
    if not reference:
        print("check_views: FAIL the RTL ports could not be read")
        return 1

    def netlist(name, supplies):
        def body():
            ports = netlist_ports(view(name))
            faults = []
            for supply in ("VDD", "VSS"):
                if supplies and ports.pop(supply, (None,))[0] != "inout":
                    faults.append(f"{supply}: no inout supply port")
                elif not supplies and supply in ports:
                    faults.append(f"{supply}: a supply port in the netlist without supplies")
            faults += compare(reference, ports, "netlist", {})
            return faults, f"{len(ports)} ports agree with the RTL"
        return body
    check("netlist", netlist("coe.v", False))
    check("netlist-supplies", netlist("coe_pg.v", True))

    macro = {}

    def abstract():
        macro.update(lef_macro(view("coe.lef")))
        signals = {name: pin["direction"] for name, pin in macro["pins"].items()
                   if pin["use"] not in ("POWER", "GROUND")}
        directions = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}
        faults = compare(reference, gather(signals, "LEF"), "LEF", directions)
        if macro["class"] != "BLOCK":
            faults.append(f"class {macro['class']}, not BLOCK")
        return faults, f"{len(signals)} signal pins agree with the RTL"
    check("lef-ports", abstract)

    def size():
        if not macro:
            return ["the LEF could not be read"], ""
        width, height = die_area(arguments.layout)
        if macro["size"] is None:
            return ["the LEF has no SIZE"], ""
        if max(abs(macro["size"][0] - width), abs(macro["size"][1] - height)) > 5e-4:
            return [f"SIZE {macro['size'][0]} BY {macro['size'][1]}, die {width} by {height}"], ""
        return [], f"{width} by {height} um, as the die"
    check("lef-size", size)

    def edges():
        if not macro or macro["size"] is None:
            return ["the LEF could not be read"], ""
        width, height = macro["size"]
        faults, counts = [], {}
        for name, pin in sorted(macro["pins"].items()):
            if pin["use"] in ("POWER", "GROUND"):
                continue
            base = name.split("[")[0]
            planned, layers = planned_edge(base)
            if planned is None:
                faults.append(f"pin {name}: no edge is planned for it")
                continue
            if not pin["shapes"]:
                faults.append(f"pin {name}: no shape")
            for layer, box in pin["shapes"]:
                edge = edge_of(box, width, height)
                if edge != planned:
                    faults.append(f"pin {name}: on the {edge or 'no'} edge, planned on the {planned}")
                if layer not in layers:
                    faults.append(f"pin {name}: on {layer}, planned on {' or '.join(sorted(layers))}")
                if box[0] < 0 or box[1] < 0 or box[2] > width + 5e-4 or box[3] > height + 5e-4:
                    faults.append(f"pin {name}: outside the die")
            counts[planned] = counts.get(planned, 0) + 1
        detail = ", ".join(f"{counts.get(edge, 0)} {edge}" for edge, _, _ in EDGES) + ", none south"
        return faults, detail
    check("lef-edges", edges)

    def supplies():
        if not macro:
            return ["the LEF could not be read"], ""
        faults = []
        for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
            pin = macro["pins"].get(name)
            if pin is None or pin["use"] != use:
                faults.append(f"{name}: no {use.lower()} pin")
            elif not pin["shapes"] or {layer for layer, _ in pin["shapes"]} != {"M9"}:
                faults.append(f"{name}: shapes not on M9 alone")
        missing = [f"M{layer}" for layer in range(1, 10) if f"M{layer}" not in macro["obs"]]
        if missing:
            faults.append(f"no obstruction on {', '.join(missing)}")
        stripes = sum(len(macro["pins"].get(name, {"shapes": []})["shapes"]) for name in ("VDD", "VSS"))
        return faults, f"VDD and VSS on M9 ({stripes} stripes), obstructions on M1 to M9"
    check("lef-supplies", supplies)

    # a drop-in for another layout: its abstract, the other's, equal in size, class, pins, shapes and obstructions
    def same_abstract():
        if not macro:
            return ["the LEF could not be read"], ""
        other = lef_macro(arguments.same_abstract)
        faults = []
        for what in ("size", "class"):
            if macro[what] != other[what]:
                faults.append(f"{what} {macro[what]}, in {arguments.same_abstract} {other[what]}")
        for name in sorted(set(macro["pins"]) | set(other["pins"])):
            mine, theirs = macro["pins"].get(name), other["pins"].get(name)
            if mine is None or theirs is None:
                faults.append(f"pin {name} only in {'the other abstract' if mine is None else 'this abstract'}")
                continue
            for what in ("direction", "use"):
                if mine[what] != theirs[what]:
                    faults.append(f"pin {name}: {what} {mine[what]}, in the other {theirs[what]}")
            if sorted(mine["shapes"]) != sorted(theirs["shapes"]):
                faults.append(f"pin {name}: shapes differ")
        if sorted(macro["obs_rects"]) != sorted(other["obs_rects"]):
            faults.append("obstructions differ")
        shapes = sum(len(pin["shapes"]) for pin in macro["pins"].values())
        return faults, f"equal to {arguments.same_abstract}: {len(macro['pins'])} pins, {shapes} shapes, " \
                       f"{len(macro['obs_rects'])} obstructions"
    if arguments.same_abstract:
        check("lef-same", same_abstract)

    def layout():
        return check_gds(view("coe.gds"), arguments.layout, die_area(arguments.layout))
    check("gds", layout)

    nets = {}

    def parasitics(corner):
        def body():
            bits, nets[corner] = spef_ports(view(f"coe_{corner}.spef"))
            faults = compare(reference, gather(bits, "SPEF"), f"{corner} SPEF", {})
            return faults, f"{len(bits)} port bits agree with the RTL, {nets[corner]} nets"
        return body
    for corner in corners:
        check(f"spef-{corner}", parasitics(corner))

    insertion, clock_to_output = {}, {}

    def model(corner):
        def body():
            attributes, ports, clocks, supply_pins, clock_to_output[corner] = liberty_cell(view(f"coe_{corner}.lib"))
            faults = compare(reference, ports, f"{corner} Liberty", {})
            if supply_pins != {"VDD": "primary_power", "VSS": "primary_ground"}:
                faults.append(f"supply pins {supply_pins}")
            volts, degrees = attributes["nom_voltage"], attributes["nom_temperature"]
            if corner == "SS" and (float(volts), float(degrees)) != (0.63, 100.0):
                faults.append(f"SS at {volts} V and {degrees} C, not 0.63 V and 100 C")
            for clock in ("core_clk", "hclk"):
                paths = clocks.get(clock, {})
                if set(paths) != {"min_clock_tree_path", "max_clock_tree_path"} or \
                        not all("cell_rise" in paths[kind] for kind in paths):
                    faults.append(f"{clock}: no insertion delay")
                    continue
                insertion[(corner, clock)] = paths
            detail = f"{len(ports)} ports agree with the RTL, {volts} V {degrees} C"
            return faults, detail
        return body
    for corner in corners:
        check(f"liberty-{corner}", model(corner))

    def corner_order():
        faults, lines, transitions = [], [], set()
        for clock in ("core_clk", "hclk"):
            if not all((corner, clock) in insertion for corner in corners):
                return [f"{clock}: the insertion delays of every corner could not be read"], ""
            latest = [insertion[(corner, clock)]["max_clock_tree_path"]["cell_rise"][1] for corner in corners]
            transitions |= {insertion[(corner, clock)][kind]["cell_rise"][0] for corner in corners
                            for kind in ("min_clock_tree_path", "max_clock_tree_path")}
            if not latest[0] > latest[1] > latest[2]:
                faults.append(f"{clock}: insertion delays {latest} ps do not fall from SS to TT to FF")
            lines.append(f"{clock} " + ", ".join(
                f"{corner} {insertion[(corner, clock)]['min_clock_tree_path']['cell_rise'][1]:.1f}"
                f" to {insertion[(corner, clock)]['max_clock_tree_path']['cell_rise'][1]:.1f}" for corner in corners))
        # a view written with a slower corner loaded beside its own carries that corner's clock-to-output
        if not all(corner in clock_to_output for corner in corners):
            return faults + ["the clock-to-output delays of every corner could not be read"], ""
        latest = [clock_to_output[corner] for corner in corners]
        if not latest[0] > latest[1] > latest[2]:
            faults.append(f"longest clock-to-output {latest} ps does not fall from SS to TT to FF")
        lines.append("longest clock-to-output " + ", ".join(f"{corner} {clock_to_output[corner]:.1f}"
                                                             for corner in corners))
        shown_transitions = " or ".join(f"{transition:g}" for transition in sorted(transitions))
        return faults, f"rising insertion delay in ps at {shown_transitions} ps input transition: " + "; ".join(lines)
    check("liberty-corners", corner_order)

    for mode in modes:
        check(f"sdc-{mode}", lambda mode=mode: check_sdc_text(view(f"coe_{mode}.sdc")))
        if mode in sessions:
            check(f"sdc-{mode}-read", sdc_reading(mode, sessions))
        else:
            check(f"sdc-{mode}-read", lambda mode=mode: ([f"missing view coe_{mode}.sdc"], ""))

    failed = results.count("FAIL")
    if failed:
        print(f"check_views: FAIL {failed} of {len(results)} checks")
        return 1
    print(f"check_views: PASS {len(results)} checks")
    return 0


if __name__ == "__main__":
    sys.exit(main())
