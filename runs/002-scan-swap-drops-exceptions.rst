002 Scan swap drops the crossing exceptions
===========================================

The first placement of ``gbx_port`` with the real constraints missed both clocks by far:

::

   worst setup slack core_clk     -157.4
   worst setup slack rx_clk       -217.8
   Startpoint: u_eb.write_gray[2]$_DFFE_PP_ (clocked by rx_clk)
   Endpoint: u_eb.u_write_gray_sync.sync_reg[2]$_DFF_P_ (clocked by core_clk)
                            41088.0   data arrival time

Gray pointer bits were timed as ordinary paths from ``rx_clk`` to ``core_clk``, although the
constraints bound every crossing with ``set_max_delay -ignore_clock_latency 800``. The scan swap
after the floorplan replaces each flip-flop by a new instance of its scan twin (the database
can't change a master to one with more pins), and the exceptions that named the old
instances' pins were dropped with them. The constraints written at the end of the floorplan
step no longer had the ``u_eb.u_read_gray_sync`` endpoints at all.

The swap script now reads the constraints again once every flop is replaced, so the
exceptions find the new pins before the floorplan's constraints are written.

=========  ==============  ==============
Clock      Before (ps)     After (ps)
=========  ==============  ==============
core_clk   -157.4          +117.3
rx_clk     -217.8          +569.6
=========  ==============  ==============

The flow's own check could not catch this, because the exceptions were dropped with a
warning, not left pointing at nothing. Later steps read the constraints written by the
flow, so any other step that rebuilds instances must read them again the same way.
