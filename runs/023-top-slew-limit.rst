Top with a slew limit on every pin and tile clock chains at the pin
===================================================================

The work area of run 022 was lost with its machine, so both levels ran
again from synthesis, from committed files only. The tile ran at commit
``02a5184`` (eight threads to the tree, ten for routing). The top ran at
``0778f9e``: ``make top-place TOP_CORES=8``, ``make top-cts TOP_CORES=8``,
``make top-grt TOP_CORES=12`` (twice, see below) and ``make top-droute
top-final TOP_CORES=12``.

Tile
----

Every figure came out as in runs 018, 021 and 022: after the fix-up hold
+8.1 ps with the same 793 swaps (the sorted swap list has the same MD5,
``ce2007c2...``). ``signoff run signoff/vsr_tile.toml --record -j 6``:
SIGNOFF PASS, 26 checks, setup +70.4 ps, hold +8.1 ps, 27.94 mW; the
record in ``runs/signoff.csv`` did not change.

What changed at the top
-----------------------

Three changes, each from a cause read in run 022:

- ``flow/top/vsr.sdc`` sets ``set_max_transition 320 [current_design]``,
  the cells' own Liberty limit, in every mode. The tiles' views carry no
  limit on their input pins, so in run 022 no repair saw the long wire into
  tile 0's scan input (856 ps of slew at global route, 781 ps at sign-off).
  With the limit, ``repair_design`` buffers those nets like any other, and
  sign-off's electrical check reads the tiles' pins too.
- ``flow/top/post_cts.tcl`` places each tile's clock chain at the tile's
  pin, and a tile whose tap is over 100 um away (its driver standing
  halfway) gets at least one buffer at the pin. In run 022 the chains stood
  at drivers halfway to far taps, and the fix-up read up to 251 ps of slew
  at TT on the tiles' clock pins.
- ``flow/top/pre_global_route.tcl`` turns off buffer removal in global
  route's ``repair_timing`` (``SKIP_BUFFER_REMOVAL``). The first global
  route of this run, with buffer removal, took the buffers off the tiles'
  ``hold`` net (one BUFx10 then drove six tiles over 500 um, 92 fF) and
  left 1,243 ps of slew at ``slice[0].column/hold``, after
  ``repair_design`` had run; detailed routing of that database was stopped
  after ten minutes and global route ran again.

Placement and tree
------------------

Placement with setup repair ended at -2.3 ps (run 022: -5.8 ps). Tile
input pins read at most 314 ps of slew there (``slice[6].column/tree_d4_present``);
tile 0's scan input path had +26.3 ps.

At the tree::

    port_clocks: 4381 port registers, mean latency 672.6 ps, worst offset
      79.1 ps, 48 outside 55.5 ps
    round 2, after 13 gate and 6 leaf moves: 0 outside 55.5 ps
    tile clock pins at 488.2 to 504.4 ps (target 496.0 ps), chains of 0
      to 2 buffers; tiles 0 and 1 tapped 340 and 224 um away
    post_cts: before repair  setup -192.4 ps  hold -130.7 ps
    post_cts: after repair   setup -114.4 ps  hold   +9.3 ps
    [INFO RSZ-0032] Inserted 10993 hold buffers.

The setup miss after the tree was on clock gates' enables from the
element port (``elem_valid`` to ``_51028_/ENA``, an ICG clocked at
498.6 ps against the port's 704.4 ps, over a 270 um wire with 460 ps of
slew) and on ``res_ready`` into ``result.head_lane[*].select_replica``.

Global route
------------

No overflow (12.86% of the resource; 874,329 um). ``repair_design`` then
``repair_timing`` without buffer removal::

    setup: 109 endpoints, WNS -39.8 ps (_51028_/ENA), 4 left under the
      10 ps margin
    hold: 92 buffers, WNS +10.0 ps

A timing report on that database (``estimate_parasitics
-global_routing``): worst slew at a tile input 309 ps; two output ports
over the limit (``scan_out[29]`` 380 ps, ``scan_out[7]`` 333 ps); tile
clock pins 20 to 25 ps at SS, arriving at 480 to 530 ps.

Detailed route
--------------

Twelve threads, seven passes, 58 minutes, peak 26.5 GB::

    Number of violations = 18441, 2391, 1476, 38, 9, 9, 0
    M2 160,624 um   M3 190,372 um   M4 144,041 um
    M5  81,473 um   M6 113,166 um   M7  89,424 um
    Total wire length = 779102 um, vias 549,654

Fix-up after routing
--------------------

