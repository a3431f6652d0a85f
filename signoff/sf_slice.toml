# Sign-off configuration of the snoop filter slice, revision A

include = ["signoff/sf_slice.targets.toml", "signoff/sf_slice.limits.toml"]
design = "design.json"
patience = 4

# The layout is the timing ECO's result (flow variant eco), which make signoff
# builds from the routed layout (variant base). -D variant=base judges the
# routed layout before the ECO, and -D stage=NAME an earlier database of that
# variant, for checks that read only the netlist while routing runs.
# Synthesis is the same for both variants.
[vars]
stage = "6_final"
variant = "eco"

[files]
synth = "build/flow/results/asap7/sf_slice/base/1_2_yosys.v"
odb = "build/flow/results/asap7/sf_slice/$variant/$stage.odb"
gds = "build/flow/results/asap7/sf_slice/$variant/6_final.gds"

# Directed runs for the second reading of the plan and the review of the class stop
[[extra_bench]]
top = "sf_review_tb"
files = ["tb/sf_tb_model.sv", "tb/sf_review_tb.sv"]
plusargs = ["+test=reset_edges", "+test=replay_order", "+test=entry_class", "+test=early_ack",
            "+test=repark_held", "+test=park_wake", "+test=halving_class3",
            "+test=capped_class", "+test=capped_ignore", "+test=behind_s3"]

# Directed runs for requests to lines held for a throttled class
[[extra_bench]]
top = "sf_class_stop_tb"
files = ["tb/sf_tb_model.sv", "tests/sf_class_stop_tb.sv"]
plusargs = ["+test=held_line_query", "+test=capped_shared_sets", "+test=free_send_token",
            "+test=waiter_slots", "+test=age_order"]

# Directed runs for reads that wait for their class cap
[[extra_bench]]
top = "sf_class_wait_tb"
files = ["tb/sf_tb_model.sv", "tests/sf_class_wait_tb.sv"]
plusargs = ["+test=cap_wait_query", "+test=map_writes_fill", "+test=hold_across_classes",
            "+test=one_send_per_wait", "+test=busy_port", "+test=older_waiters", "+test=ignore_stop"]

# Own behavioural models with plain overwrite
[[macro]]
name = "fakeram_256x128"
model = ["tb/sram/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/sram/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/sram/fakeram7_64x256.v"]

