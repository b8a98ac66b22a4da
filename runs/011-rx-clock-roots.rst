011 Rx clock muxes beside their ports
=====================================

The four rx clock muxes (the ``clock_mux`` wrappers at the top's clock roots, mapped to
``OA222x2`` cells) were placed in the port strip as planned, but the mux of ``u_port3`` sat
31 um south of its pin, pulled along the strip by the test clock that all of them share:

::

   - _23926_ OA222x2_ASAP7_75t_R + PLACED ( 108 81540 ) FS ;
   - rx_clk_3 ... FIXED ( 42 112476 ) N ;

The top's placement now starts with a hook that finds, by query, the cell driving each
partition's ``rx_clk`` and fixes it in the strip row level with that partition's clock pin.

==========================  ==============  ==============
Figure                      Before          After
==========================  ==============  ==============
Mux of u_port3, y (um)      81.54           112.32
Pin rx_clk_3, y (um)        112.48          112.48
core_clk WNS placed (ps)    +103.3          +97.1
rx_clk_3 WNS placed (ps)    +952.7          +931.6
==========================  ==============  ==============

With ideal clocks the change shows only after the clock tree, as a shorter rx trunk for
``u_port3``. The two slack figures moved within the spread of repeated placements. The
clock tree was not built in this run.
