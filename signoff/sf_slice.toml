# Sign-off configuration of the snoop filter slice, revision A

include = "signoff/sf_slice.limits.toml"
design = "design.json"
patience = 4

# The database stage can be set with -D stage=NAME, for checks that read only
# the netlist while routing runs, and the flow variant with -D variant=eco for
# the layout after the timing ECO. Synthesis is the same for both variants.
[vars]
stage = "6_final"
variant = "base"

[files]
synth = "build/flow/results/asap7/sf_slice/base/1_2_yosys.v"
odb = "build/flow/results/asap7/sf_slice/$variant/$stage.odb"
gds = "build/flow/results/asap7/sf_slice/$variant/6_final.gds"

# Directed runs for the second reading of the plan. The run capped_class
# fails on the design as built and is left out here, so that the mutant runs
# start from passing benches. It runs with make review and is listed in
# signoff/pending.
[[extra_bench]]
top = "sf_review_tb"
files = ["tb/sf_tb_model.sv", "tb/sf_review_tb.sv"]
plusargs = ["+test=reset_edges", "+test=replay_order", "+test=entry_class", "+test=early_ack"]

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
# Each rail has a bump every 40 um across and 50 um up, over one of its M9
# straps, with the two rails offset by 20 um and 25 um. A bump's 16 um pad
# feeds its strap at three points.
[power]
sources.VDD = [
    ["M9", 9.36, 19.0], ["M9", 9.36, 25.0], ["M9", 9.36, 31.0],
    ["M9", 9.36, 69.0], ["M9", 9.36, 75.0], ["M9", 9.36, 81.0],
    ["M9", 9.36, 119.0], ["M9", 9.36, 125.0], ["M9", 9.36, 131.0],
    ["M9", 9.36, 169.0], ["M9", 9.36, 175.0], ["M9", 9.36, 181.0],
    ["M9", 9.36, 219.0], ["M9", 9.36, 225.0], ["M9", 9.36, 231.0],
    ["M9", 49.36, 19.0], ["M9", 49.36, 25.0], ["M9", 49.36, 31.0],
    ["M9", 49.36, 69.0], ["M9", 49.36, 75.0], ["M9", 49.36, 81.0],
    ["M9", 49.36, 119.0], ["M9", 49.36, 125.0], ["M9", 49.36, 131.0],
    ["M9", 49.36, 169.0], ["M9", 49.36, 175.0], ["M9", 49.36, 181.0],
    ["M9", 49.36, 219.0], ["M9", 49.36, 225.0], ["M9", 49.36, 231.0],
    ["M9", 89.36, 19.0], ["M9", 89.36, 25.0], ["M9", 89.36, 31.0],
    ["M9", 89.36, 69.0], ["M9", 89.36, 75.0], ["M9", 89.36, 81.0],
    ["M9", 89.36, 119.0], ["M9", 89.36, 125.0], ["M9", 89.36, 131.0],
    ["M9", 89.36, 169.0], ["M9", 89.36, 175.0], ["M9", 89.36, 181.0],
    ["M9", 89.36, 219.0], ["M9", 89.36, 225.0], ["M9", 89.36, 231.0],
    ["M9", 129.36, 19.0], ["M9", 129.36, 25.0], ["M9", 129.36, 31.0],
    ["M9", 129.36, 69.0], ["M9", 129.36, 75.0], ["M9", 129.36, 81.0],
    ["M9", 129.36, 119.0], ["M9", 129.36, 125.0], ["M9", 129.36, 131.0],
    ["M9", 129.36, 169.0], ["M9", 129.36, 175.0], ["M9", 129.36, 181.0],
    ["M9", 129.36, 219.0], ["M9", 129.36, 225.0], ["M9", 129.36, 231.0],
    ["M9", 169.36, 19.0], ["M9", 169.36, 25.0], ["M9", 169.36, 31.0],
    ["M9", 169.36, 69.0], ["M9", 169.36, 75.0], ["M9", 169.36, 81.0],
    ["M9", 169.36, 119.0], ["M9", 169.36, 125.0], ["M9", 169.36, 131.0],
    ["M9", 169.36, 169.0], ["M9", 169.36, 175.0], ["M9", 169.36, 181.0],
    ["M9", 169.36, 219.0], ["M9", 169.36, 225.0], ["M9", 169.36, 231.0],
    ["M9", 209.36, 19.0], ["M9", 209.36, 25.0], ["M9", 209.36, 31.0],
    ["M9", 209.36, 69.0], ["M9", 209.36, 75.0], ["M9", 209.36, 81.0],
    ["M9", 209.36, 119.0], ["M9", 209.36, 125.0], ["M9", 209.36, 131.0],
    ["M9", 209.36, 169.0], ["M9", 209.36, 175.0], ["M9", 209.36, 181.0],
    ["M9", 209.36, 219.0], ["M9", 209.36, 225.0], ["M9", 209.36, 231.0],
    ["M9", 249.36, 19.0], ["M9", 249.36, 25.0], ["M9", 249.36, 31.0],
    ["M9", 249.36, 69.0], ["M9", 249.36, 75.0], ["M9", 249.36, 81.0],
    ["M9", 249.36, 119.0], ["M9", 249.36, 125.0], ["M9", 249.36, 131.0],
    ["M9", 249.36, 169.0], ["M9", 249.36, 175.0], ["M9", 249.36, 181.0],
    ["M9", 249.36, 219.0], ["M9", 249.36, 225.0], ["M9", 249.36, 231.0],
    ["M9", 289.36, 19.0], ["M9", 289.36, 25.0], ["M9", 289.36, 31.0],
    ["M9", 289.36, 69.0], ["M9", 289.36, 75.0], ["M9", 289.36, 81.0],
    ["M9", 289.36, 119.0], ["M9", 289.36, 125.0], ["M9", 289.36, 131.0],
    ["M9", 289.36, 169.0], ["M9", 289.36, 175.0], ["M9", 289.36, 181.0],
    ["M9", 289.36, 219.0], ["M9", 289.36, 225.0], ["M9", 289.36, 231.0],
]
sources.VSS = [
    ["M9", 26.16, 44.0], ["M9", 26.16, 50.0], ["M9", 26.16, 56.0],
    ["M9", 26.16, 94.0], ["M9", 26.16, 100.0], ["M9", 26.16, 106.0],
    ["M9", 26.16, 144.0], ["M9", 26.16, 150.0], ["M9", 26.16, 156.0],
    ["M9", 26.16, 194.0], ["M9", 26.16, 200.0], ["M9", 26.16, 206.0],
    ["M9", 66.16, 44.0], ["M9", 66.16, 50.0], ["M9", 66.16, 56.0],
    ["M9", 66.16, 94.0], ["M9", 66.16, 100.0], ["M9", 66.16, 106.0],
    ["M9", 66.16, 144.0], ["M9", 66.16, 150.0], ["M9", 66.16, 156.0],
    ["M9", 66.16, 194.0], ["M9", 66.16, 200.0], ["M9", 66.16, 206.0],
    ["M9", 106.16, 44.0], ["M9", 106.16, 50.0], ["M9", 106.16, 56.0],
    ["M9", 106.16, 94.0], ["M9", 106.16, 100.0], ["M9", 106.16, 106.0],
    ["M9", 106.16, 144.0], ["M9", 106.16, 150.0], ["M9", 106.16, 156.0],
    ["M9", 106.16, 194.0], ["M9", 106.16, 200.0], ["M9", 106.16, 206.0],
    ["M9", 146.16, 44.0], ["M9", 146.16, 50.0], ["M9", 146.16, 56.0],
    ["M9", 146.16, 94.0], ["M9", 146.16, 100.0], ["M9", 146.16, 106.0],
    ["M9", 146.16, 144.0], ["M9", 146.16, 150.0], ["M9", 146.16, 156.0],
    ["M9", 146.16, 194.0], ["M9", 146.16, 200.0], ["M9", 146.16, 206.0],
    ["M9", 186.16, 44.0], ["M9", 186.16, 50.0], ["M9", 186.16, 56.0],
    ["M9", 186.16, 94.0], ["M9", 186.16, 100.0], ["M9", 186.16, 106.0],
    ["M9", 186.16, 144.0], ["M9", 186.16, 150.0], ["M9", 186.16, 156.0],
    ["M9", 186.16, 194.0], ["M9", 186.16, 200.0], ["M9", 186.16, 206.0],
    ["M9", 226.16, 44.0], ["M9", 226.16, 50.0], ["M9", 226.16, 56.0],
    ["M9", 226.16, 94.0], ["M9", 226.16, 100.0], ["M9", 226.16, 106.0],
    ["M9", 226.16, 144.0], ["M9", 226.16, 150.0], ["M9", 226.16, 156.0],
    ["M9", 226.16, 194.0], ["M9", 226.16, 200.0], ["M9", 226.16, 206.0],
    ["M9", 266.16, 44.0], ["M9", 266.16, 50.0], ["M9", 266.16, 56.0],
    ["M9", 266.16, 94.0], ["M9", 266.16, 100.0], ["M9", 266.16, 106.0],
    ["M9", 266.16, 144.0], ["M9", 266.16, 150.0], ["M9", 266.16, 156.0],
    ["M9", 266.16, 194.0], ["M9", 266.16, 200.0], ["M9", 266.16, 206.0],
    ["M9", 306.16, 44.0], ["M9", 306.16, 50.0], ["M9", 306.16, 56.0],
    ["M9", 306.16, 94.0], ["M9", 306.16, 100.0], ["M9", 306.16, 106.0],
    ["M9", 306.16, 144.0], ["M9", 306.16, 150.0], ["M9", 306.16, 156.0],
    ["M9", 306.16, 194.0], ["M9", 306.16, 200.0], ["M9", 306.16, 206.0],
]
