# 1.1's outline and grid, so the same power feed as A0
include = ["signoff/txmac_1g25.limits.toml", "signoff/txmac_power.toml"]
design = "design_1g25.json"

[vars]
grade = "build/1g25/flow/results/asap7/txmac/base"

[files]
synth = "$grade/1_2_yosys.v"
odb = "$grade/6_final.odb"
gds = "$grade/6_final.gds"

# The kit's view has the wrong ports, so the model is our own. Its Liberty
# is the kit's without internal power (make build/macro/...), so that each
# macro counts at the specification's 2 mW alone.
[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]
lib = "build/macro/fakeregfile_64x64.lib"

# committed abstract and timing models of the grade (flow/views), against
# the ones that make grade-views rebuilds
[[rebuilt]]
committed = "flow/views/1g25/txmac.lef"
built = "build/views_1g25/txmac.lef"

[[rebuilt]]
committed = "flow/views/1g25/txmac_*.lib"
built = "build/views_1g25/txmac_*.lib"

[[mode]]
name = "func"
sdc = ["constraints/txmac_1g25_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/txmac_1g25_shift.sdc"]

# scan flops and chains are added by the flow after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and stitched after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset pin reaches only the two-flop reset synchronizer of its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.access_request"]
reason = "the ring side's request level of the four-phase handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.access_acknowledge", "u_regs.core_ready"]
reason = "the core side's acknowledge level and the core-ready level"

[[crossing]]
scheme = "qualified"
from = ["u_ring.access_address", "u_ring.access_write", "u_ring.access_write_data"]
reason = "held by the ring side from the request's rise until the acknowledge is seen, and taken by the core side on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.access_read_data", "u_regs.access_status"]
reason = "held by the core side from the acknowledge's rise until the request falls, and taken by the ring side on the synchronized acknowledge"

# In shift both clocks run at 10 ns and the functional ports keep the
# budgets of func.
[[timing.port]]
name = "pb_rsp_*"
modes = ["shift"]
input_ns = [0.0, 0.355]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "pb_req_*"
modes = ["shift"]
output_ns = [0.0, 0.445]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "pcs_*"
modes = ["shift"]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# clocks, resets, scan_en, and the scan ports in func: the same driver and load
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0
