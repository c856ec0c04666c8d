include = "signoff/rcc_slice.limits.toml"
design = "designs/rcc_slice.json"
patience = 4

[files]
synth = "build/flow/rcc_slice/results/asap7/rcc_slice/base/1_2_yosys.v"
odb = "build/flow/rcc_slice/results/asap7/rcc_slice/base/6_final.odb"
gds = "build/flow/rcc_slice/results/asap7/rcc_slice/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/rcc_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/rcc_slice_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["flow/sdc/rcc_slice_mbist.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]
