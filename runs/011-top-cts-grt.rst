Top clock tree and first global route
=====================================

``make top-grt`` ran on commit ``5c2f2e4`` with the views of tile run 010,
twelve threads from the clock tree on. The top was synthesized again for the
one-hot head selects and the command register (33,788 cells), and placement
with setup repair ended at -0.5 ps (TNS -1.9 ps), against -44.9 ps in run 009.

Clock tree
----------

A first tree on the placed top delayed every register by about 2.5 ns. The
tree builder had put the eight tiles and the 345 clock gates on one macro
tree (average sink wire 599 um, depth 8) and chained 120 delay buffers into
the register tree to match it::

    2700.39 source latency sequencer.tile_valid$_SDFFE_PP0N_/CLK ^
   -1421.29 target latency slice[1].column/clk ^
    1289.83 setup skew

The tiles' clock pins are now detached before the tree and fed after it,
each through its own driver and a chain of buffers towards the registers'
mean latency less the tile's insertion delay (182 ps from its view)::

    post_cts: register latency mean 766.4 ps, tile pin target 584.3 ps
    post_cts: clock pin of tile driver 0 at 583.9 ps
    post_cts: clock pin of tile driver 7 at 739.3 ps

The chains assume 17 ps a buffer, so the tiles farthest from the root land
up to 155 ps late. Chaining the top's scan by clock-gate group cut the
flow-mode hold violations from 9,959 endpoints (11,044 buffers, stopped by
RSZ-0060) to 3,827. The command register no longer takes its clock gate's
enable from cmd_valid, which had left -129 ps on the gate. After repair::

    post_cts: after repair
    worst slack max -30.0
    tns max -293.9
    worst slack min -99.3
    [INFO RSZ-0032] Inserted 1316 hold buffers.

The hold misses (-96 to -103 ps) are element-bus input registers
(``feeder.beat_data``) whose clock arrives up to 110 ps after the mean, while
the port budget's minimum input delay is zero. Of the 1,024 element-data
registers, 64 lie more than 55 ps from the mean, and so do 63 of the 64
command registers, which are early. These fail the ports' clock window that
signoff's clocks check applies.

Global route
------------

Pin access first found no access point for any of the 276 west ports
(DRT-0074): the floorplan drew them as tall boxes across several M4 tracks,
and pin placement had pushed the overlapping boxes of twelve ports past the
die (GRT-0209). A hook now redraws them at their planned positions along
their tracks. Global routing then overflowed::

    congestion at iteration 5: 20,000 gcells reported, total overflow 29,615
    busiest 25 um squares: (125, 100) 1463, (125, 75) 1124, (125, 125) 981
    busiest nets: bank[].storage.sram[].ram.read_data[] 4665,
                  k1_value[] 2507, lane_data[] 1669, result.beat_data[] 422

The overflow fell slowly over the router's extra iterations, and the router
then dropped the clock nets' non-default rules and began a second round::

    iteration        5       10       15       20       25
    gcells      20,000   10,454   10,832    7,000    5,378
    overflow    29,615   13,583   22,467   10,169    8,009

The congestion sits over tile 4 and the channels beside it. The tiles'
abstracts block M1 to M6, and M7 runs vertically, so nothing can run east or
west over a tile. Every horizontal top-level net must use the 10.4 um
channels, the 10.8 um row channel or the band, and the read data of tiles 6
and 7, the K1 and K2 links between the rows and the carry fan-out all meet
around tile 4. Three attempts to open M6 over the tiles on the loaded database (the tile's
M6 obstruction replaced by its real shapes, removed, and removed with the
M6 supply pins) left the congestion report byte for byte the same. The
router's blockage count rose by the 3,288 added shapes but never fell, so
the removals did not take effect, and the attempts say nothing about M6.

Detailed routing was not started. The next step is a plan that gives the top
horizontal capacity over the tiles: the tiles route to M5, their M6 carries
only their straps and the top's horizontal wires, and the row channel widens
to the 12 um limit.

.. list-table::
   :header-rows: 1

   * - Item
     - Run 009 (placed)
     - Run 011 (tree, first global route)
   * - Setup WNS at SS
     - -44.9 ps
     - -0.5 ps placed, -30.0 ps after the tree
   * - Hold WNS
     - -11.3 ps (ideal clock)
     - -99.3 ps after 1,316 hold buffers
   * - Register clock latency
     - ideal
     - 766 ps mean, 647 to 813 ps
   * - Global route
     - not run
     - overflow 8,009 after 25 iterations

Not run: detailed routing, GDS, the top's whole sign-off, flat timing with
extracted parasitics, and the top's IR drop.

.. image:: 011-top-cts-grt.png
