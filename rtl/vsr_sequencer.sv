// Command sequencer

module vsr_sequencer
  import vsr_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst,
  input  logic                                 port_rst,

  input  logic                                 cmd_valid,
  output logic                                 cmd_ready,
  input  logic [63:0]                          cmd_data,
  input  logic [CHUNK-1:0]                     lane_enable,

  output logic                                 order_valid,
  output logic                                 order_legal,
  output logic [CONTEXT_W-1:0]                 order_context,
  output logic [CHUNK-1:0]                     order_lanes,
  output logic                                 order_fp,
  output logic                                 order_sum,
  input  logic                                 order_pop,

  input  logic [CONTEXTS-1:0][INDEX_W:0]       occupancy,
  input  logic [CONTEXTS-1:0][INDEX_W-1:0]     read_chunk,

  input  logic                                 hold_request,
  output logic                                 freeze,

  output logic                                 read_valid,
  output logic [CONTEXT_W-1:0]                 read_context,
  output logic [ROW_W-1:0]                     read_row,
  output logic [ROW_W-1:0]                     read_next_row,
  output logic [CHUNK-1:0]                     read_lanes,
  input  logic [CHUNK-1:0]                     read_flags,
  input  logic                                 read_next_head,

  output logic                                 tile_valid,
  output logic                                 tile_fp,
  output logic [CHUNK-1:0]                     tile_lanes,

  output logic                                 ring_valid,
  output logic                                 ring_fp,
  output logic                                 ring_first,
  output logic                                 fanout_valid,

  output logic                                 result_valid,
  output logic [1:0]                           result_op,
  output logic [7:0]                           result_tag,
  output logic [INDEX_W-1:0]                   result_index,
  output logic [CHUNK-1:0]                     result_keep,

  output logic [CONTEXTS-1:0]                  context_busy,
  output logic                                 command_queued,
  output logic                                 illegal_command,
  output logic                                 chunk_issued
);

  typedef struct packed {
    logic [1:0]       op;
    logic             fp;
    logic [7:0]       tag;
    logic [CHUNK-1:0] lanes;
  } command_t;

  typedef struct packed {
    logic                 legal;
    logic [CONTEXT_W-1:0] context_number;
    logic                 entry;
  } order_t;

  localparam int ORDER_W = $clog2(ORDER_DEPTH);

  // Register the command
  logic             command_accept;
  logic             command_pending;
  logic [63:0]      command;
  logic [CHUNK-1:0] command_lanes;
  logic             command_legal;
  logic             command_bind;

  assign command_accept = cmd_valid & cmd_ready;

  always_ff @(posedge clk) begin
    if (rst) command_pending <= 1'b0;
    else command_pending <= command_accept;
  end

  // Sample LANE_ENABLE with it
  // The register loads whenever ready is high, so that its clock gate is
  // enabled by a register and cmd_valid reaches only command_pending. Ready
  // drops for the cycle after an accept, which holds the command while it binds.
  always_ff @(posedge clk) begin
    if (cmd_ready) begin
      command <= cmd_data;
      command_lanes <= lane_enable;
    end
  end

  // Decode the command
  assign command_legal = command[1:0] != OP_RESERVED && (command[3:2] == TYPE_INT32 || command[3:2] == TYPE_FP32) &&
                         command[7:4] == '0 && command[63:16] == '0;
  assign command_bind = command_pending & command_legal;
  assign illegal_command = command_pending & !command_legal;

  // Hold two commands per context
  command_t             commands [CONTEXTS][2];
  logic [1:0]           held [CONTEXTS];
  logic [1:0]           held_next [CONTEXTS];
  logic [CONTEXTS-1:0]  read_entry;
  logic [CONTEXTS-1:0]  write_entry;
  logic [CONTEXT_W-1:0] bind_context;
  logic [CONTEXT_W-1:0] bind_context_next;
  logic [CONTEXT_W-1:0] slot;
  logic                 issue;
  logic                 retire;

  assign bind_context_next = bind_context + CONTEXT_W'(command_bind);

  always_ff @(posedge clk) begin
    if (rst) bind_context <= '0;
    else bind_context <= bind_context_next;
  end

  always_ff @(posedge clk) begin
    if (command_bind) commands[bind_context][write_entry[bind_context]] <= {
      command[1:0], command[3:2] == TYPE_FP32, command[15:8], command_lanes
    };
  end

  for (genvar c = 0; c < CONTEXTS; c++) begin : context_state
    logic bound;
    logic retired;

    assign bound = command_bind && bind_context == c;
    assign retired = retire && slot == c;
    assign held_next[c] = held[c] + 2'(bound) - 2'(retired);

    always_ff @(posedge clk) begin
      if (rst) begin
        held[c] <= '0;
        read_entry[c] <= 1'b0;
        write_entry[c] <= 1'b0;
      end else begin
        held[c] <= held_next[c];
        if (retired) read_entry[c] <= !read_entry[c];
        if (bound) write_entry[c] <= !write_entry[c];
      end
    end

    assign context_busy[c] = held[c] != '0;
  end

  always_comb begin
    command_queued = 1'b0;
    for (int c = 0; c < CONTEXTS; c++) if (held[c] == 2'd2) command_queued = 1'b1;
  end

  // Queue commands for the feeder
  order_t             orders [ORDER_DEPTH];
  logic [ORDER_W-1:0] order_head;
  logic [ORDER_W-1:0] order_tail;
  logic [ORDER_W:0]   order_count;
  logic [ORDER_W:0]   order_count_next;
  order_t             order_first;
  command_t           order_command;

  assign order_count_next = order_count + (ORDER_W+1)'(command_pending) - (ORDER_W+1)'(order_pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      order_head <= '0;
      order_tail <= '0;
      order_count <= '0;
    end else begin
      if (command_pending) order_tail <= order_tail + 1'b1;
      if (order_pop) order_head <= order_head + 1'b1;
      order_count <= order_count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (command_pending) orders[order_tail] <= {command_legal, bind_context, write_entry[bind_context]};
  end

  assign order_first = orders[order_head];
  assign order_valid = order_count != '0;
  assign order_legal = order_first.legal;
  assign order_context = order_first.context_number;
  assign order_command = commands[order_first.context_number][order_first.entry];
  assign order_lanes = order_command.lanes;
  assign order_fp = order_command.fp;
  assign order_sum = order_command.op == OP_SUM;

  // Drop ready after each command
  // A command is bound the cycle after it is accepted, so ready stays low for that
  // cycle while the new binding is not yet known.
  always_ff @(posedge clk) begin
    if (port_rst) cmd_ready <= 1'b0;
    else cmd_ready <= !command_accept && held_next[bind_context_next] != 2'd2 &&
                      order_count_next != (ORDER_W+1)'(ORDER_DEPTH);
  end

  // Issue in the context's slot
  command_t           head;
  logic [INDEX_W:0]   waiting;
  logic [INDEX_W-1:0] chunk;
  logic               chunk_last;

  always_ff @(posedge clk) begin
    if (rst) slot <= '0;
    else if (!freeze) slot <= slot + 1'b1;
  end

  assign head = commands[slot][read_entry[slot]];
  assign waiting = occupancy[slot];
  assign chunk = read_chunk[slot];
  assign chunk_last = chunk == INDEX_W'(CHUNKS - 1);

  // Hold a reduction chunk back until the next row is written, because the flag
  // after its last element is in that row.
  assign issue = !freeze && held[slot] != '0 && waiting != '0 &&
                 (head.op != OP_REDUCE || waiting > (INDEX_W+1)'(1) || chunk_last);
  assign retire = issue & chunk_last;
  assign chunk_issued = issue;

  // Register the issue
  logic                 issue_valid;
  logic [CONTEXT_W-1:0] issue_context;
  logic [INDEX_W-1:0]   issue_chunk;
  logic [1:0]           issue_op;
  logic                 issue_fp;
  logic [7:0]           issue_tag;
  logic [CHUNK-1:0]     issue_lanes;

  always_ff @(posedge clk) begin
    if (rst) issue_valid <= 1'b0;
    else if (!freeze) issue_valid <= issue;
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      issue_context <= slot;
      issue_chunk <= chunk;
      issue_op <= head.op;
      issue_fp <= head.fp;
      issue_tag <= head.tag;
      issue_lanes <= head.lanes;
    end
  end

  assign read_valid = issue_valid & !freeze;
  assign read_context = issue_context;
  assign read_row = {issue_context, issue_chunk};
  assign read_next_row = {issue_context, issue_chunk + 1'b1};
  assign read_lanes = issue_lanes;

  // Register the read stage
  logic               stage_valid;
  logic [1:0]         stage_op;
  logic               stage_fp;
  logic [7:0]         stage_tag;
  logic [INDEX_W-1:0] stage_chunk;
  logic [CHUNK-1:0]   stage_lanes;

  always_ff @(posedge clk) begin
    if (rst) stage_valid <= 1'b0;
    else if (!freeze) stage_valid <= issue_valid;
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      stage_op <= issue_op;
      stage_fp <= issue_fp;
      stage_tag <= issue_tag;
      stage_chunk <= issue_chunk;
      stage_lanes <= issue_lanes;
    end
  end

  assign tile_valid = stage_valid;
  assign tile_fp = stage_fp;
  assign tile_lanes = stage_lanes;

  // Find the segment ends
  // Scan down from the chunk end for the flag of the next enabled element. The
  // position past the last lane stands for the next chunk, where a segment starts
  // when its first enabled element is flagged or when this chunk is the last.
  localparam int SCAN_LEVELS = $clog2(CHUNK + 1);

  logic [CHUNK:0]   found [SCAN_LEVELS+1];
  logic [CHUNK:0]   flag_after [SCAN_LEVELS+1];
  logic [CHUNK-1:0] ends;
  logic [CHUNK-1:0] keep;

  assign found[0] = {1'b1, stage_lanes};
  assign flag_after[0] = {read_next_head | stage_chunk == INDEX_W'(CHUNKS - 1), read_flags};

  for (genvar level = 0; level < SCAN_LEVELS; level++) begin : scan_level
    for (genvar position = 0; position <= CHUNK; position++) begin : scan_position
      if (position + (1 << level) <= CHUNK) begin : combine
        assign found[level+1][position] = found[level][position] | found[level][position + (1 << level)];
        assign flag_after[level+1][position] = found[level][position] ? flag_after[level][position]
                                                                 : flag_after[level][position + (1 << level)];
      end else begin : pass
        assign found[level+1][position] = found[level][position];
        assign flag_after[level+1][position] = flag_after[level][position];
      end
    end
  end

  assign ends = flag_after[SCAN_LEVELS][CHUNK:1];
  assign keep = stage_op == OP_REDUCE ? stage_lanes & ends : stage_lanes;

  // Carry the metadata along
  localparam int RING_W = 2 + 8 + INDEX_W + CHUNK;

  logic              ring_stage_valid;
  logic [RING_W:0]   ring_stage;
  logic              fanout_stage_valid;
  logic [RING_W-1:0] fanout_stage;
  logic [RING_W-1:0] result_stage;

  vsr_delay #(
    .WIDTH (RING_W + 1),
    .DEPTH (E_K3)
  ) to_ring (
    .clk       (clk),
    .rst       (rst),
    .freeze    (freeze),
    .in_valid  (stage_valid),
    .in_data   ({stage_fp, stage_op, stage_tag, stage_chunk, keep}),
    .out_valid (ring_stage_valid),
    .out_data  (ring_stage)
  );

  assign ring_valid = ring_stage_valid;
  assign ring_fp = ring_stage[RING_W];
  assign ring_first = ring_stage[CHUNK +: INDEX_W] == '0;

  vsr_delay #(
    .WIDTH (RING_W),
    .DEPTH (E_PREFIX - E_K3)
  ) to_fanout (
    .clk       (clk),
    .rst       (rst),
    .freeze    (freeze),
    .in_valid  (ring_stage_valid),
    .in_data   (ring_stage[RING_W-1:0]),
    .out_valid (fanout_stage_valid),
    .out_data  (fanout_stage)
  );

  assign fanout_valid = fanout_stage_valid;

  vsr_delay #(
    .WIDTH (RING_W),
    .DEPTH (E_OUT - E_PREFIX)
  ) to_result (
    .clk       (clk),
    .rst       (rst),
    .freeze    (freeze),
    .in_valid  (fanout_stage_valid),
    .in_data   (fanout_stage),
    .out_valid (result_valid),
    .out_data  (result_stage)
  );

  assign {result_op, result_tag, result_index, result_keep} = result_stage;

  // Register the local freeze
  // It changes at the same edge as the tiles' own hold register.
  always_ff @(posedge clk) begin
    if (rst) freeze <= 1'b0;
    else freeze <= hold_request;
  end

endmodule
