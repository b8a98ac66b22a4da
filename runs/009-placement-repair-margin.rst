009 Margin of the setup repair at placement
===========================================

With a 20 ps margin the repair at placement ended above the target, but detailed placement
gave part of it back, and the top was placed at -5.1 ps (run 007). The repair log and the
report after legalization disagree by about 30 ps:

::

   final | 3141 | 14077 | 1496 | 0 | 133 | -0.6% | 24.930 | 0.0 | 0 | u_core.u_rebuild1.crc[6]$_DFF_P_/D
   worst setup slack core_clk       -5.1

The margin is now 50 ps at both levels. The repair did not cost area: it removed and resized
more cells instead of adding buffers.

=============================  ===========  ===========
Figure                         Margin 20    Margin 50
=============================  ===========  ===========
gbx_port core_clk WNS (ps)     +125.7       +156.1
gbx_port rx_clk WNS (ps)       +853.7       +852.3
gbx_port area (um2)            1,861        1,863
gbx_top core_clk WNS (ps)      -5.1         +106.4
gbx_top area (um2)             23,749       23,694
gbx_top SLVT share             8.7%         2.8%
Top routing edges over (1)     549          897
=============================  ===========  ===========

(1) Edges over the adjusted capacity in the global routing estimate, all with free tracks.

The top's figure was taken with the partition's views rebuilt from its margin-50
placement, so both changes are in it. The top's check still fails as in run 006, and the top
was placed with the report alone.
