#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import Netlist, NetlistError, read_liberty_cells  # noqa: E402

CHAINS = 8
CHAIN_CLOCKS = ["core_clk"] * 7 + ["ring_clk"]
SCAN_DATA = "SCD"
TRAILER = 64                           # pattern bits checked after each chain's length
PERIOD_NS = 40.0


def fail(message):
    print(f"scan_flush: FAIL: {message}")
    sys.exit(1)


# CHAIN TRACING
def forward(netlist, cells, net, inverted=False, depth=0):
    """Scan data inputs and scan outputs reached from net through buffers and inverters."""
    reached = []
    if depth > 64:
        return reached
    for instance, pin in netlist.loads.get(net, []):
        if instance == "PORT":
            if pin.startswith("scan_out["):
                reached.append(("port", pin, inverted))
            continue
        cell = cells[instance.cell]
        if cell["flop"] and pin == SCAN_DATA:
            reached.append(("flop", instance, inverted))
        elif cell["buffer"] or cell["inverter"]:
            output = next(iter(cell["outputs"]))
            if output in instance.pins:
                reached += forward(netlist, cells, netlist.net(instance.pins[output]),
                                   inverted ^ cell["inverter"], depth + 1)
    return reached


def clock_port(netlist, cells, net, depth=0):
    """The input port that clocks net, through buffers, inverters and clock gates."""
    driver = netlist.drivers.get(net)
    if driver is None or depth > 64:
        return "undriven"
    instance, pin = driver
    if instance == "PORT":
        return pin
    cell = cells[instance.cell]
    if cell["clock_gate"]:
        upstream = instance.pins.get(cell["clock_pin"])
    elif cell["buffer"] or cell["inverter"]:
        upstream = instance.pins.get(cell["inputs"][0])
    else:
        return f"{instance.cell} {instance.name}"
    if upstream is None:
        return "undriven"
    return clock_port(netlist, cells, netlist.net(upstream), depth + 1)


def trace_chains(netlist, cells):
    chains = []
    problems = []
    seen = set()
    for index in range(CHAINS):
        port = f"scan_in[{index}]"
        if port not in netlist.ports:
            problems.append(f"the netlist has no port {port}")
            chains.append(None)
            continue
        flops = []
        inverted = False
        net = netlist.net(port)
        while True:
            reached = list({(kind, getattr(target, "name", target)): (kind, target, parity)
                            for kind, target, parity in forward(netlist, cells, net, inverted)}.values())
            if len(reached) != 1:
                where = flops[-1].name if flops else port
                what = ", ".join(item[1] if item[0] == "port" else item[1].name for item in reached) or "nothing"
                problems.append(f"chain {index}: after {where} the scan path reaches {what}")
                break
            kind, target, inverted = reached[0]
            if kind == "port":
                if target != f"scan_out[{index}]":
                    problems.append(f"chain {index} ends on {target}")
                break
            if target.name in seen:
                problems.append(f"chain {index}: {target.name} is met twice")
                break
            seen.add(target.name)
            flops.append(target)
            net = netlist.net(target.pins["Q"])
        clocks = sorted({clock_port(netlist, cells, netlist.net(flop.pins[cells[flop.cell]["clock_pin"]]))
                         for flop in flops})
        if flops and clocks != [CHAIN_CLOCKS[index]]:
            problems.append(f"chain {index} is clocked by {', '.join(clocks)}, not {CHAIN_CLOCKS[index]}")
        chains.append({"index": index, "length": len(flops), "inverted": inverted, "clocks": clocks,
                       "first": flops[0].name if flops else "", "last": flops[-1].name if flops else ""})
    flops = [instance.name for instance in netlist.instances.values() if cells[instance.cell]["flop"]]
    off_chain = [name for name in flops if name not in seen]
    if off_chain:
        problems.append(f"{len(off_chain)} of {len(flops)} flops are on no chain, such as {off_chain[0]}")
    return chains, problems, len(flops)


