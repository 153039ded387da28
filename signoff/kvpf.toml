include = "signoff/kvpf.limits.toml"
design = "design.json"

[files]
synth = "build/kvpf/synth/kvpf.v"
odb = "build/kvpf/final/kvpf.odb"
gds = "build/kvpf/final/kvpf.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]
