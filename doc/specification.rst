Eskolaite-VSR specification
===========================

Eskolaite-VSR is the segmented scan and reduction unit of a long-vector
server processor. It takes 1,024-element FP32 or INT32 vectors as chunks of
32 elements, each element with a segment-start flag, and returns inclusive
segmented scans, per-segment reductions or whole-vector sums. It is built in
ASAP7 at 900 MHz as a hardened top level, ``vsr``, that holds eight copies of
one hardened tile, ``vsr_tile``, and sixteen 128 x 64 two-port SRAMs.

The ports, the command format, the registers and the outcome of colliding
requests are in ``interface.rst``. This page gives the arithmetic, the
structure, the pipeline, the resets, and the floorplan and clocking.

Configuration
-------------

``LANES``, the number of lanes a tile, sets the size of the design. It is 4
in the delivered design, and 2 is supported. It is set by the define
``VSR_LANES`` (default 4), because the tile is a hardened block that is
instantiated without parameter overrides. ``LANES`` = 3 is not supported,
because 1,024 is not a multiple of 24.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Rule
     - ``LANES`` = 4
     - ``LANES`` = 2
   * - Elements a chunk
     - 8 x ``LANES``
     - 32
     - 16
   * - Chunks a vector
     - 1,024 / (8 x ``LANES``)
     - 32
     - 64
   * - Bus width
     - 256 x ``LANES`` bits
     - 1,024
     - 512
   * - Bank rows (4 vector registers)
     - 4 x chunks a vector
     - 128
     - 256
   * - Throughput
     - 8 x ``LANES`` elements a cycle
     - 32
     - 16

Arithmetic
----------

Segmented combine
~~~~~~~~~~~~~~~~~

A segmented value is a triple (value, flag, present). The combine of an
earlier value ``a`` and a later value ``b`` is::

   a * b = b                                  if a is absent
         = a                                  if b is absent
         = (a.flag or b.flag, b.value)        if b.flag
         = (a.flag or b.flag, a.value + b.value)  otherwise

The combine is associative, but FP32 addition is not, so the order in which
combines are applied is fixed below and every result is bit-exact against the
reference model (``model/vsr_model.py``).

Addition
~~~~~~~~

INT32 addition wraps modulo 2^32.

FP32 addition follows the binary32 format and round to nearest, ties to even,
of IEEE Std 754-2008 (clause 3.4 for the encoding, clause 4.3.1 for the
rounding), with these departures, which the model shares:

- A subnormal operand is read as zero of the same sign.
- A result whose magnitude before rounding is below 2^-126 and not zero is
  flushed to zero with the sign of the exact result.
- Every NaN result, including infinity minus infinity, is 0x7FC00000.
- An exact zero sum of operands with opposite signs is +0. The sum of two
  negative zeros is -0.
- A result that rounds above the largest finite value is an infinity of the
  same sign.

Canonical operands
~~~~~~~~~~~~~~~~~~

The feeder makes every FP32 element canonical before it is written to the
banks: a subnormal becomes zero of the same sign and every NaN becomes
0x7FC00000. A value that passes a combine without an addition (a segment
start, lane 0, tile 0, chunk 0, or an absent partner) is therefore already
canonical, and every value on the result bus is canonical. INT32 elements are
written unchanged.

Lane mask
~~~~~~~~~

LANE_ENABLE bit ``i`` enables element lane ``i`` of every chunk. A disabled
lane is absent: the combine passes the other operand unchanged and ignores the
lane's flag. The result of a disabled lane is 0. A disabled lane is not
written to the banks.

Order of association
~~~~~~~~~~~~~~~~~~~~

Element ``i`` of a chunk lies in tile ``t = i / LANES``, lane
``l = i mod LANES``. For ``LANES`` = 4, with ``e0`` to ``e3`` the elements of
one tile:

1. Lane pairs: P0 = e0 * e1, P1 = e2 * e3.
2. Local prefix: L0 = e0, L1 = P0, L2 = P0 * e2, L3 = P0 * P1. The tile total
   is T = L3.
3. Cross-tile tree (Kogge-Stone over the tile totals, distances 1, 2 and 4):
   K1(t) = T(t-1) * T(t), K2(t) = K1(t-2) * K1(t), K3(t) = K2(t-4) * K2(t).
   A left operand with a negative index is absent. The prefix into tile ``t``
   is E(t) = K3(t-1), absent for tile 0. The chunk total is K3(7).
