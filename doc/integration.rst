Richmond-RZE integration notes
==============================

Richmond-RZE is a flat ASAP7 block of 285.336 um by 111.24 um (core 283.122
by 108.54 um) that abuts the stream switch with its south edge. Fourteen
``fakeram_256x64`` line buffer macros sit along the north edge, and every
signal pin is on the south edge. The behaviour behind the ports is specified
in the interface specification (doc/interface.rst), and the function in the
design plan (doc/plan.rst).

Figures come from run 13 (runs/13_clean_signoff.rst) on the final layout,
and bench figures from the bench runs named with them. Run 13 is the whole
sign-off of release 1.0 (commit 9530a60), which printed ``SIGNOFF PASS``.
Figures that rest on the macro's typical-only views are marked as estimates.

Speed grades
------------

The block comes in two speed grades with the same pins, outline, macro row,
modes and port budgets. Everything below holds for both, except where a
figure names the 1.2 GHz grade. The views of each grade come from its own
build (build/views and build/fast/views).

======================  ===========================  ===========================
item                    1.0625 GHz grade             1.2 GHz grade
======================  ===========================  ===========================
``clk_core``, func      941 ps                       833 ps
one-period bounds       941 ps                       833 ps
constraints             constraints/                 constraints_fast/
mean ``clk_core``       295 / 212 / 166 ps           307 / 219 / 171 ps
arrival, SS / TT / FF
setup WNS, SS           +37.7 ps                     +23.5 ps
hold WNS, FF            +9.4 ps                      +10.3 ps
power, workload, TT     92.3 mW (estimate)           105.5 mW (estimate)
figures from            run 13                       run 18
======================  ===========================  ===========================

The one-period bounds are those of the reset pins and of both crossing
directions. The port budgets are in picoseconds and the same in both grades,
so the chip's stream switch sees the same input and output budgets at either
clock.

Release 1.2
-----------

Release 1.2 is the 1.0625 GHz grade with the white-level clip (WHITE_LEVEL at
0x16 and 0x17, doc/interface.rst), made as an ECO on release 1.0's routed
database. The 1.2 GHz grade lacks the clip and keeps release 1.1's function,
so there 0x16 and 0x17 stay unused. The views of release 1.2 come from
build/eco/views (``make GRADE=eco views``), and differ from release 1.0's as
follows:

==================  ============================================================
view                release 1.2 against release 1.0
==================  ============================================================
LEF, pin plan       equal (digests 519539399cd99a2b and a91c29c42aac9782)
GDS                 the same outline and macro row, with 652 cells added and 58
                    removed in the core, and 1,041 nets rerouted
netlist             84 more flops and 51,771 placed cells, the same 124 ports
SPEF                the rerouted nets, the rest as routed in release 1.0
Liberty             the same pins and arcs in every view. Port slacks in the
                    views' own sessions moved by at most 33 ps, on the ring
                    ports (``ring_out_valid`` setup -33 ps, ``ring_in_data``
                    hold +33 ps at SS), and by at most 23 ps on the stream and
                    scan ports (``scan_out`` at SS)
stand-alone SDCs    the same constraints, with other reference registers:
                    ``u_writer.word_q[21]`` and ``u_ring.cfg_q[148]`` in func
                    and mbist, ``u_interp1.row_q[1][11]`` in shift
==================  ============================================================

The ring node's 14 new pending flops hang on the ring clock net of the
configuration registers, and the added load moves the ring node's clock
arrival, which the ring port arcs show. The ring's budgets are 4.5 ns of its
10 ns period, so the shift matters to no port. The reference registers are
chosen, as in release 1.0, as those nearest the mean clock arrival of each
clock's port registers, and the new pending flop ``u_ring.cfg_q[148]`` is now
that register for ``clk_ring``. The figures come from the views that
``make GRADE=eco views`` built from run 22's layout and from release 1.0's
views built in the same folder, timed in the views' own sessions.

Release 1.3
-----------

Release 1.3 is release 1.2 with spare cells in its base layers, so that a
later fix can be made in metal and vias alone (doc/plan.rst, Spare cells,
release 1.3). Function, pins, outline, macro row, placement and clock tree
are release 1.2's. With no spare connected the block behaves as release 1.2
in func and mbist. The views come from build/spare/views
(``make GRADE=spare views``) and differ from release 1.2's as follows:

==================  ============================================================
view                release 1.3 against release 1.2
==================  ============================================================
LEF, pin plan       equal (digests 519539399cd99a2b and a91c29c42aac9782)
GDS                 the same outline and macro row, with 584 spare cells and
                    22 hold cells on the new scan links added in free sites
netlist             64 more flops (the spare scan flops), 440 spare gates with
                    open outputs and 80 ties, the same 124 ports
chain file          ``scan_chains.csv``: 16 chains of 533 stages, four of them
                    spare flops, each still inverting from ``scan_in`` to
                    ``scan_out``
spare map           ``spare_map.csv``: every spare with its master, cluster and
                    place, and for a flop its clock leaf, gate and chain
SPEF                the rerouted nets, the rest as routed in release 1.2
Liberty             the same pins and arcs in every view. Port slacks in the
                    views' own sessions moved by at most 25 ps, on
                    ``scan_out[5]`` (func at SS): 16 ps of less reconvergence
                    credit from the new reference register and 9 ps of later
                    arrival. The stream outputs and ``in_ready`` moved by 15
                    to 17 ps at SS through the reference alone, the ring
                    ports by at most 6 ps
