include = ["signoff/hbm_tag_ctrl.limits.toml", "signoff/hbm_tag_ctrl.sources.toml"]
design = "designs/hbm_tag_ctrl.json"

[vars]
partition = "build/flow/tag_partition"

[files]
synth = "build/flow/hbm_tag_ctrl/1_synth.v"
odb = "build/flow/hbm_tag_ctrl/8_final.odb"
gds = "build/flow/hbm_tag_ctrl/8_final.gds"

[[macro]]
name = "tag_partition"
lef = "$partition/tag_partition.lef"
gds = "$partition/8_final.gds"
lib = { slow = "$partition/tag_partition_slow.lib", typical = "$partition/tag_partition_typical.lib", fast = "$partition/tag_partition_fast.lib" }

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/hbm_tag_ctrl.sdc"]
vars = { SDC_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/hbm_tag_ctrl.sdc"]
vars = { SDC_MODE = "shift" }

[[mode]]
name = "bist"
sdc = ["constraints/hbm_tag_ctrl.sdc"]
vars = { SDC_MODE = "bist" }

# Scan ports take 40% of their chain clock's period, as the AHB and TAP ports do
[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# In scan shift every clock runs at 10 ns; the functional ports keep their budgets
[[timing.port]]
name = ["fab0_*", "fab1_*"]
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["pch*", "ddr*"]
modes = ["shift"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

[[timing.port]]
name = ["ahb_*", "jtag_*"]
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.offset]]
name = ["u_core_reset_sync.stage1_q*", "u_core_reset_sync.stage2_q*"]
reason = "the core reset synchronizer's two flops meet a port only on their asynchronous set and reset, from rst_n, which the SDC bounds by set_max_delay -ignore_clock_latency with no port budget, so their clock arrival enters no port timing; stage2 holds 0 through the release whatever its recovery, since its D is stage1's output, still 0. On the routed top, before its ECO, stage2's clock came 65 ps after the port registers' mean at the slow corner"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the top's own chains stitched after global placement; the RTL declares the ports and passes the partitions' chains through"

[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn", "trst_n"]
modes = ["func", "bist"]
reason = "each domain's reset is asserted asynchronously and released through its own two-flop synchronizer"

# Register crossings of the AHB and the TAP into clk, both four-phase handshakes
[[crossing]]
scheme = "synchroniser"
from = ["ahb_req", "ahb_ack", "tap_req", "tap_ack"]
reason = "request and acknowledge of the four-phase handshakes between hclk or tck and clk, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["ahb_req_payload", "u_core_regs.access_write", "tap_req_payload", "bist_tap_limit"]
reason = "request payload of a handshake: the source holds it from raising the request until the acknowledge returns, and the clk side loads it only on its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["ahb_ack_response", "tap_ack_response"]
reason = "response payload of a handshake: the clk side holds it from raising the acknowledge until the request falls, and the AHB and TAP sides load it only on their synchronized acknowledge"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset_sync.stage2_q", "reset_control_q"]
reason = "the core reset state, a level that lasts at least the reset's eight cycles, into a two-flop synchronizer in hclk and one in tck; it rises with the core reset synchronizer and falls with the registers' reset leaf, two clk edges later, so it changes once each way"

[[crossing]]
scheme = "static"
from = ["u_partition*.evt_code[2]", "u_partition*.evt_code[3]"]
reason = "a partition raises event codes 1 to 3 only, so it ties these two bits low and its timing view gives them no clock; they never switch"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "HTRANS[0] tells SEQ from NONSEQ and BUSY from IDLE; the slave answers IDLE and BUSY alike with a zero-wait OKAY and takes SEQ as NONSEQ, since it has no bursts to follow"


[[coverage.exclude]]
module = "init_sequencer"
text = ["default: begin"]
reason = "state_q only ever holds IDLE, DRAIN or WRITE; no assignment or reset gives it 2'b10, so the default item cannot be reached"

[[coverage.exclude]]
module = "handshake_dst"
text = ["if (finished) begin"]
reason = "both instances (the AHB and TAP destinations in core_regs) raise dst_done exactly one cycle after dst_strobe, so done is never high in the strobe cycle and always high in the first ACTION cycle; IDLE cannot go straight to ACKNOWLEDGE and ACTION never waits"

[[coverage.exclude]]
module = "reset_sync"
text = ["assign rst_n = test_mode ? arst_n : stage2_q;"]
reason = "test_mode is the scan test control, held at 0 in functional use and by the [[inserted]] entry of this configuration; the reset bypass is a scan-mode path, exercised by the scan shift simulation of the final netlist"

[[coverage.exclude]]
module = "bist_controller"
text = ["if (event_taken) begin"]
reason = "log_hold is high in every state before LOG_EVENT, so the error log has no pop registered when LOG_EVENT starts and takes the BIST event in its first cycle; LOG_EVENT never waits"

[[coverage.exclude]]
module = "bist_controller"
text = ["default: begin"]
reason = "state_q only ever holds the six defined states; no assignment or reset gives it 6 or 7"

[[coverage.exclude]]
module = "bist_controller"
text = ["if (count_sum[8]) begin"]
reason = "the fail count saturates only past 255 failures; the macro models have no faults, and BIST_CTRL.INJECT fails at most the five March C- reads of one address of one macro in a run"