4. Tree fix-up: R = E(t) * L for every lane.
5. Carry fix-up: out = C * R, where C is the carry of the chunk. C is absent
   for chunk 0. The next carry is C' = C * K3(7).

For ``LANES`` = 2 the tile has one lane pair: L0 = e0, L1 = P0 = e0 * e1 and
T = L1. The rest is unchanged.

Operations
~~~~~~~~~~

- Scan: lane ``i`` of chunk ``k`` returns ``out`` of element ``i``, or 0 if
  the lane is disabled.
- Reduction: lane ``i`` returns ``out`` if element ``i`` is enabled and ends
  a segment, and 0 otherwise. An enabled element ends a segment when the next
  enabled element of the vector is flagged, or when no enabled element follows
  it. The last enabled element of chunk ``k`` therefore depends on the flags
  of chunk ``k+1``.
- Sum: every flag is taken as 0, and the result is C' after the last chunk,
  in lane 0 of one beat, whatever the lane mask. The other lanes are 0. A sum
  with no enabled element returns 0. The sum is not the scan's last element,
  which is associated differently (R = E(7) * L3) and can round differently:
  with 2^24, 1.0 and 1.0 in three tiles of the last chunk and zeros elsewhere,
  the sum is 0x4B800000 and the scan's last element 0x4B800001.

Structure
---------

.. list-table::
   :header-rows: 1

   * - Unit
     - Level
     - RTL
     - Job
   * - Feeder
     - top
     - ``vsr_feeder``
     - Element-bus register, FP32 canonical operands, bank write with the
       write mask from the lane mask, flag store write, row scoreboard
   * - Banks
     - top
     - ``vsr_bank``, ``vsr_sram``, ``vsr_flag_store``, ``vsr_scoreboard``
     - Two SRAMs a tile, one flag store for all tiles, row scoreboard
   * - Sequencer
     - top
     - ``vsr_sequencer``
     - Command port, contexts, slot issue, bank read, reduction mask,
       ``hold`` distribution
   * - Links
     - top
     - ``vsr``
     - Tree and prefix hops between tiles
   * - Carry ring
     - top
     - ``vsr_carry_ring``
     - Chunk-to-chunk carry, four pipeline stages, and its fan-out
   * - Result stage
     - top
     - ``vsr_result``
     - Result masks, sum beat, result FIFO, result bus
   * - Register block
     - top
     - ``vsr_regs``
     - Register port on ``reg_clk``, handshake into ``clk``, registers
   * - Tile
     - ``vsr_tile``
     - ``vsr_tile``, ``vsr_seg_add``
     - Lane pairs, local prefix, one tree column, tree and carry fix-up

SRAMs, clock gates and synchronizers sit behind the wrappers ``vsr_sram``,
``vsr_clock_gate``, ``vsr_sync`` and ``vsr_reset_sync``. The SRAM macro is
``fakeregfile_128x64`` of the ASAP7 platform, with one read port (``rclk``)
and one write port (``wclk``) and a bit write mask. Its model in the project
(``rtl/fakeregfile_128x64.sv``) writes on ``wclk`` where ``wen_in`` is high,
reads on ``rclk`` where ``ren_in`` is high, and holds its output otherwise.

Commands, vector registers and contexts
---------------------------------------

The top holds four staging vector registers. A bank row address is
{register, chunk}. Each tile's bank is two SRAMs, one for each lane pair, so a
row is 128 bits. At ``LANES`` = 2 the two SRAMs are stacked in depth to 256
rows of 64 bits. An accepted element beat writes one row. A row can be read
from the cycle after its write, and is written again only after it has been
read.

The flags are kept in one flag store of flip-flops for all tiles, one row for
each bank row. A row holds the chunk's ``CHUNK`` flags and one more bit, which
the feeder computes at the write: the flag of the first enabled element of the
chunk under the command's lane mask. A reduction needs only that bit of row
``k+1``. One shared store is used because per-tile stores of ``LANES`` bits a
row cost about 4,700 more cells, and at ``LANES`` = 2 their rows are too
narrow to share a clock gate.

