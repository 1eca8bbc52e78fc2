#!/usr/bin/env python3

import argparse
import os
import re
import shlex
import shutil
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent / "stuck_at"))

from netlist import Unreadable, read_chains, read_verilog  # noqa: E402

TOP = "memory_test_tb"
PERIOD_NS = 40              # tester clock of shift and capture
IDLE_PATTERNS = 1
MARCH = [("up", ["w0"]), ("up", ["r0", "w1"]), ("up", ["r1", "w0"]),
         ("down", ["r0", "w1"]), ("down", ["r1", "w0"]), ("up", ["r0"])]
OPERATIONS = {"write": 1, "read": 2, "idle": 3}
PRIMITIVES = ("buf", "not", "and", "or", "nand", "nor", "xor", "xnor")
FIELDS = ("men", "wen", "ren", "addr", "din", "rdata")
DATA_PIN = "D"


# CELL MODELS
# Only cells built from gate primitives are evaluated. Flops and macros are
# known by their ports alone.

class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = []
        self.gates = []
        self.plain = False
        self.kind = None           # buffer, inverter or None


def port_names(text):
    names = []
    for item in text.split(","):
        item = re.sub(r"\[[^\]]*\]", "", item).strip()
        if item:
            names.append(item)
    return names


def read_models(paths):
    cells = {}
    for path in paths:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
        text = re.sub(r"\bspecify\b.*?\bendspecify\b", "", text, flags=re.S)
        for name, body in re.findall(r"\bmodule\s+(\w+)\s*\(.*?\)\s*;(.*?)\bendmodule\b", text, flags=re.S):
            cell = Cell(name)
            rest = body
            for direction, names in re.findall(r"\b(input|output)\b\s*(?:wire\s*)?(?:\[[^\]]*\])?\s*([^;]*);", body):
                (cell.inputs if direction == "input" else cell.outputs).extend(port_names(names))
            rest = re.sub(r"\b(input|output|wire|reg)\b[^;]*;", "", rest)
            for kind, terms in re.findall(r"\b(" + "|".join(PRIMITIVES) + r")\b\s*(?:\w+\s*)?\(([^;]*)\)\s*;", rest):
                cell.gates.append((kind, [term.strip() for term in terms.split(",")]))
            rest = re.sub(r"\b(" + "|".join(PRIMITIVES) + r")\b\s*(?:\w+\s*)?\([^;]*\)\s*;", "", rest)
            cell.plain = not rest.strip() and bool(cell.gates)
            if cell.plain and len(cell.outputs) == 1 and len(cell.inputs) == 1:
                table = (evaluate(cell, {cell.inputs[0]: 0}), evaluate(cell, {cell.inputs[0]: 1}))
                cell.kind = {(0, 1): "buffer", (1, 0): "inverter"}.get(table)
            cells[name] = cell
    return cells


def evaluate(cell, values):
    nets = dict(values)
    for _ in range(len(cell.gates) + 1):
        for kind, terms in cell.gates:
            output, inputs = terms[0], terms[1:]
            levels = []
            for term in inputs:
                if re.fullmatch(r"1'b[01]|[01]", term):
                    levels.append(int(term[-1]))
                elif term in nets:
                    levels.append(nets[term])
            if len(levels) != len(inputs):
                continue
            if kind in ("buf", "not"):
                value = levels[0]
            elif kind in ("and", "nand"):
                value = int(all(levels))
            elif kind in ("or", "nor"):
                value = int(any(levels))
            else:
                value = sum(levels) % 2
            nets[output] = value ^ (kind in ("not", "nand", "nor", "xnor"))
    return nets.get(cell.outputs[0])


# NETLIST PATHS

