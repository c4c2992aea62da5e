# Revision B, the metal-only respin of revision A's final database
include = ["signoff/motion_estimator.limits.toml", "signoff/motion_estimator.power.toml"]
# The patched copy that make revb-sources writes
design = "$revb/src/design.json"

# 100,000 cells flat: every tool gets four times its usual time.
patience = 4

[vars]
revb = "build/revb"

[files]
synth = "$revb/1_synth.v"
odb = "$revb/9_revb.odb"
gds = "$revb/9_revb.gds"

# Hand-off views, committed and rebuilt (make views)

[[rebuilt]]
committed = "views/revb/motion_estimator.lef"
built = "build/views/revb/motion_estimator.lef"

[[rebuilt]]
committed = "views/revb/motion_estimator_SS.lib"
built = "build/views/revb/motion_estimator_SS.lib"

[[rebuilt]]
committed = "views/revb/motion_estimator_FF.lib"
built = "build/views/revb/motion_estimator_FF.lib"

[[rebuilt]]
committed = "views/revb/motion_estimator_func.sdc"
built = "build/views/revb/motion_estimator_func.sdc"

[[rebuilt]]
committed = "views/revb/motion_estimator_shift.sdc"
built = "build/views/revb/motion_estimator_shift.sdc"

# Metal-only change
# Layers below V0 are the cells' own, so base_layers covers them.
[frozen]
start = "build/backend/8_final.odb"
keep = ["placement", "base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V0", "M1"]
# The nets that revision B joins to an output pin without a VIA12 in
# revision A (flow/respin_pins.py lists them as "new" in respin_vias.txt): the
# new VIA12's cut is on V1, and its M1 enclosure lies on the pin's own M1, but
# the check counts the via as a change of layer M1. The merged M1 shapes of both
# revisions are compared by scripts/xor_base_layers.py (make respin-check),
# which must find every layer through M1 identical.
except = [
  "u_core_crossing.clear_pad_wait",
  "u_core_crossing.pad_wait",
  "u_core_crossing.pad_wait_kept",
  "u_core_crossing.pad_wait_set",
  "u_core_crossing.pad_wait_sticky_next",
  "u_registers.apb_prdata_9_next",
  "u_registers.snapshot_capture",
  "u_registers.snapshot_capture_n",
  "u_registers.snapshot_pad_wait_next",
  "u_registers.snapshot_pad_wait_select",
  "u_registers.status_pad_wait",
  "u_registers.status_pad_wait_enable_n",
  "u_registers.status_read_select",
]
reason = "a new VIA12 on a rewired output pin adds a V1 cut, which a metal-only revision may add; M1 itself is unchanged, as the XOR of every layer through M1 shows"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# Modes, functional first

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Timing beyond the specification's limits

[timing]
max_delay_ns = 1.0             # resets and clk/pclk crossings are bounded to one clk period

# The functional budgets hold in shift mode too, where the SDC keeps them.
[[timing.port]]
name = ["axi_*"]
modes = ["shift"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["cur_*"]
modes = ["shift"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["res_*"]
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["apb_*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Scan ports have half the period of their chain's clock outside, in both modes.
[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["clk", "pclk", "rst_n", "presetn"]
driver = "BUFx4_ASAP7_75t_R"

# Macros: the kit's views, with our own simulation models

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

# Crossings

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "each raw reset clears only two-flop reset synchronizers (me_sync_reset) of its own domain, which release on that domain's clock: rst_n clears two (u_core_reset and u_core_reset_ports), presetn one (u_apb_reset)"

[[crossing]]
scheme = "reset"
from = ["u_core_reset*", "u_apb_reset*"]
modes = ["func"]
reason = "each synchronized reset, and its returned copy, asserts the other domain's me_sync_reset at once and is released there on that domain's clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_registers*_request*", "u_core_crossing*commit_acknowledge*", "u_core_crossing*snapshot_response*"]
reason = "commit, snapshot and clear requests and their answers are level toggles, each through a two-flop synchronizer (me_sync_bit) in the receiving unit"

[[crossing]]
scheme = "qualified"
from = ["u_registers*committed*", "u_registers*clear_mask*"]
reason = "the committed configuration and the clear mask are held in the pclk domain and loaded by the core only on the synchronized commit or clear toggle"

[[crossing]]
scheme = "qualified"
from = ["u_core_crossing*status_*"]
reason = "the status hold registers are held in the core domain and sampled by the register file only on the synchronized snapshot response"

[[crossing]]
scheme = "qualified"
from = ["spare_*_flop_*"]
reason = "revision B's sticky PAD_WAIT is a core spare flop, loaded into the register file's spare snapshot flop only on the synchronized snapshot response. It is not held, so a load caught on its change settles to either value, both correct, within the pclk period before a read uses it"

# Scan

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain flops and the chains are stitched by placement after synthesis, so the synthesized netlist has no scan"

# Ports that the interface fixes

[[allow]]
what = "constant_output"
names = ["axi_arlen[3]", "axi_arlen[4]", "axi_arlen[5]", "axi_arlen[6]", "axi_arlen[7]"]
reason = "bursts have at most 8 beats, so the five high length bits are always 0"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32-bit words, so the two low byte-address bits are ignored"
