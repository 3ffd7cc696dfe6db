Top: a routed fix-up with new cells, and hold kept at the tiles' outputs
======================================================================

Run 024's routed top (``5_3_fillcell``, commit ``8e675cc``) ran again from
the fix-up after routing at commit ``35697dc``
(``make top-route top-final TOP_CORES=12``). The tile is run 023's,
rebuilt from its fix-up on: the edited ``flavour_eco.tcl`` gave the tile
the same 793 swaps (sorted swap list md5 ``ce2007c2...``, as in runs 021
to 023) and the same views (the Liberty, LEF, netlist and SDC files kept
their md5 sums; the GDS differs only in its header's date).

An edit of ``flow/top.mk`` re-keys every top stage, since the file is among
each stage's settings: ``make top-route`` started the top again from
synthesis. It was stopped in global placement; synthesis had given the
same 33,797 cells (``1_2_yosys.v`` md5 ``29161c4f...``), and the placed,
clock-tree, global-route and routed databases of runs 023 and 024, whose
inputs did not change, were marked current by hand (``touch``), so that
the run went on from the routed top.

What changed
------------

From the causes of run 024's last misses, each read on its routed top with
the parasitics that the fix-up extracts:

- ``flow/top/route_eco.tcl``, a new stage after the fix-up by flavour
  (``5_5_route_eco``). Flavours cannot mend a wire that is too long, a
  clock leaf that reaches too far, or a clock path with one buffer too
  many; this stage adds or removes cells, legalizes the new ones with every
  other cell locked, routes the changed nets again in global route, and
  routes the whole top again in detail from the guides. A trial of a
  detailed route that kept the other wires stopped seven minutes in with
  DRT-1231 (a pin without access point, ``sequencer.to_ring.
  stage_register[5].source_data[14]``, on a net that had not changed). Its
  steps:

  1. port skew: ``registers.lane_enable[30]``'s clock path loses the link
     ``clkbuf_1_0_0_clk_regs`` (a buffer that drives one buffer alone),
     17.3 ps at SS above 66 port registers, all of them 6.4 to 69.2 ps
     after the mean;
  2. clock slew: the registers over 56 ps at TT move, with their leaf's
     near neighbours, to a copy of their leaf buffer at their centre, fed
     from the same parent net: ``result.entry_live[2][24]`` and ``[25]``
     (80.9 um from their leaf buffer) and ``[2][8]`` with one neighbour
     (89.9 um). Clock gates' clock pins are left: a trial that moved
     ``_50993_``'s clock pin (123.5 ps, 158 um from its leaf) clocked its
     registers 30 ps and more earlier, and read hold at -31.2 ps;
  3. slew and capacitance: nine single wires of 100 to 181 um get a
     ``BUFx6f_ASAP7_75t_SL`` halfway (``scan_out[29]``, ``_37316_``'s net
     at the capacitance limit, the input port ``scan_in[47]`` and six
     more);
  4. setup: clock gate ``_51030_`` goes to the SL flavour (its enable
     missed by 0.3 ps in this reading);
  5. hold at the tiles' outputs: flat timing read tile 4's ``out_data[49]``
     9.8 ps worse than the top did with the tile's views (run 024: 9.5 ps
     at the top, -0.3 ps flat), and no other tile output stands under
     13 ps at the top. Its endpoint gets a ``BUFx2_ASAP7_75t_R`` ahead of
     it;
  6. hold after the edits: the removed link clocks 187 registers earlier.
     Read with the changed clock nets' wires left out, 19 endpoints fell
     under 0 ps (worst -15.6 ps); each gets a ``BUFx2_ASAP7_75t_R``.

  The stage also writes its database right after detailed route
  (``5_5_route_eco_routed.odb``), and places fillers of the R flavour too:
  its first complete run stopped after an hour of detailed route in
  ``filler_placement`` (DPL-0050, "No fillers found for RVTN", for the R
  cells of the fix-up by flavour), and its database was lost. Each step's
  edits are listed in ``reports/5_5_route_eco.txt``.

- The fix-up by flavour runs again on the new routing's parasitics
  (``5_6_eco``); ``flavour_eco.tcl`` takes its output and swap list names
  from the environment, and can be sourced for its procedures alone.
- ``flavour_eco.tcl`` keeps ``ECO_BLOCK_HOLD_MARGIN`` ps of hold on paths
  that a tile launches (the top sets 5 ps). In this run it changed nothing:
  the fix-up found no such path under 5 ps.

Fix-up by flavour, first pass
-----------------------------

On run 024's routed top, as in run 024 (setup -4.0 ps on ``_51030_/ENA``,
hold +1.1 ps; 1,305 cells swapped). The new tile-output hold margin found
nothing to do.

Routed fix-up
-------------

Edits (``reports/5_5_route_eco.txt``): one link removed, 2 clock copies
(4 registers), 9 halfway buffers, one clock gate to SL, 20 delay buffers:
31 new cells, 65 nets changed; ``clkbuf_1_0_0_clk_regs`` removed. After
legalization (the new cells moved up to 29 um where their point fell on a
tile), incremental global route and the removal of every signal wire
(56,234 nets), detailed route at twelve threads took seven passes in 54
minutes, peak 29.7 GB::

    Number of violations = 18480, 2503, 1297, 42, 1, 1, 0
    M2 160,141 um   M3 189,866 um   M4 143,360 um
    M5  79,107 um   M6 113,440 um   M7  90,703 um
    Total wire length = 776620 um, vias 551,419