# BENCH
def write_bench(path, chains, top):
    lengths = ", ".join(str(chain["length"]) for chain in chains)
    inverted = ", ".join(str(int(chain["inverted"])) for chain in chains)
    shifts = max(chain["length"] for chain in chains) + TRAILER
    path.write_text(f"""`timescale 1ns/1ps
module cmp_scan_flush_tb;
  localparam int CHAINS = {CHAINS};
  localparam int SHIFTS = {shifts};
  localparam int LENGTH [CHAINS] = '{{{lengths}}};
  localparam bit INVERTED [CHAINS] = '{{{inverted}}};
  localparam real HALF_NS = {PERIOD_NS / 2};

  logic        shift_clk = 1'b0;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;
  wire         in_ready;
  wire         eg_valid;
  wire  [63:0] eg_data;
  wire         eg_first;
  wire         eg_last;
  wire         ack_ready;
  wire  [7:0]  ring_out;
  bit          pattern [CHAINS][SHIFTS];
  int          compared [CHAINS];
  int          mismatches [CHAINS];
  int          failures = 0;

  // Both clocks run together at the shift period. Resets are held inactive, since
  // test_mode hands them to the pins.
  {top} dut (
    .core_clk(shift_clk), .core_rst_n(1'b1), .ring_clk(shift_clk), .ring_rst_n(1'b1),
    .in_valid(1'b0), .in_ready(in_ready), .in_data(32'h0), .in_keep(4'h0), .in_last(1'b0), .in_eoc(1'b0),
    .eg_valid(eg_valid), .eg_ready(1'b0), .eg_data(eg_data), .eg_first(eg_first), .eg_last(eg_last),
    .ack_valid(1'b0), .ack_ready(ack_ready), .ack_data(32'h0),
    .ring_in(8'h00), .ring_out(ring_out),
    .scan_en(1'b1), .test_mode(1'b1), .scan_in(scan_in), .scan_out(scan_out)
  );

  always #(HALF_NS) shift_clk = ~shift_clk;

  // PATTERN
  // A 16-bit maximal-length sequence with its own seed for each chain, so that a chain
  // one flop short or long, or two chains crossed, cannot match.
  initial begin
    for (int c = 0; c < CHAINS; c++) begin
      logic [15:0] state;
      state = 16'hACE1 ^ (16'h1F35 * (c + 1));
      for (int k = 0; k < SHIFTS; k++) begin
        pattern[c][k] = state[0];
        state = {{state[0] ^ state[2] ^ state[3] ^ state[5], state[15:1]}};
      end
    end
  end

  // SHIFT AND COMPARE
  // scan_in changes on the falling edge. After shift k the last flop of a chain of
  // length L holds the bit that went in at shift k - L.
  initial begin
    for (int k = 0; k < SHIFTS; k++) begin
      @(negedge shift_clk);
      for (int c = 0; c < CHAINS; c++) begin
        if (k >= LENGTH[c]) begin
          compared[c]++;
          if (scan_out[c] !== (pattern[c][k - LENGTH[c]] ^ INVERTED[c])) mismatches[c]++;
        end
        scan_in[c] = pattern[c][k];
      end
    end
    @(negedge shift_clk);
    for (int c = 0; c < CHAINS; c++) begin
      $display("SCAN chain %0d length %0d compared %0d mismatches %0d", c, LENGTH[c], compared[c], mismatches[c]);
      if (mismatches[c] != 0 || compared[c] < {TRAILER}) failures++;
    end
    if (failures == 0) $display("SCAN FLUSH PASS");
    else $error("SCAN FLUSH FAIL on %0d chains", failures);
    $finish;
  end
endmodule
""")


