Verbena-GBX integration notes
=============================

Verbena-GBX is delivered as one hard macro, ``gbx_top``, with four copies of the hardened
partition ``gbx_port`` inside it. The chip places eight copies of ``gbx_top``. These notes
give what the chip team needs to place, clock, power and time it. Ports and registers are
given in the Verbena-GBX interface document, and the design in the Verbena-GBX
specification.

Hand-off views
--------------

``make route`` builds both levels to GDS, and the views of each level are then in
``build/LEVEL/``:

=====================================  =================================================
View                                   File
=====================================  =================================================
layout                                 ``final.gds`` (the top's holds the partition's)
abstract                               ``gbx_port.lef`` (the partition, for the top)
timing views, one corner each          ``gbx_port_slow.lib``, ``_typical.lib``, ``_fast.lib``
netlist                                ``final.v``
parasitics                             ``final.spef``
constraints                            ``final.sdc``, and the mode files in
                                       ``constraints/``
=====================================  =================================================

Each timing view was written in a session with its own corner loaded, from constraints
without a driving cell on the clock ports. A view written with several corners loaded gives
the fast view the slow clock-to-output and hides hold misses at the level above.

Placement and power
-------------------

The top is 219.4 x 128.0 um. Its PCS ports are on the west edge, each beside its
partition, the two output streams on the east edge below the keep-out (output 0 south of
output 1), and APB, ``core_clk``, ``core_rst_n`` and the test ports on the south edge. The
30 x 30 um keep-out at the northeast corner is blocked on every layer, including power, and
is left for the die's process and temperature monitor.

Signals route on M1 to M7. M8 and M9 carry only the power mesh, which the chip's grid must
join. The 3% of static drop allowed on each rail is shared between the levels, because
their drops add: 1.0% inside a partition and 2.0% at the top, measured from the top's feed
points with each SRAM macro counted at 1.5 mW. The chip's grid must therefore hold the
supply at those feed points.

Clocks and resets
-----------------

``core_clk`` enters on the south edge and reaches the top's flops, the sixteen SRAMs and the
core side of every partition through one tree. Insertion is at most 600 ps and skew at most
100 ps across the hierarchy. Each ``rx_clk_N`` has its own tree (350 ps, 80 ps). Port budgets
count from the mean clock arrival at the port registers, because the chip balances each
clock across the PCS, the gearbox and the demux, so the chip's tree should deliver the
clock at each port with the insertion that the timing views state.

The three resets are asserted asynchronously and may fall at any time. ``core_rst_n`` must
stay low for at least 30 ns (three ``apb_clk`` periods), as the interface document explains.

Test
----

In scan shift ``test_mode`` and ``scan_en`` are 1 and ``test_clk`` runs every domain at
100 MHz through the clock mux at each root. There are 25 chains: ``scan_in[15:0]`` and
``scan_out[15:0]`` are the partitions' (four each, three rx and one core), and bits 16 to 24
the top's own (eight core and one APB). Every chain stage is a scan flop with an inverting
output, so a chain of odd length delivers its pattern inverted.

Status
------

Both levels are signed off in every mode and corner (runs 012 and 019 of the runs table).
The RTL is frozen at commit 68ff1bb. The items still open, with their figures, are listed in
``signoff/pending``. Among them, the flat timing of the whole design, which integration
should repeat with the chip's own clock tree, finds the partitions' port registers 54 to 59
ps from the top flops they talk to at SS, against 50 ps, and a shift-mode hold miss of 24 ps
at FF on the functional inputs of one partition's rx-side synchronizers.