stand-alone SDCs    the same constraints, with other ``clk_core`` reference
                    registers: ``u_writer.errors_q[5]`` in func and mbist,
                    ``u_writer.errors_q[1]`` in shift
==================  ============================================================

The chip's flow must keep the ``spare_*`` cells, their tie nets
``spare_*_tie*_net`` and the ``link_hold_*`` cells as they are. A spare gate
drives nothing and a spare flop's data pin is tied low, so a flow that
removes unloaded cells, merges ties or rebuilds scan chains would take away
what a later metal-only fix needs. Pattern generation must read the new
chain file: every chain is four stages longer than in release 1.2 (533
against 529) and keeps its inversion. Only shift sees the spare flops,
which hold zero in func and mbist.

A spare flop on a leaf moves the clock arrival of that leaf's registers by a
few picoseconds, and the reference registers are chosen, as before, as those
nearest the mean arrival of each clock's port registers. The new reference
for ``clk_core`` shares less of the tree with the output registers, so the
stream outputs' arcs carry up to 17 ps less reconvergence credit at SS. The
figures come from the views that ``make GRADE=spare views`` built from run
25's layout and from release 1.2's views built in the same folder, timed in
the views' own sessions.

Release 1.4
-----------

Release 1.4 is release 1.3 with STATUS.CLIPPED (bit 7 of 0x21) made in metal
and vias from 22 of its spares (doc/plan.rst, Metal-only fix, release 1.4).
Base layers, fill, pins, outline and clock tree are release 1.3's, and so is
every wire of a net that the fix does not change. The views come from
build/metal/views (``make GRADE=metal views``) and differ from release 1.3's
as follows:

==================  ============================================================
view                release 1.4 against release 1.3
==================  ============================================================
LEF, pin plan       equal (digests 519539399cd99a2b and a91c29c42aac9782)
GDS                 the same cells in the same places; M1 to M5 and V1 to V4
                    change on the fix's 40 nets, every other layer is equal
netlist             the same instances and ports; 22 spares connected (2 AOI22,
                    6 INV, 4 NAND2, 4 NOR2, 2 OAI22 and the flops ``spare_f04``,
                    ``spare_f11``, ``spare_f15``, ``spare_f23``), 18 new nets,
                    ``out_data_q[7]`` of the ring node behind an OAI22
chain file          release 1.3's: 16 chains of 533 stages, still inverting
spare map           ``spare_map.csv`` with each spare's net and use (22 used,
                    422 gates free, 60 flops free)
SPEF                the fix's 40 nets, the rest as in release 1.3
Liberty             the same pins and arcs. ``ring_out_valid`` is 6.0 ps later
                    at SS in func and shift, through the tapped ring reset.
                    In func and mbist the ``clk_core`` reference register is
                    ``u_interp1.area_q[18]`` instead of
                    ``u_writer.errors_q[5]``, which moves the stream and scan
                    ports' slacks by -18.4 to +31.1 ps through reconvergence
                    credit alone; in shift no port moved by more than 6.0 ps
stand-alone SDCs    the same constraints, with the reference registers above
                    (``u_writer.errors_q[2]`` in shift)
==================  ============================================================

The masks that change are M1, V1, M2, V2, M3, V3, M4, V4 and M5, M1 only in
the pads of V1 vias. Every other mask, base layers included, is release
1.3's, so a chip already taped out with release 1.3 takes release 1.4 as a
metal-only change of those nine masks. The chip's flow must keep the unused
``spare_*`` cells, their tie nets and the ``link_hold_*`` cells as before.
The used spares are ordinary logic from now on. Pattern generation reads the
same chain file, and the four used spare flops now capture functional data.

The port figures come from the views that ``make GRADE=metal views`` built
from run 27's layout and from release 1.3's views built in the same folder,
timed in the views' own sessions.

Release 1.5
-----------

Release 1.5 is a second product with release 1.4's function, ports, clocks,
modes and port budgets, in which each of the seven line buffers is one
``fakeram_256x128`` instead of a pair of ``fakeram_256x64`` (doc/plan.rst,
Derivative with 256x128 line buffers, release 1.5). Its outline, pin
positions, macro row and power grid are its own, so the chip takes it as a
new block, not as a change of masks of release 1.4. The views come from
build/wide/views (``make GRADE=wide views``), and wide/views.rst describes
them. Against release 1.4 the integrator changes the following:

==================  ============================================================
item                release 1.5 against release 1.4
==================  ============================================================
outline             die 281.664 by 115.560 um (core 279.504 by 112.050 um)
                    instead of 285.336 by 111.24 um, so 3.672 um narrower and
                    4.32 um taller, still abutting the stream switch with its
                    south edge
pins                the same 124 pins, groups, order, layer and spacing on the
                    south edge, each 1.824 um further west (``clk_core`` at
                    x = 140.844 um), as wide/pin_plan.csv lists them
macros              7 ``fakeram_256x128`` (16.72 by 84 um) in the west part of
                    the north edge instead of 14 ``fakeram_256x64`` along it,
                    so the chip GDS needs the 256x128 macro's layout in place
                    of its abstract
BIST_FAIL           bit ``b`` of 0x24 is buffer ``b``'s macro (``b`` = 0 to 6),
                    bit 7 of 0x24 and all of 0x25 read zero. ``bist_map.csv``
                    gives each macro's instance, place and bit
power               VDD and VSS are 26 M9 straps each, from y = 2.421 to
                    114.489 um, at the released pitch and first positions.
                    Each macro is counted at 7.0 mW on top of its Liberty
                    power, so the macros count 69.9 mW as in release 1.4
