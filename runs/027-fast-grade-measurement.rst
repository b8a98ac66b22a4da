027 Release 1.4: release 1.3 timed at 0.833 ns
===============================================

Before any change for the 1.2 GHz grade, we timed release 1.3's routed top and release 1.0's
routed partition at 0.833 ns, on sign-off's extraction and with static timing only. The
layouts and their SPEF are those of the clean rebuild of commit fc38776 (run 026). Each
scope was timed in both modes at SS, TT and FF:

* flat, the top and its four partitions linked (``CHECK_SCOPE=flat``)
* the top alone, on the partition's views
* the partition alone, on the grade's split of the boundary (below)

The constraints are the grade's (``constraints/gbx_top_fast.func.sdc`` and
``constraints/gbx_port_fast.func.sdc``), which are the 1.0 GHz grade's with ``core_clk`` at
833 ps and, in the partition, 0.583 ns of delay outside every ``core_clk`` port. ``shift`` is
unchanged. The commands were::

    make -f tools/checks.mk timing-endpoints CHECK_TOP=gbx_top_meco MEASURE_DIR=build/measure027 \
      MEASURE_SDC_flat_func=constraints/gbx_top_fast.func.sdc \
      MEASURE_SDC_port_func=constraints/gbx_port_fast.func.sdc
    python3 scripts/path_classes.py build/measure027/flat.func.SS.log build/measure027/top.func.SS.log
    make -f tools/checks.mk boundary-paths CHECK_TOP=gbx_top_meco MEASURE_DIR=build/measure027 \
      MEASURE_SDC_flat_func=constraints/gbx_top_fast.func.sdc
    make -f tools/checks.mk bank-enable-slack CHECK_TOP=gbx_top_meco \
      CHECK_SDC_STEM=constraints/gbx_top_fast CHECKS_DIR=build/measure027/checks

``timing-endpoints`` writes the worst path into every endpoint at or below a slack (0 ps, and
80 ps for the near misses), and ``scripts/path_classes.py`` sorts them into classes by start
and end. It fails on a path that no class takes.

Worst slack
-----------

====================  ===========  ===========  ===========  ===========  ===========  ===========
Scope                 setup SS     setup TT     setup FF     hold SS      hold TT      hold FF
====================  ===========  ===========  ===========  ===========  ===========  ===========
flat, func            -95.7 (86)   +141.6       +213.5       +35.2        +21.0        +10.1
top alone, func       -95.7 (90)   +140.2       +213.5       +35.2        +21.0        +10.1
partition, func       +38.3        +100.5       +129.7       +39.3        +25.4        +13.1
flat, shift           +5081.9      +5324.6      +5464.2      +35.2        +22.7        +10.1
top alone, shift      +5075.9      +5324.4      +5467.5      +35.2        +22.7        +10.1
partition, shift      +5703.2      +5768.3      +5808.9      +39.3        +25.4        +13.1
====================  ===========  ===========  ===========  ===========  ===========  ===========

Slack in ps, with the number of failing endpoints in parentheses. Only setup at SS fails, and
only in ``func``. Hold does not depend on the period, and ``shift`` runs at 10 ns in both
grades.

Classes at SS
-------------

==================  =====  =========  =================================================================
Class               Count  Worst ps   Worst path (flat)
==================  =====  =========  =================================================================
register read data  6      -95.7      ``u_regs.address[9]`` to ``u_regs.read_data[6]``
window take         64     -55.8      ``u_core.u_window1.started`` to ``u_core.u_window1.ahead[8]``
boundary            6      -34.1      ``u_port2/u_eb.eb_data[42]`` to ``u_window2`` entry 5 ``parity_q[1]``
multiframe check    4      -15.7      ``u_window1.since_mfs[1]`` to ``u_window1.mfs_error``
write stage         5      -5.2       ``u_schedule.offer[29]`` to bank 5's ``wd_in[23]``
read stage          1      -1.4       ``u_store.lane_word[70]`` to ``u_reader.parity_error[4]``
==================  =====  =========  =================================================================

