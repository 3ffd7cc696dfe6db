Delay buffers on input-port hold paths, for flat timing
=======================================================

Commit ``8083627``, from run 028's databases. Only the routed fix-up
(``flow/top/route_eco.tcl``) changed, so the top ran again from that stage
(``make top-final TOP_CORES=14``): routed fix-up, fix-up by flavour, final
report and GDS. The tile is run 027's, unchanged, with its sign-off of
``2dd2b3c`` (PASS, 26 checks) in place.

Cause, from run 028
-------------------

Flat timing (``make flat-sta FLAT_STAGE=signoff``) missed hold by 3.1 ps at
FF in the functional mode on ``cmd_valid`` into
``sequencer.command_pending``, and by 1.9 ps on ``res_ready`` into
``result.head_lane[30].select_replica[0]``; the top's sign-off read them at
+2.5 and +3.7 ps. The flat run's port budget counts from the mean clock
arrival of every register, the tiles' included, which at FF lies 5.6 ps
before the top's own. Both paths' data cells (``input350``, ``_37324_``;
``input1457``, ``place13977`` and three gates) were already of the R
flavour, so the fix-up by flavour, which keeps 15 ps on port paths, had
none to slow: its last reading listed 1,740 endpoints under their margin
with no cell to slow.

Change
------

- ``flow/top/route_eco.tcl``, step 6b: each endpoint of a path from an
  input port (clocks and ``scan_en`` left out) under ``ROUTE_ECO_PORT_HOLD``
  ps of hold at any corner, with at least 40 ps of setup slack, gets a
  delay buffer (``BUFx2_ASAP7_75t_R``) ahead of its pin.
- The margin is 20 ps. A first try at 12 ps (commit ``58d1211``) listed 4
  endpoints; ``res_ready`` into ``head_lane[30]`` read 17.3 ps there, ahead
  of the new wires, against 3.7 ps at run 028's sign-off. That run was
  stopped before its detailed route, and the stage ran again at 20 ps.

Top
---

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 028
     - Run 029
   * - Routed fix-up
     - 47 new cells, whole top routed again in 54 minutes, 0 violations
     - 308 new cells: the same 47 edits and 261 delay buffers on port
       paths (``cmd_valid`` read 1.2 ps, ``res_ready`` into
       ``head_lane[30]`` 17.3 ps); whole
       top routed again in 62 minutes at 14 threads, 0 violations,
       795,963 um
   * - Second fix-up by flavour
     - setup +4.4 ps, hold +1.9 ps
     - setup +6.9 ps, hold +3.6 ps

The routed fix-up's reading after its edits printed a worst setup slack of
-1,927.8 ps with 0 failing setup endpoints. A dry run of the stage
(``ROUTE_ECO_DRY=1``, beside the routing run) listed every setup group met
at that point (worst ``_51030_/ENA`` +5.2 ps), so the figure is the
reading's and no path's; the extracted database after routing read
+6.9 ps.

Sign-off
--------

``signoff run signoff/vsr.toml --record -j 11`` (signoff 1.6d), whole,
both modes, 33 min 22 s::

    SIGNOFF OPEN vsr (not signed off): 28 passed; open: mutants

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 028
     - Run 029
   * - Setup at SS
     - +5.11 ps
     - +9.77 ps (``elem_valid`` to ``_51030_/ENA``)
   * - Hold
     - +2.46 ps at FF (``cmd_valid``)
     - +3.62 ps at FF (``sequencer.read_lanes[3]`` to ``read_lanes[2]/SI``);
       ``cmd_valid`` +14.2 ps, worst port path ``res_ready`` to
       ``result.label_select_replica[0]`` +9.5 ps
   * - Worst slew, SS
     - 278.2 ps
     - 292.1 ps (``place13598/A``, limit 320)
   * - Clock slew, TT
     - 58.7 ps
     - 58.7 ps (``sequencer.commands[2][22]``, limit 60)
   * - Port skew
     - 44.3 ps at SS, 41.7 ps at FF
     - 45.1 ps at SS, 41.9 ps at FF (limit 55.55)
   * - IR drop
     - 1.954%
     - 1.954% (VDD), 1.892% (VSS)
   * - Power
     - 401.0 mW
     - 401.1 mW
   * - Wire
     - 794,299 um
     - 795,963 um
   * - drc
     - 2,068 s at 11 cores
     - 1,985 s at 11 cores, pass

Mutants stays open with its ``tool:`` row: 24 of 30, control 20 of 20, the
survivors not tried for equivalence ("the design is too large"). A run of
the check alone at the start (``--only mutants``, 464 s) gave the same.

Other checks
------------

- ``make flat-sta FLAT_STAGE=signoff`` (8 minutes): PASS in both modes at
  SS and FF. Functional mode: setup +10.5 ps at SS, hold +13.5 ps at SS and
  +2.3 ps at FF (``res_ready`` into ``result.label_select_replica[0]``,
  +9.5 ps at the top, not buffered because the fix-up read it above
  20 ps); shift mode: hold +13.5 ps at SS, +3.6 ps at FF.
- ``make check-targets``: every target met; SLVT 0.69% (2,551 of 369,668
  cells), flip-flops behind clock gates 98.14%, tile utilization 60.80%,
  channels at most 10.8 um, IR drop 1.954% top and 2.315% in all, latency
  27 cycles, carry loop 4 cycles.
- ``make scan-shift-vsr``: every chain shifts on the routed netlist, PASS
  (294 s).
- A CI rehearsal (``.ci/run`` in a fresh clone of ``20e1d40``, empty
  ``HOME``) passed in 11 minutes 28 seconds.

.. image:: 029-top-final.png

The routed top (``make top-picture TOP_STAGE=6_final PICTURE_SIGNALS=1``).
