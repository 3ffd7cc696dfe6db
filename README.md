# Eskolaite-VSR

Eskolaite-VSR is the segmented scan and reduction unit of a long-vector
server processor, built in ASAP7 for 900 MHz. It takes 1,024-element FP32 or
INT32 vectors as 32-element chunks with a segment-start flag on each element,
and returns inclusive segmented scans, per-segment reductions or whole-vector
sums, bit-exact against a fixed order of association. The top level `vsr`
holds eight hardened `vsr_tile` partitions (four lanes each), sixteen
`fakeregfile_128x64` SRAMs, the feeders, the sequencer, the links between
tiles, the four-stage carry ring and the register block.

![Routed tile](runs/010-tile-routed.png)

The routed `vsr_tile` of run 010 (83.8 x 99.4 um), which passes `signoff`
whole.

## Targets and results

The figures below come from the runs named, whose records are in `runs/`,
made on commits `e63bb7b` to `4ce06dc`. The tile is routed and signed off.
The top is not routed yet, so its figures are from its clock tree and first
global route, with the tiles by their Liberty views.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Throughput | 32 elements a cycle | 32.0 | bench (`make test-bench`) |
| Lone scan (carry loop) | one chunk every 4 cycles | 4.00 cycles a chunk | bench |
| Bank read to result bus | at most 40 cycles | 27 | bench |
| Tile sign-off | `signoff` PASS | SIGNOFF PASS, setup +40.8 ps, hold +5.9 ps | run 010 |
| Top setup at SS | met | -30.0 ps after the clock tree (flow estimate) | run 011 |
| Top hold | met | -99.3 ps after the clock tree (flow estimate) | run 011 |
| Top routing | routed to M7, sign-off | global route overflows (8,009 after 25 iterations) | run 011 |
| Tile utilization | 58% | 58.3% placed, 64.2% routed (miss) | runs 007, 010 |
| Channels between tiles and rows | at most 12 um | 10.4 and 10.8 um | run 011 floorplan |
| SLVT share | at most 32% of cells | 0.58% tile (routed); top not routed | run 010 |
| Flip-flops behind clock gates | at least 90% | 99.5% tile, 96.9% top (placed) | `make check-targets` |
| Scan chains | at most 1,000 flip-flops, one clock | 6 of 845 or 846 a tile; 12 of 931 or 932 on `clk` and 1 of 90 on `reg_clk` at the top; every chain shifts | `make scan-shift-tile`, `scan-shift-vsr` |
| Idle power | at most 15% of full load | 3.2% (0.86 of 27.23 mW, one tile) | `make power-tile` |
| Partial-load power | at most 40% of full load | 44.1% (miss) | `make power-tile` |
| One lane per tile | reported | 90.4% | `make power-tile` |
| Static IR drop | 1% tile, 2% top | 0.46% tile; top not run | run 010 |
| Line and branch coverage | 90% | 100% and 99.0% top, 100% tile | `make test-coverage` |
| Mutants | 26 of 30, 14 of 20 | 24 of 30 (miss, listed), 20 of 20 | `make test-mutants` |
| Cells | about 222,000 | 8 x 33,672 + 33,788 = 303,164 synthesized | runs 007, 011 |

## Status

The RTL is frozen (see the specification). The tile runs from RTL to GDS
with `make tile-views`, and `signoff run signoff/vsr_tile.toml` passes whole
(run 010, recorded in `runs/signoff.csv`). The top runs through its clock
tree, and its first global route overflows, so the top has no GDS and no
whole sign-off run. `signoff/pending` lists every open item with its figure.

Open:

- Top routing. The tiles' abstracts block M1 to M6 and M7 runs vertically,
  so no top-level net can run east or west over a tile, and the channels
  around tile 4 overflow (run 011). The planned fix gives the top M6 over
  the tiles and widens the row channel to 12 um.
- Top clock tree. Registers sit between 647 and 813 ps of latency. Some
  element-bus input registers lie 110 ps after the mean, which leaves hold
  misses of about 100 ps at the bus and fails the port clock window. A
  second top run (run 012, with M6 opened over the tiles) placed at
  -136.9 ps on the path from `res_ready` to `res_valid` and needed 11,024
  hold buffers after the tree, which stopped it (RSZ-0060).
- Partial-load power is 44.1% of full load at `LANE_ENABLE` = 0x000000FF,
  because a tile with no enabled lane still clocks its fix-up stages and
  tree links.
- Mutants: 24 of 30 over all modules (bar 26). The six survivors cannot be
  reached from the ports, and `signoff` did not try them for equivalence
  ("the design is too large"), so the row in `signoff/pending` starts with
  `tool:`. Its reason gives the structural cause of each.
- Cells: about 303,000 against the requirement's estimate of 222,000.
  `LANES` = 2 would come nearer but halves the throughput, so `LANES` stays 4.
- Not run: flat timing on extracted parasitics, the top's scan shift on its
  routed netlist, its IR drop and every top-level layout check.

## Tools

The project needs these tools on the path:

- `signoff`, the installed sign-off command, which judges every level.
  Only its SIGNOFF PASS counts as signed off.
- OpenROAD-flow-scripts (`$FLOW_HOME`) with OpenROAD and Yosys (with
  `read_slang`), and the ASAP7 platform that it ships.
- Verilator 5 and Icarus Verilog 13.
- Python 3 with pytest, and KLayout for pictures.

## Use

    make ci                 # the test command: model tests, four-state check,
                            # lock, design and bench at both levels, coverage,
                            # mutants, tile flow through global placement with
                            # its checks, and signoff --early at both levels
    make tile-views         # tile from RTL to GDS and its views (build/flow/vsr_tile)
    make top-grt            # top from RTL to global route (build/flow/vsr)
    make top-final          # top to GDS
    make -k signoff         # both levels to GDS and signoff run on each
    make scan-shift-tile scan-shift-vsr    # shift every scan chain
    make power-tile         # power at full load, idle and partial load
    make flat-sta           # flat timing of the top with all tiles
    make check-targets      # targets that signoff does not measure

`build/` holds every result and is never committed. A flow stage is redone
when the content of its inputs changes. `make -k signoff` stops at the top's
detailed route today, since its global route overflows.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `vsr_pkg.sv` holds the sizes and pipeline edges |
| `tb/` | The top-level bench and the four-state check bench |
| `model/` | The bit-exact reference model and its tests |
| `tests/` | The vector generator and its vectors, the four-state check, and the scan and power benches |
| `scripts/` | Floorplan, scan, power, flat timing and target checks |
| `flow/` | ORFS configuration, constraints, floorplan, grid and hook scripts by level |
| `signoff/` | Sign-off configurations, the locked limits and the pending list |
| `doc/` | Specification, interface and design review |
| `runs/` | The table of runs and a record of each run that decided something |
