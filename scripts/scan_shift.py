#!/usr/bin/env python3

import argparse
import os
import re
import shlex
import subprocess
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from gate_read import Unrunnable, rewire  # noqa: E402

PERIOD_NS = 40
PREFIX = "1111000011001010"
MARGIN = 64                 # shifts past the longest chain
ALONE = 32                  # shifts of one clock with the other held
TOP = "scan_shift_tb"

HELD = {"test_mode": "1'b1", "scan_en": "1'b1", "dsp_rst_n": "1'b1", "hresetn": "1'b1"}


class Unreadable(Exception):
    pass


# CHAINS

def read_chains(path):
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t") != ["chain", "position", "clock", "instance"]:
        raise Unreadable(f"{path}: header is not 'chain position clock instance'")
    chains = {}
    for number, line in enumerate(lines[1:], start=2):
        if not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) != 4 or not fields[0].isdigit() or not fields[1].isdigit():
            raise Unreadable(f"{path}:{number}: unparsed line")
        chain, position, clock, instance = int(fields[0]), int(fields[1]), fields[2], fields[3]
        entry = chains.setdefault(chain, {"clock": clock, "instances": []})
        if entry["clock"] != clock:
            raise Unreadable(f"{path}:{number}: chain {chain} changes clock")
        if position != len(entry["instances"]):
            raise Unreadable(f"{path}:{number}: chain {chain} position {position} out of order")
        entry["instances"].append(instance)
    if not chains:
        raise Unreadable(f"{path}: no chains")
    if sorted(chains) != list(range(len(chains))):
        raise Unreadable(f"{path}: chains are not numbered 0 to {len(chains) - 1}")
    return chains


# NETLIST PORTS

def top_ports(text, top):
    match = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule\b", text, flags=re.S)
    if not match:
        raise Unreadable(f"module {top} not found in the netlist")
    ports = []
    for direction, width, names in re.findall(r"\b(input|output)\s+(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]+);",
                                              match.group(1)):
        for name in names.split(","):
            ports.append((direction, width or "", name.strip()))
    if not ports:
        raise Unreadable(f"module {top} has no ports")
    return ports


# BROKEN COPY

def escaped(name):
    return "\\" + name + " " if re.search(r"[^\w]", name) else name


def scd_span(text, instance):
    match = re.search(r"\s" + re.escape(escaped(instance)) + r"\s*\((.*?)\);", text, flags=re.S)
    if not match:
        raise Unreadable(f"scan flop {instance} not found in the netlist")
    pin = re.search(r"\.SCD\((.*?)\)\s*[,)]", match.group(1) + ")", flags=re.S)
    if not pin:
        raise Unreadable(f"scan flop {instance} has no SCD connection")
    start = match.start(1) + pin.start(1)
    return start, match.start(1) + pin.end(1)


