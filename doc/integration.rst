Eskolaite-VSR integration
=========================

``vsr`` is a hardened block in ASAP7 for a 900 MHz core clock. It holds
eight copies of the hardened tile ``vsr_tile`` and sixteen
``fakeregfile_128x64`` SRAMs, and its outline is an L whose north-east
quarter is left to the load-store unit's buffers. Its buses face the
register file on the south edge, and its clocks, resets, command, register
and scan ports enter on the west edge.

Figures come from run 030 unless a table names another run. Run 030 is
``make signoff`` from a fresh clone with an empty build area, with the flow
stages at commit ``3c2879f`` and the checks at ``468a3ef``, on the same flow
inputs as run 029. The top passes 28 checks of its sign-off and leaves one
open (mutants), and the tile passes its own sign-off whole (27 checks). The
block is therefore not yet signed off (see `Known weaknesses and open
items`_).

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup
     - Hold
     - Power
     - Die
   * - ``vsr``
     - OPEN, 28 passed, mutants open
     - +9.8 ps (SS)
     - +3.6 ps (FF), +7.4 ps (TT), +13.5 ps (SS)
     - 401.07 mW
     - 620.352 x 298.080 (184,914.5 um2)
   * - ``vsr_tile``
     - PASS, 27 passed
     - +72.6 ps (SS)
     - +8.6 ps (FF)
     - 27.77 mW
     - 9,142.7 um2

The top's wires come to 795,964 um, and its DRC shows no violation in the
rules that the sign-off judges.

Outline
-------

Every coordinate below is in um, from the block's origin at its south-west
corner. The sizes follow from ``flow/top/floorplan.py`` with the settings in
``flow/top/config.mk``. Tile edges are snapped to 0.432 um horizontally (a
whole number of sites and of M5 tracks) and to 2.16 um vertically (a whole
number of rows and of M4 tracks).

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Item
     - Derivation
     - Value
   * - Bounding box
     - 2 x 8.208 edge + 5 x 102.384 tile pitch + 92.016 tile, and twice the
       notch's south edge
     - (0, 0) to (620.352, 298.080)
   * - Notch
     - west edge at half the width, south edge at the south row's top
       (38.880 + 99.360) with the 10.800 row channel above it
     - (310.176, 149.040) to (620.352, 298.080)
   * - Area of the L
     - 620.352 x 298.080 less 310.176 x 149.040
     - 138,686 um2
   * - Area of the bounding box
     - 620.352 x 298.080 (the outline goal of the locked limits)
     - 184,915 um2
   * - Core
     - the L, 1.08 inside every edge, the notch's edges included
     - 1.08 margin
   * - SRAM band
     - the 33.6 SRAM height with its halo, on the row grid
     - y 1.08 to 38.88, full width
   * - South row, tiles 5 to 0 from west to east
     - x = 8.208 + 102.384 n, 10.368 channels
     - y 38.88 to 138.24
   * - North row, tiles 6 and 7
     - above tiles 5 and 4
     - y 149.04 to 248.40
   * - Hub (sequencer, carry ring, registers)
     - east of tile 7 up to the notch
     - x 202.608 to 309.096, y 149.04 to 297.00
   * - Strip north of tiles 6 and 7
     - north row's top to the core's edge
     - y 248.40 to 297.00

Keep-outs
~~~~~~~~~

The notch is the load-store unit's. The block has no cell row there, and its
database obstructs the notch on every routing layer, so no wire, pin or
supply strap of the block enters it. You can place and route anything in the
notch.

Over the L the block uses every layer up to M9. Its signals route on M2 to
M7, its tiles stop at M5, and its supply mesh covers the whole L on M8 and
M9. Route no chip wire across the block below the Pad layer. No cell of the
block stands within 1.08 um of the outline, and no pin lies on the north or
east edges or on the edges of the notch.

Pins
----

Signal pins lie on the south and west edges only. South pins are on M5 and
west pins on M4. Each pin is one wire width wide (0.024) and ten widths deep
(0.24). Positions below are the centres that ``floorplan.py`` computes and
``flow/top/pins.tcl`` places, and run 030's floorplan holds the same. The
LEF abstract gives every pin's exact shape.