scan                the 16 chains have other flops and lengths, which
                    ``scan_chains.csv`` and ``scan_lengths.csv`` give
timing              the same port budgets, with clock arrivals and reference
                    registers of the new layout, so the chip reads them from
                    the release's timing models and SDCs
==================  ============================================================

The hand-off holds the views of release 1.4, the spare map among them, and
three more tables: ``pin_plan.csv``, ``scan_lengths.csv`` (each chain's
length and whether it inverts) and ``bist_map.csv`` (the macros against their
BIST_FAIL bits). Software that reads BIST_FAIL must use the new map. BIST_DONE and
BIST_PASS keep their meaning, and the test takes 5,208 core cycles as in
release 1.4 (run 35).

In the recorded sign-off of run 35 the block drew 94.2 mW in the workload
at TT, 70.0 mW of it in the macros, and 85.2 mW in mbist. The worst static
drop was 0.43% in func and in mbist (3.0 mV), over the channels between the
macros, so the block leaves the levels above at least 2.57% on each rail.
These figures are estimates, because the macro power rests on its
typical-only view and the locked 7.0 mW.

The layout holds 40 clusters of 13 spare gates and 64 spare scan flops,
placed with the derivative's own stages, which ``spare_map.csv`` lists with
their places, clusters, clocks and chains. Every standard cell outside the
channels has a complete cluster within 22.2 um, and every cell in a channel
one within 36.1 um (run 35). The spare flops shift in the chains, four in
each, which makes the chains 567 or 568 stages long. The chip's flow must
keep every spare and its tie nets, and the chip's pattern generation must
read the hand-off chain file, so that a later fix can be made in metal
alone.

``make GRADE=wide check-views`` holds the views to the derivative's own pin
plan, outline, final netlist and final DEF, and the LEF and pin plan to
release 1.5's content digests (tests/cases/views_release_wide.txt, from run
36).

Release 1.6
-----------

Release 1.6 is release 1.4's function, ports, clocks, modes and port budgets,
rebuilt from RTL in release 1.0's outline, pins and floorplan, with clock
gates on the registers that do not load every cycle so that the block's logic
draws less power. It replaces release 1.4 in place. The LEF and the pin plan
are release 1.0's, so the chip's floorplan and its routing to the block stay
as they are. The base layers are new, so a chip already taped out with
release 1.4 takes release 1.6 as a change of every mask of the block, not of
its metal alone. The views come from build/lp/views (``make GRADE=lp
views``), and lp/views.rst describes them. Against release 1.4 the
integrator sees the following:

==================  ============================================================
item                release 1.6 against release 1.4
==================  ============================================================
LEF, pin plan       equal (digests 519539399cd99a2b and a91c29c42aac9782)
outline, macros     equal: die 285.336 by 111.24 um, the fourteen
                    ``fakeram_256x64`` in seven facing pairs along the north
                    edge at release 1.0's places, and the same M9 supply straps
GDS                 the same outline, macro row and pin shapes, with new cells,
                    placement, clock tree and wires on every layer
netlist             the same 124 ports and macro instances, 45,978 placed
                    cells and 110 clock gates, 78 of them new
BIST_FAIL           release 1.4's map, which ``bist_map.csv`` now gives with
                    each macro's instance, place and bit
chain file          16 new chains of 533 to 534 stages, the spare flops
                    among them, which ``scan_chains.csv`` and
                    ``scan_lengths.csv`` give
spare map           40 clusters of 13 spare gates and 64 spare scan flops,
                    every one free, placed in the level's own flow
SPEF, Liberty       from the new layout. The port slacks were not compared
                    with release 1.4's views
stand-alone SDCs    the same constraints, with the new layout's reference
                    registers
==================  ============================================================

Each pair's address and write enable registers stand behind a gate of
their own (``u_linebuf.g_pair[k].u_addr_gate``), which opens on a request of
the pair or in a BIST cycle, and its write data register behind another
(``u_wdata_gate``), which opens on a write of the pair or in a BIST cycle.
The window's staging slots are gated by their load condition
(``u_window.g_row[r].g_slot[s].u_slot_gate``), the stripe queue's clock runs
only while a command is open (``u_stripe_ctrl.u_queue_gate``), and synthesis
gates the other registers of 8 to 64 bits that load through an enable
(``clockgate$_n``).
The gates are the kit's clock gate cells, as those of release 1.4. Their test
enable is ``scan_en``, so every flop shifts in shift as before, and the chip
needs no new control. The macros' chip enable registers stay on the ungated
clock, so each macro sees ``ce_in`` high only in the cycle after its request,
as in release 1.4.

The macro clocks are not gated. A gate on each macro's clock would cut the
macro power that sign-off reads from the kit's Liberty by about 30 mW in the
workload, because that view charges 2.69 pJ on every clock cycle, whatever
the chip enable. A compiled memory spends little on a cycle without its chip
enable, so the silicon would save only the charge of fourteen clock pins on
idle cycles, about 0.14 mW. A gate would also delay the macro clock by about
25 ps (the strongest gate) to 70 ps (ICGx1) at FF, while the macros of pairs
0, 1, 5 and 6 lead their pair registers by only 14.7 to 32.6 ps at FF. Their
inputs would need several hundred hold cells, so the macro clocks stay as
released and the chip's power estimate for the macros keeps release 1.4's
basis.

