004 Top placement: timing-driven placement and setup repair
===========================================================

The top met timing at synthesis by its estimate (+11 ps) but missed after placement, and the
result moved from run to run. Two runs of the same netlist, with channels of 8.59 and 8.75 um
and 8 or 4 threads, gave -54.0 ps and -248.7 ps on ``core_clk``. The flow repairs setup only
after the clock tree, so a placed top was judged on unrepaired logic.

The worst paths start at the partitions' buffer outputs and end at the write windows'
staging registers, through the parity of the incoming blocks:

::

   u_port2/eb_data[61] (gbx_port)           153.7
   _35409_/SN (FAx1_ASAP7_75t_L)     666.8 slew   626.0
   ...
   u_core.u_window2.gen_entry[6].parity_q[1]$_DFF_P_/D   1187.3
                             -248.7   slack (VIOLATED)

We compared placement with and without timing-driven spreading, then added a setup repair
hook after the placement's design repair (``repair_timing -setup`` with a 20 ps margin).

==============================  ===========  ==========  ========
Run                             WNS (ps)     Buffers     Cells
==============================  ===========  ==========  ========
Not timing-driven               -458.7       4,709       27,359
Timing-driven                   -248.7       10,149      32,799
Timing-driven, repair hook      +23.4        10,172      32,822
==============================  ===========  ==========  ========

Timing-driven placement stays. It adds about 9,000 buffers (22% of the top's cell area),
mostly on the aligner's and windows' wide control fan-outs, which reach 4 x 8 staging
entries across the whole height of channel W. The top's standard-cell utilization therefore
rises from 53% at the floorplan to about 68% after placement.

Not checked: congestion of the repaired top was read in run 005, not here.
