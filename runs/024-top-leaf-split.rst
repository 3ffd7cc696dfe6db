Top from the tree: leaves split by spread, slew margin at global route
=====================================================================

Run 023's placed top (commit ``0778f9e``) ran again from the clock tree at
commit ``8e675cc`` (``make top-droute top-final TOP_CORES=12``, so the tree,
global route and detailed route at twelve threads). The tile is run 023's.

What changed
------------

Two changes, each from a cause read in run 023:

- ``flow/top/post_cts.tcl``: the tree's leaf step judges a leaf's spread
  before its distance to the centre of its sinks, so a leaf whose sinks
  spread over 120 um is split even when it stands at their centre (run
  023: ``clkbuf_2_3__f__28267_`` at the centre of ten registers spread over
  241 um, 122.8 ps of clock slew at TT), and a clock gate counts among a
  leaf's sinks.
- ``flow/top/pre_global_route.tcl``: global route's ``repair_design`` keeps
  a 25% slew margin (``SLEW_MARGIN``). In run 023 the pins that missed
  320 ps after routing were single wires of 150 to 176 um from a BUFx3 that
  read under the limit on global route's parasitics.

Tree and global route
---------------------

The leaf step moved 33 leaves and split 5 (run 023: 4); the port
registers' passes and the tiles' clock pins came out as in run 023 (tile
pins 488.2 to 504.4 ps). After repair: setup -118.8 ps, 11,105 hold
buffers.

Global route: no overflow (12.86%). ``repair_design`` found 175 slew
misses and inserted 211 buffers in 170 nets (run 023: 38 in 35). Timing
repair ended at -56.7 ps on ``_51028_/ENA`` (run 023: -39.8 ps); 7
endpoints under the 10 ps margin. A timing report on that database: tile
input pins at most 238 ps, one pin over the limit (``scan_out[29]``,
375 ps).

Detailed route
--------------

Twelve threads, seven passes, 64 minutes, peak 26.6 GB::

    Number of violations = 18506, 2512, 1398, 55, 3, 3, 0
    M2 159,976 um   M3 188,884 um   M4 143,372 um
    M5  80,042 um   M6 113,734 um   M7  90,723 um
    Total wire length = 776732 um, vias 551,145

Fix-up after routing
--------------------

::

    eco: before the fix-up     setup -4.0 ps  hold -7.8 ps
                               (1 setup and 19 hold endpoints failing)
    eco: clock slew: 5 clock pins over 55 ps at TT, 4 swapped
    eco: port skew pass 1: 4399 port registers, mean 637.8 ps,
      53 late and 183 early beyond 42 ps
    eco: port skew pass 8: 5 late and 0 early beyond 42 ps (65 cells)
    eco: slew pass 1: 8 drivers over 288 ps, 8 swapped
    eco: setup round 1: 1 endpoint under 5 ps, no cell to make faster
    eco: hold: 1305 cells slowed
    eco: after the fix-up      setup -4.0 ps  hold +1.1 ps
                               (1 setup endpoint failing, _51030_/ENA)
    eco: 5 pins over their slew limit at SS (scan_out[29] 352.0 ps,
      _35788_/A 343.8, place11335/A 333.2, _37154_/A 321.5,
      slice[4].column/in_flag[1] 321.4), 1 at TT
    eco: 5 clock pins over 60 ps at TT: _50993_/CLK 123.5,
      bank[6].storage.sram[1].ram.write_gate.cell/CLK 111.2,
      result.entry_live[2][24] 72.8, [25] 72.6, [8] 64.5

Against run 023 (after its fix-up): slew misses at SS from 11 to 5 and
clock pins over 60 ps from 16 to 5; setup on the same clock gate enable
from -5.6 to -4.0 ps. The gate ``_50993_`` was fed in run 023 from a leaf
161 um away (``clkbuf_leaf_12_clk``, whose net also taps tile 7's clock
driver); the leaf step did not mend it here either, and why was not
examined in this run.

.. image:: 024-top-final.png

The routed top (``make top-picture TOP_STAGE=6_final PICTURE_SIGNALS=1``).

Sign-off
--------

``signoff run signoff/vsr.toml --record -j 12`` (signoff 1.6d), with the
tile's run 023 report in place::

    SIGNOFF OPEN vsr (not signed off): 25 passed; open: mutants, slack,
      clocks, electrical

- pass: lock, design, size, bench, placement, structure, equiv,
  parasitics, corners, crossings, coverage, grid, gatesim, macros, power,
  routing, ir, lvs, exceptions, constrained, sdc, rtl, drc (1,685 s, 360
  of the 1,800 windows) and levels.
- slack: 35 of 36 items pass; hold passes at every corner (+1.1 ps).
  setup/func/SS misses by 1.7 ps on one of 27,435 endpoints, ``elem_valid``
  to ``_51030_/ENA`` (run 023: -5.6 ps).
- electrical: slew 5 pins over 320 ps at SS (worst ``scan_out[29]``
  352.0 ps, ``_35788_/A`` 343.8 ps), 1 at TT and 1 at FF (``scan_out[29]``);
  and a new miss, capacitance on ``_37316_/Y``, 23.34 fF against
  23.04 fF at SS (23.46 at FF), in both modes. Run 023: 11, 5 and 5 slew
  pins, no capacitance miss.
- clocks: clock slew at TT on 3 of 11,269 pins in both modes (worst
  ``result.entry_live[2][24]`` 72.8 ps; run 023: 15, worst 122.8 ps); port
  skew in the functional mode on ``registers.lane_enable[30]``, 64.7 ps at
  SS and 56.7 ps at TT against 55.55 ps, 2 of 4,398 port registers (run
  023: 65.0 and 57.3 ps; FF now passes).
- mutants: 24 of 30; the survivors again not tried ("the design is too
  large"); the row stays ``tool:``.

Figures written to ``runs/signoff.csv``: setup -1.7 ps, hold +1.1 ps, cell
area 8,042.8 um2, wire 776,732 um, power 401.4 mW.

Other checks
------------

``make flat-sta FLAT_STAGE=signoff``: setup +3.8 ps at SS, +232.9 ps at
FF; hold +6.1 ps at SS, -0.3 ps at FF in both modes (tile 4's
``g_carry[1].carry_node.sum_value[17]`` into the top's
``result.entry_data[1][561]``); FAIL (run 023: -1.5 ps).

``make scan-shift-vsr``: all 61 chains (52,509 flip-flops, longest 932)
shift, PASS.

``make check-targets``: every target passes but tile utilization (64.17%):
channels at most 10.8 um, layers as before, IR drop 0.356% tile, 1.955%
top, 2.311% in all, SLVT 0.70% (2,591 of 369,831 cells; top 823 of
53,023), 98.14% of flip-flops behind clock gates, latency 27 cycles,
carry loop 4 cycles.

A CI rehearsal (``.ci/run`` in a fresh clone of ``8e675cc``, empty
``HOME``, ``TILE_CORES=3``) passed in 11 minutes 6 seconds.