Each legal command is bound to one vector register, which is also its
context. Contexts are taken in rotation. A context holds the command that it
reads and one queued command, whose beats are written behind the read pointer
as rows are released. The queued command becomes the reading one when the
last chunk of the reading command issues.

A context issues chunk ``k`` once row ``k`` is written. A reduction also
waits for row ``k+1`` (unless ``k`` is the last chunk), because the end of its
chunk's last segment depends on row ``k+1``'s flags. The bank read of row
``k`` also reads the flags of row ``k`` and the first-enabled flag of row
``k+1``. Both are captured in registers enabled by the read enable, at the
edge of the SRAM read, so that they freeze with the SRAM data.

Slots and the carry ring
~~~~~~~~~~~~~~~~~~~~~~~~

The chunk-to-chunk carry is a ring of exactly four pipeline stages. A slot
counter counts cycles modulo 4, and context ``c`` issues only in cycles whose
slot is ``c``. A lone command therefore issues one chunk every four cycles,
and four interleaved commands fill every cycle, which gives 32 elements a
cycle.

Because every stage between the issue and the ring has a fixed length and
freezes together, the chunks of context ``c`` always reach the ring in the
same ring position. The ring holds each context's carry in that position. In
a cycle with a chunk total, the ring sends the carry C for that chunk to the
tiles and computes C' = C * K3(7) through its four stages, so that C' is back
in the same position when the context's next chunk can arrive. In a cycle
without one, the carry passes round unchanged. At chunk 0 the carry is taken
as absent. The FP32 addition, the context select and the write-back are all
inside the four stages, and nothing is reassociated to shorten the loop.

Pipeline and latency
--------------------

A tree node is one segmented adder (FP32 and INT32, with the flag select) of
three pipeline stages: alignment, addition, and normalization with rounding.
Two stages were tried first and missed the period at SS by about 230 ps in
the alignment and addition path, so the latency margin pays for the third.
Every tile port is registered on both sides, so a link between tiles is one
flip-flop to flip-flop hop of one cycle. Edges are counted from the edge at
which the SRAMs read the row (edge 0). The package ``vsr_pkg`` derives every
edge from ``NODE_STAGES``.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register that loads
   * - 0
     - SRAM read; flag registers of rows ``k`` and ``k+1``
   * - 1
     - Tile input register (data, flags, lane enables, type, valid)
   * - 4
     - Lane pairs P0, P1
   * - 7
     - Local prefix L, tile total T on the tile's port
   * - 8 to 19
     - Three tree levels, each one hop and one node: K1 at 11, K2 at 15, K3
       at 19
   * - 20
     - Prefix hop E(t). The ring takes the chunk total and loads the carry
       for this chunk
   * - 21, 22
     - Carry fan-out registers at the top
   * - 23
     - Tree fix-up R; carry input register in every tile
   * - 24
     - The ring's C' of this chunk
   * - 26
     - Carry fix-up, tile output register
   * - 27
     - Result FIFO write, after the masks. ``res_valid`` rises at this edge
       if the FIFO was empty

A chunk reaches the result bus 27 cycles after its bank read, against a limit
of 40. A reduction's wait for row ``k+1`` happens before the bank read, and
does not count against the limit. The bench measures the latency from a
beat's acceptance to its result beat in lone scans. A row is read no earlier
than the second edge after the acceptance of the beat that writes it, so the
bench takes the smallest such figure less two as the bank-read latency.

Backpressure
~~~~~~~~~~~~

The result bus is driven from a FIFO of three entries. A beat from the
result masks is written into the entry at the write pointer, and
``res_data``, ``res_tag``, ``res_index`` and ``res_last`` show the entry at
the read pointer through a multiplexer. ``res_valid`` is a flip-flop that is
set when the FIFO holds a beat after the edge. A transfer only advances the
read pointer and the count, because ``res_ready`` arrives late in the
cycle and must not fan out to the enables of the stored beats. A beat
is offered at the edge after its write, and the FIFO passes one beat a cycle
while ``res_ready`` is high.

When the FIFO fills to its threshold, a registered ``hold`` is sent at an
equal register depth to the enables of the sequencer's issue, the bank read
enables and flag registers, the tiles, the carry ring, the carry fan-out and
the result masks, which all freeze in the same cycle. The feeder, the bank
writes, the scoreboard, the result FIFO and the ``hold`` source never see
``hold``, so a frozen unit still drains and still accepts elements.

