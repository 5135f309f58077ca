kind = "block"
kit = "sky130hd"
cells = 180000

[[corner]]
name = "ss_100C_1v60"
role = "slow"
[[corner]]
name = "tt_025C_1v80"
role = "typical"
[[corner]]
name = "ff_n40C_1v95"
role = "fast"

[limits]
ir_drop_pct = 3

[timing]
max_delay_ns = 9.6

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 9.615
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "fab_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "fab_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.6]

[[timing.port]]
name = "hit_*"
modes = ["func"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10
input_ns = [0.0, 4.3]

[[timing.port]]
name = "trk_*"
modes = ["func"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10
input_ns = [0.0, 5.2]

[[timing.port]]
name = "cand_*"
modes = ["func"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10
output_ns = [0.0, 3.4]

[[timing.port]]
name = "ahb_*"
modes = ["func"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power]
macro_mw = { "sky130_sram_2kbyte_1rw1r_32x512_8" = 5.0, "sky130_sram_1kbyte_1rw1r_32x256_8" = 5.0 }

[[goal]]
figure = "bench_hits_per_kcycle"
min = 8000

[[goal]]
figure = "bench_tracks_per_kcycle"
min = 1000

[[goal]]
figure = "bench_candidates_per_kcycle"
min = 1000

[[goal]]
figure = "bench_max_latency_cycles"
max = 96

[[goal]]
figure = "bench_random_hits_per_kcycle"
min = 6900

[[goal]]
figure = "bench_kaon_hits_per_kcycle"
min = 6000

# Outline at 55% starting utilization: 2.92 mm2 of memories, halos and core
# margin, and 1.35 mm2 of placed cells (about 103,500 cells at W = 32 with
# the order unit at eight hits a cycle) over 55%, with 0.4 points for the
# outline's step of one row and ten sites
[[goal]]
figure = "die_area_um2"
max = 5400000
