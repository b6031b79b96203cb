Run 27: first metal-only builds
===============================

The first builds of release 1.4's stage (``make GRADE=metal metal-layout``)
on release 1.3's final DEF, in the working build folder at 4 threads, from
commit cdef99b to commit f0bbc81, with sign-off groups on their layouts.
They decided the tapped nets, the routing method, the change list and the
fix's own targets. Each build took under a minute after release 1.3's
database, which ``make GRADE=spare`` had rebuilt in the same folder with its
digest (``3a4005e8...``, run 25's).

Tapped nets (commit 522313a)
----------------------------

Before any change list, ``make GRADE=metal taps`` proved 28 nets of release
1.3's netlist equal, or complementary, to their RTL signals: each net and
its RTL signal leave their designs on probe ports of the same name, and the
equivalence checker compared all 71 outputs (43 released, 28 probes). It
ended EQUIVALENT in 22 s. ``make GRADE=metal taps-fault`` gives ``over0`` the
other lane's net and ended NOT-EQUIVALENT with that probe the only port that
differs. A subtler wrong net (``eco_net_419``, which differs from ``over``
only at a zero level) ended with no answer (exit 2) after 106 s, and also
with the resets named at a 900 s budget, so it is not the fault case.

``over`` exists in both lanes: ``eco_net_420`` and ``eco_net_494`` (AND2x2
outputs), and their inverters' outputs ``eco_net_423`` and ``eco_net_497``.
A search by simulation over every driven net found no net for
``rst | err_clear``, the status word's and the copy's enables without their
resets, or ``exec_read`` with the 0x21 decode. The decode itself exists
inverted (``_37949_``).

Routing method
--------------

* The router's incremental mode reroutes every net whose pins change, so the
  first script held every other net as special wiring in a scratch layout
  read from the DEF and routed only the changed nets on M2 to M5. 55,800
  nets were held and the route took 6 s.
* A branch net of a tapped net's new pins and one released pin carries the
  new wiring. Three released pins had their only access taken by their own
  net's held via (``_77716_/B``, ``_77705_/B``, ``_71586_/C2``), where the
  router stopped on "no access point"; the script now swaps such a pin for
  the next nearest. Leaving the via out of the scratch layout instead gave
  117 rule faults once spliced, shorts and doubled cuts among them.
* Spliced back, five branches met the released wiring of their own net in an
  end-of-line spacing fault on M2 that the scratch layout, where that wiring
  belongs to another net, could not see. The change list avoids those pins
  (four) or names the driver (one). The check over every changed net's box
  then found no fault.
* Tie nets: rerouting c15's ``tie0`` in full would have removed its M6
  shape. Tie nets within M1 to M5 are now routed again, and the one above M5
  is trimmed back to its kept pins (two V1 vias removed). Freeing c15's
  ``inv0`` would have left an M6 stub on that net; the trim stops on it and
  the change list takes other gates.
* The first splice left the supply pins first in the database, so the
  abstract LEF listed them first and ``check-views`` failed on its content
  digest. The splice now keeps them last, and the LEF equals release 1.0's.

Change lists
------------

The tap table (``make GRADE=metal tap-timing-after``) gives the worst setup
slack at SS through every released sink of each tapped net, before and after.
Three change lists were built and timed:

==============================================  =============  ==============  ===============
tap                                             first          second          third
==============================================  =============  ==============  ===============
``over`` of u_interp0                           -10.2 (99.9)   -8.7 (101.3)    -12.4 (97.6)
``over`` of u_interp1                           -6.6 (96.8)    -8.8 (94.0)     -6.3 (97.1)
status word enable chain                        -38.8 (250.6)  -17.4 (271.3)   -17.4 (271.3)
``err_clear``                                   -41.1 (487.2)  -28.8 (499.0)   -28.8 (499.0)
``pair_valid``                                  -16.2 (410.1)  -16.4 (410.0)   -16.4 (410.0)
==============================================  =============  ==============  ===============

Each entry is the worst change in ps, with the least slack after in
brackets, in func (mbist gave the same). The first list tapped ``over`` at
the inverters, the status enable and its inverted copy and the reset
separately, and formed the clear in c11. The second taps ``over`` at the
AND2x2 gates, takes the status enable from its INVx3 copy alone with a local
inverter, takes the reset from its BUFx6f copy, and forms the clear in c12
beside err_clear's loads. The third taps u_interp0 at its AND2x2 and
u_interp1 at its inverter, which lies beside c15, but the inverter that it
needs stood 10.5 um away, since c15's nearer one would have left an M6 stub.
The second list loses least on the worst tapped path and is the release's.

No list meets the plan's aim that no released path loses more than a few
picoseconds: the branch wire and the new pin load drivers sized for their
released loads. Only the two clip paths have less than 165 ps; every other
tapped sink keeps at least 271 ps in the core and 4.88 ns in the ring
domain. The miss stands in signoff/pending.

Second list, built at commit f0bbc81
------------------------------------

* 22 spares: 18 gates and 4 flops; 40 nets (18 new, 14 tapped, one cut,
  7 tie nets); 55,799 nets held.
* Changed-area rule check: 0 faults. Masks changed: M1 to M5 and V1 to V4.
* Timing of the stage (extracted, per mode): setup +30.5 ps at SS and hold
  +5.2 ps at FF in func and mbist, as release 1.3's database; new paths
  +153.3 ps setup at SS and +25.8 ps hold at FF.
* ``signoff run`` with ``--only frozen``: 16 of 16; figures cells added,
  removed, moved and resized 0, nets rerouted 40 (target 40). Held layers V5
  to V9, M6 to M9 and Pad.
* ``--only equiv,rtl``: equiv 6 of 6; ``make GRADE=metal eq`` EQUIVALENT
  once the used spare flops carry their registers' names in the checker's
  copy. Without that step the checker found no relation between the
  registers (exit 2).
* ``--only crossings``: the first list failed on ``spare_f15`` to
  ``spare_f04``, the status bit crossing under the spare flops' names; with
  ``spare_f15`` in the status word's qualified crossing, 9 of 9.
* ``--only`` slack, clocks, electrical, routing, drc, lvs, placement,
  parasitics and sdc on the first list's layout: all passed, setup +37.2 ps
  at SS, hold +4.6 ps at FF, release 1.3's figures.
* ``make GRADE=metal views check-views``: PASS, LEF ``519539399cd99a2b`` and
  pin plan ``a91c29c42aac9782``.

Endpoint counts of release 1.3
------------------------------

``make GRADE=metal endpoints`` on release 1.3's database, extracted as the
stage reports are, at SS:

=====  ================  ==========  ===========  =========
mode   setup endpoints   below 65    below 165    worst
=====  ================  ==========  ===========  =========
func   18,110            175         1,530        +30.5
mbist  18,109            175         1,530        +30.5
shift  18,082            0           0            +4,708.5
=====  ================  ==========  ===========  =========

All 175 are in ``clk_core``: u_direction 122, u_recon 36, u_interp0 6,
u_window 4, u_stripe_ctrl 4, u_interp1 2, u_writer 1.

Not run here
------------

The whole sign-off with the record and the release bars is run 28. The
bench's fault demonstrations of the new test ran on scratch copies of the
RTL and are listed in run 28.
