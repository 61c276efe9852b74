include = "signoff/tcm_search.limits.toml"
design = "designs/tcm_search.json"

[files]
synth = "build/tcm_search/1_synth.v"
odb = "build/tcm_search/6_final.odb"
gds = "build/tcm_search/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tcm_search.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tcm_search.shift.sdc"]

# EXTRA BENCH
# The design's bench already has the twelve runs that the sign-off tool allows.
[[extra_bench]]
top = "tcm_tb"
files = [
  "rtl/common/clock_gate.sv",
  "rtl/common/clock_mux.sv",
  "rtl/common/reset_stage.sv",
  "rtl/common/reset_sync.sv",
  "rtl/common/sram_256x128.sv",
  "rtl/common/sram_256x64.sv",
  "rtl/common/sram_64x256.sv",
  "rtl/top/tcm_axi_regs.sv",
  "rtl/top/tcm_event_counter.sv",
  "rtl/top/tcm_history_queue.sv",
  "rtl/top/tcm_pixel_dist.sv",
  "rtl/top/tcm_predictor.sv",
  "rtl/top/tcm_result_fmt.sv",
  "rtl/top/tcm_skid_buffer.sv",
  "rtl/top/tcm_top.sv",
  "tb/tcm_tb.sv",
]
plusargs = ["+test=held_results +seed=13"]

# PORT BUDGETS
# The partition's own budgets, derived from the top's floorplan in the
# specification (section Budgets). Shift mode gives every port 30% of scan_clk.
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["pix_valid", "pix_kind", "pix_data*", "res_ready", "cfg_width*"]
modes = ["func"]
input_ns = [0.0, 0.30]

[[timing.port]]
name = ["pix_ready"]
modes = ["func"]
output_ns = [0.0, 0.40]

[[timing.port]]
name = ["core_rst_n", "res_valid", "res_data*"]
modes = ["func"]
input_ns = [0.0, 0.25]
output_ns = [0.0, 0.25]

[[timing.port]]
name = ["pmv_valid", "pmv_x*", "pmv_y*"]
modes = ["func"]
input_ns = [0.0, 0.20]

[[timing.port]]
name = ["scan_en", "scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "*"
input_ns = [0.0, 0.15]
output_ns = [0.0, 0.15]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after placement"