The threshold is the depth less the beats that can still arrive while
``hold`` travels. ``hold`` reaches the frozen stages one edge after its
source, so one more beat can arrive. ``hold`` is asserted when the FIFO's
next fill is two beats or more, and released at one beat or less, so a full
FIFO is never written. Every strobe from a frozen unit to a running one (the
push into the result FIFO and the release of a bank row) is qualified with
the same freeze signal that stops its source, so each event counts once
however long the freeze lasts.

Clock gating and power
~~~~~~~~~~~~~~~~~~~~~~

Every pipeline register bank has an enable made of its stage valid, its lane
enables and, ahead of the result FIFO, the freeze. Synthesis turns every
enable shared by four flip-flops or more into an integrated clock gate, whose
test enable is ``scan_en``. With no valid input every datapath clock stops,
which keeps idle power under 15% of full load. A disabled lane is not written
to the banks and its registers do not load, which keeps 8 enabled lanes under
40% of full load. A tree node loads when either operand is present, because
the tree column of a tile with no enabled lane must still pass its neighbour's
total on. The tree and carry fix-up adders of a disabled lane do not load,
nor, in a tile with no enabled lane, do its prefix and carry input registers:
the lane enables travel with the chunk to the carry fix-up for that purpose.
The tile's output for a disabled lane is therefore stale, and the result stage
sends 0 in its place. A disabled lane's result register loads 0 once and then
stops. One enabled lane in every tile keeps each tree column running, and its
power is measured and reported as well.

Register block and resets
-------------------------

The registers live in the core domain. The register port reaches them
through a four-phase level handshake: a request level from the ``reg_clk``
end and an acknowledge level from the ``clk`` end, each through a two-flop
synchronizer. Address and write data are captured at the ``reg_clk`` end
when the request is taken and stay stable until the acknowledge returns.
Read data is held at the ``clk`` end while the acknowledge level is high.

No flip-flop has an asynchronous reset, because no ASAP7 scan flip-flop has
one. Each reset is synchronized in its own domain by a chain of ordinary
flip-flops and used synchronously, so its clock must run while it is low.
Each reset is also made visible to the other domain through a synchronizer.

Core reset alone
~~~~~~~~~~~~~~~~

Everything in the ``clk`` domain returns to its reset state: contexts,
queued command, element register, scoreboard, pipeline valid bits, result
FIFO and registers. The ready outputs and ``res_valid`` are low.
The core end of the register handshake stays in reset until the register end
has dropped its request level and that has crossed back to the core. This
closes two hazards: a request sampled by the core just after a short reset
and then replayed by the register end, and a reset shorter than a
``reg_clk`` period that the register end never sees. An access that you
raise during the reset is performed once, after it. An access that the core
performed just before the reset is not performed again, and the reset clears
its effect. Its acknowledge can still be high for a few cycles of each clock
after the reset begins, because the acknowledge level and the reset cross to
the register end through synchronizers of the same depth; the interface
(section Resets) gives the bound. The core end takes the register end's
echo and request level as they stand when the core reset ends, so the
register end must have been reset first; the interface gives the order of
the two resets at power-up.

Register-port reset alone
~~~~~~~~~~~~~~~~~~~~~~~~~

The register end returns to idle and ``reg_ack`` is low. An access in
progress is performed once or not at all, and is not acknowledged. The core
end drops its acknowledge level when the request level falls, and the
register end takes no new request until it has seen that. The core's traffic
and registers are not disturbed.

Floorplan and clocking
----------------------

The outline is an L. The north-east quarter of the bounding box is the notch
of the load-store unit's buffers. The tiles sit in two rows, ordered along
the L so that tile 7 is next to the carry ring::

    +-----------------------+-----------+
    |  strip                |  hub      |   notch: north-east quarter,
    +-----------+-----------+           |   owned by the load-store unit
    |  T6       |  T7       |           |
    |           |           |           |
    +-----------+-----------+-----------+-----------+-----------+-----------+
    |  T5       |  T4       |  T3       |  T2       |  T1       |  T0       |
    |           |           |           |           |           |           |
    +-----------+-----------+-----------+-----------+-----------+-----------+
    |  south band: 16 SRAMs, each tile's pair under its column              |
    +-----------------------------------------------------------------------+
    south edge: elem_*, res_*.   west edge: cmd_*, reg_*, scan_*, clk, rst_n

