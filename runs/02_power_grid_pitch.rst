Run 2: power grid pitch
=======================

An early trial of the flow on the first complete RTL, before the flow was
committed. The grid of M5 to M9 straps at the first pitches gave an
estimated static drop of 5.6% on the slow corner, with default activities and
the M9 straps as feeds. The limit is 3% per rail.

The drop collected in the M5 and M6 straps between the M9 feeds, where the
straps were too far apart for the current of the rows below them. The grid
was tightened to pitches of 2.7 um on M5, 5.4 um on M6, 10.8 um on M7, 5.4 um
on M8 and 10.8 um on M9, with M7 kept at the widest pitch so that it leaves
signal tracks.

========================  ==============  ==============
figure                    before          after
========================  ==============  ==============
IR drop estimate, VDD     5.6%            2.34%
IR drop estimate, VSS     not recorded    2.14%
========================  ==============  ==============

These are the flow's own estimates at placement with default activities.
The drop with the workload's activity is judged by sign-off, which has not
run yet.
