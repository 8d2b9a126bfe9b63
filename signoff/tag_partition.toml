include = "signoff/tag_partition.limits.toml"
design = "designs/tag_partition.json"

# The database judged: the final one, or a stage's with -D stage=NAME (make stage-equiv)
[vars]
stage = "8_final"

[files]
synth = "build/flow/tag_partition/1_synth.v"
odb = "build/flow/tag_partition/$stage.odb"
gds = "build/flow/tag_partition/8_final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

# The top's log SRAM, simulated where the bench instantiates the whole block
[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/tag_partition.sdc"]
vars = { SDC_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/tag_partition.sdc"]
vars = { SDC_MODE = "shift" }

[[mode]]
name = "bist"
sdc = ["constraints/tag_partition.sdc"]
vars = { SDC_MODE = "bist" }

# Partition budgets: the share of the cycle outside the partition
[[timing.port]]
name = ["req_*", "rsp0_*", "rsp1_*", "cfg_*", "stat_*", "evt_*", "bist_*", "scan_in*", "scan_out*", "rst_n"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name = ["pch0_*", "pch1_*", "ddr_*"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement; the RTL declares the ports and ties scan_out low"

[[allow]]
what = "constant_output"
names = ["evt_code[2]", "evt_code[3]"]
reason = "the partition raises event codes 1 to 3 only; the field is four bits wide for the top's log, whose code 4 (BIST) the top itself writes"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["func", "bist"]
reason = "rst_n is the top's core reset, released by the top's two-flop synchronizer on clk, so its release is synchronous to clk here; only its assertion is asynchronous. It reaches one register, reset_edge_q at the south pin, which has no reset, and the gates that force the credit outputs low"


[[coverage.exclude]]
module = "init_sequencer"
text = ["default: begin"]
reason = "state_q only ever holds IDLE, DRAIN or WRITE; no assignment or reset gives it 2'b10, so the default item cannot be reached"
