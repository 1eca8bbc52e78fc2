from netlist import Unreadable, evaluate_program

HOLD_GROUPS = {"test_mode": 1, "reset": 2, "scan_enable": 3}


class Fault:
    __slots__ = ("id", "site", "value", "record", "credit", "spare")

    def __init__(self, site, value):
        self.id = None
        self.site = site          # "instance/pin" or "port"
        self.value = value
        self.record = None        # ("stem", net) or ("pin", gate, index), None when not modelled
        self.credit = None        # class credited to the chain flush
        self.spare = False        # on a spare cell or its tie cell


class Model:
    """Capture-cycle model of a full-scan netlist for the fault simulator."""

    def __init__(self, netlist, cells, chains, holds, spares=()):
        self.netlist = netlist
        self.instances = {instance.name: instance for instance in netlist.instances}
        self.cells = cells
        self.chains = chains
        self.holds = holds            # port to (value, group name)
        self.spares = set(spares)     # instance names of spare cells
        self.spare_flops = []
        self.net_ids = {}
        self.inputs = []              # (kind, net, value or source, hold group)
        self.gates = []               # (type, out, inputs)
        self.observed = []
        self.sinks = []
        self.flops = []               # (instance, nets of the data pins, state net, clock gates)
        self.gate_pins = {}           # clock gate to the nets of its data pins
        self.types = {}
        self.faults = []
        self.random_inputs = []       # names of the random inputs in model order
        self.drivers = {}             # net to (instance, pin) or ("port", name)
        self.loads = {}               # net to list of (instance, pin)
        self.clock_nets = set()
        self.clock_instances = set()
        self.build()

    # NETS

    def net(self, name):
        if name not in self.net_ids:
            self.net_ids[name] = len(self.net_ids)
        return self.net_ids[name]

    def fresh(self, label):
        return self.net(f"<{label}>")

    def add_type(self, name, inputs, program):
        if name in self.types:
            if self.types[name] != (inputs, program):
                raise Unreadable(f"type {name} defined twice with different functions")
        else:
            self.types[name] = (inputs, program)

    def add_gate(self, type_name, out, inputs):
        self.gates.append((type_name, out, inputs))
        return len(self.gates) - 1

    def add_fault_pair(self, site, record):
        for value in (0, 1):
            fault = Fault(site, value)
            fault.record = record
            self.faults.append(fault)

    # CONNECTIVITY

    def connect(self):
        netlist, cells = self.netlist, self.cells
        for direction, name in netlist.ports:
            if direction == "input":
                self.drivers[name] = ("port", name)
            else:
                self.loads.setdefault(name, []).append(("port", name))
        for instance in netlist.instances:
            cell = cells[instance.cell]
            for pin, nets in instance.pins.items():
                direction = cell.directions.get(pin)
                if cell.kind == "macro":
                    for bit, net in zip(self.bus_bits(cell, pin, len(nets)), nets):
                        self.attach(instance, bit, net, cell.directions.get(bit))
                    continue
                if direction is None:
                    raise Unreadable(f"{instance.name}: cell {instance.cell} has no pin {pin}")
                if len(nets) > 1:
                    raise Unreadable(f"{instance.name}: pin {pin} connects {len(nets)} bits")
                for net in nets:
                    self.attach(instance, pin, net, direction)

    def bus_bits(self, cell, pin, width):
        if pin in cell.directions:
            if width != 1:
                raise Unreadable(f"macro {cell.name}: pin {pin} connects {width} bits")
            return [pin]
        bits = sorted((int(name[len(pin) + 1:-1]) for name in cell.directions
                       if name.startswith(pin + "[")), reverse=True)
        if len(bits) != width:
            raise Unreadable(f"macro {cell.name}: bus {pin} has {len(bits)} bits, {width} connected")
        return [f"{pin}[{bit}]" for bit in bits]

    def attach(self, instance, pin, net, direction):
        if direction is None:
            raise Unreadable(f"{instance.name}: cell {instance.cell} has no pin {pin}")
        if net.startswith("1'b"):
            if direction != "input":
                raise Unreadable(f"{instance.name}: output {pin} tied to a constant")
            self.loads.setdefault(net, []).append((instance, pin))
            return
        if direction == "output":
            if net in self.drivers:
                raise Unreadable(f"net {net} has two drivers")
            self.drivers[net] = (instance, pin)
        else:
            self.loads.setdefault(net, []).append((instance, pin))

    def input_net(self, instance, pin):
        nets = instance.pins.get(pin)
        if not nets:
            raise Unreadable(f"{instance.name}: input {pin} is not connected")
        return nets[0]

    # CLOCK NETWORK

    def trace_clocks(self):
        clocks = sorted({chain["clock"] for chain in self.chains.values()})
        ports = {name for _, name in self.netlist.ports}
        for clock in clocks:
            if clock not in ports:
                raise Unreadable(f"clock {clock} of the chains is not a port")
        pending = list(clocks)
        self.clock_nets.update(clocks)
        while pending:
            net = pending.pop()
            for instance, pin in self.loads.get(net, []):
                if instance == "port":
                    raise Unreadable(f"clock net {net} drives output port {pin}")
                cell = self.cells[instance.cell]
                if cell.kind in ("macro", "empty"):
                    continue
                if cell.kind in ("flop", "gate") and pin == cell.clock:
                    if cell.kind == "gate":
                        self.clock_instances.add(instance.name)
                        out = instance.pins[cell.outputs[0]]
                        if out and out[0] not in self.clock_nets:
                            self.clock_nets.add(out[0])
                            pending.append(out[0])
                    continue
                if cell.kind == "logic" and len(cell.inputs) == 1:
                    self.clock_instances.add(instance.name)
                    out = instance.pins[cell.outputs[0]]
                    if out and out[0] not in self.clock_nets:
                        self.clock_nets.add(out[0])
                        pending.append(out[0])
                    continue
                raise Unreadable(f"clock net {net} reaches data pin {instance.name}/{pin}")

    def clock_gates(self, instance):
        """The clock gates between a flop's clock pin and its clock port."""
        gates = []
        net = self.input_net(instance, self.cells[instance.cell].clock)
        seen = set()
        while True:
            if net in seen or net not in self.clock_nets:
                raise Unreadable(f"{instance.name}: clock pin is not on a traced clock")
            seen.add(net)
            source, pin = self.drivers.get(net, (None, None))
            if source == "port":
                return gates
            if source is None:
                raise Unreadable(f"clock net {net} has no driver")
            cell = self.cells[source.cell]
            if cell.kind == "gate":
                gates.append(source)
                net = self.input_net(source, cell.clock)
            else:
                net = self.input_net(source, cell.inputs[0])

    # BUILD

    def build(self):
        self.connect()
        self.resolve_spares()
        self.trace_clocks()
        netlist, cells = self.netlist, self.cells

        # Ports
        for direction, name in netlist.ports:
            if direction != "input":
                continue
            if name in self.clock_nets:
                self.add_fault_pair(name, None)
                continue
            net = self.net(name)
            if name in self.holds:
                value, group = self.holds[name]
                self.inputs.append(("hold", net, value, HOLD_GROUPS[group]))
            else:
                self.inputs.append(("random", net, None, None))
                self.random_inputs.append(name)
            self.add_fault_pair(name, ("stem", net))
        for name in self.holds:
            if ("input", name) not in netlist.ports:
                raise Unreadable(f"held port {name} is not an input of {netlist.top}")

        # Constants in connections
        for value in (0, 1):
            name = f"1'b{value}"
            if name in self.loads:
                self.add_type(f"<const{value}>", 0, [str(value)])
                self.add_gate(f"<const{value}>", self.net(name), [])

        # Flop states are pseudo-primary inputs, macro outputs are unknown
        flops = []
        enables = {}
        for instance in netlist.instances:
            cell = cells[instance.cell]
            if cell.kind == "flop" and instance.name in self.spares:
                self.spare_flops.append(instance)
                for pin in cell.outputs:
                    nets = instance.pins.get(pin) or [f"<{instance.name}.{pin}>"]
                    net = self.net(nets[0])
                    self.inputs.append(("x", net, None, None))
                    self.add_fault_pair(f"{instance.name}/{pin}", ("stem", net))
            elif cell.kind == "flop":
                flops.append(instance)
                for pin in cell.outputs:
                    nets = instance.pins.get(pin) or [f"<{instance.name}.{pin}>"]
                    net = self.net(nets[0])
                    self.inputs.append(("random", net, None, None))
                    self.random_inputs.append(instance.name)
                    self.add_fault_pair(f"{instance.name}/{pin}", ("stem", net))
            elif cell.kind == "macro":
                for pin, nets in instance.pins.items():
                    for bit, net in zip(self.bus_bits(cell, pin, len(nets)), nets):
                        if cell.directions[bit] == "output":
                            self.inputs.append(("x", self.net(net), None, None))
                        elif not net.startswith("1'b") and net not in self.clock_nets:
                            self.sinks.append(self.net(net))

        # Combinational cells, ties and clock gate enables
        for instance in netlist.instances:
            cell = cells[instance.cell]
            if cell.kind in ("macro", "empty", "flop"):
                continue
            site = instance.name
            if instance.name in self.clock_instances:
                pins = ([cell.clock] if cell.kind == "gate" else cell.inputs) + cell.outputs
                for pin in pins:
                    self.add_fault_pair(f"{site}/{pin}", None)
                if cell.kind != "gate":
                    continue
            if cell.kind == "gate":
                type_name = f"{cell.name}.enable"
                out = self.fresh(f"{instance.name}.enable")
                enables[instance.name] = out
            else:
                type_name = cell.name
                nets = instance.pins.get(cell.outputs[0])
                out = self.net(nets[0] if nets else f"<{instance.name}.{cell.outputs[0]}>")
                self.add_fault_pair(f"{site}/{cell.outputs[0]}", ("stem", out))
            self.add_type(type_name, len(cell.inputs), cell.program)
            inputs = [self.net(self.input_net(instance, pin)) for pin in cell.inputs]
            gate = self.add_gate(type_name, out, inputs)
            if cell.kind == "gate":
                self.gate_pins[instance.name] = dict(zip(cell.inputs, inputs))
            for index, pin in enumerate(cell.inputs):
                self.add_fault_pair(f"{site}/{pin}", ("pin", gate, index))

        # Flop capture: observed, with the clock gates' enables and the held state
        always = None
        for instance in flops:
            cell = cells[instance.cell]
            self.add_fault_pair(f"{instance.name}/{cell.clock}", None)
            gates = self.clock_gates(instance)
            if not gates:
                if always is None:
                    self.add_type("<const1>", 0, ["1"])
                    always = self.fresh("always")
                    self.add_gate("<const1>", always, [])
                enable = always
            elif len(gates) == 1:
                enable = enables[gates[0].name]
            else:
                program = ["i0"] + [token for index in range(1, len(gates)) for token in (f"i{index}", "&")]
                self.add_type(f"<and{len(gates)}>", len(gates), program)
                enable = self.fresh(f"{instance.name}.enable")
                self.add_gate(f"<and{len(gates)}>", enable, [enables[gate.name] for gate in gates])
            state_name = (instance.pins.get(cell.outputs[0]) or [f"<{instance.name}.{cell.outputs[0]}>"])[0]
            held = self.fresh(f"{instance.name}.held")
            self.inputs.append(("alias", held, self.net(state_name), None))
            type_name = f"{cell.name}.capture"
            self.add_type(type_name, len(cell.inputs) + 2, cell.program)
            inputs = [self.net(self.input_net(instance, pin)) for pin in cell.inputs]
            out = self.fresh(f"{instance.name}.capture")
            gate = self.add_gate(type_name, out, inputs + [enable, held])
            self.observed.append(out)
            self.flops.append((instance.name, dict(zip(cell.inputs, inputs)), self.net(state_name),
                               [gate.name for gate in gates]))
            for index, pin in enumerate(cell.inputs):
                self.add_fault_pair(f"{instance.name}/{pin}", ("pin", gate, index))

        # Spare flops
        # A tied clock never loads or captures them. Their state stays unknown,
        # and none of their pins is observed, the clock pin included.
        for instance in self.spare_flops:
            cell = cells[instance.cell]
            self.check_tied(instance, cell.clock)
            pins = cell.inputs + [cell.clock]
            program = ["i0"] + [token for index in range(1, len(pins)) for token in (f"i{index}", "^")]
            type_name = f"<open{len(pins)}>"
            self.add_type(type_name, len(pins), program)
            inputs = [self.net(self.input_net(instance, pin)) for pin in pins]
            gate = self.add_gate(type_name, self.fresh(f"{instance.name}.open"), inputs)
            for index, pin in enumerate(pins):
                self.add_fault_pair(f"{instance.name}/{pin}", ("pin", gate, index))

        # Output ports, observed before the capture edge
        self.add_type("<port>", 1, ["i0"])
        for direction, name in netlist.ports:
            if direction != "output":
                continue
            if name not in self.drivers:
                raise Unreadable(f"output port {name} has no driver")
            out = self.fresh(f"{name}.observed")
            gate = self.add_gate("<port>", out, [self.net(name)])
            self.observed.append(out)
            self.add_fault_pair(name, ("pin", gate, 0))

        # Every modelled net needs a driver
        for name in self.net_ids:
            if name.startswith("<") or name.startswith("1'b"):
                continue
            if name not in self.drivers:
                raise Unreadable(f"net {name} has loads and no driver")

        for number, fault in enumerate(self.faults):
            fault.id = number
            fault.spare = "/" in fault.site and fault.site.split("/")[0] in self.spares
        self.credit_flush()

    # SPARE CELLS

    def resolve_spares(self):
        """Tie cells whose every load is a spare cell join the spares."""
        if not self.spares:
            return
        chained = {name: number for number, chain in self.chains.items() for name in chain["instances"]}
        for name in sorted(self.spares):
            if name in chained:
                raise Unreadable(f"spare cell {name} is in scan chain {chained[name]}")
        for instance in self.netlist.instances:
            cell = self.cells[instance.cell]
            if cell.kind != "tie" or instance.name in self.spares:
                continue
            nets = instance.pins.get(cell.outputs[0]) or []
            loads = [load for net in nets for load in self.loads.get(net, [])]
            if loads and all(load != "port" and load.name in self.spares for load, _ in loads):
                self.spares.add(instance.name)

    def check_tied(self, instance, pin):
        net = self.input_net(instance, pin)
        for _ in range(64):
            if net.startswith("1'b"):
                return
            source, _ = self.drivers.get(net, (None, None))
            if source is None or source == "port":
                break
            cell = self.cells[source.cell]
            if cell.kind == "tie":
                return
            if cell.kind != "logic" or len(cell.inputs) != 1:
                break
            net = self.input_net(source, cell.inputs[0])
        raise Unreadable(f"spare flop {instance.name}: {pin} is not tied (net {net})")

    # FLUSH CREDIT

    def credit_flush(self):
        """Mark the faults that a chain flush detects: those on the shift path, and
        scan enable stuck in its capture value."""
        by_site = {}
        for fault in self.faults:
            by_site.setdefault(fault.site, []).append(fault)

        def credit(site, label, values=(0, 1)):
            for fault in by_site.get(site, []):
                if fault.value in values and fault.credit is None:
                    fault.credit = label

        cells = self.cells
        ports = {name for _, name in self.netlist.ports}

        # Held ports and the buffers and inverters behind them
        held = {port: value for port, (value, group) in self.holds.items()}
        pending = list(held)
        while pending:
            net = pending.pop()
            for instance, pin in self.loads.get(net, []):
                if instance == "port":
                    continue
                cell = cells[instance.cell]
                if cell.kind == "logic" and len(cell.inputs) == 1 and instance.pins.get(cell.outputs[0]):
                    out = instance.pins[cell.outputs[0]][0]
                    held[out] = evaluate_program(cell.program, [held[net]])
                    pending.append(out)

        def back_to_source(net, label):
            """Walk back through buffers and inverters to a flop or a port."""
            while True:
                source, pin = self.drivers.get(net, (None, None))
                if source is None:
                    raise Unreadable(f"shift path net {net} has no driver")
                if source == "port":
                    credit(net, label)
                    return ("port", net)
                cell = cells[source.cell]
                credit(f"{source.name}/{pin}", label)
                if cell.kind == "flop":
                    return ("flop", source.name)
                if cell.kind == "logic" and len(cell.inputs) == 1:
                    credit(f"{source.name}/{cell.inputs[0]}", label)
                    net = self.input_net(source, cell.inputs[0])
                    continue
                if cell.kind == "logic":
                    # A gate whose other inputs are held ports, such as the scan output gating
                    free = [pin for pin in cell.inputs if self.input_net(source, pin) not in held]
                    if len(free) != 1:
                        raise Unreadable(f"shift path through {source.name} has {len(free)} free inputs")
                    for side in cell.inputs:
                        if side != free[0]:
                            value = held[self.input_net(source, side)]
                            credit(f"{source.name}/{side}", label, (1 - value,))
                    credit(f"{source.name}/{free[0]}", label)
                    net = self.input_net(source, free[0])
                    continue
                raise Unreadable(f"shift path net {net} is driven by {source.name} ({source.cell})")

        label = "scan path (flush)"
        for number, chain in sorted(self.chains.items()):
            members = chain["instances"]
            for position, name in enumerate(members):
                instance = self.instances.get(name)
                if instance is None or cells[instance.cell].kind != "flop":
                    raise Unreadable(f"chain {number} position {position}: {name} is not a flop of the netlist")
                cell = cells[instance.cell]
                if cell.scan_in is None:
                    raise Unreadable(f"{name}: cell {cell.name} has no scan input")
                credit(f"{name}/{cell.scan_in}", label)
                source = back_to_source(self.input_net(instance, cell.scan_in), label)
                expected = ("port", f"scan_in[{number}]") if position == 0 else ("flop", members[position - 1])
                if source != expected:
                    raise Unreadable(f"chain {number} position {position}: scan input comes from {source[1]}, "
                                     f"expected {expected[1]}")
            scan_out = f"scan_out[{number}]"
            if scan_out not in ports:
                raise Unreadable(f"no port {scan_out} for chain {number}")
            credit(scan_out, label)
            source = back_to_source(scan_out, label)
            if source != ("flop", members[-1]):
                raise Unreadable(f"{scan_out} comes from {source[1]}, expected {members[-1]}")

        # Scan enable tree: a net stuck at its capture value stops the shift
        label = "scan enable tree (flush)"
        enable_ports = [name for name, (value, group) in self.holds.items() if group == "scan_enable"]
        for port in enable_ports:
            capture = self.holds[port][0]
            credit(port, label, (capture,))
            pending = [(port, capture)]
            while pending:
                net, value = pending.pop()
                for instance, pin in self.loads.get(net, []):
                    if instance == "port":
                        continue
                    cell = cells[instance.cell]
                    if cell.kind in ("flop", "gate") and pin == cell.scan_enable:
                        credit(f"{instance.name}/{pin}", "scan enable pin (flush)", (value,))
                    elif cell.kind == "logic" and len(cell.inputs) == 1:
                        out_value = evaluate_program(cell.program, [value])
                        credit(f"{instance.name}/{pin}", label, (value,))
                        credit(f"{instance.name}/{cell.outputs[0]}", label, (out_value,))
                        pending.append((instance.pins[cell.outputs[0]][0], out_value))

    # OUTPUT

    def write(self, path):
        lines = [f"nets {len(self.net_ids)}"]
        for name, (inputs, program) in self.types.items():
            lines.append(f"type {name} {inputs} {' '.join(program)}")
        for kind, net, argument, group in self.inputs:
            if kind == "hold":
                lines.append(f"input {net} hold {argument} {group}")
            elif kind == "alias":
                lines.append(f"alias {net} {argument}")
            else:
                lines.append(f"input {net} {kind}")
        for number, (type_name, out, inputs) in enumerate(self.gates):
            lines.append(f"gate {number} {type_name} {out} {' '.join(map(str, inputs))}".rstrip())
        lines += [f"observe {net}" for net in self.observed] + [f"sink {net}" for net in self.sinks]
        for fault in self.faults:
            if fault.record is None:
                continue
            if fault.record[0] == "stem":
                lines.append(f"fault {fault.id} stem {fault.record[1]} {fault.value}")
            else:
                lines.append(f"fault {fault.id} pin {fault.record[1]} {fault.record[2]} {fault.value}")
        with open(path, "w") as file:
            file.write("\n".join(lines) + "\n")
