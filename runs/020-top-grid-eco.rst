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

SIGNOFF
