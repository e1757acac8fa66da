include = "signoff/xfb.limits.toml"
design = "design.json"

[files]
synth = "build/flow/xfb/results/asap7/xfb/base/1_2_yosys.v"
odb = "build/flow/xfb/results/asap7/xfb/base/6_final.odb"
gds = "build/flow/xfb/results/asap7/xfb/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/xfb_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xfb_shift.sdc"]

# Port budgets of the scan shift mode, which the specification gives only for
# the functional mode, and of the scan ports in the functional mode
[[timing.port]]
name = "attr_*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "axi_*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 20.0

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "rst_n"
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "hresetn"
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.v"]

[[macro]]
name = "xfb_slice"
lef = "build/flow/xfb_slice/results/asap7/xfb_slice/base/xfb_slice.lef"
gds = "build/flow/xfb_slice/results/asap7/xfb_slice/base/6_final.gds"
lib = { slow = "build/flow/xfb_slice/results/asap7/xfb_slice/base/xfb_slice_slow.lib", typical = "build/flow/xfb_slice/results/asap7/xfb_slice/base/xfb_slice_typ.lib", fast = "build/flow/xfb_slice/results/asap7/xfb_slice/base/xfb_slice_fast.lib" }

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after placement"
