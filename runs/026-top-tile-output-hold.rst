Top: hold delay at the tile's output pin; flat timing met
=========================================================

Run 024's routed top, with the first fix-up by flavour of run 025
(``5_4_eco``), ran again from the routed fix-up at commit ``e0f628a``
(``make top-final TOP_CORES=10``). Nothing before that stage changed, so
``make`` redid only ``5_5_route_eco``, ``5_6_eco`` and the GDS. The tile is
run 025's, with its sign-off of that run.

Cause
-----

Run 025's flat timing (``make flat-sta FLAT_STAGE=signoff``) failed hold at
FF by 1.8 ps, from tile 4's ``out_data[49]`` through the top's AND2
``_38246_`` into ``result.entry_data[0][561]``. The top, timing the tile by
its views, reads that output 9.5 ps above hold, and flat timing about
10 ps lower. Step 5 of the routed fix-up had put a delay buffer ahead of
the worst endpoint of the path alone (``[1][561]``), so the next endpoint
behind the same gate became the worst.

Fix
---

Step 5 of ``flow/top/route_eco.tcl`` now puts the delay buffer at the tile's
output pin: the tile's pin moves to a new net that feeds the buffer, and
the buffer drives the old net with all its loads. A pin with less than
``ROUTE_ECO_HOLD_SETUP_GUARD`` ps of setup slack (40 ps) would keep the
endpoint buffer; ``out_data[49]`` has 791.6 ps::

    hold: hold_eco_23 after slice[4].column/out_data[49] (9.5 ps of hold
      and 791.6 ps of setup at the top), driving 2 pins
    placed hold_eco_23 at (195.3 39.0)

The other edits came out as in run 025: one clock link removed, 2 clock
copies, 9 halfway buffers, clock gate ``_51030_`` to SL and 19 delay
buffers for hold after the edits (31 new cells, 65 nets changed).

Routing and fix-up
------------------

Every signal wire removed (56,234 nets) and routed again at ten threads,
with a tile run beside it: nine passes, 1 hour 29 minutes, peak 28.6 GB::

    Number of violations = 18653, 2474, 1236, 35, 15, 15, 3, 3, 0
    M2 160,142 um   M3 189,799 um   M4 143,372 um
    M5  79,146 um   M6 113,482 um   M7  90,696 um
    Total wire length = 776637 um, vias 550,886

The fix-up by flavour on the new parasitics (``5_6_eco``)::

    eco: before the fix-up     setup +16.2 ps   hold -0.1 ps
    eco: port skew pass 8: 3 port registers beyond 42 ps (+43.5 at worst)
    eco: hold round 3: 1,982 endpoints under their margin, no cell to slow
    eco: after the fix-up      setup +24.9 ps   hold +1.7 ps

The two clock gates' clock pins read 123.6 and 111.2 ps of slew at TT
again, and are left, as in run 025.

Sign-off
--------

``signoff run signoff/vsr.toml --record -j 6`` (signoff 1.6d), whole, both
modes, with the tile's sign-off of run 025 in place::

    SIGNOFF OPEN vsr (not signed off): 28 passed; open: mutants

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 025
     - Run 026
   * - Setup at SS
     - +8.35 ps
     - +9.15 ps (``elem_valid`` to ``scoreboard.written[11]``)
   * - Hold
     - +1.69 ps
     - +1.66 ps at FF (``ring.arrival_value[21]`` to ``ring.operand_total[21]``)
   * - Worst slew, SS
     - 309.1 ps
     - 309.0 ps (``scan_out[43]``, limit 320)
   * - Clock slew, TT
     - 54.3 ps
     - 54.6 ps (limit 60)
   * - Port skew
     - 52.5 ps at FF, 45.6 ps at SS
     - 52.3 ps at FF (``result.head_lane[30].select_replica[0]``), 45.7 ps at SS (limit 55.55)
   * - IR drop
     - 1.955%
     - 1.955%
   * - Power
     - 401.4 mW
     - 401.4 mW
   * - Wire
     - 776,620 um
     - 776,637 um
   * - drc
     - 2,047 s at 12 cores
     - 3,772 s at 6 cores, pass

Mutants stays open with its ``tool:`` row: 24 of 30 over all modules,
20 of 20 in control logic, and the survivors again not tried for
equivalence ("the design is too large"). A run of the check alone
beforehand (``--only mutants``, 872 s) gave the same six survivors.

Port skew is worst at FF, 3.3 ps inside its limit. Run 025's record and
the README gave only its SS figure (45.6 ps); its sign-off report reads
52.5 ps at FF, on the same register. The fix-up reads port skew at SS
alone, where it put three registers 42 to 43.5 ps after the mean.

Flat timing
-----------

``make flat-sta FLAT_STAGE=signoff``, with all eight copies of the tile on
both levels' sign-off netlists and parasitics, passes in both modes::

    func_ss: setup +2.9 ps, hold +18.5 ps     PASS
    func_ff: setup +235.6 ps, hold +1.7 ps    PASS
    shift_ss, shift_ff: hold +18.5 and +1.7 ps  PASS

Its worst hold path is the top's own (``ring.arrival_value[21]`` to
``ring.operand_total[21]``, as in sign-off). Run 025 had failed at -1.8 ps.

Other checks
------------

``make scan-shift-vsr``: all 52,509 flip-flops on the chains shift on the
routed netlist, PASS (299 s). ``make check-targets``: every target passes
but tile utilization (64.17%, the tile being run 025's); SLVT 0.71% (top
843 of 53,053 cells), IR drop 2.311% in all, channels at most 10.8 um.

A CI rehearsal (``.ci/run`` in a fresh clone of ``080fc11``, empty
``HOME``, ``TILE_CORES=3``) passed in 10 minutes 11 seconds.

.. image:: 026-top-final.png

The routed top (``make top-picture TOP_STAGE=6_final PICTURE_SIGNALS=1``).
