003 Top rows under the keep-out
===============================

The first top placement stopped in detailed placement:

::

   [WARNING DPL-9532] 169 of them are fixed and lie under a placement blockage,
     first PHY_EDGE_ROW_362_6_Right_4495.
   [ERROR DPL-0033] detailed placement checks failed during check placement.

The keep-out at the northeast corner is a placement blockage plus an obstruction on every
routing layer, but the rows still ran through it, and the tap step put end caps and taps on
them. Cutting the rows at the keep-out's west edge in the floorplan script, before taps are
placed, cleared it. The floorplan check confirms that no cell, pin or row lies in the
keep-out and that every layer is blocked there.

========================  ==========  ==========
Figure                    Before      After
========================  ==========  ==========
Cells under the blockage  169         0
Detailed placement        failed      legal
========================  ==========  ==========
