013 Row halo around the top's blocks
====================================

The first top placement on the routed partition's views missed ``core_clk`` by 188 ps, and
the worst paths ran through flops whose outputs had been dragged far from their loads:

::

   [INFO GPL-0019] Utilization:                    78.112 %
   [INFO GPL-1003] Available Free Area          5213.8658
   max displacement          175.3 u
   _QN (SDFHx1_ASAP7_75t_R)   31.9 fF   504.2 slew   265.3

The outline sizes the top for 53% of the core less partitions, SRAMs and the keep-out, but
rows were cut 1 um short of every block on all sides. Around sixteen SRAMs and four
partitions that took about 1,500 um2 of the channels, so global placement started at 78%,
raised its density to 0.98, and legalization moved cells up to 175 um.

The rows now stop 0.3 um short of a block at its sides and one row (0.27 um) above and below
it. The SRAM and partition grids take the same halo, since pdngen refuses a macro halo that
reaches into rows (PDN-0008).

============================  ==========  ==========
Figure                        Halo 1 um   Halo 0.3 um
============================  ==========  ==========
Free area for cells (um2)     5,214       6,667
Utilization at start          78.1%       61.1%
Largest legalization move     175.3 um    30.5 um
core_clk WNS placed (ps)      -188.1      +169.6
============================  ==========  ==========

Both placements used the report hook in place of the placement check, which still fails as in
run 006. The narrower halo has not yet been checked against the SRAMs' pin access except by
the router (run 015).
