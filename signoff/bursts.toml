include = "signoff/hualien_lex.limits.toml"
design = "designs/bursts.json"

# sram models with the kit's pins
[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]
