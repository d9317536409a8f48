#!/usr/bin/env python3
"""Usage: scan_chains.py NETLIST TOP OUT_DIR (writes chains.txt and scan_shift_tb.sv)"""

import random
import re
import sys
from pathlib import Path

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L", "rd_out"}
SHIFT_CYCLES_EXTRA = 64
SEED = 7


def read_netlist(path, top):
    text = Path(path).read_text()
    text = re.sub(r"//[^\n]*", "", text)
    match = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule\b", text, re.S)
    if not match:
        sys.exit(f"scan_chains: module {top} not found in {path}")
    body = match.group(1)

    ports = []
    for direction, width, names in re.findall(
        r"\b(input|output)\s+(?:wire\s+)?(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]+);", body
    ):
        msb = int(re.match(r"\[\s*(\d+)", width).group(1)) if width else None
        for name in names.split(","):
            ports.append((direction, name.strip(), msb))

    drivers = {}
    flops = {}
    token = r"(\\\S+|[A-Za-z_][\w$]*)"
    pin = re.compile(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^()\s]*?)\s*\)")
    for statement in body.split(";"):
        statement = statement.strip()
        if statement.startswith("assign"):
            target, source = [side.strip() for side in statement[len("assign"):].split("=", 1)]
            drivers[target] = ("assign", "", {"A": source})
            continue
        head = re.match(token + r"\s+" + token + r"\s*\(", statement)
        if not head or head.group(1) in ("input", "output", "wire", "module"):
            continue
        master, instance = head.group(1), head.group(2)
        connections = {name: net.strip() for name, net in pin.findall(statement)}
        for name, net in connections.items():
            if name in OUTPUT_PINS and net:
                drivers[net] = (master, instance, connections)
        if master.startswith("SDFH"):
            flops[instance] = connections
    return ports, drivers, flops


def trace(drivers, chain):
    start = f"scan_in[{chain}]"
    net = f"scan_out[{chain}]"
    links = []
    inversions = 0
    steps = 0
    while net != start:
        steps += 1
        if steps > 1000000:
            sys.exit(f"scan_chains: chain {chain} loops")
        if net not in drivers:
            sys.exit(f"scan_chains: chain {chain} breaks at net {net}, which nothing drives")
        master, instance, connections = drivers[net]
        if master == "assign" or re.match(r"(BUF|HB)", master):
            net = connections["A"]
        elif master.startswith("INV"):
            inversions += 1
            net = connections["A"]
        elif master.startswith("SDFH"):
            links.append((instance, inversions))
            inversions = 0
            net = connections["SI"]
        else:
            sys.exit(f"scan_chains: chain {chain} breaks at {instance} ({master}), which drives {net}")
    links.reverse()
    # each flop from scan_in on, with the inversions between its QN and the next flop or scan_out
    names = [name for name, _ in links]
    after = [count for _, count in links]
    return names, after, inversions


def write_probed(netlist, top, path, chains, flops):
    # Icarus can't reach into escaped instance names, so the D nets are brought out of the
    # netlist's top module as one plain wire, in chain order
    nets = [flops[name]["D"] for names, _, _ in chains for name in names]
    probe = [f"  wire [{len(nets) - 1}:0] scan_probe;"]
    probe += [f"  assign scan_probe[{index}] = {net}{' ' if net.startswith(chr(92)) else ''};"
              for index, net in enumerate(nets)]
    text = Path(netlist).read_text()
    start = re.search(r"\bmodule\s+" + re.escape(top) + r"\b", text).start()
    end = text.index("endmodule", start)
    Path(path).write_text(text[:end] + "\n".join(probe) + "\n" + text[end:])


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    netlist, top, out_dir = sys.argv[1:]
    out = Path(out_dir)
    out.mkdir(parents=True, exist_ok=True)
    ports, drivers, flops = read_netlist(netlist, top)

    scan_ins = [p for p in ports if p[1] == "scan_in"]
    if not scan_ins or scan_ins[0][2] is None:
        sys.exit("scan_chains: no scan_in bus")
    chain_count = scan_ins[0][2] + 1

    chains = []
    for chain in range(chain_count):
        names, after, input_inversions = trace(drivers, chain)
        if not names:
            sys.exit(f"scan_chains: chain {chain} holds no flop")
        # parity[i]: inversions from flop i's stored bit to scan_out, the flops' own QN included
        parity = [0] * len(names)
        running = 0
        for index in range(len(names) - 1, -1, -1):
            running = (running + 1 + after[index]) % 2
            parity[index] = running
        through = (input_inversions + parity[0]) % 2
        chains.append((names, parity, through))

    listed = [name for names, _, _ in chains for name in names]
    if len(set(listed)) != len(listed):
        sys.exit("scan_chains: a flop stands in two chains")
    missing = sorted(set(flops) - set(listed))
    if missing:
        sys.exit(f"scan_chains: {len(missing)} scan flops are in no chain, {missing[0]} first")

    with open(out / "chains.txt", "w") as report:
        for chain, (names, parity, through) in enumerate(chains):
            report.write(f"chain {chain}: {len(names)} flops, {'inverting' if through else 'not inverting'}\n")
            print(f"chain {chain}: {len(names)} flops from scan_in[{chain}] to scan_out[{chain}], "
                  f"{'inverting' if through else 'not inverting'}")
        for chain, (names, _, _) in enumerate(chains):
            for index, name in enumerate(names):
                report.write(f"{chain} {index} {name}\n")

    write_bench(out / "scan_shift_tb.sv", top, ports, chains)
    write_probed(netlist, top, out / "netlist.v", chains, flops)


