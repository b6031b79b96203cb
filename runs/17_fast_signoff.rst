Run 17: first whole sign-off of the 1.2 GHz grade
=================================================

``make GRADE=fast signoff SIGNOFF_FLAGS=--record`` in a fresh clone of
commit 3933a98, with an empty build folder, at 4 threads. The layout holds
both changes of run 16. The whole run took 5,032 s and ended with exit 0::

    PASS  slack        54 of 54 items passed, 1844 s
    PASS  rtl          7 of 7 items passed, 1919 s
    PASS  gatesim      24 of 24 items passed, 2551 s
    PASS  drc          3 of 3 items passed, 3134 s
    PASS  mutants      2 of 2 items passed, 3310 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS rze_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The grade's own checks followed, each behind its grade guard (every item
followed the fast grade)::

    Verdict: EQUIVALENT (exit 0)                       make eq, final netlist against the RTL
    floorplan check: PASS                              released outline and pin plan
    depth check: PASS, limit 15                        14 cycles
    vt check: PASS, limit 25%                          SLVT 1.6% of 52,584 cells
    scan shift check: PASS, 16 chains of 523 to 524 stages
    macro slack check func: PASS, limit 40 ps          392.0 ps
    macro slack check mbist: PASS, limit 40 ps         392.0 ps
    bench4: 9 passed, 0 failed                         at 0.833 ns

The memory test's power run passed ``power`` and ``ir``: 94.5 mW, with
0.84% drop on VDD and 0.59% on VSS (estimates).

=================================  ===================  ===================
figure                             run 13, 941 ps       run 17, 833 ps
=================================  ===================  ===================
synthesized cells                  41,152               42,462
placed cells                       51,177               52,584
cell area                          7,786.3 um2          8,009.3 um2
setup WNS func and mbist, SS       +37.7 ps             +24.3 ps
setup WNS shift, SS                +4,736.8 ps          +4,749.5 ps
hold WNS func, SS/TT/FF            +30.9/+17.1/+9.4     +27.8/+15.5/+8.8
hold WNS shift, SS/TT/FF           +29.6/+17.1/+9.4     +13.3/+6.1/+4.2
clock skew, latency at SS          14.8 ps, 295 ps     12.8 ps, 307 ps
wire length                        319,569 um           337,607 um
throughput                         2,113.8 Mpixel/s     2,387.8 Mpixel/s
memory test                        5,208 cycles         5,223 cycles
power, workload (estimate)         92.3 mW              105.4 mW
IR drop VDD/VSS, workload          0.56%/0.39%          0.64%/0.51%
IR drop VDD/VSS, mbist             0.74%/0.46%          0.84%/0.59%
macro slack                        496.1 ps             392.0 ps
SLVT share, final                  1.4%                 1.6%
coverage, lines and branches       100%, 99.80%         100%, 99.80%
mutants, all and control           30/30, 18/20         30/30, 18/20
DRC beyond stock, LVS              0, clean             0, clean
=================================  ===================  ===================

The worst setup end is the estimator's class compare, as in run 16. The
mutant survivors are 95 and 100 of the released grade's list (review rows S9
and S10). The ``rtl`` check left 1,010 of 26,233 compare points to random
cycles, against the released grade's 998, and passed. The equivalence
checker proves the final netlist equal to the RTL as a whole.

Hold
----

Hold passed everywhere, but the worst end, at FF in shift, read +4.2 ps:
the scan link from ``u_stripe_ctrl.rd_cfg_q[102]`` into
``u_ring.out_data_q[0]``, which run 16's chain order created. The ECO had
mended it to exactly its 5 ps margin at its own timer, 0.8 ps better than
sign-off reads. The released grade keeps 9.4 ps, and the chip's flat timing of
the block can take a few picoseconds of hold. The fast grade's ECO therefore
mends hold to 8 ps (commit 869ecbb), and run 18 is the grade's recorded
sign-off. This run's runs/signoff.csv rows were not committed.

Ring and core phases
--------------------

The bench keeps its ring clock at 10 ns, which is 12.005 core periods of
833 ps, so the ring edge drifts about 4 ps a ring cycle against the core, and
the crossing and reset runs at this period see few relative phases. The
crossings are the released grade's, and their phase coverage comes from the
941 ps runs (``test=ring``, ``test=ring_reset`` and ``test=core_reset`` of
run 13), as review row G7 records.
