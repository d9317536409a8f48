include = ["signoff/pme_top.limits.toml", "signoff/pme_top.sources.toml"]
design = "designs/pme_top.json"
patience = 4

# the slice's views: its routed build by default, the committed views/ in CI (-D slice_views=views);
# another build of the top can be judged with -D top_work=FOLDER
[vars]
slice_views = "build/pme_slice/results/asap7/pme_slice/eco"
top_work = "build/pme_top"

[files]
synth = "$top_work/results/asap7/pme_top/base/1_2_yosys.v"
odb = "$top_work/results/asap7/pme_top/eco_vt/6_final.odb"
gds = "$top_work/results/asap7/pme_top/eco_vt/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pme_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pme_top_shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "pme_slice"
lef = "$slice_views/pme_slice.lef"
gds = "$slice_views/6_final.gds"
lib = { slow = "$slice_views/pme_slice_ss.lib", typical = "$slice_views/pme_slice_tt.lib", fast = "$slice_views/pme_slice_ff.lib" }

# drivers and loads of the top ports: the neighbour abuts, so a mid-size driver and a pin plus about 30 um of wire
[[timing.port]]
name = ["ing_*", "rpt_ready", "s_axi_*", "scan_en", "test_mode"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8

[[timing.port]]
name = ["rpt_data*", "rpt_valid", "s_axi_awready", "s_axi_wready", "s_axi_bresp*", "s_axi_bvalid", "s_axi_arready", "s_axi_rdata*", "s_axi_rresp*", "s_axi_rvalid"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0, 1.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 1.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8

# functional ports in shift keep their functional budgets
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.41]
output_ns = [0.0, 0.51]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own chains are stitched after placement and joined to the slices' chains"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_slice_*.scan_in"]
modes = ["func"]
reason = "the slices' chains start at their scan_in pins, which feed only the SI pins of scan flops; in func mode scan_en is held at 0, so no capture reads them, and shift mode times them against clk"

[[crossing]]
scheme = "reset"
from = ["rst_n", "aresetn"]
modes = ["func"]
reason = "both resets are asserted asynchronously and released through two-stage synchronizers in each domain that uses them"

# AXI4-Lite slave of the register file (Interface, Registers)
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the register file answers OKAY or SLVERR only, so bit 0 of each response is always 0"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "registers are 32 bits wide and accessed as whole words, with wstrb selecting the bytes, so the two low address bits select nothing"
