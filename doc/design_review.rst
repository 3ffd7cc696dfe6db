Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and who worked concrete cases through it. A second round of cases was worked
through the plan later. Each fault below was shown with a failing case, and
the plan or the design was fixed without easing any requirement. The last
column names the bench run (``tb/vsr_tb.sv``, ``+test=NAME``), the model test
(``model/test_vsr_model.py``) or the flow run that covers the case.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A reduction issues chunk 15 before element 512's flag exists when the
       element bus pauses, so the segment ending at element 511 is lost or
       judged on a stale flag. Waiting at the mask instead breaks the
       40-cycle latency and stalls every context.
     - high
     - A reduction's chunk ``k`` issues only once row ``k+1`` is written (or
       ``k`` is last). The read of row ``k`` also reads row ``k+1``'s flags.
     - ``int``: reductions with segments ending on chunk boundaries while the
       element bus stops after beat 15 and then pauses at random; the
       latency figure of ``lone``
   * - 2
     - Segment ends ignore the lane mask. With LANE_ENABLE = 0x000000FF and
       one segment, the only end is lane 31, which is disabled, so no beat
       carries the reduction. A disabled, flagged lane 5 reports one segment
       twice.
     - medium
     - An enabled element ends a segment when the next enabled element is
       flagged or none follows. A disabled lane's flag is ignored.
     - ``lanes``: scans and reductions under contiguous and sparse masks
   * - 3
     - Two definitions of the sum. FP32 with 2^24, 1.0, 1.0 in three tiles of
       chunk 31: the carry gives 0x4B800000, the scan's last element
       0x4B800001. INT32 with lane 31 disabled: the scan's last element is 0.
     - medium
     - The sum is the ring's carry after the last chunk, in lane 0 whatever
       the mask.
     - Model tests of both vectors; ``special`` and ``lanes`` runs
   * - 4
     - Flush and canonical NaN only inside the adder. An FP32 scan with
       element 0 = 0x00000001 puts a subnormal on the result bus;
       0x7F800001 at a segment start leaves unchanged.
     - medium
     - The feeder makes every FP32 element canonical before the bank write.
       The adder flushes its own results.
     - Model tests; ``special``: subnormals, NaNs, infinities and signed
       zeros at segment starts, lane 0, tile 0 and chunk 0
   * - 5
     - ``LANES`` = 2 or 3 breaks the mapping: at 2 a vector needs 256 rows
       and P1 is undefined; at 3, 1,024 is not a multiple of 24.
     - medium
     - A chunk is 8 x ``LANES`` elements and the buses 256 x ``LANES`` bits.
       At 2 the SRAMs stack in depth and L1 = P0. 3 is not supported.
     - Model tests at ``LANES`` = 2; every bench run passes with
       ``VSR_LANES`` = 2 (16 elements a cycle)
   * - 6
     - The freeze stops the skid buffer that must end it. With four scans
       streaming and ``res_ready`` low for 20 cycles, ``hold`` never falls.
       A gated ``wclk`` drops a beat that the scoreboard marks written.
     - high
     - Freeze only the stages ahead of the skid buffer, and only the read
       side of the banks. Threshold at the depth less the beats in flight,
       release at a lower fill.
     - ``stall``: random ``res_ready``, long and single-cycle, with the
       element bus active; the second phase of ``workload``
   * - 7
     - A toggle handshake loses its phase when one domain is reset alone: the
       next access is acknowledged during the core reset and never done, or
       the old write is replayed.
     - high
     - Four-phase level handshake; both ends cleared by either reset; each
       reset synchronized into the other domain; ``reg_ack`` low in a core
       reset once the acknowledge of an access performed just before it has
       ended (interface, section Resets).
     - ``core_reset`` and ``reg_reset``: each reset alone in mid-traffic and
       mid-access, and an access in the first cycle after it
   * - 8
     - The tile misses 58% utilization once placed: about 3,000 scan
       flip-flops and 22,500 gates fill 59 to 65% of a 50 x 100 um tile
       before the growth to routing, and under the notch only the width can
       grow.
     - medium
     - Size the tile from the first placed run: scan netlist area times the
       growth to routing, over 0.58. The floorplan script computes the
       outline.
     - Placed tile run in runs/ with utilization from the floorplan check;
       floorplan script output

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 9
     - Flags overwritten during a freeze. Command A reads row 20 of a
       register at edge N; ``hold`` freezes edge N+1; the feeder writes the
       next command's row 20 at N+1. The SRAM output keeps A's data, but a
       flag store read through a multiplexer shows the new flags, so A's
       chunk leaves with wrong segment boundaries.
     - high
     - The flags of rows ``k`` and ``k+1`` are captured at the SRAM read
       edge in registers with the read enable, so they freeze with the data.
     - ``stall`` with refill behind the read pointer
   * - 10
     - Units that never see ``hold`` act on frozen strobes in every held
       cycle: the skid buffer stores one beat many times, and a frozen row
       release clears the mark of a row already refilled, so the next command
       waits for ever.
     - high
     - Every strobe from frozen to running logic (skid push, row release) is
       qualified with the freeze that stops its source.
     - ``stall``, including whole-tile masks that alternate between
       contexts under stalls; the second phase of ``workload``
   * - 11
     - Lane-enable clock gating stops tree nodes that are still needed. With
       LANE_ENABLE = 0x000000FF and an INT32 sum of ones, tiles 3 and 7 have
       no enabled lane but must pass tiles 0 and 1's total on. A disabled
       lane's result register keeps an earlier value, and the sum must appear
       in lane 0 even when lane 0 is disabled.
     - high
     - A node loads when either operand is present. Result registers load 0
       for disabled lanes, and the sum goes to lane 0 whatever the mask.
     - ``lanes``: INT32 sum of ones under 0x000000FF, and a sum with lane 0
       disabled
   * - 12
     - A register write executes twice around a core reset. The core end
       leaves a 12-cycle reset, samples the old request and writes; the
       register end clears its request later, restarts, and sends the write
       again. A core reset shorter than 5 ns can miss the register end.
     - high
     - The core reset is latched until the register end confirms that its
       request is low, and the core end of the handshake stays in reset
       until that confirmation has crossed back.
     - ``core_reset``: writes of CHUNK_COUNT raised before, during and just
       after short core resets complete once, and are not replayed. ERROR
       cannot show the case at the ports, because the reset clears it

