include = "signoff/rcc_slice.limits.toml"
design = "designs/rcc_slice.json"
patience = 4

# Flow work folder, changed with -D flow=... to judge another run of the flow
[vars]
flow = "build/flow"

[files]
synth = "$flow/rcc_slice/results/asap7/rcc_slice/base/1_2_yosys.v"
odb = "$flow/rcc_slice/results/asap7/rcc_slice/base/6_final.odb"
gds = "$flow/rcc_slice/results/asap7/rcc_slice/base/6_final.gds"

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

# the top's macros, which the bench builds around the slice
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
  "rtl/rcc.sv",
  "rtl/rcc_apb_cfg.sv",
  "rtl/rcc_armed_table.sv",
  "rtl/rcc_cfg_sync.sv",
  "rtl/rcc_cm_port.sv",
  "rtl/rcc_fill_evict.sv",
  "rtl/rcc_fill_queue.sv",
  "rtl/rcc_ingress.sv",
  "rtl/rcc_mem_inbox.sv",
  "rtl/rcc_missq.sv",
  "rtl/rcc_rewind.sv",
  "rtl/rcc_rtx_arb.sv",
  "rtl/rcc_rxbus_stage.sv",
  "rtl/rcc_skid.sv",
  "rtl/rcc_spill_collect.sv",
  "rtl/rcc_sram_256x64.sv",
  "rtl/rcc_sram_rf_128x64.sv",
  "rtl/rcc_tap.sv",
  "rtl/rcc_test_access.sv",
  "rtl/rcc_timebase.sv",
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

# Scan ports: 20% of the clk period of the mode, as at the top pins. The 8 ns that shift leaves covers the
# top's broadcast wiring; a chain ends on a lockup latch, which launches scan_out on the falling edge.
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_in*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.25]

[[timing.port]]
name = "scan_out*"
modes = ["func", "mbist"]
output_ns = [0.0, 0.25]

# Every other slice port is registered on both sides: 450 ps of the 1.25 ns period outside, in every mode.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[crossing]]
scheme = "synchroniser"
from = ["mbist_start"]
reason = "a held level from a tck register of the top, taken by a two-flop rcc_sync_2ff synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "mbist"]
reason = "raw core reset from the top, asserted asynchronously and released through rcc_reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test_mode bypasses rcc_reset_sync, so the tester drives the reset of every flop from the pin and holds it inactive during shift"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after the floorplan; the RTL ties scan_out low"

[[allow]]
what = "latch"
names = ["scan_lockup*"]
reason = "DLLx1 lockup latch at the end of each scan chain, holding the last bit for half a shift cycle toward the top"

[[coverage.exclude]]
module = "rcc_slice"
text = ["default: begin"]
reason = "fill_state is reset to FS_IDLE and only ever assigned the nine named states, so the arm for the seven unused codes of its four bits is never taken"

[[allow]]
what = "constant_output"
names = ["miss_data[56]", "miss_data[57]", "miss_data[58]", "miss_data[59]", "miss_data[60]"]
reason = "reserved bits 60:56 of the miss record's event word, sent as zero"

[[allow]]
what = "constant_output"
names = ["req_data[0]", "req_data[1]", "req_data[2]", "req_data[3]", "req_data[4]", "req_data[5]", "req_data[6]", "req_data[7]", "req_data[28]", "req_data[29]", "req_data[30]", "req_data[31]", "req_data[88]", "req_data[89]"]
reason = "reserved bits of the request word (89:88, 31:28 and 7:0), which are sent as zero. Bits 27:24 carry the rewind count."

[[allow]]
what = "unread_input"
names = ["ack_in_data[48]", "ack_in_data[49]", "ack_in_data[50]", "ack_in_data[51]", "ack_in_data[52]", "ack_in_data[53]", "ack_in_data[54]", "ack_in_data[55]", "ack_in_data[59]", "ack_in_data[60]"]
reason = "an ACK or NAK carries no WQE index (bits 55:48), and bits 60:59 are reserved. Bits 58:56 are read (bit 58 is the sent flag)."

[[allow]]
what = "unread_input"
names = ["tx_in_data[56]", "tx_in_data[57]", "tx_in_data[58]", "tx_in_data[59]", "tx_in_data[60]", "tx_in_data[61]", "tx_in_data[62]", "tx_in_data[63]"]
reason = "the transmit FIFO takes only transmit events, so its operation bits 63:61 and the reserved bits 60:56 are not read"
