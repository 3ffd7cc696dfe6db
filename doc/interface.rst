Eskolaite-VSR interface
=======================

This page describes what you see at the ports and registers of ``vsr``. It is
written to be verified from. The arithmetic, the order of association and the
pipeline are in the specification (``specification.rst``). Widths are given
for ``LANES`` = 4, the delivered configuration. At ``LANES`` = 2 a chunk is 16
elements and the buses are half as wide.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - Name
     - Value at ``LANES`` = 4
     - Rule
   * - Elements a chunk (``CHUNK``)
     - 32
     - 8 x ``LANES``
   * - Chunks a vector (``CHUNKS``)
     - 32
     - 1,024 / ``CHUNK``
   * - Element and result bus width
     - 1,024 bits
     - 32 x ``CHUNK``
   * - ``res_index`` width
     - 5
     - log2(``CHUNKS``)
   * - Contexts
     - 4
     -

Ports
-----

All ports except the register port are synchronous to ``clk``. The register
port is synchronous to ``reg_clk``. Element ``i`` of a chunk occupies bits
``32i+31`` to ``32i`` of a data bus and bit ``i`` of ``elem_flag``.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - Core clock, 900 MHz
   * - ``rst_n``
     - in
     - 1
     - Core reset, active low, may be asserted asynchronously
   * - ``reg_clk``
     - in
     - 1
     - Register-port clock, 200 MHz, asynchronous to ``clk``. It may stop
       between register accesses while ``reg_rst_n`` is high; the core runs
       on without it
   * - ``reg_rst_n``
     - in
     - 1
     - Register-port reset, active low
   * - ``elem_valid``
     - in
     - 1
     - An element beat is offered
   * - ``elem_ready``
     - out
     - 1
     - The beat is accepted in this cycle if ``elem_valid`` is high
   * - ``elem_data``
     - in
     - 1,024
     - 32 elements, FP32 or INT32 as the owning command says
   * - ``elem_flag``
     - in
     - 32
     - Segment-start flag of each element
   * - ``res_valid``
     - out
     - 1
     - A result beat is offered
   * - ``res_ready``
     - in
     - 1
     - The beat is taken in this cycle if ``res_valid`` is high
   * - ``res_data``
     - out
     - 1,024
     - 32 results
   * - ``res_tag``
     - out
     - 8
     - Tag of the command that the beat belongs to
   * - ``res_index``
     - out
     - 5
     - Chunk number within the vector
   * - ``res_last``
     - out
     - 1
     - Last beat of the command
   * - ``cmd_valid``
     - in
     - 1
     - A command is offered
   * - ``cmd_ready``
     - out
     - 1
     - The command is accepted in this cycle if ``cmd_valid`` is high
   * - ``cmd_data``
     - in
     - 64
     - The command
   * - ``reg_req``
     - in
     - 1
     - Register access request (level)
   * - ``reg_ack``
     - out
     - 1
     - Register access acknowledge (level)
   * - ``reg_write``
     - in
     - 1
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 16
     - Byte address
   * - ``reg_wdata``
     - in
     - 32
     - Write data
   * - ``reg_rdata``
     - out
     - 32
     - Read data, valid while ``reg_ack`` is high after a read
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable, 0 in functional operation
   * - ``scan_in``
     - in
     - 61
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 61
     - Scan chain outputs

Every output changes only at a rising edge of its clock. ``res_data``,
``res_tag``, ``res_index`` and ``res_last`` come from the result FIFO through
a multiplexer whose selects are flip-flops, so they can glitch after the
edge; every other output is driven straight from a flip-flop.

Scan chain ``6t+k`` (0 to 47) is chain ``k`` of tile ``t``, chains 48 to 59
are the top level's chains on ``clk``, and chain 60 holds the flip-flops on
``reg_clk``. Each chain holds at most 1,000 flip-flops. ASAP7's scan
flip-flop has only an inverted output, so a chain may invert the data that it
shifts.

Valid/ready handshakes
----------------------

The element, result and command ports use the usual valid/ready rule. A
transfer happens at a rising edge of ``clk`` at which both ``valid`` and
``ready`` are high. Once ``valid`` is high the sender keeps it high and the
payload stable until the transfer. ``ready`` may rise and fall at any time,
and the sender must not wait for ``ready`` before raising ``valid``.

