# Release 1.5 at 1.0 GHz: release 1.3's function with the partition fixes, the top built again from
# the floorplan on the partition laid out again. gbx_top_fast's frozen table holds its ports,
# pins, pin order and outline to this top's.
include = "signoff/gbx_top_meco.limits.toml"
design = "build/gbx_top_meco/src/design.json"

[files]
synth = "build/gbx_top_meco/synth.v"
def = "build/gbx_top_meco/final.def"
gds = "build/gbx_top_meco/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/gbx_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gbx_top.shift.sdc"]

[[macro]]
name = "fakeram7_256x34"
model = ["build/gbx_top_meco/src/tb/models/fakeram7_256x34.sv"]

[[macro]]
name = "gbx_port"
lef = "build/gbx_port/gbx_port.lef"
gds = "build/gbx_port/final.gds"
lib = { slow = "build/gbx_port/gbx_port_slow.lib", typical = "build/gbx_port/gbx_port_typical.lib", fast = "build/gbx_port/gbx_port_fast.lib" }

# Crossings between apb_clk and core_clk; those of rx_clk lie inside the partitions
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request", "u_regs.ack"]
reason = "APB request and register file acknowledge, four-phase levels"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset_sync.sync_reg[3]"]
reason = "core reset state, by which the bridge ends transfers while the core is in reset"

[[crossing]]
scheme = "qualified"
from = ["u_apb.bus_addr", "u_apb.bus_write", "u_apb.bus_wdata"]
to = ["u_regs.address", "u_regs.write", "u_regs.write_data"]
reason = "address, write flag and data, held by the bridge while its request is high"

[[crossing]]
scheme = "qualified"
from = ["u_regs.read_data", "u_regs.error"]
to = ["u_apb.read_data", "u_apb.error"]
reason = "read data and error, held by the register file while its acknowledge is high"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "rx_rst_n_*"]
to = ["u_port*.core_rst_n", "u_port*.rx_rst_n"]
modes = ["func"]
reason = "asynchronous resets into the partitions, whose own reset synchronizers are checked at the partition's level"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "apb_rst_n"]
modes = ["func"]
reason = "asynchronous resets, released by the top's reset synchronizers"

# Scan, compared in functional mode
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
