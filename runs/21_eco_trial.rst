Run 21: trial patch of the white-level ECO
==========================================

The first layout ECO of the white-level change, on the 1.0625 GHz grade's
routed database of release 1.0, with the RTL patch and layout scripts of
commit 209f02d, in the working build folder at 4 threads. Its figures set the
ECO's own targets in signoff/rze_eco.toml. Sign-off ran only its frozen,
slack and electrical groups here, on a copy of the configuration with the
draft frozen table.

Synthesis of the patched RTL
----------------------------

The frozen synthesis script on the patched copies (``make GRADE=eco synth``)
kept every one of the 8,380 released registers under its name, with its cell
and polarity, and added 84:

==================  ============================================  =====
unit                registers                                     flops
==================  ============================================  =====
stripe controller   ``queue_q`` bits 149 to 136 of both entries,  57
                    ``white_level_q`` (two levels),
                    ``line_stripe_q``
ring node           ``cfg_q`` bits 149 to 136                     14
reconstructor       ``stripe_q[12:4]``                            9
window              four stripe bits beside the frame-end         4
                    markers
==================  ============================================  =====

The whole netlist grew from 41,152 to 42,363 cells, because a new synthesis
moves cells everywhere. Synthesized alone, the changed units add about 480
cells, above the plan's 250, because each enabled flop comes with a select.
The depth stayed 14 cycles, and synthesis' timing note moved from +1 to
+5 ps with the worst path still in the direction estimator.

The clip first compared the rounded value with the level. Comparing the
value before rounding, with the rounding bit deciding a tie, took the
compare off the rounding carry and gained about 140 ps in a trial synthesis
of the interpolator alone, so the patch uses that form.

Layout ECO
----------

``make GRADE=eco eco-layout`` ran every step in about 90 s:

* Cones: a random simulation of both netlists (4 x 8,192 patterns) found
  exactly 38 changed register inputs, the 28 ``pix`` bits and 10 bits of the
  ring response, which the patch covers. The largest copied cones are the pix
  registers of ``u_interp0`` (96 cells) and ``u_interp1`` (74), ``queue_q``
  (72), ``white_level_q`` (68), ``cfg_q`` (59), ``u_window.line_stripe_q``
  (51) and the ring response (64).
* Clocks: every new flop is on the net of a released register of its unit and
  enable. The nine ``stripe_q`` flops share the leaf of the ``eof_q`` bits,
  and sign-off's clock slew check passes.
* Scan: 84 flops, 5 or 6 to a chain, all 16 chains of 529. The farthest new
  link ran 156.4 um from its predecessor. The first build without link
  buffers pulled the released worst path from +30.9 to -7.4 ps and broke the
  slew limit on two scan inputs, so every link over 10 um got a buffer beside
  its driver (36 buffers).
* Timing: two rounds, 18 hold buffers in func and 5 in shift in the first,
  none in the second. Repair only at new ends below the 5 ps hold margin,
  because unrestricted repair padded about 100 released paths.
* Route: 837 changed nets rerouted incrementally, 0 router violations.

=================================  ==================  ==================
figure                             release 1.0         trial ECO
=================================  ==================  ==================
placed cells                       51,177              51,771
cells added / removed              n/a                 652 / 58
released cells resized / moved     n/a                 0 / 0
nets rerouted (frozen check)       n/a                 1,041
utilization                        57.7%               58.0%
setup WNS func, SS, flow's timer   +30.9 ps            +30.9 ps
worst new path, SS                 n/a                 +101.9 ps
                                                       (``u_interp1.pix[11]``)
hold WNS, FF, flow's timer         +9.6 ps             +5.2 ps
SLVT share                         1.4%                1.5%
=================================  ==================  ==================

The 652 added cells are 84 flops and 509 gates from the patched synthesis,
36 scan link buffers and 23 hold buffers. The 58 removed cells drove only the
released round logic of the two pix registers. The worst new path runs from
``u_recon.stripe_q[12]`` through the level select and the 14-bit compare
into ``u_interp1.pix[11]``.

Sign-off on the trial
---------------------

=======  =========================================================
group    result
=======  =========================================================
frozen   7 of 7 passed with the draft exception list
slack    54 of 54 passed: setup +37.7 ps at SS (release 1.0's path,
         unchanged), hold +4.8 ps at FF on a new scan link into
         ``u_stripe_ctrl.white_level_q[0][1]``
         (the flow's timer read it as 5.2 ps)
electr.  19 of 19 passed
=======  =========================================================

``make GRADE=eco eq`` proved the ECO's final netlist equal to the patched
RTL, and ``make GRADE=eco check-scan`` shifted through all 16 chains of 529.

Targets
-------

The ECO's targets in signoff/rze_eco.toml come from this trial: at most 700
cells added (652 and about 7%), at most 60 removed (58), none moved or
resized, and at most 1,100 nets rerouted (1,041 and about 6%). The room
covers repair that a later patch may need, not a change of method.

Not checked here
----------------

The rest of sign-off, the bench and the crossings check did not run on the
trial. The 51 cells of ``u_window.line_stripe_q`` are mostly a copy of the
window's reload enable, and reusing the released enable net would save them.
That was not done.
