include = "signoff/rze_eco.limits.toml"
design = "design_eco.json"

# The synthesized netlist is the patched RTL's, from the frozen synthesis
# script, and the layout is release 1.0's routed database with the ECO.
[files]
synth = "build/eco/synth/rze.v"
def = "build/eco/pnr/final.def"
gds = "build/eco/pnr/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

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
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops and stitched into sixteen chains after placement; scan_out is tied low in the RTL"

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

# FROZEN LAYOUT
# The ECO starts from release 1.0's final layout and keeps its ports, pins,
# outline, placement and clock tree. The exceptions are the cells that the
# patch removes and the flops that it adds to the tree's leaves.
[frozen]
start = "build/pnr/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  # removed: drove only the released round cone of u_interp0.pix, which the patch replaces
  "_46929_", "_46930_", "_46931_", "_46932_",
  "_46933_", "_46934_", "_46935_", "_46936_",
  "_46937_", "_46938_", "_46939_", "_47101_",
  "_47102_", "_47103_", "_47104_", "_47105_",
  "_47106_", "_47107_", "_47108_", "_47109_",
  "_47110_", "_47111_", "_47112_", "_47113_",
  "_47114_", "_47115_", "_47116_", "_47117_",
  "_47118_", "_47119_",
  # removed: drove only the released round cone of u_interp1.pix, which the patch replaces
  "_47120_", "_47121_", "_47122_", "_47123_",
  "_47124_", "_47125_", "_47126_", "_47127_",
  "_47128_", "_47129_", "_47130_", "_47131_",
  "_47132_", "_47133_", "_47134_", "_47135_",
  "_47136_", "_47137_", "_47138_", "_47139_",
  "_47140_", "_47141_", "_47142_", "_47143_",
  "_47144_", "_47145_", "_47146_", "_47147_",
  # added flops: u_recon.stripe_q
  "u_recon.stripe_q[10]$_DFF_P_", "u_recon.stripe_q[11]$_DFF_P_", "u_recon.stripe_q[12]$_DFF_P_", "u_recon.stripe_q[4]$_DFF_P_",
  "u_recon.stripe_q[5]$_DFF_P_", "u_recon.stripe_q[6]$_DFF_P_", "u_recon.stripe_q[7]$_DFF_P_", "u_recon.stripe_q[8]$_DFF_P_",
  "u_recon.stripe_q[9]$_DFF_P_",
  # added flops: u_ring.cfg_q
  "u_ring.cfg_q[136]$_DFFE_PP_", "u_ring.cfg_q[137]$_DFFE_PP_", "u_ring.cfg_q[138]$_DFFE_PP_", "u_ring.cfg_q[139]$_DFFE_PP_",
  "u_ring.cfg_q[140]$_DFFE_PP_", "u_ring.cfg_q[141]$_DFFE_PP_", "u_ring.cfg_q[142]$_DFFE_PP_", "u_ring.cfg_q[143]$_DFFE_PP_",
  "u_ring.cfg_q[144]$_DFFE_PP_", "u_ring.cfg_q[145]$_DFFE_PP_", "u_ring.cfg_q[146]$_DFFE_PP_", "u_ring.cfg_q[147]$_DFFE_PP_",
  "u_ring.cfg_q[148]$_DFFE_PP_", "u_ring.cfg_q[149]$_DFFE_PP_",
  # added flops: u_stripe_ctrl.line_stripe_q
  "u_stripe_ctrl.line_stripe_q$_DFFE_PP_",
  # added flops: u_stripe_ctrl.queue_q
  "u_stripe_ctrl.queue_q[0][136]$_DFFE_PP_", "u_stripe_ctrl.queue_q[0][137]$_DFFE_PP_", "u_stripe_ctrl.queue_q[0][138]$_DFFE_PP_", "u_stripe_ctrl.queue_q[0][139]$_DFFE_PP_",
  "u_stripe_ctrl.queue_q[0][140]$_DFFE_PP_", "u_stripe_ctrl.queue_q[0][141]$_DFFE_PP_", "u_stripe_ctrl.queue_q[0][142]$_DFFE_PP_", "u_stripe_ctrl.queue_q[0][143]$_DFFE_PP_",
  "u_stripe_ctrl.queue_q[0][144]$_DFFE_PP_", "u_stripe_ctrl.queue_q[0][145]$_DFFE_PP_", "u_stripe_ctrl.queue_q[0][146]$_DFFE_PP_", "u_stripe_ctrl.queue_q[0][147]$_DFFE_PP_",
  "u_stripe_ctrl.queue_q[0][148]$_DFFE_PP_", "u_stripe_ctrl.queue_q[0][149]$_DFFE_PP_", "u_stripe_ctrl.queue_q[1][136]$_DFFE_PP_", "u_stripe_ctrl.queue_q[1][137]$_DFFE_PP_",
  "u_stripe_ctrl.queue_q[1][138]$_DFFE_PP_", "u_stripe_ctrl.queue_q[1][139]$_DFFE_PP_", "u_stripe_ctrl.queue_q[1][140]$_DFFE_PP_", "u_stripe_ctrl.queue_q[1][141]$_DFFE_PP_",
  "u_stripe_ctrl.queue_q[1][142]$_DFFE_PP_", "u_stripe_ctrl.queue_q[1][143]$_DFFE_PP_", "u_stripe_ctrl.queue_q[1][144]$_DFFE_PP_", "u_stripe_ctrl.queue_q[1][145]$_DFFE_PP_",
  "u_stripe_ctrl.queue_q[1][146]$_DFFE_PP_", "u_stripe_ctrl.queue_q[1][147]$_DFFE_PP_", "u_stripe_ctrl.queue_q[1][148]$_DFFE_PP_", "u_stripe_ctrl.queue_q[1][149]$_DFFE_PP_",
  # added flops: u_stripe_ctrl.white_level_q
  "u_stripe_ctrl.white_level_q[0][0]$_DFFE_PP_", "u_stripe_ctrl.white_level_q[0][10]$_DFFE_PP_", "u_stripe_ctrl.white_level_q[0][11]$_DFFE_PP_", "u_stripe_ctrl.white_level_q[0][12]$_DFFE_PP_",
  "u_stripe_ctrl.white_level_q[0][13]$_DFFE_PP_", "u_stripe_ctrl.white_level_q[0][1]$_DFFE_PP_", "u_stripe_ctrl.white_level_q[0][2]$_DFFE_PP_", "u_stripe_ctrl.white_level_q[0][3]$_DFFE_PP_",
  "u_stripe_ctrl.white_level_q[0][4]$_DFFE_PP_", "u_stripe_ctrl.white_level_q[0][5]$_DFFE_PP_", "u_stripe_ctrl.white_level_q[0][6]$_DFFE_PP_", "u_stripe_ctrl.white_level_q[0][7]$_DFFE_PP_",
  "u_stripe_ctrl.white_level_q[0][8]$_DFFE_PP_", "u_stripe_ctrl.white_level_q[0][9]$_DFFE_PP_", "u_stripe_ctrl.white_level_q[1][0]$_DFFE_PP_", "u_stripe_ctrl.white_level_q[1][10]$_DFFE_PP_",
  "u_stripe_ctrl.white_level_q[1][11]$_DFFE_PP_", "u_stripe_ctrl.white_level_q[1][12]$_DFFE_PP_", "u_stripe_ctrl.white_level_q[1][13]$_DFFE_PP_", "u_stripe_ctrl.white_level_q[1][1]$_DFFE_PP_",
  "u_stripe_ctrl.white_level_q[1][2]$_DFFE_PP_", "u_stripe_ctrl.white_level_q[1][3]$_DFFE_PP_", "u_stripe_ctrl.white_level_q[1][4]$_DFFE_PP_", "u_stripe_ctrl.white_level_q[1][5]$_DFFE_PP_",
  "u_stripe_ctrl.white_level_q[1][6]$_DFFE_PP_", "u_stripe_ctrl.white_level_q[1][7]$_DFFE_PP_", "u_stripe_ctrl.white_level_q[1][8]$_DFFE_PP_", "u_stripe_ctrl.white_level_q[1][9]$_DFFE_PP_",
  # added flops: u_window.line_stripe_q
  "u_window.line_stripe_q$_DFFE_PP_",
  # added flops: u_window.next_line_stripe_q
  "u_window.next_line_stripe_q$_DFFE_PP_",
  # added flops: u_window.pair_stripe_q
  "u_window.pair_stripe_q$_DFF_P_",
  # added flops: u_window.snap_stripe
  "u_window.snap_stripe$_DFF_P_",
]
reason = "Removed cells drove only the released round stage of the interpolators' pix registers, whose D cones the patch replaces with the clip. Added flops are the white level's registers (pending level, stripe queue, levels by stripe parity, stripe parity beside the frame-end markers), each clocked from the net of a released register of its own unit and clock enable."

# ECO TARGETS
# Set from the trial patch of run 21 (652 added, 58 removed, none moved or
# resized, 1,041 nets rerouted), with room for about 7% more added cells and
# rerouted nets.
[[goal]]
figure = "cells_added"
max = 700

[[goal]]
figure = "cells_removed"
max = 60

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1100