class Design:
    def __init__(self, netlist, cells, chains):
        self.netlist = netlist
        self.cells = cells
        self.ports = {name for _, name in netlist.ports}
        self.flops = {}
        for chain, entry in chains.items():
            for position, name in enumerate(entry["instances"]):
                self.flops[name] = (chain, position)
        self.drivers = {}
        self.loads = {}
        missing = set()
        for instance in netlist.instances:
            cell = cells.get(instance.cell)
            if cell is None:
                missing.add(instance.cell)
                continue
            for pin, nets in instance.pins.items():
                for net in nets:
                    if pin in cell.outputs:
                        self.drivers[net] = (instance, pin)
                    else:
                        self.loads.setdefault(net, []).append((instance, pin))
        if missing:
            raise Unreadable(f"no model for {len(missing)} cells of the netlist, such as {sorted(missing)[0]}")

    def single(self, instance, pin):
        nets = instance.pins.get(pin) or []
        if len(nets) != 1:
            raise Unreadable(f"{instance.name}: pin {pin} has {len(nets)} nets")
        return nets[0]

    def to_port(self, net):
        inverted = 0
        for _ in range(256):
            if net in self.ports and net not in self.drivers:
                return net, inverted
            driver = self.drivers.get(net)
            if driver is None:
                return None, inverted
            instance, _ = driver
            cell = self.cells[instance.cell]
            if cell.kind not in ("buffer", "inverter"):
                return None, inverted
            inverted ^= cell.kind == "inverter"
            net = self.single(instance, cell.inputs[0])
        return None, inverted

    # Back from a macro pin to its register. Only buffers and inverters may stand
    # between them, and on the memory enable one gate whose other input is the
    # scan enable port.
    def to_register(self, net, scan_enable, gate_allowed):
        inverted = 0
        gates = []
        for _ in range(256):
            driver = self.drivers.get(net)
            if driver is None:
                raise Unreadable(f"net {net} has no driver")
            instance, pin = driver
            if instance.name in self.flops:
                return instance.name, inverted, gates
            cell = self.cells[instance.cell]
            if cell.kind in ("buffer", "inverter"):
                inverted ^= cell.kind == "inverter"
                net = self.single(instance, cell.inputs[0])
                continue
            if gate_allowed and cell.plain and len(cell.inputs) == 2 and not gates:
                step = self.through_gate(instance, cell, scan_enable)
                if step is not None:
                    net, flip, held = step
                    inverted ^= flip
                    gates.append((instance, held))
                    continue
            if not cell.plain:
                raise Unreadable(f"{cell.name} {instance.name} drives a macro pin but is not in the scan chains")
            raise Unreadable(f"{cell.name} {instance.name} stands between a register and a macro pin")
        raise Unreadable(f"no register found behind net {net}")

    def through_gate(self, instance, cell, scan_enable):
        for enable_pin in cell.inputs:
            other = next(pin for pin in cell.inputs if pin != enable_pin)
            port, inverted = self.to_port(self.single(instance, enable_pin))
            if port != scan_enable:
                continue
            capture = [evaluate(cell, {enable_pin: inverted, other: level}) for level in (0, 1)]
            shift = [evaluate(cell, {enable_pin: 1 ^ inverted, other: level}) for level in (0, 1)]
            if capture not in ([0, 1], [1, 0]):
                return None
            held = shift[0] if shift[0] == shift[1] else None
            return self.single(instance, other), capture == [1, 0], held
        return None

    def capture_flop(self, net):
        found = []
        stack = [(net, 0)]
        seen = set()
        while stack:
            net, inverted = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in self.loads.get(net, []):
                cell = self.cells[instance.cell]
                if instance.name in self.flops and pin == DATA_PIN:
                    found.append((instance.name, inverted))
                elif cell.kind in ("buffer", "inverter"):
                    stack.append((self.single(instance, cell.outputs[0]), inverted ^ (cell.kind == "inverter")))
        if len(found) != 1:
            raise Unreadable(f"macro output net {net} reaches {len(found)} capture flops, one expected")
        return found[0]


def find_srams(design, macro, expected, scan_enable, clocks):
    srams = []
    for instance in design.netlist.instances:
        if instance.cell != macro:
            continue
        sram = {"name": instance.name, "registers": {}, "gate": None}
        for field, pin in (("men", "A_MEN"), ("wen", "A_WEN"), ("ren", "A_REN"), ("addr", "A_ADDR"),
                           ("din", "A_DIN")):
            nets = list(reversed(instance.pins.get(pin) or []))
            if not nets:
                raise Unreadable(f"{instance.name}: pin {pin} is not connected")
            bits = []
            for net in nets:
                name, inverted, gates = design.to_register(net, scan_enable, field == "men")
                if gates:
                    sram["gate"] = gates[0]
                bits.append((name, inverted))
            sram["registers"][field] = bits
        sram["registers"]["rdata"] = [design.capture_flop(net) for net in reversed(instance.pins.get("A_DOUT") or [])]
        if not sram["registers"]["rdata"]:
            raise Unreadable(f"{instance.name}: pin A_DOUT is not connected")
        clock, inverted = design.to_port(design.single(instance, "A_CLK"))
        if clock is None or inverted:
            raise Unreadable(f"{instance.name}: A_CLK does not come from a clock port through buffers")
        sram["clock"] = clock
        for field, bits in sram["registers"].items():
            for name, _ in bits:
                chain = design.flops[name][0]
                if clocks[chain] != clock:
                    raise Unreadable(f"{instance.name}: {field} register {name} is on a {clocks[chain]} chain, "
                                     f"the macro on {clock}")
        srams.append(sram)
    if len(srams) != expected:
        raise Unreadable(f"{len(srams)} instances of {macro} in the netlist, {expected} expected")
    return sorted(srams, key=lambda sram: sram["name"])


# PATTERN FILE