[[mode]]
name = "func"
sdc = ["constraints/sf_slice.sdc"]
vars = { SF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/sf_slice.sdc"]
vars = { SF_MODE = "shift" }

[[mode]]
name = "capture"
sdc = ["constraints/sf_slice.sdc"]
vars = { SF_MODE = "capture" }

# Scan capture at the shift rate
[[timing.clock]]
name = "clk"
modes = ["capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

[[timing.port]]
name = "*"
modes = ["capture"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into chains after placement"

[[allow]]
what = "constant_output"
names = ["bi_id[5]"]
reason = "bi_id[5:0] is the tracker index, and TRACKER_DEPTH = 32 leaves bit 5 at 0"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "ctl_rst_n"]
modes = ["func"]
reason = "each reset port is sampled on both edges by a two-register synchronizer on clk; ctl_clk is divided from clk and stops during the control reset, so its registers are released from clk as well"

[[crossing]]
scheme = "other"
from = ["rst_n", "ctl_rst_n"]
modes = ["shift", "capture"]
reason = "test mode bypasses the reset synchronizers, so each reset port reaches the synchronous reset logic of its registers directly, and the scan multiplexers bypass that logic during shift"

# Supply bumps
# Written by scripts/bump_sources.tcl (make bumps) from the grid's M9 straps.
# Each rail has a bump every 40 um across and 50 um up, the two rails offset
# by 20 um and 25 um. A bump's 16 um pad feeds each M9 strap of its rail
# that lies under it, at three points 6 um apart.
[power]
sources.VDD = [
    ["M9", 7.160, 19.0],
    ["M9", 7.160, 25.0],
    ["M9", 7.160, 31.0],
    ["M9", 13.160, 19.0],
    ["M9", 13.160, 25.0],
    ["M9", 13.160, 31.0],
    ["M9", 7.160, 69.0],
    ["M9", 7.160, 75.0],
    ["M9", 7.160, 81.0],
    ["M9", 13.160, 69.0],
    ["M9", 13.160, 75.0],
    ["M9", 13.160, 81.0],
    ["M9", 7.160, 119.0],
    ["M9", 7.160, 125.0],
    ["M9", 7.160, 131.0],
    ["M9", 13.160, 119.0],
    ["M9", 13.160, 125.0],
    ["M9", 13.160, 131.0],
    ["M9", 7.160, 169.0],
    ["M9", 7.160, 175.0],
    ["M9", 7.160, 181.0],
    ["M9", 13.160, 169.0],
    ["M9", 13.160, 175.0],
    ["M9", 13.160, 181.0],
    ["M9", 7.160, 219.0],
    ["M9", 7.160, 225.0],
    ["M9", 7.160, 231.0],
    ["M9", 13.160, 219.0],
    ["M9", 13.160, 225.0],
    ["M9", 13.160, 231.0],
    ["M9", 43.160, 19.0],
    ["M9", 43.160, 25.0],
    ["M9", 43.160, 31.0],
    ["M9", 49.160, 19.0],
    ["M9", 49.160, 25.0],
    ["M9", 49.160, 31.0],
    ["M9", 55.160, 19.0],
    ["M9", 55.160, 25.0],
    ["M9", 55.160, 31.0],
    ["M9", 43.160, 69.0],
    ["M9", 43.160, 75.0],
    ["M9", 43.160, 81.0],
    ["M9", 49.160, 69.0],
    ["M9", 49.160, 75.0],
    ["M9", 49.160, 81.0],
    ["M9", 55.160, 69.0],
    ["M9", 55.160, 75.0],
    ["M9", 55.160, 81.0],
    ["M9", 43.160, 119.0],
    ["M9", 43.160, 125.0],
    ["M9", 43.160, 131.0],
    ["M9", 49.160, 119.0],
    ["M9", 49.160, 125.0],
    ["M9", 49.160, 131.0],
    ["M9", 55.160, 119.0],
    ["M9", 55.160, 125.0],
    ["M9", 55.160, 131.0],
    ["M9", 43.160, 169.0],
    ["M9", 43.160, 175.0],
    ["M9", 43.160, 181.0],
    ["M9", 49.160, 169.0],
    ["M9", 49.160, 175.0],
    ["M9", 49.160, 181.0],
    ["M9", 55.160, 169.0],
    ["M9", 55.160, 175.0],
    ["M9", 55.160, 181.0],
    ["M9", 43.160, 219.0],
    ["M9", 43.160, 225.0],
    ["M9", 43.160, 231.0],
    ["M9", 49.160, 219.0],
    ["M9", 49.160, 225.0],
    ["M9", 49.160, 231.0],
    ["M9", 55.160, 219.0],
    ["M9", 55.160, 225.0],
    ["M9", 55.160, 231.0],
    ["M9", 85.160, 19.0],
    ["M9", 85.160, 25.0],
    ["M9", 85.160, 31.0],
    ["M9", 91.160, 19.0],
    ["M9", 91.160, 25.0],
    ["M9", 91.160, 31.0],
    ["M9", 85.160, 69.0],
    ["M9", 85.160, 75.0],
    ["M9", 85.160, 81.0],
    ["M9", 91.160, 69.0],
    ["M9", 91.160, 75.0],
    ["M9", 91.160, 81.0],
    ["M9", 85.160, 119.0],
    ["M9", 85.160, 125.0],
    ["M9", 85.160, 131.0],
    ["M9", 91.160, 119.0],
    ["M9", 91.160, 125.0],
    ["M9", 91.160, 131.0],
    ["M9", 85.160, 169.0],
    ["M9", 85.160, 175.0],
    ["M9", 85.160, 181.0],
    ["M9", 91.160, 169.0],
    ["M9", 91.160, 175.0],
    ["M9", 91.160, 181.0],
    ["M9", 85.160, 219.0],
    ["M9", 85.160, 225.0],
    ["M9", 85.160, 231.0],
    ["M9", 91.160, 219.0],
    ["M9", 91.160, 225.0],
    ["M9", 91.160, 231.0],
    ["M9", 127.160, 19.0],
    ["M9", 127.160, 25.0],
    ["M9", 127.160, 31.0],
    ["M9", 133.160, 19.0],
    ["M9", 133.160, 25.0],
    ["M9", 133.160, 31.0],
    ["M9", 127.160, 69.0],
    ["M9", 127.160, 75.0],
    ["M9", 127.160, 81.0],
    ["M9", 133.160, 69.0],
    ["M9", 133.160, 75.0],
    ["M9", 133.160, 81.0],
    ["M9", 127.160, 119.0],
    ["M9", 127.160, 125.0],
    ["M9", 127.160, 131.0],
    ["M9", 133.160, 119.0],
    ["M9", 133.160, 125.0],
    ["M9", 133.160, 131.0],
    ["M9", 127.160, 169.0],
    ["M9", 127.160, 175.0],
    ["M9", 127.160, 181.0],
    ["M9", 133.160, 169.0],
    ["M9", 133.160, 175.0],
    ["M9", 133.160, 181.0],
    ["M9", 127.160, 219.0],
    ["M9", 127.160, 225.0],
    ["M9", 127.160, 231.0],
    ["M9", 133.160, 219.0],
    ["M9", 133.160, 225.0],
    ["M9", 133.160, 231.0],
    ["M9", 163.160, 19.0],
    ["M9", 163.160, 25.0],
    ["M9", 163.160, 31.0],
    ["M9", 169.160, 19.0],
    ["M9", 169.160, 25.0],
    ["M9", 169.160, 31.0],
    ["M9", 175.160, 19.0],
    ["M9", 175.160, 25.0],
    ["M9", 175.160, 31.0],
    ["M9", 163.160, 69.0],
    ["M9", 163.160, 75.0],
    ["M9", 163.160, 81.0],
    ["M9", 169.160, 69.0],
    ["M9", 169.160, 75.0],
    ["M9", 169.160, 81.0],
    ["M9", 175.160, 69.0],
    ["M9", 175.160, 75.0],
    ["M9", 175.160, 81.0],
    ["M9", 163.160, 119.0],
    ["M9", 163.160, 125.0],
    ["M9", 163.160, 131.0],
    ["M9", 169.160, 119.0],
    ["M9", 169.160, 125.0],
    ["M9", 169.160, 131.0],
    ["M9", 175.160, 119.0],
    ["M9", 175.160, 125.0],
    ["M9", 175.160, 131.0],
    ["M9", 163.160, 169.0],
    ["M9", 163.160, 175.0],
    ["M9", 163.160, 181.0],
    ["M9", 169.160, 169.0],
    ["M9", 169.160, 175.0],
    ["M9", 169.160, 181.0],
    ["M9", 175.160, 169.0],
    ["M9", 175.160, 175.0],
    ["M9", 175.160, 181.0],
    ["M9", 163.160, 219.0],
    ["M9", 163.160, 225.0],
    ["M9", 163.160, 231.0],
    ["M9", 169.160, 219.0],
    ["M9", 169.160, 225.0],
    ["M9", 169.160, 231.0],
    ["M9", 175.160, 219.0],
    ["M9", 175.160, 225.0],
    ["M9", 175.160, 231.0],
    ["M9", 205.160, 19.0],
    ["M9", 205.160, 25.0],
    ["M9", 205.160, 31.0],
    ["M9", 211.160, 19.0],
    ["M9", 211.160, 25.0],
    ["M9", 211.160, 31.0],
    ["M9", 205.160, 69.0],
    ["M9", 205.160, 75.0],
    ["M9", 205.160, 81.0],
    ["M9", 211.160, 69.0],
    ["M9", 211.160, 75.0],
    ["M9", 211.160, 81.0],
    ["M9", 205.160, 119.0],
    ["M9", 205.160, 125.0],
    ["M9", 205.160, 131.0],
    ["M9", 211.160, 119.0],
    ["M9", 211.160, 125.0],
    ["M9", 211.160, 131.0],
    ["M9", 205.160, 169.0],
    ["M9", 205.160, 175.0],
    ["M9", 205.160, 181.0],
    ["M9", 211.160, 169.0],
    ["M9", 211.160, 175.0],
    ["M9", 211.160, 181.0],
    ["M9", 205.160, 219.0],
    ["M9", 205.160, 225.0],
    ["M9", 205.160, 231.0],
    ["M9", 211.160, 219.0],
    ["M9", 211.160, 225.0],
    ["M9", 211.160, 231.0],
    ["M9", 247.160, 19.0],
    ["M9", 247.160, 25.0],
    ["M9", 247.160, 31.0],
    ["M9", 253.160, 19.0],
    ["M9", 253.160, 25.0],
    ["M9", 253.160, 31.0],
    ["M9", 247.160, 69.0],
    ["M9", 247.160, 75.0],
    ["M9", 247.160, 81.0],
    ["M9", 253.160, 69.0],
    ["M9", 253.160, 75.0],
    ["M9", 253.160, 81.0],
    ["M9", 247.160, 119.0],
    ["M9", 247.160, 125.0],
    ["M9", 247.160, 131.0],
    ["M9", 253.160, 119.0],
    ["M9", 253.160, 125.0],
    ["M9", 253.160, 131.0],
    ["M9", 247.160, 169.0],
    ["M9", 247.160, 175.0],
    ["M9", 247.160, 181.0],
    ["M9", 253.160, 169.0],
    ["M9", 253.160, 175.0],
    ["M9", 253.160, 181.0],
    ["M9", 247.160, 219.0],
    ["M9", 247.160, 225.0],
    ["M9", 247.160, 231.0],
    ["M9", 253.160, 219.0],
    ["M9", 253.160, 225.0],
    ["M9", 253.160, 231.0],
    ["M9", 283.160, 19.0],
    ["M9", 283.160, 25.0],
    ["M9", 283.160, 31.0],
    ["M9", 289.160, 19.0],
    ["M9", 289.160, 25.0],
    ["M9", 289.160, 31.0],
    ["M9", 295.160, 19.0],
    ["M9", 295.160, 25.0],
    ["M9", 295.160, 31.0],
    ["M9", 283.160, 69.0],
    ["M9", 283.160, 75.0],
    ["M9", 283.160, 81.0],
    ["M9", 289.160, 69.0],
    ["M9", 289.160, 75.0],
    ["M9", 289.160, 81.0],
    ["M9", 295.160, 69.0],
    ["M9", 295.160, 75.0],
    ["M9", 295.160, 81.0],
    ["M9", 283.160, 119.0],
    ["M9", 283.160, 125.0],
    ["M9", 283.160, 131.0],
    ["M9", 289.160, 119.0],
    ["M9", 289.160, 125.0],
    ["M9", 289.160, 131.0],
    ["M9", 295.160, 119.0],
    ["M9", 295.160, 125.0],
    ["M9", 295.160, 131.0],
    ["M9", 283.160, 169.0],
    ["M9", 283.160, 175.0],
    ["M9", 283.160, 181.0],
    ["M9", 289.160, 169.0],
    ["M9", 289.160, 175.0],
    ["M9", 289.160, 181.0],
    ["M9", 295.160, 169.0],
    ["M9", 295.160, 175.0],
    ["M9", 295.160, 181.0],
    ["M9", 283.160, 219.0],
    ["M9", 283.160, 225.0],
    ["M9", 283.160, 231.0],
    ["M9", 289.160, 219.0],
    ["M9", 289.160, 225.0],
    ["M9", 289.160, 231.0],
    ["M9", 295.160, 219.0],
    ["M9", 295.160, 225.0],
    ["M9", 295.160, 231.0],
]
sources.VSS = [
    ["M9", 28.160, 6.0],
    ["M9", 34.160, 6.0],
    ["M9", 28.160, 44.0],
    ["M9", 28.160, 50.0],
    ["M9", 28.160, 56.0],
    ["M9", 34.160, 44.0],
    ["M9", 34.160, 50.0],
    ["M9", 34.160, 56.0],
    ["M9", 28.160, 94.0],
    ["M9", 28.160, 100.0],
    ["M9", 28.160, 106.0],
    ["M9", 34.160, 94.0],
    ["M9", 34.160, 100.0],
    ["M9", 34.160, 106.0],
    ["M9", 28.160, 144.0],
    ["M9", 28.160, 150.0],
    ["M9", 28.160, 156.0],
    ["M9", 34.160, 144.0],
    ["M9", 34.160, 150.0],
    ["M9", 34.160, 156.0],
    ["M9", 28.160, 194.0],
    ["M9", 28.160, 200.0],
    ["M9", 28.160, 206.0],
    ["M9", 34.160, 194.0],
    ["M9", 34.160, 200.0],
    ["M9", 34.160, 206.0],
    ["M9", 64.160, 6.0],
    ["M9", 70.160, 6.0],
    ["M9", 76.160, 6.0],
    ["M9", 64.160, 44.0],
    ["M9", 64.160, 50.0],
    ["M9", 64.160, 56.0],
    ["M9", 70.160, 44.0],
    ["M9", 70.160, 50.0],
    ["M9", 70.160, 56.0],
    ["M9", 76.160, 44.0],
    ["M9", 76.160, 50.0],
    ["M9", 76.160, 56.0],
    ["M9", 64.160, 94.0],
    ["M9", 64.160, 100.0],
    ["M9", 64.160, 106.0],
    ["M9", 70.160, 94.0],
    ["M9", 70.160, 100.0],
    ["M9", 70.160, 106.0],
    ["M9", 76.160, 94.0],
    ["M9", 76.160, 100.0],
    ["M9", 76.160, 106.0],
    ["M9", 64.160, 144.0],
    ["M9", 64.160, 150.0],
    ["M9", 64.160, 156.0],
    ["M9", 70.160, 144.0],
    ["M9", 70.160, 150.0],
    ["M9", 70.160, 156.0],
    ["M9", 76.160, 144.0],
    ["M9", 76.160, 150.0],
    ["M9", 76.160, 156.0],
    ["M9", 64.160, 194.0],
    ["M9", 64.160, 200.0],
    ["M9", 64.160, 206.0],
    ["M9", 70.160, 194.0],
    ["M9", 70.160, 200.0],
    ["M9", 70.160, 206.0],
    ["M9", 76.160, 194.0],
    ["M9", 76.160, 200.0],
    ["M9", 76.160, 206.0],
    ["M9", 106.160, 6.0],
    ["M9", 112.160, 6.0],
    ["M9", 106.160, 44.0],
    ["M9", 106.160, 50.0],
    ["M9", 106.160, 56.0],
    ["M9", 112.160, 44.0],
    ["M9", 112.160, 50.0],
    ["M9", 112.160, 56.0],
    ["M9", 106.160, 94.0],
    ["M9", 106.160, 100.0],
    ["M9", 106.160, 106.0],
    ["M9", 112.160, 94.0],
    ["M9", 112.160, 100.0],
    ["M9", 112.160, 106.0],
    ["M9", 106.160, 144.0],
    ["M9", 106.160, 150.0],
    ["M9", 106.160, 156.0],
    ["M9", 112.160, 144.0],
    ["M9", 112.160, 150.0],
    ["M9", 112.160, 156.0],
    ["M9", 106.160, 194.0],
    ["M9", 106.160, 200.0],
    ["M9", 106.160, 206.0],
    ["M9", 112.160, 194.0],
    ["M9", 112.160, 200.0],
    ["M9", 112.160, 206.0],
    ["M9", 148.160, 6.0],
    ["M9", 154.160, 6.0],
    ["M9", 148.160, 44.0],
    ["M9", 148.160, 50.0],
    ["M9", 148.160, 56.0],
    ["M9", 154.160, 44.0],
    ["M9", 154.160, 50.0],
    ["M9", 154.160, 56.0],
    ["M9", 148.160, 94.0],
    ["M9", 148.160, 100.0],
    ["M9", 148.160, 106.0],
    ["M9", 154.160, 94.0],
    ["M9", 154.160, 100.0],
    ["M9", 154.160, 106.0],
    ["M9", 148.160, 144.0],
    ["M9", 148.160, 150.0],
    ["M9", 148.160, 156.0],
    ["M9", 154.160, 144.0],
    ["M9", 154.160, 150.0],
    ["M9", 154.160, 156.0],
    ["M9", 148.160, 194.0],
    ["M9", 148.160, 200.0],
    ["M9", 148.160, 206.0],
    ["M9", 154.160, 194.0],
    ["M9", 154.160, 200.0],
    ["M9", 154.160, 206.0],
    ["M9", 184.160, 6.0],
    ["M9", 190.160, 6.0],
    ["M9", 196.160, 6.0],
    ["M9", 184.160, 44.0],
    ["M9", 184.160, 50.0],
    ["M9", 184.160, 56.0],
    ["M9", 190.160, 44.0],
    ["M9", 190.160, 50.0],
    ["M9", 190.160, 56.0],
    ["M9", 196.160, 44.0],
    ["M9", 196.160, 50.0],
    ["M9", 196.160, 56.0],
    ["M9", 184.160, 94.0],
    ["M9", 184.160, 100.0],
    ["M9", 184.160, 106.0],
    ["M9", 190.160, 94.0],
    ["M9", 190.160, 100.0],
    ["M9", 190.160, 106.0],
    ["M9", 196.160, 94.0],
    ["M9", 196.160, 100.0],
    ["M9", 196.160, 106.0],
    ["M9", 184.160, 144.0],
    ["M9", 184.160, 150.0],
    ["M9", 184.160, 156.0],
    ["M9", 190.160, 144.0],
    ["M9", 190.160, 150.0],
    ["M9", 190.160, 156.0],
    ["M9", 196.160, 144.0],
    ["M9", 196.160, 150.0],
    ["M9", 196.160, 156.0],
    ["M9", 184.160, 194.0],
    ["M9", 184.160, 200.0],
    ["M9", 184.160, 206.0],
    ["M9", 190.160, 194.0],
    ["M9", 190.160, 200.0],
    ["M9", 190.160, 206.0],
    ["M9", 196.160, 194.0],
    ["M9", 196.160, 200.0],
    ["M9", 196.160, 206.0],
    ["M9", 226.160, 6.0],
    ["M9", 232.160, 6.0],
    ["M9", 226.160, 44.0],
    ["M9", 226.160, 50.0],
    ["M9", 226.160, 56.0],
    ["M9", 232.160, 44.0],
    ["M9", 232.160, 50.0],
    ["M9", 232.160, 56.0],
    ["M9", 226.160, 94.0],
    ["M9", 226.160, 100.0],
    ["M9", 226.160, 106.0],
    ["M9", 232.160, 94.0],
    ["M9", 232.160, 100.0],
    ["M9", 232.160, 106.0],
    ["M9", 226.160, 144.0],
    ["M9", 226.160, 150.0],
    ["M9", 226.160, 156.0],
    ["M9", 232.160, 144.0],
    ["M9", 232.160, 150.0],
    ["M9", 232.160, 156.0],
    ["M9", 226.160, 194.0],
    ["M9", 226.160, 200.0],
    ["M9", 226.160, 206.0],
    ["M9", 232.160, 194.0],
    ["M9", 232.160, 200.0],
    ["M9", 232.160, 206.0],
    ["M9", 268.160, 6.0],
    ["M9", 274.160, 6.0],
    ["M9", 268.160, 44.0],
    ["M9", 268.160, 50.0],
    ["M9", 268.160, 56.0],
    ["M9", 274.160, 44.0],
    ["M9", 274.160, 50.0],
    ["M9", 274.160, 56.0],
    ["M9", 268.160, 94.0],
    ["M9", 268.160, 100.0],
    ["M9", 268.160, 106.0],
    ["M9", 274.160, 94.0],
    ["M9", 274.160, 100.0],
    ["M9", 274.160, 106.0],
    ["M9", 268.160, 144.0],
    ["M9", 268.160, 150.0],
    ["M9", 268.160, 156.0],
    ["M9", 274.160, 144.0],
    ["M9", 274.160, 150.0],
    ["M9", 274.160, 156.0],
    ["M9", 268.160, 194.0],
    ["M9", 268.160, 200.0],
    ["M9", 268.160, 206.0],
    ["M9", 274.160, 194.0],
    ["M9", 274.160, 200.0],
    ["M9", 274.160, 206.0],
    ["M9", 304.160, 6.0],
    ["M9", 310.160, 6.0],
    ["M9", 304.160, 44.0],
    ["M9", 304.160, 50.0],
    ["M9", 304.160, 56.0],
    ["M9", 310.160, 44.0],
    ["M9", 310.160, 50.0],
    ["M9", 310.160, 56.0],
    ["M9", 304.160, 94.0],
    ["M9", 304.160, 100.0],
    ["M9", 304.160, 106.0],
    ["M9", 310.160, 94.0],
    ["M9", 310.160, 100.0],
    ["M9", 310.160, 106.0],
    ["M9", 304.160, 144.0],
    ["M9", 304.160, 150.0],
    ["M9", 304.160, 156.0],
    ["M9", 310.160, 144.0],
    ["M9", 310.160, 150.0],
    ["M9", 310.160, 156.0],
    ["M9", 304.160, 194.0],
    ["M9", 304.160, 200.0],
    ["M9", 304.160, 206.0],
    ["M9", 310.160, 194.0],
    ["M9", 310.160, 200.0],
    ["M9", 310.160, 206.0],
]
