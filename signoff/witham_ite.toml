include = ["signoff/witham_ite.limits.toml", "flow/witham_ite.power_sources.toml"]
design = "design.json"

[files]
synth = "build/witham_ite/1_synth.v"
odb = "build/witham_ite/6_final.odb"
gds = "build/witham_ite/6_final.gds"

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["models/fakeram7_64x28.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["models/fakeregfile_32x46.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]
[[mode]]
name = "func"
sdc = ["constraints/witham_ite.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/witham_ite.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into chains after synthesis"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "mem_rst_n"]
modes = ["func"]
reason = "asserted asynchronously and released through the reset synchronisers"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "mem_rst_n"]
modes = ["shift"]
reason = "test mode drives the resets straight from the pins"

# Ports that the specification's limits leave open: test ports, clocks and resets, and shift mode
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "test_mode"
modes = ["func"]
input_ns = [0.0, 0.300]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "test_mode"
modes = ["shift"]
input_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "*_clk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "*_rst_n"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "req_*"
modes = ["shift"]
input_ns = [0.0, 0.350]
output_ns = [0.0, 0.350]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "rsp_*"
modes = ["shift"]
input_ns = [0.0, 0.350]
output_ns = [0.0, 0.350]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "aes_*"
modes = ["shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "axi_*"
modes = ["shift"]
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.600]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Power from the sustained part of the workload run
[power]
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
