#!/usr/bin/env python3
"""Patch points of the edge ECO by random simulation."""

import argparse
import random
import re
import sys

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from walk_cone import read_lef_pins, read_netlist  # noqa: E402

VECTORS = 4096
MASK = (1 << VECTORS) - 1
TRACKER = "u_core.u_track."


def read_functions(path):
    """Return {cell: {output pin: python expression}} from a Liberty file."""
    functions = {}
    cell = pin = None
    for line in open(path):
        match = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
        if match:
            cell = match.group(1)
            functions[cell] = {}
            continue
        match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
        if match and cell and pin:
            text = match.group(1)
            expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
            expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression)
            functions[cell][pin] = expression
    return functions


class Netlist:
    """A flat gate netlist evaluated on random vectors, one bit of an integer per vector."""

    def __init__(self, path, functions, lef):
        self.ports, self.instances = read_netlist(path)
        self.functions = functions
        self.lef = lef
        self.index()

    def index(self):
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in self.instances.items():
            directions = self.lef.get(master, ["", {}])[1]
            for pin, net in pins.items():
                if directions.get(pin) == "OUTPUT":
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def is_leaf(self, name):
        master = self.instances[name][0]
        outputs = self.functions.get(master)
        if not outputs:
            return True
        return any(expression in ("v['IQ']", "v['IQN']") or "int_GATE" in expression
                   for expression in outputs.values())

    def patch(self, path):
        """Apply a change list: 'gate NAME MASTER PIN=NET ...' adds a gate, 'move NAME PIN NET' rewires a pin."""
        for line in open(path):
            words = line.split("#")[0].split()
            if not words:
                continue
            if words[0] == "gate":
                pins = dict(word.split("=", 1) for word in words[3:])
                self.instances[words[1]] = (words[2], pins)
            elif words[0] == "move":
                name, pin, net = words[1:]
                if name not in self.instances or pin not in self.instances[name][1]:
                    sys.exit(f"edge_points: the patch moves {name}/{pin}, which the netlist lacks")
                self.instances[name][1][pin] = net
            elif words[0] in ("spare", "tie", "cut"):
                continue
            else:
                sys.exit(f"edge_points: unknown patch line: {line.strip()}")
        self.index()

    def evaluate(self, nets, leaf_value):
        """Return {net: signature} for the given nets and their fan-in."""
        values = {}
        stack = list(nets)
        while stack:
            net = stack[-1]
            if net in values:
                stack.pop()
                continue
            if net in ("1'b0", "1'h0"):
                values[net] = 0
            elif net in ("1'b1", "1'h1"):
                values[net] = MASK
            elif net not in self.driver:
                values[net] = leaf_value(("port", net))
            else:
                name, pin = self.driver[net]
                master, pins = self.instances[name]
                if self.is_leaf(name):
                    values[net] = leaf_value((name, pin))
                else:
                    inputs = [pins[p] for p in pins if p != pin and pins[p] not in values
                              and self.lef.get(master, ["", {}])[1].get(p) != "OUTPUT"]
                    if inputs:
                        stack.extend(inputs)
                        continue
                    expression = self.functions[master][pin]
                    v = {p: values[pins[p]] for p in pins if pins[p] in values}
                    for p in re.findall(r"v\['(\w+)'\]", expression):
                        if p not in v:
                            sys.exit(f"edge_points: {name} ({master}) has no net on pin {p}")
                    values[net] = eval(expression) & MASK
            stack.pop()
        return values


def register_name(instance):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", instance)


# RTL values of the 1.2 tracker's decision, from the registers that feed it
def tracker_vectors(seed):
    """Return a list of dicts of RTL fields, biased toward the edges and the skip."""
    generator = random.Random(seed)
    vectors = []
    for _ in range(VECTORS):
        first = generator.choice([generator.randint(-32, 31), generator.randint(22, 31), generator.randint(-32, -23)])
        walk = generator.randint(0, 15)
        known = [generator.randint(0, 1), generator.randint(0, 1)]
        down = [generator.randint(0, 1), generator.randint(0, 1)]
        page = generator.randint(0, 255)
        d = -1 if known[page & 1] and down[page & 1] else 1
        choice = generator.random()
        if choice < 0.3:
            position = walk + generator.randint(0, 1)
            current = max(-32, min(31, first + walk_delta(position, d)))
        elif choice < 0.5:
            current = generator.choice([31, -32, first + generator.randint(-2, 2)])
        else:
            current = generator.randint(-32, 31)
        current = max(-32, min(31, current))
        failed = generator.random() < 0.5
        total = generator.choice([generator.randint(0, 16), generator.randint(11, 16)])
        e10 = generator.randint(0, total)
        e01 = generator.randint(0, total - e10)
        parity = min(31, total - e10 - e01)
        vectors.append(dict(first=first, current=current, walk=walk, known=known, down=down, page=page,
                            failed=failed, errors_10=e10, errors_01=e01, errors_parity=parity,
                            rereads=generator.randint(0, 15), limit=generator.randint(0, 15),
                            done=generator.randint(0, 1), keep=generator.randint(0, 1)))
    return vectors


