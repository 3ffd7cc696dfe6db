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
the tile from run 021 (run 018's routed tile, commit `5e4afb2`, with the
fix-up after routing of commit `a9deaa6`), the top from run 021 (run 020's
routed top, commit `35f9d82`, with the fix-up of commit `a9deaa6` and the
obstruction fix of the commit that records run 021, and its whole `signoff`
run, which was stopped before its end) and earlier runs where named. The
tile is routed and signed off. The top is routed to GDS; its sign-off run
leaves slew, clocks and mutants open and did not reach drc and levels (see
Status).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Throughput | 32 elements a cycle | 32.0 | bench (`make test-bench`) |
| Lone scan (carry loop) | one chunk every 4 cycles | 4.00 cycles a chunk | bench |
| Bank read to result bus | at most 40 cycles | 27 | bench |
| Tile sign-off | `signoff` PASS | SIGNOFF PASS, setup +70.4 ps, hold +8.1 ps (run 018: +6.7 ps) | runs 018, 021 |
| Top setup | met | +18.5 ps, SS, TT and FF in both modes (`signoff` slack) | runs 020, 021 |
| Top hold | met | met at SS, TT and FF in both modes (`signoff` slack; +0.7 ps in the fix-up's own timing); run 020: -5.9 ps | run 021 |
| Top routing | routed to M7, sign-off | routed in detail on M2 to M7, 0 violations in the router; `signoff` routing, drc (360 of 1,800 windows) and lvs pass | run 020 |
| Tile utilization | 58% | 58.0% placed, 64.2% routed (miss) | run 013 |
| Channels between tiles and rows | at most 12 um | 10.368 and 10.8 um | `make check-targets`, run 020 |
| Routing layers | tiles M1 to M6, top M7, M8 and M9 power | tile signals and supply up to M5; top signals up to M7, supply up to M9 | `make check-targets`, run 020 |
| SLVT share | at most 32% of cells | 0.66% of both levels' 368,501 cells (tile 221 of 39,601, top 682 of 51,693) | `make check-targets`, run 020 |
| Flip-flops behind clock gates | at least 90% | 98.14% of both levels' 52,509 flip-flops | `make check-targets`, run 020 |
| Scan chains | at most 1,000 flip-flops, one clock | 6 of 859 or 860 a tile, every chain shifts on the routed netlist; top: all 61 chains (52,509 flip-flops) shift on the routed netlist of run 020 | `make scan-shift-tile`, `scan-shift-vsr` |
| Idle power | at most 15% of full load | 3.5% (0.97 of 28.01 mW, one tile) | `make power-tile`, run 013 |
| Partial-load power | at most 40% of full load | 14.4% (4.04 mW) | `make power-tile`, run 013 |
| One lane per tile | reported | 72.7% (20.36 mW) | `make power-tile`, run 013 |
| Static IR drop | 1% tile, 2% top | 0.36% tile; top 1.95% VDD, 1.90% VSS (`signoff`, with the tiles' current; run 019: 5.7%); 2.31% in all | runs 013, 020 |
| Line and branch coverage | 90% | 100% and 99.0% top, 100% tile | `make test-coverage` |
| Mutants | 26 of 30, 14 of 20 | 24 of 30 (miss, listed), 20 of 20 | `make test-mutants` |
| Cells | about 222,000 | 8 x 35,727 + 33,797 = 319,613 synthesized | runs 013, 014 |

## Status

The RTL is frozen (see the specification, which lists the two changes made
since, each with the report that called for it). The tile runs from RTL to
GDS with `make tile-views`, and `signoff run signoff/vsr_tile.toml` passes
whole (runs 013, 018 and 021, recorded in `runs/signoff.csv`). The top runs
from RTL to GDS with `make top-final`. Run 021 (record in
`runs/021-flavour-eco.rst`) is the latest at both levels: run 020's routed
top and run 018's routed tile, each through a new fix-up after routing that
only swaps cells between ASAP7's R, L and SL flavours, which share their
layout, so that no routing changes (`flow/common/flavour_eco.tcl`). On the
top it took hold from -5.9 ps to a pass at every corner, the port registers'
late side inside the window, and the slew misses from 68 pins to 22; on the
tile it took hold from +6.7 to +8.1 ps. The top's whole `signoff run
signoff/vsr.toml` (both modes) ran for 40 minutes and was stopped by the
machine's shutdown before drc, levels and its record: 22 checks had passed
(lock, design, bench, size, placement, structure, equiv, coverage,
parasitics, corners, crossings, grid, macros, gatesim, power, ir, routing,
lvs, exceptions, constrained, sdc and rtl); slack passed all its 36 timing
items and failed only on its pending row for hold, which run 021 no longer
needs and which is removed; three items stay open, each in `signoff/pending` with
its figure:

- Slew: 22 pins over 320 ps at SS (worst 404.1 ps; run 020: 68 pins,
  471.6 ps), 6 at TT, 4 at FF. Their drivers are SL already, or the pins
  are fed by a tile's output or a long wire: a larger cell or a new buffer,
  and so new routing, would mend them.
- Clocks: port skew 58.2 ps against 55.5 ps on two early port registers
  (the fix-up moved only late ones), and clock slew over 60 ps at 17 of
  11,269 clock pins at TT (worst 92.4 ps), unchanged from run 020: the
  fix-up's clock-slew step found none of them in the checker's report at
  TT, and swapped no clock driver for slew.
- Mutants: 24 of 30 over all modules (bar 26). The six survivors cannot be
  reached from the ports, and `signoff` did not try them for equivalence
  ("the design is too large", again on run 021), so the row in
  `signoff/pending` starts with `tool:`. Its reason gives the structural
  cause of each.

The next run reads each clock pin's slew at TT directly in the fix-up,
moves early port registers as well, and mends the 22 slew pins with
buffers ahead of detailed routing.

Other items:

- Static IR drop at the top is 1.95% against 2% (run 020); the SRAMs'
  supply pins are now the worst point, and the tiles sit at 8.8 mV.
- Tile utilization is 64.2% routed against 58%: the floorplan sizes the
  core at 58% of the scan netlist, and the tree and hold repair add 3,595
  cells.
- The lane-enable change cost 4.9% of the tile's synthesized area (see the
  specification and run 013); the top's bounding box grew to 594.432 um.
- Cells: about 320,000 against the requirement's estimate of 222,000.
  `LANES` = 2 would come nearer but halves the throughput, so `LANES` stays 4.
- Flat timing of run 020's top with all eight copies of run 018's tile, on
  both levels' sign-off netlists and parasitics (`make flat-sta
  FLAT_STAGE=signoff`): setup +9.3 ps at SS; hold -12.0 ps at SS on the
  same scan-input path that the top's own timing reads at -1.9 ps, and
  -6.3 ps at FF with its worst inside tile 0, whose own sign-off reads
  +6.7 ps of hold at worst. The scan shift on run 020's routed netlist passes all 61
  chains (`make scan-shift-vsr`). `make check-targets` on the routed
  levels passes every target but tile utilization.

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
