include = ["signoff/witham_ite.limits.toml", "flow/witham_ite.power_sources.toml"]
design = "eco/design_b0.json"
# The RTL check's register matching failed on 796 registers when the run shared the machine with a detailed
# routing and a flow run, where the same database had passed alone, so the tools get three times their time
patience = 3

# Revision B0 on the copy patched by make b0-rtl
[files]
synth = "build/witham_ite_b0/1_synth.v"
odb = "build/witham_ite_b0/6_final.odb"
gds = "build/witham_ite_b0/6_final.gds"

# The change is made on A0's final database. Macros, power grid, clock tree, pins and outline stay as
# they were, and the upper grid layers carry no signal. Macros have no keep of their own, so a moved
# macro shows only in cells_moved.
[frozen]
start = "build/witham_ite/6_final.odb"
keep = ["ports", "clock_tree", "pins", "pin_order", "outline"]
layers = ["M8", "M9", "V7", "V8"]
except = ["u_engine.u_node_cache.tg_reparent_match$_DFF_P_", "u_engine.u_walker.reparent_pending$_SDFFE_PN0P_"]
reason = "B0's two new registers are placed beside the way-hit registers and join their clock leaf as two more sinks, and the tree gains no cell and changes no other place or sink"

[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved"
max = 300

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

# Memory port crossings between core_clk and mem_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_mem_port.core_halt", "u_mem_port.mem_ack", "u_mem_port.filled_gray", "u_mem_port.request_gray",
        "u_mem_port.retire_gray", "u_mem_port.write_gray"]
modes = ["func"]
reason = "Gray-coded FIFO and table pointers and the two reset handshake levels, each into a two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_mem_port.table_entry[*].key"]
to = ["u_mem_port.awkey_q"]
modes = ["func"]
reason = "write-address table entries, written on core_clk and read on mem_clk only once the synchronised request pointer shows them, held until retired"

[[crossing]]
scheme = "qualified"
from = ["u_mem_port.read_entry[*].key"]
to = ["u_mem_port.arkey_q"]
modes = ["func"]
reason = "read table entries, written on core_clk and read on mem_clk only once the synchronised request pointer shows them, held until their data returns"

[[crossing]]
scheme = "qualified"
from = ["u_mem_port.read_error"]
to = ["u_mem_port.rdd_err_q"]
modes = ["func"]
reason = "a node's read-error flag, written on mem_clk with its beats and read on core_clk only once the synchronised fill pointer shows the node"

# Outputs that the AXI profile fixes: one ID, two-beat INCR bursts of 32 bytes, full strobes, node-aligned addresses
[[allow]]
what = "constant_output"
names = ["axi_awid*", "axi_awlen*", "axi_awsize*", "axi_awburst*", "axi_wstrb*", "axi_arid*", "axi_arlen*",
         "axi_arsize*", "axi_arburst*", "axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]",
         "axi_awaddr[4]", "axi_awaddr[5]", "axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]",
         "axi_araddr[4]", "axi_araddr[5]"]
reason = "every burst is two beats of 32 bytes with ID 0, INCR and all strobes, and a node is 64-byte aligned (Interface, memory port)"

[[allow]]
what = "unread_input"
names = ["axi_bid*", "axi_rid*", "axi_rresp[0]", "axi_bresp*"]
reason = "one AXI ID is used, so IDs are not read; a read error is bit 1 of RRESP (no exclusive access); the specification gives a write error no outcome, so B responses are only counted (listed as open in the README)"

[[allow]]
what = "unread_input"
names = ["req_data[56]", "req_data[57]", "req_data[58]", "req_data[59]", "req_data[60]", "req_data[61]", "req_data[62]", "req_data[63]",
         "req_data[64]", "req_data[65]", "req_data[66]", "req_data[67]", "req_data[68]", "req_data[69]", "req_data[70]", "req_data[71]",
         "req_data[72]", "req_data[73]", "req_data[74]", "req_data[75]", "req_data[76]", "req_data[77]", "req_data[78]", "req_data[79]",
         "req_data[80]", "req_data[81]", "req_data[82]", "req_data[83]", "req_data[84]"]
reason = "payload bits above REPARENT's 56-bit root, the widest payload field, are reserved (Interface, request format)"