Fix-up by flavour, second pass
------------------------------

On the new routing's parasitics (``5_6_eco``)::

    eco: before the fix-up     setup +10.0 ps   hold 0.0 ps
                               (0 setup and 0 hold endpoints failing)
    eco: clock slew: 2 clock pins over 55 ps at TT, both clock gates'
      (_50993_/CLK 124.0, bank[6].storage.sram[1].ram.write_gate.cell/CLK
      111.2), which the step leaves
    eco: port skew pass 8: 2 port registers beyond 42 ps (+43.6, +43.2)
    eco: setup round 1: 6 cells made faster
    eco: hold: 138 cells slowed
    eco: after the fix-up      setup +8.0 ps   hold +1.7 ps
    eco: 0 pins over their slew limit at SS, 0 at TT

Against run 024 after its fix-up: setup from -4.0 to +8.0 ps, 5 slew
misses at SS to none, register clock pins over 60 ps at TT from 3 to none,
and the port registers' latest from +69.2 to +43.6 ps in this stage's
reading.

.. image:: 025-top-final.png

The routed top (``make top-picture TOP_STAGE=6_final PICTURE_SIGNALS=1``).

Sign-off
--------

The tile first: ``signoff run signoff/vsr_tile.toml --record -j 3`` on the
rebuilt tile gave SIGNOFF PASS, 26 checks, with the figures of runs 021 to
023 (setup +70.4 ps, hold +8.1 ps, 27.938 mW).

``signoff run signoff/vsr.toml --record -j 12`` (signoff 1.6d) on the top,
after the tile's run had ended::

    SIGNOFF FAIL vsr (not signed off): 25 passed; failed: slack, clocks,
      electrical; open: mutants

Each of the three failed only on its row of ``signoff/pending``: "nothing
fails under the pending row ...: remove the row". Their items all pass:

- slack: setup +8.35 ps at SS in the functional mode (``elem_valid`` to
  ``scoreboard.written[23]``; run 024: -1.7 ps at ``_51030_/ENA``); hold
  +1.69 ps at FF (``result.entry_live[2][17]`` to ``[18]``'s scan input),
  met at every corner in both modes.
- electrical: no pin over its limit at any corner; worst slew
  ``scan_out[43]`` 309.1 ps at SS against 320 ps (run 024: 5 pins over,
  ``scan_out[29]`` 352.0 ps), worst capacitance 18.99 fF against 23.04 fF
  (run 024: 23.34 fF).
- clocks: clock slew at TT 54.3 ps at worst (``result.entry_live[0][22]``;
  run 024: 72.8 ps on 3 pins); port skew 45.6 ps at SS
  (``flags.rows[39][0]``, early; run 024: ``lane_enable[30]`` 64.7 ps
  late) against 55.55 ps.

Among the rest: drc (1,826 s, 360 of the 1,800 windows), lvs, routing, ir
(VDD 1.955%, VSS 1.899%), levels and power (401.4 mW) pass. Mutants: 24 of
30; the survivors again not tried ("the design is too large"); the row
stays ``tool:``.

The three rows were taken out of ``signoff/pending`` and the whole run
repeated (``signoff run signoff/vsr.toml --record -j 12``, 35 minutes)::

    SIGNOFF OPEN vsr (not signed off): 28 passed; open: mutants

with the same figures: setup +8.35 ps, hold +1.69 ps, cell area
8,045.8 um2, wire 776,620 um, power 401.4 mW (``runs/signoff.csv``); drc
took 2,047 s. Mutants is the only open check, and its row in
``signoff/pending`` starts with ``tool:``.

Other checks
------------

``make flat-sta FLAT_STAGE=signoff`` (on the first sign-off run's netlists
and parasitics): setup +2.9 ps at SS, +234.7 ps at FF; hold +19.2 ps at
SS, -1.8 ps at FF in both modes; FAIL (run 024: -0.3 ps). The path::

    slice[4].column/g_carry[1].carry_node.sum_value[17]/QN   399.0
    slice[4].column/output394/Y (BUFx2)                      419.0
    _38246_/Y (AND2x2_ASAP7_75t_R, fanout 3)                 437.2
    result.entry_data[0][561]/D                              437.5
    required (hold, with 10.7 ps of pessimism removed)       439.2

The routed fix-up's step 5 put ``hold_eco_23`` ahead of the worst of the
gate's three endpoints, ``[1][561]``, and ``[0][561]`` became the worst.
Delaying at the tile's output pin instead, ahead of all its loads, is the
next change; it needs another detailed route, which did not fit in this
run.

``make scan-shift-vsr``: all 61 chains (52,509 flip-flops, 90 to 932 long)
shift on the routed netlist, PASS (263 s).

``make check-targets``: every target passes but tile utilization (64.17%):
channels at most 10.8 um, layers as before, IR drop 0.356% tile, 1.955%
top, 2.311% in all, SLVT 0.71% (2,616 of 369,861 cells; top 848 of
53,053), 98.14% of flip-flops behind clock gates, latency 27 cycles,
carry loop 4 cycles.

A CI rehearsal (``.ci/run`` in a fresh clone of ``cd2f42a``, empty
``HOME``, ``TILE_CORES=3``) passed in 11 minutes 18 seconds.