The recovery is judged on the block's logic, everything but the macros,
which is sign-off's total power less its macro power. The locked goal is
20.4 mW in the workload at TT, 10% below release 1.4's 22.7 mW (run 28).
The figures below come from the level's recorded sign-off (``make GRADE=lp
signoff SIGNOFF_FLAGS=--record``, run 42), and the zoom 2.0 case from the
same power run on its own bench case (the workload's stripe at zoom 2.0),
which is not signed off and had no IR drop run.

=====  ============================  ==========  ===========  ==========  ========  ========
mode   bench run                     total (mW)  macros (mW)  logic (mW)  drop VDD  drop VSS
=====  ============================  ==========  ===========  ==========  ========  ========
func   ``test=workload``, zoom 1.0   87.4        69.9         17.5        0.48%     0.36%
func   zoom 2.0 (run 42)             91.7        69.9         21.8        not run   not run
mbist  ``test=mbist``                78.8        70.0         8.8         0.87%     0.46%
=====  ============================  ==========  ===========  ==========  ========  ========

Release 1.4 drew 92.6 mW in the workload, 69.9 mW of it in the macros, and
83.3 mW in mbist (run 28), and 97.0 mW at zoom 2.0, 27.1 mW of it outside
the macros (run 37). The logic of release 1.6 draws 5.2 mW less at zoom 1.0
and 5.3 mW less at zoom 2.0. All of these figures are estimates, because the
macro power rests on its typical-only view and the locked 2.0 mW per macro.

Setup at SS is +8.7 ps in func and mbist, against release 1.4's +37.2 ps,
because repair's power recovery sized cells down on paths with slack, and
hold at FF is +9.1 ps in every mode, against +4.6 ps (run 42). The port
budgets and the macro path slack of 480.2 ps (an estimate) are met as
before.

The layout holds 40 clusters of 13 spare gates and 64 spare scan flops, with
release 1.3's mix, placed by the level's own stages before routing. Every
standard cell has a complete cluster within 29.1 um, and every channel cell
within 35.7 um (run 42). The
chip's flow must keep every spare and its tie nets, as for release 1.4, and
the chip's pattern generation must read the hand-off chain file, because the
chains are the level's own.

``make GRADE=lp check-views`` holds the views to release 1.0's pin plan and
outline, the level's final netlist and final DEF, and the LEF and pin plan to
release 1.0's content digests (tests/cases/views_release.txt).

Release 1.7
-----------

Release 1.7 mends the ring node's output valid and the status handshake in
the three delivered designs, each built again from RTL: ``GRADE=lpfix``
replaces release 1.6, ``GRADE=widefix`` the derivative of release 1.5 and
``GRADE=fastfix`` the 1.2 GHz grade of release 1.1. Each keeps its base's
ports, outline, pins, macros, modes, port budgets and BIST_FAIL map, so the
chip's floorplan and its routing to the block stay as they are. The base
layers are new in each, so the change reaches every mask of the block. The
views come from ``make GRADE=... views``, and ``check-views`` holds them to
the base's LEF and pin plan. Against its base the integrator sees the
following:

==================  ============================================================
item                release 1.7 against its base
==================  ============================================================
``ring_out_valid``  high for the byte taken at the second ``clk_ring`` edge
                    after ``rst_ring_n`` falls, as for every byte before the
                    reset acts, and low from the third edge through the reset
STATUS after a      the old or the new word, each whole, until the next
core reset          refresh. The status handshake keeps running through a core
                    reset alone and restarts only with a ring reset
LEF, pin plan       equal to the base's
netlist             the same ports and macro instances, with new cells and
                    names
chain file, spare   new, from the new layout (``scan_chains.csv``,
map                 ``fix/spare_map_lp.csv``, ``fix/spare_map_wide.csv``)
SPEF, Liberty       from the new layout. The port slacks were not compared
                    with the base's views
==================  ============================================================

The figures of each design are in doc/releases.rst (Release 1.7), from the
recorded sign-offs of run 44. The level's logic draws 18.3 mW in the workload
against the limit of 20.4 mW, 0.8 mW more than release 1.6's (estimates).

Pins
----

flow/pin_plan.py places the pins from the outline, and flow/pin_plan.csv lists
each pin with its group, layer and position. That file is the hand-off pin
plan. The groups follow the stream switch's port order from west to east, and
buses run from bit 0 in the west. Each pin is a 24 nm by 84 nm shape on M5 at
the die edge (y = 0), on the M5 track grid, with 1.536 um (32 tracks) between
neighbouring pins and 6.144 um (128 tracks) between groups. ``clk_core`` sits
at the centre of the edge. The final DEF of run 13 holds all 124 signal pins
where the plan puts them.

======  ==============================================================  ====  ==========  ==========  =====
group   ports, west to east                                             pins  first x     last x      layer
======  ==============================================================  ====  ==========  ==========  =====
ring    ``ring_in_data[0:7]``, ``ring_in_valid``, ``ring_in_sop``,      22    48.972 um   81.228 um   M5
        ``ring_out_data[0:7]``, ``ring_out_valid``, ``ring_out_sop``,
        ``clk_ring``, ``rst_ring_n``
input   ``in_valid``, ``in_ready``, ``in_data[0:27]``, ``in_eol``,      33    87.372 um   136.524 um  M5
        ``in_eos``, ``in_eof``
core    ``clk_core``, ``rst_core_n``                                    2     142.668 um  144.204 um  M5
output  ``out_valid``, ``out_ready``, ``out_data[0:27]``, ``out_eol``,  33    150.348 um  199.500 um  M5
        ``out_eos``, ``out_eof``
test    ``test_mode``, ``scan_en``, ``scan_in[0:15]``,                  34    205.644 um  256.332 um  M5
        ``scan_out[0:15]``
======  ==============================================================  ====  ==========  ==========  =====

Positions are pin centres from the lower-left corner of the die. The supply
pins are on M9 (see Power).

Clocks and resets
-----------------

==============  ==========================  ====================================  ==========================
clock           period                      drives                                mean arrival at the port
                                                                                  registers, SS / TT / FF
==============  ==========================  ====================================  ==========================
``clk_core``    941 ps (func, mbist),       the logic and the macros, and the     295 / 212 / 166 ps
                10 ns (shift)               ring node as well in shift
``clk_ring``    10 ns, asynchronous to      the ring node and the pending         140 / 102 / 80 ps
                ``clk_core``                configuration registers
==============  ==========================  ====================================  ==========================

Arrivals are from run 13, measured from the clock pin.

``clk_core`` enters at the south centre and is built as one tree, with 14.8 ps
of skew in run 13. The macros' clock pins hang on that tree ahead of
their pair registers. ``clk_ring`` reaches the ring node through
``rze_clock_mux``. The two clocks need no phase or frequency relation.
Commands and status cross between them under four-phase handshakes whose
request and acknowledge pass two-flop synchronizers, and the block's SDCs
bound those paths, so the chip sets no constraint between the clocks.

For scan shift, ``test_mode`` high switches the ring node's clock mux to
``clk_core``, so one clock at 100 MHz shifts every flop and ``clk_ring`` is
not used.

Resets
~~~~~~

Both resets are active low and asynchronous at the pin. Each passes a two-flop
synchronizer in its own domain, and ``rst_ring_n`` passes a second one into
the core domain. The logic is reset synchronously, because the ASAP7 scan
flops have no asynchronous reset, and the clock gates are open during reset.
Each reset pin must therefore be held low for at least 8 cycles of its own
clock, with that clock running. At power-up both pins must be low together for
at least 8 ``clk_ring`` cycles (80 ns).

A reset acts from the third rising edge of its clock after the pin falls. Its
last action is at the second rising edge after the pin rises. A ring byte can
be taken at the third, and a stream beat at the fourth.

A reset of one domain alone leaves the other working. The ports see this:

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - reset
     - during the reset
     - after the reset
   * - ``rst_core_n`` alone
     - ``in_ready`` and ``out_valid`` are low. The ring works, and the pending
       registers keep their values.
     - Input is taken only after a new commit. The stripe queue, CORE_ERRORS
       and the memory test results are cleared, and software reads
       STATUS.QUEUED to commit again what is missing. An input stripe left
       open is dropped through its ``in_eos`` (CORE_ERRORS.RESYNC). An output
       stripe left open is closed by one beat of zero data with ``out_eol``
       and ``out_eos`` (and ``out_eof`` for a frame's last stripe), which the
       switch must treat as aborted (CORE_ERRORS.ABORTED).
   * - ``rst_ring_n`` alone
     - ``ring_out_valid`` is low, and bytes are neither forwarded nor
       executed. An open command's request falls at once, and the pending
       registers clear two cycles later.
     - The pending registers hold their defaults. The core goes on with its
       queue and active stripe. STATUS, CORE_ERRORS and BIST_FAIL read zero
       until the first status refresh.
   * - both together
     - as both rows above
     - as both rows above, and the open-stripe flags that survive a core
       reset alone are cleared

Constraints
-----------

The block is timed in three modes, each with its own SDC in constraints/ and
the same uncertainty (30 ps setup, 10 ps hold) and derates (5% on cells and
nets, 10% on the macros). doc/constraints.rst gives every exception with its
reason.

=========  ===============================  ===================================================
mode       clocks                           held by case analysis
=========  ===============================  ===================================================
func       ``clk_core`` 941 ps,             ``scan_en`` 0, ``test_mode`` 0
           ``clk_ring`` 10 ns
mbist      as func                          as func, and the BIST select
                                            (``u_mbist.bist_sel_q``) at 1
shift      ``clk_core`` 10 ns               ``scan_en`` 1, ``test_mode`` 1
=========  ===============================  ===================================================

``test_mode`` and ``scan_en`` are static in every mode and have no timing
budget. The chip must hold them at the values of the mode.

Port budgets
~~~~~~~~~~~~

Every port budget counts from the mean clock arrival at the block's port
registers. The SDCs take the reference pin from the sign-off helper
``at_mean_arrival``, which picks the register clock pin nearest that mean
(before the tree is built it gives the bare clock). An input budget is the
time from that arrival to the input's arrival at the pin, and an output budget
is the time that the outside needs before the next such arrival. The switch
registers every input behind its crossbar and drives every output from a
register, so ``in_ready`` takes the 420 ps output budget and ``out_ready``
the 375 ps input budget.

.. list-table::
   :header-rows: 1
   :widths: 34 12 12 11 11 10 10

   * - ports
     - modes
     - clock
     - input (ps)
     - output (ps)
     - driver
     - load
   * - ``in_valid``, ``in_data``, ``in_eol``, ``in_eos``, ``in_eof``, ``out_ready``
     - all
     - ``clk_core``
     - 0 to 375
     -
     - BUFx2
     -
   * - ``in_ready``, ``out_valid``, ``out_data``, ``out_eol``, ``out_eos``, ``out_eof``
     - all
     - ``clk_core``
     -
     - 0 to 420
     -
     - 4 fF
   * - ``ring_in_*``, ``ring_out_*``
     - func, mbist
     - ``clk_ring``
     - 0 to 4,500
     - 0 to 4,500
     - BUFx2
     - 10 fF
   * - ``ring_in_*``, ``ring_out_*``
     - shift
     - ``clk_core``
     - 0 to 4,500
     - 0 to 4,500
     - BUFx2
     - 10 fF
   * - ``scan_in``, ``scan_out``
     - shift
     - ``clk_core``
     - 0 to 4,500
     - 0 to 4,500
     - BUFx2
     - 10 fF
   * - ``scan_in``, ``scan_out``
     - func, mbist
     - ``clk_core``
     - 0 to 375
     - 0 to 420
     - BUFx2
     - 10 fF
   * - ``clk_core``, ``clk_ring``, ``rst_core_n``, ``rst_ring_n``
     - all
     - none
     -
     -
     - BUFx2
     -

BUFx2 is ``BUFx2_ASAP7_75t_L``. Each range gives the minimum and maximum
delay outside the block.

The locked limits hold the budgets of the stream ports in func and mbist, of
the ring ports in all three modes and of the scan ports in shift. The sign-off configuration
(signoff/rze.toml) adds the rest with the same figures: the stream ports in
shift, the scan ports in func and mbist, and the drivers of the clock and
reset pins. The reset pins are bounded by one period (941 ps, or 10 ns in
shift) from the pin to the first synchronizer stage and have no hold
relation, so the chip may assert and release them at any time.

The chip must therefore provide:

* a clock edge at the switch's port registers that meets the arrivals in the
  clock table, or a switch-side budget reduced by the difference,
* drivers at least as strong as a BUFx2 on the inputs, and no more than the
  table's load on the outputs,
* inputs that arrive, and capture of outputs, within the budgets above for
  each group in each mode.

In run 13 the farthest of the 304 ``clk_core`` port registers lay 8.6 ps from
the mean arrival at SS (limit 47 ps), and the farthest of the 216
``clk_ring`` port registers 1.5 ps (limit 500 ps). Sign-off's sdc check held
the input and output delays, drivers and loads of all three modes to these
figures at SS, TT and FF.

Timing results
~~~~~~~~~~~~~~

Worst slack of run 13 with extracted parasitics, 5% OCV and the SDCs'
uncertainty, in ps:

=========  ===========  ===========  ===========  ========  ========  ========
mode       setup SS     setup TT     setup FF     hold SS   hold TT   hold FF
=========  ===========  ===========  ===========  ========  ========  ========
func       +37.7        +199.3       +277.2       +30.9     +17.1     +9.4
mbist      +37.7        +199.3       +277.2       +30.9     +17.1     +9.4
shift      +4,736.8     +4,957.5     +5,076.5     +29.6     +17.1     +9.4
=========  ===========  ===========  ===========  ========  ========  ========

The worst path into or out of a macro keeps 496.1 ps of setup slack at SS in
func and mbist (``make check-macro-slack``, run 13, estimate).

Memory test
-----------

The memory test runs March C- on all fourteen macros at once at the core
clock, under the mbist constraints. Each element works over the 256
addresses, ``up(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); up(r0)``,
once with a solid background and once with a checkerboard (``0x5555...`` on
even addresses, inverted on odd ones), on all 64 bits of each word. That is
2 x 10 x 256 = 5,120 cycles plus the compare pipeline. Each macro has its own
comparator and sticky fail flag.

The test is started and read on the register ring. For a node ``h`` hops
away, the bench drives this sequence:

====  ================================  ========================  ==============================================
step  request bytes                     response byte 2           wait for
====  ================================  ========================  ==============================================
1     write COMMAND: ``h``, 0x20, 0x02  0x00 (0x01 while a        the write response
                                        command is open)
2     read STATUS: ``0x40+h``, 0x21,    STATUS                    BIST_BUSY high and BIST_DONE low
      any
3     read STATUS again                 STATUS                    BIST_DONE high and BIST_BUSY low, then
                                                                  BIST_PASS gives the verdict
4     read BIST_FAIL: ``0x40+h``,       one fail flag for each    both read responses
      0x24, then 0x25                   macro
====  ================================  ========================  ==============================================

A write response starts with 0x80 and a read response with 0xC0, and byte 1
repeats the address. Step 2 is needed because BIST_DONE of an earlier test
stays high until the new test starts.

In the bench the test takes 5,208 core cycles (``FIGURE mbist_cycles``,
``test=mbist``, recorded by run 13 and printed alike by the bench of run 8 and
the current bench log), against the limit of 12,000. The count runs from the
last byte of the COMMAND write to the last byte of the first STATUS read that
shows the test done, so it includes both handshakes across the clock boundary
and the bench's polling.

A BIST_START with no stripe partly received stops the input at once. One in
the middle of a stripe lets that stripe finish through its ``in_eos``. The
test starts once every received stripe has left the output. ``in_ready`` is
low while the test waits and runs, and ``out_valid`` is low while it runs.
Committed configurations wait and are used after the test.

============  =====  ======  ====================================================
register      addr   bits    meaning
============  =====  ======  ====================================================
COMMAND       0x20   1       BIST_START, written as 0x02
STATUS        0x21   1       BIST_BUSY, high while the test waits and runs
STATUS        0x21   2       BIST_DONE, high from the end of a test to the next
                             start or core reset
STATUS        0x21   3       BIST_PASS, every macro passed
BIST_FAIL     0x24   7:0     fail flags of macros 7 to 0
BIST_FAIL     0x25   5:0     fail flags of macros 13 to 8
============  =====  ======  ====================================================

The results hold until the next test or core reset.

Macros and their fail bits
~~~~~~~~~~~~~~~~~~~~~~~~~~

Macro ``m`` is the ``lo`` half (words 0 to 255) of buffer pair ``m/2`` for
even ``m`` and the ``hi`` half (words 256 to 511) for odd ``m``. Each macro is
16.72 um by 42 um, and x and y give the lower-left corner of its placed box in
the final DEF. FN places a ``lo`` macro mirrored, with its pins east, and N a
``hi`` macro with its pins west, so both face their pair's 7 um channel.
scripts/macro_table.py writes the table from the final DEF and from the map in
rze_linebuf.sv and rze_ring_node.sv, and stops when the two disagree. The
table below was written from the final DEF of run 13's layout. The bench plants
a stuck bit in each macro in turn and reads back that macro's fail bit alone
(``test=mbist``).

.. Generated by scripts/macro_table.py from the final DEF and the RTL. Change the script, not this table.

=====  ====================================  ====  ====  =======  ======  ===========  ========  ===
macro  instance                              pair  half  x (um)   y (um)  orientation  register  bit
=====  ====================================  ====  ====  =======  ======  ===========  ========  ===
0      ``u_linebuf.g_pair[0].u_lo.u_macro``  0     lo    1.080    68.160  FN           0x24      0
1      ``u_linebuf.g_pair[0].u_hi.u_macro``  0     hi    24.806   68.160  N            0x24      1
2      ``u_linebuf.g_pair[1].u_lo.u_macro``  1     lo    41.526   68.160  FN           0x24      2
3      ``u_linebuf.g_pair[1].u_hi.u_macro``  1     hi    65.252   68.160  N            0x24      3
4      ``u_linebuf.g_pair[2].u_lo.u_macro``  2     lo    81.972   68.160  FN           0x24      4
5      ``u_linebuf.g_pair[2].u_hi.u_macro``  2     hi    105.698  68.160  N            0x24      5
6      ``u_linebuf.g_pair[3].u_lo.u_macro``  3     lo    122.418  68.160  FN           0x24      6
7      ``u_linebuf.g_pair[3].u_hi.u_macro``  3     hi    146.144  68.160  N            0x24      7
8      ``u_linebuf.g_pair[4].u_lo.u_macro``  4     lo    162.864  68.160  FN           0x25      0
9      ``u_linebuf.g_pair[4].u_hi.u_macro``  4     hi    186.590  68.160  N            0x25      1
10     ``u_linebuf.g_pair[5].u_lo.u_macro``  5     lo    203.310  68.160  FN           0x25      2
11     ``u_linebuf.g_pair[5].u_hi.u_macro``  5     hi    227.036  68.160  N            0x25      3
12     ``u_linebuf.g_pair[6].u_lo.u_macro``  6     lo    243.756  68.160  FN           0x25      4
13     ``u_linebuf.g_pair[6].u_hi.u_macro``  6     hi    267.482  68.160  N            0x25      5
=====  ====================================  ====  ====  =======  ======  ===========  ========  ===

.. End of the generated table.

Scan
----

Sixteen chains hold all 8,380 flops. The flow swaps the flops for scan flops
after the power grid, and after the first global placement
flow/scan_chains.py cuts the chains from vertical strips of equal flop count,
chain 0 in the west. It writes the order to build/pnr/scan_chains.csv, one
line for each flop with its chain, its position counted from ``scan_in`` and
its instance name. Each chain runs up the west half of its strip and down the
east half, so both ends lie near the south edge. The stages of a synchronizer
stay together and in order, and each chain ends on a ``clk_core`` flop, so no
``scan_out`` is a clock crossing. In run 13 no chain ended on a synchronizer
stage.

``scan_in[i]`` feeds chain ``i`` and ``scan_out[i]`` ends it. In run 13 chains
2, 5, 10 and 13 held 523 flops and the other twelve 524, so the longest is
0.2% longer than the shortest.

The scan flops (SDFH) have only an inverted output, so data inverts at every
stage. A bit leaves a 524-flop chain as it was shifted in, and a 523-flop
chain inverted. Pattern generation must model this.

==============  ========================================  =======================
signal          shift                                     func and mbist
==============  ========================================  =======================
``test_mode``   1, the ring node is clocked by            0
                ``clk_core``
``scan_en``     1, every flop takes its scan input, the   0
                clock gates are enabled and the macros'
                chip enables are held off
``clk_core``    10 ns                                     941 ps
==============  ========================================  =======================

``make check-scan`` shifted a pattern through the sixteen chains of the final
netlist with no fault (run 13). Capture with ``test_mode`` high and
``scan_en`` low is not a timed mode, so capture cycles are not checked.

Power
-----

The block has two supply pins, VDD and VSS, on M9. They are the M9 straps,
1.6 um wide and running north to south over the core (y from 1.611 to
110.169 um), 26 for VDD and 27 for VSS. The straps of each net are 10.8 um
apart, with the first VSS strap at x = 2.28 um and the first VDD strap at
4.88 um. flow/pdn.tcl builds the grid below them:

=========  ==============================================  ==========  ==========  ===========
layer      use                                             width (um)  pitch (um)  direction
=========  ==============================================  ==========  ==========  ===========
M1, M2     rails along the rows                            0.018       0.54        east-west
M5         straps over the logic, and a grid over each     0.12        2.7         north-south
           macro that picks up its M4 supply bars
M6         straps                                          0.288       5.4         east-west
M7         straps, leaving nine tenths of M7 to signals    0.544       10.8        north-south
M8         straps, power only                              1.6         5.4         east-west
M9         straps and supply pins, power only              1.6         10.8        north-south
=========  ==============================================  ==========  ==========  ===========

Sign-off judges the static drop from the TT power of a bench run on the final
netlist with extracted parasitics, with ideal supplies at the M9 pins
and every macro counted at 2.0 mW on top of its Liberty power. The limit is
3% per rail in func and mbist. Drops add across the levels, so the block's
own drop comes out of the chip's 3%:

=====  ===================  ==========  ===========  ===============  ===============  ==============  ==============
mode   bench run            total (mW)  macros (mW)  drop VDD         drop VSS         left above VDD  left above VSS
=====  ===================  ==========  ===========  ===============  ===============  ==============  ==============
func   ``test=workload``    92.3        69.9         0.56% (3.91 mV)  0.39% (2.76 mV)  2.44%           2.61%
mbist  ``test=mbist``       83.1        70.0         0.74% (5.20 mV)  0.46% (3.24 mV)  2.26%           2.54%
=====  ===================  ==========  ===========  ===============  ===============  ==============  ==============

All figures of this table are from run 13 and are estimates, because the
macro's power rests on its typical-only view and the locked 2.0 mW per macro.
The levels above may thus drop at most 2.26% (15.8 mV of 0.7 V) on VDD and
2.54% (17.8 mV) on VSS up to the block's M9 pins, which mbist sets on both
rails. The worst VDD drop lies at a macro clock buffer by pair 0 in both
modes.

Other figures that rest on the macro's typical-only views, and so are
estimates, are the timing of the paths into and out of the macros (with their
10% derate) and the arcs of the hand-off Liberty views that pass through a
macro.

Layers
------

Signals use M1 to M7, and M8 and M9 carry power alone. The router takes M2 to
M7 for signals and M4 to M7 for clocks, and M1 holds only cell pins and rails.
The signal pins are on M5 and the supply pins on M9. Run 13's routing check
found no net above M7 and no signal wire on M8 or M9.

Hand-off views
--------------

``make views`` writes the hand-off views of the final layout into
build/views, after ``make signoff`` has built the layout, and
``make check-views`` holds them to the pin plan and the netlist. Run 14 built
and checked them from the layout of run 13. With ``GRADE=fast`` the same
targets make and check the views of the 1.2 GHz grade in build/fast/views.

==========================================  ================================================
file                                        contents
==========================================  ================================================
``rze.gds``                                 the final layout, with each macro as the kit's
                                            LEF abstract (pins, obstructions, outline)
``rze.lef``                                 the abstract: outline, the 124 signal pins
                                            where flow/pin_plan.csv puts them, VDD and VSS
                                            as the M9 straps, and M1 to M8 obstructed
``rze.v``                                   the final netlist without fill, tap and decap
                                            cells
``rze_ss.spef``, ``rze_tt.spef``,           parasitics at SS, TT and FF
``rze_ff.spef``
``rze_func_ss.lib``, ``_tt``, ``_ff``       timing models of func
``rze_shift_ss.lib``, ``_tt``, ``_ff``      timing models of shift, where the scan ports
                                            are timed
``func.sdc``, ``mbist.sdc``, ``shift.sdc``  the block's constraints, which stand alone
``README.rst``                              notes on the views
==========================================  ================================================

The kit has no layout of ``fakeram_256x64``, so a chip GDS needs the macro's
own layout in place of its abstract. M8 carries only the block's supply
straps, which are not pins, so the abstract obstructs it with M1 to M7. The
kit's extraction rules hold one process model, so the three SPEF files are
one extraction under three names, as at sign-off.

Each timing model was written in a session that loaded its corner alone,
from the mode's SDC without the ``set_driving_cell`` lines, because the chip
drives the ports itself. The setup and hold arcs hold the SDC's 5% OCV derate
already, and the clock-to-output arcs do not: the level above must derate
cell delays by 5% as the block's SDCs do (``set_timing_derate -early 0.95
-late 1.05``), or it reads the outputs 5% optimistic for setup and hold.
With that derate, the models agree with the block's own timing within 0.6 ps
at every port but two (runs 14, 19 and 20):

* Late clock to ``in_ready``: 8.1 ps more than the block's worst path in the
  released shift SS model, 9.9 ps in the fast func SS model. ``in_ready`` is
  a NOR of two registers, and the later of the two paths shares more of the
  clock tree with the output budget's reference register, so its
  reconvergence credit makes the earlier path the worst in slack. The model
  holds the latest arrival, which is what a top needs.
* Hold at ``in_valid`` in the fast func models: 5.2 ps (SS), 3.6 ps (TT) and
  2.6 ps (FF) more than the block needs at any endpoint. The cause is not
  found; the difference lies on the safe side.

mbist has no model of its own. It differs from func only by holding the BIST
select.

The hand-off SDCs need no file besides the netlist and the Liberty. Where
the block's own SDCs call the sign-off helper for a port budget's reference
pin, the hand-off SDCs name the register clock pin that the helper picked on
the final layout, with the same delays. The port groups are written out,
and ``mbist.sdc`` holds the lines of ``func.sdc`` instead of sourcing it.
``make check-views`` reads each one without the helper and requires the same
reference pins and port slacks as the block's SDC gives with it.

The two speed grades share the LEF and the pin plan, and so the outline,
pin shapes and pin labels of the GDS. The netlist, the SPEF, the Liberty,
the SDCs and the cells and wires of the GDS are each grade's own.
``make check-views`` fails when a grade's LEF or the pin plan differs from
release 1.0's, whose content digests tests/cases/views_release.txt records
from run 14.
