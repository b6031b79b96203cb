Run 37: release 1.4's power broken down before the power recovery
==================================================================

We ran sign-off's power check alone on release 1.4's recorded final build
(``build/metal/pnr``, final DEF ``4e2b105b...``, the released digest) and
broke its figures down by class, by unit and by register group, on commit
9b29174. The check takes the final DEF that the metal grade's configuration
names, writes its netlist from it, extracts its own parasitics at TT and
simulates that netlist on the workload, so nothing else had to be given to
it. It passed its 4 items in 219 s::

    signoff run signoff/rze_metal.toml -j 4 --only power --out build/metal/power-baseline
    make GRADE=metal register-activity power-breakdown POWER_RUN_DIR=build/metal/power-baseline
    make GRADE=metal power-run-zoom power-breakdown-zoom POWER_RUN_DIR=build/metal/power-baseline
    make GRADE=metal power-breakdown-fault

The first line is the command that ``make GRADE=metal power-run
POWER_RUN_DIR=build/metal/power-baseline`` runs. It was started by hand
before the target existed. The breakdown reads ``build/metal/pnr/final.v``,
whose instances and cells matched the power file's one for one. The classes
add up to sign-off's ``power_mw`` within 1e-13 mW, and the clock tree with
the clock gates, and the flops with the spare flops, equal sign-off's clock
and sequential groups to the last printed digit in both runs.

Every power figure here is an estimate, because the macros' power rests on
their typical-only view and on the locked 2.0 mW that sign-off adds to each
macro.

Sign-off figures
----------------

=============================  ====================  ====================
figure                         workload (zoom 1.0)   zoom 2.0 case
=============================  ====================  ====================
``power_mw``                   92.612                96.965
``macro_power_mw``             69.927                69.878
``power_mw - macro_power_mw``  22.685                27.086
``internal_power_mw``          54.155                56.337
``switching_power_mw``         8.584                 10.756
``leakage_power_mw``           1.873                 1.872
``clock_power_mw``             4.113                 4.386
``sequential_power_mw``        10.662                12.063
``combinational_power_mw``     7.910                 10.638
``workload_ns``                23,048.7              39,478.7
``workload_energy_nj``         2,134.6               3,828.0
=============================  ====================  ====================

The macro line holds 14 x 2.995 mW of the macros' Liberty power and 14 x
2.0 mW added by sign-off. Internal, switching and leakage power count only
the Liberty part, so they add up to ``power_mw`` less 28.0 mW.

Window
------

Both the power run and the register activity cover the whole workload run,
0 to 23,048.7 ns, which is 24,494 cycles of ``clk_core`` at 941 ps and 2,305
of ``clk_ring``. The run holds the configuration over the ring, the commit,
the fill of the first rows before the first output beat at 7,393.0 ns, the
stripe's 16,384 output beats up to 22,893.7 ns, and the closing status
reads. The stripe itself, from its first output beat to its last, is 16,473
core cycles. Registers that follow the data change far more often in that
window than over the whole run, so the activity table gives both.

Classes
-------

From ``build/metal/power-baseline/classes.csv``, with the zoom 2.0 case
beside it:

=========================  =======  =========  =====  =========
class                      cells    zoom 1.0   share  zoom 2.0
=========================  =======  =========  =====  =========
clock tree                 263      4.086 mW   4.4%   4.362 mW
clock gates                32       0.027 mW   0.0%   0.024 mW
flops                      8,464    10.591 mW  11.4%  11.984 mW
hold and delay cells       2,529    0.138 mW   0.1%   0.118 mW
scan-link buffers          36       0.017 mW   0.0%   0.022 mW
repair buffers             3,262    1.402 mW   1.5%   2.239 mW
logic                      37,207   6.354 mW   6.9%   8.257 mW
spares                     584      0.071 mW   0.1%   0.080 mW
macros, Liberty            14       41.927 mW  45.3%  41.878 mW
macros, added estimate     (14)     28.000 mW  30.2%  28.000 mW
fill and tap               435,392  0.000 mW   0.0%   0.000 mW
all but the macros                  22.685 mW  24.5%  27.086 mW
=========================  =======  =========  =====  =========

