005 Weak full adders in parity trees
====================================

After the repair hook of run 004 the top still broke the slew limit at placement, behind full
adders that synthesis had used as three-input XOR gates in the parity trees of the write
windows:

::

   [WARNING RSZ-9430] The slew limit, less the margin, is still not met at 1 driver(s)
     or their loads, such as _35409_/SN.
   rebuffer6663/A    320.00  577.82 -257.82 (VIOLATED)

ASAP7 has ``FAx1`` in one size only, so the resizer can neither strengthen it nor, once
repair has moved its load away, keep the wire short. ``FAx1`` is now barred in synthesis and
in the flow, and the placement repair hook runs design repair again after setup repair.

===========================  ============  ============
Figure                       Before        After
===========================  ============  ============
gbx_port cells (synthesis)   8,291         8,395
gbx_port area (um2)          1,519.6       1,534.2
gbx_top cells (synthesis)    22,610        22,949
gbx_top WNS placed (ps)      -47.8         +7.7
gbx_port WNS placed (ps)     +157.4        +155.4
gbx_port rx_clk placed (ps)  +658.5        +855.1
Slew faults at the top       yes (578 ps)  none
===========================  ============  ============

The global routing estimate of the placed top found 1032 edges over their adjusted capacity,
by 1228 tracks in all, each with free tracks left, and none in the partition. Hold is not
judged before the clock tree.
