006 Top reset pins of the partitions are unconstrained
======================================================

The top's placement check fails on eight unconstrained endpoints, the reset inputs of the four
partitions:

::

   Warning: There are 8 unconstrained endpoints.
     u_port0/core_rst_n
     u_port0/rx_rst_n
     ...
   FAULT timing: 8 unconstrained endpoints
   [ERROR FLW-0940] 1 placement check faults

Inside the partition these inputs reach only the reset synchronizers and are bounded by
``set_max_delay -ignore_clock_latency 800`` from the ports. The partition's Liberty view
carries no arc or check for a pin that only an exception bounds, so at the top nothing times
the wire from ``rx_rst_n_N`` and ``core_rst_n`` to the partitions. The top's constraints need
the same 800 ps bound to these pins of the hardened block (or the view a check on them).

The top is otherwise placed and meets setup (run 005). This run stays open until the
constraints change. Until then the top can only be placed with the check hook replaced by
the report alone, and figures of such runs are marked as unchecked.