.. list-table::
   :header-rows: 1
   :widths: 12 30 10 10 38

   * - Edge
     - Ports
     - Layer
     - Pitch
     - Position
   * - South
     - ``elem_data``, ``elem_flag`` and ``res_data`` of elements ``4t`` to
       ``4t+3``, for each tile ``t`` (260 pins a tile)
     - M5
     - 0.144 (every third M5 track)
     - one group under each tile's SRAM pair (table below)
   * - South
     - ``elem_valid``, ``elem_ready``, ``res_valid``, ``res_ready``,
       ``res_tag``, ``res_index``, ``res_last`` (18 pins)
     - M5
     - 0.192
     - x 103.776 to 107.040, under the channel between tiles 5 and 4
   * - West
     - ``clk``
     - M4
     -
     - y 143.64, in the channel between the rows
   * - West
     - ``rst_n``
     - M4
     -
     - y 141.64
   * - West
     - ``scan_en``, then ``scan_in[i]`` and ``scan_out[i]`` side by side
       for ``i`` = 0 to 60 (123 pins)
     - M4
     - 0.192
     - y 76.848 to 100.272, beside tile 5
   * - West
     - ``cmd_*`` and ``reg_*``, ``reg_clk`` and ``reg_rst_n`` among them,
       sorted by name and bit (151 pins)
     - M4
     - 0.192
     - y 258.300 to 287.100, beside the strip north of tile 6

Each south group holds its elements one after another, each element as its
32 ``elem_data`` bits, its ``elem_flag`` bit and its 32 ``res_data`` bits.
The groups are not in element order along the edge, because each sits under
the SRAM pair that serves its tile, and tiles 6 and 7 have their pairs under
tiles 5 and 4.

.. list-table::
   :header-rows: 1

   * - Tile
     - Elements
     - Group centre x
     - Group span x
   * - 5
     - 20 to 23
     - 31.212
     - 12.564 to 49.860
   * - 6
     - 24 to 27
     - 77.220
     - 58.572 to 95.868
   * - 4
     - 16 to 19
     - 133.596
     - 114.948 to 152.244
   * - 7
     - 28 to 31
     - 179.604
     - 160.956 to 198.252
   * - 3
     - 12 to 15
     - 258.984
     - 240.336 to 277.632
   * - 2
     - 8 to 11
     - 361.368
     - 342.720 to 380.016
   * - 1
     - 4 to 7
     - 463.752
     - 445.104 to 482.400
   * - 0
     - 0 to 3
     - 566.136
     - 547.488 to 584.784

Supplies and the power grid
---------------------------

The block has one supply domain with two nets, ``VDD`` and ``VSS``. Its
supply pins are its M9 straps, which run north and south across the whole
L. Below them the block's own M8 straps run east and west, joined to M9 at
every crossing, and M7 carries the supply down to the tiles and the cells.
The grid is defined in ``flow/top/pdn.tcl`` (top) and ``flow/tile/pdn.tcl``
(tile).

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Strap width
     - ``VDD`` to ``VSS``, centre to centre
     - Pitch of a pair
     - Role
   * - M9
     - vertical
     - 1.6
     - 3.2
     - 10.8
     - supply pins of ``vsr``
   * - M8
     - horizontal
     - 1.6
     - 3.2
     - 7.2
     - mesh under the pins
   * - M7
     - vertical
     - 0.544
     - 1.088
     - 5.4
     - mesh over the L, lands on the tiles' M6 straps
   * - M6
     - horizontal
     - 0.288
     - 0.384
     - 5.4
     - over the cells, and across each tile's M5 supply pins
   * - M5
     - vertical
     - 0.12
     - 0.192
     - 5.4
     - over the cells and the SRAM band, which takes the SRAMs' M4 pins
   * - M5 (tile)
     - vertical
     - 0.12
     - 0.192
     - 5.4
     - supply pins of ``vsr_tile``
   * - M1, M2
     - horizontal
     - 0.018
     -
     - 0.54
     - cell rails

The M9 pins below were read from run 030's floorplan database. Every strap
west of the notch runs the full height of the core,
and every strap under the notch stops below it.

