#!/usr/bin/env python3
"""Usage: scan_chains.py NETLIST TOP OUT_DIR [BLOCK_NETLIST BLOCK]
(writes chains.txt, netlist.v and scan_shift_tb.sv)"""

import random
import re
import sys
from pathlib import Path

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L", "rd_out"}
CLOCKS = ("clk", "aclk")
SHIFT_CYCLES_EXTRA = 64
SEED = 7


class Module:
    def __init__(self, path, name, blocks=()):
        self.name = name
        self.text = Path(path).read_text()
        text = re.sub(r"//[^\n]*", "", self.text)
        match = re.search(r"\bmodule\s+" + re.escape(name) + r"\b(.*?)\bendmodule\b", text, re.S)
        if not match:
            sys.exit(f"scan_chains: module {name} not found in {path}")
        body = match.group(1)

        self.ports = []
        for direction, width, names in re.findall(
            r"\b(input|output)\s+(?:wire\s+)?(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]+);", body
        ):
            msb = int(re.match(r"\[\s*(\d+)", width).group(1)) if width else None
            for port in names.split(","):
                self.ports.append((direction, port.strip(), msb))

        self.drivers = {}
        self.flops = {}
        self.instances = {}
        token = r"(\\\S+|[A-Za-z_][\w$]*)"
        pin = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*?)\s*\)")
        blocks = {block.name: block for block in blocks}
        for statement in body.split(";"):
            statement = statement.strip()
            if statement.startswith("assign"):
                target, source = [side.strip() for side in statement[len("assign"):].split("=", 1)]
                self.drivers[target] = ("assign", "", {"A": source})
                continue
            head = re.match(token + r"\s+" + token + r"\s*\(", statement)
            if not head or head.group(1) in ("input", "output", "wire", "module"):
                continue
            master, instance = head.group(1), head.group(2)
            connections = {name: net.strip() for name, net in pin.findall(statement)}
            if master in blocks:
                self.add_instance(blocks[master], instance, connections)
                continue
            for name, net in connections.items():
                if name in OUTPUT_PINS and net:
                    self.drivers[net] = (master, instance, connections)
            if master.startswith("SDFH"):
                self.flops[instance] = connections

    def add_instance(self, block, instance, connections):
        if not re.fullmatch(r"[A-Za-z_]\w*", instance):
            sys.exit(f"scan_chains: the bench can't reach into {instance}, whose name is escaped")
        bits = {}
        for direction, port, msb in block.ports:
            net = connections.get(port, "")
            if msb is None:
                bits[port] = net
                continue
            if net.startswith("{"):
                items = [item.strip() for item in net.strip("{}").split(",")]
            else:
                items = [f"{net}[{index}]" for index in range(msb, -1, -1)] if net else [""] * (msb + 1)
            if len(items) != msb + 1:
                sys.exit(f"scan_chains: {instance} connects {len(items)} nets to {port}[{msb}:0]")
            for index, item in enumerate(items):
                bits[f"{port}[{msb - index}]"] = item
        for direction, port, msb in block.ports:
            if direction != "output":
                continue
            for name in ([port] if msb is None else [f"{port}[{index}]" for index in range(msb + 1)]):
                if bits[name]:
                    self.drivers[bits[name]] = (block.name, instance, bits, name)
        self.instances[instance] = (block, bits)

    def chain_count(self):
        scan_ins = [port for port in self.ports if port[1] == "scan_in"]
        if not scan_ins or scan_ins[0][2] is None:
            sys.exit(f"scan_chains: {self.name} has no scan_in bus")
        return scan_ins[0][2] + 1

    def trace(self, chain):
        # flops from scan_out back to scan_in, each with the inversions between its QN and the
        # next flop or scan_out, and the inversions between scan_in and the first flop
        start = f"scan_in[{chain}]"
        net = f"scan_out[{chain}]"
        links = []
        inversions = 0
        steps = 0
        while net != start:
            steps += 1
            if steps > 1000000:
                sys.exit(f"scan_chains: {self.name} chain {chain} loops")
            if net not in self.drivers:
                sys.exit(f"scan_chains: {self.name} chain {chain} breaks at net {net}, which nothing drives")
            master, instance, connections = self.drivers[net][:3]
            if instance in self.instances:
                pin = self.drivers[net][3]
                inner = re.fullmatch(r"scan_out\[(\d+)\]", pin)
                if not inner:
                    sys.exit(f"scan_chains: {self.name} chain {chain} breaks at {instance}, pin {pin}")
                block_links, block_inversions = self.instances[instance][0].chains[int(inner.group(1))]
                if block_links:
                    _, name, after = block_links[0]
                    links.append((instance, name, after + inversions))
                    links += [(instance, name, after) for _, name, after in block_links[1:]]
                    inversions = block_inversions
                else:
                    inversions += block_inversions
                net = connections[f"scan_in[{inner.group(1)}]"]
            elif master == "assign" or re.match(r"(BUF|HB)", master):
                net = connections["A"]
            elif master.startswith("INV"):
                inversions += 1
                net = connections["A"]
            elif master.startswith("SDFH"):
                links.append(("", instance, inversions))
                inversions = 0
                net = connections["SI"]
            else:
                sys.exit(f"scan_chains: {self.name} chain {chain} breaks at {instance} ({master}), "
                         f"which drives {net}")
        return links, inversions

    def trace_all(self):
        self.chains = [self.trace(chain) for chain in range(self.chain_count())]

        listed = [(scope, name) for links, _ in self.chains for scope, name, _ in links]
        if len(set(listed)) != len(listed):
            sys.exit(f"scan_chains: a flop of {self.name} stands in two chains")
        expected = {("", name) for name in self.flops}
        for instance, (block, _) in self.instances.items():
            expected |= {(instance, name) for name in block.flops}
        missing = sorted(expected - set(listed))
        if missing:
            sys.exit(f"scan_chains: {len(missing)} scan flops of {self.name} are in no chain, "
                     f"{' '.join(missing[0]).strip()} first")

        # own flops in chain order, for the probe
        self.probe = {}
        for links, _ in self.chains:
            for scope, name, _ in reversed(links):
                if not scope:
                    self.probe[name] = len(self.probe)

    def probed_text(self):
        # Icarus can't reach into escaped instance names, so the D nets are brought out of the
        # module as one plain wire, in chain order
        if not self.probe:
            return self.text
        nets = [self.flops[name]["D"] for name in self.probe]
        lines = [f"  wire [{len(nets) - 1}:0] scan_probe;"]
        lines += [f"  assign scan_probe[{index}] = {net}{' ' if net.startswith(chr(92)) else ''};"
                  for index, net in enumerate(nets)]
        start = re.search(r"\bmodule\s+" + re.escape(self.name) + r"\b", self.text).start()
        end = self.text.index("endmodule", start)
        return self.text[:end] + "\n".join(lines) + "\n" + self.text[end:]


