016 Top clock trees, shift-mode balance and shorts in the port strip
====================================================================

The first whole sign-off run of the routed top (stopped once its findings were clear) found
five SRAMs whose clock came from a gated branch, and shift-mode hold misses at the APB
bridge:

::

   fail macros: 5 of 1368 macro inputs differ from the synthesised netlist:
     u_core.u_store.u_bank2_lo.u_macro/clk, ...
   fail hold/shift/SS: -0.14755 ns, u_apb.request$_DFFE_PP_/QN to u_regs.u_req_sync.sync_reg[0]$_SDFF_PP0_/D
   fail slew/func/SS: 52 pins over; worst u_core.u_window2.take_last$_SDFF_PP0_/SE 0.4544 ns

The SRAM clock pins had been hung on the nearest leaf of their clock, and some of those
leaves lay behind the write windows' clock gates. Each SRAM now gets a buffer of its own,
fed from the branch of the nearest leaf that reaches the SRAM's clock net through buffers
alone. The APB tree had been padded ahead of its clock mux, where the test clock does not
pass, and the test clock itself had a weak port buffer. The padding now goes behind the
mux, clock and test-clock ports get a strong buffer, the rx partitions get their shift-mode
delay on the test clock's way into the rx muxes (three buffers each), and the scan-enable
repair keeps a fifth of the slew limit in hand.

On the partition's final views the top then needed far more hold buffers, mostly on scan
links between flops behind different window clock gates. The chains now keep the flops of
one gate together, which took hold repair from 9,400 to 6,900 buffers and hold at global
route from -10.5 to +2.6 ps, but detailed routing did not close in the port strip:

::

   [INFO DRT-0199]   Number of violations = 74.
   [INFO FLW-0975] 37 router violations left, routing again
   [INFO DRT-0199]   Number of violations = 29.
   [ERROR RCX-0577] 75 faults of the layout; no parasitics are kept.

================================  =============  =============  =============
Figure                            Run 8          Run 10         Run 11
================================  =============  =============  =============
Partition views                   run 012 (2)    final          final
Scan links kept by gate           no             no             yes
Hold buffers (tree and route)     about 10,500   9,400          6,900
WNS at global route (ps)          +73.3          failed (GRT)   +84.9
Hold at global route (ps)         +19.5          -10.5          +2.6
Overflow at global route          1,161 edges    failed         2,968 edges
Router violations                 0              n/a            74, then 29
================================  =============  =============  =============

All the remaining violations lie in the port strip west of the partitions (x under 10 um,
mostly beside ``u_port1``) on M6 and V6, where the PCS wires, the port and hold buffers of
the PCS inputs and the rx clock muxes meet. The top is therefore not finished: no final
report, stream or sign-off run exists for run 11, and run 8 carries the SRAM clock fault.