# The swap joins the two chain segments between the positions into a loop and
# shortens the chain; the cut ties one scan input low.
def break_netlist(text, chains, chain, kind):
    members = chains[chain]["instances"]
    first, second = members[len(members) // 3], members[2 * len(members) // 3]
    if kind == "cut":
        start, end = scd_span(text, first)
        return text[:start] + "1'b0" + text[end:], f"SCD of {first} (chain {chain}) tied low"
    spans = sorted([scd_span(text, first), scd_span(text, second)])
    (start_a, end_a), (start_b, end_b) = spans
    net_a, net_b = text[start_a:end_a], text[start_b:end_b]
    text = text[:start_a] + net_b + text[end_a:start_b] + net_a + text[end_b:]
    return text, f"SCD of {first} and {second} (chain {chain}) swapped"


# SRAMS

def find_srams(text, macro, expected):
    srams = []
    for match in re.finditer(r"^\s*" + re.escape(macro) + r"\s+(\\\S+|\w+)\s*\((.*?)\);", text, flags=re.S | re.M):
        name = match.group(1).lstrip("\\")
        for pin in ("A_CLK", "A_MEN"):
            if not re.search(r"\." + pin + r"\s*\(\s*[^\s)]", match.group(2)):
                raise Unreadable(f"{macro} {name}: pin {pin} is not connected")
        srams.append(name)
    if len(srams) != expected:
        raise Unreadable(f"{len(srams)} instances of {macro} in the netlist, {expected} expected")
    return sorted(srams)


# The memory enable is sampled in the step before each edge and counted at the
# macro's own clock edge, so a race between the two in a zero-delay netlist
# can't hide an access.
def sram_watch(srams):
    count = len(srams)
    samples = ", ".join(f"dut.{escaped(name)}.A_MEN" for name in reversed(srams))
    blocks = ""
    for index, name in enumerate(srams):
        blocks += f"""  always @(posedge dut.{escaped(name)}.A_CLK) begin
    if (dut.scan_en === 1'b1) begin
      sram_edges[{index}]++;
      if (enable_before[{index}] !== 1'b0) sram_accesses[{index}]++;
      if (enable_before[{index}] !== 1'b0 && enable_before[{index}] !== 1'b1) sram_unknown[{index}]++;
    end
  end
"""
    reports = "".join(f"""    $display("SRAM {index} {name} edges %0d accesses %0d unknown %0d", sram_edges[{index}],
             sram_accesses[{index}], sram_unknown[{index}]);
""" for index, name in enumerate(srams))
    declarations = f"""
  // SRAM ACCESSES
  int sram_edges [{count}] = '{{default: 0}};
  int sram_accesses [{count}] = '{{default: 0}};
  int sram_unknown [{count}] = '{{default: 0}};
  logic [{count - 1}:0] enable_before;

{blocks}"""
    return declarations, samples, reports


# HARNESS

def harness(ports, chains, top, srams=()):
    count = len(chains)
    longest = max(len(entry["instances"]) for entry in chains.values())
    both = longest + MARGIN
    steps = both + 2 * ALONE
    on_hclk = "".join("1" if chains[chain]["clock"] == "hclk" else "0" for chain in reversed(range(count)))
    clocks = {entry["clock"] for entry in chains.values()}
    if not clocks <= {"dsp_clk", "hclk"}:
        raise Unreadable(f"chains on unknown clocks: {sorted(clocks - {'dsp_clk', 'hclk'})}")

    connections = []
    for direction, width, name in ports:
        if name in ("dsp_clk", "hclk", "scan_in", "scan_out"):
            connections.append(f".{name}({name})")
        elif direction == "input":
            connections.append(f".{name}({HELD.get(name, chr(39) + 'x')})")
        else:
            connections.append(f".{name}()")
    names = {name for _, _, name in ports}
    for needed in ("dsp_clk", "hclk", "scan_in", "scan_out", *HELD):
        if needed not in names:
            raise Unreadable(f"port {needed} missing from {top}")

    prefix = "".join(reversed(PREFIX))
    watch, samples, reports = sram_watch(srams) if srams else ("", "", "")
    sample_line = f"\n      enable_before = {{{samples}}};" if srams else ""
    return f"""`timescale 1ns/1ps

module {TOP};
  localparam int CHAINS = {count};
  localparam int BOTH = {both};
  localparam int STEPS = {steps};
  localparam logic [CHAINS-1:0] ON_HCLK = {count}'b{on_hclk};
  localparam logic [{len(PREFIX) - 1}:0] PREFIX = {len(PREFIX)}'b{prefix};

  logic dsp_clk = 1'b0;
  logic hclk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  {top} dut (
    {(","+chr(10)+"    ").join(connections)}
  );

  // STREAMS
  logic shifted_in [CHAINS * STEPS];
  logic shifted_out [CHAINS * STEPS];
  int shifts [CHAINS];
  int moved [CHAINS];
  logic [15:0] lfsr [CHAINS];
  logic [CHAINS-1:0] before_edge;

  function automatic logic next_bit(int chain);
    logic bit_out;
    if (shifts[chain] < $bits(PREFIX)) begin
      return PREFIX[shifts[chain]];
    end
    bit_out = lfsr[chain][0];
    lfsr[chain] = {{1'b0, lfsr[chain][15:1]}} ^ (bit_out ? 16'hB400 : 16'h0000);
    return bit_out;
  endfunction

  // SHIFT
  // Both clocks shift together first; then each clock runs alone so that a
  // chain that moves on the other clock is seen.
  initial begin
    logic dsp_pulse;
    logic hclk_pulse;
    logic pulse;
    for (int chain = 0; chain < CHAINS; chain++) begin
      shifts[chain] = 0;
      moved[chain] = 0;
      lfsr[chain] = 16'hACE1 ^ (16'h1F35 * (chain + 1));
    end
    for (int step = 0; step < STEPS; step++) begin
      dsp_pulse = step < BOTH + {ALONE};
      hclk_pulse = step < BOTH || step >= BOTH + {ALONE};
      dsp_clk = 1'b0;
      hclk = 1'b0;
      #5;
      for (int chain = 0; chain < CHAINS; chain++) begin
        pulse = ON_HCLK[chain] ? hclk_pulse : dsp_pulse;
        scan_in[chain] = pulse ? next_bit(chain) : ~scan_in[chain];
      end
      #10;
      for (int chain = 0; chain < CHAINS; chain++) begin
        pulse = ON_HCLK[chain] ? hclk_pulse : dsp_pulse;
        if (pulse) begin
          shifted_in[chain * STEPS + shifts[chain]] = scan_in[chain];
          shifted_out[chain * STEPS + shifts[chain]] = scan_out[chain];
          shifts[chain]++;
        end
      end
      before_edge = scan_out;{sample_line}
      #5;
      dsp_clk = dsp_pulse;
      hclk = hclk_pulse;
      #19;
      for (int chain = 0; chain < CHAINS; chain++) begin
        pulse = ON_HCLK[chain] ? hclk_pulse : dsp_pulse;
        if (!pulse && scan_out[chain] !== before_edge[chain]) begin
          moved[chain]++;
        end
      end
      #1;
    end
    report();
{reports}    $finish;
  end
{watch}
  // LENGTH AND DATA
  // The flops start unknown, so the first known bit at scan_out comes after
  // exactly as many shifts as the chain has flops.
  int measured [CHAINS];
  int errors [CHAINS];

  // The sample is copied first because one simulator's $isunknown misreads an
  // array word whose index expression holds a zero product.
  task report();
    logic sample;
    for (int chain = 0; chain < CHAINS; chain++) begin
      measured[chain] = -1;
      errors[chain] = 0;
      for (int index = 0; index < shifts[chain]; index++) begin
        sample = shifted_out[chain * STEPS + index];
        if (measured[chain] < 0 && (sample === 1'b0 || sample === 1'b1)) begin
          measured[chain] = index;
        end
      end
      if (measured[chain] >= 0) begin
        for (int index = measured[chain]; index < shifts[chain]; index++) begin
          if (shifted_out[chain * STEPS + index] !== shifted_in[chain * STEPS + index - measured[chain]]) begin
            errors[chain]++;
          end
        end
      end
      $display("SCAN chain %0d clock %s length %0d shifts %0d errors %0d moved %0d",
               chain, ON_HCLK[chain] ? "hclk" : "dsp_clk", measured[chain], shifts[chain], errors[chain],
               moved[chain]);
    end
  endtask
endmodule
"""


# RESULT

def judge_srams(output, srams, forbid):
    failures = []
    found = {}
    for line in output.splitlines():
        match = re.match(r"SRAM (\d+) (\S+) edges (\d+) accesses (\d+) unknown (\d+)$", line.strip())
        if match:
            found[match.group(2)] = (int(match.group(3)), int(match.group(4)), int(match.group(5)))
    for name in srams:
        if name not in found:
            failures.append(f"{name}: no result from the simulation")
            print(f"sram {name}: no result")
            continue
        edges, accesses, unknown = found[name]
        print(f"sram {name}: {accesses} accesses ({unknown} with A_MEN unknown) at {edges} clock edges "
              f"with scan_en high")
        if edges == 0:
            failures.append(f"{name}: its clock never rose in shift")
        elif accesses and forbid:
            failures.append(f"{name}: {accesses} accesses in shift")
    return failures


def judge(output, chains, expect):
    failures = []
    found = {}
    for line in output.splitlines():
        match = re.match(r"SCAN chain (\d+) clock\s+(\S+) length (-?\d+) shifts (\d+) errors (\d+) moved (\d+)$",
                         line.strip())
        if match:
            chain = int(match.group(1))
            found[chain] = dict(clock=match.group(2), length=int(match.group(3)), shifts=int(match.group(4)),
                                errors=int(match.group(5)), moved=int(match.group(6)))

    print(f"{'chain':>5}  {'clock':<8} {'flops':>6} {'measured':>9} {'errors':>7} {'moved':>6}  result")
    for chain, entry in sorted(chains.items()):
        flops = len(entry["instances"])
        row = found.get(chain)
        if row is None:
            failures.append(f"chain {chain}: no result from the simulation")
            print(f"{chain:>5}  {entry['clock']:<8} {flops:>6} {'-':>9} {'-':>7} {'-':>6}  no result")
            continue
        problems = []
        if row["length"] != flops:
            problems.append(f"length {row['length']} against {flops} flops")
        if row["errors"]:
            problems.append(f"{row['errors']} wrong bits")
        if row["moved"]:
            problems.append(f"scan_out moved {row['moved']} times without its clock")
        if row["clock"] != entry["clock"]:
            problems.append(f"harness clock {row['clock']}")
        failures += [f"chain {chain}: {problem}" for problem in problems]
        print(f"{chain:>5}  {entry['clock']:<8} {flops:>6} {row['length']:>9} {row['errors']:>7} {row['moved']:>6}  "
              f"{'pass' if not problems else 'FAIL'}")

    per_clock = Counter(entry["clock"] for entry in chains.values())
    for clock, number in expect.items():
        if per_clock.get(clock, 0) != number:
            failures.append(f"{per_clock.get(clock, 0)} chains on {clock}, {number} expected")
    extra = set(per_clock) - set(expect)
    if expect and extra:
        failures.append(f"chains on unexpected clocks: {sorted(extra)}")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="scan_chains.tsv of the same layout")
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro models")
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", default="txdfe")
    parser.add_argument("--sim", default=os.environ.get("SCAN_SIM"),
                        help="simulator command with {files} and {top} fields (default $SCAN_SIM)")
    parser.add_argument("--expect", action="append", default=[], metavar="CLOCK=N",
                        help="number of chains on a clock")
    parser.add_argument("--break", dest="broken", choices=["swap", "cut"],
                        help="simulate a copy with one chain broken")
    parser.add_argument("--rewire", action="append", default=[], metavar="CELL/PIN=NET",
                        help="simulate a copy with the pin moved onto another net of the netlist")
    parser.add_argument("--break-chain", type=int, default=3)
    parser.add_argument("--sram", metavar="MACRO=N",
                        help="count the accesses of every instance of MACRO while scan_en is high; N are expected")
    parser.add_argument("--no-sram-access", action="store_true", help="any such access fails the check")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds")
    args = parser.parse_args()

    try:
        if not args.sim or "{files}" not in args.sim or "{top}" not in args.sim:
            raise Unreadable("no simulator command with {files} and {top} (--sim or $SCAN_SIM)")
        expect = {}
        for item in args.expect:
            clock, _, number = item.partition("=")
            if not number.isdigit():
                raise Unreadable(f"--expect {item}: not CLOCK=N")
            expect[clock] = int(number)
        chains = read_chains(args.chains)
        netlist = Path(args.netlist)
        text = netlist.read_text()
        ports = top_ports(text, args.top)
        srams = []
        if args.no_sram_access and not args.sram:
            raise Unreadable("--no-sram-access needs --sram")
        if args.sram:
            macro, _, number = args.sram.partition("=")
            if not macro or not number.isdigit():
                raise Unreadable(f"--sram {args.sram}: not MACRO=N")
            srams = find_srams(text, macro, int(number))
        for model in args.models:
            if not Path(model).is_file():
                raise Unreadable(f"model {model} not found")

        out = Path(args.out)
        out.mkdir(parents=True, exist_ok=True)
        if args.broken:
            if args.break_chain not in chains:
                raise Unreadable(f"no chain {args.break_chain}")
            text, change = break_netlist(text, chains, args.break_chain, args.broken)
            netlist = out / "broken.v"
            netlist.write_text(text)
            print(f"broken copy: {change}")
        if args.rewire:
            text, changes = rewire(text, args.top, args.rewire)
            netlist = out / "rewired.v"
            netlist.write_text(text)
            for change in changes:
                print(f"rewired copy: {change}")
        (out / f"{TOP}.sv").write_text(harness(ports, chains, args.top, srams))
        files = [str((out / f"{TOP}.sv").resolve()), str(netlist.resolve())] + [str(Path(m).resolve()) for m in args.models]
        (out / "files.f").write_text("\n".join(files) + "\n")
    except (Unreadable, Unrunnable, OSError) as error:
        print(f"scan shift: cannot run: {error}")
        return 2

    command = shlex.split(args.sim.format(files=out / "files.f", top=TOP))
    print("scan shift:", " ".join(command))
    try:
        run = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
    except (OSError, subprocess.TimeoutExpired) as error:
        print(f"scan shift: simulation did not finish: {error}")
        return 2
    (out / "sim.log").write_text(run.stdout + run.stderr)
    if run.returncode != 0:
        print("\n".join((run.stdout + run.stderr).splitlines()[-20:]))
        print(f"scan shift: simulator exit {run.returncode}")
        return 2

    failures = judge(run.stdout, chains, expect)
    if srams:
        failures += judge_srams(run.stdout, srams, args.no_sram_access)
    for failure in failures:
        print(f"  {failure}")
    print(f"SCAN SHIFT {'FAIL' if failures else 'PASS'}: {len(chains)} chains, "
          f"{sum(len(entry['instances']) for entry in chains.values())} flops, {args.netlist}"
          f"{' (rewired copy)' if args.rewire else ''}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
