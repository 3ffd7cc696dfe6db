Tile routed to GDS and signed off
=================================

``make tile-views`` took the placed tile of run 007 through the clock tree,
routing, fill and GDS with the scripts of commit ``e63bb7b``, with eight
threads. Those stages are unchanged at ``1e2a939``, and a clean build of that
commit gives the same synthesized netlist, byte for byte, as run 007.
``signoff run signoff/vsr_tile.toml`` then passed whole, and a second run
with ``--record`` wrote ``runs/signoff.csv``::

    SIGNOFF PASS vsr_tile: 26 passed; not applicable: frozen, macros, antenna,
    rebuilt, levels, goals, faults, record

The tree builder put the 145 clock gates on one tree and the 27 ungated
flip-flops on another, and balanced them coarsely. Timing repair after the
tree, with the SDC sourced again, ended at::

    post_cts: after repair
    worst slack max 46.7
    worst slack min 11.7
     172.74 setup skew
    [INFO RSZ-0032] Inserted 2988 hold buffers.

Most of the hold buffers sit on shift paths between flip-flops on different
branches, since the flow times shift at the functional clock with scan_en
free. Global routing had no overflow (M2 52%, M3 49%) and added 86 hold
buffers. Detailed routing took 88 minutes and converged in eight passes::

    Number of violations = 12657, 1851, 1335, 43, 8, 3, 3, 0

.. list-table::
   :header-rows: 1

   * - Item
     - Run 007 (placed)
     - Run 010 (routed, sign-off)
   * - Setup slack at SS
     - +69.0 ps (placement estimate)
     - +40.8 ps
   * - Hold slack
     - not repaired
     - +5.9 ps
   * - Cells without fill and taps
     - 32,851
     - 37,160
   * - Utilization
     - 58.3%
     - 64.2%
   * - Clock latency and skew
     - ideal
     - 234 ps, 41 ps (port skew 18 ps)
   * - Wire length
     - n/a
     - 177,384 um, 390,858 vias
   * - Power (workload window)
     - n/a
     - 27.15 mW, 7.60 mW of it clock
   * - Static IR drop
     - n/a
     - 0.46% (3.2 mV), limit 1%

The worst setup path at SS runs from a hold register of the local prefix
into the K1 node's alignment stage::

    Startpoint: g_hold[8].g_lane[3].local_register.q_value[24]$_DFFE_PP_
    Endpoint: k1_node.aligned_y[9]$_DFFE_PP_
                                        0.0408   slack (MET)

The worst hold path at FF is a flag of the same registers into a stage's
valid bit (+5.9 ps, against a flow margin of 12 ps).

The utilization target of 58% holds at placement only. The tree and the
hold repair add 4,300 cells, which take the routed tile to 64.2%.

Not judged here: DRC ran on 36 of the die's 90 windows, and ASAP7 has no LVS
deck, so LVS traced metal and vias to the cells' pins. The views for the top
were written from this database, one corner a session.

.. image:: 010-tile-routed.png
