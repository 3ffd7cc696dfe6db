# Eskolaite-VSR

Eskolaite-VSR is the segmented scan and reduction unit of a long-vector
server processor, built in ASAP7 for 900 MHz. It takes 1,024-element FP32 or
INT32 vectors as 32-element chunks with a segment-start flag on each element,
and returns inclusive segmented scans, per-segment reductions or whole-vector
sums, bit-exact against a fixed order of association. The top level `vsr`
holds eight hardened `vsr_tile` partitions (four lanes each), sixteen
`fakeregfile_128x64` SRAMs, the feeder, the sequencer, the links between
tiles, the four-stage carry ring, the result stage and the register block.
The specification (`doc/specification.rst`), the interface
(`doc/interface.rst`) and the integration notes (`doc/integration.rst`) tell
you how to use it.

![Routed top](runs/030-top-final.png)

The routed `vsr` of run 030 (620.352 x 298.080 um, an L with its north-east
quarter left free; signals on M2 to M7, supply up to M9).

## Targets and results

Every figure below comes from run 030: `make signoff` from a fresh clone
with an empty build area (record in `runs/030-make-signoff.rst`, block power
in `runs/030-block-power.rst`, sign-off figures in `runs/signoff.csv`). Its
flow stages ran at commit `3c2879f`; `make signoff` at commits `468a3ef`
and `b908547` (release 1.0) found every stage current and ran every check,
with the same figures. No flow input differs between
the two commits.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Throughput | 32 elements a cycle | 32.0 | bench, in both sign-off runs |
| Lone scan (carry loop) | one chunk every 4 cycles | 4.00 cycles a chunk | bench, `make check-targets` |
| Bank read to result bus | at most 40 cycles | 27 cycles | bench, `make check-targets` |
| Tile sign-off | `signoff` PASS | SIGNOFF PASS (27 checks), setup +72.6 ps, hold +8.6 ps | `signoff run signoff/vsr_tile.toml` |
| Top sign-off | `signoff` PASS | SIGNOFF OPEN: 28 checks pass, mutants open (see Status) | `signoff run signoff/vsr.toml` |
| Top setup and hold | met, both modes | setup +9.8 ps at SS, hold +3.6 at FF (+13.5 at SS) ps | `signoff` slack |
| Flat timing across the hierarchy | met | setup +10.5 ps at SS; hold +2.3 ps at FF in the functional mode, +3.6 ps in shift mode | `make flat-sta FLAT_STAGE=signoff` |
| Outline | at most 184,915 um2 (vsr), 9,143 um2 (tile) | 184,915 and 9,143 (620.352 x 298.080 and 92.016 x 99.360 um) | `signoff` goals |
| Tile utilization | 58% | 60.80% routed (within 4 points) | `make check-targets` |
| Channels between tiles and rows | at most 12 um | 10.368 and 10.800 um | `make check-targets` |
| Routing layers | tiles M1 to M6, top M7, M8 and M9 power | tile signals and supply up to M5; top signals up to M7, supply up to M9 | `make check-targets` |
| SLVT share | at most 32% of cells | 0.69% of both levels' 369,668 cells | `make check-targets` |
| Flip-flops behind clock gates | at least 90% | 98.14% of both levels' 52,509 flip-flops | `make check-targets` |
| Scan chains | at most 1,000 flip-flops, one clock | 6 a tile (859 and 860); top 61 chains, 52,509 flip-flops, longest 932, all shift | `make scan-shift-tile scan-shift-vsr` |
| Idle power | at most 15% of full load | 6.8% (17.31 of 253.77 mW of standard cells) | `make power-block` (TT) |
| Partial-load power | at most 40% of full load | 39.2% (99.36 mW), a margin of 0.8 points | `make power-block` |
| One lane per tile | reported | 73.7% (187.15 mW) | `make power-block` |
| Static IR drop | 1% tile, 2% top | 0.361% tile, 1.954% top, 2.315% in all | `signoff`, `make check-targets` |
| Line and branch coverage | 90% | 100% and 99.0% top, 100% tile | `signoff` coverage |
| Mutants | 26 of 30, 14 of 20 | 24 of 30 (open, see Status), 20 of 20 | `signoff` mutants |
| Cells | about 222,000 | 8 x 35,727 + 33,797 = 319,613 synthesized | `signoff` size |

The SRAMs draw 79.54 mW at full load beside the standard cells. Their
model has one typical corner, so their timing and power are estimates.

## Status

The tile is signed off: `signoff` gives SIGNOFF PASS. The top is not signed
off: its sign-off passes every check but mutants, which stands in
`signoff/pending` with a reason that starts with `tool:`. `signoff` catches
24 of 30 mutants and does not try the six survivors for equivalence on the
top ("the design is too large"; the same with signoff 1.6d, run with
`--only mutants` on the RTL alone, which caught the same 24 and named the
same six survivors). `make prove-survivors` stands in for that
proof and shows each survivor equal to the design on its smallest enclosing
module (see Mutant survivors). Every script of the project's own passes:
flat timing, scan shift at both levels, `check-targets`, the block's power
and the survivors' proofs.

Known weaknesses, each with its figure from run 030:

- The partial-load power ratio is 39.2% against 40%. The largest share that
  does not follow the load is 3.35 mW in the 8,959 hold buffers between
  `elem_data` and the feeder's input registers, which switch with the port
  whenever the producer drives it, valid or not. Holding the element bus at
  zero ahead of them, or a clock tree that gives the feeder's registers less
  insertion delay, would take the ratio to about 38.2%.
- Hold margins are thin: the top's sign-off reads +3.6 ps at FF (`sequencer.read_lanes[3]` into `read_lanes[2]/SI`), and flat timing +2.3 ps at FF (`res_ready` into `result.label_select_replica[0]`), since it counts port budgets from the mean arrival over every register, the tiles' included.
- Most of the top's 13,049 hold buffers after the tree sit on input-port
  paths (7,002) and register-to-register paths (4,494), from about 100 ps of
  skew at FF between branches that part near the root (see the record).
- Nine clock gates' clock pins read 60 to 84.7 ps of slew at TT. `signoff`
  judges registers' and macros' clock pins, which pass.
- The tile's Liberty views are written in the flow's mode (scan enable left
  free), the top's in the functional mode.

## Mutant survivors

| Mutant | Mutation | Proof module and tie-offs | Result |
|---|---|---|---|
| 5 | `vsr_add_normalize.sv:124`, bit 15 of the exact-zero word inverted in `slice[0].column.k3_node` | `vsr_tile`, with tile 0's operands at distance 1, 2 and 4 and its prefix tied absent | proved equal (sequential) |
| 7 | `vsr_prefix_add.sv:29`, a generate bit of the magnitude comparator stuck at 0 | `vsr_add_align`, inputs free | proved equal (combinational) |
| 8 | `vsr_add_align.sv:56`, the mantissa test of `a_inf` stuck at 1 | `vsr_seg_add`, inputs free | proved equal (sequential) |
| 10 | `vsr_feeder.sv:63`, the flushed word on the mux input that the NaN test never passes on | `vsr_feeder`, inputs free | proved equal (sequential) |
| 16 | `vsr_clock_gate.sv:12`, the read clock gate of `bank[7].storage.sram[0]` always open | `vsr_sram` with both clock gates and the SRAM model | proved equal (sequential) |
| 17 | `vsr_bank.sv:30`, lane 15 stuck at 1 in a write enable of `bank[3]` | `vsr_bank` with both SRAM wrappers and the SRAM model | proved equal (sequential) |

No survivor rests on reasoning alone. Each proof starts from a state of
zeros, as `signoff`'s own do, and `make prove-survivors-bad` shows each
failing on a mutant that the bench catches. `doc/verification.rst` gives
the method and the cause of each survivor.

## Tools

- `signoff`, the installed sign-off command, which judges every level.
  Only its SIGNOFF PASS counts as signed off.
- OpenROAD-flow-scripts (`$FLOW_HOME`) with OpenROAD and Yosys (with
  `read_slang`), and the ASAP7 platform that it ships.
- Verilator 5 and Icarus Verilog 13, ABC (in Yosys) for the survivors'
  proofs, and KLayout (with its Python module) for the hand-off views and
  pictures.
- Python 3 with pytest.

## Use

    make ci                 # the test command (.ci/run): model tests, four-state check,
                            # lock, design and bench at both levels, mutants and
                            # the survivors' proofs, tile flow through global
                            # placement with its checks, signoff --early at both levels
    make signoff            # both levels from RTL to GDS, both whole sign-off runs,
                            # flat timing, scan shift, check-targets, the block's
                            # power and the survivors' proofs, then a summary
    make handoff            # every hand-off view into build/handoff, with a manifest
    make handoff-check      # load every view as an integrator would
    make tile-views top-final    # the flows alone
    make power-block        # the block's power at full load, idle and partial load
    make hold-classes-top   # the top's hold buffers by path, after the tree

`build/` holds every result and is never committed. A flow stage is redone
when the content of its inputs changes, its own rules' text included.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `vsr_pkg.sv` holds the sizes and pipeline edges |
| `tb/` | The top-level bench and the four-state check bench |
| `model/` | The bit-exact reference model and its tests |
| `tests/` | The vector generator and its vectors, the four-state check, and the scan and power benches |
| `scripts/` | Scan, power, flat timing, hold classes, target checks, the survivors' proofs and the sign-off summary |
| `flow/` | ORFS configuration, constraints, floorplan, grid and hook scripts by level, and the hand-off scripts |
| `signoff/` | Sign-off configurations, the locked limits and the pending list |
| `doc/` | Specification, interface, integration notes, verification notes and design review |
| `runs/` | The table of runs, a record of each run that decided something, and the history of runs 022 to 029 |

## Release 1.0

Release 1.0 is commit `b908547` (tag `v1.0`). `make signoff` and `make
handoff` ran at that commit in one clone whose build area started empty
(run 030): MAKE SIGNOFF PASS, and `make handoff-check` passed on every view
of both levels. The tile is signed off. The top is not signed off: its
sign-off passes every check but mutants, whose row in `signoff/pending`
starts with `tool:`, and `make prove-survivors` stands in for that proof.
The hand-off views are in `build/handoff/` with their manifest.
