# Eskolaite-VSR

Eskolaite-VSR is the segmented scan and reduction unit of a long-vector
server processor, built in ASAP7 for 900 MHz. It takes 1,024-element FP32 or
INT32 vectors as 32-element chunks with a segment-start flag on each element,
and returns inclusive segmented scans, per-segment reductions or whole-vector
sums, bit-exact against a fixed order of association. The top level `vsr`
holds eight hardened `vsr_tile` partitions (four lanes each), sixteen
`fakeregfile_128x64` SRAMs, the feeders, the sequencer, the links between
tiles, the four-stage carry ring and the register block.

![Routed tile](runs/013-tile-m5.png)

The routed `vsr_tile` of run 013 (87.7 x 99.4 um, routed on M2 to M5),
which passes `signoff` whole.

## Targets and results

The figures below come from the runs named, whose records are in `runs/`:
the tile from run 018 (commit `5e4afb2`, the tile's inputs as in run 013,
which gave the same figures), the top from run 020 (commit `35f9d82`,
routed in detail) or run 019 (commit `a522352`, routed to GDS) as named,
and earlier runs where named. The tile is routed and signed off. The top's
timing figures below are the flow's, on extracted parasitics with the tiles
by their Liberty views.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Throughput | 32 elements a cycle | 32.0 | bench (`make test-bench`) |
| Lone scan (carry loop) | one chunk every 4 cycles | 4.00 cycles a chunk | bench |
| Bank read to result bus | at most 40 cycles | 27 | bench |
| Tile sign-off | `signoff` PASS | SIGNOFF PASS, setup +70.4 ps, hold +6.7 ps | runs 013, 018 |
| Top setup at SS | met | +18.5 ps on extracted parasitics before the fix-up (flow mode) | run 020 |
| Top hold | met | -5.9 ps (miss) on 66 endpoints before the fix-up (extracted parasitics, flow mode); run 019: -30.0 ps | run 020 |
| Top routing | routed to M7, sign-off | routed in detail on M2 to M7, 0 violations in the router (runs 019, 020); the sign-off's route check passes on run 019's final database | runs 019, 020 |
| Tile utilization | 58% | 58.0% placed, 64.2% routed (miss) | run 013 |
| Channels between tiles and rows | at most 12 um | 10.4 and 10.8 um | run 016 floorplan |
| Routing layers | tiles M1 to M6, top M7, M8 and M9 power | tile signals and supply up to M5; top signals on M2 to M7 (run 019) | `make check-targets` (tile), route log (top) |
| SLVT share | at most 32% of cells | 0.56% tile (routed); top 2,047 of 54,704 cells (3.7%, run 019, fix-up log) | `make check-targets` |
| Flip-flops behind clock gates | at least 90% | 98.5% tile (routed), 96.9% top (placed, run 011) | `make check-targets` |
| Scan chains | at most 1,000 flip-flops, one clock | 6 of 859 or 860 a tile, every chain shifts on the routed netlist; top: all 61 chains shift on the netlist of run 016 after global route | `make scan-shift-tile`, `scan-shift-vsr` |
| Idle power | at most 15% of full load | 3.5% (0.97 of 28.01 mW, one tile) | `make power-tile`, run 013 |
| Partial-load power | at most 40% of full load | 14.4% (4.04 mW) | `make power-tile`, run 013 |
| One lane per tile | reported | 72.7% (20.36 mW) | `make power-tile`, run 013 |
| Static IR drop | 1% tile, 2% top | 0.36% tile; top 5.7% with the tiles' current at sign-off (miss, run 019); run 020's grid, tried on run 019's placed top: 9.7 mV (1.5% of 0.63 V) in the flow's analysis at SS | runs 013, 019, 020 |
| Line and branch coverage | 90% | 100% and 99.0% top, 100% tile | `make test-coverage` |
| Mutants | 26 of 30, 14 of 20 | 24 of 30 (miss, listed), 20 of 20 | `make test-mutants` |
| Cells | about 222,000 | 8 x 35,727 + 33,797 = 319,613 synthesized | runs 013, 014 |

## Status

