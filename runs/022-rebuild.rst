Both levels rebuilt from an empty work area; setup step in the fix-up
======================================================================

The work area of run 021 was lost with its machine, so both levels ran
again from synthesis, from committed files only. The tile ran at commit
``1dddbbf`` (eight threads to the tree, ten for routing), and its fix-up
again at ``0ce6b55`` and ``fa7aa1a``; the top ran at ``0ce6b55`` to global
route (``make top-place TOP_CORES=8``, ``make top-grt TOP_CORES=12``) and at
``fa7aa1a`` through detailed route, fix-up and GDS (``make top-droute
top-final TOP_CORES=12``). At the end every stage key of both levels
matched commit ``fa7aa1a`` (``make top-final`` found nothing to do).

Tile
----

Every figure came out as in runs 018 and 021: before the fix-up setup
+63.5 ps and hold +6.7 ps, after it hold +8.1 ps with the same 793 swaps
(the swap list sorted is byte for byte the same), and the same views
(the top's synthesis key, which hashes the tile's LEF and Liberty views,
did not change). ``signoff run signoff/vsr_tile.toml --record -j 4`` on
the tile's final GDS (sha256 ``24cb700b...``): SIGNOFF PASS, 26 checks,
setup +70.4 ps, hold +8.1 ps, 27.94 mW.

Top
---

The top did not come out as run 020. Placement with setup repair ended at
-5.8 ps (run 020: -2.9 ps). At the tree::

    port_clocks: 4381 port registers, mean latency 664.5 ps, worst offset
      74.0 ps, 42 outside 55.5 ps
    after 36 gate moves and 11 leaf moves: 2 outside
    round 2: tile pins at 485.7 to 500.2 ps
    post_cts: before repair  setup -175.4 ps  hold -103.1 ps
    post_cts: after repair   setup  -50.9 ps  hold   +9.9 ps
    [INFO RSZ-0032] Inserted 11328 hold buffers.

Global route had no overflow (12.77% of the resource). Its repair ended at
setup -121.4 ps (run 020: +8.6 ps), on tile 0's scan inputs
(``slice[0].column/scan_in[5]``, 104 endpoints at first). A timing report
on the global-route database with placement parasitics shows the cause: the
scan input port's net runs through four buffers to tile 0, and its last
wire reaches the tile's pin with 856 ps of slew at SS (284 ps of wire
delay; after routing, in sign-off's timing, five buffers, 781 ps and
259 ps). The tile's views carry no maximum transition on their input pins,
so no repair step sees that slew; the tile's setup time at the pin grows
with it.

Detailed route, twelve threads, seven passes, 1 hour 11 minutes, peak
27.6 GB::

    Number of violations = 18339, 2457, 1434, 42, 2, 2, 0
    M2 146,264 um   M3 169,145 um   M4 139,798 um
    M5  86,000 um   M6 128,898 um   M7  99,385 um
    Total wire length = 769492 um, vias 542,397

Fix-up after routing
--------------------

The fix-up (``flow/common/flavour_eco.tcl``) gained three things in this
run, each tried first on the routed tile in a probe work area:

- clock slew is read pin by pin at TT with ``report_slews``. A maximum
  transition set on the clock path and the checker's report at one scene
  had listed none of the clock pins (on the tile: none, against 16 pins
  over 20 ps read directly);
- port skew moves early registers too, each to a slower flavour, one cell a
  pass below each register, with every other port register kept within
  42 ps of the mean (``ECO_PORT_SKEW_GUARD``);
- a setup step: on each path under 5 ps of setup slack, the data cells go
  to a faster flavour where the hold slack through them is at least 8 ps; a
  round that takes hold below 0 and below its start is undone. A hold round
  is now undone only if it takes setup below 0 and below where it began (the
  first form undid every hold round once setup was negative at the start).

On the tile (steps slew and hold) it gives the same 793 swaps as before.
On the top::

    eco: before the fix-up        setup -34.3 ps  hold -12.1 ps
                                  (26 setup and 5 hold endpoints failing)
    eco: clock slew pass 1: 22 clock pins over 55 ps at TT, 10 swapped
    eco: port skew pass 1: 4399 port registers, mean 649.1 ps,
      3 late and 21 early beyond 42 ps
    eco: port skew pass 8: 0 late and 0 early beyond 42 ps  (15 cells)
    eco: slew pass 1: 94 drivers over 288 ps, 93 swapped
    eco: setup round 1: 27 endpoints under 5 ps, 19 cells made faster
    eco: hold rounds: 1423 cells slowed (890 BUFx2, 385 INVx1, 50 AND2x2)
    eco: after the fix-up         setup -13.3 ps  hold -1.2 ps
                                  (1 setup and 1 hold endpoint failing)
    eco: 26 pins over their slew limit at SS
    eco: 14 clock pins over 60 ps at TT: slice[0].column/clk 251.4,
      slice[6].column/clk 183.8, slice[1].column/clk 173.1,
      slice[7].column/clk 107.0, result.entry_live[0][6] 103.1, ...

