include = ["signoff/pme_slice.limits.toml", "signoff/pme_slice.sources.toml"]
design = "designs/pme_slice.json"

# the slice's build folder; another run's folder can be judged with -D slice_work=FOLDER
[vars]
slice_work = "build/pme_slice"

[files]
synth = "$slice_work/results/asap7/pme_slice/base/1_2_yosys.v"
odb = "$slice_work/results/asap7/pme_slice/eco/6_final.odb"
gds = "$slice_work/results/asap7/pme_slice/eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pme_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pme_slice_shift.sdc"]

[[macro]]
name = "fakeram_256x128"

# port budgets, one set for all eight placements
[[timing.port]]
name = ["cap_data*", "cap_valid", "job_data*", "job_valid", "lag_ready", "rst_n"]
modes = ["func"]
input_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["job_ready", "lag_data*", "lag_valid"]
modes = ["func"]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# scan ports in func, where the chains are held by case analysis, keep the functional budgets
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped at the floorplan and the chains are stitched after placement"

# the slice alone at its own ports, where the top masks some of its faults
[[extra_bench]]
top = "pme_slice_tb"
files = ["model/pme_model_pkg.sv", "tb/pme_slice_tb.sv"]
plusargs = [
  "+test=basic",
  "+test=combs",
  "+test=overtake",
  "+test=queued_overtake",
  "+test=backpressure",
  "+test=staging",
  "+test=further_open",
  "+test=drops",
  "+test=limit",
  "+test=reset",
  "+test=random +seed=1",
  "+test=random +seed=3",
]
