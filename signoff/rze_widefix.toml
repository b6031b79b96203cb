include = "signoff/rze_wide.limits.toml"
design = "design_widefix.json"

# Release 1.7 of the derivative: release 1.5 with the ring valid and status
# word fixes (fix/rtl_wide.patch), rebuilt from RTL by release 1.5's flow,
# with release 1.5's limits.

[files]
synth = "build/widefix/synth/rze.v"
def = "build/widefix/pnr/final.def"
gds = "build/widefix/pnr/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints_wide/func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints_wide/mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints_wide/shift.sdc"]

# PORTS
# The locked entries leave out the clock and reset pins, the stream ports in
# shift and the scan ports outside shift. These entries cover them with the
# stream and ring figures.
[[timing.port]]
name = "clk_*"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "rst_*"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "in_*"
modes = ["shift"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.420]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "out_*"
modes = ["shift"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.420]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "scan_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.420]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["wide/tb/fakeram_256x128.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops and stitched into sixteen chains after placement, four spare scan flops with their D tied low in each; scan_out is tied low in the RTL"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_ring_n"]
reason = "both reset pins are asynchronous and reach only rze_reset_sync chains, rst_ring_n in both clock domains"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.cmd_req_q", "u_ring.stat_req_q"]
reason = "command and status requests of the four-phase handshakes, synchronized by rze_sync in the stripe controller"

[[crossing]]
scheme = "synchroniser"
from = ["u_stripe_ctrl.cmd_ack_q", "u_stripe_ctrl.stat_ack_q"]
reason = "command and status acknowledges, synchronized by rze_sync in the ring node"

[[crossing]]
scheme = "qualified"
from = ["u_ring.cfg_q", "u_ring.cmd_code_q"]
reason = "pending registers and command code, held by the ring node while the command request is open and copied by the core once it sees the request; cfg_q includes WHITE_LEVEL, bits 149 to 136, which resets with the other pending registers"

[[crossing]]
scheme = "qualified"
from = ["u_stripe_ctrl.stat_word_q"]
reason = "status word, held by the core while its acknowledge is high and copied by the ring node once it sees the acknowledge"

# EQUIVALENCE
# Synthesis builds the class registers of the direction estimator from
# invariants of the difference registers before them, which hold from reset
# on, so a comparison register by register finds 24 of them different. The
# equivalence checker proves the whole netlist equal to the RTL (make eq).
[[retimed]]
registers = ["u_direction.class_h_q*", "u_direction.class_v_q*"]
reason = "synthesis uses invariants of the estimator's difference registers, which the register-by-register comparison cannot follow; the sequential proof of make eq covers them"

# POWER
# The workload gives the power that IR drop is judged at. A run of the memory
# test gives the mbist figure with -D power_run=test=mbist.
[vars]
power_run = "test=workload"

[power]
workload = "$power_run"
