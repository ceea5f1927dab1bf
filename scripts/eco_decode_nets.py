#!/usr/bin/env python3
"""Usage: eco_decode_nets.py NETLIST LIBERTY..."""
import gzip
import random
import re
import sys

VECTORS = 4096
ALL = (1 << VECTORS) - 1

# signals that the ECO's change script reads, with the net it names and that net's polarity; a signal
# matches a net that equals it, or its inverse, in every vector
USED = {
    "base_high_match": ("\\u_regs/_0210_", 1),
    "format_low_fault": ("\\u_regs/_0218_", 1),
    "transfer_in_slot": ("\\u_regs/_0172_", 1),
    "errcnt_offset": ("\\u_regs/_0180_", 0),
    "fabric_read": ("\\u_regs/_0224_", 1),
    "region_errors": ("\\u_tracker/_16814_", 1),
    "decode_state": ("\\u_tracker/_05903_", 1),
    "word0": ("\\u_tracker/_05897_", 1),
    "word1": ("\\u_tracker/_05893_", 1),
    "word2": ("\\u_tracker/_06083_", 1),
    "word3": ("\\u_tracker/_06121_", 0),
    "word4": ("\\u_tracker/_06153_", 1),
}


def cell_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = [match for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text)]
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            outputs = re.findall(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?direction\s*:\s*output\s*;"
                                 r"[^{}]*?\sfunction\s*:\s*\"([^\"]+)\"", body, re.S)
            if outputs:
                functions[match.group(1)] = {pin: compile_function(function) for pin, function in outputs}
    return functions


def compile_function(expression):
    expression = expression.strip()
    if expression in ("0", "1"):
        value = ALL if expression == "1" else 0
        return lambda inputs: value
    text = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    text = re.sub(r"\b([A-Z]\w*)\b", lambda match: 'inputs["%s"]' % match.group(1), text)
    function = eval("lambda inputs: (%s)" % text)
    return lambda inputs: function(inputs) & ALL


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    cells = []
    for match in re.finditer(r"\n\s*(\w+)\s+(\\\S+\s|\S+)\s*\((.*?)\);", text, re.S):
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", match.group(3))}
        cells.append((match.group(1), match.group(2).strip(), pins))
    ports = re.findall(r"\n\s*input (?:\[(\d+):(\d+)\] )?(\w+);", text)
    return cells, ports


def pack(vectors, test):
    value = 0
    for index, vector in enumerate(vectors):
        if test(vector):
            value |= 1 << index
    return value


# random values, biased towards the decoded offsets so that each signal is true in many vectors
def random_vectors():
    vectors = []
    for _ in range(VECTORS):
        vector = {}
        base = random.getrandbits(16)
        high = base if random.random() < 0.8 else random.getrandbits(16)
        if random.random() < 0.15:
            high ^= 1 << random.randrange(16)
        low = random.getrandbits(8) << 8 if random.random() < 0.3 else 0
        choice = random.random()
        if choice < 0.4:
            low |= 0x40 | (random.randrange(8) << 2)
        elif choice < 0.6:
            low |= random.choice([0, 4, 8, 12])
        else:
            low |= random.getrandbits(8) & 0xFC
        if random.random() < 0.2:
            low |= random.getrandbits(2)
        if random.random() < 0.2:
            low |= 1 << 5
        vector["hbase"] = base
        vector["haddr"] = (high << 16) | low
        vector["hsize"] = 2 if random.random() < 0.85 else random.getrandbits(3)
        vector["hburst"] = 0 if random.random() < 0.85 else random.getrandbits(3)
        vector["htrans"] = random.getrandbits(2) | (2 if random.random() < 0.7 else 0)
        for name in ("hsel", "hready", "hresetn"):
            vector[name] = random.random() < 0.9
        vector["hwrite"] = random.random() < 0.5
        vector["error_out"] = random.random() < 0.2
        vector["ready_out"] = random.random() < 0.7
        vector["request_open"] = random.random() < 0.2
        choice = random.random()
        if choice < 0.5:
            address = (0x10 + random.randrange(8)) << 2
        elif choice < 0.7:
            address = random.getrandbits(8) & 0xFC
        else:
            address = random.getrandbits(16) & 0xFFFC
        if random.random() < 0.15:
            address ^= 1 << random.randrange(5, 16)
        vector["service_address"] = address
        vector["service_state"] = 1 if random.random() < 0.4 else random.getrandbits(5)
        vectors.append(vector)
    return vectors