def walk_delta(position, d):
    position %= 16
    size = position // 2 + 1
    return size * d if position % 2 == 0 else -size * d


def saturate(value):
    return max(-32, min(31, value))


def decide(x):
    """The 1.2 tracker's decision signals of one vector, and 1.4's changed ones."""
    total = x["errors_10"] + x["errors_01"] + x["errors_parity"]
    good = not x["failed"] and total <= 12
    heavy = not x["failed"] and total > 12
    under = x["rereads"] < x["limit"]
    step_down = x["errors_10"] >= x["errors_01"]
    d = -1 if x["known"][x["page"] & 1] and x["down"][x["page"] & 1] else 1
    entry = x["first"] + walk_delta(x["walk"], d)
    following = x["first"] + walk_delta(x["walk"] + 1, d)
    heavy_sum = x["current"] + (-1 if step_down else 1)
    cur = x["current"]
    s = dict(good=good, heavy=heavy, under_limit=under, step_down=step_down,
             walk_eq=saturate(entry) == cur, walk_over=entry > 31, walk_under=entry < -32,
             walk_beyond=entry != saturate(entry), next_eq=saturate(following) == cur,
             next_over=following > 31, next_under=following < -32, next_beyond=following != saturate(following),
             heavy_over=heavy_sum > 31, heavy_under=heavy_sum < -32, heavy_edge=heavy_sum != saturate(heavy_sum),
             reread_now=bool(x["done"]) and not good and under)
    s["reread_ready"] = not good and under
    s["keep_now"] = heavy and under
    s["retry_now"] = bool(x["failed"]) and under
    s["heavy_or_failed_under"] = (heavy or bool(x["failed"])) and under
    cur_bits = cur & 63
    for k in range(1, 6):
        low = (1 << k) - 1
        s[f"cur_low_ones_{k}"] = (cur_bits & low) == low
        s[f"cur_low_ones_{k}_up"] = (cur_bits & low) == low and not step_down
    s["cur_is_31"] = cur == 31
    s["cur_is_m32"] = cur == -32
    s["walk_skip"] = s["walk_eq"]
    s["walk_skip_edge"] = s["walk_eq"] or s["walk_beyond"]
    s["next_skip_edge"] = s["next_eq"] or s["next_beyond"]
    s["walk_away"] = s["walk_eq"] and s["next_beyond"]
    s["away_down"] = s["next_over"]
    s["reread_room"] = under and not (heavy and s["heavy_edge"])
    s["heavy_outward"] = heavy and s["heavy_edge"]
    for bit in range(6):
        s[f"walk_offset[{bit}]"] = (saturate(entry) >> bit) & 1
        s[f"next_offset[{bit}]"] = (saturate(following) >> bit) & 1
        s[f"heavy_target[{bit}]"] = (saturate(heavy_sum) >> bit) & 1
        target = saturate(heavy_sum) if heavy else saturate(following) if s["walk_eq"] else saturate(entry)
        s[f"target[{bit}]"] = (target >> bit) & 1
        s[f"skip_target[{bit}]"] = ((saturate(following) if s["walk_eq"] else saturate(entry)) >> bit) & 1
        s[f"away_offset[{bit}]"] = ((cur - 1 if s["away_down"] else cur + 1) >> bit) & 1
    return s


def leaf_values(vectors):
    """Return {register bit: signature} for the fields of the vectors."""
    fields = {}

    def put(name, bit_of):
        value = 0
        for index, x in enumerate(vectors):
            if bit_of(x):
                value |= 1 << index
        fields[name] = value

    for bit in range(6):
        put(f"u_core.u_dec.tag_first[{bit}]", lambda x, b=bit: (x["first"] >> b) & 1)
        put(f"u_core.u_dec.tag_current[{bit}]", lambda x, b=bit: (x["current"] >> b) & 1)
    for bit in range(4):
        put(f"u_core.u_dec.tag_walk[{bit}]", lambda x, b=bit: (x["walk"] >> b) & 1)
        put(f"u_core.u_dec.tag_rereads[{bit}]", lambda x, b=bit: (x["rereads"] >> b) & 1)
        put(f"u_core.u_ring.retry_limit[{bit}]", lambda x, b=bit: (x["limit"] >> b) & 1)
    for bit in range(8):
        put(f"u_core.u_dec.tag_page[{bit}]", lambda x, b=bit: (x["page"] >> b) & 1)
    for bit in range(5):
        for field in ("errors_10", "errors_01", "errors_parity"):
            put(f"u_core.u_chien.{field}[{bit}]", lambda x, b=bit, f=field: (x[f] >> b) & 1)
    for bit in range(2):
        put(f"u_core.u_track.direction_known[{bit}]", lambda x, b=bit: x["known"][b])
        put(f"u_core.u_track.direction_down[{bit}]", lambda x, b=bit: x["down"][b])
    put("u_core.u_chien.failed", lambda x: x["failed"])
    put("u_core.u_chien.done", lambda x: x["done"])
    put("u_core.u_dec.tag_keep", lambda x: x["keep"])
    return fields