The setup miss left is tile 0's ``scan_in[5]`` (-13.3 ps): its cells are SL
already, and the rest is the long wire. The hold miss left is
``scan_in[50]`` into ``result.entry_data[0][581]``'s scan input (-1.2 ps),
whose data cells have no slower flavour within the setup and slew guards.
Three tiles' clock pins see 170 to 250 ps of slew at TT: each tile's clock
driver (``clk_tile_driver_N``) feeds a long top wire to the pin, which the
tree's balancing placed far from the tile in this run. Neither the fix-up
nor any flavour can mend that; a driver near the pin, before routing, can.

.. image:: 022-top-final.png

The routed top (``make top-picture TOP_STAGE=6_final PICTURE_SIGNALS=1``).

Sign-off
--------

``signoff run signoff/vsr.toml --record -j 10`` (signoff 1.6d), started
20 seconds after the tile's own run::

    SIGNOFF FAIL vsr (not signed off): 24 passed; failed: slack, levels;
      open: mutants, clocks, electrical

- pass: lock, design, bench, size, placement, structure, coverage, equiv,
  parasitics, corners, crossings, grid, macros, gatesim, power, routing,
  ir, exceptions, constrained, lvs, sdc, rtl and drc (2,394 s, 360 of the
  1,800 windows).
- levels failed: "no run of its own has judged this GDS". It was read when
  the tile's run, started alongside, had emptied its folder; the tile's
  report was written at 16:19 and the top's run began at 16:01. Run again
  alone afterwards (``signoff run signoff/vsr.toml --only levels --out
  build/signoff-levels``): PASS, 1 of 1.
- slack failed on three of 36 items: setup/func/SS -16.4 ps (``scan_in[5]``
  to ``slice[0].column/scan_in[5]``, 1 of 27,435 endpoints), hold/func/FF
  and hold/shift/FF -1.4 ps (``scan_in[50]`` to
  ``result.entry_data[0][581]``'s scan input, one endpoint). Both are
  port paths; ``signoff/pending`` carries the row.
- electrical open: 26 pins over 320 ps at SS (worst ``_32679_/A``,
  450.1 ps), 2 at TT, 1 at FF.
- clocks open: clock slew at TT on 6 of 11,269 pins (worst
  ``result.entry_live[0][6]``, 103.1 ps). Port skew passes in both modes
  (run 021: 58.2 ps against 55.5 ps). The tiles' clock pins, which the
  fix-up read at up to 251 ps, are not among the checked pins.
- mutants open: 24 of 30; the survivors were again not tried for
  equivalence ("the design is too large"); the row stays ``tool:``.

Figures written to ``runs/signoff.csv``: setup -16.4 ps, hold -1.4 ps,
cell area 7,902.1 um2, wire 769,493 um, power 176.5 mW (run 020:
399.9 mW; the cause of that difference was not looked into here).

Other checks
------------

``make scan-shift-vsr`` on the sign-off netlist: all 61 chains (52,509
flip-flops) shift, PASS. ``make scan-shift-tile``: PASS.

``make flat-sta FLAT_STAGE=signoff`` (both levels' sign-off netlists and
parasitics, all eight copies of the tile): setup +15.6 ps at SS; hold
+0.8 ps at SS, -2.6 ps at FF in the functional mode (TNS -3.8 ps: the
same ``scan_in[50]`` path as above, and -1.2 ps inside tile 0, from
``g_hold[20].g_lane[2].local_register`` to
``g_carry[3].carry_node.aligned_present``, which the tile alone times at
+8.1 ps or better), -1.2 ps at FF in the shift mode; FAIL (run 020:
-6.3 ps at FF).

``make check-targets``: every target passes but tile utilization (64.17%
against 58%): channels at most 10.8 um, tile signals and supply to M5, top
signals to M7 and supply to M9, IR drop 0.36% tile, 1.955% top, 2.31% in
all, SLVT 0.68% (2,516 of 368,878 cells), 98.14% of flip-flops behind
clock gates, latency 27 cycles, carry loop 4 cycles.

A CI rehearsal (``.ci/run`` in a fresh clone of ``0ce6b55``, empty
``HOME``, ``TILE_CORES=3``) passed in 10 minutes 9 seconds.
