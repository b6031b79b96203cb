Run 11: hold mended to a margin, first SIGNOFF PASS
===================================================

Run 7 met hold at FF by +1.9 ps in func and mbist and +0.9 ps in shift. The
ECO mended only the ends that failed, with a margin just under zero. Two
things argued for more. The flow's timer, on the run 7 layout with
sign-off's FF parasitics, read the worst hold end at +2.3 ps in func and in
shift, against sign-off's +1.9 and +0.9 ps, so a repair to zero can leave a
miss that only sign-off sees. The chip also times the port paths flat, with
its own wires at the pins.

The ECO (flow/eco.tcl, commit 96bfbf0) now counts a corner as failing hold
below 5 ps, and repairs to that margin in func and then in shift. On the
routed database of run 7 it found 55 ends under the margin and added 1,437
hold cells in the first round, most of them on the scan links between the
estimator's registers, where the flow's constraints leave ``scan_en`` free.
The second round found one shift end and added 202 cells, and the third
found nothing to mend. Both rounds routed with no violation.

``signoff run signoff/rze.toml -j 4`` then judged every group on that
layout (RTL 083d12c with the assertion-only changes of 2cf22d0 and aedea38,
whose synthesized netlist is unchanged, flow 96bfbf0, and the bench as it
stood between bd854cb and f1bea90) in 56 minutes::

    PASS  slack        54 of 54 items passed, 1671 s
    PASS  drc          3 of 3 items passed, 3197 s
    PASS  mutants      2 of 2 items passed, 3330 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS rze: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

It was not recorded, and the bench has changed since, so run 13 repeats it
from a clean copy.

=================================  ===============  ===============
figure                             run 7            run 11
=================================  ===============  ===============
setup WNS func and mbist, SS       +30.6 ps         +30.6 ps
setup WNS shift, SS                +4,719.7 ps      +4,724.2 ps
hold WNS func and mbist, SS/TT/FF  +9.6/+5.1/+1.9   +25.5/+17.0/+8.6
hold WNS shift, SS/TT/FF           +7.4/+3.5/+0.9   +25.5/+17.0/+8.6
placed cells                       50,342           51,978
cell area                          7,747.4 um2      7,842.2 um2
utilization (flow)                 57.6%            57.9%
wire length                        322,576 um       323,470 um
clock skew                         20.7 ps          20.7 ps
power, workload (estimate)         92.4 mW          92.5 mW
IR drop VDD (estimate)             0.56%            0.56%
DRC beyond stock, LVS              0, clean         0, clean
=================================  ===============  ===============

The worst setup path did not move, because every hold cell went on a path
with setup slack to spare. The margin cost 95 um2 of cells, 1.2%.
