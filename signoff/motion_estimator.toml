# The feed points for the drop analysis are generated (make power-sources).
include = ["signoff/motion_estimator.limits.toml", "signoff/motion_estimator.power.toml"]

# 100,000 cells flat: every tool gets four times its usual time.
patience = 4

[files]
synth = "build/flow/1_synth.v"
odb = "build/backend/8_final.odb"
gds = "build/backend/8_final.gds"

# Hand-off views, committed and rebuilt (make views)

[[rebuilt]]
committed = "views/reva/motion_estimator.lef"
built = "build/views/reva/motion_estimator.lef"

[[rebuilt]]
committed = "views/reva/motion_estimator_SS.lib"
built = "build/views/reva/motion_estimator_SS.lib"

[[rebuilt]]
committed = "views/reva/motion_estimator_FF.lib"
built = "build/views/reva/motion_estimator_FF.lib"

[[rebuilt]]
committed = "views/reva/motion_estimator_func.sdc"
built = "build/views/reva/motion_estimator_func.sdc"

[[rebuilt]]
committed = "views/reva/motion_estimator_shift.sdc"
built = "build/views/reva/motion_estimator_shift.sdc"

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

# Scan

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain flops and the chains are stitched by placement after synthesis, so the synthesized netlist has no scan"

# Faults for the project's own checks

[[fault]]
name = "padding_slow"
patch = "tests/cases/padding_slow.patch"
command = "make padding-test"
says = "BENCH FAIL at cycle"

[[fault]]
name = "sdc_unconstrained_outputs"
patch = "tests/cases/sdc_unconstrained_outputs.patch"
command = "FLOW_BUILD=build/flow NUM_CORES=4 openroad -exit -no_init -threads 4 flow/ci_checks.tcl"
says = "CI FAIL: check_setup"
needs = ["build/flow/4_place.odb"]

[[fault]]
name = "sdc_unmatched_name"
patch = "tests/cases/sdc_unmatched_name.patch"
command = "CHECK_SDC=constraints/func.sdc FLOW_BUILD=build/flow NUM_CORES=4 openroad -exit -no_init -threads 4 flow/ci_checks.tcl"
says = "not found"
needs = ["build/flow/4_place.odb"]

# Ports that the interface fixes

[[allow]]
what = "constant_output"
names = ["axi_arlen[3]", "axi_arlen[4]", "axi_arlen[5]", "axi_arlen[6]", "axi_arlen[7]"]
reason = "bursts have at most 8 beats, so the five high length bits are always 0"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32-bit words, so the two low byte-address bits are ignored"
