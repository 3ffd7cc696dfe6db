Tile on M1 to M5, lane-enabled fix-up, routed and signed off
=============================================================

Two changes made the tile run again from synthesis, with commits ``1f9c8ba``
and ``f701ba4`` (stage scripts as at ``453cfd6``), eight threads to the tree
and ten for routing.

- RTL: the lane enables travel with the chunk to the carry fix-up, and the
  tree and carry fix-up adders of a disabled lane do not load; in a tile with
  no enabled lane, nor do the prefix and carry input registers. Reason: the
  power report of run 010 gave 44.1% of full-load power at partial load.
- Layout: the tile routes on M2 to M5 and takes supply on M5 straps, so that
  its abstract leaves M6 to the top's east-west wires. Run 010 had used 0.55%
  of M6 at global route.

Synthesis
---------

The change costs area, more than its 82 flip-flops explain::

    run 010 RTL   33,672 cells   4,266.9 um2
    this RTL      35,727 cells   4,474.7 um2   (+4.9%)

Two narrower forms were synthesized to find where it comes from, and not
adopted: gating only the prefix and carry input registers (34,035 cells,
4,305.9 um2), which leaves the fix-up adders clocking, and masking the
adders' present bits with the lane enables instead of their valid (34,976
cells, 4,423.0 um2). The growth follows the per-lane control of the eight
fix-up adders, whose cause inside the mapper was not traced. The floorplan
sizes the tile from its scan netlist at 58%, so the tile grew from 83.808 to
87.696 um wide, and the top's bounding box from 571.104 to 594.432 um.

Clock tree, routing and views
-----------------------------

After the tree and repair (SDC sourced again)::

    post_cts: after repair
    worst slack max 89.9
    worst slack min 11.7
    [INFO RSZ-0032] Inserted 3359 hold buffers.

Global route had no overflow on M2 to M5 (M2 52.7%, M3 51.0%, M4 17.8%,
M5 8.5%) and added 236 hold buffers. Detailed routing took 83 minutes to
converge, with nothing on M6::

    Number of violations = 13774, 1839, 1297, 17, 1, 1, 0
    Total wire length on LAYER M6 = 0 um.

The views were written one corner a session from the routed tile. The
abstract blocks M1 to M5 only, and equals the one written after the tree,
which let the top start early. Clock tree paths in the slow view: 155.1 ps
minimum, 209.7 ps maximum.

Sign-off
--------

``signoff run signoff/vsr_tile.toml`` passed every check but ``record``,
whose figures had moved with the change (synthesized cells 33,672 to 35,727,
setup 40.8 to 70.4 ps, power 27.15 to 27.95 mW, cell area 5,059.8 to
5,298.2 um2). A second run with ``--record`` renewed ``runs/signoff.csv``::

    SIGNOFF PASS vsr_tile: 26 passed; not applicable: frozen, macros, antenna,
    rebuilt, levels, goals, faults, record

The deck ran on 36 of the die's 90 windows (its default sample), with no
violation; 12,528 markers in 12 rules that stock blocks break too were not
judged. Hold is tightest at FF (+6.7 ps); setup at SS (+70.4 ps).

.. list-table::
   :header-rows: 1

   * - Item
     - Run 010
     - Run 013
   * - Setup slack at SS (sign-off)
     - +40.8 ps
     - +70.4 ps
   * - Hold slack (sign-off)
     - +5.9 ps
     - +6.7 ps
   * - Cells without fill, decap and taps
     - 37,160
     - 39,601
   * - Utilization, routed (sign-off)
     - 64.2%
     - 64.2% (cell area 5,298.2 um2, core 8,314.1 um2)
   * - Clock latency, skew, port skew (sign-off)
     - 234 ps, 41 ps, 18 ps
     - 237 ps, 38 ps, 16 ps
   * - Static IR drop
     - 0.46%
     - 0.36% (2.5 mV), limit 1%
   * - Wire length
     - 177,384 um
     - 188,070 um
   * - Power, workload window (sign-off)
     - 27.15 mW
     - 27.95 mW
   * - Partial-load power (``make power-tile``)
     - 44.1%
     - 14.4% (4.04 of 28.01 mW)
   * - Idle power
     - 3.2%
     - 3.5% (0.97 mW)
   * - One enabled lane in every tile
     - 90.4%
     - 72.7% (20.36 mW)

``make scan-shift-tile`` shifted all six chains of the routed netlist (859 or
860 flip-flops each), and both broken netlists of ``scan-shift-bad`` failed
as they must. ``make power-bad`` failed on activity from the wrong scope, as
it must.

.. image:: 013-tile-m5.png