How the script sorts the cells:

* The clock tree is every cell between a clock port and the clock pins of
  the flops, clock gates and macros, traced back from those pins. It holds
  the 235 tree buffers, 26 macro clock buffers and the ring clock mux (2
  cells). The clock gates are the 32 ICG cells that ``rze_icg`` instantiates.
* Hold and delay cells are the ``hold*`` and ``link_hold_*`` cells. One is a
  scan-link cell when every pin that its output reaches, through buffers and
  inverters, is a scan input (SI) or ``scan_out``. Of 2,529, 1,997 are on
  scan links (0.074 mW) and 532 on functional paths (0.063 mW).
* The scan-link buffers are release 1.2's ``eco_scan_buffer_*``. Repair
  buffers are the layout tools' ``rebuffer*``, ``max_cap*``, ``load_slew*``,
  ``input*`` and ``output*`` cells.
* A flop's unit and register group come from its name. A logic cell, whose
  name says nothing, takes the unit that most of its loads belong to,
  counted from the flops, macros and ports back through the logic.
* Of the 64 spare flops, 4 are in use (STATUS.CLIPPED and its copies) and 60
  idle, and 41 spare gates are in use. The idle spare flops still spend
  0.067 mW, because they sit in the scan chains on the core clock.

Units
-----

=============  =====  ========  ======  ========  ==================
unit           flops  flops mW  logic   logic mW  zoom 2.0, flops
                                cells             and logic mW
=============  =====  ========  ======  ========  ==================
direction      1,340  2.087     14,664  3.659     2.712, 4.859
window         2,246  3.656     7,692   0.818     4.054, 1.049
recon          1,225  1.682     6,165   1.289     2.147, 1.851
linebuf        1,442  1.101     794     0.250     0.910, 0.095
stripe_ctrl    781    1.058     2,384   0.012     1.042, 0.006
phase_interp   396    0.555     2,114   0.202     0.693, 0.314
writer         157    0.210     546     0.052     0.160, 0.015
out_fifo       546    0.200     454     0.043     0.225, 0.051
ring           271    0.035     1,082   0.002     0.035, 0.002
mbist          54     0.001     1,251   0.023     0.000, 0.011
=============  =====  ========  ======  ========  ==================

The window's flops split into 1,008 staging slots (1.347 mW), 700 window
rows (1.570 mW) and 538 others (0.740 mW). The line buffers' split into 525
pair input registers (0.802 mW), 896 read data registers (0.261 mW), which
already sit behind gates, and 21 read control flops.

Register groups
---------------

A group is an RTL register without its bit index. Its clock power is the
power of its flops plus its share of the clock tree and gates above them,
each tree cell's power split evenly over the flops and macros that it
clocks. The flop figure holds the data's own switching too, which is small
for a held register. The change share is that of cycles of the group's clock
in which any bit of the RTL register changes (``build/metal/activity``). The
groups with the most clock power:

================================  =====  ========  ========  =========  ======
group                             flops  flops mW  tree mW   whole run  stripe
================================  =====  ========  ========  =========  ======
``u_direction.ah_q``              375    0.588     0.134     67.1%      99.8%
``u_recon.filters_q``             378    0.592     0.129     67.3%      100.0%
``u_direction.av_q``              360    0.567     0.129     67.1%      99.8%
``u_stripe_ctrl.queue_q``         292    0.394     0.171     0.0%       0.0%
``u_direction.bh_q``              240    0.365     0.085     67.1%      99.8%
``u_recon.early_q``               255    0.340     0.083     67.3%      100.0%
``u_window.g_row[2].window_q``    126    0.300     0.079     67.2%      99.8%
``u_direction.bv_q``              192    0.309     0.068     67.1%      99.8%
``u_window.g_row[k].slot_q``      168    0.224     0.095     33.6%      49.9%
(each of 6)                              to 0.225  to 0.098
``u_stripe_ctrl.rd_cfg_q``        102    0.138     0.060     0.0%       0.0%
``u_recon.plane``                 112    0.153     0.037     67.2%      99.9%
``u_linebuf.g_pair[k].wdata_q``   64     0.095     0.037     41.8%      43.4%
(each of 7)                              to 0.102  to 0.050
``u_window.meta_q``               72     0.091     0.041     0.6%       0.9%
``u_recon.layout_q``              96     0.087     0.033     0.3%       0.4%
================================  =====  ========  ========  =========  ======