Commands
--------

A command is one 64-bit word.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Values
   * - 1:0
     - Operation
     - 0 inclusive segmented scan, 1 per-segment reduction, 2 whole-vector
       sum, 3 reserved
   * - 3:2
     - Data type
     - 0 INT32, 1 FP32, 2 and 3 reserved
   * - 7:4
     - Reserved
     - 0
   * - 15:8
     - Tag
     - Any, returned on ``res_tag``
   * - 63:16
     - Reserved
     - 0

Every accepted command owns the next ``CHUNKS`` element beats, in command
order. Beat ``k`` of a vector is chunk ``k``. You can send the beats of a
command in the same cycle as the command or later, never earlier:
``elem_ready`` stays low while no accepted command is waiting for beats.

A legal command is bound to one of the four contexts when it is accepted.
Contexts are taken in rotation (0, 1, 2, 3, 0, ...), starting at context 0
after a core reset. Each context holds the command that it is reading and at
most one queued command, whose beats can be written behind the read pointer. ``cmd_ready`` is high when the next context
in rotation can take a queued command. If all four contexts are full, the
command waits at the port with ``cmd_ready`` low.

``cmd_ready`` is also low in the cycle after every accepted command, so the
port takes at most one command every two cycles, and while nine accepted
commands, legal or illegal, still wait for element beats (the one being fed
among them). Neither limits throughput, because a command owns ``CHUNKS``
beats.

The command samples LANE_ENABLE in the cycle in which it is accepted. A write
to LANE_ENABLE completes in the core in one clock cycle. A command accepted in
that same cycle takes the old value, and a command accepted in a later cycle
takes the new one.

Illegal commands
~~~~~~~~~~~~~~~~

A command with a reserved operation, a reserved data type or a reserved bit
set is illegal. It is accepted like any other command and sets
ERROR.ILLEGAL_COMMAND. It takes no context and produces no result beat. It
still owns the next ``CHUNKS`` element beats, which are accepted and
discarded as they arrive, even while the result bus is stalled, so that the
element stream stays aligned with the commands that follow.

Results
-------

Results leave in the order in which chunks were issued, so the beats of
commands that run together are interleaved. Each beat carries ``res_tag``,
``res_index`` and ``res_last``.

.. list-table::
   :header-rows: 1

   * - Operation
     - Beats
     - Lane ``i`` of beat ``k``
   * - Scan
     - ``CHUNKS``, ``res_index`` 0 to ``CHUNKS`` - 1, ``res_last`` on the
       last
     - The inclusive segmented prefix at element ``32k+i``, or 0 if lane
       ``i`` is disabled
   * - Reduction
     - As for a scan
     - The scan value if element ``32k+i`` is enabled and ends a segment,
       otherwise 0
   * - Sum
     - One, ``res_index`` = ``CHUNKS`` - 1, ``res_last`` = 1
     - Lane 0: the sum of every enabled element, or 0 if none is enabled.
       Other lanes: 0

An enabled element ends a segment when the next enabled element of the vector
has its flag set, or when no enabled element follows it. The flag of a
disabled lane is ignored. Element 0 of a vector starts a segment whether or
not its flag is set. A sum ignores every flag. The specification gives the
order of association, which fixes every result bit.

Registers
---------

The registers live in the core domain and are reached through the register
port. Addresses are byte addresses; bits 1:0 of ``reg_addr`` are ignored.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x0000
     - ID
     - RO
     - 0x56530104
     - Bits 7:0 give ``LANES``
   * - 0x0004
     - LANE_ENABLE
     - RW
     - 0xFFFFFFFF
     - Bit ``i`` enables element lane ``i``
   * - 0x0008
     - STATUS
     - RO
     - 0
     - Bits 3:0: context ``c`` holds a command. Bit 4: some context holds a
       queued command. Bit 5: the ``hold`` source is asserted. Bit 6: a
       result beat waits behind the one on the bus (two or more beats in
       the result FIFO)
   * - 0x000C
     - ERROR
     - W1C
     - 0
     - Bit 0 ILLEGAL_COMMAND. Bit 1 BAD_ADDRESS
   * - 0x0010
     - CHUNK_COUNT
     - RW
     - 0
     - Chunks issued since reset, modulo 2^32. A write loads the written
       value

