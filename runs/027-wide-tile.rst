Trial: a wider tile for its utilization target
==============================================

Both levels from commit ``e0f628a`` with ``runs/027-wide-tile.patch``, in a
second work area. The tile's routed utilization has been 64.17% since run
013 against its 58% target: the floorplan sized the core for 58% of the
placed cells, and the clock tree and hold repair then add a tenth (routed
over placed 1.106 on runs 013 to 026). The patch sizes the core so that
58% lies midway between the placed and the routed tile. The change stays
out of the main flow until the top signs off with it.

Tile
----

Synthesis was reused; everything from the floorplan on ran again
(``make tile-final tile-views TILE_CORES=5``, beside run 026's routing)::

    floorplan: growth from placement to routing      1.106
    floorplan: tile width                           92.016 um  (was 87.696)
    floorplan: expected placed utilization           0.550
    floorplan: expected routed utilization           0.609

.. list-table::
   :header-rows: 1

   * - Figure
     - Runs 013 to 026
     - Run 027
   * - Tile
     - 87.696 x 99.36 um
     - 92.016 x 99.36 um
   * - Utilization, placed
     - 58.02%
     - 55.22%
   * - Utilization, routed
     - 64.17%
     - 60.80%
   * - Hold buffers after the tree
     - n/a
     - 3,188
   * - Detailed route
     - 33 minutes at 10 threads
     - 76 minutes at 5 threads, 0 violations
   * - Sign-off
     - PASS, setup +70.4 ps, hold +8.1 ps, 27.94 mW
     - PASS (26 checks), setup +72.6 ps, hold +8.6 ps, 27.78 mW

Both readings now lie within the 4 points that the floorplan and target
checks allow.

Top
---

The top's floorplan follows the tile: the bounding box grows from
594.432 to 620.352 um wide (height 298.080 um), and the outline from
132,891 to 138,686 um2. ``make top-grt TOP_CORES=4``, ``make top-droute
TOP_CORES=10`` and ``make top-final TOP_CORES=14``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 024 (narrow tile)
     - Run 027
   * - After the tree and its repair
     - setup -118.8 ps
     - setup -111.8 ps, hold +9.8 ps, 11,554 hold buffers
   * - Global route
     - -56.7 ps, no overflow
     - -49.9 ps on ``_50998_/ENA``, 15 endpoints; no overflow (12.55%)
   * - Detailed route
     - 64 minutes, 776,732 um
     - 81 minutes at 10 threads, 7 passes, 0 violations, 799,070 um
   * - First fix-up by flavour
     - setup -4.0 ps, hold +1.1 ps
     - setup -25.0 ps, hold -3.0 ps (2 setup and 1 hold endpoints)
   * - Routed fix-up
     - 31 new cells
     - 34 new cells (9 clock copies, 2 halfway buffers, 2 clock gates to
       SL, 21 delay buffers), whole top routed again in 51 minutes at 14
       threads, 0 violations, 798,567 um
   * - Second fix-up by flavour
     - setup +8.0 ps, hold +1.7 ps (run 025)
     - setup -17.6 ps, hold +1.3 ps (2 setup endpoints)

The two setup misses are clock gates' enables fed from the ``elem_valid``
port, ``_50998_/ENA`` and ``_51030_/ENA``. A report on the first fix-up's
database (SS, extracted) shows the first one::

    elem_valid (in), input delay 450 ps        1133.2
    place13950 .. place13946 (BUFx12f/6f, SL)  1395.5   262 ps of buffers
    _37177_/Y (AND3x4, SL)                      1427.1
    place10754, place10753 (BUFx12f, SL)        1508.3
    _50998_/ENA                                 1530.8
    required (gate's clock at 480.6 ps, setup 50.3 ps)  1511.3   -19.5 ps

The gate stands about 37 um from the port's pin, at (175.2, 6.2) um, but
the AND3 that makes its enable stands in the strip north of tiles 6 and 7,
at (131.1, 254.1) um, among its other inputs' logic. The enable therefore
runs 250 um north and 250 um back, and the gate's clock arrives 194 ps
before the port registers' mean (674.7 ps), as a clock gate's does. The wider top lengthens that loop; the narrow top met it by
9 ps (runs 025, 026). Clock gates' clock pins also read slow: 28 over
55 ps at TT, up to 148.1 ps (run 026: 2). ``signoff`` judges registers'
and macros' clock pins only.

Sign-off
--------

The tile's whole run passed (above). The top's whole run
(``signoff run signoff/vsr.toml -j 14``, signoff 1.6d) on the trial's
final database::

    SIGNOFF FAIL vsr (not signed off): 24 passed; failed: crossings,
      slack, clocks, electrical, record; open: mutants

- slack: setup -17.8 ps at SS, ``elem_valid`` to ``_50998_/ENA``, 2
  endpoints; hold met.
- clocks: clock slew 94.0 ps at TT on 5 register clock pins
  (``result.entry_data[1][823]`` at worst; limit 60 ps).
- electrical: one pin over the slew limit at SS, ``scan_out[44]``
  323.9 ps against 320 ps.
- crossings: ``registers.acknowledge_sync.first``, the first stage of a
  synchroniser, feeds more than its second stage. The narrow top passes
  this check, so the likeliest cause is the scan stitching by location on
  the new floorplan; the trial's netlist was not examined further.
- record: die, core, wire and setup differ from the recorded narrow top,
  as expected for a new floorplan.
- drc, lvs, routing, ir, power and levels pass; mutants as before.

Flat timing and scan shift were not run on the trial.

What is next
------------

The AND3 ``_37177_`` combines ``elem_valid`` with two feeder signals
(``feeder.current_lanes[31]`` among them) whose logic the placer put in
the hub's strip. Placing that enable logic near the port and its gates (a region for ``_37177_`` and its buffers, or a move
and a new route of those cells in the routed fix-up) is the next change;
then the whole top again from placement.

.. image:: 027-top-final.png

The routed top of the trial (``make top-picture TOP_STAGE=6_final
PICTURE_SIGNALS=1`` in its work area).