Each tile's SRAM pair sits in the south band, with the tile's element and
result pins beneath it. Tile 6 stands over tile 5 and tile 7 over tile 4, and
their pairs sit beside those of tiles 5 and 4, so four SRAMs lie under each of
tiles 5 and 4 and two under each of tiles 0 to 3. The two SRAMs of a pair
face each other across an 11.124 um gap, sized for five hold buffers on each
of their 144 data, mask, address and enable pins at 35% utilization. Channels
between tiles and between the rows are at most 12 um.

The flag store is kept in a region along the north edge, over the strip and
the top of the hub, during global placement. Left free, the placer split it
between the band and the hub, and its row and read wiring overflowed global
route beside the SRAM pair under tile 3 (run 014). The other units of the top
are left to the placer, which puts the sequencer and the element feeder in
the strip, beside the command pins (runs 013 to 027).

The tile routes its signals on M2 to M5 and the top on M2 to M7. M8 and M9
carry power only. The tile uses nothing above M5, so the top crosses a tile
on M6 for horizontal wires and on M7 for vertical ones, and tiles 6 and 7
read their rows over tiles 5 and 4 on M7. While the tiles blocked M1 to M6,
every horizontal top wire had to use the channels and the band, and global
route of the top ended with 8,009 overflow around tile 4, where the read data
of tiles 6 and 7, the tree links between the rows and the carry fan-out meet
(run 011). The tile had used only 0.55% of its M6 (run 010), and with M6
open over the tiles, global route of the top had no overflow there (run 014).

``clk`` enters on the west edge at the channel between the rows. The top's
tree is balanced against each tile's own insertion delay, and the SRAM clock
pins hang on the register tree. ``reg_clk`` reaches only the register end of
the register block.

Power grid: the tile has M1 and M2 rails along its rows and M5 straps every
5.4 um, which are also its supply pins. The top has M1 and M2 rails and M5
and M6 straps every 5.4 um where its own cells stand, and straps over the
whole L on M7 (every 5.4 um), M8 (every 7.2 um) and M9 (every 10.8 um), with
its supply pins on M9. Over each tile, M6 straps every 5.4 um cross the
tile's M5 supply pins, one within 0.6 um of each pin's centre, and join them
to M7. The SRAMs' M4 supply pins connect to the band's M5 straps. These
pitches come from the drop at the tiles, which read 5.7% with M6 over the
tiles every 10.8 um, M7 every 10.8 um and M8 and M9 every 21.6 um (run 019).
The static IR-drop limit of 3% is split into 1% for the tile and 2% for the
top, because the drops of the two levels add.

Main sizes and margins
----------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Derivation
     - Value
   * - Clock period
     - 1 / 900 MHz
     - 1.111 ns
   * - Usable stage time at SS
     - 1.111 ns less 30 ps setup uncertainty, 5% OCV on both clock paths and
       the flip-flop's clock-to-output and setup
     - about 0.95 ns
   * - Throughput
     - one chunk a cycle with four contexts
     - 32 elements a cycle
   * - Lone-scan rate
     - one chunk every four cycles (the carry ring)
     - 8 elements a cycle
   * - Bank-read-to-result latency
     - pipeline table above
     - 27 cycles, limit 40
   * - Flip-flops holding L while the tree runs
     - 4 lanes x 34 bits x 13 cycles
     - about 1,770 a tile
   * - Element-bus port budget
     - 1.111 ns less 450 ps input delay less 30 ps
     - about 630 ps to the first register
   * - Result-bus port budget
     - 1.111 ns less 500 ps output delay less 30 ps
     - about 580 ps from the last register
   * - IR-drop split
     - 3% in all
     - 1% tile, 2% top

Planned size
------------

The planned size is what synthesis gives at ``LANES`` = 4, which the 32
elements a cycle require: 35,727 cells a tile (run 013) and 33,797 at the top
(run 014), 24 of which are the instances of the tiles and SRAMs. In all that
is 8 x 35,727 + 33,797 = 319,613 cells, about 320,000, against an estimate of
222,000 (26,000 a tile and 14,000 at the top). No logic is added to reach a
size, and no function is removed to approach the estimate. ``LANES`` = 2
would come nearer, but halves the throughput.

