include = "signoff/mcs_top.limits.toml"
design = "designs/mcs_top.json"

[files]
synth = "build/mcs_top/1_synth.v"
odb = "build/mcs_top/6_final.odb"
gds = "build/mcs_top/6_final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/mcs_sram_fault_pkg.sv", "tb/fakeregfile_128x64.sv"]
