// Result stage

module vsr_result
  import vsr_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                port_rst,
  input  logic                freeze,

  input  logic                in_valid,
  input  logic [1:0]          in_op,
  input  logic [7:0]          in_tag,
  input  logic [INDEX_W-1:0]  in_index,
  input  logic [CHUNK-1:0]    in_keep,
  input  logic [DATA_W-1:0]   lane_data,
  input  logic                sum_present,
  input  logic [31:0]         sum_value,

  output logic                res_valid,
  input  logic                res_ready,
  output logic [DATA_W-1:0]   res_data,
  output logic [7:0]          res_tag,
  output logic [INDEX_W-1:0]  res_index,
  output logic                res_last,

  output logic                hold_request,
  output logic                buffer_busy
);

  typedef struct packed {
    logic [7:0]         tag;
    logic [INDEX_W-1:0] index;
    logic               last;
  } label_t;

  localparam int COUNT_W = $clog2(RESULT_DEPTH + 1);
  localparam int POINTER_W = $clog2(RESULT_DEPTH);
  localparam logic [POINTER_W-1:0] LAST_ENTRY = POINTER_W'(RESULT_DEPTH - 1);

  // Assemble the beat
  logic              sum;
  logic              beat;
  logic              push;
  logic [CHUNK-1:0]  beat_live;
  logic [DATA_W-1:0] beat_data;
  label_t            beat_label;

  assign sum = in_op == OP_SUM;
  assign beat = in_valid && (!sum || in_index == INDEX_W'(CHUNKS - 1));

  // Push each beat once
  // The push is gated by the freeze, so a frozen beat is counted once.
  assign push = beat & !freeze;

  always_comb begin
    if (sum) begin
      beat_live = CHUNK'(1);
      beat_data = DATA_W'(sum_present ? sum_value : 32'd0);
    end else begin
      beat_live = in_keep;
      for (int lane = 0; lane < CHUNK; lane++) begin
        beat_data[32*lane +: 32] = in_keep[lane] ? lane_data[32*lane +: 32] : 32'd0;
      end
    end
  end

  assign beat_label = {in_tag, in_index, in_index == INDEX_W'(CHUNKS - 1)};

  // Track the result FIFO
  // The bus is driven from the head entry, so that res_ready reaches only the
  // head selects, the count, res_valid and hold, and never a data enable
  // across the band.
  // res_ready arrives late from the bus, so every register that it reaches
  // takes one of two values computed without it: the count after the push
  // alone, and that count less the transfer. res_ready only selects.
  logic [POINTER_W-1:0] write_pointer;
  logic [COUNT_W-1:0]   count;
  logic [COUNT_W-1:0]   count_pushed;
  logic [COUNT_W-1:0]   count_taken;
  logic [COUNT_W-1:0]   count_next;
  logic                 transfer;

  assign transfer = res_valid & res_ready;
  assign count_pushed = count + COUNT_W'(push);
  assign count_taken = count_pushed - 1'b1;
  assign count_next = transfer ? count_taken : count_pushed;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      count <= '0;
    end else begin
      if (push) write_pointer <= write_pointer == LAST_ENTRY ? '0 : write_pointer + 1'b1;
      count <= count_next;
    end
  end

  // Offer the head beat
  logic valid_pushed;
  logic valid_taken;

  assign valid_pushed = count_pushed != '0;
  assign valid_taken = count_taken != '0;

  always_ff @(posedge clk) begin
    if (port_rst) res_valid <= 1'b0;
    else res_valid <= transfer ? valid_taken : valid_pushed;
  end

  // Write the entries
  // Load a lane only when it is live or still holds a value. A lane that is not
  // live is zero, so disabled lanes stay still.
  logic [DATA_W-1:0] entry_data [RESULT_DEPTH];
  logic [CHUNK-1:0]  entry_live [RESULT_DEPTH];
  label_t            entry_label [RESULT_DEPTH];

  for (genvar entry = 0; entry < RESULT_DEPTH; entry++) begin : fifo
    logic write;

    assign write = push && write_pointer == entry;

    always_ff @(posedge clk) begin
      if (rst) begin
        entry_live[entry] <= '1;
        entry_label[entry] <= '0;
      end else if (write) begin
        entry_live[entry] <= beat_live;
        entry_label[entry] <= beat_label;
      end
    end

    for (genvar lane = 0; lane < CHUNK; lane++) begin : lane_register
      always_ff @(posedge clk) begin
        if (write && (beat_live[lane] || entry_live[entry][lane]))
          entry_data[entry][32*lane +: 32] <= beat_data[32*lane +: 32];
      end
    end
  end

  // Copy the head select for each lane
  // One read pointer would select the entry on all 1,040 bus bits across the
  // band. Each lane and the label keep their own one-hot copy instead, and
  // synthesis keeps registers whose names end in _replica apart.
  for (genvar lane = 0; lane < CHUNK; lane++) begin : head_lane
    logic [RESULT_DEPTH-1:0] select_replica;
    logic [31:0]             word;

    always_ff @(posedge clk) begin
      if (rst) select_replica <= RESULT_DEPTH'(1);
      else if (transfer) select_replica <= {select_replica[RESULT_DEPTH-2:0], select_replica[RESULT_DEPTH-1]};
    end

    always_comb begin
      word = '0;
      for (int entry = 0; entry < RESULT_DEPTH; entry++) begin
        if (select_replica[entry]) word |= entry_data[entry][32*lane +: 32];
      end
    end

    assign res_data[32*lane +: 32] = word;
  end

  // Copy the head select for the label
  logic [RESULT_DEPTH-1:0] label_select_replica;
  label_t                  head_label;

  always_ff @(posedge clk) begin
    if (rst) label_select_replica <= RESULT_DEPTH'(1);
    else if (transfer) label_select_replica <= {label_select_replica[RESULT_DEPTH-2:0], label_select_replica[RESULT_DEPTH-1]};
  end

  always_comb begin
    head_label = '0;
    for (int entry = 0; entry < RESULT_DEPTH; entry++) begin
      if (label_select_replica[entry]) head_label |= entry_label[entry];
    end
  end

  assign {res_tag, res_index, res_last} = head_label;

  // Raise and release hold
  logic hold_on_pushed;
  logic hold_on_taken;
  logic hold_off_pushed;
  logic hold_off_taken;

  assign hold_on_pushed = count_pushed >= COUNT_W'(HOLD_ON);
  assign hold_on_taken = count_taken >= COUNT_W'(HOLD_ON);
  assign hold_off_pushed = count_pushed <= COUNT_W'(HOLD_OFF);
  assign hold_off_taken = count_taken <= COUNT_W'(HOLD_OFF);

  always_ff @(posedge clk) begin
    if (rst) hold_request <= 1'b0;
    else if (transfer ? hold_on_taken : hold_on_pushed) hold_request <= 1'b1;
    else if (transfer ? hold_off_taken : hold_off_pushed) hold_request <= 1'b0;
  end

  // Flag a beat behind the bus
  assign buffer_busy = count >= COUNT_W'(2);

endmodule
