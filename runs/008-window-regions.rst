008 Write windows held beside their partitions
==============================================

The plan puts each write window in channel W beside its own partition. The placer does not
do this by itself: in run 007 the registers of all four windows spread over the whole height
of the channel (median heights 68 to 74 um for every window), because each window writes to
all eight banks. We tried holding each window's registers in the part of channel W beside
its partition (an inclusive region per window, 12 um wide and the partition's height plus
half of each gap). The windows' gates have no names by module after flat synthesis, so only
their registers (about 640 each) could be assigned, and the gates followed by placement.

The setup repair at placement hides the difference, so we compare what it started from:

::

   without regions:  0 |  -63.998 |  -634.9 | 34 | u_regs.read_data[6]$_DFFE_PP_/D
   with regions:     0 | -113.938 | -4260.9 | 88 | u_core.u_window3.gen_entry[7].block_q[61]$_DFF_P_/D

==========================  ===============  ===============
Figure                      Without regions  With regions
==========================  ===============  ===============
WNS before repair (ps)      -64.0            -113.9
TNS before repair (ps)      -635             -4261
Failing ends before repair  34               88
WNS after repair (ps)       -5.1             +20.0
Cells after placement       33,082           33,496
==========================  ===============  ===============

Held beside their partitions, the windows' staging registers are further from the banks that
the aligner's and the schedule's controls select, and those paths lose more than the paths
from the partitions gain. The regions are not used. Holding the whole window, gates
included, would need the windows' hierarchy kept in synthesis; that was not tried.
