Top: a routed fix-up with new cells, and hold kept at the tiles' outputs
======================================================================

Run 024's routed top (``5_3_fillcell``, commit ``8e675cc``) ran again from
the fix-up after routing at the commit that records this run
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
