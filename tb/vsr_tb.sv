// Eskolaite-VSR top-level testbench

`timescale 1ns/1ps

module vsr_tb;

  localparam int LANES = vsr_pkg::LANES;
  localparam int TILES = 8;
  localparam int CHUNK = TILES * LANES;
  localparam int CHUNKS = 1024 / CHUNK;
  localparam int BUS_W = 32 * CHUNK;
  localparam int INDEX_W = $clog2(CHUNKS);
  localparam int SCAN_CHAINS = vsr_pkg::SCAN_CHAINS;
  localparam logic [31:0] ALL_LANES = CHUNK == 32 ? 32'hFFFF_FFFF : (32'h1 << CHUNK) - 32'h1;
  localparam logic [31:0] ID_VALUE = 32'h5653_0100 + LANES;

  localparam logic [15:0] ADDRESS_ID = 16'h0000;
  localparam logic [15:0] ADDRESS_LANE_ENABLE = 16'h0004;
  localparam logic [15:0] ADDRESS_STATUS = 16'h0008;
  localparam logic [15:0] ADDRESS_ERROR = 16'h000C;
  localparam logic [15:0] ADDRESS_CHUNK_COUNT = 16'h0010;

  localparam int CASE_WORDS = 1 << 17;
  localparam int HEADER = 8;
  localparam int RECORD = 8;
  localparam logic [31:0] MAGIC = 32'h5653_5201;
  localparam int MAX_COMMANDS = 64;
  localparam int REG_TIMEOUT = 400;

  localparam int IDLE = 0;
  localparam int QUEUED = 1;
  localparam int ACCEPTED = 2;
  localparam int DONE = 3;
  localparam int ABANDONED = 4;

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LONG = 2;
  localparam int READY_SINGLE = 3;
  localparam int READY_MIXED = 4;
  localparam int READY_LOW = 5;

  // clocks and resets
  real period_ns;
  logic clk;
  logic reg_clk;
  logic rst_n;
  logic reg_rst_n;

  initial begin
    clk = 1'b0;
    period_ns = 1.111;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The odd start keeps reg_clk edges away from a fixed phase of clk.
  initial begin
    reg_clk = 1'b0;
    #1.337;
    forever #2.5 reg_clk = ~reg_clk;
  end

  // device under test
  logic elem_valid;
  wire elem_ready;
  logic [BUS_W-1:0] elem_data;
  logic [CHUNK-1:0] elem_flag;
  wire res_valid;
  logic res_ready;
  wire [BUS_W-1:0] res_data;
  wire [7:0] res_tag;
  wire [INDEX_W-1:0] res_index;
  wire res_last;
  logic cmd_valid;
  wire cmd_ready;
  logic [63:0] cmd_data;
  logic reg_req;
  wire reg_ack;
  logic reg_write;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  wire [31:0] reg_rdata;
  logic scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;
  wire [SCAN_CHAINS-1:0] scan_out;

  vsr dut (
    .clk(clk),
    .rst_n(rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .elem_valid(elem_valid),
    .elem_ready(elem_ready),
    .elem_data(elem_data),
    .elem_flag(elem_flag),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data(res_data),
    .res_tag(res_tag),
    .res_index(res_index),
    .res_last(res_last),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd_data(cmd_data),
    .reg_req(reg_req),
    .reg_ack(reg_ack),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // bench state
  string test_name;
  int unsigned seed;
  int unsigned driver_random;
  int unsigned test_random;
  bit failed;
  bit verbose;
  bit monitors_on;
  int cycle;
  int watchdog_cycles;

  logic [31:0] case_words [CASE_WORDS];
  int command_count;
  int vector_base;

  int command_state [MAX_COMMANDS];
  int command_sequence [MAX_COMMANDS];
  int command_accept_cycle [MAX_COMMANDS];
  int command_results [MAX_COMMANDS];
  int command_offset [MAX_COMMANDS];
  int command_outcome [MAX_COMMANDS];
  int beat_accept_cycle [MAX_COMMANDS][64];
  int result_seen_cycle [MAX_COMMANDS][64];
  int result_cycle [MAX_COMMANDS][64];
  int tag_owner [256];
  int sequence_command [256];

  int command_queue [$];
  bit command_offered;
  int command_current;
  int legal_sequence;
  int in_flight;
  logic [31:0] lane_shadow;

  int beat_queue_command [$];
  int beat_queue_chunk [$];
  bit elem_offered;
  int elem_command;
  int elem_chunk;
  int beats_owed;
  int beats_accepted;
  int elem_stop_at;
  int pause_percent;
  int pause_max;
  int pause_left;
  bit paused;
  bit beats_with_command;

  int ready_mode;
  int ready_count;
  bit ready_level;
  int results_received;
  bit result_waiting;
  int result_first_seen;
  logic [BUS_W-1:0] held_data;
  logic [7:0] held_tag;
  logic [INDEX_W-1:0] held_index;
  logic held_last;
  int measure_from;
  int measure_to;
  int measure_from_cycle;
  int measure_to_cycle;
  realtime measure_from_time;
  realtime measure_to_time;

  int reset_edges;
  int rise_edges;
  int reg_phase;
  bit reg_keep_request;
  int reg_release_delay;
  int reg_request_cycle;
  int reg_ack_cycle;
  int reg_reset_edges;
  int core_reset_reg_edges;

  // failure and progress
  function automatic void fail(string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("[%0d] BENCH FAIL %s: %s", cycle, test_name, reason);
      $finish;
    end
  endfunction

  function automatic void note(string text);
    $display("[%0d] %s: %s", cycle, test_name, text);
  endfunction

  function automatic int unsigned next_random(inout int unsigned state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic int driver_pick(int range);
    return int'(next_random(driver_random) % range);
  endfunction

  // case file fields
  function automatic int field(int command, int index);
    return int'(case_words[HEADER + RECORD * command + index]);
  endfunction

  function automatic logic [63:0] command_word(int command);
    return {case_words[HEADER + RECORD * command + 1], case_words[HEADER + RECORD * command]};
  endfunction

  function automatic logic [31:0] mask_of(int command);
    return case_words[HEADER + RECORD * command + 2];
  endfunction

  function automatic int beats_of(int command);
    return field(command, 4);
  endfunction

  function automatic int chunk_base(int command, int chunk);
    return vector_base + (field(command, 3) * CHUNKS + chunk) * (CHUNK + 1);
  endfunction

  function automatic string describe(int command);
    logic [63:0] word;
    string op;
    word = command_word(command);
    if (beats_of(command) == 0) return $sformatf("command %0d (illegal %h)", command, word);
    case (word[1:0])
      2'd0: op = "scan";
      2'd1: op = "reduction";
      default: op = "sum";
    endcase
    return $sformatf("command %0d (tag %0d, %s %s, mask %h)", command, word[15:8], word[3:2] == 2'd1 ? "FP32" : "INT32",
                     op, mask_of(command));
  endfunction

  task automatic load_cases(string name);
    string path;
    for (int i = 0; i < CASE_WORDS; i++) case_words[i] = 32'h0;
    path = $sformatf("tests/cases/lanes%0d/%s.hex", LANES, name);
    $readmemh(path, case_words);
    if (case_words[0] != MAGIC || case_words[1] != LANES) fail($sformatf("cannot read %s", path));
    command_count = int'(case_words[2]);
    vector_base = int'(case_words[4]);
    note($sformatf("%0d commands from %s", command_count, path));
  endtask

  // command acceptance
  function automatic void command_accepted(int command);
    int tag;
    if (verbose) note($sformatf("accepted %s", describe(command)));
    command_state[command] = ACCEPTED;
    command_accept_cycle[command] = cycle;
    command_results[command] = 0;
    beats_owed += CHUNKS;
    for (int k = 0; k < CHUNKS; k++) begin
      if (!(elem_offered && elem_command == command && k == 0)) begin
        beat_queue_command.push_back(command);
        beat_queue_chunk.push_back(k);
      end
    end
    if (beats_of(command) == 0) begin
      command_state[command] = DONE;
      return;
    end
    tag = int'(command_word(command)[15:8]);
    if (tag_owner[tag] >= 0) fail($sformatf("bench error: tag %0d in use", tag));
    tag_owner[tag] = command;
    command_sequence[command] = legal_sequence;
    sequence_command[legal_sequence % 256] = command;
    legal_sequence++;
    in_flight++;
    if (field(command, 7) == -1) begin
      command_offset[command] = field(command, 5);
      command_outcome[command] = 0;
      if (mask_of(command) != lane_shadow) fail($sformatf("bench error: %s sent under mask %h", describe(command), lane_shadow));
    end else begin
      command_offset[command] = -1;
    end
  endfunction

  // result beat check
  function automatic bit beat_matches(int offset, int beat);
    for (int lane = 0; lane < CHUNK; lane++) begin
      if (res_data[32 * lane +: 32] != case_words[offset + beat * CHUNK + lane]) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic void result_taken();
    int command;
    int beat;
    int expected_index;
    int prior;
    int offset;
    int wrong;
    string first;
    command = tag_owner[res_tag];
    if (verbose) note($sformatf("result beat tag %0d index %0d last %0d lane 0 %h", res_tag, res_index, res_last, res_data[31:0]));
    if (command < 0) begin
      fail($sformatf("result beat with tag %0d, index %0d that no command in flight owns", res_tag, res_index));
      return;
    end
    beat = command_results[command];
    expected_index = beats_of(command) == 1 ? CHUNKS - 1 : beat;
    if (int'(res_index) != expected_index)
      fail($sformatf("%s: beat %0d has res_index %0d, expected %0d", describe(command), beat, res_index, expected_index));
    if (res_last != (beat == beats_of(command) - 1))
      fail($sformatf("%s: beat %0d has res_last %0d", describe(command), beat, res_last));
    if (command_sequence[command] >= 4) begin
      prior = sequence_command[(command_sequence[command] - 4) % 256];
      if (command_state[prior] != DONE)
        fail($sformatf("%s left before %s of the same context finished", describe(command), describe(prior)));
    end

    // choose between the two masks of a sweep command
    offset = command_offset[command];
    if (offset < 0) begin
      if (beat_matches(field(command, 5), beat)) begin
        command_outcome[command] = 0;
        offset = field(command, 5);
      end else begin
        command_outcome[command] = 1;
        offset = field(command, 7);
      end
      command_offset[command] = offset;
    end

    // compare every lane
    wrong = 0;
    first = "";
    for (int lane = 0; lane < CHUNK; lane++) begin
      if (res_data[32 * lane +: 32] != case_words[offset + beat * CHUNK + lane]) begin
        if (wrong == 0)
          first = $sformatf("lane %0d expected %h seen %h", lane, case_words[offset + beat * CHUNK + lane], res_data[32 * lane +: 32]);
        wrong++;
      end
    end
    if (wrong != 0)
      fail($sformatf("%s: first wrong beat is chunk %0d, %0d lanes wrong, first %s", describe(command), res_index, wrong, first));

    result_seen_cycle[command][beat] = result_first_seen;
    result_cycle[command][beat] = cycle;
    command_results[command] = beat + 1;
    results_received++;
    if (results_received == measure_from) begin
      measure_from_cycle = cycle;
      measure_from_time = $realtime;
    end
    if (results_received == measure_to) begin
      measure_to_cycle = cycle;
      measure_to_time = $realtime;
    end
    if (beat + 1 == beats_of(command)) begin
      command_state[command] = DONE;
      tag_owner[res_tag] = -1;
      in_flight--;
      note($sformatf("%s done, %0d beats checked", describe(command), beat + 1));
    end
  endfunction

  // new epoch at a core reset
  function automatic void start_epoch();
    for (int j = 0; j < MAX_COMMANDS; j++) begin
      if (command_state[j] == ACCEPTED) command_state[j] = ABANDONED;
    end
    for (int t = 0; t < 256; t++) tag_owner[t] = -1;
    beat_queue_command.delete();
    beat_queue_chunk.delete();
    beats_owed = 0;
    legal_sequence = 0;
    in_flight = 0;
  endfunction

  // next element beat
  function automatic bit next_beat(output int command, output int chunk);
    if (beat_queue_command.size() != 0) begin
      command = beat_queue_command[0];
      chunk = beat_queue_chunk[0];
      return 1'b1;
    end
    if (beats_with_command && command_offered && beats_owed == 0) begin
      command = command_current;
      chunk = 0;
      return 1'b1;
    end
    command = 0;
    chunk = 0;
    return 1'b0;
  endfunction

  function automatic bit ready_pattern(int mode);
    case (mode)
      READY_ALWAYS: return 1'b1;
      READY_RANDOM: return driver_pick(100) < 70;
      READY_LONG: begin
        if (ready_count == 0) begin
          ready_level = !ready_level;
          ready_count = ready_level ? 10 + driver_pick(50) : 20 + driver_pick(60);
        end
        ready_count--;
        return ready_level;
      end
      READY_SINGLE: begin
        ready_level = !ready_level || driver_pick(100) >= 30;
        return ready_level;
      end
      default: return 1'b0;
    endcase
  endfunction

  // clk-domain driver and monitor
  always @(posedge clk) begin
    int command;
    int chunk;
    int base;
    bit ready;
    cycle = cycle + 1;

    // core reset tracking
    if (!rst_n) begin
      reset_edges++;
      rise_edges = 0;
      if (reset_edges == 1) begin
        command_queue.delete();
        command_offered = 1'b0;
        elem_offered = 1'b0;
        result_waiting = 1'b0;
      end
    end else if (reset_edges > 0) begin
      reset_edges = 0;
      rise_edges = 1;
    end else if (rise_edges > 0 && rise_edges < 1000) begin
      rise_edges++;
    end
    if (monitors_on && (reset_edges >= 4 || rise_edges == 1) && (elem_ready || cmd_ready || res_valid))
      fail($sformatf("ready or res_valid high in core reset (elem_ready %0d, cmd_ready %0d, res_valid %0d)",
                     elem_ready, cmd_ready, res_valid));

    // element port
    if (elem_valid && elem_ready) begin
      if (beats_owed == 0) begin
        fail("an element beat was accepted while no accepted command waited for beats");
      end else begin
        if (verbose) note($sformatf("element beat %0d of command %0d taken", elem_chunk, elem_command));
        beat_accept_cycle[elem_command][elem_chunk] = cycle;
        beats_owed--;
        beats_accepted++;
        if (beat_queue_command.size() != 0 && beat_queue_command[0] == elem_command && beat_queue_chunk[0] == elem_chunk) begin
          void'(beat_queue_command.pop_front());
          void'(beat_queue_chunk.pop_front());
        end
      end
      elem_offered = 1'b0;
    end else if (monitors_on && elem_ready && beats_owed == 0 && reset_edges == 0) begin
      fail("elem_ready high while no accepted command waits for beats");
    end

    // result port
    if (res_valid && reset_edges == 0 && monitors_on) begin
      if (!result_waiting) begin
        result_waiting = 1'b1;
        result_first_seen = cycle;
        held_data = res_data;
        held_tag = res_tag;
        held_index = res_index;
        held_last = res_last;
      end else if (held_data != res_data || held_tag != res_tag || held_index != res_index || held_last != res_last) begin
        fail("result payload changed while res_valid waited for res_ready");
      end
      if (res_ready) begin
        result_taken();
        result_waiting = 1'b0;
      end
    end else if (result_waiting && reset_edges == 0) begin
      fail("res_valid fell before the beat was taken");
    end

    // command port
    if (cmd_valid && cmd_ready) begin
      command_accepted(command_current);
      command_offered = 1'b0;
    end

    // Anything taken at the first edge of a core reset is lost with the rest.
    if (reset_edges == 1) start_epoch();

    // next command
    if (!command_offered && command_queue.size() != 0 && reset_edges != 1 && reset_edges != 2) begin
      command_current = command_queue.pop_front();
      command_offered = 1'b1;
    end
    cmd_valid <= command_offered;
    cmd_data <= command_offered ? command_word(command_current) : {next_random(driver_random), next_random(driver_random)};

    // next element beat
    if (!elem_offered && reset_edges != 1 && reset_edges != 2) begin
      if (pause_left > 0) begin
        pause_left--;
      end else if (beats_accepted < elem_stop_at && next_beat(command, chunk)) begin
        if (!paused && pause_percent > 0 && driver_pick(100) < pause_percent) begin
          pause_left = driver_pick(pause_max);
          paused = 1'b1;
        end else begin
          elem_offered = 1'b1;
          elem_command = command;
          elem_chunk = chunk;
          paused = 1'b0;
        end
      end
    end
    elem_valid <= elem_offered;
    if (elem_offered) begin
      base = chunk_base(elem_command, elem_chunk);
      for (int lane = 0; lane < CHUNK; lane++) elem_data[32 * lane +: 32] <= case_words[base + lane];
      elem_flag <= case_words[base + CHUNK][CHUNK-1:0];
    end else begin
      for (int lane = 0; lane < CHUNK; lane++) elem_data[32 * lane +: 32] <= next_random(driver_random);
      elem_flag <= CHUNK'(next_random(driver_random));
    end

    // result ready
    if (ready_mode == READY_MIXED) ready = ready_pattern((cycle / 150) % 3 + 1);
    else ready = ready_pattern(ready_mode);
    res_ready <= ready;

    if (cycle > watchdog_cycles) fail($sformatf("watchdog: %0d cycles", cycle));
  end

  // reg_clk-domain monitor
  always @(posedge reg_clk) begin
    if (!reg_rst_n) reg_reset_edges++;
    else reg_reset_edges = 0;
    if (!rst_n) core_reset_reg_edges++;
    else core_reset_reg_edges = 0;
    if (monitors_on) begin
      if (reg_reset_edges >= 4 && reg_ack) fail("reg_ack high during the register-port reset");
      if (core_reset_reg_edges >= 4 && reg_ack) fail("reg_ack high during the core reset");
      if (reg_phase == 0 && reg_ack && (reg_reset_edges == 0 || reg_reset_edges >= 4))
        fail("reg_ack high with no request");
    end
  end

  // register agent
  task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit completed);
    int waited;
    bit released;
    completed = 1'b0;
    read_data = 32'h0;
    @(posedge reg_clk);
    while (!reg_rst_n) @(posedge reg_clk);
    reg_write <= write;
    reg_addr <= address;
    reg_wdata <= data;
    reg_req <= 1'b1;
    reg_phase = 1;
    reg_request_cycle = cycle;

    waited = 0;
    forever begin
      @(posedge reg_clk);
      if (!reg_rst_n && !reg_keep_request) begin
        reg_req <= 1'b0;
        reg_phase = 0;
        return;
      end
      if (reg_ack && reg_rst_n) break;
      waited++;
      if (waited > REG_TIMEOUT) begin
        fail($sformatf("no reg_ack for the access to %h", address));
        return;
      end
    end
    reg_ack_cycle = cycle;
    read_data = reg_rdata;

    // keep the request up after the acknowledge when asked to
    released = 1'b0;
    for (int k = 0; k < reg_release_delay; k++) begin
      @(posedge reg_clk);
      if (!reg_ack) released = 1'b1;
      else if (released) fail($sformatf("a second reg_ack for the access to %h while its request was held", address));
    end
    reg_req <= 1'b0;
    reg_write <= 1'b0;
    reg_addr <= 16'(next_random(test_random));
    reg_wdata <= next_random(test_random);
    reg_phase = 2;

    waited = 0;
    forever begin
      @(posedge reg_clk);
      if (!reg_ack || !reg_rst_n) break;
      waited++;
      if (waited > REG_TIMEOUT) begin
        fail($sformatf("reg_ack stayed high after the access to %h", address));
        return;
      end
    end
    reg_phase = 0;
    completed = 1'b1;
  endtask

  task automatic reg_write_checked(logic [15:0] address, logic [31:0] data);
    logic [31:0] unused;
    bit completed;
    reg_access(1'b1, address, data, unused, completed);
    if (!completed) fail($sformatf("write to %h did not complete", address));
    @(negedge clk);
  endtask

  task automatic reg_read_checked(logic [15:0] address, output logic [31:0] data);
    bit completed;
    reg_access(1'b0, address, 32'h0, data, completed);
    if (!completed) fail($sformatf("read of %h did not complete", address));
    @(negedge clk);
  endtask

  task automatic expect_register(logic [15:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    reg_read_checked(address, data);
    if (data != expected) fail($sformatf("%s: read %h from %h, expected %h", what, data, address, expected));
    else note($sformatf("%s: %h reads %h", what, address, data));
  endtask

  // test sequencing helpers
  task automatic cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_offered();
    int waited;
    waited = 0;
    while (command_queue.size() != 0 || command_offered) begin
      @(negedge clk);
      waited++;
      if (waited > 20000) fail("a command waited at the port for 20000 cycles");
    end
  endtask

  task automatic queue_command(int command);
    if (command >= command_count) fail($sformatf("bench error: the case file has no command %0d", command));
    if (mask_of(command) != lane_shadow && beats_of(command) != 0) begin
      wait_offered();
      reg_write_checked(ADDRESS_LANE_ENABLE, mask_of(command));
      lane_shadow = mask_of(command);
    end
    command_state[command] = QUEUED;
    command_queue.push_back(command);
  endtask

  task automatic queue_range(int first, int last);
    for (int j = first; j <= last; j++) queue_command(j);
  endtask

  task automatic wait_idle(string what);
    int waited;
    waited = 0;
    while (command_queue.size() != 0 || command_offered || beats_owed != 0 || in_flight != 0) begin
      @(negedge clk);
      waited++;
      if (waited > 20000) begin
        fail($sformatf("%s: not finished after 20000 cycles (queued %0d, beats owed %0d, commands in flight %0d)",
                       what, command_queue.size(), beats_owed, in_flight));
        return;
      end
    end
    note($sformatf("%s finished, %0d result beats so far", what, results_received));
  endtask

  task automatic core_reset_pulse(int length, real offset);
    @(negedge clk);
    #(offset);
    rst_n = 1'b0;
    note($sformatf("rst_n low for %0d cycles", length));
    repeat (length) @(posedge clk);
    #(offset);
    rst_n = 1'b1;
    lane_shadow = ALL_LANES;
    note("rst_n high");
  endtask

  task automatic reg_reset_pulse(int length);
    #(0.7);
    reg_rst_n = 1'b0;
    note($sformatf("reg_rst_n low for %0d reg_clk cycles", length));
    repeat (length) @(posedge reg_clk);
    #(1.1);
    reg_rst_n = 1'b1;
    note("reg_rst_n high");
  endtask

  task automatic settle_after_reset();
    lane_shadow = ALL_LANES;
    cycles(8);
  endtask

  function automatic real throughput();
    if (measure_to_cycle <= measure_from_cycle) return 0.0;
    return real'((measure_to - measure_from) * CHUNK) / real'(measure_to_cycle - measure_from_cycle);
  endfunction

  // workload: four interleaved FP32 scans
  task automatic test_workload();
    real rate;
    load_cases("workload");
    measure_from = 4 * CHUNKS;
    measure_to = 20 * CHUNKS;
    queue_range(0, 23);
    wait_idle("sustained scans");
    rate = throughput();
    $display("FIGURE elements_per_cycle %0.2f", rate);
    $display("FIGURE window_from_ns %0.1f", measure_from_time);
    $display("FIGURE window_to_ns %0.1f", measure_to_time);
    note($sformatf("%0d result beats in %0d cycles", measure_to - measure_from, measure_to_cycle - measure_from_cycle));
    if (rate < real'(CHUNK) - 0.001) fail($sformatf("throughput %0.2f elements a cycle, below %0d", rate, CHUNK));

    ready_mode = READY_MIXED;
    pause_percent = 5;
    pause_max = 3;
    queue_range(24, 31);
    wait_idle("scans under result-bus stalls");
  endtask

  // lone commands: rate and latency
  task automatic test_lone();
    int latency;
    int best;
    int gap;
    load_cases("lone");
    queue_command(0);
    wait_idle("lone FP32 scan, beats at full rate");
    for (int k = 1; k < CHUNKS; k++) begin
      gap = result_cycle[0][k] - result_cycle[0][k - 1];
      if (gap != 4) fail($sformatf("lone scan: chunk %0d left %0d cycles after chunk %0d, expected 4", k, gap, k - 1));
    end
    $display("FIGURE lone_cycles_per_chunk %0.2f", real'(result_cycle[0][CHUNKS - 1] - result_cycle[0][0]) / real'(CHUNKS - 1));

    pause_percent = 100;
    pause_max = 8;
    queue_command(1);
    wait_idle("lone INT32 scan, beats spaced 1 to 8 cycles");
    queue_command(2);
    wait_idle("lone FP32 scan, beats spaced 1 to 8 cycles");
    pause_percent = 0;
    queue_command(3);
    wait_idle("lone FP32 reduction");
    queue_command(4);
    wait_idle("lone INT32 sum");

    // A row is read at the second edge after its beat is taken, at the earliest.
    best = 1 << 30;
    for (int j = 0; j < 3; j++) begin
      for (int k = 0; k < CHUNKS; k++) begin
        latency = (result_seen_cycle[j][k] - 1) - beat_accept_cycle[j][k] - 2;
        if (latency < best) best = latency;
      end
    end
    $display("FIGURE latency_cycles %0d", best);
    if (best > 40) fail($sformatf("bank-read-to-result latency %0d cycles, above 40", best));
  endtask

  // INT32 with segments ending on chunk boundaries
  task automatic test_int();
    int stop;
    int early;
    load_cases("int");
    stop = 512 / CHUNK;
    elem_stop_at = beats_accepted + stop;
    queue_command(0);
    while (beats_accepted < elem_stop_at) @(negedge clk);
    cycles(150);
    early = command_results[0];
    note($sformatf("element bus paused after beat %0d, %0d reduction beats out", stop - 1, early));
    if (early > stop - 1) fail($sformatf("reduction chunk %0d left before row %0d was written", early - 1, stop));
    if (early < stop - 1) fail($sformatf("reduction chunk %0d did not issue although row %0d was written", early, early + 1));
    elem_stop_at = 1 << 30;
    wait_idle("reduction with the element bus paused");

    pause_percent = 30;
    pause_max = 12;
    queue_range(1, 10);
    wait_idle("INT32 scans, sums and reductions, element bus pausing");
    queue_range(11, 13);
    wait_idle("INT32 commands with the top lane disabled");

    // carry runs through every bit at every adder node
    pause_percent = 0;
    queue_range(14, command_count - 1);
    wait_idle("INT32 operand pairs at every adder node");
  endtask

  // FP32 special values
  task automatic test_special();
    load_cases("special");
    pause_percent = 10;
    pause_max = 4;
    queue_range(0, command_count - 1);
    wait_idle("FP32 special values and operand pairs at every adder node");
  endtask

  // random result-bus stalls
  task automatic test_stall();
    logic [31:0] status;
    load_cases("stall");
    pause_percent = 10;
    pause_max = 3;
    ready_mode = READY_MIXED;
    queue_range(0, 7);
    cycles(200);
    ready_mode = READY_LOW;
    cycles(80);
    reg_read_checked(ADDRESS_STATUS, status);
    note($sformatf("STATUS %h with res_ready low", status));
    if (status[6:5] != 2'b11 || status[3:0] == 4'h0) fail($sformatf("STATUS %h with res_ready held low, expected hold and a full skid buffer", status));
    ready_mode = READY_MIXED;
    queue_range(8, 23);
    wait_idle("mixed traffic under result-bus stalls");
    ready_mode = READY_ALWAYS;
    expect_register(ADDRESS_STATUS, 32'h0, "STATUS after the stalls");

    // Alternate whole-tile masks between contexts, so that a freeze catches neighbouring chunks that differ in presence.
    ready_mode = READY_MIXED;
    pause_percent = 20;
    pause_max = 6;
    queue_range(24, command_count - 1);
    wait_idle("masked and full commands under result-bus stalls");
    ready_mode = READY_ALWAYS;
    pause_percent = 0;
    expect_register(ADDRESS_STATUS, 32'h0, "STATUS after the masked stalls");
    expect_register(ADDRESS_LANE_ENABLE, ALL_LANES, "LANE_ENABLE after the masked stalls");
  endtask

  // lane masks
  task automatic test_lanes();
    load_cases("lanes");
    measure_from = 2 * CHUNKS;
    measure_to = 10 * CHUNKS;
    queue_range(0, 11);
    wait_idle("FP32 scans under LANE_ENABLE 000000ff");
    $display("FIGURE window_from_ns %0.1f", measure_from_time);
    $display("FIGURE window_to_ns %0.1f", measure_to_time);
    pause_percent = 5;
    pause_max = 4;
    queue_range(12, command_count - 1);
    wait_idle("sums, scans and reductions under contiguous, sparse and empty masks");
    expect_register(ADDRESS_LANE_ENABLE, ALL_LANES, "LANE_ENABLE restored");
  endtask

  // idle
  task automatic test_idle();
    int busy;
    cycles(100);
    $display("FIGURE window_from_ns %0.1f", $realtime);
    busy = 0;
    for (int k = 0; k < 2000; k++) begin
      @(negedge clk);
      if (!cmd_ready) busy++;
    end
    $display("FIGURE window_to_ns %0.1f", $realtime);
    if (busy != 0) fail($sformatf("cmd_ready low in %0d idle cycles", busy));
    expect_register(ADDRESS_STATUS, 32'h0, "STATUS after idle");
    expect_register(ADDRESS_ERROR, 32'h0, "ERROR after idle");
    expect_register(ADDRESS_CHUNK_COUNT, 32'h0, "CHUNK_COUNT after idle");
  endtask

  // illegal commands
  task automatic test_illegal();
    load_cases("illegal");
    queue_range(0, 2);
    wait_idle("scan, illegal op, sum");
    expect_register(ADDRESS_ERROR, 32'h1, "ERROR after a reserved op");
    reg_write_checked(ADDRESS_ERROR, 32'h1);
    expect_register(ADDRESS_ERROR, 32'h0, "ERROR cleared");
    pause_percent = 20;
    pause_max = 6;
    queue_range(3, 10);
    wait_idle("illegal commands between legal ones");
    expect_register(ADDRESS_ERROR, 32'h1, "ERROR after reserved types and bits");
    expect_register(ADDRESS_CHUNK_COUNT, 5 * CHUNKS, "CHUNK_COUNT counts legal commands only");
    expect_register(ADDRESS_STATUS, 32'h0, "STATUS after illegal commands");
  endtask

  // register write held across a core reset
  task automatic held_write_trial(int trial, logic [31:0] written, real delay, int length, int command);
    logic [31:0] data;
    logic [31:0] count;
    bit completed;
    int fall_cycle;
    int rise_cycle;
    int request;
    int acknowledge;
    fall_cycle = -1;
    rise_cycle = -1;
    fork
      begin
        if (delay < 0.0) begin
          @(negedge rst_n);
          #(-delay);
        end
        reg_access(1'b1, ADDRESS_CHUNK_COUNT, written, data, completed);
      end
      begin
        if (delay < 0.0) begin
          fall_cycle = cycle;
          core_reset_pulse(length, 0.05);
          rise_cycle = cycle;
        end else begin
          @(posedge reg_clk);
          #(delay);
          if (reg_phase == 1) begin
            fall_cycle = cycle;
            core_reset_pulse(length, 0.11 * (trial % 4) + 0.05);
            rise_cycle = cycle;
          end
        end
      end
    join
    request = reg_request_cycle;
    acknowledge = reg_ack_cycle;
    settle_after_reset();
    reg_read_checked(ADDRESS_CHUNK_COUNT, count);
    note($sformatf("held write %0d: requested at cycle %0d, reset from %0d to %0d, ack seen at %0d, CHUNK_COUNT %h", trial,
                   request, fall_cycle, rise_cycle, acknowledge, count));
    if (!completed) fail($sformatf("held write %0d was not acknowledged", trial));
    if (fall_cycle >= 0 && request > fall_cycle && count != written)
      fail($sformatf("held write %0d: a write requested during the reset left CHUNK_COUNT %h", trial, count));
    if (fall_cycle >= 0 && acknowledge < fall_cycle && count != 32'h0)
      fail($sformatf("held write %0d: a write finished before the reset left CHUNK_COUNT %h", trial, count));
    if (count != written && count != 32'h0) fail($sformatf("held write %0d: CHUNK_COUNT %h", trial, count));
    queue_command(command);
    wait_idle($sformatf("sum after held write %0d", trial));
    cycles(40);
    expect_register(ADDRESS_CHUNK_COUNT, count + CHUNKS, "no replay of the held write");
  endtask

  // core reset alone
  task automatic test_core_reset();
    logic [31:0] data;
    bit completed;
    int target;
    load_cases("core_reset");

    // reset in mid-traffic with a read held across it
    reg_write_checked(ADDRESS_CHUNK_COUNT, 32'h1000);
    queue_range(0, 7);
    while (results_received < 2 * CHUNKS) @(negedge clk);
    fork
      begin
        reg_access(1'b0, ADDRESS_ID, 32'h0, data, completed);
      end
      begin
        repeat (2) @(posedge reg_clk);
        core_reset_pulse(12, 0.21);
        beats_with_command = 1'b1;
        queue_range(8, 11);
      end
    join
    if (!completed || data != ID_VALUE) fail($sformatf("read of ID held across a core reset gave %h", data));
    else note("read of ID held across the core reset completed once");
    settle_after_reset();
    wait_idle("traffic after the core reset");
    beats_with_command = 1'b0;
    expect_register(ADDRESS_LANE_ENABLE, ALL_LANES, "LANE_ENABLE back to its reset value");
    expect_register(ADDRESS_CHUNK_COUNT, 4 * CHUNKS, "CHUNK_COUNT counts from reset");

    // write held across a short core reset
    held_write_trial(0, 32'h5000, 3.3, 4, 12);

    // reset in mid-traffic, then an access and a command in the first cycle after it
    target = results_received + 2 * CHUNKS + 4;
    queue_range(13, 24);
    while (results_received < target) @(negedge clk);
    @(negedge clk);
    #(0.13);
    rst_n = 1'b0;
    note("rst_n low for 8 cycles with no access in progress");
    repeat (3) @(posedge clk);
    @(negedge clk);
    command_queue.delete();
    beats_with_command = 1'b1;
    lane_shadow = ALL_LANES;
    queue_range(25, 28);
    repeat (5) @(posedge clk);
    #(0.29);
    rst_n = 1'b1;
    note("rst_n high, access and command offered at once");
    reg_access(1'b0, ADDRESS_LANE_ENABLE, 32'h0, data, completed);
    if (!completed || data != ALL_LANES) fail($sformatf("first access after the core reset read %h", data));
    @(negedge clk);
    wait_idle("sums after the second core reset");
    beats_with_command = 1'b0;
    expect_register(ADDRESS_CHUNK_COUNT, 4 * CHUNKS, "CHUNK_COUNT after the second core reset");

    // held writes against resets at several offsets
    for (int trial = 1; trial < 9; trial++) held_write_trial(trial, 32'h7000 + trial, 0.9 * trial, 4 + trial % 3, 28 + trial);

    // writes requested while the core is in reset
    held_write_trial(9, 32'h7009, -2.0, 12, 37);
    held_write_trial(10, 32'h700A, -6.5, 4, 38);

    // request held past its acknowledge across a core reset
    // The reset clears the write that was already performed. The request is still high when the
    // reset ends and must not be taken again.
    reg_release_delay = 24;
    fork
      reg_access(1'b1, ADDRESS_CHUNK_COUNT, 32'h6000, data, completed);
      begin
        wait (reg_ack);
        core_reset_pulse(6, 0.17);
      end
    join
    reg_release_delay = 0;
    if (!completed) fail("a write held past its acknowledge across a core reset did not complete");
    settle_after_reset();
    expect_register(ADDRESS_CHUNK_COUNT, 32'h0, "write held past its acknowledge across a core reset, not replayed");
    expect_register(ADDRESS_ID, ID_VALUE, "ID after the held write");
  endtask

  // register-port reset alone
  task automatic test_reg_reset();
    logic [31:0] data;
    logic [31:0] previous;
    logic [31:0] count;
    logic [31:0] written;
    bit completed;
    load_cases("reg_reset");

    // reset in mid-traffic and mid-access
    ready_mode = READY_RANDOM;
    queue_range(0, 9);
    while (results_received < CHUNKS + 5) @(negedge clk);
    fork
      reg_access(1'b1, ADDRESS_LANE_ENABLE, ALL_LANES, data, completed);
      begin
        repeat (2) @(posedge reg_clk);
        reg_reset_pulse(5);
      end
    join
    if (completed) fail("an access cut by the register-port reset was acknowledged");
    reg_access(1'b0, ADDRESS_ID, 32'h0, data, completed);
    if (!completed || data != ID_VALUE) fail($sformatf("first access after the register-port reset read %h", data));
    else note("first access after the register-port reset read ID");
    @(negedge clk);
    wait_idle("traffic across the register-port reset");
    ready_mode = READY_ALWAYS;
    expect_register(ADDRESS_LANE_ENABLE, ALL_LANES, "LANE_ENABLE kept");
    expect_register(ADDRESS_CHUNK_COUNT, 10 * CHUNKS, "CHUNK_COUNT kept");

    // writes cut at several offsets: performed once or not at all
    for (int trial = 0; trial < 6; trial++) begin
      reg_read_checked(ADDRESS_CHUNK_COUNT, previous);
      written = 32'h3000 + 32'h100 * trial;
      fork
        reg_access(1'b1, ADDRESS_CHUNK_COUNT, written, data, completed);
        begin
          repeat (trial + 1) @(posedge reg_clk);
          if (reg_phase == 1) reg_reset_pulse(4 + trial % 2);
        end
      join
      reg_read_checked(ADDRESS_CHUNK_COUNT, count);
      note($sformatf("trial %0d: completed %0d, CHUNK_COUNT %h", trial, completed, count));
      if (completed && count != written) fail($sformatf("trial %0d: acknowledged write not performed", trial));
      if (count != written && count != previous) fail($sformatf("trial %0d: CHUNK_COUNT %h", trial, count));
      queue_command(10 + trial);
      wait_idle($sformatf("sum after trial %0d", trial));
      cycles(40);
      expect_register(ADDRESS_CHUNK_COUNT, count + CHUNKS, "no replay of the cut write");
    end

    // request held high through the reset
    queue_range(16, 19);
    cycles(60);
    reg_keep_request = 1'b1;
    fork
      reg_access(1'b0, ADDRESS_ID, 32'h0, data, completed);
      begin
        @(posedge reg_clk);
        reg_reset_pulse(4);
      end
    join
    reg_keep_request = 1'b0;
    if (!completed || data != ID_VALUE) fail($sformatf("request held through the register-port reset read %h", data));
    else note("request held through the register-port reset completed once");
    @(negedge clk);
    wait_idle("traffic after the held request");
  endtask

  // register write and command offered a set number of cycles apart
  task automatic race_write(logic [15:0] address, logic [31:0] data, int command, int offset);
    logic [31:0] unused;
    bit completed;
    if (offset < 0) begin
      command_state[command] = QUEUED;
      command_queue.push_back(command);
      cycles(-offset);
      reg_access(1'b1, address, data, unused, completed);
    end else begin
      fork
        reg_access(1'b1, address, data, unused, completed);
        begin
          @(posedge reg_clk);
          @(negedge clk);
          cycles(offset);
          command_state[command] = QUEUED;
          command_queue.push_back(command);
        end
      join
    end
    if (!completed) fail($sformatf("write to %h did not complete", address));
    @(negedge clk);
  endtask

  // register behaviour
  task automatic test_registers();
    logic [31:0] data;
    bit completed;
    int accepted;
    int request;
    int acknowledge;
    int offset;
    int lower;
    int upper;
    int old_taken;
    int new_taken;
    logic [31:0] count;
    load_cases("registers");

    // decode, access rights and errors
    expect_register(ADDRESS_ID, ID_VALUE, "ID");
    expect_register(16'h0003, ID_VALUE, "ID with address bits 1:0 set");
    expect_register(ADDRESS_LANE_ENABLE, ALL_LANES, "LANE_ENABLE reset value");
    expect_register(ADDRESS_STATUS, 32'h0, "STATUS idle");
    expect_register(ADDRESS_ERROR, 32'h0, "ERROR reset value");
    expect_register(ADDRESS_CHUNK_COUNT, 32'h0, "CHUNK_COUNT reset value");
    reg_write_checked(16'h0006, 32'h1234_5678);
    expect_register(ADDRESS_LANE_ENABLE, 32'h1234_5678 & ALL_LANES, "LANE_ENABLE written through address 6");
    reg_write_checked(ADDRESS_ID, 32'hFFFF_FFFF);
    reg_write_checked(ADDRESS_STATUS, 32'hFFFF_FFFF);
    expect_register(ADDRESS_ID, ID_VALUE, "ID after a write");
    expect_register(ADDRESS_STATUS, 32'h0, "STATUS after a write");
    expect_register(ADDRESS_ERROR, 32'h0, "ERROR after writes to read-only registers");
    expect_register(16'h0014, 32'h0, "unmapped 0014");
    expect_register(ADDRESS_ERROR, 32'h2, "BAD_ADDRESS after an unmapped read");
    reg_write_checked(ADDRESS_ERROR, 32'h1);
    expect_register(ADDRESS_ERROR, 32'h2, "BAD_ADDRESS kept by a write of bit 0");
    reg_write_checked(ADDRESS_ERROR, 32'h2);
    expect_register(ADDRESS_ERROR, 32'h0, "BAD_ADDRESS cleared");
    reg_write_checked(16'h8004, 32'h0);
    expect_register(ADDRESS_LANE_ENABLE, 32'h1234_5678 & ALL_LANES, "LANE_ENABLE after a write to 8004");
    expect_register(ADDRESS_ERROR, 32'h2, "BAD_ADDRESS after an unmapped write");
    reg_write_checked(ADDRESS_ERROR, 32'hFFFF_FFFF);
    expect_register(16'h0104, 32'h0, "unmapped 0104");
    expect_register(16'hFFFC, 32'h0, "unmapped fffc");
    expect_register(ADDRESS_ERROR, 32'h2, "BAD_ADDRESS after unmapped reads");
    reg_write_checked(ADDRESS_ERROR, 32'h2);
    reg_write_checked(ADDRESS_LANE_ENABLE, ALL_LANES);
    lane_shadow = ALL_LANES;

    // LANE_ENABLE write against a command acceptance
    old_taken = 0;
    new_taken = 0;
    for (int trial = 0; trial < 14; trial++) begin
      offset = 3 * trial - 9;
      reg_write_checked(ADDRESS_LANE_ENABLE, ALL_LANES);
      race_write(ADDRESS_LANE_ENABLE, mask_of(trial), trial, offset);
      request = reg_request_cycle;
      acknowledge = reg_ack_cycle;
      lane_shadow = mask_of(trial);
      wait_idle($sformatf("LANE_ENABLE trial %0d", trial));
      accepted = command_accept_cycle[trial];
      if (command_outcome[trial] == 0) new_taken++;
      else old_taken++;
      note($sformatf("trial %0d: write requested at cycle %0d, command accepted at %0d, ack seen at %0d, %s mask taken",
                     trial, request, accepted, acknowledge, command_outcome[trial] == 0 ? "new" : "old"));

      // The write cannot land before the third clk edge after the request, because the request crosses two flip-flops.
      if (accepted <= request + 3 && command_outcome[trial] == 0)
        fail($sformatf("trial %0d: a command accepted before the write took the new mask", trial));
      if (accepted > acknowledge && command_outcome[trial] == 1)
        fail($sformatf("trial %0d: a command accepted after the write took the old mask", trial));
    end
    if (old_taken == 0 || new_taken == 0) fail("LANE_ENABLE sweep did not reach both outcomes");
    reg_write_checked(ADDRESS_LANE_ENABLE, ALL_LANES);
    lane_shadow = ALL_LANES;

    // ERROR clear against a new illegal command
    for (int trial = 0; trial < 14; trial++) begin
      offset = 3 * trial - 15;
      race_write(ADDRESS_ERROR, 32'h1, 14 + trial, offset);
      request = reg_request_cycle;
      acknowledge = reg_ack_cycle;
      wait_idle($sformatf("ERROR trial %0d", trial));
      reg_read_checked(ADDRESS_ERROR, data);
      accepted = command_accept_cycle[14 + trial];
      note($sformatf("trial %0d: clear requested at cycle %0d, illegal command accepted at %0d, ack seen at %0d, ERROR %h",
                     trial, request, accepted, acknowledge, data));

      // Allow the error bit up to ten cycles after the acceptance to be set.
      if (accepted + 10 <= request + 3 && data[0]) fail($sformatf("trial %0d: an earlier error survived the clear", trial));
      if (accepted > acknowledge && !data[0]) fail($sformatf("trial %0d: a later error was lost", trial));
    end
    reg_write_checked(ADDRESS_ERROR, 32'h3);

    // CHUNK_COUNT write against chunk issue
    pause_percent = 100;
    pause_max = 8;
    queue_command(28);
    cycles(60);
    reg_write_checked(ADDRESS_CHUNK_COUNT, 32'h4000_0000);
    request = reg_request_cycle;
    acknowledge = reg_ack_cycle;
    wait_idle("scan with a CHUNK_COUNT write");
    pause_percent = 0;
    reg_read_checked(ADDRESS_CHUNK_COUNT, count);
    lower = 0;
    upper = CHUNKS;
    for (int k = 0; k < CHUNKS; k++) begin
      if (beat_accept_cycle[28][k] > acknowledge) lower++;
      if (result_seen_cycle[28][k] <= request + 3) upper--;
    end
    note($sformatf("CHUNK_COUNT %h after the write, expected 40000000 plus %0d to %0d", count, lower, upper));
    if (count < 32'h4000_0000 + lower || count > 32'h4000_0000 + upper)
      fail($sformatf("CHUNK_COUNT %h after a write during a scan", count));

    // wrap
    reg_write_checked(ADDRESS_CHUNK_COUNT, 32'hFFFF_FFF0);
    expect_register(ADDRESS_CHUNK_COUNT, 32'hFFFF_FFF0, "CHUNK_COUNT written");
    queue_command(29);
    wait_idle("scan across the CHUNK_COUNT wrap");
    expect_register(ADDRESS_CHUNK_COUNT, 32'hFFFF_FFF0 + CHUNKS, "CHUNK_COUNT wrapped");

    // STATUS and cmd_ready with every context full
    elem_stop_at = beats_accepted + 10;
    queue_range(30, 38);
    while (command_state[37] != ACCEPTED) @(negedge clk);
    cycles(60);
    if (command_state[38] == ACCEPTED) fail("a ninth command was accepted while four contexts each held two");
    else note("a ninth command waits at the port while every context is full");
    expect_register(ADDRESS_STATUS, 32'h1F, "STATUS with four contexts reading and four commands queued");
    elem_stop_at = 1 << 30;
    wait_idle("commands behind the STATUS read");
    expect_register(ADDRESS_STATUS, 32'h0, "STATUS idle again");
    expect_register(ADDRESS_ERROR, 32'h0, "ERROR clear at the end");
  endtask

  // run selection
  initial begin
    failed = 1'b0;
    verbose = $test$plusargs("verbose");
    monitors_on = 1'b0;
    cycle = 0;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    elem_valid = 1'b0;
    elem_data = '0;
    elem_flag = '0;
    res_ready = 1'b0;
    cmd_valid = 1'b0;
    cmd_data = 64'h0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = 16'h0;
    reg_wdata = 32'h0;
    scan_en = 1'b0;
    scan_in = '0;
    command_count = 0;
    vector_base = 0;
    for (int j = 0; j < MAX_COMMANDS; j++) begin
      command_state[j] = IDLE;
      command_sequence[j] = 0;
      command_accept_cycle[j] = 0;
      command_results[j] = 0;
      command_offset[j] = -1;
      command_outcome[j] = 0;
      for (int k = 0; k < 64; k++) begin
        beat_accept_cycle[j][k] = 0;
        result_seen_cycle[j][k] = 0;
        result_cycle[j][k] = 0;
      end
    end
    for (int t = 0; t < 256; t++) begin
      tag_owner[t] = -1;
      sequence_command[t] = 0;
    end
    command_queue.delete();
    beat_queue_command.delete();
    beat_queue_chunk.delete();
    command_offered = 1'b0;
    command_current = 0;
    legal_sequence = 0;
    in_flight = 0;
    lane_shadow = ALL_LANES;
    elem_offered = 1'b0;
    elem_command = 0;
    elem_chunk = 0;
    beats_owed = 0;
    beats_accepted = 0;
    elem_stop_at = 1 << 30;
    pause_percent = 0;
    pause_max = 1;
    pause_left = 0;
    paused = 1'b0;
    beats_with_command = 1'b0;
    ready_mode = READY_ALWAYS;
    ready_count = 0;
    ready_level = 1'b1;
    results_received = 0;
    result_waiting = 1'b0;
    result_first_seen = 0;
    held_data = '0;
    held_tag = 8'h0;
    held_index = '0;
    held_last = 1'b0;
    measure_from = -1;
    measure_to = -1;
    measure_from_cycle = 0;
    measure_to_cycle = 0;
    measure_from_time = 0;
    measure_to_time = 0;
    reset_edges = 0;
    rise_edges = 0;
    reg_phase = 0;
    reg_keep_request = 1'b0;
    reg_release_delay = 0;
    reg_request_cycle = 0;
    reg_ack_cycle = 0;
    reg_reset_edges = 0;
    core_reset_reg_edges = 0;

    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    driver_random = 32'h9E37_79B9 ^ seed;
    test_random = 32'h85EB_CA6B ^ (seed * 7);
    watchdog_cycles = 60000;
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    note($sformatf("LANES %0d, clk period %0.3f ns, seed %0d", LANES, period_ns, seed));

    // reset both domains
    repeat (16) @(posedge clk);
    #(0.3);
    reg_rst_n = 1'b1;
    repeat (4) @(posedge clk);
    #(0.2);
    rst_n = 1'b1;
    monitors_on = 1'b1;
    cycles(12);
    note("out of reset");

    case (test_name)
      "workload": test_workload();
      "lone": test_lone();
      "int": test_int();
      "special": test_special();
      "stall": test_stall();
      "lanes": test_lanes();
      "idle": test_idle();
      "illegal": test_illegal();
      "core_reset": test_core_reset();
      "reg_reset": test_reg_reset();
      "registers": test_registers();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    cycles(20);
    if (result_waiting || in_flight != 0) fail("results left over at the end");
    note($sformatf("%0d result beats checked, %0d element beats sent", results_received, beats_accepted));
    $display("FIGURE cycles %0d", cycle);
    if (!failed) $display("BENCH PASS");
    $finish;
  end

endmodule
