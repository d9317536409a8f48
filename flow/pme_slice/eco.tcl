# timing and slew closure on the routed slice, with the extracted parasitics of its final stage
# (procedures in flow/common/eco.tcl)
source $::env(SLICE_FLOW_DIR)/../common/eco.tcl
eco_open $::env(SLICE_SDC_FILE)

# registers that the tree builder hung on a branch net go to a leaf of that branch; their timing
# changes, so this comes before every repair
set rehung [rehang_branch_registers]

# setup to faster cells, keeping hold; then hold to slower cells, keeping setup
swap_along slack_max {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} slack_min "to a faster threshold voltage for setup"
swap_along slack_min {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R} slack_max "to a slower threshold voltage for hold"

# slew
# the target keeps 20 ps under the 320 ps limit for the new wires
set slew_target 300.0
set slew_before [sta::max_slew_violation_count]
set resized [repair_slew $slew_target]
puts "eco: pins over the slew limit $slew_before before, [sta::max_slew_violation_count] after"

# setup once more, by size and then by threshold voltage, since a stronger driver loads the stage
# before it
lappend resized {*}[upsize_along]
swap_along slack_max {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} slack_min "to a faster threshold voltage for setup after the slew repair"
swap_along slack_min {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R} slack_max "to a slower threshold voltage for hold after the slew repair"

# hold at the SRAM inputs and the scan-data inputs
# run 13's ECO left hold at -1.6 ps at SRAM 2's write data, which sign-off read as -1.7 ps at FF on
# 7 pins, all driven straight from their flops; run 16's left one scan input at -0.8 ps
# and at registers that an input port reaches, with 15 ps of margin
lappend resized {*}[hold_buffers 5.0 BUFx2_ASAP7_75t_R 15.0]
lappend resized {*}$rehung

eco_report

reroute_resized $resized $::env(SLICE_FLOW_DIR)/grt_pre.tcl $::env(REPORTS_DIR)/../base/5_route_drc.rpt \
  $::env(DETAILED_ROUTE_END_ITERATION)
write_db $::env(RESULTS_DIR)/6_1_fill.odb
