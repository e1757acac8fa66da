include = "signoff/xfb.limits.toml"
design = "design.json"

# Flow variant of the routed slice whose views the top reads
[vars]
slice_variant = "base"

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
lef = "build/flow/xfb_slice/results/asap7/xfb_slice/$slice_variant/xfb_slice.lef"
gds = "build/flow/xfb_slice/results/asap7/xfb_slice/$slice_variant/6_final.gds"
lib = { slow = "build/flow/xfb_slice/results/asap7/xfb_slice/$slice_variant/xfb_slice_slow.lib", typical = "build/flow/xfb_slice/results/asap7/xfb_slice/$slice_variant/xfb_slice_typ.lib", fast = "build/flow/xfb_slice/results/asap7/xfb_slice/$slice_variant/xfb_slice_fast.lib" }

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after placement"

# Bump feed points, written by scripts/bump_sources.py from the top's grid
[power]
sources.VDD = [["M9", 41.200, 30.250], ["M9", 41.200, 38.250], ["M9", 41.200, 46.250], ["M9", 32.200, 30.250], ["M9", 32.200, 38.250], ["M9", 32.200, 46.250], ["M9", 23.200, 30.250], ["M9", 23.200, 38.250], ["M9", 23.200, 46.250], ["M9", 131.200, 30.250], ["M9", 131.200, 38.250], ["M9", 131.200, 46.250], ["M9", 122.200, 30.250], ["M9", 122.200, 38.250], ["M9", 122.200, 46.250], ["M9", 113.200, 30.250], ["M9", 113.200, 38.250], ["M9", 113.200, 46.250], ["M9", 221.200, 30.250], ["M9", 221.200, 38.250], ["M9", 221.200, 46.250], ["M9", 212.200, 30.250], ["M9", 212.200, 38.250], ["M9", 212.200, 46.250], ["M9", 203.200, 30.250], ["M9", 203.200, 38.250], ["M9", 203.200, 46.250], ["M9", 311.200, 30.250], ["M9", 311.200, 38.250], ["M9", 311.200, 46.250], ["M9", 302.200, 30.250], ["M9", 302.200, 38.250], ["M9", 302.200, 46.250], ["M9", 293.200, 30.250], ["M9", 293.200, 38.250], ["M9", 293.200, 46.250], ["M9", 401.200, 30.250], ["M9", 401.200, 38.250], ["M9", 401.200, 46.250], ["M9", 392.200, 30.250], ["M9", 392.200, 38.250], ["M9", 392.200, 46.250], ["M9", 383.200, 30.250], ["M9", 383.200, 38.250], ["M9", 383.200, 46.250], ["M9", 491.200, 30.250], ["M9", 491.200, 38.250], ["M9", 491.200, 46.250], ["M9", 482.200, 30.250], ["M9", 482.200, 38.250], ["M9", 482.200, 46.250], ["M9", 473.200, 30.250], ["M9", 473.200, 38.250], ["M9", 473.200, 46.250], ["M9", 581.200, 30.250], ["M9", 581.200, 38.250], ["M9", 581.200, 46.250], ["M9", 572.200, 30.250], ["M9", 572.200, 38.250], ["M9", 572.200, 46.250], ["M9", 563.200, 30.250], ["M9", 563.200, 38.250], ["M9", 563.200, 46.250], ["M9", 671.200, 30.250], ["M9", 671.200, 38.250], ["M9", 671.200, 46.250], ["M9", 662.200, 30.250], ["M9", 662.200, 38.250], ["M9", 662.200, 46.250], ["M9", 653.200, 30.250], ["M9", 653.200, 38.250], ["M9", 653.200, 46.250], ["M9", 761.200, 30.250], ["M9", 761.200, 38.250], ["M9", 761.200, 46.250], ["M9", 752.200, 30.250], ["M9", 752.200, 38.250], ["M9", 752.200, 46.250], ["M9", 743.200, 30.250], ["M9", 743.200, 38.250], ["M9", 743.200, 46.250], ["M9", 86.200, 75.250], ["M9", 86.200, 83.250], ["M9", 86.200, 91.250], ["M9", 77.200, 75.250], ["M9", 77.200, 83.250], ["M9", 77.200, 91.250], ["M9", 68.200, 75.250], ["M9", 68.200, 83.250], ["M9", 68.200, 91.250], ["M9", 176.200, 75.250], ["M9", 176.200, 83.250], ["M9", 176.200, 91.250], ["M9", 167.200, 75.250], ["M9", 167.200, 83.250], ["M9", 167.200, 91.250], ["M9", 158.200, 75.250], ["M9", 158.200, 83.250], ["M9", 158.200, 91.250], ["M9", 266.200, 75.250], ["M9", 266.200, 83.250], ["M9", 266.200, 91.250], ["M9", 257.200, 75.250], ["M9", 257.200, 83.250], ["M9", 257.200, 91.250], ["M9", 248.200, 75.250], ["M9", 248.200, 83.250], ["M9", 248.200, 91.250], ["M9", 356.200, 75.250], ["M9", 356.200, 83.250], ["M9", 356.200, 91.250], ["M9", 347.200, 75.250], ["M9", 347.200, 83.250], ["M9", 347.200, 91.250], ["M9", 338.200, 75.250], ["M9", 338.200, 83.250], ["M9", 338.200, 91.250], ["M9", 446.200, 75.250], ["M9", 446.200, 83.250], ["M9", 446.200, 91.250], ["M9", 437.200, 75.250], ["M9", 437.200, 83.250], ["M9", 437.200, 91.250], ["M9", 428.200, 75.250], ["M9", 428.200, 83.250], ["M9", 428.200, 91.250], ["M9", 536.200, 75.250], ["M9", 536.200, 83.250], ["M9", 536.200, 91.250], ["M9", 527.200, 75.250], ["M9", 527.200, 83.250], ["M9", 527.200, 91.250], ["M9", 518.200, 75.250], ["M9", 518.200, 83.250], ["M9", 518.200, 91.250], ["M9", 626.200, 75.250], ["M9", 626.200, 83.250], ["M9", 626.200, 91.250], ["M9", 617.200, 75.250], ["M9", 617.200, 83.250], ["M9", 617.200, 91.250], ["M9", 608.200, 75.250], ["M9", 608.200, 83.250], ["M9", 608.200, 91.250], ["M9", 716.200, 75.250], ["M9", 716.200, 83.250], ["M9", 716.200, 91.250], ["M9", 707.200, 75.250], ["M9", 707.200, 83.250], ["M9", 707.200, 91.250], ["M9", 698.200, 75.250], ["M9", 698.200, 83.250], ["M9", 698.200, 91.250]]
sources.VSS = [["M9", 83.000, 30.250], ["M9", 83.000, 38.250], ["M9", 83.000, 46.250], ["M9", 74.000, 30.250], ["M9", 74.000, 38.250], ["M9", 74.000, 46.250], ["M9", 173.000, 30.250], ["M9", 173.000, 38.250], ["M9", 173.000, 46.250], ["M9", 164.000, 30.250], ["M9", 164.000, 38.250], ["M9", 164.000, 46.250], ["M9", 263.000, 30.250], ["M9", 263.000, 38.250], ["M9", 263.000, 46.250], ["M9", 254.000, 30.250], ["M9", 254.000, 38.250], ["M9", 254.000, 46.250], ["M9", 353.000, 30.250], ["M9", 353.000, 38.250], ["M9", 353.000, 46.250], ["M9", 344.000, 30.250], ["M9", 344.000, 38.250], ["M9", 344.000, 46.250], ["M9", 443.000, 30.250], ["M9", 443.000, 38.250], ["M9", 443.000, 46.250], ["M9", 434.000, 30.250], ["M9", 434.000, 38.250], ["M9", 434.000, 46.250], ["M9", 533.000, 30.250], ["M9", 533.000, 38.250], ["M9", 533.000, 46.250], ["M9", 524.000, 30.250], ["M9", 524.000, 38.250], ["M9", 524.000, 46.250], ["M9", 623.000, 30.250], ["M9", 623.000, 38.250], ["M9", 623.000, 46.250], ["M9", 614.000, 30.250], ["M9", 614.000, 38.250], ["M9", 614.000, 46.250], ["M9", 713.000, 30.250], ["M9", 713.000, 38.250], ["M9", 713.000, 46.250], ["M9", 704.000, 30.250], ["M9", 704.000, 38.250], ["M9", 704.000, 46.250], ["M9", 38.000, 75.250], ["M9", 38.000, 83.250], ["M9", 38.000, 91.250], ["M9", 29.000, 75.250], ["M9", 29.000, 83.250], ["M9", 29.000, 91.250], ["M9", 128.000, 75.250], ["M9", 128.000, 83.250], ["M9", 128.000, 91.250], ["M9", 119.000, 75.250], ["M9", 119.000, 83.250], ["M9", 119.000, 91.250], ["M9", 218.000, 75.250], ["M9", 218.000, 83.250], ["M9", 218.000, 91.250], ["M9", 209.000, 75.250], ["M9", 209.000, 83.250], ["M9", 209.000, 91.250], ["M9", 308.000, 75.250], ["M9", 308.000, 83.250], ["M9", 308.000, 91.250], ["M9", 299.000, 75.250], ["M9", 299.000, 83.250], ["M9", 299.000, 91.250], ["M9", 398.000, 75.250], ["M9", 398.000, 83.250], ["M9", 398.000, 91.250], ["M9", 389.000, 75.250], ["M9", 389.000, 83.250], ["M9", 389.000, 91.250], ["M9", 488.000, 75.250], ["M9", 488.000, 83.250], ["M9", 488.000, 91.250], ["M9", 479.000, 75.250], ["M9", 479.000, 83.250], ["M9", 479.000, 91.250], ["M9", 578.000, 75.250], ["M9", 578.000, 83.250], ["M9", 578.000, 91.250], ["M9", 569.000, 75.250], ["M9", 569.000, 83.250], ["M9", 569.000, 91.250], ["M9", 668.000, 75.250], ["M9", 668.000, 83.250], ["M9", 668.000, 91.250], ["M9", 659.000, 75.250], ["M9", 659.000, 83.250], ["M9", 659.000, 91.250], ["M9", 758.000, 75.250], ["M9", 758.000, 83.250], ["M9", 758.000, 91.250], ["M9", 749.000, 75.250], ["M9", 749.000, 83.250], ["M9", 749.000, 91.250]]

