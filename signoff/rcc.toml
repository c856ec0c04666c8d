include = "signoff/rcc.limits.toml"
design = "design.json"
patience = 6

[files]
synth = "build/flow/rcc/results/asap7/rcc/base/1_2_yosys.v"
odb = "build/flow/rcc/results/asap7/rcc/base/6_final.odb"
gds = "build/flow/rcc/results/asap7/rcc/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/rcc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/rcc_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["flow/sdc/rcc_mbist.sdc"]

[[macro]]
name = "rcc_slice"
lef = "build/flow/rcc_slice/views/rcc_slice.lef"
gds = "build/flow/rcc_slice/results/asap7/rcc_slice/base/6_final.gds"
lib = { slow = "build/flow/rcc_slice/views/rcc_slice_slow.lib", typical = "build/flow/rcc_slice/views/rcc_slice_typical.lib", fast = "build/flow/rcc_slice/views/rcc_slice_fast.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]
