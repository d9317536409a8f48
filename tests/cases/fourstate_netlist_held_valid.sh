#!/bin/bash
# the synthesized top with the D pin of its rpt_valid flop tied to rpt_valid, so the flop keeps its
# starting value through reset and the four-state check must fail on the netlist
cd "$(dirname "$0")/../.."

work=build/latency-netlists/held_valid
rm -rf "$work"
mkdir -p "$work"

scripts/latency_netlists.sh --lists-only synth || { echo "fourstate_netlist_held_valid: no file list of the synthesized pair"; exit 1; }
lists=build/latency-netlists

python3 - "$lists/netlists/pme_top_synth.v" "$work/pme_top_synth.v" <<'EOF' || { echo "fourstate_netlist_held_valid: the netlist was not changed"; exit 1; }
import re
import sys

text = open(sys.argv[1]).read()
start = text.index("module \\pme_top_egress$pme_top.u_egress ")
end = text.index("endmodule", start)
module = text[start:end]
flop = re.compile(r"(DFFHQNx\d_ASAP7_75t_\w+ \\rpt_valid\$\S+\s+\(\s*\.CLK\(clk\),\s*\.D\()([^)]+)(\))")
found = flop.findall(module)
if len(found) != 1:
    sys.exit(f"expected one rpt_valid flop in the egress, found {len(found)}")
module = flop.sub(r"\g<1>rpt_valid\g<3>", module)
open(sys.argv[2], "w").write(text[:start] + module + text[end:])
EOF

sed "s#^$lists/netlists/pme_top_synth.v\$#$work/pme_top_synth.v#" "$lists/synth/netlists.txt" > "$work/files.txt"
grep -qx "$work/pme_top_synth.v" "$work/files.txt" || { echo "fourstate_netlist_held_valid: the top is not in the file list"; exit 1; }

scripts/fourstate.sh --netlist "$work/files.txt" --out "$work/run" | tee "$work/run.log"
status=${PIPESTATUS[0]}

if [ "$status" -eq 0 ]; then
  echo "fourstate_netlist_held_valid: the four-state check passed a flop that never leaves its starting value"
  exit 1
fi
if ! grep -q '^fourstate: ports .*unknown in .* first rpt_valid' "$work/run.log"; then
  echo "fourstate_netlist_held_valid: the four-state check failed, but not on rpt_valid"
  exit 1
fi
echo "fourstate_netlist_held_valid: the four-state check failed as it must"
