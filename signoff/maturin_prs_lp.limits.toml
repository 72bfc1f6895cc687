# Maturin-PRS low-power derivative limits: the compact outline's specification, drawing at least 10% less power on the workload than release 1.1

kind = "block"
kit = "asap7"

# planned size, twice the estimate
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

# macro power for static drop; power is judged over the whole workload run, which sign-off takes as the run
# named *workload* of each revision (A0 test=workload, B0 test=workload,revision=b0, each with its own plusargs)
[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeregfile_64x64 = 2.0

# clocks
[[timing.clock]]
name = "ctl_clk"
modes = ["func"]
period_ns = 1.887
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# functional ports
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "pkt_*"
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "hv_*"
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_ns = [0.0, 1.040]
output_ns = [0.0, 1.040]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# scan shift ports
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# line rate at 64-byte packets of three states
[[goal]]
figure = "bench_cycles_per_packet_64b"
max = 3.56

# line rate at 128-byte packets of six states
[[goal]]
figure = "bench_cycles_per_packet_128b"
max = 6.27

# latency of 2H + 7 cycles without contention
[[goal]]
figure = "bench_latency_over_bound"
max = 0

# line rate with the two alternating
[[goal]]
figure = "bench_cycles_per_packet_mixed"
max = 4.91

# compact outline: at most 85% of release 1.0's 25,232 um2 die, still twice as wide as tall
[[goal]]
figure = "die_area_um2"
max = 21447

# power on the workload at the typical corner: at most 90% of release 1.1's compact A0 (82.1 mW, 1,259.1 nJ)
[[goal]]
figure = "power_mw"
max = 73.9

[[goal]]
figure = "workload_energy_nj"
max = 1133.2

# the whole workload run at release 1.1's length (15,331.8 ns), within 0.2%
[[goal]]
figure = "workload_ns"
min = 15301
max = 15362
