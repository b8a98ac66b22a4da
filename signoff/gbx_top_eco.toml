# Release 1.1: the top after the functional ECO that adds ALARM to release 1.0's routed layout
include = "signoff/gbx_top_eco.limits.toml"
design = "build/gbx_top_eco/src/design.json"

[files]
synth = "build/gbx_top_eco/synth.v"
def = "build/gbx_top_eco/final.def"
gds = "build/gbx_top_eco/final.gds"

# Release 1.0's final top, after its timing ECO stage
# Exceptions: the six ALARM flops, added to the clock tree on core_clk leaves, and the
# 215 release cells of the old fan-in of u_regs.read_data[5:0] and u_regs.error that
# the new cones replaced and that then drove nothing. The functional ECO writes the same list
# to build/gbx_top_eco/layout_removed_cells.txt; make gbx_top_eco-frozen-list compares them.
[frozen]
start = "build/gbx_top/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "release 1.1 adds the ALARM flops and removes the release logic that its new read and error cones left without a load"
except = [
  "u_regs.alarm_reg*",
  "_23959_", "_23960_", "_23972_", "_26117_", "_26122_", "_26129_", "_26137_", "_26143_",
  "_26144_", "_26151_", "_26156_", "_26163_", "_26168_", "_26169_", "_26178_", "_26184_",
  "_26191_", "_26198_", "_26199_", "_26224_", "_26229_", "_26233_", "_26240_", "_26241_",
  "_26248_", "_26249_", "_26250_", "_26254_", "_26260_", "_26264_", "_26265_", "_26277_",
  "_26278_", "_26305_", "_26308_", "_26309_", "_26310_", "_26311_", "_26312_", "_26313_",
  "_26314_", "_26315_", "_26316_", "_26317_", "_26318_", "_26319_", "_26320_", "_26321_",
  "_26322_", "_26323_", "_26324_", "_26325_", "_26326_", "_26327_", "_26328_", "_26329_",
  "_26330_", "_26331_", "_26332_", "_26333_", "_26334_", "_26335_", "_26336_", "_26337_",
  "_26338_", "_26339_", "_26340_", "_26341_", "_26342_", "_26343_", "_26344_", "_26345_",
  "_26346_", "_26347_", "_26348_", "_26349_", "_26350_", "_26351_", "_26352_", "_26353_",
  "_26354_", "_26355_", "_26356_", "_26357_", "_26358_", "_26359_", "_26360_", "_26361_",
  "_26362_", "_26363_", "_26364_", "_26365_", "_26366_", "_26367_", "_26368_", "_26369_",
  "_26370_", "_26371_", "_26372_", "_26373_", "_26374_", "_26375_", "_26376_", "_26377_",
  "_26378_", "_26379_", "_26380_", "_26381_", "_26382_", "_26383_", "_26384_", "_26385_",
  "_26386_", "_26387_", "_26388_", "_26389_", "_26390_", "_26391_", "_26392_", "_26393_",
  "_26394_", "_26395_", "_26396_", "_26397_", "_26398_", "_26413_", "_26414_", "_26415_",
  "_26416_", "_26417_", "_26418_", "_26419_", "_26420_", "_26421_", "_26422_", "_26423_",
  "_26424_", "_26425_", "_26426_", "_26427_", "_26428_", "_26429_", "_26430_", "_26431_",
  "_26432_", "_26433_", "_26434_", "_26435_", "_26436_", "_26437_", "_26438_", "_26439_",
  "_26440_", "_26441_", "_26442_", "_26443_", "_26444_", "_26445_", "_26446_", "_26447_",
  "_26448_", "_26449_", "_26450_", "_26451_", "_26452_", "_26453_", "_26454_", "_26455_",
  "_26456_", "_26457_", "_26458_", "_26459_", "_26460_", "_26461_", "_26462_", "_26463_",
  "_26464_", "_26465_", "_26466_", "_26467_", "_26468_", "_26469_", "_26470_", "_26471_",
  "_26472_", "_26473_", "_26474_", "_26475_", "_40200_", "_40201_", "_40202_", "rebuffer1427",
  "rebuffer1428", "rebuffer1429", "rebuffer1430", "rebuffer1431", "rebuffer1432", "rebuffer1435", "rebuffer1436", "rebuffer1443",
  "rebuffer1482", "rebuffer1518", "rebuffer3275", "rebuffer3276", "rebuffer3959", "rebuffer3960", "rebuffer4061", "rebuffer4175",
  "rebuffer4176", "rebuffer4396", "rebuffer4397", "rebuffer4400", "rebuffer5114", "rebuffer5629", "rebuffer5630",
]

[[mode]]
name = "func"
sdc = ["constraints/gbx_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gbx_top.shift.sdc"]

[[macro]]
name = "fakeram7_256x34"
model = ["tb/models/fakeram7_256x34.sv"]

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

# Size of the functional ECO, bounded by the patch
# The patched netlist's cones of the changed registers hold 406 cells, so at most a quarter
# more in repair buffers is added. At most the release's own cones of the same registers
# (474 cells) can die. Release cells are locked, so none is resized or moved. Each added or
# removed cell changes about 1.9 nets and the router takes about a quarter more neighbours
# with them, so 2.4 nets a cell at the cell bounds. The figures are derived in the run record.
[[goal]]
figure = "cells_added"
max = 510

[[goal]]
figure = "cells_removed"
max = 474

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 2400
