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

# The register port takes byte addresses of 32-bit words (interface, register
# port): bits 1:0 of reg_addr are not used.
[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "byte addresses of 32-bit registers: bits 1:0 are ignored (interface, register port)"

# Clock and reset crossings (specification, register block and resets)
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["core_reset.first"]
modes = ["func"]
reason = "the core reset port into its two-flop synchronizer on clk"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["reg_reset.first"]
modes = ["func"]
reason = "the register port's reset into its two-flop synchronizer on reg_clk"

[[crossing]]
scheme = "synchroniser"
from = ["registers.request_level", "registers.acknowledge_level", "registers.echo", "registers.reset_latched", "reg_rst"]
reason = "the four-phase handshake's request and acknowledge levels, the core reset's latch and its echo, and the register domain's reset, each through a two-flop synchronizer into the other domain"

[[crossing]]
scheme = "qualified"
from = ["registers.access_write", "registers.access_word", "registers.access_data"]
reason = "captured on reg_clk when the request is taken and held until the acknowledge returns; the core end uses them only while the synchronized request level is high"

[[crossing]]
scheme = "qualified"
from = ["registers.read_hold"]
to = ["registers.reg_rdata"]
reason = "held on clk while the acknowledge level is high; the register end loads it only when the synchronized acknowledge level rises"
