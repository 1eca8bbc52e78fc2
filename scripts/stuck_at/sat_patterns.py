from multiprocessing import Pool
from pathlib import Path

from pysat.solvers import Solver

from netlist import Unreadable

CONFLICT_BUDGET = 200000
SOLVER = "cadical195"


class Circuit:
    """The fault simulator's model file, read back for test generation."""

    def __init__(self, path):
        self.types = {}
        self.inputs = []          # (net, kind, value)
        self.gates = []           # (type, out, inputs)
        self.observed = set()
        self.faults = {}
        self.driver = {}
        self.fanout = {}
        for line in Path(path).read_text().splitlines():
            field = line.split()
            if field[0] == "nets":
                self.nets = int(field[1])
            elif field[0] == "type":
                self.types[field[1]] = (int(field[2]), field[3:])
            elif field[0] == "input":
                self.inputs.append((int(field[1]), field[2], int(field[3]) if field[2] == "hold" else None))
            elif field[0] == "alias":
                self.inputs.append((int(field[1]), "alias", int(field[2])))
            elif field[0] == "gate":
                gate = (field[2], int(field[3]), [int(net) for net in field[4:]])
                self.driver[gate[1]] = len(self.gates)
                for pin, net in enumerate(gate[2]):
                    self.fanout.setdefault(net, []).append((len(self.gates), pin))
                self.gates.append(gate)
            elif field[0] == "observe":
                self.observed.add(int(field[1]))
            elif field[0] == "fault":
                if field[2] == "stem":
                    self.faults[int(field[1])] = ("stem", int(field[3]), None, int(field[4]))
                else:
                    self.faults[int(field[1])] = ("pin", int(field[3]), int(field[4]), int(field[5]))
        self.random = [net for net, kind, _ in self.inputs if kind == "random"]
        self.input_kind = {net: (kind, value) for net, kind, value in self.inputs}

        # Topological rank of every gate
        waiting = [sum(1 for net in inputs if net in self.driver) for _, _, inputs in self.gates]
        ready = [gate for gate, count in enumerate(waiting) if count == 0]
        self.rank = [0] * len(self.gates)
        position = 0
        while ready:
            gate = ready.pop()
            self.rank[gate] = position
            position += 1
            for next_gate, _ in self.fanout.get(self.gates[gate][1], []):
                waiting[next_gate] -= 1
                if waiting[next_gate] == 0:
                    ready.append(next_gate)
        if position != len(self.gates):
            raise Unreadable(f"{path}: combinational loop")


class Encoder:
    def __init__(self):
        self.clauses = []
        self.count = 1
        self.true = 1
        self.clauses.append([1])

    def new(self):
        self.count += 1
        return self.count

    def conjunction(self, a, b):
        if a == -self.true or b == -self.true:
            return -self.true
        if a == self.true:
            return b
        if b == self.true or a == b:
            return a
        if a == -b:
            return -self.true
        out = self.new()
        self.clauses += [[-out, a], [-out, b], [out, -a, -b]]
        return out

    def disjunction(self, a, b):
        return -self.conjunction(-a, -b)

    def difference(self, a, b):
        if a == b:
            return -self.true
        if a == -b:
            return self.true
        if abs(a) == self.true:
            return -b if a == self.true else b
        if abs(b) == self.true:
            return -a if b == self.true else a
        out = self.new()
        self.clauses += [[-out, a, b], [-out, -a, -b], [out, -a, b], [out, a, -b]]
        return out

    def evaluate_binary(self, program, operands):
        """Two-valued evaluation on single literals."""
        stack = []
        for op in program:
            if op == "!":
                stack.append(-stack.pop())
            elif op == "0":
                stack.append(-self.true)
            elif op == "1":
                stack.append(self.true)
            elif op in ("&", "|", "^"):
                b, a = stack.pop(), stack.pop()
                if op == "&":
                    stack.append(self.conjunction(a, b))
                elif op == "|":
                    stack.append(self.disjunction(a, b))
                else:
                    stack.append(self.difference(a, b))
            else:
                stack.append(operands[int(op[1:])])
        return stack[0]

    def evaluate(self, program, operands):
        """Three-valued evaluation on (high, low) literal pairs."""
        stack = []
        for op in program:
            if op == "!":
                high, low = stack.pop()
                stack.append((low, high))
            elif op == "0":
                stack.append((-self.true, self.true))
            elif op == "1":
                stack.append((self.true, -self.true))
            elif op in ("&", "|", "^"):
                (bh, bl), (ah, al) = stack.pop(), stack.pop()
                if op == "&":
                    stack.append((self.conjunction(ah, bh), self.disjunction(al, bl)))
                elif op == "|":
                    stack.append((self.disjunction(ah, bh), self.conjunction(al, bl)))
                else:
                    stack.append((self.disjunction(self.conjunction(ah, bl), self.conjunction(al, bh)),
                                  self.disjunction(self.conjunction(ah, bh), self.conjunction(al, bl))))
            else:
                stack.append(operands[int(op[1:])])
        return stack[0]


