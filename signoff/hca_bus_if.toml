include = "signoff/hca_bus_if.limits.toml"
design = "designs/hca_bus_if.json"

[files]
synth = "build/hca_bus_if/1_synth.v"
odb = "build/hca_bus_if/6_final.odb"
gds = "build/hca_bus_if/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/hca_bus_if.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["flow/sdc/hca_bus_if.sdc"]
vars = { SIGNOFF_MODE = "shift" }

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

# Every port of the bus interface is driven or captured by a register beside it, which keeps
# 250 ps between pin and register, and the top-level route gets the rest.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.02, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained after synthesis"
