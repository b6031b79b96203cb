Run 22: recorded sign-off of the white-level ECO
================================================

``make GRADE=eco signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit
5779fe4, with an empty build folder and an empty HOME, at 4 threads. The
clean build ran the released grade's layout first, then the patched
synthesis and the layout ECO, and took 2,578 s with exit 0 beside a CI run.
The command wrote the ``rze_eco`` rows of runs/signoff.csv, which are
committed from this run, and runs/signoff_excerpt_eco.txt holds its
verdicts::

    PASS  frozen       7 of 7 items passed, 188 s
    PASS  equiv        6 of 6 items passed, 301 s
    PASS  slack        54 of 54 items passed, 581 s
    PASS  drc          3 of 3 items passed, 1644 s
    PASS  mutants      2 of 2 items passed, 1747 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS rze_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The released grade's netlist and final DEF in the same clone kept release
1.0's digests (``2ce82cdb...`` and ``5ffdcacd...``, run 13's). The ECO's
final DEF has md5 ``6e41f7dd...``, the same as that of the trial layout of
run 21, so the ECO repeats exactly from committed files.

Own checks
----------

The grade's own checks passed on the final DEF and netlist, each behind its
grade guard::

    Verdict: EQUIVALENT (exit 0)                       make eq, final netlist against the patched RTL
    floorplan check: PASS                              released outline and pin plan, chains of 529
    depth check: PASS, limit 15                        14 cycles
    vt check: PASS, limit 25%                          SLVT 1.5% of 51,771 cells
    scan shift check: PASS, 16 chains of 529 to 529 stages
    macro slack check func: PASS, limit 40 ps          496.1 ps
    macro slack check mbist: PASS, limit 40 ps         496.1 ps
    bench4: 10 passed, 0 failed                        the released runs and the white-level run

The memory test's power run (``make power-mbist``) passed ``power`` and
``ir``: 83.3 mW, with 0.74% drop (estimates). Each check was also seen to
fail on its bad input in the ECO grade's folder (the floorplan faults, the
long depth, the SLVT-heavy netlist, the swapped scan links and the tight
macro SDC), in the working build of the same layout.

Figures
-------

=================================  =====================  =====================
figure                             run 13 (release 1.0)   run 22 (release 1.2)
=================================  =====================  =====================
placed cells                       51,177                 51,771
synthesized cells                  41,152                 42,363
registers                          8,380                  8,464
cell area                          7,786.3 um2            7,862.8 um2
utilization                        57.7%                  58.0%
setup WNS func and mbist, SS       +37.7 ps               +37.7 ps
setup WNS shift, SS                +4,736.8 ps            +4,729.3 ps
hold WNS, FF, every mode           +9.4 ps                +4.8 ps
clock skew                         14.8 ps                16.5 ps
wire length                        319,569 um             329,139 um
power, workload, TT (estimate)     92.3 mW                92.5 mW
IR drop, func / mbist (estimate)   0.56% / 0.74%          0.56% / 0.74%
throughput                         2,113.8 Mpixel/s       2,113.8 Mpixel/s
MBIST                              5,208 cycles           5,208 cycles
coverage, lines / branches         100% / 99.8%           100% / 99.8%
mutants, all / control             30 of 30, 18 of 20     29 of 30, 18 of 20
=================================  =====================  =====================

DRC found no violation beyond the kit's 81,535 stock markers, and LVS
passed.

The frozen check's figures against the ECO's targets: 652 cells added (at
most 700), 58 removed (at most 60), none moved or resized, and 1,041 nets
rerouted (at most 1,100).

Hold fell from +9.4 to +4.8 ps at FF. The worst end is a new scan link into
``u_stripe_ctrl.white_level_q[0][1]``, which the ECO's rounds mend to the
5 ps margin of their own timer. The worst setup path is release 1.0's, in
the direction estimator, untouched. The worst new path, the clip into
``u_interp1.pix[11]``, has about 102 ps at SS.

Mutants
-------

The default draw left survivor 19 (all), a new one: bit 8 of the reset value
of ``u_recon.stripe_q`` inverted. That flop carries the stripe bit of the
pair in the round stage, and the bit of every valid pair is shifted in with
the pair, so the reset value reaches only the round stage of a cycle without
a valid pair, whose pixels the FIFO never takes. No port shows it. Survivors
95 and 100 are the released ones (review rows S9 and S10).

The draws with seeds 11 and 23 ran on the same patch in the working build.
Seed 23 caught 30 of 30 and 20 of 20. Seed 11 caught 27 of 30 and 19 of 20:
17, 27 and 98 are the released survivors (rows S16, S17 and S20), and 9 is
new, ``area_q[11]`` stuck at 0 in the clip's tie term. It changes a pixel
only where the value before rounding is exactly half a step below the level
plus one, which no bench case drove. A test of such pixels followed (run 23).

Not checked
-----------

The white-level run stands in the run ``test=frameend,white_level``,
because the bench allows twelve runs. Six hand-made mutants of the stripe
bit's pipeline (one stage earlier or later, or another reset value) were
not caught by the bench, in a scratch run outside sign-off. The stripe
controller hands out no line of the next stripe before every line of the one
before is done, and the closest stripes seen were about 14 cycles apart, so
a one-cycle shift of the bit shows at no port. This is reasoning, not a
proof.
