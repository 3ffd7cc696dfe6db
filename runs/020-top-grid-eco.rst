Top with a denser grid over the tiles and a fix-up after routing
================================================================

Run 020 is the top of commit ``35f9d82`` (``make top-place TOP_CORES=8``,
``make top-grt TOP_CORES=10``, ``make top-droute TOP_CORES=12``, then
``make top-route TOP_CORES=12`` for the fix-up and ``make top-final``), on
the views of the routed tile of run 018, as run 019 was. Against run 019 it
changes:

- the supply grid (``pdn.tcl``): the tiles' M6 straps every 5.4 um (10.8
  before), M7 every 5.4 um (10.8), M8 every 7.2 um (21.6) and M9 every
  10.8 um (21.6);
- the clock tree completion (``post_cts.tcl``, ``port_clocks.tcl``): leaf
  buffers moved to their registers, SRAM clock gates sized up, far taps
  split, the tiles' chains retargeted after the second port pass, and no
  clock gate moved in that pass while every port register lies inside the
  window;
- a fix-up stage after detailed routing (``eco_extract.tcl``, ``eco.tcl``).

Supply grid
-----------

Run 019's sign-off read 5.7% of static drop at the tiles. The sign-off's
analysis reads a tile as its abstract and draws the tile's current at the
centre of each of its 16 M5 supply pins (0.12 um wide, 97 um long), so the
drop sat in the pin between its centre and the nearest M6 strap (up to
5.8 um), and in M7 and M8 above. Grids were tried on run 019's placed top
with the flow's analysis (``analyze_power_grid`` on VDD, each tile at
27.9 mW, the slow corner's 0.63 V; not the sign-off's check)::

    grid                                                worst drop
    run 019 (tiles' M6 10.8, M7 10.8, M8 21.6, M9 21.6)  43.8 mV
    tiles' M6 every 5.4                                  23.6 mV
      and M8 every 10.8                                  18.5 mV
      and M8 every 5.4 (spacing 1.0)                     15.5 mV
      and M6 0.576 wide over the tiles                   23.1 mV
    tiles' M6 5.4, M8 7.2, M9 10.8                        15.7 mV
      and M7 every 5.4                                    9.7 mV   (chosen)
      and the tiles' M6 every 2.7 instead                12.8 mV
      and the tiles' M6 0.576 wide instead               13.5 mV

The same analysis read 43.8 mV where the sign-off had read 39.9 mV (at
0.7 V), so the chosen grid should read about 9 mV, 1.3%. M8 and M9 carry no
signal; M7 carried 7% of run 019's global-route demand, and 7.9% here.

Placement and clock tree
------------------------

Placement with setup repair ended at -2.9 ps (estimate, ideal clocks;
-4.4 ps in run 019). At the clock tree::

    post_cts: 31 leaf buffers moved to their registers, 3 split in two
    post_cts: 32 SRAM clock gates sized to ICGx4_ASAP7_75t_L
    port_clocks: 4381 port registers, mean latency 650.0 ps, worst offset
      85.3 ps, 117 outside 55.5 ps
    after 54 gate moves: worst 82.2 ps, 60 outside
    after 12 leaf moves: worst 42.3 ps, 0 outside
    round 1: tile pins within 10 ps of the target 470.5 ps
    second port pass: mean 663.6 ps, worst 49.5 ps, 0 outside; no gate
      moved; 5 leaves moved; worst 41.2 ps
    round 2, target 481.2 ps: tile pins at 486.8, 478.8, 483.0, 473.2,
      486.7, 478.5, 478.7 and 474.6 ps

The leaf moves put more port registers outside the window at first (117,
against 18 in run 019), and the gate and leaf moves brought them all back.
Repair after the tree (flow mode, placement parasitics)::

    before repair   setup -166.6 ps   hold -102.3 ps
    after repair    setup  -39.4 ps (TNS -172.6 ps)   hold +10.0 ps
    [INFO RSZ-0032] Inserted 11018 hold buffers.    (13,507 in run 019)

Global route
------------

No overflow (12.72% of the resource; M7 7.93%, 865,514 um). The repair on
global-route parasitics ended with setup +8.6 ps and hold +10.0 ps, with
368 hold buffers (run 019: setup -12.7 ps).

.. image:: 020-top-grt.png

The top at global route (``make top-picture TOP_STAGE=5_1_grt
PICTURE_SIGNALS=1``): tiles, SRAMs and pins; the guides are not drawn.

Detailed route
--------------

Twelve threads, seven passes, 2 hours 49 minutes, peak 26.0 GB::

    Number of violations = 18517, 2436, 1271, 36, 4, 4, 0
    M2 145,595 um   M3 169,997 um   M4 140,918 um
    M5  83,853 um   M6 126,972 um   M7  98,506 um
    Total number of vias = 539686

Fix-up after routing
--------------------

Parasitics extracted from the routed top (``eco_extract.tcl``), read at both
corners, the SDC sourced again with the tree built (flow mode)::

    eco: before the fix-up
    worst slack max 18.5
    worst slack min -5.9
    eco: before the fix-up: 0 setup and 66 hold endpoints failing
    max slew: 68 pins over 320 ps, worst place12431/Y 471.6 ps

(run 019 at the same point: hold -30.0 ps on 295 endpoints.)

The fix-up then repaired slew (87 violations found: 28 cells resized, 39
buffers) and hold (442 endpoints below the 8 ps margin: 401 hold buffers),
legalized only the new and changed cells, and took the wires off 3,834
nets: those of the 440 new and 28 changed cells and of the 7,587 cells
beside them. Its detailed route started with 7,621 violations after the
first pass.

That route took 60 minutes for its first pass and was 30% through the
second after 20 more, at twelve threads: the first pass covers the whole
die however few nets changed, and the nets of the cells beside the changed
ones more than doubled the nets to route. At that pace it would have ended
about 02:30, too late for a whole sign-off in the session, so it was
stopped, and the final stage ran on the routed database without the
fix-up::

    cp 5_3_fillcell.odb 5_route.odb
    make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/top/config.mk ... \
        do-5_route.sdc do-finish do-gds          (NUM_CORES=14)

``make top-final`` at this commit runs the fix-up instead. For the next
run, the repairs move ahead of detailed routing: run 020's global-route
repair met hold with its 10 ps margin and the routed top missed by 5.9 ps,
and its slew repair passed 68 pins that routing then took over 320 ps, all
of them buffers and gates on long top wires.

Final stage
-----------

The final report (6_report, 8 minutes) and the GDS with the tiles' layout.
Static drop of the top's grid in the flow's analysis, which gives the
tiles no current: VDD 0.97%, VSS 0.75% (run 019: 1.17% and 1.07%).

Cells at the top: 51,693 besides fill and taps (11,269 flip-flops, 16,844
repair buffers, 1,984 clock buffers, 903 clock inverters and 345 clock
gates), with 16 SRAMs and 8 tiles; 183,976 fill cells and 15,156 taps
(run 019: 54,704 and 19,849 repair buffers).

.. image:: 020-top-final.png

The routed top (``make top-picture TOP_STAGE=6_final PICTURE_SIGNALS=1``).

Sign-off
--------

``signoff run signoff/vsr.toml -j 14 --record`` ran whole, both modes, on
this database in 66 minutes (drc alone 3,896 s on 360 of the die's 1,800
windows). It printed::

    SIGNOFF FAIL vsr (not signed off): 23 passed; failed: ir, levels,
      record; open: mutants, slack, clocks, electrical; not applicable:
      frozen, antenna, rebuilt, faults

ir, levels and record failed only on their pending rows ("nothing fails
under the pending row"), which were then removed: each of their own items
passed. By check:

- pass: lock, design, size, bench, placement, structure, equiv, coverage,
  parasitics, corners, crossings, grid, macros, gatesim, power (399.9 mW),
  routing, lvs, rtl, exceptions, constrained, sdc, drc (366,540 markers in
  17 rules that stock blocks break too, not judged), goals; ir, levels and
  record apart from their rows.
- ir: 1.95% on VDD (13.7 mV, at the SRAM ``bank[6].storage.sram[0]``) and
  1.90% on VSS, against 2%, over the 55 M9 pin shapes of each net. The
  tiles sit at 8.8 mV; the SRAMs, whose current enters at their M4 pins,
  are now the worst (run 019: 5.7% at the tiles).
- slack: setup passes at SS, TT and FF in both modes (+18.5 ps). Hold::

    hold/func/SS: -1.9 ps, scan_in[50] to result.entry_data[0][581] SI;
      1 of 27433 endpoints
    hold/func/TT: -1.3 ps, feeder.current_lanes[1] to
      ring.arrival_value[2] SI; 1 endpoint
    hold/func/FF: -5.9 ps, the same path; 63 endpoints, 144.8 ps in all

- electrical: 68 pins over 320 ps of slew at SS (worst ``place12431/Y``
  471.6 ps), 7 at TT and 5 at FF, as the flow read before the fix-up.
- clocks: clock slew over 60 ps at 17 of 11,269 pins at TT (worst 92.4 ps
  on ``result.entry_live[0][24]``; run 019: 159 pins, 168.4 ps). Port skew
  78.6 ps at SS on 4 of 4,398 port registers (worst
  ``registers.lane_enable[30]``, 695.2 ps against a mean of 616.6 ps). In
  the flow's timing (SS, 6_final.spef) that register's clock runs through
  the 20-buffer delay chain ahead of the register tree, then
  ``clkbuf_1_0_1_clk_regs``, two repair buffers on a long branch
  (``max_length13255``, and ``wire13254`` with 63.5 ps) and its leaf: the
  port pass at the tree saw it inside the window.
- mutants: 24 of 30, the ``tool:`` row; the survivors were again not tried
  for equivalence ("the design is too large").

Other checks on this top
------------------------

- ``make flat-sta FLAT_STAGE=signoff`` (both levels' sign-off netlists and
  parasitics, all eight tiles flat)::

    func SS   setup +9.3 ps   hold -12.0 ps (1 endpoint: scan_in[50] to
              result.entry_data[0][581] SI)
    func FF   setup +226.8    hold -6.3 ps (TNS -404.0 ps; worst inside tile
              0, g_fixup[1].fixup_node.summed_sum[4] to its sum_flag)
    shift SS  hold +2.6 ps;   shift FF  hold -6.3 ps (as func)

- ``make scan-shift-vsr``: all 61 chains shift on the routed netlist
  (52,509 scan flip-flops; 8 minutes).
- ``make check-targets``: every target passes but tile utilization
  (64.17%): SLVT 0.66% of both levels' cells, 98.14% of flip-flops behind
  clock gates, channels 10.368 and 10.8 um, top signals to M7 and supply
  to M9, drop 1.954% at the top and 2.310% in all.

Next
----

- Hold and slew before detailed routing: a larger hold margin and a slew
  margin in the global-route repair, from this run's differences (hold
  -5.9 ps routed after +10.0 ps at global route; 68 slews over the limit
  after none), so that the routed top needs no fix-up; or a fix-up that
  swaps threshold flavours only (the kit's L, SL and R cells share their
  layout), which needs no routing.
- Port skew: the port pass to count the repair buffers on the register
  tree, or those branches to be kept free of repair buffers.
- IR: the SRAMs' supply pins, now the worst point at 1.95%.