The RTL is frozen (see the specification, which lists the two changes made
since, each with the report that called for it). The tile runs from RTL to
GDS with `make tile-views`, and `signoff run signoff/vsr_tile.toml` passes
whole (runs 013 and 018, recorded in `runs/signoff.csv`). The top runs from
RTL to GDS with `make top-final`. Run 019 (commit `a522352`) was the first
routed top with a GDS; its whole sign-off run was stopped at 45 minutes.
Run 020 (commit `35f9d82`, record in `runs/020-top-grid-eco.rst`) adds a
denser supply grid over the tiles, a reworked completion of the clock tree
and a fix-up stage after detailed routing (`make top-route`). Its detailed
route converged with no violation; the figures below that name run 020
are the flow's, on parasitics extracted from it before the fix-up.
`signoff/pending` lists every open item with its figure.

Open:

- Top hold and slew. Before the fix-up, run 020 reads hold -5.9 ps on 66
  endpoints and 68 pins over the 320 ps slew limit at SS (run 019: -30.0 ps
  on 295 endpoints). The fix-up (`flow/top/eco.tcl`) repairs both on
  extracted parasitics and routes the changed nets again; its result and
  the whole sign-off of run 020 are in the run record once they exist.
- Top static IR drop. Run 019 read 5.7% at the tiles against 2%: the
  sign-off's analysis draws each tile's current at the centres of its M5
  supply pins. The grid of run 020 (tiles' M6, and M7, every 5.4 um, M8
  every 7.2 um, M9 every 10.8 um), tried on run 019's placed top, read
  9.7 mV in the flow's analysis where run 019's grid read 43.8 mV; the
  sign-off's figure for run 020 is not yet measured.
- Top clock tree. Each tile's clock is tapped within 120 um of its pin and
  padded by a buffer chain, retargeted after the port registers' second
  pass (run 020: tile pins 473 to 487 ps against 481.2 ps). Port registers
  are held within 55.5 ps of the mean by moving clock gates and leaf
  buffers (run 020 at the tree: worst 41.2 ps). Leaf buffers stand at
  their registers, and SRAM clock gates are ICGx4, against the clock slews
  that run 019's sign-off read (168 ps at TT against 60 ps).
- Run 019's sign-off passed lock, design, bench, size, coverage, gatesim,
  equiv, rtl, placement, macros, grid, parasitics, corners, power, antenna
  (N/A in the kit), sdc, constrained and exceptions; `--only` runs on its
  final database then passed routing, lvs, drc (360 of 1,800 windows),
  crossings and structure, the last two with the entries now in
  `signoff/vsr.toml`.
- Tile utilization is 64.2% routed against 58%: the floorplan sizes the
  core at 58% of the scan netlist, and the tree and hold repair add 3,595
  cells.
- The lane-enable change cost 4.9% of the tile's synthesized area (see the
  specification and run 013); the top's bounding box grew to 594.432 um.
- Mutants: 24 of 30 over all modules (bar 26). The six survivors cannot be
  reached from the ports, and `signoff` did not try them for equivalence
  ("the design is too large"; tried again in run 019, same result), so
  the row in `signoff/pending` starts with `tool:`. Its reason gives the
  structural cause of each.
- Cells: about 320,000 against the requirement's estimate of 222,000.
  `LANES` = 2 would come nearer but halves the throughput, so `LANES` stays 4.
- Flat timing on extracted parasitics (`make flat-sta FLAT_STAGE=final`) of
  run 019's top with run 018's tile: setup -3.0 ps at SS (result data
  output ports), hold -30.6 ps at SS and -30.4 ps at FF, as the top's own
  timing read. The scan shift on run 019's routed netlist passes every
  chain (`make scan-shift-vsr`, 8 minutes). Neither has run on run 020.
  `make check-targets` has not run on a routed top.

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
    make top-droute         # top through detailed route and fill
    make top-route          # top through the fix-up after routing
    make top-final          # top to GDS
    make -k signoff         # both levels to GDS and signoff run on each
    make scan-shift-tile scan-shift-vsr    # shift every scan chain
    make power-tile         # power at full load, idle and partial load
    make flat-sta           # flat timing of the top with all tiles
    make check-targets      # targets that signoff does not measure

`build/` holds every result and is never committed. A flow stage is redone
when the content of its inputs changes. `scripts/congestion_map.py` draws a
global route's overflow on the top's floorplan, and `scripts/guide_density.py` counts a global route's guides per gcell and layer.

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
