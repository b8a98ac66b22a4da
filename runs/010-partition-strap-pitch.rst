010 Partition strap pitch
=========================

The partition's grid had M5 straps at the stock 5.4 um pitch. A static drop estimate on the
placed partition (the router's grid analysis, fed on the M5 straps, with an activity of 0.1
at every input propagated through the logic, 9.6 mW in all) found a hot spot far over the
partition's 1% share:

::

   Worstcase IR drop: 2.79e-02 V
   Percentage drop  : 4.43 %
   _12668_,VDD,M1,47.0610,18.3600,0.602097

The worst cells are all in one dense cluster around (47, 18) um, the CRC-16 update of the
overhead locator. Its XOR network switches with every PCS word, although the CRC register
loads only on overhead blocks. Halving the strap pitch to 2.7 um takes about 12% of the M5
tracks and cost no timing.

==============================  ==========  ==========  ==========
Figure                          5.4 um      2.7 um      2.16 um
==============================  ==========  ==========  ==========
VDD worst drop                  4.43%       1.93%       1.68%
VSS worst drop                  4.73%       1.86%       1.62%
VDD pins over 1%                255         112         n/r
core_clk WNS placed (ps)        +156.1      +156.4      +157.9
rx_clk WNS placed (ps)          +852.3      +853.1      +853.9
Routing edges over (1)          none        1           1
==============================  ==========  ==========  ==========

(1) Edges over the adjusted capacity in the global routing estimate, all with free tracks.

The pitch is now 2.7 um. Going to 2.16 um gained little, so the rest of the drop lies in the
cluster itself. It is still over 1% at this activity, and a real PCS stream switches about
twice as often, so this needs the CRC's inputs held while no overhead block is present, or the
cluster spread. The estimate is not a sign-off figure: the activity is assumed, the clock
tree is not built, and the top's run left out the SRAMs' 1.5 mW each and the partitions'
currents (it read 0.62% on VDD).