Closure
-------

These faults were found while both levels were rebuilt from an empty work
area for sign-off. They concern the views, the power targets and the flow
rather than the function.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 13
     - The tile's Liberty views carry no maximum transition on their input
       pins. A design that places the tile sees no slew limit on the wires
       into it: in run 022 tile 0's scan input read 781 ps at SS, and the
       tile's setup time at the pin grew with it. Only the top's SDC set a
       limit.
     - medium
     - Every input pin of both levels' Liberty views carries the cells' own
       limit of 320 ps, at which each level was timed.
     - ``make handoff-check`` on the views of run 030
   * - 14
     - The power ratios were judged on one tile. The top's own cells, its
       clock tree and its 13,049 hold buffers were left out, and with them
       the block's partial load, in which two tiles run at full load and the
       other six still clock their tree columns.
     - medium
     - ``make power-block`` simulates both levels' final netlists on the
       bench's power runs and judges the block's ratios, split into the
       top's cells and the tiles', with the SRAMs apart.
     - ``make power-block``, run 030
   * - 15
     - The specification sized the tile at 87.696 um for 58% placed. The
       clock tree and hold repair add about 10% of cell area after
       placement, so that tile routed at 64.17%, outside the 4-point
       tolerance of the utilization target.
     - low
     - The tile is sized so that 58% lies midway between placed and routed
       (92.016 um), and the specification derives the built outline.
     - ``make check-targets``, run 030
   * - 16
     - Most of the top's hold buffers sit on input-port and
       register-to-register paths whose launch and capture clocks part near
       the root: about 100 ps of skew at FF, of which the 5% derate on two
       separate 400 ps branches gives some 40 ps. Those on the element bus
       draw 3.35 mW in every case, idle included (1.3% of full load), since
       the ports toggle whether or not their data is valid.
     - low
     - None in this release. A trunk that parts nearer the leaves, fewer
       delay buffers on the port registers' branches, or a clock entry
       nearer the tiles would remove most of them (run 030's record).
     - ``make hold-classes-top``, run 030
