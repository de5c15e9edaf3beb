include = ["signoff/pqe_engine.limits.toml", "signoff/pqe_engine_power.toml"]
design = "designs/pqe_engine.json"

[files]
synth = "build/pqe_engine/results/asap7/pqe_engine/base/1_2_yosys.v"
odb = "build/pqe_engine/results/asap7/pqe_engine/base/6_final.odb"
gds = "build/pqe_engine/results/asap7/pqe_engine/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pqe_engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pqe_engine_shift.sdc"]

[[macro]]
name = "pqe_slice"
lef = "build/pqe_slice/views/pqe_slice.lef"
gds = "build/pqe_slice/results/asap7/pqe_slice/base/6_final.gds"
lib = { slow = "build/pqe_slice/views/pqe_slice_slow.lib", typical = "build/pqe_slice/views/pqe_slice_typical.lib", fast = "build/pqe_slice/views/pqe_slice_fast.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are stitched after placement; the RTL ties scan_out low"