Grouped as the power recovery plan's candidates:

==============================  =====  =============  ==============  ========
group                           flops  clock power    whole run       stripe
==============================  =====  =============  ==============  ========
pair write data (7)             448    0.980 mW       41.8%           43.4%
pair address (7)                56     0.117 mW       35.6 to 37.7%   49.8 to 52.8%
pair chip enables (14)          14     0.038 mW       29.3 to 35.8%   43.3 to 50.1%
pair write enable (7)           7      0.016 mW       8.4 to 12.6%    12.2 to 12.4%
window staging slots (6)        1,008  1.922 mW       33.6%           49.9%
read data, already gated (14)   896    0.384 mW       12.5 to 14.7%   18.6 to 21.8%
held, under 5% (268 groups)     2,262  2.884 mW       under 5%
==============================  =====  =============  ==============  ========

A flop that never changes, as in ``queue_q``, spends 1.35 uW on the core
clock, 1.27 fJ a cycle, and its tree share adds about 0.6 uW. Every pair's
write data copy changes in 41.8% of the cycles although one pair is
written, because the write data bus reaches all seven. The staging slots
change in every second cycle of the stripe at zoom 1.0. The window rows and
the estimator and reconstructor registers change in nearly every cycle of
the stripe, so a gate would save them nothing there. Most of the held
groups are configuration copies, line and stripe counters and the commit
queue, on the ungated core clock.

Zoom 2.0
--------

The locked bench reads its workload case from the folder that ``+cases``
names, so the zoom 2.0 figure needs no change to the bench.
``scripts/power_case.py`` writes the workload's stripe at zoom 2.0 with the
reference model: 1,024 x 20 input pixels to 2,048 x 36, Y_START 2.0,
10,240 input and 36,864 output beats, into
``build/metal/power-baseline-zoom-case``. The power run then takes
``-D 'power_run=test=workload +cases=build/metal/power-baseline-zoom-case'``.
Its bench passed on the RTL and in the power run, at 2,117.4 Mpixel/s, and
the power check passed its 4 items in 262 s. A first run by hand on an
identical case in another folder gave the same figures.

The run covers 0 to 39,478.7 ns, 41,954 core cycles, with the first output
beat at 4,502 ns. The output is 2.25 times the workload's on half its input,
so the datapath works a larger share of the run, and the logic outside the
macros draws 27.086 mW against 22.685 mW. The estimator, the reconstructor
and the repair buffers take most of the rise, while the pair input and read
data registers draw less.

Not checked
-----------

* The activity is the RTL's. Synthesis removed some bits of a few registers
  (``rd_cfg_q`` has 150 bits in the RTL and 102 flops), and a group counts
  as changed when any of its RTL bits changes.
* The register activity of the zoom 2.0 case was not counted, only its
  power.
* Glitch power is not in sign-off's figures, because the activity comes from
  a run without cell delays.
* ``power-breakdown-fault`` passed (the good small case, an instance table
  cut inside a row, a ``power_mw`` of 0.07 against 0.0667 mW, and a VCD
  without ``u_recon.plane``), but it is not in the CI lanes yet.
* The VCD (179 MB) is deleted once counted. ``make register-activity`` makes
  it again in about 25 s.
