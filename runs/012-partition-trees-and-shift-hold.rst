012 Partition clock trees and hold in shift mode
================================================

The partition was synthesized again with ``EB_DEPTH`` at 14 (8,904 cells, 3,782 registers,
1,650.9 um2), which made it 112.8 um wide at 58%, and taken through the clock tree, routing,
fill and the stream for the first time. The first whole sign-off run met setup everywhere
and failed hold in shift mode, the slew limit on one ``scan_en`` branch, and four ports:

::

   fail hold/shift/SS: -0.11748 ns, port_enable_q$_SDFF_PP0_/QN to u_enable_sync.sync_reg[0]$_SDFF_PP0_/D
   fail output_hold/shift/SS: -0.029221 ns, u_eb.eb_data[150]$_DFFE_PP_/QN to eb_data[150]; 187 of 191 endpoints miss
   fail slew/func/SS: 93 pins over; worst u_eb.g_entry[12].word[132]$_DFF_P_/SE 0.4151 ns (at most 0.32)
   fail port_buffers: 4 ports meet logic with no buffer or pad between: rx_rst_n, scan_in[0], scan_out[2], scan_out[3]

The tree builder balances each clock alone, so the core tree (258 registers) ended at
110 ps and the rx tree (3,524 registers) at 280 ps. In shift mode ``test_clk`` drives both,
the port budgets count from the mean of all registers, which the rx side sets, and every
core-side output and every core-to-rx synchronizer launched too early. The ``scan_en``
branch was left alone because design repair skips nets under case analysis. Repair had
taken out the buffer of ``rx_rst_n``, and the scan ports were joined after the ports were
buffered.

After the tree the flow now pads the root of the earlier tree with buffers until the mean
arrivals agree within 15 ps, puts a buffer on every port that lacks one and keeps it, and
runs design repair once with the case analysis of ``scan_en`` and ``test_mode`` lifted.
The tree is built from LVT buffers of x8 to x16, which brought the rx tree from 280 to
about 175 ps, so the padded core tree still ends below 200 ps.

=================================  =============  =============
Figure (sign-off)                  Run 1          Run 2
=================================  =============  =============
Setup slack (ns)                   +0.126         +0.141
Hold slack, shift SS (ns)          -0.117         +0.016
Hold slack, func FF (ns)           -0.001         +0.007
core_clk mean arrival SS (ns)      0.110          0.195
rx_clk mean arrival SS (ns)        0.280          0.173
Port register skew (ns)            0.160          0.023
Slew faults                        93 pins        none
Ports without a buffer             4              none
Cell area (um2)                    2,259.6        2,200.8
Router violations, DRC             0, 0           0, 0
Static drop (limit 1%)             0.10%          0.11%
=================================  =============  =============

Hold repair put about 1,800 buffers on the scan links, where each ``QN`` feeds the next
``SI`` directly. Both runs leave the gate-level simulation open (an assertion in the
reader with every register starting at 1) and mutants at 80%, which the layout does not
touch.