# Values of the NAND bus engine's registers, biased toward the end of an SDR data output
def bus_fields(seed):
    """Return {register bit: signature} for state, sub and count of the bus engine."""
    generator = random.Random(seed)
    values = {"state": [], "sub": [], "count": []}
    for _ in range(VECTORS):
        values["state"].append(6 if generator.random() < 0.5 else generator.randint(0, 7))
        values["sub"].append(generator.randint(5, 7) if generator.random() < 0.5 else generator.randint(0, 7))
        values["count"].append(generator.choice([0, 0, 1, generator.randint(0, 1023)]))
    fields = {}
    for name, width in (("state", 3), ("sub", 3), ("count", 10)):
        for bit in range(width):
            value = 0
            for index, x in enumerate(values[name]):
                if (x >> bit) & 1:
                    value |= 1 << index
            fields[f"u_core.u_seq.u_bus.{name}[{bit}]"] = value
    return fields


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--compare", help="netlist whose tracker registers are compared with the first")
    parser.add_argument("--patch", help="change list applied to the first netlist")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--registers", default=r"u_core\.u_track\.")
    parser.add_argument("--seed", type=int, default=14)
    args = parser.parse_args()

    functions = read_functions(args.liberty)
    lef = read_lef_pins(args.lef)
    vectors = tracker_vectors(args.seed)
    fields = leaf_values(vectors)
    fields.update(bus_fields(args.seed + 2))
    others = random.Random(args.seed + 1)
    extra = {}

    # Give the tracker's fields their values and every other leaf a random one
    def leaf_value(key):
        kind, pin = key
        if kind != "port":
            name = register_name(kind)
            if name in fields:
                # A register that resets to 1 is a reset flip-flop between two inverters
                inverted = (pin != "Q") != bool(re.search(r"\$_DFFE?_[PN][PN]1", kind))
                return (~fields[name] & MASK) if inverted else fields[name]
        if key not in extra:
            extra[key] = others.getrandbits(VECTORS)
        return extra[key]

    first = Netlist(args.netlist, functions, lef)
    print(f"edge_points: {args.netlist}: {len(first.instances)} instances")
    if args.patch:
        first.patch(args.patch)
        print(f"edge_points: applied {args.patch}")
    used = set()
    for name in first.instances:
        if first.is_leaf(name) and register_name(name) in fields:
            used.add(register_name(name))
    missing = sorted(set(fields) - used)
    if missing:
        print(f"edge_points: fields with no register in the netlist: {' '.join(missing)}")

    # Find the tracker's registers and their data pins
    def data_nets(netlist):
        result = {}
        for name, (master, pins) in netlist.instances.items():
            if re.match(args.registers, name) and netlist.is_leaf(name) and "D" in pins:
                result[register_name(name)] = pins["D"]
        return result

    registers = data_nets(first)
    values = first.evaluate(list(registers.values()), leaf_value)
    print(f"edge_points: {len(registers)} registers, {len(values)} nets in their fan-in")

    # Compare the registers' next state with the other netlist
    if args.compare:
        second = Netlist(args.compare, functions, lef)
        other_registers = data_nets(second)
        other_values = second.evaluate(list(other_registers.values()), leaf_value)
        changed = 0
        for name in sorted(set(registers) | set(other_registers)):
            if name not in registers or name not in other_registers:
                print(f"register {name}: only in {'the second' if name in other_registers else 'the first'}")
                changed += 1
                continue
            difference = values[registers[name]] ^ other_values[other_registers[name]]
            if difference:
                print(f"register {name}: differs in {bin(difference).count('1')} of {VECTORS} vectors")
                changed += 1
        print(f"edge_points: {changed} registers differ")
        return 1 if changed else 0

    # Name the nets that carry each decision signal, or its complement
    signals = [decide(x) for x in vectors]
    by_value = {}
    for net, value in values.items():
        by_value.setdefault(value, []).append((net, ""))
        by_value.setdefault(~value & MASK, []).append((net, "~"))
    for signal in signals[0]:
        value = 0
        for index, s in enumerate(signals):
            if s[signal]:
                value |= 1 << index
        matches = by_value.get(value, [])
        count = bin(value).count("1")
        text = []
        for net, sense in matches[:8]:
            driver = first.driver.get(net)
            master = first.instances[driver[0]][0] if driver else "leaf"
            text.append(f"{sense}{net}({master},{len(first.loads.get(net, []))})")
        print(f"signal {signal} ({count} of {VECTORS} set): {' '.join(text) if text else 'no net'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