def march_operations(words):
    operations = []
    for order, steps in MARCH:
        addresses = range(words) if order == "up" else range(words - 1, -1, -1)
        for address in addresses:
            for step in steps:
                operations.append(("write" if step[0] == "w" else "read", address, int(step[1])))
    operations += [("idle", None, None)] * IDLE_PATTERNS
    return operations


def write_patterns(path, srams, design, chains, shifts, words, width, address_bits, macro, scan_enable):
    operations = march_operations(words)
    ones = (1 << width) - 1
    lines = [
        f"# March C- through the scan chains, on every {macro} of the netlist in parallel.",
        "#",
        "# Header lines:",
        "#   shift SHIFT                           shift cycles of every load",
        "#   chain C CLOCK N                       chain C has N flops on CLOCK",
        "#   sram S INSTANCE                       SRAM number S",
        "#   register S FIELD C P INVERT FLOP      pin register bit of SRAM S at chain C, position P",
        "# FIELD is men, wen, ren, addr[i], din[i] or rdata[i]. Position 0 is next to scan_in.",
        "#",
        "# Pattern lines, one a load:",
        "#   load K write ADDRESS DATA [expect R RADDRESS WORD]",
        "#   load K read ADDRESS DATA [expect ...]",
        "#   load K idle [expect ...]",
        "#   unload K [expect ...]",
        f"# A load shifts SHIFT cycles of every clock with {scan_enable} = 1 and is followed by",
        f"# one capture ({scan_enable} = 0, one pulse of every clock). The last line shifts",
        "# without a capture. ADDRESS, DATA and WORD are hexadecimal.",
        "#",
        "# Load bits. The bit for chain C, position P is shifted in at cycle SHIFT-1-P,",
        "# so a chain shorter than SHIFT drops the first bits. In every SRAM a write sets",
        "# men 1, wen 1, ren 0, addr ADDRESS and din DATA. A read sets men 1, wen 0, ren 1,",
        "# addr ADDRESS and din DATA (0). Idle sets all five fields to 0. Every flop that no",
        "# register line names is loaded with 0. A bit with INVERT 1 reaches its macro pin",
        "# inverted and is loaded with the complement.",
        "#",
        "# Unload bits. While a load shifts, the flop at position P of a chain of N flops",
        "# is on scan_out before the clock edge of cycle N-1-P. With 'expect', every rdata",
        "# bit of every SRAM is compared with WORD (complemented where INVERT is 1), the",
        "# word that pattern R read at RADDRESS. Every other unloaded bit is masked.",
        "#",
        f"# Patterns {len(operations)}, loads and unloads {len(operations) + 1}.",
        f"shift {shifts}",
    ]
    for chain, entry in sorted(chains.items()):
        lines.append(f"chain {chain} {entry['clock']} {len(entry['instances'])}")
    for index, sram in enumerate(srams):
        lines.append(f"sram {index} {sram['name']}")
    for index, sram in enumerate(srams):
        for field in FIELDS:
            for bit, (name, inverted) in enumerate(sram["registers"][field]):
                chain, position = design.flops[name]
                label = field if field in ("men", "wen", "ren") else f"{field}[{bit}]"
                lines.append(f"register {index} {label} {chain} {position} {int(inverted)} {name}")
    digits = (width + 3) // 4
    address_digits = (address_bits + 3) // 4
    for load in range(len(operations) + 1):
        if load < len(operations):
            kind, address, background = operations[load]
            if kind == "idle":
                text = f"load {load} idle"
            else:
                data = ones if background and kind == "write" else 0
                text = f"load {load} {kind} {address:0{address_digits}x} {data:0{digits}x}"
        else:
            text = f"unload {load}"
        read = load - 2
        if read >= 0 and operations[read][0] == "read":
            expect = ones if operations[read][2] else 0
            text += f" expect {read} {operations[read][1]:0{address_digits}x} {expect:0{digits}x}"
        lines.append(text)
    Path(path).write_text("\n".join(lines) + "\n")


