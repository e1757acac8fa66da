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
lib = { slow = "build/flow/xfb_slice/results/asap7/xfb_slice/base/xfb_slice_slow.lib", fast = "build/flow/xfb_slice/results/asap7/xfb_slice/base/xfb_slice_fast.lib" }

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after placement"
