015 Gap between stacked SRAMs
=============================

The first detailed route of the top ended with ten violations that thirteen iterations did
not clear, all on M4 where one SRAM stands on another:

::

   violation type: Metal Spacing
     srcs: net:_07205_ inst:u_core.u_store.u_bank0_lo.u_macro
     bbox = (136.7360, 42.2880) - (136.7600, 42.3360) on Layer M4

Each SRAM has ``rd_out[0]`` 0.048 um above its bottom edge. With the macros abutted, the wire
into that pin of the upper SRAM runs within the spacing rule of the lower SRAM's
obstruction. The SRAMs of a column now stand six M4 tracks (0.288 um) apart, which still
leaves the three-high columns 0.85 um inside the core.

=====================  ========  ========
Figure                 Abutted   0.288 um
=====================  ========  ========
Router violations      10        0
=====================  ========  ========