At ``LANES`` = 2 the reset value of LANE_ENABLE is 0x0000FFFF, bits 31:16
read 0, and ID reads 0x56530102. A read of an unmapped address returns 0 and
a write to one is ignored. Both set ERROR.BAD_ADDRESS. A write to ID or
STATUS is ignored and sets no error.

Register access protocol
------------------------

The register port uses a four-phase handshake on ``reg_clk``:

1. You raise ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata``
   stable.
2. The block performs the access in the core domain and raises ``reg_ack``.
   After a read, ``reg_rdata`` is valid while ``reg_ack`` is high.
3. You drop ``reg_req``. The other inputs may then change.
4. The block drops ``reg_ack``. You may start the next access in the cycle
   after ``reg_ack`` is seen low.

Each access is performed exactly once. An access takes a few cycles of each
clock, because the request and acknowledge levels cross between the domains
through two-flop synchronizers.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - LANE_ENABLE write and a command acceptance in the same ``clk`` cycle
     - The command takes the old value
   * - ERROR write-one-to-clear and a new error of the same bit in the same
       cycle
     - The bit stays set
   * - CHUNK_COUNT write and a chunk issue in the same cycle
     - The written value is loaded and that issue is not counted
   * - Write of an element beat and a read of the same bank row in the same
       cycle
     - Cannot happen: a row is read from the cycle after its write, and is
       written again only after its read
   * - Reads and writes of different rows in the same cycle
     - Both proceed; the SRAMs have separate read and write ports
   * - A command arrives while all four contexts are busy
     - ``cmd_ready`` is low; the command waits at the port
   * - An illegal command and its element beats
     - The command and its ``CHUNKS`` beats are accepted and discarded;
       ERROR.ILLEGAL_COMMAND is set
   * - Result bus stalled (``res_ready`` low)
     - The block stops issuing chunks once its result FIFO nears full, and
       keeps accepting element beats until the rows of the active contexts
       are full. No beat is lost or repeated

Resets
------

Each reset acts on its own domain and is synchronized into the other. Hold a
reset low for at least four cycles of its own clock, with the clock running.
At power-up, keep ``rst_n`` low until ``reg_rst_n`` has been low for five
cycles of a running ``reg_clk``. No port accepts a transfer while the logic
behind it is in reset.

.. list-table::
   :header-rows: 1

   * - Event
     - What is lost
     - What the ports show
     - What the other domain sees
   * - ``rst_n`` low alone
     - Every command, context, element beat and result in flight, the result
       FIFO, and the registers (which return to their reset values), and any
       transfer at the first three rising edges of ``clk`` at which ``rst_n``
       is sampled low
     - ``elem_ready``, ``cmd_ready`` and ``res_valid`` low from the third
       rising edge of ``clk`` at which ``rst_n`` is sampled low, until at
       least the fourth edge after it rises. ``reg_ack`` low, except that the
       acknowledge of an access performed just before the reset can be high
       until 3 ``clk`` and 4 ``reg_clk`` cycles after the first rising edge of
       ``clk`` at which ``rst_n`` is sampled low
     - A register access raised while ``rst_n`` is low is performed exactly
       once, after the reset, and then acknowledged. One raised shortly
       before the reset may already have been performed, and the reset then
       clears its effect. Either way it is acknowledged once and never
       performed twice
   * - ``reg_rst_n`` low alone
     - The register end of the handshake, including an access in progress
     - ``reg_ack`` low from the third rising edge of ``reg_clk`` at which
       ``reg_rst_n`` is sampled low
     - An access in progress is performed once or not at all, and is not
       acknowledged. Traffic on the other ports goes on

After a reset ends, the ready outputs of that domain rise within a few cycles.
A transfer offered in the first cycle after the reset ends simply waits for
``ready``. After ``reg_rst_n`` ends, a request that you still hold high is
taken as a new access once the core has dropped its acknowledge of the
previous one.