def main():
    if len(sys.argv) < 3:
        print(__doc__)
        return 2
    random.seed(11)
    functions = cell_functions(sys.argv[2:])
    cells, ports = read_netlist(sys.argv[1])
    vectors = random_vectors()

    def port_value(name, bit):
        if name in ("hbase", "haddr", "hsize", "hburst", "htrans") and bit is not None:
            return pack(vectors, lambda vector: (vector[name] >> bit) & 1)
        if name in ("hsel", "hready", "hresetn", "hwrite"):
            return pack(vectors, lambda vector: vector[name])
        if name == "scan_en":
            return 0
        return random.getrandbits(VECTORS)

    def register_value(instance):
        name = instance.lstrip("\\").split("$")[0].replace("\\", "")
        for register in ("error_out", "ready_out", "request_open"):
            if name == "u_regs/" + register:
                return pack(vectors, lambda vector: vector[register])
        field = re.match(r"u_tracker/(service_address|service_state)\[(\d+)\]$", name)
        if field:
            bit = int(field.group(2))
            return pack(vectors, lambda vector: (vector[field.group(1)] >> bit) & 1)
        return random.getrandbits(VECTORS)

    values = {"1'h0": 0, "1'h1": ALL, "1'b0": 0, "1'b1": ALL}
    for high, low, name in ports:
        if high:
            for bit in range(int(low), int(high) + 1):
                values["%s[%d]" % (name, bit)] = port_value(name, bit)
        else:
            values[name] = port_value(name, None)
    gates = []
    for cell, instance, pins in cells:
        if cell.startswith("SDF") or cell.startswith("DFF"):
            values[pins["QN"]] = ALL ^ register_value(instance)
        elif cell in functions:
            gates.append((cell, pins))
    for match in re.finditer(r"\n\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", open(sys.argv[1]).read()):
        gates.append(("assign", {"A": match.group(2), "Y": match.group(1)}))

    # gates in any order, until no more can be evaluated; inputs that nothing evaluated (macros, clock gates) are random
    while gates:
        waiting = []
        for cell, pins in gates:
            outputs = {"Y": None} if cell == "assign" else functions[cell]
            inputs = {pin: net for pin, net in pins.items() if pin not in outputs}
            if all(net in values for net in inputs.values()):
                for pin, function in outputs.items():
                    if pin in pins:
                        if cell == "assign":
                            values[pins[pin]] = values[inputs["A"]]
                        else:
                            values[pins[pin]] = function({name: values[net] for name, net in inputs.items()})
            else:
                waiting.append((cell, pins))
        if len(waiting) == len(gates):
            for cell, pins in waiting:
                for net in pins.values():
                    values.setdefault(net, random.getrandbits(VECTORS))
        gates = waiting

    decode_slot = pack(vectors, lambda v: not (v["error_out"] and not v["ready_out"]) and not v["request_open"]
                       and v["hready"])
    transfer = pack(vectors, lambda v: v["hsel"] and (v["htrans"] >> 1) & 1 and v["hready"])
    format_ok = pack(vectors, lambda v: v["haddr"] >> 16 == v["hbase"] and v["hsize"] == 2
                     and v["haddr"] & 3 == 0 and v["hburst"] == 0)
    signals = {
        "format_ok": format_ok,
        "base_high_match": pack(vectors, lambda v: v["haddr"] >> 20 == v["hbase"] >> 4),
        "format_low_fault": pack(vectors, lambda v: (v["haddr"] >> 16) & 15 != v["hbase"] & 15 or v["hsize"] != 2
                                 or v["haddr"] & 3 != 0 or v["hburst"] != 0),
        "transfer_in_slot": decode_slot & transfer,
        "errcnt_offset": pack(vectors, lambda v: (v["haddr"] >> 8) & 0xFF == 0 and (v["haddr"] >> 6) & 3 == 1
                              and (v["haddr"] >> 2) & 0xF <= 4),
        "fabric_read": decode_slot & transfer & format_ok
        & pack(vectors, lambda v: (v["haddr"] >> 8) & 0xFF == 0 and v["haddr"] & 0xFF in (0, 4, 8, 12)
               and not v["hwrite"]),
        "region_errors": pack(vectors, lambda v: v["service_address"] >> 8 == 0
                              and 0x10 <= (v["service_address"] >> 2) & 0x3F <= 0x14),
        "decode_state": pack(vectors, lambda v: v["service_state"] == 1),
    }
    for word in range(5):
        signals["word%d" % word] = pack(vectors, lambda v, word=word: (v["service_address"] >> 2) & 7 == word)

    status = 0
    for name, value in signals.items():
        true = [net for net, net_value in values.items() if net_value == value]
        inverse = [net for net, net_value in values.items() if net_value == ALL ^ value]
        ones = bin(value).count("1")
        print("%-17s true in %4d of %d vectors; nets %s; inverted %s" % (name, ones, VECTORS,
              " ".join(true[:4]) or "none", " ".join(inverse[:4]) or "none"))
        if name in USED:
            net, polarity = USED[name]
            if net not in (true if polarity else inverse):
                print("eco_decode_nets: FAIL %s is not on %s%s" % (name, "" if polarity else "the inverse of ", net))
                status = 1
    print("eco_decode_nets: %s" % ("FAIL" if status else "PASS"))
    return status


if __name__ == "__main__":
    sys.exit(main())
