001 Partition first synthesis
=============================

The first synthesis of ``gbx_port`` at the slow corner, with registers kept by name and the
three threshold voltages allowed, gave far fewer cells than the 19,000 that the plan assumed.
We synthesized the partition at every allowed elastic buffer depth to show what the choice of
``EB_DEPTH`` costs.

========  ======  =========  ==========  ====================
EB_DEPTH  Cells   Registers  Area (um2)  Estimated slack (ps)
========  ======  =========  ==========  ====================
8         7,594   2,847      1,294.6     +16
10        8,139   3,162      1,414.8     +2
12        8,249   3,468      1,514.9     +15
14        8,701   3,774      1,630.5     +51
========  ======  =========  ==========  ====================

Two entries cost about 306 flip-flops and 115 um2. At the planned depth of 12 the partition is
about 8,250 cells, so at 58% it is 101.6 um wide instead of 134 um, and the top outline shrinks
with it (208 um instead of 228 um). SLVT cells were 0.05% of the partition and 4.7% of the top.

The worst estimated path was on ``rx_clk``, from the overhead locator into the CRC-16 update
(``u_locator.oh_second`` to ``u_crc.crc[12]``), about 2.4 ns of logic through 20 cells. It met
the 2.56 ns period at synthesis, with 15 ps to spare, but it is the deepest logic in the
partition and well past the 12 to 15 gate levels that the plan allows.

Not checked here: these counts are before scan, taps and repair, and the top was not yet built.