def generate(circuit, fault_id, unknown_free):
    """('sat', input values), ('unsat', None) or ('aborted', None) for one fault. Macro
    outputs are X, or free values when unknown_free is set."""
    kind, where, pin, value = circuit.faults[fault_id]
    start = circuit.gates[where][1] if kind == "pin" else where

    # Fan-out cone of the site and the fan-in of that cone
    cone = set()
    pending = [start]
    if kind == "pin":
        cone.add(where)
    seen = {start}
    while pending:
        net = pending.pop()
        for gate, _ in circuit.fanout.get(net, []):
            if gate not in cone:
                cone.add(gate)
                out = circuit.gates[gate][1]
                if out not in seen:
                    seen.add(out)
                    pending.append(out)
    support = set()
    pending = [net for gate in cone for net in circuit.gates[gate][2]]
    while pending:
        net = pending.pop()
        if net in support:
            continue
        support.add(net)
        gate = circuit.driver.get(net)
        if gate is not None:
            pending += circuit.gates[gate][2]
        elif circuit.input_kind[net][0] == "alias":
            pending.append(circuit.input_kind[net][1])
    observed = [circuit.gates[gate][1] for gate in cone if circuit.gates[gate][1] in circuit.observed]
    if not observed:
        return "unsat", None

    # Two-valued where no macro output is X, three-valued on literal pairs otherwise
    binary = unknown_free or not any(circuit.input_kind[net][0] == "x" for net in support
                                     if net in circuit.input_kind)
    encoder = Encoder()
    evaluate = encoder.evaluate_binary if binary else encoder.evaluate
    good = {}
    variables = {}

    def constant(level):
        literal = encoder.true if level else -encoder.true
        return literal if binary else (literal, -literal)

    def source(net):
        kind, argument = circuit.input_kind[net]
        if kind == "alias":
            return source(argument)
        if kind == "hold":
            return constant(argument)
        if kind == "x" and not unknown_free:
            return (-encoder.true, -encoder.true)
        if net not in variables:
            variables[net] = encoder.new()
        return variables[net] if binary else (variables[net], -variables[net])

    ordered = sorted({circuit.driver[net] for net in support if net in circuit.driver} | cone,
                     key=lambda gate: circuit.rank[gate])
    for net in support:
        if net not in circuit.driver:
            good[net] = source(net)
    for gate in ordered:
        type_name, out, inputs = circuit.gates[gate]
        good[out] = evaluate(circuit.types[type_name][1], [good[net] for net in inputs])

    forced = constant(value)
    faulty = {}
    if kind == "stem":
        faulty[where] = forced
    detections = []
    for gate in sorted(cone, key=lambda gate: circuit.rank[gate]):
        type_name, out, inputs = circuit.gates[gate]
        operands = [faulty.get(net, good[net]) for net in inputs]
        if kind == "pin" and gate == where:
            operands[pin] = forced
        faulty[out] = evaluate(circuit.types[type_name][1], operands)
        if out in circuit.observed:
            if binary:
                detections.append(encoder.difference(good[out], faulty[out]))
            else:
                (gh, gl), (fh, fl) = good[out], faulty[out]
                detections.append(encoder.disjunction(encoder.conjunction(gh, fl), encoder.conjunction(gl, fh)))
    encoder.clauses.append(detections)

    with Solver(name=SOLVER, bootstrap_with=encoder.clauses) as solver:
        solver.conf_budget(CONFLICT_BUDGET)
        answer = solver.solve_limited()
        if answer is None:
            return "aborted", None
        if not answer:
            return "unsat", None
        model = set(lit for lit in solver.get_model() if lit > 0)
    assignment = {net: int(variable in model) for net, variable in variables.items()
                  if circuit.input_kind[net][0] == "random"}
    return "sat", assignment


CIRCUIT = None


def initialize(path):
    global CIRCUIT
    CIRCUIT = Circuit(path)


def target(fault_id):
    status, assignment = generate(CIRCUIT, fault_id, unknown_free=False)
    if status == "sat":
        row = "".join(str(assignment[net]) if net in assignment else "-" for net in CIRCUIT.random)
        return fault_id, "sat", row
    if status == "aborted":
        return fault_id, "aborted", None
    # Not detectable with the macro outputs at X: try any macro data.
    status, _ = generate(CIRCUIT, fault_id, unknown_free=True)
    return fault_id, {"unsat": "redundant", "sat": "needs macro data", "aborted": "aborted"}[status], None


def run(model_path, fault_ids, threads):
    """Per fault: 'sat' with a vector, 'redundant', 'needs macro data' or 'aborted'."""
    if not fault_ids:
        return {}
    try:
        with Pool(threads, initializer=initialize, initargs=(str(model_path),)) as pool:
            answers = pool.map(target, fault_ids, chunksize=8)
    except KeyError as error:
        raise Unreadable(f"{model_path}: fault or net {error} missing from the model")
    return {fault_id: (status, row) for fault_id, status, row in answers}
