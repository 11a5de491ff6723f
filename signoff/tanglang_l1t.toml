include = [
  "signoff/tanglang_l1t.limits.toml",
  "signoff/constraints.toml",
  "signoff/power_$variant.toml",
  "flow/bumps.toml",
  "signoff/pace_$pace.toml",
  "signoff/faults.toml",
]
name = "tanglang_l1t-$variant"
design = "design.json"

[vars]
variant = "func"
# Time-outs: "whole" for the whole runs on the routed layout, "ci" for the test command
pace = "whole"
# Flow work folder whose final layout is judged
flow = "build/flow"

[files]
synth = "$flow/synth/tanglang_l1t.v"
def = "$flow/results/asap7/tanglang_l1t/eco/6_final.def"
gds = "$flow/results/asap7/tanglang_l1t/eco/6_final.gds"

[[macro]]
name = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch between the pclk and clk segments of a group 3 scan chain"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "every writable field lies in bits 7:0, so write data bits 8 to 31 are never read (the register map gives the fields)"
