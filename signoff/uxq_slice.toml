include = "signoff/uxq_slice.limits.toml"
design = "designs/uxq_slice.json"

# The machine is shared, so every time-out is doubled.
patience = 2

[files]
synth = "build/uxq_slice/synth/synth.v"
def = "build/uxq_slice/results/asap7/uxq_slice/base/6_final.def"
gds = "build/uxq_slice/results/asap7/uxq_slice/base/6_final.gds"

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
name = "fakeram_256x64"
lef = "build/platform/asap7/lef/fakeram_256x64.lef"
lib = "build/platform/asap7/lib/NLDM/fakeram_256x64.lib"
model = ["tb/models/fakeram_256x64.sv"]

# The top's descriptor macros stand in the bench around the slice.
[[macro]]
name = "fakeram7_2048x39"
model = ["tb/models/fakeram7_2048x39.sv"]

[sim]
models = ["tb/models/ICGx1_ASAP7_75t_L.sv"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/uxq_slice/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/uxq_slice/shift.sdc"]

# PORT BUDGETS
# Chain ports and partition ports, as shares of the period, so that the same entries serve both modes.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "*"
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# TEST
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chained by location after global placement"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the slice's reset arrives synchronized from the top, whose own synchronizer is bypassed in test mode, so the port is kept only to match the partition's port list"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches stand in the scan hops between two clock-gate groups, clocked from the launching flop's leaf, so that a hop needs no hold buffer; they carry only the scan path"