def write_bench(path, top, ports, chains):
    count = len(chains)
    longest = max(len(names) for names, _, _ in chains)
    rng = random.Random(SEED)
    free = ("clk", "scan_en", "test_mode", "scan_in")

    declarations = []
    connections = [".clk(clk)", ".scan_en(scan_en)", ".test_mode(test_mode)", ".scan_in(scan_in)"]
    held = []
    for direction, name, msb in ports:
        if name in free:
            continue
        width = f"[{msb}:0] " if msb is not None else ""
        declarations.append(f"  {'logic' if direction == 'input' else 'wire'} {width}{name};")
        connections.append(f".{name}({name})")
        if direction == "input":
            bits = msb + 1 if msb is not None else 1
            held.append(f"    {name} = {bits}'h{rng.getrandbits(bits):x};")

    captures = []
    offset = 0
    for chain, (names, parity, _) in enumerate(chains):
        length = len(names)
        bits = "".join(str(p) for p in reversed(parity))
        captures.append(f"  wire [{length - 1}:0] capture_{chain} = dut.scan_probe[{offset + length - 1}:{offset}];")
        captures.append(f"  logic [{length - 1}:0] expected_{chain};")
        captures.append(f"  localparam logic [{length - 1}:0] PARITY_{chain} = {length}'b{bits};")
        offset += length

    expect = "\n".join(f"    expected_{chain} = capture_{chain} ^ PARITY_{chain};" for chain in range(count))
    check = "\n".join(
        f"      if (cycle < length_of({chain})) check_bit({chain}, length_of({chain}) - 1 - cycle, "
        f"expected_{chain}[length_of({chain}) - 1 - cycle], scan_out[{chain}]);"
        for chain in range(count)
    )
    lengths = "\n".join(f"      {chain}: return {len(names)};" for chain, (names, _, _) in enumerate(chains))
    through = "".join(str(t) for _, _, t in reversed(chains))

    Path(path).write_text(BENCH.format(
        top=top, count=count, longest=longest, extra=SHIFT_CYCLES_EXTRA, lengths=lengths,
        through=through, declarations="\n".join(declarations),
        connections=",\n    ".join(connections), held="\n".join(held),
        captures="\n".join(captures), expect=expect, check=check,
    ))


BENCH = """`timescale 1ns/10ps

module scan_shift_tb;

  localparam int PERIOD = 5;
  localparam int CHAINS = {count};
  localparam int LONGEST = {longest};
  localparam int EXTRA = {extra};
  localparam logic [CHAINS-1:0] THROUGH = {count}'b{through};

  logic clk = 0;
  logic scan_en = 1;
  logic test_mode = 1;
  logic [CHAINS-1:0] scan_in = '0;
{declarations}

  {top} dut (
    {connections}
  );

  always #(PERIOD / 2.0) clk = ~clk;

  function automatic int length_of(int chain);
    case (chain)
{lengths}
      default: return 0;
    endcase
  endfunction

  // functional inputs hold one random value throughout
  initial begin
{held}
  end

  // D pin of every flop in chain order, and the inversions from it to scan_out
{captures}
  logic [CHAINS-1:0] sent [LONGEST + EXTRA];
  logic [CHAINS-1:0] seen [2 * LONGEST + EXTRA];
  int errors = 0;
  int compared = 0;
  int unknown = 0;

  task automatic check_bit(int chain, int index, logic expected, logic observed);
    if ($isunknown(expected)) begin
      unknown++;
    end else begin
      compared++;
      if (observed !== expected) begin
        if (errors < 10) $display("capture mismatch: chain %0d flop %0d expected %b got %b", chain, index, expected, observed);
        errors++;
      end
    end
  endtask

  initial begin
    int shift_errors;

    // shift
    for (int cycle = 0; cycle < LONGEST + EXTRA; cycle++) begin
      @(negedge clk);
      seen[cycle] = scan_out;
      sent[cycle] = $urandom;
      scan_in = sent[cycle];
    end
    for (int cycle = LONGEST + EXTRA; cycle < 2 * LONGEST + EXTRA; cycle++) begin
      @(negedge clk);
      seen[cycle] = scan_out;
    end
    shift_errors = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int cycle = 0; cycle < LONGEST + EXTRA; cycle++) begin
        if (seen[cycle + length_of(chain)][chain] !== (sent[cycle][chain] ^ THROUGH[chain])) begin
          if (shift_errors < 10) $display("shift mismatch: chain %0d bit %0d sent %b seen %b", chain, cycle, sent[cycle][chain], seen[cycle + length_of(chain)][chain]);
          shift_errors++;
        end
      end
    end
    $display("shift: %0d bits through each of %0d chains, %0d mismatches", LONGEST + EXTRA, CHAINS, shift_errors);
    errors += shift_errors;

    // shift in, capture, shift out
    for (int cycle = 0; cycle < LONGEST; cycle++) begin
      @(negedge clk);
      scan_in = $urandom;
    end
    @(negedge clk);
    scan_en = 0;
    #0.1;
{expect}
    @(negedge clk);
    scan_en = 1;
    for (int cycle = 0; cycle < LONGEST; cycle++) begin
{check}
      @(negedge clk);
    end
    $display("capture: %0d bits compared, %0d unknown before the capture", compared, unknown);
    if (compared < LONGEST * CHAINS / 2) begin
      $display("capture: too few known bits to judge");
      errors++;
    end
    if (errors == 0) $display("SCAN PASS");
    else $display("SCAN FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #(PERIOD * (4 * LONGEST + 1000));
    $display("SCAN FAIL: watchdog");
    $finish;
  end

endmodule
"""


if __name__ == "__main__":
    main()