The counts by unit below come from ``make unit-cells``
(``scripts/unit_cells.py``) on the synthesized netlists of both levels in
run 030, whose RTL last changed at commit ``1f9c8ba``. Synthesis flattens
each level, so a flip-flop is counted in the unit that its
instance name gives, a clock gate in the unit of the flip-flops that it
clocks, and any other gate in the units whose flip-flops its output reaches
through logic, shared equally where it reaches more than one.

.. list-table::
   :header-rows: 1

   * - Unit of ``vsr_tile``
     - Cells
     - Flip-flops
   * - 15 segmented adders (2 lane pairs, 2 local prefix, 3 tree, 4 tree
       fix-up, 4 carry fix-up)
     - 30,505
     - 2,490
   * - Local prefix held while the tree runs
     - 3,637
     - 1,755
   * - Input, delay and operand registers
     - 1,236
     - 768
   * - Control (valid, type and lane enables, freeze) and ties
     - 349
     - 142
   * - Total
     - 35,727
     - 5,155

.. list-table::
   :header-rows: 1

   * - Unit of ``vsr``
     - Cells
     - Flip-flops
   * - Flag store
     - 14,073
     - 4,257
   * - Result stage
     - 7,757
     - 3,315
   * - Sequencer
     - 4,502
     - 1,871
   * - Feeder
     - 3,608
     - 1,142
   * - Carry ring, carry fan-out and sum delay
     - 2,661
     - 437
   * - Register block
     - 847
     - 193
   * - Scoreboard
     - 205
     - 48
   * - SRAM clock gates and their enables
     - 99
     - 0
   * - Reset synchronizers, ties and port buffers
     - 21
     - 6
   * - Tile and SRAM instances
     - 24
     - 0
   * - Total
     - 33,797
     - 11,269

In the tile, the difference from the estimate lies in the adders. With the
other units as built (5,222 cells), 26,000 cells would leave
(26,000 - 5,222) / 15 = 1,385 cells an adder, and each adder takes 2,034.
Every node adds FP32 and INT32 with the flag select over three stages
(166 flip-flops), and the lane-enable change after the freeze added 2,055
cells to the tile (see RTL freeze). At the top, the flag store and the result
stage take 21,830 cells, more than the whole estimate, and the other units
take 11,943. The flag store keeps every element's flag and each row's
first-enabled flag in 4,224 flip-flops (128 rows of 33), and reads two rows
at once. The result stage keeps three full result beats (3,315 flip-flops)
for the backpressure described above.

Outline
-------

The outline follows from the tile's size and from channels of at most 12 um.
Utilization is the area of the standard cells, taps and end caps, without
fill and decap, over the core, which is the die less a margin of 1.08 um
(20 sites, 4 rows) on every side. The floorplan sizes the core so that the
target of 58% lies midway between the placed tile and the routed one,
because the clock tree and hold repair add cells after placement (routed
over placed 1.106 on runs 013 to 026). Sized for 58% of its placed cells
alone, the tile was 87.696 um wide and read 58.02% placed but 64.17% routed
(runs 013 to 026), more than the 4 points that the floorplan and target
checks allow. Sized for the midpoint, it reads 55.22% placed and 60.80%
routed (run 027).

A tile is mirrored at the top, so its edges land on the sites, rows and pin
tracks of the kit. The width steps by 0.432 um, a multiple of the 0.054 um
site and the 0.048 um M5 pitch, and the height by 2.16 um, a multiple of the
0.27 um row and the 0.048 um M4 pitch. The height is the planned 100 um on
that step, 46 x 2.16 = 99.36 um, and only the width follows from the cell
area.

