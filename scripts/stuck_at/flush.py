from netlist import Unreadable

FLUSH = (0, 0, 1, 1)
LANES = len(FLUSH)
ALL = (1 << LANES) - 1


def evaluate(program, operands):
    stack = []
    for op in program:
        if op == "!":
            high, low = stack.pop()
            stack.append((low, high))
        elif op == "0":
            stack.append((0, ALL))
        elif op == "1":
            stack.append((ALL, 0))
        elif op in ("&", "|", "^"):
            (bh, bl), (ah, al) = stack.pop(), stack.pop()
            if op == "&":
                stack.append((ah & bh, al | bl))
            elif op == "|":
                stack.append((ah | bh, al & bl))
            else:
                stack.append(((ah & bl) | (al & bh), (ah & bh) | (al & bl)))
        else:
            stack.append(operands[int(op[1:])])
    return stack[0]


def pattern(values):
    bits = sum(value << lane for lane, value in enumerate(values))
    return (bits, ALL ^ bits)


def scan_enable_seen(model):
    """Scan enable pins whose stuck-at-0 the flush shows.

    Each lane is one phase of the 0011 flush once the chains are full, with the other
    inputs low and the macro outputs X. A flop with its scan enable stuck low loads D,
    which shows only where D differs from its scan input. A clock gate with its test pin
    stuck low stops its flops while its enable is low."""
    cells = model.cells
    position = {}
    for number, chain in model.chains.items():
        for index, name in enumerate(chain["instances"]):
            position[name] = index

    value = {}
    holds = {model.net(port): (level if group != "scan_enable" else 1)
             for port, (level, group) in model.holds.items()}
    scan_in = {model.net(f"scan_in[{number}]") for number in model.chains if f"scan_in[{number}]" in model.net_ids}
    states = {state: name for name, _, state, _ in model.flops}
    for kind, net, argument, _ in model.inputs:
        if kind == "hold":
            value[net] = (ALL, 0) if holds[net] else (0, ALL)
        elif kind == "x":
            value[net] = (0, 0)
        elif net in scan_in:
            value[net] = pattern(FLUSH)
        elif net in states and states[net] in position:
            offset = position[states[net]] + 1
            value[net] = pattern([FLUSH[(lane - offset) % LANES] for lane in range(LANES)])
        elif net in states:
            value[net] = (0, 0)
        elif kind == "random":
            value[net] = (0, ALL)
    for kind, net, argument, _ in model.inputs:
        if kind == "alias":
            value[net] = value[argument]

    # Gates in topological order
    driver = {out: index for index, (_, out, _) in enumerate(model.gates)}
    done = set()
    for index in range(len(model.gates)):
        pending = [(index, False)]
        while pending:
            gate, expanded = pending.pop()
            if gate in done:
                continue
            type_name, out, inputs = model.gates[gate]
            if not expanded:
                pending.append((gate, True))
                pending += [(driver[net], False) for net in inputs if net in driver and driver[net] not in done]
                continue
            value[out] = evaluate(model.types[type_name][1], [value[net] for net in inputs])
            done.add(gate)

    def differs(a, b):
        return (value[a][0] & value[b][1]) | (value[a][1] & value[b][0])

    seen = set()
    held_apart = {}
    for name, pins, state, gates in model.flops:
        if name not in position:
            continue
        instance_cell = cells[model.instances[name].cell]
        if instance_cell.data is None:
            raise Unreadable(f"cell {instance_cell.name}: no data pin in its test cell")
        scan = pins[instance_cell.scan_in]
        if differs(pins[instance_cell.data], scan):
            seen.add(f"{name}/{instance_cell.scan_enable}")
        for gate in gates:
            held_apart[gate] = held_apart.get(gate, 0) | differs(scan, state)
    for gate, lanes in held_apart.items():
        instance_cell = cells[model.instances[gate].cell]
        enable = [pin for pin in instance_cell.inputs if pin != instance_cell.scan_enable]
        if len(enable) != 1:
            raise Unreadable(f"clock gate {gate}: {len(enable)} enable pins besides the test pin")
        if value[model.gate_pins[gate][enable[0]]][1] & lanes:
            seen.add(f"{gate}/{instance_cell.scan_enable}")
    return seen