def chain_bits(top, links):
    # (probe path, index) of every flop from scan_in on, and the inversions from its stored bit
    # to scan_out, the flops' own QN included
    bits = []
    for scope, name, _ in reversed(links):
        if scope:
            bits.append((f"dut.{scope}.scan_probe", top.instances[scope][0].probe[name]))
        else:
            bits.append(("dut.scan_probe", top.probe[name]))
    parity = [0] * len(links)
    running = 0
    for index, (_, _, after) in enumerate(links):
        running = (running + 1 + after) % 2
        parity[len(links) - 1 - index] = running
    return bits, parity


def concatenation(bits):
    # msb first, in ranges of one probe
    ranges = []
    for path, index in reversed(bits):
        if ranges and ranges[-1][0] == path and ranges[-1][2] - 1 == index:
            ranges[-1][2] = index
        else:
            ranges.append([path, index, index])
    return "{" + ", ".join(f"{path}[{high}:{low}]" for path, high, low in ranges) + "}"


def main():
    if len(sys.argv) not in (4, 6):
        sys.exit(__doc__)
    netlist, name, out_dir = sys.argv[1:4]
    out = Path(out_dir)
    out.mkdir(parents=True, exist_ok=True)

    blocks = []
    if len(sys.argv) == 6:
        block = Module(sys.argv[4], sys.argv[5])
        block.trace_all()
        blocks.append(block)
    top = Module(netlist, name, blocks)
    top.trace_all()

    chains = []
    with open(out / "chains.txt", "w") as report:
        for chain, (links, input_inversions) in enumerate(top.chains):
            if not links:
                sys.exit(f"scan_chains: chain {chain} holds no flop")
            bits, parity = chain_bits(top, links)
            through = (input_inversions + parity[0]) % 2
            chains.append((bits, parity, through))
            slices = sorted({scope for scope, _, _ in links if scope})
            summary = (f"chain {chain}: {len(links)} flops from scan_in[{chain}] to scan_out[{chain}]"
                       f"{' through ' + ' '.join(slices) if slices else ''}, "
                       f"{'inverting' if through else 'not inverting'}")
            report.write(summary + "\n")
            print(summary)
        for chain, (links, _) in enumerate(top.chains):
            for index, (scope, flop, _) in enumerate(reversed(links)):
                report.write(f"{chain} {index} {scope + '/' if scope else ''}{flop}\n")

    Path(out / "netlist.v").write_text(
        "\n".join([top.probed_text()] + [block.probed_text() for block in blocks]))
    write_bench(out / "scan_shift_tb.sv", name, top.ports, chains)


