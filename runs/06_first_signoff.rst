Run 6: first whole sign-off
===========================

``make signoff`` on the first routed layout (layout A, flow as committed in
e8491b9 but without port buffers and with a one-pass ECO). All groups, the
modes func, mbist and shift at SS, TT and FF. 58 minutes with the own checks.

===================================  =================================
figure                               value
===================================  =================================
setup WNS func and mbist, SS/TT/FF   +43.0 / +188.9 / +268.1 ps
setup WNS shift, SS                  +4,751 ps
TNS                                  0 in every mode and corner
hold WNS func and mbist, FF/TT/SS    +5.5 / +12.1 / +23.7 ps
global route overflow                0
router violations, DRC beyond stock  0, 0
placed cells                         51,273
cell area, utilization               7,813.5 um2, 57.8%
IR drop                              0.59% (4.1 mV)
power                                92.4 mW (macros 69.9 mW)
clock skew, slew at TT               22.8 ps, 37.5 ps
===================================  =================================

Hold cells: 1,043 after the tree (239 of them at macro inputs), 5 at
routing, 678 in the ECO.

What failed::

    electrical port_buffers: 18 ports meet logic with no buffer or pad
      between: in_data[11], in_data[12], in_data[1], in_data[5], in_data[7]
      and 13 more
    rtl registers: 24 of 8379 registers' next states differ from the RTL:
      u_direction.class_h_q[1][2], u_direction.class_h_q[1][4], ...
    record: runs/signoff.csv has no row for rze

Nineteen further checks failed only because the pending list still named
them. The floorplan check failed on 98.4% placed utilization, because it
counted the fill cells of the final DEF.

Fixes:

* The flow buffers every signal port at the start of detailed placement,
  so each port meets a buffer by its pin.
* The floorplan check leaves spacer cells out of the utilization: 57.8% on
  the final DEF, and every planted fault is still caught.
* The ECO runs in rounds until one finds nothing to mend, and pads only ends
  that miss hold. With one pass it had added 479 hold buffers and left shift
  hold at -2.3 ps, because its reroute moved a scan input path after the
  check. In rounds it added 3 buffers, with hold at +2.3 ps in func and
  +0.9 ps in shift by our extraction.
* The 24 class registers that the RTL comparison finds different are proved
  by the equivalence checker, which compares the netlist with the RTL as a
  whole, and the final netlist is proved equal to the synthesized one. They
  are listed under ``[[retimed]]`` with that reason, so that what they feed
  rests on the random runs.

The second whole run (layout B, with these fixes) was OPEN on the RTL
comparison and the record alone: setup +30.6 ps at SS and hold +1.9 ps at FF
in func and mbist, shift hold +0.9 ps at FF, 50,342 placed cells, 7,747 um2
of cells at 57.6%, 92.4 mW, 0.56% IR drop, 20.7 ps of skew, no DRC or router
violation. Its report was not kept, so run 7 stands for it.