The top alone shows the same classes with 10 boundary endpoints (-37.3 ps at the pin of
``u_port2``), since the views' arcs are a little slower than the flat path. Below 80 ps the
top alone adds the outputs at +11.8 ps (``out1_data[34]``) and the bank gate enables at +19.6
ps. Every bank gate's enable at SS:

====  =====  =====  =====  =====  =====  =====  =====  =====
Gate  0      1      2      3      4      5      6      7
====  =====  =====  =====  =====  =====  =====  =====  =====
ps    +19.6  +98.5  +73.1  +103.5 +97.2  +97.8  +77.4  +63.6
====  =====  =====  =====  =====  =====  =====  =====  =====

The window take class is the take decision itself: ``started`` (or ``take_last`` and
``room``) through ``eb_ready`` into the ring index, the block and ahead counts, the skew
timer's start, the staging entries' data and their clock gates' enables. The boundary class
is the buffer word from the partition's output register into the staging parity in the same
cycle. The register read data class ends at ``read_data[6]``, whose cone in release 1.3 is
the spare cells wired by the metal-only change. The same endpoint is also reached across the
boundary, from ``stat_ack`` of ``u_port3`` at -38.5 ps.

Boundary paths
--------------

The worst flat path through each ``core_clk`` pin of each partition at SS, with the data
delay on each side of the pin (``make -f tools/checks.mk boundary-paths``):

=================================  ============  ============  ===========
Pins (worst over the partitions)   partition ps  top ps        slack ps
=================================  ============  ============  ===========
``eb_data``                        143.1         581.5         -34.1
``eb_valid``                       98.4          545.7         +30.3
``port_locked``                    91.9          513.0         +39.9
``stat_ack``                       97.3          606.2         -38.5
``stat_rdata``                     123.1         524.5         +45.0
``eb_ready``                       149.8         340.7         +123.4
``stat_req``                       167.6         112.5         +314.1
``stat_addr``                      194.2         256.7         +175.5
``port_enable``                    186.5         155.8         +304.0
``oh_repeat``                      166.1         215.6         +236.2
=================================  ============  ============  ===========

The partition's side of a boundary path is at most 143 ps to an output pin and 194 ps from an
input pin. The top's side is where the time goes, and once the window registers the buffer
word, the longest top sides are the status read data and the lock into the register file and
the aligner. We keep 150 ps between the levels as in the 1.0 GHz grade and split the 683 ps
left as 250 ps for the partition and 433 ps for the top, which leaves the partition 56 ps over
its slowest input. The partition's constraints have 0.583 ns outside every ``core_clk`` port.

What it decides
---------------

The plan expected the boundary near -111 ps flat, from release 1.2's flat setup of +56.2 ps at
1.0 ns. That figure belongs to a reset path (``core_rst_n`` to a partition's reset
synchronizer, bounded to 800 ps without clock latency), which does not move with the period,
so the boundary class is -34.1 ps and not the worst. It still gets the design change that the
plan gives it, because it and the window take class, the largest class, come from one cycle:
the taken word and the take decision feed the index, the counts, the parity and the staging
in the cycle of the take. ``fast/rtl.patch`` registers the word on the top's side of the
boundary and stages it a cycle later, so the take feeds only its own register, the last-take
flag and ``eb_ready``.

Release 1.0's partition passes alone in both modes at every corner on the new split (+38.3 ps
at SS, on its ``stat_rdata`` and ``eb_valid`` outputs), and no path inside it fails flat. Its
reuse is decided by the flat timing of release 1.4's top with it.

The other classes go to the levers in order: register read data bit 6 becomes synthesized
logic in release 1.4, and the synthesis at 0.833 ns, the cell mix and the repair take it and
the multiframe check, write stage and read stage classes. The outputs (+11.8 ps) and the bank
gate enables (+19.6 ps at gate 0) pass now and are watched in every later run.

Not covered here: the paths of release 1.4's RTL, which no layout had yet.
