# Scan chains of a stitched layout

from collections import deque

import layout_reader as layout

# Scan ports of the specification
SCAN_CHAINS = 4
SCAN_IN = "host_data[{}]"
SCAN_OUT_OFFSET = 4


class Netlist:
    def __init__(self, design, library):
        self.design = design
        self.library = library
        self.net_of = layout.net_index(design)
        self.pins_of = {}
        for (instance, pin), net in self.net_of.items():
            self.pins_of.setdefault(instance, {})[pin] = net

    def master(self, instance):
        return self.library.macro(self.design.components[instance].master)

    def loads(self, net):
        for instance, pin in self.design.nets.get(net, []):
            if instance == "PIN" or instance not in self.design.components:
                continue
            macro = self.master(instance)
            if pin in macro.pins and macro.pins[pin].direction == "INPUT":
                yield instance, pin

    def driver(self, net):
        for instance, pin in self.design.nets.get(net, []):
            if instance == "PIN" or instance not in self.design.components:
                continue
            macro = self.master(instance)
            if pin in macro.pins and macro.pins[pin].direction == "OUTPUT":
                return instance, pin
        return None

    def outputs(self, instance):
        macro = self.master(instance)
        return [net for pin, net in self.pins_of.get(instance, {}).items()
                if pin in macro.pins and macro.pins[pin].direction == "OUTPUT" and macro.pins[pin].use == "SIGNAL"]

    def is_core(self, instance):
        return self.master(instance).kind.split()[:1] == ["CORE"]

    def is_sequential(self, instance):
        return any(pin in self.master(instance).pins for pin in ("CLK", "GATE", "GATE_N"))

    def is_buffer(self, instance):
        macro = self.master(instance)
        if not self.is_core(instance) or self.is_sequential(instance):
            return False
        return len(macro.signal_pins("INPUT")) == 1 and len(macro.signal_pins("OUTPUT")) == 1

    def is_logic(self, instance):
        return self.is_core(instance) and not self.is_sequential(instance)

    def reach(self, nets, through, depth, wanted):
        """Follow nets forward through the cells that 'through' accepts, up to 'depth' cells, and
        return the loads that 'wanted' accepts, each with the cells passed."""
        found = []
        queue = deque((net, ()) for net in nets)
        seen = set(nets)
        while queue:
            net, passed = queue.popleft()
            for instance, pin in self.loads(net):
                if wanted(instance, pin):
                    found.append((instance, pin, passed))
                elif len(passed) < depth and through(instance):
                    for out in self.outputs(instance):
                        if out not in seen:
                            seen.add(out)
                            queue.append((out, passed + (instance,)))
        return found

    def pad_of_port(self, port):
        info = self.design.ports.get(port)
        if info is None:
            raise layout.CheckError(f"the DEF has no port {port}")
        for instance, pin in self.design.nets.get(info["net"], []):
            if pin == "pad" and instance in self.design.components and \
                    self.master(instance).kind.split()[:1] == ["PAD"]:
                return instance
        raise layout.CheckError(f"port {port} has no pad")

    def port_of_pad(self, instance):
        net = self.pins_of.get(instance, {}).get("pad")
        for port, info in self.design.ports.items():
            if info["net"] == net:
                return port
        return None

    def source(self, net, depth=256):
        """Follow a net back through buffers to its first driver that is not a buffer."""
        passed = 0
        while True:
            driver = self.driver(net)
            if driver is None or not self.is_buffer(driver[0]) or passed >= depth:
                return driver, passed
            inputs = [self.pins_of[driver[0]].get(pin.name) for pin in self.master(driver[0]).signal_pins("INPUT")]
            if not inputs or inputs[0] is None:
                return driver, passed
            net = inputs[0]
            passed += 1


    def clock_edge(self, instance):
        """The clock edge a flop takes, from the inverters between it and its clock's source."""
        net = self.pins_of.get(instance, {}).get("CLK")
        inverted = False
        for _ in range(256):
            driver = self.driver(net) if net else None
            if driver is None or not self.is_buffer(driver[0]):
                break
            if "inv" in self.design.components[driver[0]].master:
                inverted = not inverted
            inputs = [self.pins_of[driver[0]].get(pin.name) for pin in self.master(driver[0]).signal_pins("INPUT")]
            net = inputs[0] if inputs else None
        return "fall" if inverted else "rise"


class Trace:
    def __init__(self, netlist):
        self.netlist = netlist
        self.flops = []
        self.spares = []
        self.stitched = 0
        self.other_registers = 0
        self.chains = []
        self.owner = {}
        self.problems = []


def trace(design, library, spare_prefix=None):
    """Follow each chain from its scan input pad, flop by flop, to its scan output pad."""
    netlist = Netlist(design, library)
    result = Trace(netlist)
    scan_flops = sorted(name for name, component in design.components.items()
                        if library.macros.get(component.master) is not None
                        and {"SCD", "SCE"} <= set(library.macros[component.master].pins))
    # Spare flops stay off the chains, with their scan pins tied
    result.spares = [name for name in scan_flops if spare_prefix and name.startswith(spare_prefix)]
    result.flops = [name for name in scan_flops if name not in set(result.spares)]
    result.stitched = sum(1 for name in result.flops if netlist.pins_of.get(name, {}).get("SCD"))
    flop_set = set(scan_flops)
    result.other_registers = sum(1 for name in design.components
                                 if netlist.is_core(name) and netlist.is_sequential(name) and name not in flop_set)
    if not result.stitched:
        result.problems.append("the design has no stitched scan chains")
        return result
    scan_data = lambda instance, pin: pin == "SCD"
    outputs = [SCAN_IN.format(index + SCAN_OUT_OFFSET) for index in range(SCAN_CHAINS)]

    for chain in range(SCAN_CHAINS):
        port = SCAN_IN.format(chain)
        pad = netlist.pad_of_port(port)
        entry = netlist.pins_of.get(pad, {}).get("p2c")
        starts = netlist.reach([entry], netlist.is_logic, 16, scan_data) if entry else []
        if len(starts) != 1:
            result.problems.append(f"chain {chain}: {port} reaches {len(starts)} scan inputs")
            result.chains.append(None)
            continue
        members = [starts[0][0]]
        result.owner[starts[0][0]] = chain
        end = None
        while True:
            current = members[-1]
            following = netlist.reach(netlist.outputs(current), netlist.is_buffer, 16, scan_data)
            if len(following) > 1:
                result.problems.append(f"chain {chain}: {current} feeds {len(following)} scan inputs")
                break
            if not following:
                pads = netlist.reach(netlist.outputs(current), netlist.is_logic, 16,
                                     lambda instance, pin: pin == "c2p")
                ports = sorted({netlist.port_of_pad(instance) for instance, _, _ in pads} - {None})
                ends = [name for name in ports if name in outputs]
                end = ends[0] if len(ends) == 1 else None
                if end is None:
                    result.problems.append(f"chain {chain}: its last flop {current} reaches scan outputs "
                                           f"{ends or 'none'}")
                break
            successor = following[0][0]
            if successor in result.owner:
                result.problems.append(f"chain {chain}: {successor} is reached twice")
                break
            result.owner[successor] = chain
            members.append(successor)
        result.chains.append({"port": port, "members": members, "end": end})
    return result