def read_patterns(path):
    patterns = {"chains": {}, "srams": {}, "registers": {}, "loads": []}
    for number, line in enumerate(Path(path).read_text().splitlines(), start=1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        try:
            if fields[0] == "shift":
                patterns["shift"] = int(fields[1])
            elif fields[0] == "chain":
                patterns["chains"][int(fields[1])] = int(fields[3])
            elif fields[0] == "sram":
                patterns["srams"][int(fields[1])] = fields[2]
            elif fields[0] == "register":
                match = re.fullmatch(r"(\w+)(?:\[(\d+)\])?", fields[2])
                key = (int(fields[1]), match.group(1), int(match.group(2) or 0))
                patterns["registers"][key] = (int(fields[3]), int(fields[4]), int(fields[5]))
            elif fields[0] in ("load", "unload"):
                load = {"index": int(fields[1]), "kind": "none", "address": 0, "data": 0, "expect": None}
                rest = fields[2:]
                if fields[0] == "load":
                    load["kind"] = rest.pop(0)
                    if load["kind"] not in OPERATIONS:
                        raise ValueError(load["kind"])
                    if load["kind"] != "idle":
                        load["address"], load["data"] = int(rest.pop(0), 16), int(rest.pop(0), 16)
                if rest:
                    if rest[0] != "expect" or len(rest) != 4:
                        raise ValueError(" ".join(rest))
                    load["expect"] = (int(rest[1]), int(rest[2], 16), int(rest[3], 16))
                if load["index"] != len(patterns["loads"]):
                    raise ValueError(f"load {load['index']} out of order")
                patterns["loads"].append(load)
            else:
                raise ValueError(fields[0])
        except (ValueError, IndexError, AttributeError) as error:
            raise Unreadable(f"{path}:{number}: unparsed line ({error})")
    if "shift" not in patterns or not patterns["loads"]:
        raise Unreadable(f"{path}: no shift length or no loads")
    return patterns


# HARNESS

def sv_list(values):
    return "'{" + ", ".join(str(value) for value in values) + "}"


def harness(patterns, ports, top, scan_enable, test_mode, resets, clocks, faults, width, address_bits, memory_array,
            stimulus_path, reset_pulse=None):
    shifts = patterns["shift"]
    chains = patterns["chains"]
    count = len(chains)
    srams = [patterns["srams"][index] for index in sorted(patterns["srams"])]

    def table(field, size):
        at = []
        invert = []
        for index in range(len(srams)):
            row_at = []
            row_invert = []
            for bit in range(size):
                chain, position, inverted = patterns["registers"][(index, field, bit)]
                row_at.append(chain * shifts + position)
                row_invert.append(inverted)
            at.append(row_at)
            invert.append(row_invert)
        return at, invert

    tables = {}
    for field, size in (("men", 1), ("wen", 1), ("ren", 1), ("addr", address_bits), ("din", width),
                        ("rdata", width)):
        tables[field] = table(field, size)

    def declare(field, size):
        at, invert = tables[field]
        rows_at = "'{" + ", ".join(sv_list(row) for row in at) + "}"
        rows_invert = "'{" + ", ".join(sv_list(row) for row in invert) + "}"
        name = field.upper()
        return (f"  localparam int {name}_AT [SRAMS][{size}] = {rows_at};\n"
                f"  localparam bit {name}_INVERT [SRAMS][{size}] = {rows_invert};\n")

    connections = []
    names = set()
    for direction, name in ports:
        base = name.split("[")[0]
        if base in names:
            continue
        names.add(base)
        if base in clocks or base in ("scan_in", "scan_out", scan_enable) or (reset_pulse and base == resets[0]):
            connections.append(f".{base}({base})")
        elif base in (test_mode, *resets):
            connections.append(f".{base}(1'b1)")
        elif direction == "input":
            connections.append(f".{base}('0)")
        else:
            connections.append(f".{base}()")
    for needed in (*clocks, "scan_in", "scan_out", scan_enable, test_mode, *resets):
        if needed not in names:
            raise Unreadable(f"port {needed} missing from {top}")

    def macro(index):
        return "dut.\\" + srams[index] + " "

    planted = []
    plant_code = ""
    force_line = ""
    release_line = ""
    if faults:
        (stuck_sram, address, bit, value), (fault_sram, fault_bit) = faults
        planted = [stuck_sram, fault_sram]
        plant_code = f"""
  // PLANTED FAULTS
  // The stuck cell is written back after every clock edge of its SRAM, so a
  // write never changes it. The address bit is held low at write captures only.
  always @(posedge {macro(stuck_sram)}.A_CLK) begin
    #1 {macro(stuck_sram)}.{memory_array}[{address}][{bit}] = 1'b{value};
  end
"""
        force_line = f"\n        if (kind == WRITE) force {macro(fault_sram)}.A_ADDR[{fault_bit}] = 1'b0;"
        release_line = f"\n        release {macro(fault_sram)}.A_ADDR[{fault_bit}];"
    planted_mask = "".join("1" if index in planted else "0" for index in reversed(range(len(srams))))

    # A reset pulse within one load, while the clocks are low, for the check
    # that such a load spoils the test.
    pulse_decl = ""
    shift_start = "#5;"
    if reset_pulse:
        pulse_load, pulse_cycle = reset_pulse
        pulse_decl = f"\n  logic {resets[0]} = 1'b1;"
        shift_start = (f"if (load == {pulse_load} && cycle == {pulse_cycle}) begin\n"
                       f"          #1 {resets[0]} = 1'b0;\n"
                       f"          #2 {resets[0]} = 1'b1;\n"
                       f"          #2;\n"
                       f"        end else begin\n"
                       f"          #5;\n"
                       f"        end")

    lengths = [chains[chain] for chain in sorted(chains)]
    clock_high = " ".join(f"{clock} = 1'b1;" for clock in clocks)
    clock_low = " ".join(f"{clock} = 1'b0;" for clock in clocks)
    clock_decl = "\n".join(f"  logic {clock} = 1'b0;" for clock in clocks)
    connection_text = (",\n    ").join(connections)
    return f"""`timescale 1ns/1ps

module {TOP};
  localparam int CHAINS = {count};
  localparam int SHIFTS = {shifts};
  localparam int SRAMS = {len(srams)};
  localparam int WIDTH = {width};
  localparam int ADDRESS_BITS = {address_bits};
  localparam int LOADS = {len(patterns["loads"])};
  localparam string STIMULUS = "{stimulus_path}";
  localparam int LENGTH [CHAINS] = {sv_list(lengths)};
  localparam logic [SRAMS-1:0] PLANTED = {len(srams)}'b{planted_mask};
  localparam int NONE = 0;
  localparam int WRITE = {OPERATIONS["write"]};
  localparam int READ = {OPERATIONS["read"]};
  localparam int IDLE = {OPERATIONS["idle"]};

{declare("men", 1)}{declare("wen", 1)}{declare("ren", 1)}{declare("addr", address_bits)}{declare("din", width)}{declare("rdata", width)}
{clock_decl}{pulse_decl}
  logic {scan_enable} = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  {top} dut (
    {connection_text}
  );
{plant_code}
  // STIMULUS
  // One word a load: operation, address, data, compare flag, read pattern,
  // read address and expected word.
  logic [183:0] script [LOADS];
  logic [3:0] kind_of [LOADS];
  logic [15:0] address_of [LOADS];
  logic [WIDTH-1:0] data_of [LOADS];
  logic compare_of [LOADS];
  int read_of [LOADS];
  logic [15:0] read_address_of [LOADS];
  logic [WIDTH-1:0] expect_of [LOADS];

  logic [CHAINS*SHIFTS-1:0] load_bits;
  logic [CHAINS*SHIFTS-1:0] unload_bits;
  int reads [SRAMS];
  int mismatches [SRAMS];
  int wrong_bits [SRAMS];
  int first_pattern [SRAMS];
  logic [15:0] first_address [SRAMS];
  logic [WIDTH-1:0] first_expected [SRAMS];
  logic [WIDTH-1:0] first_got [SRAMS];
  longint shift_cycles = 0;
  longint capture_cycles = 0;
  int loads_done = 0;

  task automatic set_bit(int at, bit invert, logic value);
    load_bits[at] = value ^ invert;
  endtask

  task automatic build(int kind, logic [15:0] address, logic [WIDTH-1:0] data);
    load_bits = '0;
    for (int s = 0; s < SRAMS; s++) begin
      set_bit(MEN_AT[s][0], MEN_INVERT[s][0], kind == WRITE || kind == READ);
      set_bit(WEN_AT[s][0], WEN_INVERT[s][0], kind == WRITE);
      set_bit(REN_AT[s][0], REN_INVERT[s][0], kind == READ);
      for (int b = 0; b < ADDRESS_BITS; b++) begin
        set_bit(ADDR_AT[s][b], ADDR_INVERT[s][b], (kind == WRITE || kind == READ) ? address[b] : 1'b0);
      end
      for (int b = 0; b < WIDTH; b++) begin
        set_bit(DIN_AT[s][b], DIN_INVERT[s][b], kind == WRITE ? data[b] : 1'b0);
      end
    end
  endtask

  task automatic compare(int load);
    logic [WIDTH-1:0] got;
    int wrong;
    for (int s = 0; s < SRAMS; s++) begin
      for (int b = 0; b < WIDTH; b++) begin
        got[b] = unload_bits[RDATA_AT[s][b]] ^ RDATA_INVERT[s][b];
      end
      reads[s]++;
      if (got !== expect_of[load]) begin
        wrong = 0;
        for (int b = 0; b < WIDTH; b++) begin
          if (got[b] !== expect_of[load][b]) wrong++;
        end
        if (mismatches[s] == 0) begin
          first_pattern[s] = read_of[load];
          first_address[s] = read_address_of[load];
          first_expected[s] = expect_of[load];
          first_got[s] = got;
        end
        mismatches[s]++;
        wrong_bits[s] += wrong;
      end
    end
  endtask

  task automatic report(int stopped);
    for (int s = 0; s < SRAMS; s++) begin
      $display("MEMTEST sram %0d reads %0d mismatches %0d bits %0d first %0d address %0h expected %h got %h",
               s, reads[s], mismatches[s], wrong_bits[s], mismatches[s] ? first_pattern[s] : -1,
               first_address[s], first_expected[s], first_got[s]);
    end
    $display("MEMTEST loads %0d shifts %0d captures %0d stopped %0d", loads_done, shift_cycles,
             capture_cycles, stopped);
  endtask

  function automatic bit planted_found();
    for (int s = 0; s < SRAMS; s++) begin
      if (PLANTED[s] && mismatches[s] == 0) return 1'b0;
    end
    return PLANTED != '0;
  endfunction

  // SEQUENCE
  // scan_en changes only while the clocks are low, half a period before the
  // next edge.
  initial begin
    int kind;
    int stopped;
    stopped = -1;
    $readmemh(STIMULUS, script);
    for (int load = 0; load < LOADS; load++) begin
      kind_of[load] = script[load][183:180];
      address_of[load] = script[load][179:164];
      data_of[load] = script[load][163:100];
      compare_of[load] = script[load][96];
      read_of[load] = int'(script[load][95:80]);
      read_address_of[load] = script[load][79:64];
      expect_of[load] = script[load][63:0];
    end
    for (int s = 0; s < SRAMS; s++) begin
      reads[s] = 0;
      mismatches[s] = 0;
      wrong_bits[s] = 0;
      first_pattern[s] = -1;
      first_address[s] = '0;
      first_expected[s] = '0;
      first_got[s] = '0;
    end

    for (int load = 0; load < LOADS; load++) begin
      kind = int'(kind_of[load]);
      build(kind, address_of[load], data_of[load]);
      for (int cycle = 0; cycle < SHIFTS; cycle++) begin
        {shift_start}
        for (int c = 0; c < CHAINS; c++) scan_in[c] = load_bits[c * SHIFTS + SHIFTS - 1 - cycle];
        #10;
        for (int c = 0; c < CHAINS; c++) begin
          if (cycle < LENGTH[c]) unload_bits[c * SHIFTS + LENGTH[c] - 1 - cycle] = scan_out[c];
        end
        #5;
        {clock_high}
        #20;
        {clock_low}
        shift_cycles++;
      end
      if (compare_of[load]) compare(load);
      loads_done++;
      if (planted_found()) begin
        stopped = load;
        break;
      end
      if (kind != NONE) begin
        {scan_enable} = 1'b0;{force_line}
        #20;
        {clock_high}
        #20;
        {clock_low}{release_line}
        {scan_enable} = 1'b1;
        capture_cycles++;
      end
    end
    report(stopped);
    $finish;
  end
endmodule
"""


def stimulus(patterns):
    lines = []
    for load in patterns["loads"]:
        kind = OPERATIONS.get(load["kind"], 0)
        compare, read, read_address, expect = 0, 0, 0, 0
        if load["expect"] is not None:
            compare = 1
            read, read_address, expect = load["expect"]
        word = (kind << 180) | (load["address"] << 164) | (load["data"] << 100) | (compare << 96)
        word |= (read << 80) | (read_address << 64) | expect
        lines.append(f"{word:046x}")
    return lines


# RESULT

def describe(pattern, words):
    start = 0
    for element, (order, steps) in enumerate(MARCH, start=1):
        size = len(steps) * words
        if pattern < start + size:
            return f"{steps[(pattern - start) % len(steps)]} of element {element} ({order})"
        start += size
    return "idle"


def judge(output, patterns, srams, words, truncated):
    rows = {}
    totals = None
    summaries = 0
    for line in output.splitlines():
        match = re.match(r"MEMTEST sram (\d+) reads (\d+) mismatches (\d+) bits (\d+) first (-?\d+) address (\w+) "
                         r"expected (\w+) got (\w+)$", line.strip())
        if match:
            rows[int(match.group(1))] = match.groups()[1:]
        match = re.match(r"MEMTEST loads (\d+) shifts (\d+) captures (\d+) stopped (-?\d+)$", line.strip())
        if match:
            summaries += 1
            totals = [int(value) for value in match.groups()]
    if summaries != 1 or sorted(rows) != list(range(len(srams))):
        return None

    expected_reads = sum(1 for load in patterns["loads"] if load["expect"] is not None)
    failing = []
    print(f"{'sram':<28} {'reads':>6} {'mismatches':>10} {'wrong bits':>10}  first failing read")
    for index, sram in enumerate(srams):
        reads, mismatches, bits, first, address, expected, got = rows[index]
        first = int(first)
        text = "-"
        if int(mismatches):
            failing.append(sram["name"])
            text = (f"pattern {first}, {describe(first, words)} at address 0x{int(address, 16):03x}: "
                    f"expected {expected}, got {got}")
        print(f"{sram['name']:<28} {int(reads):>6} {int(mismatches):>10} {int(bits):>10}  {text}")
    loads, shifts, captures, stopped = totals
    complete = stopped < 0 and not truncated and loads == len(patterns["loads"]) and all(
        int(rows[index][0]) == expected_reads for index in range(len(srams)))
    return failing, complete, loads, shifts, captures, stopped


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="scan_chains.tsv of the same layout")
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro models")
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", default="txdfe")
    parser.add_argument("--macro", required=True, help="SRAM master name")
    parser.add_argument("--srams", type=int, required=True, help="number of SRAM instances expected")
    parser.add_argument("--sim", default=os.environ.get("MEMORY_TEST_SIM"),
                        help="shell command that builds and runs the harness, with {files} and {top} fields and "
                             "an optional {work} folder (default $MEMORY_TEST_SIM)")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--test-mode", default="test_mode")
    parser.add_argument("--reset", action="append", default=[], help="reset port held high")
    parser.add_argument("--clock", action="append", default=[], help="clock port pulsed in shift and capture")
    parser.add_argument("--plant", action="store_true", help="plant a stuck cell and an address fault")
    parser.add_argument("--stuck", default="1:0x005:17:1", metavar="SRAM:ADDRESS:BIT:VALUE")
    parser.add_argument("--address-fault", default="4:3", metavar="SRAM:BIT",
                        help="address bit held low at every write")
    parser.add_argument("--memory-array", default="i_SRAM_1P_behavioral_bm_bist.memory",
                        help="word array inside the macro model, for the stuck cell")
    parser.add_argument("--reset-pulse", metavar="LOAD:CYCLE",
                        help="pulse the first --reset port low for 2 ns before shift cycle CYCLE of load LOAD")
    parser.add_argument("--first", type=int, help="apply only the first N loads (a trial, never a pass)")
    parser.add_argument("--keep-work", action="store_true", help="keep the simulator's build folder")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds")
    args = parser.parse_args()

    out = Path(args.out).resolve()
    try:
        if not args.sim or "{files}" not in args.sim or "{top}" not in args.sim:
            raise Unreadable("no simulator command with {files} and {top} (--sim or $MEMORY_TEST_SIM)")
        clocks = args.clock or ["dsp_clk", "hclk"]
        for model in args.models:
            if not Path(model).is_file():
                raise Unreadable(f"model {model} not found")
        chains = read_chains(args.chains)
        if sorted(chains) != list(range(len(chains))):
            raise Unreadable(f"{args.chains}: chains are not numbered 0 to {len(chains) - 1}")
        netlist = read_verilog(args.netlist)
        if netlist.top != args.top:
            raise Unreadable(f"{args.netlist}: top module {netlist.top}, {args.top} expected")
        design = Design(netlist, read_models(args.models), chains)
        clock_of = {chain: entry["clock"] for chain, entry in chains.items()}
        if not set(clock_of.values()) <= set(clocks):
            raise Unreadable(f"chains on clocks that the harness does not pulse: "
                             f"{sorted(set(clock_of.values()) - set(clocks))}")
        srams = find_srams(design, args.macro, args.srams, args.scan_enable, clock_of)
        width = len(srams[0]["registers"]["din"])
        address_bits = len(srams[0]["registers"]["addr"])
        if width > 64 or address_bits > 16:
            raise Unreadable(f"{args.macro}: {width} bits by {address_bits} address bits is beyond the harness")
        shifts = max(len(entry["instances"]) for entry in chains.values())

        reset_pulse = None
        if args.reset_pulse:
            fields = args.reset_pulse.split(":")
            if len(fields) != 2 or not all(field.isdigit() for field in fields) or not args.reset:
                raise Unreadable(f"--reset-pulse {args.reset_pulse}: not LOAD:CYCLE, or no --reset port")
            reset_pulse = (int(fields[0]), int(fields[1]))
            if reset_pulse[1] >= shifts:
                raise Unreadable(f"--reset-pulse {args.reset_pulse}: a load has {shifts} shift cycles")

        faults = None
        if args.plant:
            stuck = [int(value, 0) for value in args.stuck.split(":")]
            address_fault = [int(value, 0) for value in args.address_fault.split(":")]
            if len(stuck) != 4 or len(address_fault) != 2 or stuck[0] == address_fault[0]:
                raise Unreadable("--stuck and --address-fault need two different SRAMs")
            if not (0 <= stuck[0] < len(srams) and 0 <= address_fault[0] < len(srams) and stuck[1] < 2 ** address_bits
                    and stuck[2] < width and stuck[3] in (0, 1) and address_fault[1] < address_bits):
                raise Unreadable("planted fault outside the SRAMs")
            faults = (stuck, address_fault)

        out.mkdir(parents=True, exist_ok=True)
        pattern_file = out / "march_c.patterns"
        write_patterns(pattern_file, srams, design, chains, shifts, 2 ** address_bits, width, address_bits, args.macro,
                       args.scan_enable)
        patterns = read_patterns(pattern_file)
        if args.first:
            patterns["loads"] = patterns["loads"][:args.first]
        (out / "stimulus.hex").write_text("\n".join(stimulus(patterns)) + "\n")
        (out / f"{TOP}.sv").write_text(harness(patterns, netlist.ports, args.top, args.scan_enable, args.test_mode,
                                               args.reset, clocks, faults, width, address_bits, args.memory_array,
                                               str(out / "stimulus.hex"), reset_pulse))
        files = [str(out / f"{TOP}.sv"), str(Path(args.netlist).resolve())]
        files += [str(Path(model).resolve()) for model in args.models]
        (out / "files.f").write_text("\n".join(files) + "\n")
    except (Unreadable, OSError) as error:
        print(f"memory test: cannot run: {error}")
        return 2

    # PIN REGISTERS
    for sram in srams:
        groups = []
        for field in FIELDS:
            chains_used = sorted({design.flops[name][0] for name, _ in sram["registers"][field]})
            inverted = sum(inverted for _, inverted in sram["registers"][field])
            groups.append(f"{field} {','.join(map(str, chains_used))}" + (f" ({inverted} inverted)" if inverted else ""))
        enable = f"A_MEN from {sram['registers']['men'][0][0]} with no gate"
        if sram["gate"]:
            instance, held = sram["gate"]
            enable = (f"A_MEN through {instance.cell} {instance.name}"
                      + (f", held at {held} while {args.scan_enable} is high" if held is not None else ""))
        print(f"{sram['name']}: chains {'; '.join(groups)}; {enable}")

    operations = march_operations(2 ** address_bits)
    if reset_pulse:
        print(f"reset pulse: {args.reset[0]} low for 2 ns before shift cycle {reset_pulse[1]} of load {reset_pulse[0]}")
    if faults:
        stuck, address_fault = faults
        print(f"planted: {srams[stuck[0]]['name']} cell 0x{stuck[1]:03x} bit {stuck[2]} stuck at {stuck[3]}; "
              f"{srams[address_fault[0]]['name']} address bit {address_fault[1]} held low at writes")

    # RUN
    work = out / "work"
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir()
    command = args.sim.format(files=shlex.quote(str(out / "files.f")), top=TOP, work=shlex.quote(str(work)))
    print("memory test:", command)
    started = time.monotonic()
    try:
        run = subprocess.run(["/bin/sh", "-c", command], capture_output=True, text=True, timeout=args.timeout,
                             cwd=out)
    except (OSError, subprocess.TimeoutExpired) as error:
        print(f"memory test: simulation did not finish: {error}")
        return 2
    seconds = time.monotonic() - started
    output = run.stdout + run.stderr
    (out / "sim.log").write_text(output)

    # A compiled build takes about 300 MB and is not read again.
    if not args.keep_work:
        shutil.rmtree(work, ignore_errors=True)
    result = judge(run.stdout, patterns, srams, 2 ** address_bits, bool(args.first))
    if run.returncode != 0 or result is None:
        print("\n".join(output.splitlines()[-20:]))
        print(f"memory test: no complete summary from the simulation (simulator exit {run.returncode})")
        return 2

    failing, complete, loads, shifts_done, captures, stopped = result
    total_shifts = (len(operations) + 1) * patterns["shift"]
    print(f"set: {len(operations)} patterns, {len(operations) + 1} loads and unloads, {total_shifts} shift cycles "
          f"and {len(operations)} captures, {(total_shifts + len(operations)) * PERIOD_NS * 1e-6:.1f} ms at "
          f"{1000 / PERIOD_NS:.0f} MHz")
    print(f"applied: {loads} loads, {shifts_done} shift cycles and {captures} captures, "
          f"{(shifts_done + captures) * PERIOD_NS * 1e-6:.1f} ms; simulation {seconds:.0f} s")
    if stopped >= 0:
        print(f"stopped after load {stopped}, once every planted SRAM had failed")
    if faults:
        names = [srams[fault[0]]["name"] for fault in faults]
        missed = [name for name in names if name not in failing]
        print(f"planted faults {'missed in ' + ', '.join(missed) if missed else 'found in ' + ' and '.join(names)}")
    if failing:
        print(f"MEMORY TEST FAIL: {len(failing)} SRAMs read back wrong words ({', '.join(failing)}), {args.netlist}")
        return 1
    if not complete:
        print(f"memory test: no verdict, the set was not applied whole ({loads} of "
              f"{len(operations) + 1} loads), {args.netlist}")
        return 2
    print(f"MEMORY TEST PASS: {len(srams)} SRAMs, every read matched, {args.netlist}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