# PLANTED FAULT
def plant(source, target, cells):
    """Copies the netlist with the scan enable of the middle flop of chain 3 tied low."""
    netlist = Netlist(source)
    netlist.connect({name: cell["outputs"] for name, cell in cells.items()})
    chains, problems, _ = trace_chains(netlist, cells)
    if problems:
        fail(f"the netlist to plant a fault in is already faulty: {problems[0]}")
    net = netlist.net("scan_in[3]")
    for _ in range(chains[3]["length"] // 2 + 1):
        _, victim, _ = forward(netlist, cells, net)[0]
        net = netlist.net(victim.pins["Q"])
    text = source.read_text()
    name = re.escape(victim.name)
    block = re.compile(r"(\\?%s\s*\([^;]*?\.SCE\()[^)]*(\))" % name, re.S)
    edited, count = block.subn(lambda match: match.group(1) + "1'b0" + match.group(2), text, count=1)
    if count != 1:
        fail(f"could not plant the fault at {victim.name}")
    target.write_text(edited)
    print(f"scan_flush: {target} has the scan enable of {victim.name} (chain 3) tied low")


def main():
    parser = argparse.ArgumentParser(description="Traces the scan chains of a netlist and judges their shift simulation.")
    parser.add_argument("step", choices=["bench", "judge", "plant"])
    parser.add_argument("--netlist", type=Path)
    parser.add_argument("--top", default="cumbres_cmp", help="the design's top module")
    parser.add_argument("--liberty", nargs="+", type=Path, default=[])
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    args.out.mkdir(parents=True, exist_ok=True)
    try:
        if args.step == "bench":
            run_bench_step(args)
        elif args.step == "judge":
            judge(args.out)
        else:
            plant(args.netlist, args.out / "planted.v", read_liberty_cells(args.liberty))
    except (NetlistError, OSError) as error:
        fail(str(error))


def run_bench_step(args):
    if args.netlist is None or not args.netlist.is_file():
        fail(f"no netlist at {args.netlist}")
    for path in args.liberty:
        if not path.is_file():
            fail(f"no Liberty at {path}")
    cells = read_liberty_cells(args.liberty)
    netlist = Netlist(args.netlist)
    netlist.connect({name: cell["outputs"] for name, cell in cells.items()})
    chains, problems, flop_count = trace_chains(netlist, cells)
    (args.out / "chains.json").write_text(json.dumps({"netlist": str(args.netlist), "flops": flop_count,
                                                      "chains": chains, "problems": problems}, indent=1) + "\n")
    for stale in ("flush.log", "flush.status", "cmp_scan_flush_tb.sv"):
        (args.out / stale).unlink(missing_ok=True)
    for problem in problems:
        print(f"scan_flush: {problem}")
    if problems or any(chain is None or chain["length"] == 0 for chain in chains):
        fail(f"the chains of {args.netlist} cannot be flushed")
    write_bench(args.out / "cmp_scan_flush_tb.sv", chains, args.top)
    print(f"scan_flush: {flop_count} flops in {CHAINS} chains of "
          f"{', '.join(str(chain['length']) for chain in chains)}")


def judge(out):
    chains_path = out / "chains.json"
    log_path = out / "flush.log"
    status_path = out / "flush.status"
    for path in (chains_path, log_path, status_path):
        if not path.is_file():
            fail(f"{path} is missing")
    chains = json.loads(chains_path.read_text())["chains"]
    status = status_path.read_text().strip()
    seen = {}
    for line in log_path.read_text().splitlines():
        match = re.fullmatch(r"SCAN chain (\d+) length (\d+) compared (\d+) mismatches (\d+)", line.strip())
        if match:
            seen[int(match.group(1))] = [int(value) for value in match.groups()[1:]]
    passed = any(line.strip() == "SCAN FLUSH PASS" for line in log_path.read_text().splitlines())

    print(f"{'chain':>5}  {'clock':<8}  {'flops':>6}  {'compared':>8}  {'mismatches':>10}  first and last flop")
    bad = []
    for chain in chains:
        index = chain["index"]
        if index not in seen:
            bad.append(f"chain {index} has no result in {log_path}")
            continue
        length, compared, mismatches = seen[index]
        print(f"{index:>5}  {chain['clocks'][0]:<8}  {length:>6}  {compared:>8}  {mismatches:>10}  "
              f"{chain['first']} ... {chain['last']}")
        if length != chain["length"]:
            bad.append(f"chain {index} was simulated at length {length}, traced at {chain['length']}")
        if mismatches or compared < TRAILER:
            bad.append(f"chain {index}: {mismatches} of {compared} bits came out wrong")
    if status != "0":
        bad.append(f"the simulation ended with exit status {status}")
    if not passed:
        bad.append("the bench did not print SCAN FLUSH PASS")
    for message in bad:
        print(f"scan_flush: {message}")
    if bad:
        fail(f"see {log_path}")
    print(f"scan_flush: PASS, {sum(chain['length'] for chain in chains)} flops shifted through "
          f"{len(chains)} chains at {PERIOD_NS:g} ns")


if __name__ == "__main__":
    main()
