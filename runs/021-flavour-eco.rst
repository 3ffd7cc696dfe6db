Fix-up after routing by threshold flavour, at both levels
=========================================================

Run 021 keeps run 020's routed top (commit ``35f9d82``: synthesis to
detailed route and fill) and run 018's routed tile (commit ``5e4afb2``), and
replaces the fix-up after routing at the top, and adds one to the tile, with
a fix-up that only swaps cells between ASAP7's threshold flavours
(``flow/common/flavour_eco.tcl``, ``flow/common/eco_extract.tcl``; the levels'
settings in ``flow/top/eco.tcl`` and ``flow/tile/eco.tcl``). Figures below are
from commit ``a9deaa6`` (``make tile-final tile-views`` then ``make
top-final``) and, for the top's GDS and sign-off, the commit that records
this run, which adds the tile's new implant obstructions to the top's
database (below). The edits of ``flow/top.mk``, ``flow/top/config.mk`` and
the tile's scripts in that commit change the keys of earlier stages; those
keys were stamped again by hand, so synthesis to detailed route were not
rerun here. A build from an empty folder reruns them.

Why flavours
------------

Run 020's fix-up inserted buffers and routed the changed nets again; its
detailed route spent an hour on each pass over the whole die and was
stopped. ASAP7 draws each cell as R, L and SL on one footprint with the same
pins and metal; only the threshold implant differs (the kit's DRC deck has
no rule on the implant layers but that LVT and SLVT may not overlap; R has
no implant layer). A swap between flavours therefore changes no placement
and no wire, and needs a new GDS only. The R flavour's abstract and layout
are added to the GDS merge of both levels (``TOP_FINISH_VIEWS``,
``TILE_FINISH_VIEWS``), and the top's Liberty lists carry the R groups at
both corners (``TOP_RVT`` in ``flow/top/config.mk``), which synthesis and
repair never use (``DONT_USE_CELLS``).

The stage reads the routed database and its extracted parasitics at SS, TT
and FF and takes, in order: clock slew (drivers of clock pins over 55 ps at
TT to a faster flavour), port skew (clock-path cells of late port registers
to a faster flavour, from the leaf up, while no port register below them
falls early), slew (drivers over the limit less 10% to a faster flavour) and
hold (on each path under its margin, the data cell with the most setup
slack to a slower flavour, in rounds; a round that takes setup below 0 is
undone). Each swap is listed in ``reports/5_4_eco_swaps.txt``.

Faults found on the way
-----------------------

Trials on run 020's routed top (build folder probes, not records) showed
three faults, each fixed before the run:

- OpenSTA lists a path's pins from the endpoint back, clock tree included.
  The first form slowed launch clock buffers (63 of them to R, among them a
  tile's clock driver), which also delays the capture clock of other paths.
  Only the data part is now taken: from the launching flip-flop's, tile's
  or SRAM's output, or the input port.
- Setting a design-wide slew limit for a margin also put a limit on the
  tiles' input pins, whose views carry none: 398 pins looked over. Slew is
  now read pin by pin on standard cells only.
- Allowing every launching flip-flop to go to R slowed 2,412 of them and
  took setup to -1,606 ps. Flip-flops are now slowed only last, for paths
  still under 1 ps, with 40 ps of setup slack, and a round that breaks setup
  is undone.

Tile
----

Steps slew and hold, hold margin 15 ps at every corner (flat timing read
hold inside a tile up to 13 ps worse than the tile alone in run 020: the
tile's clock input fans out to two branches inside, so the top's 4.2 kOhm
wire to the pin is not common to them and gets the 5% net derate twice)::

    eco: before the fix-up     setup +63.5 ps   hold +6.7 ps
    eco: hold round 1: 1143 endpoints under their margin, 741 cells slowed
    ...
    eco: hold round 5: 626 endpoints under their margin, 0 cells slowed,
      626 with no cell to slow
    eco: after the fix-up      setup +63.5 ps   hold +8.1 ps
    eco: hold: 793 cells swapped

The 626 endpoints left under 15 ps are scan paths from one flip-flop's
output straight to the next one's scan input, and paths whose cells lack
setup slack. ``signoff run signoff/vsr_tile.toml --record -j 8`` ran whole
on the new tile: SIGNOFF PASS, 26 checks, setup +70.4 ps and hold +8.1 ps
(run 018: +6.7 ps), 27.94 mW.

Top
---

Steps clock slew, port skew, slew and hold; hold margin 8 ps, 15 ps on
paths from a port; setup guard 15 ps; launching flip-flops last::

    eco: before the fix-up     setup +18.5 ps   hold -5.9 ps, 66 endpoints
    eco: clock slew pass 1: 6 drivers over 55 ps at TT, 6 swapped
    eco: port skew pass 1: 4399 port registers, mean 638.4 ps,
      56 beyond 42 ps
    eco: port skew pass 4: ... 0 beyond 42 ps          (35 cells)
    eco: slew pass 1: 82 drivers over 288 ps, 75 swapped
    eco: hold rounds (log lost with the work area, figures from its summary):
      2033 cells slowed, 1309 BUFx2, 414 INVx1, 129 AND2, 123 NOR2,
      the rest other gates and a few flip-flops
    eco: after the fix-up      setup +18.5 ps   hold +0.7 ps, 0 endpoints
    eco: 22 pins over their slew limit at SS

The port window is read here without the late derate and against this
stage's own set of port registers, whose mean sat about 9 ps above
sign-off's in run 020; 42 ps here stands for about 51 ps at sign-off
(limit 55.5 ps).

Slew is left at 22 pins over 320 ps at SS: their drivers are already SL,
or the pins are fed by a tile's output or a long wire, and only a larger
cell or a new buffer, with routing, would mend them.

Sign-off
--------

The tile's GDS now holds R cells, which the top's database did not know:
the tile's new abstract carries outline obstructions on RVTN and RVTP that
the placed abstract in the routed top lacked, and a ``signoff run --only
macros`` failed on that. ``flow/top/eco.tcl`` adds the missing obstructions
from the views' LEF to the top's tile master (no routing layer is
concerned). ``signoff run --only lvs`` on the top with R cells passed.

``signoff run signoff/vsr.toml --record -j 14`` started on the new top and
was stopped after about 40 minutes, when the machine was shut down, before
drc, levels and the record; its folder was lost with the work area. Seen
before the stop:

- pass: lock, design, bench, size, placement, structure, equiv, coverage,
  parasitics, corners, crossings, grid, macros, gatesim, power, ir,
  routing, lvs, exceptions, constrained, sdc, rtl;
- slack: its 36 timing items pass (setup, hold at SS, TT and FF, both
  modes); it failed only on the pending row for run 020's hold miss, which
  is removed;
- electrical open: 22 pins over 320 ps at SS (worst place12431/Y,
  404.1 ps), 6 at TT (worst sequencer.tile_lanes[4] SI, 378.2 ps), 4 at
  FF (365.7 ps);
- clocks open: port skew 58.2 ps at SS on two early port registers (worst
  flags.rows[39][0], 557.1 ps against a mean of 615.4 ps), and clock slew
  at TT on 17 pins (worst 92.4 ps, result.entry_live[0][24]);
- mutants open, 24 of 30 (row ``tool:``).

Other checks
------------

Flat timing, the scan shift and ``make check-targets`` were not run on
this run's databases: the work area was lost before. Run 020's figures for
them stand in the README, so named.
