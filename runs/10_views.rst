Run 10: hand-off views
======================

``make views`` with the flow of commit 3a87fec (the check of b65bc83), on a
copy of the final layout of the clean-copy rebuild noted in run 7. The stage
databases were held with ``make -o``, so no layout stage ran. The views took 2 min 42 s one after the other, most of it in
the extraction.

==========================================  ===========  =================================================
file                                        size         contents
==========================================  ===========  =================================================
``rze.gds``                                 96,084,014   final layout, macros as the kit's LEF abstract
``rze.lef``                                 21,573       abstract: 124 signal pins, VDD and VSS on M9,
                                                         M1 to M8 obstructed
``rze.v``                                   6,144,520    netlist without fill, tap and decap cells
``rze_ss.spef``, ``_tt``, ``_ff``           87,620,858   one extraction under three names
                                            each
``rze_func_ss.lib``, ``_tt``, ``_ff``       338,701,     func timing models
                                            347,909,
                                            338,144
``rze_shift_ss.lib``, ``_tt``, ``_ff``      337,758,     shift timing models
                                            346,991,
                                            331,887
``func.sdc``, ``mbist.sdc``, ``shift.sdc``  3,341, 251,  copies of constraints/
                                            2,503
``README.rst``                              3,854        notes on the views
==========================================  ===========  =================================================

What the views needed
---------------------

The router's abstract blocks every layer in use over the whole outline, the
implant layers and M9 included, so its M9 obstruction covers the supply pins.
The check read it as it comes::

    views check: LEF obstructs LVTN, outside M1 to M8
    views check: LEF obstructs M9, outside M1 to M8
    ...
    views check: FAIL, 5 faults

flow/abstract_lef.py keeps its pins and writes one obstruction over the
outline on each of M1 to M8. The signal pins were already where the pin plan
puts them, and the supply pins cover all 53 M9 straps of the final DEF.

The router's own extraction gave 56.28 pF over all nets where sign-off's gave
51.20 pF (+9.9%, +13.8% on the median net). The hand-off parasitics therefore
come from OpenROAD's extraction, run on the final DEF with the same rules, cut
resistances and process model as sign-off. The SPEF is the same as sign-off's
``parasitics/SS.spef`` but for its date line, and the netlist is the same as
sign-off's exported ``final.v``. The kit's rules hold one process model, so
SS, TT and FF share the extraction, as they do at sign-off.

The kit has no layout of ``fakeram_256x64``. ``rze.gds`` is the sign-off GDS
with the macro cell filled from the kit's LEF (pins, labels, obstructions on
M1 to M4, outline). With those shapes taken out, a KLayout comparison found
the two files the same.

Timing models against the block
-------------------------------

Each model session also reported the block's own worst paths at every signal
port, on the routed database with the same SPEF and SDC and its corner alone.
``make views-compare`` takes the model's arc at zero clock and data slew (the
SDC without drivers leaves both ideal) and at the SDC's load plus the model
pin's capacitance. For an input, the block's setup is the data path from the
pin plus the flop's setup time, less the capture clock's delay from the clock
pin, and its hold is that clock delay plus the hold time, less the shortest
data path. For an output it is the arrival at the pin from the clock pin's
edge.

func at SS, rising data, in ps:

=====================  =========================  ======  ================  ======  ==========
port                   figure                     model   model derated     block   difference
                                                          as at the top
=====================  =========================  ======  ================  ======  ==========
``in_valid``           setup                      210.3   210.3             210.3   0.0
``in_valid``           hold                       128.1   128.1             128.1   0.0
``in_data[0]``         setup                      -19.1   -19.1             -19.1   0.0
``in_data[0]``         hold                       113.4   113.4             113.4   0.0
``ring_in_valid``      setup                      561.9   561.9             561.9   0.0
``ring_in_valid``      hold                       44.1    44.1              44.1    0.0
``ring_in_data[0]``    setup                      504.7   504.7             504.7   0.0
``ring_in_data[0]``    hold                       55.5    55.5              55.5    0.0
``out_valid``          clock to output, late      399.9   419.9             419.3   +0.6
``out_valid``          clock to output, early     375.5   356.7             357.0   -0.3
``out_data[0]``        clock to output, late      360.5   378.6             378.1   +0.5
``out_data[0]``        clock to output, early     340.5   323.5             323.6   -0.1
``ring_out_valid``     clock to output, late      453.0   475.7             475.7   0.0
``ring_out_valid``     clock to output, early     272.7   259.1             259.3   -0.2
``ring_out_data[0]``   clock to output, late      265.0   278.3             278.1   +0.1
``ring_out_data[0]``   clock to output, early     251.8   239.2             239.3   -0.1
=====================  =========================  ======  ================  ======  ==========

The same ports at TT and FF, model derated as at the top against the block:

