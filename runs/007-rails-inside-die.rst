007 Supply shapes inside the die
================================

With the core equal to the die, the rails on the first and last rows straddle the die edge,
and the partition's M5 straps, which pdngen stretches over the rails, ran 9 to 23 nm past it:

::

   + ROUTED M5 120 + SHAPE STRIPE ( 98742 -9 ) ( 98742 29993 )

The partition's abstract then carried supply pins outside its own outline, and at the top
these would have stood outside the die under ``u_port0``. Both levels now keep one row free
at the top and the bottom of the core. The top's blocks stand on the first M4 track above
the core edge (0.288 um), so that the partitions' pins and the SRAMs' pins still lie on the
top's tracks, and the M8 and M9 straps got the 1 um spacing that their length needs
(PDN-9521 before).

==============================  ==============  ==============
Figure                          Before          After
==============================  ==============  ==============
Partition outline (um)          102.8 x 29.97   104.7 x 29.97
Top outline (um)                209.5 x 127.98  212.1 x 127.98
SRAM channels M1 to M3 (um)     8.80            9.07
Partition straps past the edge  every one       none
gbx_port WNS placed (ps)        +155.4          +125.7
gbx_top WNS placed (ps)         +7.7            -5.1
Top routing edges over (1)      1032            549
==============================  ==============  ==============

(1) Edges over the adjusted capacity in the global routing estimate, all with free tracks.

The top's slack moves by some tens of picoseconds from one placement to the next (runs 004
and 005), so the change of -12.8 ps is within that spread. The top's check still fails as
in run 006.
