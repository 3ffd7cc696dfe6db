include = "signoff/vsr_tile.limits.toml"
design = "designs/vsr_tile.json"

[files]
synth = "build/flow/vsr_tile/results/asap7/vsr_tile/base/1_2_yosys.v"
odb = "build/flow/vsr_tile/results/asap7/vsr_tile/base/6_final.odb"
gds = "build/flow/vsr_tile/results/asap7/vsr_tile/base/6_final.gds"

# Power over the workload's measured window
[power]
from_ns = "window_from_ns"
to_ns = "window_to_ns"

[[mode]]
name = "func"
sdc = ["flow/tile/vsr_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/tile/vsr_tile.sdc"]

# Port budgets of the partition, from the links between tiles and the band
[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = ["tree_d*", "tree_prefix_*", "carry_*", "hold", "rst", "scan_en", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = ["tree_total_*", "tree_k*", "out_*", "scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.55]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped and stitched by the flow after synthesis"
