014 Buffers against crosstalk at the top
========================================

With the halo of run 013 the top placed and built its tree, but global routing failed:

::

   repair_design -verbose
       final |     +3.3% |   12486 |   12295 |         10158 |         0
   [INFO RSZ-9972] Found 5296 net(s) into or over blocks that need sharper edges.
   [WARNING RSZ-9976] Among hardened blocks, switching neighbours may throw wires ...
   [ERROR GRT-0232] Routing congestion too high.

The repair at global route buffers the nets that run into the partitions and SRAMs or over
the partitions on M6 and M7 against coupling from their neighbours. No limit asks for that,
and the 12,295 buffers filled the channels. The same cures took most of the buffers at
placement: of the 9,810 repeaters there, 3,170 nets had exactly one, and only ``scan_en``
(606) and 56 nets of 11 to 40 buffers were trees. The window controls across channel W are
among those 56 and are not the cause.

The cures are now off at the top, set once before global placement and kept in the
database (tools/pnr_parts.tcl).

==================================  ===============  ===============
Figure                              Cures on         Cures off
==================================  ===============  ===============
Timing-driven placement area        +23.0%           +5.3%
Repeaters after placement           9,810            3,202
core_clk WNS placed (ps)            +169.6           +109.0
Buffers of repair at global route   12,295           18 to 46
Global route                        failed (133%)    1,322 edges over, all with free tracks
==================================  ===============  ===============

The cures answer no sign-off check, so nothing was lost by them. Crosstalk itself is not
checked anywhere in the flow.
