018 Top grid straps on M6 and M7, scan-enable repair at global route, wider port strip
=======================================================================================

Run 017's sign-off found two faults of the top's own layout. Both are mended here, and the
port strip is widened after the new straps brought back the strip shorts of run 016.

DRC. The grid joined the M5 straps to the M8 mesh by via stacks. pdngen sizes the M6 and M7
pads of such a stack to the crossing, 0.12 um wide and 1.6 um tall, and makes the V7 cuts
flush with the M7 pad in x. M6 may be at most 0.64 um across its direction (M6.W.2) and V7
needs 11 nm of M7 on two opposite sides (V7.M7.EN.1). The grid now has M6 straps (0.288 um)
and M7 straps (0.544 um) at the mesh's 10.8 um pitch, and each layer is joined only to the
next. The partitions' M5 pins join the M6 straps.

Slew. The 79 enable pins over the limit hung on ``rebuffer`` cells that timing repair at
global route had made and sized while the case analysis hid the enable. The hook after global
routing now repairs the enable tree again with the hold lifted, as after the tree, and the
routing is patched incrementally. The first version of this hook read the constraints back
without marking the tree as built, which left the clocks ideal: the stage then reported
-147 ps of setup and -286 ps of hold. It now marks the tree built and propagates the clocks.

Strip. With the new straps the router stopped with 118 violations, 90 of them shorts on M6
between x = 2.8 and 6.3 um and y = 54 and 72 um, in the port strip beside ``u_port1`` and
its gap to ``u_port2``. Two layouts were then routed side by side from the same netlist:

==============================  ==============  ================  ================
Figure                          3.0 um strip    3.0 um strip,     4.3 um strip
                                                M7 straps moved   (adopted)
                                                off the strip
==============================  ==============  ================  ================
Global route overflow           1,227           1,653             1,116
WNS at global route (ps)        +52.0           +30.7             +116.7
Hold at global route (ps)       +1.1            +7.8              +9.1
Router violations               118             0                 0
==============================  ==============  ================  ================

The wider strip gives the PCS wires, their port and hold buffers and the rx clock muxes the
room they lacked, and costs each SRAM channel 0.43 um (8.80 to 8.37 um). The die stays
219.4 x 128.0 um. The layout of the last column goes to sign-off as run 018.
