kind = "block"
kit = "asap7"

# ceiling: twice the planned 51,000 placed cells
cells = 102000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# 2 mW per SRAM macro at full rate at 1.125 GHz, scaled to 1.25 GHz
[power]
macro_mw.fakeregfile_64x64 = 2.23

# core clock of the speed grade, 1.25 GHz at SS 0.63 V 100 C
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8000
uncertainty_ns = [0.008, 0.027]

# register ring, asynchronous to clk
[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# scan shift at 100 MHz on both clocks
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# packet buffer data in
[[timing.port]]
name = "pb_rsp_*"
modes = ["func"]
input_ns = [0.0, 0.355]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# fetch request out
[[timing.port]]
name = "pb_req_*"
modes = ["func"]
output_ns = [0.0, 0.445]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# PCS data out
[[timing.port]]
name = "pcs_*"
modes = ["func"]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# register ring, 5 ns each way
[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# scan chains in shift, 5 ns each way
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# throughput: line rate of good frames with every slot booked
[[goal]]
figure = "bench_line_rate_gbps"
min = 400.0

# latency from input register to output register, without contention
[[goal]]
figure = "bench_latency_cycles"
max = 11

# the die of A0 and B0, 203.04 x 126.90 um, since the grade takes the same
# slot in the chip
[[goal]]
figure = "die_area_um2"
min = 25765
max = 25767
