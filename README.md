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

The figures below come from run 022 (commit `fa7aa1a`, both levels rebuilt
from an empty work area, record in `runs/022-rebuild.rst`, sign-off figures
in `runs/signoff.csv`) and earlier runs where named. The tile is routed and
signed off. The top is routed to GDS; its whole sign-off run fails slack on
two port paths and leaves slew, clock slew and mutants open (see Status).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Throughput | 32 elements a cycle | 32.0 | bench (`make test-bench`) |
| Lone scan (carry loop) | one chunk every 4 cycles | 4.00 cycles a chunk | bench |
| Bank read to result bus | at most 40 cycles | 27 | bench |
| Tile sign-off | `signoff` PASS | SIGNOFF PASS, setup +70.4 ps, hold +8.1 ps | runs 021, 022 |
| Top setup | met | -16.4 ps at SS in the functional mode on one endpoint, `scan_in[5]` into tile 0 (miss, `signoff` slack); met at TT and FF and in the shift mode; run 021: +18.5 ps | run 022 |
| Top hold | met | -1.4 ps at FF in both modes on one endpoint, `scan_in[50]` into a scan input (miss, `signoff` slack); met at SS and TT; run 021: met | run 022 |
| Top routing | routed to M7, sign-off | routed in detail on M2 to M7, 0 violations in the router; `signoff` routing, drc (360 of 1,800 windows) and lvs pass | run 022 |
| Tile utilization | 58% | 58.0% placed, 64.17% routed (miss) | `make check-targets`, run 022 |
| Channels between tiles and rows | at most 12 um | 10.368 and 10.8 um | `make check-targets`, run 022 |
| Routing layers | tiles M1 to M6, top M7, M8 and M9 power | tile signals and supply up to M5; top signals up to M7, supply up to M9 | `make check-targets`, run 022 |
| SLVT share | at most 32% of cells | 0.68% of both levels' 368,878 cells (tile 221 of 39,601, top 748 of 52,070) | `make check-targets`, run 022 |
| Flip-flops behind clock gates | at least 90% | 98.14% of both levels' 52,509 flip-flops | `make check-targets`, run 022 |
| Scan chains | at most 1,000 flip-flops, one clock | 6 of 859 or 860 a tile; top: all 61 chains (52,509 flip-flops) shift on the routed netlist | `make scan-shift-tile`, `scan-shift-vsr`, run 022 |
| Idle power | at most 15% of full load | 3.5% (0.97 of 28.01 mW, one tile) | `make power-tile`, run 013 |
| Partial-load power | at most 40% of full load | 14.4% (4.04 mW) | `make power-tile`, run 013 |
| One lane per tile | reported | 72.7% (20.36 mW) | `make power-tile`, run 013 |
| Static IR drop | 1% tile, 2% top | 0.36% tile; top 1.955% (`signoff`, with the tiles' current); 2.31% in all | `make check-targets`, run 022 |
| Line and branch coverage | 90% | 100% and 99.0% top, 100% tile | `make test-coverage` |
| Mutants | 26 of 30, 14 of 20 | 24 of 30 (miss, listed), 20 of 20 | `make test-mutants` |
| Cells | about 222,000 | 8 x 35,727 + 33,797 = 319,613 synthesized | runs 013, 014 |

## Status

The RTL is frozen (see the specification, which lists the two changes made
since, each with the report that called for it). The tile runs from RTL to
GDS with `make tile-views`, and `signoff run signoff/vsr_tile.toml` passes
whole (runs 013, 018, 021 and 022, recorded in `runs/signoff.csv`). The top
runs from RTL to GDS with `make top-final`. Run 022 rebuilt both levels from
an empty work area at commit `fa7aa1a`: the tile came out as in run 021,
figure for figure; the top did not come out as run 020, and its global
route ended 121 ps short of setup on tile 0's scan inputs, whose long top
wire reaches the tile's pins with high slew that no repair sees (the tile's
views carry no maximum transition on their input pins). The fix-up after
routing (`flow/common/flavour_eco.tcl`), which only swaps cells between
ASAP7's R, L and SL flavours and so changes no wire, took the routed top
from setup -34.3 ps and hold -12.1 ps to -13.3 ps and -1.2 ps in the flow's
timing, and brought port skew inside its window.

The top's whole `signoff run signoff/vsr.toml` (both modes) passes 24 checks,
among them drc, lvs, routing, ir, crossings, equiv, rtl and gatesim. It
failed levels only because the tile's own run was started alongside it and
had not yet written its report; run again alone afterwards, levels passes.
It fails or leaves open these, each in `signoff/pending` with its figure:

- Slack: setup -16.4 ps at SS on `scan_in[5]` into tile 0 (one endpoint;
  its buffers are SL already and 259 ps of the path is the last wire), and
  hold -1.4 ps at FF on `scan_in[50]` into a scan input (one endpoint).
- Slew: 26 pins over 320 ps at SS (worst 450.1 ps), 2 at TT, 1 at FF.
- Clocks: clock slew over 60 ps at TT on 6 of 11,269 clock pins (worst
  103.1 ps). Port skew passes (run 021: 58.2 ps against 55.5 ps).
- Mutants: 24 of 30 over all modules (bar 26). The six survivors cannot be
  reached from the ports, and `signoff` did not try them for equivalence
  ("the design is too large", again on run 022), so the row in
  `signoff/pending` starts with `tool:`. Its reason gives the structural
  cause of each.

The next run buffers the tiles' input nets and clock pins before routing,
with a maximum transition set on the tiles' input pins in the top's flow,
which would mend the setup miss, most slew misses and the tiles' clock-pin
slew (up to 251 ps at TT in the fix-up's reading, a pin that sign-off's
clock check does not list).

Other items:

- Static IR drop at the top is 1.955% against 2% (run 022).
- Tile utilization is 64.17% routed against 58%: the floorplan sizes the
  core at 58% of the scan netlist, and the tree and hold repair add 3,595
  cells.
- The lane-enable change cost 4.9% of the tile's synthesized area (see the
  specification and run 013); the top's bounding box grew to 594.432 um.
- Cells: about 320,000 against the requirement's estimate of 222,000.
  `LANES` = 2 would come nearer but halves the throughput, so `LANES` stays 4.
- Flat timing of run 022 with all eight copies of the tile, on both levels'
  sign-off netlists and parasitics (`make flat-sta FLAT_STAGE=signoff`),
  fails: setup +15.6 ps at SS; hold -2.6 ps at FF on the same `scan_in[50]`
  path, and -1.2 ps inside tile 0, which the tile alone times at +8.1 ps or
  better (the top's wire to the tile's clock pin gets the net derate on each
  of the pin's two branches inside); shift mode -1.2 ps at FF.
- `make check-targets` on run 022 passes every target but tile utilization.
- Power at the top: `signoff` gives 176.5 mW for run 022 against 399.9 mW
  for run 020; the cause of the difference has not been looked into.
- Known weaknesses: the tile's views carry no maximum transition on input
  pins, so the top's flow leaves those pins' slew unchecked (781 ps at SS on
  tile 0's `scan_in[5]`); the fix-up's set of port registers is its own
  reading, whose mean sat about 9 ps above sign-off's in run 020, so its
  window of 42 ps stands for about 51 ps at sign-off.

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
