include = "signoff/vsr.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/vsr/results/asap7/vsr/base/1_2_yosys.v"
odb = "build/flow/vsr/results/asap7/vsr/base/6_final.odb"
gds = "build/flow/vsr/results/asap7/vsr/base/6_final.gds"

# Power over the workload's measured window
[power]
from_ns = "window_from_ns"
to_ns = "window_to_ns"

[[mode]]
name = "func"
sdc = ["flow/top/vsr.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/top/vsr.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/fakeregfile_128x64.sv"]

[[macro]]
name = "vsr_tile"
lef = "build/flow/vsr_tile/views/vsr_tile.lef"
gds = "build/flow/vsr_tile/views/vsr_tile.gds"
lib = { slow = "build/flow/vsr_tile/views/vsr_tile_slow.lib", typical = "build/flow/vsr_tile/views/vsr_tile_typical.lib", fast = "build/flow/vsr_tile/views/vsr_tile_fast.lib" }

# Scan ports are static in functional mode
[[timing.port]]
name = ["scan_en", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.27]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.27]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped and stitched by the flow after synthesis"
