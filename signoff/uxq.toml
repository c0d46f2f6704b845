include = ["signoff/uxq.limits.toml", "signoff/uxq.feed_points.toml"]
design = "design.json"

[files]
synth = "build/uxq/synth/synth.v"
def = "build/uxq/results/asap7/uxq/base/6_final.def"
gds = "build/uxq/results/asap7/uxq/base/6_final.gds"

# RELEASED PLATFORM
[platform]
lef = ["build/platform/asap7/lef/asap7_tech_1x_201209.lef", "build/platform/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef"]
gds = ["build/platform/asap7/gds/asap7sc7p5t_28_*_220121a.gds"]

[[corner]]
name = "SS"
role = "slow"
lib = ["build/platform/asap7/lib/NLDM/asap7sc7p5t_*_LVT_SS_nldm_2*", "build/platform/asap7/lib/NLDM/asap7sc7p5t_*_SLVT_SS_nldm_2*"]
rcx = "build/platform/asap7/rcx_patterns.rules"

[[corner]]
name = "TT"
role = "typical"
lib = ["build/platform/asap7/lib/NLDM/asap7sc7p5t_*_LVT_TT_nldm_2*", "build/platform/asap7/lib/NLDM/asap7sc7p5t_*_SLVT_TT_nldm_2*"]
rcx = "build/platform/asap7/rcx_patterns.rules"

[[corner]]
name = "FF"
role = "fast"
lib = ["build/platform/asap7/lib/NLDM/asap7sc7p5t_*_LVT_FF_nldm_2*", "build/platform/asap7/lib/NLDM/asap7sc7p5t_*_SLVT_FF_nldm_2*"]
rcx = "build/platform/asap7/rcx_patterns.rules"

# MACROS
[[macro]]
name = "fakeram7_2048x39"
lef = "build/platform/asap7/lef/fakeram7_2048x39.lef"
lib = "build/platform/asap7/lib/NLDM/fakeram7_2048x39.lib"
model = ["tb/models/fakeram7_2048x39.sv"]

[[macro]]
name = "fakeram_256x64"
lef = "build/platform/asap7/lef/fakeram_256x64.lef"
lib = "build/platform/asap7/lib/NLDM/fakeram_256x64.lib"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "uxq_slice"
lef = "build/uxq_slice/views/uxq_slice.lef"
gds = "build/uxq_slice/views/uxq_slice.gds"
lib = { slow = "build/uxq_slice/views/uxq_slice_slow.lib", typical = "build/uxq_slice/views/uxq_slice_typical.lib", fast = "build/uxq_slice/views/uxq_slice_fast.lib" }

[sim]
models = ["tb/models/ICGx1_ASAP7_75t_L.sv"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/uxq/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/uxq/shift.sdc"]

# PORT BUDGETS
# Chain ports take 40% of their clock's period in both modes, and every port takes the same in shift.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["apb_pwdata[1]", "apb_pwdata[2]", "apb_pwdata[3]", "apb_pwdata[4]", "apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "CTRL.ENABLE and IRQ_ENABLE.BLOCKED, each in bit 0, are the only writable register bits, so the other write data bits are not stored"

# TEST
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chained by location after global placement"

# RESETS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the core reset is asynchronous at the pin and reaches only the two-flop synchronizer u_core_reset"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test mode takes the core reset straight from the pin, so that the tester controls it in capture"

[[crossing]]
scheme = "reset"
from = ["apb_presetn"]
modes = ["func"]
reason = "the APB reset is asynchronous at the pin and reaches only the two-flop synchronizer u_apb_reset"

# CORE AND APB CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.enable*"]
reason = "CTRL.ENABLE enters the core through the two-flop synchronizer u_cdc.u_enable_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request*", "u_cdc.acknowledge*"]
reason = "the request and acknowledge of the four-phase register handshake, each through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["core_up*"]
reason = "the core-up flag reaches the APB side through the two-flop synchronizer u_cdc.u_core_up_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.stall*"]
reason = "the stall term reaches the interrupt through the two-flop synchronizer u_cdc.u_stall_sync"

[[crossing]]
scheme = "qualified"
from = ["u_apb.index*"]
reason = "the register index is held while the request is high, and the core captures with the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.value*"]
reason = "the core value is held while the request is high, and the APB side reads it after the synchronized acknowledge"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches stand in the scan hops between two clock-gate groups, clocked from the launching flop's leaf, so that a hop needs no hold buffer; they carry only the scan path"