.. list-table::
   :header-rows: 1

   * - Net
     - First strap, x
     - Last strap, x
     - Repeat
     - Straps
     - Extent in y, west of the notch
     - Extent in y, under the notch
   * - ``VSS``
     - 4.28 to 5.88
     - 609.08 to 610.68
     - 10.8
     - 57 (29 and 28)
     - 1.071 to 297.009
     - 1.071 to 148.040
   * - ``VDD``
     - 7.48 to 9.08
     - 612.28 to 613.88
     - 10.8
     - 57 (29 and 28)
     - 1.071 to 297.080
     - 1.071 to 148.040

Because M8 and M9 belong to the block over the whole L, the chip's M8 and M9
grid stops at the outline and reaches the block through the M9 pins only.
The chip's M8 straps join the chip's M9 outside the outline. Join the
chip's grid to the pins in one of two ways:

- Drop V9 vias onto the M9 pins from a grid on the Pad layer, anywhere
  along them.
- Run the chip's M9 straps on the same tracks (the same 10.8 um repeat and
  the x positions above) into the pins. The pins end about 1 um inside the
  outline, so each chip strap must reach that far across the block's edge.

Feed every M9 pin, because the block's drop analysis (see `Static IR
drop`_) holds each of them at the supply.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Functional mode
     - Shift mode
     - Reaches
   * - ``clk``
     - west, y 143.64
     - 1.111 ns (900 MHz)
     - 10 ns (100 MHz)
     - every register of the top and the tiles, and the SRAMs' ``rclk``
       and ``wclk``
   * - ``reg_clk``
     - west, in the register group
     - 5 ns (200 MHz)
     - 10 ns (100 MHz)
     - the register end of the register block and scan chain 60

The two clocks are asynchronous. Every crossing between them passes a
two-flop synchronizer (see `Resets and synchronizers`_). Setup uncertainty
is 30 ps and hold uncertainty 8 ps on both clocks. The constraints put a
``BUFx2_ASAP7_75t_R`` driver on every input, the clocks included, a 5 fF
load on every output, and a 320 ps slew limit on every pin.

The block builds its own clock trees. The top's ``clk`` tree is balanced
against each tile's insertion delay, and the SRAMs' clock pins hang on the
register tree. The port registers of ``clk`` are held near their mean clock
arrival, so the block's ports behave as if clocked at that one arrival.

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
     - Run
   * - Mean clock arrival at the top's ``clk`` port registers
     - 658.2 ps
     - 506.4 ps
     - 422.0 ps
     - 030
   * - Mean clock arrival at the ``reg_clk`` port registers
     - 139.0 ps
     - 100.5 ps
     - 79.1 ps
     - 030
   * - Port skew on ``clk``, the largest offset of a port register from
       its mean (limit 55.55 ps, 5% of the period)
     - 45.1 ps
     - 43.0 ps
     - 41.9 ps
     - 030
   * - Mean over every ``clk`` register, the tiles' included, against the
       top's own
     -
     -
     - 5.6 ps earlier
     - 028
   * - Worst clock slew at a register's clock pin (limit 60 ps)
     -
     - 58.7 ps
     -
     - 030

The sign-off takes the mean arrival over 4,397 port registers on ``clk`` and
83 on ``reg_clk``. Run 030 gives no figure for the mean over the tiles'
registers as well, so that row is run 028's. The top's Liberty views time
each port from the ``clk`` pin, so they include the insertion delay at each
corner.

How the port budgets are counted
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each input and output delay in ``flow/top/vsr.sdc`` counts from the mean
clock arrival at the block's registers (``at_mean_arrival``), not from the
clock pin. The tiles and the SRAMs are macros of the top and stay out of
that mean, and so do clock gates. A budget of 450 ps on an input therefore
means that the data must be stable at the pin 450 ps after the edge as the
block's registers see it. A minimum delay of 0 means that it must not change
before that edge.

To meet the budgets, balance the chip's clock tree so that the chip's
registers at these ports see the edge at the block's mean arrival. In
practice that means the chip's tree delivers ``clk`` to the block's clock
pin earlier than to its own registers by the block's insertion delay.

Note that a flat timing run of the whole block, with the tiles' netlists in
place, takes the mean over the tiles' registers as well. That mean lies a
little earlier (table above), which costs hold margin at the input ports
(see `Known weaknesses and open items`_).

.. list-table::
   :header-rows: 1

   * - Flat timing (``make flat-sta FLAT_STAGE=signoff``)
     - Setup
     - Hold
     - Run
   * - Functional mode, SS
     - +10.5 ps
     - +13.5 ps
     - 030
   * - Functional mode, FF
     - +232.2 ps
     - +2.3 ps
     - 030
   * - Shift mode, SS
     - +6,665.3 ps
     - +13.5 ps
     - 030
   * - Shift mode, FF
     - +6,945.0 ps
     - +3.6 ps
     - 030

Every corner and mode passes with no negative slack, and every endpoint is
timed.

Port budgets
------------

The functional mode (``SIGNOFF_MODE=func``) holds ``scan_en`` at 0. The
shift mode (``SIGNOFF_MODE=shift``) holds it at 1 and runs both clocks at
100 MHz. The third mode in ``vsr.sdc`` (``flow``) serves the implementation
flow only.

.. list-table::
   :header-rows: 1
   :widths: 16 30 10 16 16 12

   * - Interface
     - Ports
     - Clock
     - Input delay, max and min (func)
     - Output delay, max and min (func)
     - Both ways (shift)
   * - Element bus
     - ``elem_valid``, ``elem_data``, ``elem_flag`` in, ``elem_ready`` out
     - ``clk``
     - 450 ps, 0
     - 500 ps, 0
     - 2.5 ns, 0
   * - Result bus
     - ``res_ready`` in, ``res_valid``, ``res_data``, ``res_tag``,
       ``res_index``, ``res_last`` out
     - ``clk``
     - 450 ps, 0
     - 500 ps, 0
     - 2.5 ns, 0
   * - Command port
     - ``cmd_valid``, ``cmd_data`` in, ``cmd_ready`` out
     - ``clk``
     - 600 ps, 0
     - 600 ps, 0
     - 2.5 ns, 0
   * - Register port
     - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata`` in,
       ``reg_ack``, ``reg_rdata`` out
     - ``reg_clk``
     - 2.5 ns, 0
     - 2.5 ns, 0
     - 2.5 ns, 0
   * - Scan, core chains
     - ``scan_en``, ``scan_in[0]`` to ``[59]`` in, ``scan_out[0]`` to
       ``[59]`` out
     - ``clk``
     - 277.75 ps, 0
     - 277.75 ps, 0
     - 2.5 ns, 0
   * - Scan, chain 60
     - ``scan_in[60]`` in, ``scan_out[60]`` out
     - ``reg_clk``
     - 1.25 ns, 0
     - 1.25 ns, 0
     - 2.5 ns, 0
   * - Resets
     - ``rst_n``, ``reg_rst_n``
     - none
     - at most one ``clk`` period to the first synchronizer stage, no hold
       check
     -
     - the same, at the shift period

The scan ports are static in the functional mode and take a quarter of
their clock's period there.

Hold buffers
~~~~~~~~~~~~

The top's hold buffers are inserted after its clock tree is built, and
more than half of them sit on paths from input ports. The table gives the
classes that ``make hold-classes-top`` reads on run 030's tree database
(``4_1_cts``). The mean skew on the two largest classes is about 100 ps at
FF.

.. list-table::
   :header-rows: 1

   * - Path class
     - Hold buffers
   * - From input ports
     - 7,002
   * - Register to register
     - 4,494
   * - From tile outputs
     - 810
   * - Scan
     - 422
   * - Into SRAM inputs
     - 258
   * - Into tile inputs
     - 63
   * - All
     - 13,049

In the final netlist, 8,959 of the top's 13,901 hold buffers lie between
``elem_data`` and ``feeder.beat_data``, about nine a bit. They
switch whenever the driver changes the bus, whether ``elem_valid`` is high
or not and whether the lane is enabled or not, and take 3.35 mW at every
load (see Power). If you hold ``elem_data`` steady while ``elem_valid`` is
low and on disabled lanes, that power is saved.

Resets and synchronizers
------------------------

Both resets are active low and can be asserted asynchronously. No flip-flop
has an asynchronous reset, so each reset is synchronized in its own domain
and used synchronously, and its clock must run while it is low. The length
of a reset, the order of the two resets at power-up, and what each port shows
during and after a reset are given in the interface document
(*Eskolaite-VSR interface*, section Resets).

.. list-table::
   :header-rows: 1

   * - Synchronizer
     - Input
     - Clock
     - Carries
   * - ``core_reset`` (``first``, ``second``)
     - ``rst_n``
     - ``clk``
     - the core reset, registered once more for distribution (``core_rst``)
   * - ``reg_reset`` (``first``, ``second``)
     - ``reg_rst_n``
     - ``reg_clk``
     - the register-port reset, registered once more (``reg_rst``)
   * - ``registers.request_sync``
     - request level
     - ``clk``
     - a register access into the core
   * - ``registers.acknowledge_sync``
     - acknowledge level
     - ``reg_clk``
     - its acknowledge back to the register end
   * - ``registers.reg_reset_sync``
     - ``reg_rst``
     - ``clk``
     - the register-port reset, seen by the core
   * - ``registers.core_reset_sync``
     - latched core reset
     - ``reg_clk``
     - the core reset, seen by the register end
   * - ``registers.echo_sync``
     - echo of the latched core reset
     - ``clk``
     - the register end's reply, which releases the core end

Every synchronizer has two stages, which stay next to each other in their
scan chain. Each path between the clocks is bounded to one ``clk`` period
without a hold check.

Register port
-------------

The register port is a four-phase request and acknowledge handshake on
``reg_clk``. Its protocol, the register map and the outcome of requests that
meet are given in the interface document (*Eskolaite-VSR interface*,
sections Register access protocol, Registers and Where requests meet).

Scan
----

Scan chains 0 to 47 are the tiles' (chain ``k`` of tile ``t`` is chain
``6t+k``), chains 48 to 59 are the top's on ``clk``, and chain 60 holds the
flip-flops on ``reg_clk``. ``scan_en`` also drives the test enable of every
clock gate, so every gated clock runs during the shift. Shift at 100 MHz on
both clocks with ``scan_en`` high.

.. list-table::
   :header-rows: 1

   * - Chains
     - Ports
     - Clock
     - Flip-flops a chain
     - Run
   * - 0 to 47
     - ``scan_in[0:47]``, ``scan_out[0:47]``
     - ``clk``
     - 859 or 860
     - 030
   * - 48 to 59
     - ``scan_in[48:59]``, ``scan_out[48:59]``
     - ``clk``
     - 931 or 932
     - 030
   * - 60
     - ``scan_in[60]``, ``scan_out[60]``
     - ``reg_clk``
     - 90
     - 030
   * - All 61
     -
     -
     - 52,509 flip-flops, longest chain 932 (limit 1,000)
     - 030

The ASAP7 scan flip-flop has only an inverted output, so a chain can invert
the data it shifts. ``make scan-shift-vsr`` shifts every chain of the
routed netlist, with the tile's netlist in all eight tiles, and every chain
of run 030 shifts. ``make scan-shift-tile`` shifts the tile's six chains
alone.

Static IR drop
--------------

The specification's limit of 3% on each rail is shared between the levels,
because their drops add: 1% for the tile and 2% for the top. The top's
analysis feeds each net at its M9 pins and draws each tile's current at the
tile's supply pins, and each SRAM is counted at 4 mW beside its Liberty's
own figure.

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - Measured
     - Run
   * - ``vsr_tile``
     - 1%
     - 0.361%
     - 030
   * - ``vsr``
     - 2%
     - 1.954% (13.68 mV) on ``VDD``, 1.892% on ``VSS``
     - 030
   * - Both
     - 3%
     - 2.315%
     - 030
   * - Left under the 3% limit
     -
     - 0.685 points
     - 030

The shares take the whole 3%, and neither analysis includes any drop in the
chip's grid ahead of the M9 pins. If the chip holds the block to 3% counted
from the chip's supply, the drop in your grid up to the M9 pins must fit in
the 0.685 points that the block leaves unused. Otherwise that drop comes out
of the chip's own budget.

Power
-----

The block's power at full load comes from its sign-off, on the bench's
sustained workload at TT.

.. list-table::
   :header-rows: 1

   * - Part
     - Power at full load
     - Source
   * - Whole block
     - 401.07 mW
     - sign-off of run 030
   * - Top's cells
     - 33.6 mW
     - sign-off's power session of run 030
   * - SRAMs, from their Liberty
     - 81.3 mW (about 5.1 mW each)
     - sign-off's power session of run 030
   * - Tiles' cells
     - 222.2 mW (8 x 27.77 mW)
     - each tile counted at its own sign-off's figure (run 030)
   * - SRAMs, from the locked limits
     - 64.0 mW (16 x 4.0 mW), added to what their Liberty gives
     - the figure that the locked limits set for each SRAM

Earlier records read the remainder of about 115 mW as the top's own cells,
on the assumption that each SRAM took 4 mW in all. The SRAMs' Liberty gives
about 5.1 mW each on top of that figure, so the top's own cells take
33.6 mW.

The idle and partial-load targets (15% and 40% of full load) apply to the
block's standard cells. ``make power-block`` simulates the gate-level top
with the tile's netlist in every tile, over the bench's windows, and counts
the top's cells, the tiles' cells and the SRAMs apart. The figures below
are its reading of run 030's final netlists and SPEF of both levels at TT
(record ``runs/030-block-power.rst``), with 99.66% of all pins annotated.
Power is in mW, and the top's and the tiles' cells are split into clock
network, registers and logic.

.. list-table::
   :header-rows: 1

   * - Case
     - ``LANE_ENABLE``
     - Standard cells
     - Share of full load
     - Top's cells
     - Tiles' cells
     - SRAMs
   * - Full load
     - ``0xFFFFFFFF``
     - 253.77
     - 100%
     - 33.86 (10.01, 8.05, 15.81)
     - 219.91 (60.81, 79.01, 80.10)
     - 79.54
   * - Idle (clock running, no valid input)
     - reset value
     - 17.31
     - 6.8% (limit 15%)
     - 9.59 (4.33, 0.84, 4.42)
     - 7.72 (6.55, 0.83, 0.33)
     - 2.06
   * - Partial load
     - ``0x000000FF``
     - 99.36
     - 39.2% (limit 40%)
     - 23.68 (7.50, 4.78, 11.40)
     - 75.67 (25.66, 25.51, 24.51)
     - 20.87
   * - One lane per tile
     - ``0x11111111``
     - 187.15
     - 73.7%
     - 24.65
     - 162.50
     - 39.67

The partial-load ratio passes by 0.8 points. Of the top's cells, 3.35 mW in
every case is taken by the hold buffers on ``elem_data`` (see `Hold
buffers`_), which follow the bus whether or not a beat is valid. If you
hold ``elem_data`` steady while ``elem_valid`` is low and on disabled
lanes, the idle and partial-load figures fall by up to that amount.

SRAM model
----------

The platform ships ``fakeregfile_128x64`` with a LEF, one Liberty view at
typical conditions (0.7 V, 25 C) and no layout. Everything that rests on it
is an estimate:

- The timing of every path into and out of the SRAMs, at SS and at FF alike,
  since the flow and the sign-off read the typical view at every corner.
  They derate it by 10% instead of 5% to cover that.
- The SRAMs' share of the block's power, and of the current in the IR-drop
  analysis, which count each SRAM at 4.0 mW beside its Liberty's own figure
  of about 5.1 mW.
- The layout. The merged GDS holds an empty cell for each SRAM, so you must
  replace those cells with the memory's own layout, and DRC and LVS of the
  band must be run again with it.

The SRAM's function in simulation is the project's model
(``rtl/fakeregfile_128x64.sv``).

Hand-off views
--------------

You receive one folder for each level under ``build/handoff/``. The files of
``build/handoff/vsr`` are listed below. ``build/handoff/vsr_tile`` holds the
tile's own set, gathered from the tile's views (``vsr_tile.gds``, ``.lef``,
``.v``, ``_pg.v``, and Liberty, SPEF and SDC of the same corners and modes).
The tile's Liberty views are timed in the flow's mode, with ``scan_en``
left free, and the top's in the functional mode. Every input pin of both
levels' Liberty views carries a maximum transition of 320 ps.
Use the ``vsr`` views to place and time the block in the chip. The
``vsr_tile`` views serve flat timing of the top, with the top's netlist and
parasitics, and complete the top's own GDS.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``vsr.gds``
     - layout with the tiles merged in, as the sign-off's DRC reads it
   * - ``vsr_own.gds``
     - the top's own layout, which references ``vsr_tile`` by name
   * - ``vsr.lef``
     - abstract of the L, with the notch free of every shape and pin,
       signal pins on the south and west edges and supply pins on M9
   * - ``vsr_slow.lib``, ``vsr_typical.lib``, ``vsr_fast.lib``
     - timing models at SS, TT and FF in the functional mode, with a
       maximum transition of 320 ps on every input pin
   * - ``vsr.v``, ``vsr_pg.v``
     - netlist without and with supply pins
   * - ``vsr_slow.spef``, ``vsr_typical.spef``, ``vsr_fast.spef``
     - parasitics of each extraction corner used in sign-off
   * - ``vsr_func.sdc``, ``vsr_shift.sdc``
     - constraints of each mode, readable without this repository
   * - ``build/handoff/manifest.csv``
     - every file of both levels with its size, its checksum, and the run
       and commit that made it

To build the views, run ``make handoff`` (``flow/handoff.mk``). It builds the final databases of
both levels first if they are missing or out of date (``make tile-views``
and ``make top-final``). ``make handoff-check`` then loads every view as you
would, the GDS in KLayout, the LEF in OpenROAD, each Liberty with the
netlist and SPEF in ``sta``, and each SDC with no unmatched object. It also
checks each file against the manifest. ``make handoff-check-bad`` feeds it
three broken views (a pin moved into the notch, a Liberty without one of its
input pins, and an SDC that names a missing port), each of which must fail.
To rebuild everything from a clean checkout, run ``make -k signoff`` (both
levels to GDS and their sign-off) and then ``make handoff``.

Known weaknesses and open items
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 25 45 30

   * - Item
     - Figure
     - Run
   * - Mutants, the one check of the top's sign-off that is open
     - 24 of 30 caught (bar 26), 20 of 20 in control logic. The sign-off
       did not try the six survivors for equivalence because the design is
       too large, and the row in ``signoff/pending`` starts with ``tool:``.
       ``make prove-survivors`` proves each survivor equal to the design on
       its smallest enclosing module.
     - 030
   * - Setup margin on a port path
     - +9.8 ps at SS, ``elem_valid`` to clock gate ``_51030_`` (its
       enable). An element bus that uses more than its 450 ps budget fails
       here first.
     - 030
   * - Hold margin at the input ports in flat timing
     - +2.3 ps at FF, ``res_ready`` to
       ``result.label_select_replica[0]``. The worst hold of the top alone
       is +3.6 ps at FF, +7.4 ps at TT and +13.5 ps at SS.
     - 030
   * - Hold at a tile's output in flat timing
     - up to 9.8 ps worse than the top with the tiles' views reads it
       (tile 4, ``out_data[49]``). The routed fix-up keeps 13 ps at the top
       to cover it. Flat timing passes on run 030 and must be run again on
       any new floorplan. Run 030 gives no figure for the difference itself.
     - 025
   * - Static IR drop of the top
     - 1.954% against its 2% share
     - 030
   * - Port skew
     - 45.1 ps at SS and 41.9 ps at FF against 55.55 ps. The routed
       fix-up judges it on its own set of port registers, whose mean sat
       about 9 ps above the sign-off's, so its 42 ps window stands for
       about 51 ps. Run 030 gives no figure for the fix-up's set.
     - 030, 020
   * - Clock slew at clock gates
     - nine clock gates' clock pins read 60 to 84.7 ps at TT (``_50896_``
       worst). The sign-off judges only registers' and macros' clock pins,
       which pass at 58.7 ps. Run 030 gives no figure for the clock gates.
     - 028, 029
   * - Size
     - 319,589 synthesized cells (8 x 35,727 in the tiles, 33,773 at the
       top) against an estimate of 222,000, and 369,668 cells after the
       flow (0.69% SLVT)
     - 030
   * - Partial-load power
     - 39.2% of full load against 40%, a margin of 0.8 points (see Power)
     - 030
   * - SRAM figures
     - timing, power and IR drop of the SRAMs rest on a typical-only model
       (see SRAM model)
     - every run
   * - Provenance of the routed top
     - run 028's routed fix-up stopped on its last line because its script
       was edited while it ran. Run 030 rebuilt every stage from an empty
       build area, so its databases do not depend on that run.
     - 030
   * - Untried repair
     - step 4b of the routed fix-up (a delayed clock for a clock gate whose
       enable misses setup) acted on neither run, and run 030's logs were
       not searched for it
     - 028, 029
