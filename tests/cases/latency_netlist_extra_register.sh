#!/bin/bash
# the synthesized top with one more register on the ingress lane of u_slice_3, on which the
# netlist latency check must fail
cd "$(dirname "$0")/../.."

work=build/latency-netlists/extra_register
mkdir -p "$work"

scripts/latency_netlists.sh --lists-only synth || { echo "latency_netlist_extra_register: no file list of the synthesized pair"; exit 1; }
lists=build/latency-netlists

# every bit of the lane passes through a flop and an inverter, because the kit's flop has QN only
python3 - "$lists/netlists/pme_top_synth.v" "$work/pme_top_synth.v" <<'EOF' || { echo "latency_netlist_extra_register: the netlist was not changed"; exit 1; }
import re
import sys

text = open(sys.argv[1]).read()
start = text.index("pme_slice u_slice_3 (")
end = text.index(");", start)
block = text[start:end]

data = re.search(r"\.cap_data\(\{([^}]*)\}\)", block)
valid = re.search(r"\.cap_valid\(([^)]*)\)", block)
nets = [name.strip() for name in data.group(1).split(",")] + [valid.group(1).strip()]
if len(nets) != 33:
    sys.exit(f"expected 33 lane nets at u_slice_3, found {len(nets)}")

wires = []
cells = []
for index, net in enumerate(nets):
    wires.append(f"  wire \\lane_extra_qn[{index}] ;\n  wire \\lane_extra_q[{index}] ;\n")
    cells.append(f"  DFFHQNx1_ASAP7_75t_L \\lane_extra_flop[{index}]  (.CLK(clk), .D({net} ), .QN(\\lane_extra_qn[{index}] ));\n"
                 f"  INVx1_ASAP7_75t_R \\lane_extra_inv[{index}]  (.A(\\lane_extra_qn[{index}] ), .Y(\\lane_extra_q[{index}] ));\n")
delayed = [f"\\lane_extra_q[{index}] " for index in range(33)]
block = block.replace(data.group(0), ".cap_data({ " + ", ".join(delayed[:32]) + " })")
block = block.replace(valid.group(0), ".cap_valid(" + delayed[32] + ")")

top = text.index("module pme_top(")
body = text.index(";", top) + 1
text = text[:body] + "\n" + "".join(wires) + text[body:start] + block + text[end:]
marker = text.index("endmodule", text.index("module pme_top("))
text = text[:marker] + "".join(cells) + text[marker:]
open(sys.argv[2], "w").write(text)
EOF

sed "s#^$lists/netlists/pme_top_synth.v\$#$work/pme_top_synth.v#" "$lists/synth/files.txt" > "$work/files.txt"
grep -qx "$work/pme_top_synth.v" "$work/files.txt" || { echo "latency_netlist_extra_register: the top is not in the file list"; exit 1; }

scripts/latency.sh --netlist "$work/files.txt" --out "$work" | tee "$work/run.log"
status=${PIPESTATUS[0]}

if [ "$status" -eq 0 ]; then
  echo "latency_netlist_extra_register: the latency check passed an extra register"
  exit 1
fi
if ! grep -q '^LATENCY ingress u_slice_3 5 to 5 cycles' "$work/run.log"; then
  echo "latency_netlist_extra_register: the latency check failed, but not on one more cycle at u_slice_3"
  exit 1
fi
echo "latency_netlist_extra_register: the latency check failed as it must"