=====================  =========================  ===============  ===============
port                   figure                     TT               FF
=====================  =========================  ===============  ===============
``in_valid``           setup, hold                139.5, 101.7     101.2, 86.4
                                                  (both equal)     (both equal)
``ring_in_valid``      setup, hold                391.9, 37.5      298.7, 31.9
                                                  (both equal)     (block 31.8)
``out_valid``          late, early                303.7 / 303.2,   238.5 / 238.1,
                                                  259.6 / 259.6    204.1 / 204.1
``ring_out_valid``     late, early                335.0 / 335.0,   252.6 / 252.6,
                                                  184.1 / 184.2    141.0 / 141.0
=====================  =========================  ===============  ===============

Over all stream, ring and scan ports of all six models the largest difference
after derating was 0.1 ps on setup and hold and 0.6 ps on clock to output
(``out_eos`` fall, late, at SS).

The setup and hold arcs equal the block's figures: they hold the SDC's 5% OCV
derate. The clock-to-output arcs are the underated delays, 12 to 26 ps below
the block's late arrival and above its early arrival at SS. That is what a
level above needs when it derates the block's cell delays as the block's own
SDC does. A session that read only the func SS model into a two-port wrapper
with ``set_timing_derate -early 0.95 -late 1.05``, propagated clocks and 4 fF
on ``out_valid`` gave 419.9 ps late and 356.7 ps early there (block 419.3 and
357.0), and left the setup arc of ``in_valid`` at 210.3 ps. Without that
derate a level above would see the outputs optimistic by 5%. The notes in the
views say so. The remaining half picosecond is in the model's tables, which
the wrapper session read alike: they are linear between load points 4.3 fF
apart, and the block's port net is not a lumped load.

The block's figures come from the router's timer, which also wrote the
models. OpenROAD's timer, which sign-off uses, read the same DEF, SPEF and SDC
at SS for ten ports. At the five outputs the two agreed within 0.2 ps, and at
the inputs of the first table they differed as follows (router against
OpenROAD, ps):

=====================  ==============  ==============  ==============  ==============
port                   setup, rise     setup, fall     hold, rise      hold, fall
=====================  ==============  ==============  ==============  ==============
``in_valid``           210.3 / 209.9   208.6 / 204.8   128.1 / 127.8   136.1 / 130.9
``in_data[0]``         -19.1 / -19.1   -8.1 / -8.1     113.4 / 113.0   121.2 / 121.0
``ring_in_valid``      561.9 / 561.0   562.7 / 550.9   44.1 / 39.5     54.9 / 51.9
``ring_in_data[0]``    504.7 / 494.9   492.6 / 491.7   55.5 / 55.7     67.9 / 67.4
=====================  ==============  ==============  ==============  ==============

On ``ring_in_valid`` fall both timers report the same path, and one cell
(``_72582_``, OA33x2) takes 83.4 ps in the router's timer and 71.8 ps in
OpenROAD's. Wherever the two differ by more than 0.2 ps, the models ask for
more setup or hold time than sign-off's timer would.

The router warns in each model session that the model leaves out path
exceptions given with ``-through`` or ``-to``. At the ports this shows at ``scan_in[1]`` and ``scan_in[2]`` in func, whose
first flops are in the ring node: they have setup and hold arcs to
``clk_ring`` although the SDC sets no hold relation between the clocks. The
scan ports carry no data in func.

Checks
------

``make check-views`` on the folder, with the final DEF for the supply straps
(40 s)::

    views check: PASS, netlist 124 ports, LEF over 53 supply straps, 6 Liberty, 3 SPEF, GDS, 3 SDC

Its first run on the views failed on the check itself: it held the scan
ports to ``clk_core`` in func, and it did not read the trailing blanks of the
SPEF's resistor lines. The check now leaves the scan ports out in func and
holds them in shift.

``make check-views-fault`` passes the small views in tests/cases and sees the
two planted faults::

    views check: LEF pin in_data[1] on M5 at (92.460, 0.042) on the south edge, plan: M5 at x 91.980 on the south edge
    views check: FAIL, 1 fault
    views check: rze_func_ss: in_valid has no setup_rising arc to clk_core
    views check: FAIL, 1 fault

What was not checked
--------------------

* No level above read the views. Apart from the two-port wrapper session,
  the models were not timed in a top with its own constraints, and the LEF
  was not placed or routed against.
* The models were compared at zero slew and the SDC's loads only, and the
  block's figures come from the router's timer. OpenROAD's timer was
  compared at func SS and ten ports only.
* mbist has no model. That func's models bound it, because mbist only holds
  the BIST select constant, was not shown by a run.
* ``rze.gds`` was not run through DRC or LVS, and its macro cells are LEF
  abstracts, not layouts. Sign-off judges ``final.gds``.
* The port paths compared start or end at registers, so no figure here rests
  on the macro's typical-only view. Internal paths are not in the models.
* The SDCs need the sign-off helper ``/opt/signoff/sdc.tcl`` to be read.
