Run 18: recorded sign-off of the 1.2 GHz grade
==============================================

``make GRADE=fast signoff SIGNOFF_FLAGS=--record`` in a fresh clone of
commit 869ecbb, whose ECO mends hold to 8 ps in the fast grade, with an empty
build folder, at 4 threads. It ran beside another whole sign-off and took
4,839 s, with exit 0. The command wrote the ``rze_fast`` rows of
runs/signoff.csv, which are committed from this run, and
runs/signoff_excerpt_fast.txt holds its verdicts::

    PASS  slack        54 of 54 items passed, 1809 s
    PASS  drc          3 of 3 items passed, 3290 s
    PASS  mutants      2 of 2 items passed, 3415 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rze_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The grade's own checks passed on the final DEF and netlist, each behind its
grade guard::

    Verdict: EQUIVALENT (exit 0)                       make eq, final netlist against the RTL
    floorplan check: PASS                              released outline and pin plan
    depth check: PASS, limit 15                        14 cycles
    vt check: PASS, limit 25%                          SLVT 1.5% of 53,637 cells
    scan shift check: PASS, 16 chains of 523 to 524 stages
    macro slack check func: PASS, limit 40 ps          392.0 ps
    macro slack check mbist: PASS, limit 40 ps         392.0 ps
    bench4: 9 passed, 0 failed                         at 0.833 ns

The memory test's power run (``make power-mbist``) passed ``power`` and
``ir``: 94.6 mW, with 0.84% drop on VDD and 0.64% on VSS (estimates).

=================================  ===================  ===================
figure                             run 17 (3933a98)     run 18 (869ecbb)
=================================  ===================  ===================
placed cells                       52,584               53,637
cell area                          8,009.3 um2          8,070.9 um2
utilization                        58.4%                58.6%
setup WNS func and mbist, SS       +24.3 ps             +23.5 ps
setup WNS shift, SS                +4,749.5 ps          +4,749.1 ps
hold WNS func, SS/TT/FF            +27.8/+15.5/+8.8     +28.3/+17.9/+10.3
hold WNS shift, SS/TT/FF           +13.3/+6.1/+4.2      +28.3/+17.9/+10.3
clock skew, latency at SS          12.8 ps, 307 ps      12.8 ps, 307 ps
wire length                        337,607 um           338,193 um
power, workload (estimate)         105.4 mW             105.5 mW
IR drop VDD/VSS, workload          0.64%/0.51%          0.64%/0.57%
IR drop VDD/VSS, mbist             0.84%/0.59%          0.84%/0.64%
throughput, memory test            2,387.8, 5,223       2,387.8, 5,223
mutants, all and control           30/30, 18/20         30/30, 18/20
=================================  ===================  ===================

The ECO changed 2,737 cells in its first round, against 1,670 in run 17, and
found nothing to mend in the second. The worst hold ends at FF are now scan
links inside the stripe controller and the estimator (+10.3 ps), and the
scan link into the ring node's first chain flop left the list. Setup lost
0.8 ps, at the same class compare.

The mean arrival at the port registers is 306.7, 219.1 and 171.4 ps at SS,
TT and FF for ``clk_core``, and 146.4, 106.3 and 83.4 ps for ``clk_ring``.
The fast grade's crossings and resets rely on the 941 ps runs for their phase
coverage, as run 17 notes.