.. list-table::
   :header-rows: 1

   * - Item
     - Derivation
     - Value
   * - Scan netlist
     - 4,474.7 um2 synthesized, plus 375.8 um2 where its 5,155 flip-flops
       become scan flip-flops
     - 4,850.5 um2
   * - Placed cells
     - 4,850.5 x 0.98 (placed over scan netlist once timing was met)
     - 4,753.5 um2
   * - Taps and end caps
     - 360 rows of 5 (one at each end, one every 25 um)
     - 52.5 um2
   * - Sizing area
     - (4,753.5 + 52.5) x (1 + 1.106) / 2
     - 5,060.7 um2
   * - Core height
     - 99.36 - 2 x 1.08
     - 97.2 um
   * - Core width needed
     - 5,060.7 / 0.58 / 97.2
     - 89.767 um
   * - Tile width
     - 89.767 + 2 x 1.08 = 91.927, rounded up to the 0.432 um step
     - 92.016 um
   * - Core
     - (92.016 - 2 x 1.08) x 97.2 = 89.856 x 97.2
     - 8,734.0 um2
   * - Utilization
     - 4,806.0 / 8,734.0, and that x 1.106
     - 55.0% placed, 60.9% routed

The top places six tiles in the south row. The channel of 10 um is taken on
the site grid (10.044 um) and the tile pitch of 92.016 + 10.044 um rounded up
to the 0.432 um step (102.384 um), which leaves five channels of 10.368 um.
An edge of 8.208 um (8 um on the step) lies at each end. The south band holds
the SRAMs (33.6 um tall) with a halo of 1.08 um above and below, over the
1.08 um margin, and the south row starts on the next 2.16 um step, at
38.88 um. The north row starts 12 um above the top of the south row, rounded
down to the step (149.04 um), which gives the notch's south edge and a row
channel of 10.8 um. The notch is the north-east quarter, so the height is
twice its south edge, and the strip north of tiles 6 and 7 takes the rest.

.. list-table::
   :header-rows: 1

   * - Item
     - Derivation
     - Value
   * - Bounding box width
     - 6 x 92.016 + 5 x 10.368 + 2 x 8.208
     - 620.352 um
   * - Bounding box height
     - 2 x (38.88 + 99.36 + 10.8), that is 1.08 + 37.8 + 99.36 + 10.8 +
       99.36 + 48.6 + 1.08
     - 298.080 um
   * - Notch
     - north-east quarter, from x = 620.352 / 2 and y = 298.080 / 2
     - 310.176 x 149.040 um
   * - Area of the L
     - 620.352 x 298.080 - 310.176 x 149.040 = 184,914.5 - 46,228.6
     - 138,686 um2

The bounding box runs from (0, 0) to (620.352, 298.080) um, and the notch
takes the rectangle from (310.176, 149.040) to (620.352, 298.080) um.

The outline at RTL freeze is a goal on the die area in the sign-off limits:
at most 184,915 um2 for ``vsr``, the bounding box of 620.352 x 298.080 um,
since sign-off reads the top's die area as its bounding box, and at most
9,143 um2 for ``vsr_tile``, 92.016 x 99.360 um.

RTL freeze
----------

The RTL is frozen. Every unit is at full size and passes the bench, and the
last changes came from the first layout: the result FIFO drives each lane
of the bus from its own copy of the head select, and the command register
loads whenever ``cmd_ready`` is high. From here on, a change to ``rtl/``
needs a reason from a report, a review finding or a failing test, and its
commit message names that reason.

Changes after the freeze, each with its reason:

* The tile's tree and carry fix-up adders load only for enabled lanes, and its
  prefix and carry input registers only when the tile has an enabled lane.
  Reason: the power report of the routed tile of run 010 (``make power-tile``)
  gave 44.1% of full-load power at partial load (``LANE_ENABLE`` =
  ``0x000000FF``), against the 40% target, because a tile with no enabled
  lane still clocked its fix-up stages on stage valid. The change costs
  area: the synthesized tile went from 33,672 cells and 4,266.9 um2 to
  35,727 cells and 4,474.7 um2 (+4.9%), of which the 82 added flip-flops
  account for about 25 um2. Two narrower forms were synthesized for
  comparison and not adopted: gating only the prefix and carry registers
  (4,305.9 um2), which leaves the fix-up adders clocking, and masking the
  adders' present bits with the lane enables instead of their valid
  (4,423.0 um2).
* The result FIFO computes its next count, ``res_valid`` and ``hold`` request
  both with and without a transfer, and ``res_ready`` selects between them.
  Reason: placement of the top (run 012) reported the path from ``res_ready``
  to ``res_valid`` as the worst setup path, at -136.9 ps.
