Constraints
===========

The block is timed in three modes, each with its own SDC in ``constraints/``.
All three are in ps and fF and use the same uncertainty (30 ps setup, 10 ps
hold) and derates: 5% early and late on cells and nets, and 10% on the
``fakeram_256x64`` macros, whose Liberty is a typical view only.

=========  ==========================  ========================================  ======================
mode       clocks                      case analysis                             file
=========  ==========================  ========================================  ======================
func       ``clk_core`` 941 ps,        ``scan_en`` 0, ``test_mode`` 0            ``func.sdc``
           ``clk_ring`` 10 ns
mbist      as func                     as func, and ``u_mbist.bist_sel_q`` 1     ``mbist.sdc``
shift      ``clk_core`` 10 ns          ``scan_en`` 1, ``test_mode`` 1            ``shift.sdc``
=========  ==========================  ========================================  ======================

In func the BIST select flop is left free, so its own switching and every path
through the BIST multiplexer are timed at the core clock. The mbist file reads
the func file and holds the select at 1, so only the BIST drives the macros.
The flop is a DFFHQN (an SDFH after the scan swap) and stores its value
inverted on QN, so the case analysis is 0 on its QN pin.

In shift ``test_mode`` switches the ring node's clock to ``clk_core`` through
``rze_clock_mux``, so one clock shifts every flop and there is no crossing to
constrain. ``clk_ring`` reaches nothing there and gets no clock.

Synthesis and the layout flow read ``func.sdc``. Sign-off reads all three.

The 1.2 GHz grade has its own three files in ``constraints_fast/``, which
scripts/grade_files.py writes from these. ``clk_core`` and the three bounds of
one core period (the reset pins and both crossing directions) are 833 ps
there, and every other line is the same, because the port budgets are the
switch's delays and do not follow our clock. The script stops if 941 stands
anywhere else in func.sdc, and ``make check-grade-files`` fails when a
committed file differs from what the script writes.

Ports
-----

Every port budget counts from the mean clock arrival at the registers. The
SDCs take the reference pin from the sign-off helper's ``at_mean_arrival``,
which gives the bare clock before the clock tree is built.

====================  ===========  ========  =========  =========  =====  ======
ports                 modes        clock     input      output     load   driver
====================  ===========  ========  =========  =========  =====  ======
``in_*``, ``out_*``   all          clk_core  0 to 375   0 to 420   4 fF   BUFx2
``ring_*``            func, mbist  clk_ring  0 to 4500  0 to 4500  10 fF  BUFx2
``ring_*``            shift        clk_core  0 to 4500  0 to 4500  10 fF  BUFx2
``scan_*``            shift        clk_core  0 to 4500  0 to 4500  10 fF  BUFx2
``scan_*``            func, mbist  clk_core  0 to 375   0 to 420   10 fF  BUFx2
``clk_*``, ``rst_*``  all          none      none       none       none   BUFx2
====================  ===========  ========  =========  =========  =====  ======

Times are in ps.

The switch registers every input behind its crossbar and drives every output
from a register, so ``in_ready`` takes the 420 ps output budget and
``out_ready`` the 375 ps input budget.

The stream ports keep their budgets in shift, and the scan ports get the
stream budgets in func and mbist. The chains carry no data outside shift, but
their first and last flops are still timed against the scan pins, and leaving
them without a delay would leave those paths unconstrained. The stitch puts
the chain ends at the south edge next to the scan ports, where these paths are
short. The sign-off configuration carries these entries, together with the
drivers of the clock and reset pins, because the locked limits do not cover
them.

Exceptions
----------

Every exception in the files has its reason in a comment right above it.

=========================================  ===========  =================================================
exception                                  modes        reason
=========================================  ===========  =================================================
``scan_en`` at 0                           func, mbist  scan shift is off in functional use
``test_mode`` at 0                         func, mbist  the ring node runs on ``clk_ring`` through its mux
``scan_en`` at 1                           shift        every flop takes its scan input
``test_mode`` at 1                         shift        the ring node is clocked by ``clk_core``
``u_mbist.bist_sel_q*/QN`` at 0            mbist        only the BIST drives the macros
max delay 941 ps from ``rst_*``            func, mbist  asynchronous pins that reach only the first stage
                                                        of a reset synchronizer
max delay 10 ns from ``rst_*``             shift        the same, at the shift period
no hold from ``rst_*``                     all          an asynchronous pin has no hold relation
max delay 941 ps ``clk_ring`` to           func, mbist  requests pass synchronizers, and the held command
``clk_core``                                            and configuration must settle within one core
                                                        period of the request
no hold ``clk_ring`` to ``clk_core``       func, mbist  the clocks are asynchronous
max delay 941 ps ``clk_core`` to           func, mbist  acknowledges pass synchronizers, and the held
``clk_ring``                                            status word gets the same bound
no hold ``clk_core`` to ``clk_ring``       func, mbist  the clocks are asynchronous
=========================================  ===========  =================================================

The crossings are bounded with ``set_max_delay -ignore_clock_latency`` and a
hold false path, never with clock groups or full false paths, so that every
path between the clocks keeps a bound. The bound is one core period in both
directions. Held data is launched no later than its request, and the receiving
side uses it only after the request has passed both synchronizer stages, so
data that arrives within one core period is stable when it is read. Towards
the ring node the same bound lies far inside a ring cycle.

Checks
------

``make early`` runs the sign-off command's early check (sdc, constrained,
exceptions and taps) on the DEF after global placement, or on the netlist
given as ``EARLY_INPUT``. On the first full RTL it passed in every mode, both
on the synthesized netlist and on the placed DEF with the sixteen chains
stitched (53,386 timed endpoints, 13 exceptions). Before the stitch the scan
ports drive nothing and are not judged, so the placed DEF is the input that
counts.

The crossing entries of the sign-off configuration were checked on the
synthesized netlist, where all eleven items passed. On the stitched DEF two
chains ended on ring node flops (``u_ring.out_data_q[5]``,
``u_ring.out_sop_q``), and the check reported each as an unlisted crossing
from ``clk_ring`` to ``scan_out``, because the port is timed on ``clk_core``
in func and mbist. The stitch must end every chain on a core flop that is not
a synchronizer stage.