def write_bench(path, top, ports, chains):
    count = len(chains)
    longest = max(len(bits) for bits, _, _ in chains)
    total = sum(len(bits) for bits, _, _ in chains)
    rng = random.Random(SEED)
    free = CLOCKS + ("scan_en", "test_mode", "scan_in")

    declarations = []
    connections = [".scan_en(scan_en)", ".test_mode(test_mode)", ".scan_in(scan_in)"]
    connections += [f".{clock}(clk)" for _, clock, _ in ports if clock in CLOCKS]
    held = []
    for direction, name, msb in ports:
        if name in free:
            continue
        width = f"[{msb}:0] " if msb is not None else ""
        declarations.append(f"  {'logic' if direction == 'input' else 'wire'} {width}{name};")
        connections.append(f".{name}({name})")
        if direction == "input":
            size = msb + 1 if msb is not None else 1
            held.append(f"    {name} = {size}'h{rng.getrandbits(size):x};")

    captures = []
    for chain, (bits, parity, _) in enumerate(chains):
        length = len(bits)
        pattern = "".join(str(p) for p in reversed(parity))
        captures.append(f"  wire [{length - 1}:0] capture_{chain} = {concatenation(bits)};")
        captures.append(f"  logic [{length - 1}:0] expected_{chain};")
        captures.append(f"  localparam logic [{length - 1}:0] PARITY_{chain} = {length}'b{pattern};")

    expect = "\n".join(f"    expected_{chain} = capture_{chain} ^ PARITY_{chain};" for chain in range(count))
    check = "\n".join(
        f"      if (cycle < length_of({chain})) check_bit({chain}, length_of({chain}) - 1 - cycle, "
        f"expected_{chain}[length_of({chain}) - 1 - cycle], scan_out[{chain}]);"
        for chain in range(count)
    )
    lengths = "\n".join(f"      {chain}: return {len(bits)};" for chain, (bits, _, _) in enumerate(chains))
    through = "".join(str(t) for _, _, t in reversed(chains))

    Path(path).write_text(BENCH.format(
        top=top, count=count, longest=longest, total=total, extra=SHIFT_CYCLES_EXTRA,
        lengths=lengths, through=through, declarations="\n".join(declarations),
        connections=",\n    ".join(connections), held="\n".join(held),
        captures="\n".join(captures), expect=expect, check=check,
    ))


BENCH = """`timescale 1ns/10ps

module scan_shift_tb;

  localparam int PERIOD = 5;
  localparam int CHAINS = {count};
  localparam int LONGEST = {longest};
  localparam int TOTAL = {total};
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
    int shifted;

    // shift, which also loads the chains for the capture
    // A bit comes out of a chain as many cycles after it went in as the chain has flops. The
    // last bits sent into each chain are captured over, so only the earlier ones are compared.
    shift_errors = 0;
    shifted = 0;
    for (int cycle = 0; cycle < LONGEST + EXTRA; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length_of(chain)) begin
          shifted++;
          if (scan_out[chain] !== (sent[cycle - length_of(chain)][chain] ^ THROUGH[chain])) begin
            if (shift_errors < 10) $display("shift mismatch: chain %0d bit %0d expected %b seen %b", chain, cycle - length_of(chain), sent[cycle - length_of(chain)][chain] ^ THROUGH[chain], scan_out[chain]);
            shift_errors++;
          end
        end
      end
      if (shift_errors >= 10) begin
        $display("SCAN FAIL: shift mismatches by cycle %0d", cycle);
        $finish;
      end
      sent[cycle] = $urandom;
      scan_in = sent[cycle];
    end
    $display("shift: %0d bits compared over %0d chains, %0d mismatches", shifted, CHAINS, shift_errors);
    errors += shift_errors;

    // capture, shift out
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
    if (compared < TOTAL / 2) begin
      $display("capture: too few known bits to judge");
      errors++;
    end
    if (errors == 0) $display("SCAN PASS");
    else $display("SCAN FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #(PERIOD * (2 * LONGEST + EXTRA + 1000));
    $display("SCAN FAIL: watchdog");
    $finish;
  end

endmodule
"""


if __name__ == "__main__":
    main()
