Run 14: release bars, hand-off views and second draws of the final layout
========================================================================

All of this ran in the clone of run 13 (commit 9530a60), on its final layout,
while and after run 13 ran.

Release bars
------------

``signoff run signoff/rze.toml -j 4 --release --out build/signoff-release``
started once the GDS was written and took 55 minutes. Every check passed,
and its record check compared the figures with the runs/signoff.csv that run
13 had just written::

    PASS  mutants      2 of 2 items passed, 3296 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS rze: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Hand-off views
--------------

``make views`` and then ``make check-views`` took 177 s::

    views check: PASS, netlist 124 ports, LEF over 53 supply straps, 6 Liberty, 3 SPEF, GDS, 3 SDC

==========================================  ===========  =====================================
file                                        bytes        contents
==========================================  ===========  =====================================
``rze.gds``                                 96,032,808   final layout, macros as the kit's LEF
                                                         abstract
``rze.lef``                                 21,573       abstract
``rze.v``                                   6,207,064    netlist without fill, tap and decap
``rze_ss.spef``, ``_tt``, ``_ff``           87,643,481   one extraction under three names
                                            each
``rze_func_ss.lib``, ``_tt``, ``_ff``       335,629,     func timing models
                                            344,098,
                                            338,399
``rze_shift_ss.lib``, ``_tt``, ``_ff``      335,668,     shift timing models
                                            343,425,
                                            337,196
``func.sdc``, ``mbist.sdc``, ``shift.sdc``  3,341, 251,  copies of constraints/
                                            2,503
``README.rst``                              3,854        notes on the views
==========================================  ===========  =====================================

``make views-compare`` held each model against the block's own timing at the
same corner, as in run 10. With the 5% derate applied to the model's
clock-to-output arcs, as a top with the block's derates does, the largest
differences over all ports were:

=============  ==========  ==========  ======================  ======================
model          setup       hold        clock to output, late   clock to output, early
=============  ==========  ==========  ======================  ======================
func SS        +0.1 ps     +0.2 ps     +0.6 ps                 -0.4 ps
func TT        0.0 ps      0.0 ps      +0.5 ps                 -0.3 ps
func FF        0.0 ps      0.0 ps      +0.4 ps                 -0.2 ps
shift SS       +0.1 ps     +0.2 ps     +8.1 ps (``in_ready``)  -0.4 ps
shift TT       0.0 ps      0.0 ps      +0.5 ps                 -0.3 ps
shift FF       0.0 ps      0.0 ps      +0.4 ps                 -0.2 ps
=============  ==========  ==========  ======================  ======================

At the ports of run 10's table, the func SS model read, for example, 224.2 ps
of setup and 122.9 ps of hold at ``in_valid``, and 408.7 ps late and 351.0 ps
early at ``out_valid`` once derated, against the block's 224.3, 122.9, 408.3
and 351.1 ps. The 8.1 ps at ``in_ready`` in the shift SS model was not
traced.

Second draws
------------

The DRC deck runs on 70 of the die's 348 windows, drawn from the seed. With
``--only drc`` and seeds 11 and 23 on this layout, both passed (3 of 3), with
76,752 and 75,904 markers in 15 and 13 rules that stock blocks break too, and
none outside them. The mutant draws of the same seeds are run 12.

Not checked
-----------

* No top has read the views. mbist has no model of its own.
* ``rze.gds`` had no DRC or LVS of its own; it is the sign-off GDS with the
  macro abstracts added (run 10).
