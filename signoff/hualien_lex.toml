include = "signoff/hualien_lex.limits.toml"
design = "design.json"
patience = 4

[vars]
results = "build/flow/results/asap7/hualien_lex/base"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

# sram models with the kit's pins
[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# modes
[[mode]]
name = "func"
sdc = ["flow/constraints/hualien_lex_func.sdc"]

[[mode]]
name = "bist"
sdc = ["flow/constraints/hualien_lex_bist.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/hualien_lex_shift.sdc"]

# scan added after synthesis
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into 16 chains after synthesis"

# pins that the specification leaves out in a mode: 40% of that mode's period, like the test pins
[[timing.port]]
name = "*"
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4
