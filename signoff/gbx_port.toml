include = "signoff/gbx_port.limits.toml"
design = "build/gbx_top_meco/src/gbx_port.json"

[files]
synth = "build/gbx_port/synth.v"
def = "build/gbx_port/final.def"
gds = "build/gbx_port/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/gbx_port.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gbx_port.shift.sdc"]

# In shift the rx pin's branch of the test clock is a clock of its own, with the test period
[[timing.clock]]
name = ["test_clk_rx"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.075]

# The 1.0 GHz top's bench runs the partition as u_port0 beside the store, whose SRAMs need the model
[[extra_bench]]
top = "gbx_tb"
files = ["rtl/clock_mux.sv", "rtl/sram_256x34.sv", "rtl/gbx_bank_schedule.sv", "build/gbx_top_meco/src/rtl/gbx_aligner.sv",
         "rtl/gbx_write_window.sv", "build/gbx_top_meco/src/rtl/gbx_block_store.sv", "rtl/gbx_reader.sv", "rtl/gbx_oh_rebuild.sv",
         "build/gbx_top_meco/src/rtl/gbx_core.sv", "build/gbx_top_meco/src/rtl/gbx_regfile.sv", "rtl/gbx_apb_bridge.sv", "build/gbx_top_meco/src/rtl/gbx_top.sv",
         "build/gbx_top_meco/src/model/gbx_model_pkg.sv", "build/gbx_top_meco/src/tb/gbx_bench_pkg.sv", "build/gbx_top_meco/src/tb/gbx_tb.sv"]
plusargs = ["+test=traffic", "+test=workload", "+test=skew_fast", "+test=skew_slow", "+test=skew_split",
            "+test=rx_reset", "+test=core_reset", "+test=apb_reset", "+test=calendar", "+test=errors",
            "+test=lock_loss", "+test=clock_stop"]

[[macro]]
name = "fakeram7_256x34"
model = ["build/gbx_top_meco/src/tb/models/fakeram7_256x34.sv"]

# Partition budgets: the top's PCS budget plus its port strip, and the partition's 0.35 ns
# share of each core_clk boundary path
[[timing.port]]
name = ["pcs_data*", "pcs_valid"]
modes = ["func"]
input_ns = [0.0, 1.3]

[[timing.port]]
name = ["eb_ready", "stat_req", "stat_addr*", "port_enable", "oh_repeat*"]
modes = ["func"]
input_ns = [0.0, 0.65]

[[timing.port]]
name = ["eb_data*", "eb_valid", "port_locked", "stat_ack", "stat_rdata*"]
modes = ["func"]
output_ns = [0.0, 0.65]

[[timing.port]]
name = ["*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Crossings between rx_clk and core_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_eb.write_gray", "u_eb.read_gray"]
reason = "Gray-coded elastic buffer pointers, one bit changing per step"

[[crossing]]
scheme = "synchroniser"
from = ["u_eb_write_reset_sync.sync_reg[3]", "u_eb_read_reset_sync.sync_reg[3]"]
reason = "each buffer side's hold, so that a side leaves its hold only after the other has"

[[crossing]]
scheme = "synchroniser"
from = ["port_enable_q", "stat_req_q"]
reason = "port enable and status request, levels held by the top"

[[crossing]]
scheme = "synchroniser"
from = ["u_locator.multiframe_q", "u_status.answer"]
reason = "multiframe lock and the status answer, levels on rx_clk"

[[crossing]]
scheme = "qualified"
from = ["u_eb.g_entry[*].word"]
to = ["u_eb.eb_data"]
reason = "buffer words, read only below the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_status.read_data", "u_status.read_address", "u_status.read_tag"]
to = ["stat_rdata", "stat_ack", "stat_req_q", "stat_stale"]
reason = "status data and the address and tag it was fetched for, held while the answer is high and compared once it has crossed"

[[crossing]]
scheme = "qualified"
from = ["stat_addr_q", "stat_tag_q"]
to = ["u_status.address_q", "u_status.tag_q"]
reason = "status address and tag, held while the request is high and taken after it has crossed"

[[crossing]]
scheme = "qualified"
from = ["oh_repeat_q"]
to = ["repeat_count"]
reason = "R, loaded only while the synchronized port enable is low"

[[crossing]]
scheme = "reset"
from = ["rx_rst_n", "core_rst_n"]
modes = ["func"]
reason = "asynchronous resets, released by the reset synchronizers of each domain"

# Scan, compared in functional mode
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