``flow/common/flavour_eco.tcl`` as in run 022::

    eco: before the fix-up     setup -38.2 ps  hold -5.7 ps
                               (9 setup and 10 hold endpoints failing)
    eco: clock slew: 18 clock pins over 55 ps at TT, 5 swapped
    eco: port skew pass 1: 4399 port registers, mean 638.9 ps,
      47 late and 215 early beyond 42 ps
    eco: port skew pass 8: 3 late and 0 early beyond 42 ps (66 cells)
    eco: slew pass 1: 20 drivers over 288 ps, 20 swapped
    eco: setup rounds 1 to 6: 41 cells made faster, setup -9.3 to -5.6 ps
    eco: hold: 2069 cells slowed
    eco: after the fix-up      setup -5.6 ps  hold +2.6 ps
                               (1 setup endpoint failing, _51030_/ENA)
    eco: 11 pins over their slew limit at SS (worst _32675_/A 424.1 ps,
      scan_out[29] 396.8 ps, two tile pins 343.3 and 334.4 ps), 5 at TT
    eco: 16 clock pins over 60 ps at TT: result.entry_label[2][7] 122.8,
      [11] 122.8, [9] 122.6, _50993_/CLK 110.4,
      result.entry_live[2][4..7] about 92.7, ...

.. image:: 023-top-final.png

The routed top (``make top-picture TOP_STAGE=6_final PICTURE_SIGNALS=1``).

Sign-off
--------

``signoff run signoff/vsr.toml --record -j 10`` (signoff 1.6d), started
after the tile's own run had ended::

    SIGNOFF OPEN vsr (not signed off): 25 passed; open: mutants, slack,
      clocks, electrical

- pass: lock, design, bench, size, placement, structure, equiv,
  parasitics, corners, crossings, coverage, grid, gatesim, macros, power,
  lvs, ir, routing, exceptions, constrained, sdc, rtl, drc (2,136 s, 360 of
  the 1,800 windows) and levels.
- slack: 35 of 36 items pass. Hold passes at every corner in both modes
  (+2.6 ps). setup/func/SS misses by 5.6 ps on one of 27,435 endpoints,
  ``elem_valid`` to the enable of clock gate ``_51030_``: thirteen data
  cells, all SL, after the port's 450 ps budget; the gate's clock arrives
  at 507.7 ps against the port's reference of 675.2 ps, through eleven
  delay buffers that the tree builder put on its branch. Open, listed in
  ``signoff/pending``.
- electrical: 11 pins over 320 ps at SS (worst ``_32675_/A`` 424.1 ps,
  ``place12069/A`` 399.8 ps), 5 at TT and 5 at FF, in both modes. The worst
  two are single wires of 152 and 176 um from a BUFx3 (SL) that read under
  the limit at global route; ``scan_out[29]`` (389 ps at TT) and two tile
  pins (``slice[7].column/tree_d4_value[20]`` 343 ps and
  ``slice[6].column/tree_d2_value[22]`` 334 ps at SS) are among them.
- clocks: clock slew at TT on 15 of 11,269 pins in both modes (worst
  ``result.entry_label[2][7]`` 122.8 ps): that leaf buffer
  (``clkbuf_2_3__f__28267_``) stood at the centre of ten registers spread
  over 241 um, and the tree's leaf step in ``post_cts.tcl`` checked the
  distance to the centre before the spread, so it never split it; and a
  leaf 161 um from clock gate ``_50993_`` (110.4 ps), left alone because
  that step skipped nets with a clock gate among their sinks. Port skew
  fails in the functional mode on ``registers.lane_enable[30]``: 65.0 ps
  after the mean at SS (limit 55.55 ps), 57.3 at TT, 55.7 at FF, 2 of 4,398
  port registers; its leaf is SL already after the fix-up.
- mutants: 24 of 30 caught; the survivors were again not tried for
  equivalence ("the design is too large"), so the row stays ``tool:``.

Figures written to ``runs/signoff.csv``: setup -5.6 ps, hold +2.6 ps, cell
area 7,972.8 um2, wire 779,102 um, power 401.3 mW. The power figure counts
each tile with the 27.94 mW of its own sign-off run. Run 022's 176.5 mW
came from a run started while the tile's own run had emptied its folder:
176.5 + 8 x 27.94 = 400.0 mW, which matches run 020's 399.9 mW.

Other checks
------------

``make flat-sta FLAT_STAGE=signoff`` (both levels' sign-off netlists and
parasitics, all eight copies of the tile): setup +2.9 ps at SS and
+223.1 ps at FF; hold +10.1 ps at SS, -1.5 ps at FF in both modes (TNS
-4.0 ps: tile 4's ``g_carry[3].carry_node.sum_value[9]`` into the top's
``result.entry_data[0..2][617]``, -1.5, -1.4 and -1.2 ps, which the top
with the tile's views times as met); FAIL.

``make scan-shift-vsr``: all 61 chains (52,509 flip-flops, longest 932)
shift on the routed netlist, PASS.

``make check-targets``: every target passes but tile utilization (64.17%
against 58%): channels at most 10.8 um, tile signals and supply to M5, top
signals to M7 and supply to M9, IR drop 0.356% tile, 1.953% top, 2.309% in
all, SLVT 0.71% (2,630 of 369,359 cells; top 862 of 52,551), 98.14% of
flip-flops behind clock gates, latency 27 cycles, carry loop 4 cycles.
