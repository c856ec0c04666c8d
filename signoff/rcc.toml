include = ["signoff/rcc.limits.toml", "signoff/rcc_bumps.toml"]
design = "design.json"
patience = 6

# Flow work folder, changed with -D flow=... to judge another run of the flow
[vars]
flow = "build/flow"

[files]
synth = "$flow/rcc/results/asap7/rcc/base/1_2_yosys.v"
odb = "$flow/rcc/results/asap7/rcc/base/6_final.odb"
gds = "$flow/rcc/results/asap7/rcc/base/6_final.gds"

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
lef = "$flow/rcc_slice/views/rcc_slice.lef"
gds = "$flow/rcc_slice/results/asap7/rcc_slice/base/6_final.gds"
lib = { slow = "$flow/rcc_slice/views/rcc_slice_slow.lib", typical = "$flow/rcc_slice/views/rcc_slice_typical.lib", fast = "$flow/rcc_slice/views/rcc_slice_fast.lib" }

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

# Bench cases beyond the twelve runs of the design's bench list, from the same testbench
[[extra_bench]]
top = "rcc_tb"
files = [
  "tb/rcc_tb_pkg.sv",
  "tb/rcc_tb_dma.sv",
  "tb/rcc_tb.sv",
]
timescale = "1ns/1ps"
plusargs = [
  "+test=ack_merge_late",
  "+test=hot_qp_miss",
  "+test=nak_latency_sweep",
  "+test=mbist_done_order +coupled_macro=u_slice2.u_bnd_bank1",
  "+test=presetn_bad_event",
  "+test=nak_spill_wrap",
  "+test=spill_acked",
  "+test=armed_ring_full",
  "+test=timeout_tx_order",
  "+test=window_bound",
  "+test=full_ring_clear",
  "+test=locked_set",
  "+test=locked_set +traffic_seed=3",
  "+test=hot_qp_alone",
  "+test=full_ring_seven",
  "+test=full_ring_ten",
  "+test=set_msg_start",
  "+test=presetn_config_hold",
  "+test=acked_spill_rate",
  "+test=acked_spill_rate_16",
  "+test=collector_full",
  "+test=collector_held_word",
  "+test=hot_qp_pair",
  "+test=hot_qp_lag",
  "+test=hot_qp_pair_lag",
  "+test=refill_acked_spills",
  "+test=ack_after_snd_nxt",
  "+test=spill_rate_200",
  "+test=spill_rate_200_nak",
  "+test=hot_qp_pair_half",
  "+test=nak_ring_latency",
  "+test=timeout_ring",
  "+test=ring_wrap_nak",
  "+test=ring_past_limit",
  "+test=nak_past_nxt",
  "+test=rewind_collector_word",
  "+test=hot_qp_three_half",
  "+test=hot_ack_multi",
  "+test=timeout_rewind_backlog",
  "+test=window_take_starve",
]

# Scan ports: 20% of the clk period of the mode for the tester (2 ns in shift).
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 2.0]

# Outside shift the scan ports carry no test data; they keep 20% of the 1.25 ns period.
[[timing.port]]
name = "scan_in*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.25]

# The SDC counts this one from the falling edge of clk, on which each chain's lockup latch launches scan_out.
[[timing.port]]
name = "scan_out*"
modes = ["func", "mbist"]
output_ns = [0.0, 0.25]

# TAP: 20% of the 40 ns tck period; tdo leaves on the falling edge and is judged at the next rising one.
[[timing.port]]
name = "tms"
input_ns = [0.0, 8.0]

[[timing.port]]
name = "tdi"
input_ns = [0.0, 8.0]

[[timing.port]]
name = "tdo"
output_ns = [0.0, 8.0]

# Shift: the functional ports keep their functional budgets (the locked entries name only func and mbist).
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# Drive and load of every port, clocks and resets too.
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# The slices retime rst_n and mbist_start by synchronizers of their own,
# which the slice's own crossing check judges; a slice is a macro here.
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_slice*.rst_n"]
modes = ["func", "mbist"]
reason = "each slice releases its reset through its own rcc_reset_sync, inside the hardened slice"

[[crossing]]
scheme = "other"
from = ["u_test_access.mbist_start"]
to = ["u_slice*.mbist_start"]
reason = "each slice takes its MBIST start level into clk by its own two-flop synchronizer, inside the hardened slice"