# Clock-domain crossings between the AHB-Lite side (hclk) and the core (clk)
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_ahb_slave.req", "u_regs.u_reg_file.ack"]
reason = "request and acknowledge of the register handshake, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_rst_fabric.meta"]
reason = "fabric reset, asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst_core.meta", "u_rst_core_fabric.meta"]
reason = "core reset, asserted asynchronously and released through a synchronizer in each domain"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_ahb_slave.hold_write", "u_regs.u_ahb_slave.hold_wdata", "u_regs.u_ahb_slave.hold_address"]
to = ["u_regs.u_reg_file.write", "u_regs.u_reg_file.wdata", "u_regs.u_reg_file.address"]
reason = "held by the AHB-Lite slave from the request until the acknowledge, and read by the register file only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_reg_file.ack_error", "u_regs.u_reg_file.ack_rdata"]
to = ["u_regs.u_ahb_slave.ahb_hreadyout", "u_regs.u_ahb_slave.ahb_hresp", "u_regs.u_ahb_slave.phase", "u_regs.u_ahb_slave.ahb_hrdata"]
reason = "held by the register file with the acknowledge, and read by the slave only on the synchronized acknowledge"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_slice*.scan_in"]
reason = "scan inputs are held in the functional mode and shift only with scan_en = 1, which the shift mode times"

# HTRANS[0] tells a sequential from a non-sequential transfer, which a
# register slave with single transfers does not need
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "HTRANS[0] (SEQ against NONSEQ) carries nothing for a slave of single register transfers"