[[crossing]]
scheme = "other"
from = ["scan_lockup*"]
to = ["scan_out*"]
modes = ["func", "mbist"]
reason = "a top chain that ends in the pclk domain leaves through its lockup latch; scan_out carries no data outside shift, where every clock runs at the tester's rate"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func", "mbist"]
reason = "raw core and APB resets, asserted asynchronously and released through rcc_reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "test_mode bypasses both reset synchronizers, so the tester drives every reset from its pin and holds it inactive during shift"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "IEEE 1149.1 resets the TAP asynchronously; trst_n is released while tck is parked or tms is high, so the controller stays in Test-Logic-Reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_test_access.mbist_start"]
reason = "MBIST start levels from the TAP, held for the whole run and taken into clk by two-flop synchronizers (the slices synchronize their own)"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.*", "u_slice*.mbist_done", "slice_fail_held"]
reason = "MBIST done and sticky fail levels (the slices' fail bits held in clk until their next start), taken into tck by two-flop synchronizers. A controller raises done 64 clk cycles after its last fail update and the top's copy of slice fail bits lags by one, so every fail bit is final at its synchronizer input at least 63 clk cycles (78.75 ns at 800 MHz) before done rises at its own. That exceeds one 40 ns tck period plus the skew between the bits (the 1.25 ns bound and the clk insertion difference), so each fail synchronizer takes its final value at least one tck edge before done's can take 1, and a Capture-DR that reads done 1 reads the final fail bits"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_sync.request", "u_cfg_sync.acknowledge"]
reason = "toggle request and acknowledge of the configuration handshake"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_sync.snapshot"]
reason = "configuration snapshot, held in pclk from one request toggle to the next and loaded in clk on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_sync.events_sent"]
reason = "returned sticky events, held in clk between transfers and taken in pclk on the synchronized acknowledge"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_cfg.u_reset_sync.sync"]
reason = "synchronized APB reset, a held level of at least one pclk period, taken into clk by a two-flop synchronizer that clears the events held there while the pclk side is in reset"

[[crossing]]
scheme = "synchroniser"
from = ["init_done", "mbist_active"]
reason = "status levels read through APB STATUS, taken into pclk by two-flop synchronizers"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added by the flow after the floorplan; the RTL ties scan_out low"

[[allow]]
what = "constant_output"
names = ["apb_prdata[18]", "apb_prdata[19]", "apb_prdata[20]", "apb_prdata[21]", "apb_prdata[23]", "apb_prdata[24]", "apb_prdata[26]", "apb_prdata[27]", "apb_prdata[29]", "apb_prdata[31]"]
reason = "no register uses bits 31:16 but ID, and these bits of ID's constant 0x5243_4301 are 0"

[[allow]]
what = "constant_output"
names = ["rtx_data[0]", "rtx_data[1]", "rtx_data[2]", "rtx_data[3]", "rtx_data[4]", "rtx_data[5]", "rtx_data[6]", "rtx_data[7]", "rtx_data[24]", "rtx_data[25]", "rtx_data[26]", "rtx_data[27]", "rtx_data[28]", "rtx_data[29]", "rtx_data[30]", "rtx_data[31]", "rtx_data[88]", "rtx_data[89]"]
reason = "reserved fields of a retransmit request (bits 7:0, 31:24 and 89:88), driven as 0"

[[allow]]
what = "unread_input"
names = ["ack_data[48]", "ack_data[49]", "ack_data[50]", "ack_data[51]", "ack_data[52]", "ack_data[53]", "ack_data[54]", "ack_data[55]", "ack_data[56]", "ack_data[57]", "ack_data[58]", "ack_data[59]", "ack_data[60]", "ack_data[61]", "tx_data[56]", "tx_data[57]", "tx_data[58]", "tx_data[59]", "tx_data[60]", "tx_data[61]", "tx_data[62]", "tx_data[63]"]
reason = "reserved fields of the ACK/NAK event (bits 61:48) and of the transmit event (bits 63:56), ignored on input"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no writable register field lies above bit 15"

[[allow]]
what = "latch"
names = ["scan_lockup*"]
reason = "DLLx1 lockup latches where a top chain changes clock, and at the end of each slice chain"

# related_clocks: none. clk, pclk and tck are asynchronous in func and mbist; in shift they are timed together,
# and the synchronizer entries above hold in every mode.

[[coverage.exclude]]
module = "rcc_slice"
text = ["default: begin"]
reason = "fill_state is reset to FS_IDLE and only ever assigned the nine named states, so the arm for the seven unused codes of its four bits is never taken"
