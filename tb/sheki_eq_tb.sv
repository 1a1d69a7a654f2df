// Self-checking top-level testbench of sheki_eq
module sheki_eq_tb;

  // Limits
  localparam int MAX_LINES = 20001;
  localparam int STREAMS = 8;
  localparam int MAX_SETS = 64;
  localparam int MAX_BLOCKS = 128;
  localparam int MAX_ERRORS = 10;
  localparam int MAX_PASSES = 4;
  localparam int TABLE_WORDS = 256;
  localparam int AHB_WAIT_LIMIT = 4000;
  localparam int STALL_LIMIT = 40000;
  localparam real TIMEOUT_NS = 400000.0;

  // Minimum reset lengths
  localparam int CORE_RESET_CYCLES = 8;
  localparam int FABRIC_RESET_CYCLES = 2;

  // Register map
  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CTRL = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS = 12'h008;
  localparam logic [11:0] ADDRESS_COUNT_BLOCKS = 12'h010;
  localparam logic [11:0] ADDRESS_COUNT_MISMATCH = 12'h014;
  localparam logic [11:0] ADDRESS_COUNT_BIN_LENGTH = 12'h018;
  localparam logic [11:0] ADDRESS_COUNT_EST_LENGTH = 12'h01C;
  localparam logic [11:0] ADDRESS_COUNT_HEADER = 12'h020;
  localparam logic [31:0] ID_VALUE = 32'h5E4B_0100;

  localparam logic [1:0] TRANS_IDLE = 2'b00;
  localparam logic [1:0] TRANS_BUSY = 2'b01;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;
  localparam logic [1:0] TRANS_SEQ = 2'b11;

  localparam int RESPONSE_OKAY = 0;
  localparam int RESPONSE_ERROR = 1;
  localparam int RESPONSE_ANY = 2;

  // Test threads drive edge-timed inputs this long after the edge. Verilator lets clocked processes see a
  // nonblocking write that a resumed thread makes at the same edge, so such writes would race the design.
  localparam real EDGE_SKEW_NS = 0.01;

  // Pipeline edges from slot command to output register
  localparam int PIPELINE_EDGES = 26;

  // Pairs at least this many cycles apart leave the earlier pair on idft_tdata in between
  localparam int IDLE_HOLD_SPACING = 16;

  // A block may still start this many cycles after CTRL.RUN clears, while RUN crosses to the core
  localparam int RUN_STOP_MARGIN = 64;

  // Run settings
  string test_name;
  string case_name;
  string cases_dir;
  int unsigned seed;
  real clk_period_ns;
  real hclk_period_ns;
  real hclk_phase_ns;
  bit settings_ready;
  logic [31:0] test_random;
  int error_count;

  // Clocks
  logic clk;
  logic hclk;

  initial begin
    clk = 1'b0;
    wait (settings_ready);
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  initial begin
    hclk = 1'b0;
    wait (settings_ready);
    #(hclk_phase_ns);
    forever #(hclk_period_ns / 2.0) hclk = ~hclk;
  end

  // Design under test
  logic rst_n;
  logic hresetn;
  logic [STREAMS-1:0] source_valid;
  logic [63:0] source_data [STREAMS];
  logic [STREAMS-1:0] source_last;
  wire [STREAMS-1:0] source_ready;
  wire idft_tvalid;
  wire [63:0] idft_tdata;
  wire idft_tlast;
  logic hsel;
  logic [11:0] haddr;
  logic [1:0] htrans;
  logic hwrite;
  logic [2:0] hsize;
  logic [31:0] hwdata;
  wire hready;
  wire hreadyout;
  wire [31:0] hrdata;
  wire hresp;
  wire [19:0] scan_out;

  // Another slave on the same bus, used to hold hready low
  logic other_active;
  logic other_ready;

  assign hready = other_active ? other_ready : hreadyout;

  sheki_eq dut (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .rx0_bin_tvalid(source_valid[0]),
    .rx0_bin_tready(source_ready[0]),
    .rx0_bin_tdata(source_data[0]),
    .rx0_bin_tlast(source_last[0]),
    .rx0_est_tvalid(source_valid[4]),
    .rx0_est_tready(source_ready[4]),
    .rx0_est_tdata(source_data[4]),
    .rx0_est_tlast(source_last[4]),
    .rx1_bin_tvalid(source_valid[1]),
    .rx1_bin_tready(source_ready[1]),
    .rx1_bin_tdata(source_data[1]),
    .rx1_bin_tlast(source_last[1]),
    .rx1_est_tvalid(source_valid[5]),
    .rx1_est_tready(source_ready[5]),
    .rx1_est_tdata(source_data[5]),
    .rx1_est_tlast(source_last[5]),
    .rx2_bin_tvalid(source_valid[2]),
    .rx2_bin_tready(source_ready[2]),
    .rx2_bin_tdata(source_data[2]),
    .rx2_bin_tlast(source_last[2]),
    .rx2_est_tvalid(source_valid[6]),
    .rx2_est_tready(source_ready[6]),
    .rx2_est_tdata(source_data[6]),
    .rx2_est_tlast(source_last[6]),
    .rx3_bin_tvalid(source_valid[3]),
    .rx3_bin_tready(source_ready[3]),
    .rx3_bin_tdata(source_data[3]),
    .rx3_bin_tlast(source_last[3]),
    .rx3_est_tvalid(source_valid[7]),
    .rx3_est_tready(source_ready[7]),
    .rx3_est_tdata(source_data[7]),
    .rx3_est_tlast(source_last[7]),
    .idft_tvalid(idft_tvalid),
    .idft_tdata(idft_tdata),
    .idft_tlast(idft_tlast),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hready),
    .hreadyout(hreadyout),
    .hrdata(hrdata),
    .hresp(hresp),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(20'd0),
    .scan_out(scan_out)
  );

  // Case data
  logic [64:0] stream_beats [STREAMS][MAX_LINES];
  int stream_length [STREAMS];
  logic [64:0] expected_pairs [MAX_LINES];
  int expected_slot [MAX_LINES];
  int expected_block [MAX_LINES];
  int expected_length;
  int case_blocks;
  logic [63:0] table_words [TABLE_WORDS];
  logic [31:0] case_counts [16];
  logic [67:0] file_lines [MAX_LINES];

  // Set structure of each port, from its estimate stream
  int set_count [4];
  int set_prb [4][MAX_SETS];
  int set_blocks [4][MAX_SETS];
  int set_base [4][MAX_SETS];
  int set_est_start [4][MAX_SETS];
  int set_bin_start [4][MAX_SETS];
  bit sets_parsed;

  // First beat and PRB of each block of each port, where the ports agree on every block
  int block_beat_start [4][MAX_BLOCKS];
  int block_prb [4][MAX_BLOCKS];
  bit blocks_mapped;

  // Source controls, written by the test
  bit source_run;
  int source_pass_limit;
  int source_start_delay [STREAMS][MAX_PASSES];
  int source_gap_percent [STREAMS][MAX_PASSES];
  int source_gap_max [STREAMS][MAX_PASSES];
  int source_watch_index [STREAMS];
  int source_pause [STREAMS][MAX_PASSES][MAX_LINES];
  int source_hold_until [STREAMS][MAX_LINES];

  // Source state, read by the test
  int source_pass [STREAMS];
  int source_accepted [STREAMS];
  int source_watch_cycle [STREAMS];
  int source_taken [STREAMS][MAX_PASSES][MAX_LINES];

  int cycle;

  function automatic logic [31:0] xorshift(input logic [31:0] value);
    logic [31:0] next;
    next = value ^ (value << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  function automatic int random_below(input int limit);
    test_random = xorshift(test_random);
    if (limit <= 0) return 0;
    return int'(test_random % limit);
  endfunction

  function automatic logic [31:0] random_word();
    test_random = xorshift(test_random);
    return test_random;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + random_below(high - low + 1);
  endfunction

  // Stream sources
  for (genvar s = 0; s < STREAMS; s++) begin : g_source
    logic valid;
    logic [63:0] data;
    logic last;
    int index;
    int pass;
    int wait_count;
    int accepted;
    int watch_cycle;
    int pause;
    int next_index;
    int setting;
    logic [31:0] random_state;

    assign source_valid[s] = valid;
    assign source_data[s] = data;
    assign source_last[s] = last;
    assign source_pass[s] = pass;
    assign source_accepted[s] = accepted;
    assign source_watch_cycle[s] = watch_cycle;

    initial begin
      valid = 1'b0;
      data = 64'd0;
      last = 1'b0;
      index = 0;
      pass = 0;
      wait_count = 0;
      accepted = 0;
      watch_cycle = -1;
      pause = 0;
      next_index = 0;
      setting = 0;
      random_state = 32'h1234_5678 + 32'(s) * 32'h9E37_79B9;
    end

    // Each pass has its own settings, and a stream starts its next pass as soon as it ends the last one. A beat
    // is taken no earlier than the cycle in source_hold_until.
    always @(posedge clk) begin
      setting = (pass < MAX_PASSES) ? pass : MAX_PASSES - 1;
      if (!rst_n || !source_run) begin
        valid <= 1'b0;
        index <= 0;
        pass <= 0;
        wait_count <= source_start_delay[s][0];
      end else if (pass >= source_pass_limit) begin
        valid <= 1'b0;
        wait_count <= source_start_delay[s][setting];
      end else if (valid) begin
        if (source_ready[s]) begin
          accepted <= accepted + 1;
          if (pass == 0 && index == source_watch_index[s]) watch_cycle <= cycle;
          if (pass < MAX_PASSES) source_taken[s][pass][index] <= cycle;
          next_index = index + 1;
          if (next_index >= stream_length[s]) begin
            valid <= 1'b0;
            index <= 0;
            pass <= pass + 1;
            wait_count <= source_start_delay[s][(pass + 1 < MAX_PASSES) ? pass + 1 : MAX_PASSES - 1];
          end else begin
            pause = source_pause[s][setting][next_index];
            if (source_gap_percent[s][setting] > 0) begin
              random_state = xorshift(random_state);
              if (random_state % 100 < 32'(source_gap_percent[s][setting])) begin
                random_state = xorshift(random_state);
                pause = pause + 1 + int'(random_state % 32'(source_gap_max[s][setting]));
              end
            end
            index <= next_index;
            if (pause == 0 && cycle + 1 >= source_hold_until[s][next_index]) begin
              data <= stream_beats[s][next_index][63:0];
              last <= stream_beats[s][next_index][64];
            end else begin
              valid <= 1'b0;
              wait_count <= pause;
            end
          end
        end
      end else if (wait_count <= 1) begin
        if (cycle + 1 >= source_hold_until[s][index]) begin
          valid <= 1'b1;
          data <= stream_beats[s][index][63:0];
          last <= stream_beats[s][index][64];
        end
        wait_count <= 0;
      end else begin
        wait_count <= wait_count - 1;
      end
    end
  end

  // Error reporting
  function automatic void finish_run();
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", error_count);
    $finish;
  endfunction

  function automatic void report_error(input string message);
    error_count = error_count + 1;
    $display("[%0t] CHECK FAILED: %s", $time, message);
    if (error_count >= MAX_ERRORS) finish_run();
  endfunction

  // Output monitor
  int output_count;
  int output_limit;
  int tlast_count;
  logic in_block;
  int release_edges;
  int gaps_in_blocks;
  bit check_consecutive;
  bit run_stop_active;
  int run_stop_cycle;
  int last_progress_cycle;
  int first_pair_cycle [MAX_BLOCKS];
  int output_cycle [MAX_LINES];
  int core_reset_edges;
  int core_reset_shortest;
  int core_reset_cycle;
  logic [63:0] idle_pair;
  bit idle_pair_seen;
  int idle_pair_cycle;
  int idle_change_cycle;
  logic [63:0] idle_change_data;
  int idle_cycles_checked;

  initial begin
    cycle = 0;
    output_count = 0;
    output_limit = 0;
    tlast_count = 0;
    in_block = 1'b0;
    release_edges = 0;
    gaps_in_blocks = 0;
    check_consecutive = 1'b0;
    run_stop_active = 1'b0;
    run_stop_cycle = 0;
    last_progress_cycle = 0;
    core_reset_edges = 0;
    core_reset_shortest = 1000000;
    core_reset_cycle = 0;
    idle_pair = 64'd0;
    idle_pair_seen = 1'b0;
    idle_pair_cycle = 0;
    idle_change_cycle = -1;
    idle_change_data = 64'd0;
    idle_cycles_checked = 0;
  end

  // An idle stretch is judged when it ends. It must have kept the pair before it if it ends in a pair at least
  // IDLE_HOLD_SPACING cycles after that one, or with the traffic, and it is free if it ends sooner or in a core reset.
  function automatic void check_idle_stretch(input bit traffic_ended);
    string ending;
    if (!idle_pair_seen) return;
    if (!traffic_ended && cycle - idle_pair_cycle < IDLE_HOLD_SPACING) return;
    idle_cycles_checked = idle_cycles_checked + cycle - idle_pair_cycle - 1;
    if (idle_change_cycle >= 0) begin
      ending = traffic_ended ? "after the last pair" : $sformatf("with the next pair at cycle %0d", cycle);
      report_error($sformatf("idft_tdata changed to %016h in idle cycle %0d, %0d cycles after the pair %016h of cycle %0d, %s",
                             idle_change_data, idle_change_cycle, idle_change_cycle - idle_pair_cycle, idle_pair,
                             idle_pair_cycle, ending));
    end
  endfunction

  // A block's slot 0 needs the first M/4 + 1 beats of every port, and its slot M/4 the whole block, taken since
  // the last core reset and at least a pipeline's length before the pair leaves
  function automatic void check_beats_held(input int block, input int pass, input bit whole);
    int beat;
    int taken;
    string part;
    part = whole ? "last beat" : "beat M/4";
    for (int port = 0; port < 4; port++) begin
      beat = block_beat_start[port][block] + (whole ? 6 * block_prb[port][block] - 1 : 3 * block_prb[port][block]);
      taken = source_taken[port][pass][beat];
      if (taken <= core_reset_cycle) begin
        report_error($sformatf("slot %0d of block %0d (pass %0d) left at cycle %0d before port %0d took its %s",
                               whole ? 3 * block_prb[0][block] : 0, block, pass, cycle, port, part));
      end else if (cycle <= taken + PIPELINE_EDGES) begin
        report_error($sformatf("slot %0d of block %0d (pass %0d) left at cycle %0d, %0d cycles after port %0d took its %s",
                               whole ? 3 * block_prb[0][block] : 0, block, pass, cycle, cycle - taken, port,
                               part));
      end
    end
  endfunction

  always @(posedge clk) begin
    int base;
    int block;
    cycle <= cycle + 1;
    if (idft_tvalid || (source_valid & source_ready) != 0) last_progress_cycle <= cycle;

    if (!rst_n) begin
      if (idft_tvalid) report_error("idft_tvalid is high while rst_n is low");
      if (source_ready != 0) report_error($sformatf("tready %b is high while rst_n is low", source_ready));
      output_count <= 0;
      tlast_count <= 0;
      in_block <= 1'b0;
      release_edges <= 0;
      core_reset_edges <= core_reset_edges + 1;
      core_reset_cycle <= cycle;
      idle_pair_seen <= 1'b0;
    end else begin
      if (core_reset_edges > 0 && core_reset_edges < core_reset_shortest) core_reset_shortest <= core_reset_edges;
      core_reset_edges <= 0;
      if (release_edges < 5) begin
        if (source_ready != 0) begin
          report_error($sformatf("tready %b is high at rising edge %0d after rst_n rose", source_ready, release_edges + 1));
        end
        release_edges <= release_edges + 1;
      end

      if (idft_tvalid) begin
        base = (expected_length > 0) ? output_count % expected_length : 0;
        block = (expected_length > 0) ? (output_count / expected_length) * case_blocks + expected_block[base] : 0;
        if (output_count >= output_limit) begin
          report_error($sformatf("unexpected pair %0d after the expected %0d: tlast %0d data %016h", output_count, output_limit, idft_tlast, idft_tdata));
        end else if ({idft_tlast, idft_tdata} !== expected_pairs[base]) begin
          report_error($sformatf("pair %0d (block %0d slot %0d): expected tlast %0d data %016h, got tlast %0d data %016h",
                                 output_count, block, expected_slot[base], expected_pairs[base][64], expected_pairs[base][63:0],
                                 idft_tlast, idft_tdata));
        end
        if (output_count < expected_length && expected_slot[base] == 0 && block < MAX_BLOCKS) first_pair_cycle[block] <= cycle;
        if (blocks_mapped && output_count < output_limit && output_count / expected_length < MAX_PASSES) begin
          if (expected_slot[base] == 0) check_beats_held(expected_block[base], output_count / expected_length, 1'b0);
          if (expected_slot[base] == 3 * block_prb[0][expected_block[base]]) begin
            check_beats_held(expected_block[base], output_count / expected_length, 1'b1);
          end
        end
        if (output_count < MAX_LINES) output_cycle[output_count] <= cycle;
        if (run_stop_active && expected_slot[base] == 0 && cycle > run_stop_cycle + RUN_STOP_MARGIN) begin
          report_error($sformatf("block %0d started %0d cycles after CTRL.RUN was cleared", block, cycle - run_stop_cycle));
        end
        output_count <= output_count + 1;
        if (idft_tlast) tlast_count <= tlast_count + 1;
        in_block <= !idft_tlast;
      end else if (in_block) begin
        gaps_in_blocks <= gaps_in_blocks + 1;
        if (check_consecutive) begin
          base = (expected_length > 0) ? output_count % expected_length : 0;
          report_error($sformatf("no pair in cycle %0d inside a block, before pair %0d (slot %0d)", cycle, output_count, expected_slot[base]));
        end
      end

      // Idle output
      if (idft_tvalid) begin
        check_idle_stretch(1'b0);
        idle_pair <= idft_tdata;
        idle_pair_seen <= 1'b1;
        idle_pair_cycle <= cycle;
        idle_change_cycle <= -1;
      end else if (idle_pair_seen && idle_change_cycle < 0 && idft_tdata !== idle_pair) begin
        idle_change_cycle <= cycle;
        idle_change_data <= idft_tdata;
      end
    end
  end

  // AHB-Lite protocol monitor
  logic previous_hreadyout;
  logic previous_hresp;
  int fabric_reset_edges;
  int fabric_reset_shortest;

  initial begin
    previous_hreadyout = 1'b1;
    previous_hresp = 1'b0;
    fabric_reset_edges = 0;
    fabric_reset_shortest = 1000000;
  end

  always @(posedge hclk) begin
    if (!hresetn) begin
      if (!hreadyout || hresp) report_error($sformatf("hreadyout %0d hresp %0d while hresetn is low", hreadyout, hresp));
      fabric_reset_edges <= fabric_reset_edges + 1;
    end else begin
      if (fabric_reset_edges > 0 && fabric_reset_edges < fabric_reset_shortest) fabric_reset_shortest <= fabric_reset_edges;
      fabric_reset_edges <= 0;
      if (hresp && hreadyout && !(previous_hresp && !previous_hreadyout)) begin
        report_error("ERROR response without its first cycle (hreadyout low, hresp high)");
      end
      if (previous_hresp && !previous_hreadyout && !(hresp && hreadyout)) begin
        report_error("ERROR response not completed in its second cycle");
      end
    end
    previous_hreadyout <= hreadyout;
    previous_hresp <= hresp;
  end

  // AHB-Lite master
  typedef struct {
    logic ours;
    logic [1:0] trans;
    logic write;
    logic [2:0] size;
    logic [11:0] address;
    logic [31:0] write_data;
    logic [31:0] read_expected;
    logic [31:0] read_mask;
    logic check_read;
    int response;
    int idle_before;
    logic junk_idle;
    int other_waits;
    logic done;
    logic aborted;
    logic error;
    logic [31:0] read_data;
    int waits;
  } ahb_transfer_t;

  ahb_transfer_t ahb_queue [$];
  logic [31:0] ahb_idle_write_data;
  bit ahb_release_at_start;

  initial begin
    hsel = 1'b0;
    haddr = 12'd0;
    htrans = TRANS_IDLE;
    hwrite = 1'b0;
    hsize = 3'd2;
    hwdata = 32'd0;
    other_active = 1'b0;
    other_ready = 1'b1;
    ahb_idle_write_data = 32'hFFFF_FFFF;
    ahb_release_at_start = 1'b0;
  end

  function automatic ahb_transfer_t ahb_transfer(input logic write, input logic [11:0] address, input logic [31:0] data,
                                                 input int response);
    ahb_transfer_t transfer;
    transfer.ours = 1'b1;
    transfer.trans = TRANS_NONSEQ;
    transfer.write = write;
    transfer.size = 3'd2;
    transfer.address = address;
    transfer.write_data = write ? data : 32'hDEAD_BEEF;
    transfer.read_expected = data;
    transfer.read_mask = 32'hFFFF_FFFF;
    transfer.check_read = !write;
    transfer.response = response;
    transfer.idle_before = 0;
    transfer.junk_idle = 1'b0;
    transfer.other_waits = 0;
    transfer.done = 1'b0;
    transfer.aborted = 1'b0;
    transfer.error = 1'b0;
    transfer.read_data = 32'd0;
    transfer.waits = 0;
    return transfer;
  endfunction

  function automatic ahb_transfer_t ahb_other(input int waits);
    ahb_transfer_t transfer;
    transfer = ahb_transfer(1'b1, 12'h0A0, 32'h0000_0001, RESPONSE_ANY);
    transfer.ours = 1'b0;
    transfer.other_waits = waits;
    return transfer;
  endfunction

  function automatic logic [11:0] table_low(input int word);
    return 12'h800 + 12'(word * 8);
  endfunction

  function automatic logic [11:0] table_high(input int word);
    return 12'h804 + 12'(word * 8);
  endfunction

  function automatic string ahb_describe(input int index);
    return $sformatf("%s %s of 0x%03h (size %0d, transfer %0d)", ahb_queue[index].trans == TRANS_SEQ ? "SEQ" : "NONSEQ",
                     ahb_queue[index].write ? "write" : "read", ahb_queue[index].address, ahb_queue[index].size, index);
  endfunction

  // Clocked master: ahb_execute hands it ahb_queue and waits for its completion
  int ahb_requests;
  int ahb_completions;
  real ahb_request_time;
  bit ahb_active;
  bit ahb_trace;
  int ahb_address_item;
  int ahb_data_item;
  int ahb_next_item;
  int ahb_idle_left;
  int ahb_wait_cycles;
  int ahb_other_left;
  logic ahb_previous_ready_out;
  logic ahb_previous_response;

  initial begin
    ahb_requests = 0;
    ahb_completions = 0;
    ahb_request_time = 0.0;
    ahb_active = 1'b0;
    ahb_address_item = -1;
    ahb_data_item = -1;
    ahb_next_item = 0;
    ahb_idle_left = 0;
    ahb_wait_cycles = 0;
    ahb_other_left = 0;
    ahb_previous_ready_out = 1'b1;
    ahb_previous_response = 1'b0;
  end

  function automatic void ahb_drive_address();
    if (ahb_idle_left > 0) begin
      ahb_idle_left = ahb_idle_left - 1;
      ahb_address_item = -1;
      htrans <= TRANS_IDLE;
      if (ahb_queue[ahb_next_item].junk_idle) begin
        hsel <= 1'b1;
        haddr <= ADDRESS_CTRL;
        hwrite <= 1'b1;
        hsize <= 3'd2;
      end else begin
        hsel <= 1'b0;
      end
    end else if (ahb_next_item < ahb_queue.size()) begin
      hsel <= ahb_queue[ahb_next_item].ours;
      haddr <= ahb_queue[ahb_next_item].address;
      htrans <= ahb_queue[ahb_next_item].trans;
      hwrite <= ahb_queue[ahb_next_item].write;
      hsize <= ahb_queue[ahb_next_item].size;
      ahb_address_item = ahb_next_item;
      ahb_next_item = ahb_next_item + 1;
      ahb_idle_left = (ahb_next_item < ahb_queue.size()) ? ahb_queue[ahb_next_item].idle_before : 0;
    end else begin
      ahb_address_item = -1;
      hsel <= 1'b0;
      htrans <= TRANS_IDLE;
    end
  endfunction

  function automatic void ahb_complete(input int index, input logic response, input logic [31:0] data);
    ahb_queue[index].done = 1'b1;
    ahb_queue[index].error = response;
    ahb_queue[index].read_data = data;
    ahb_queue[index].waits = ahb_wait_cycles;
    if (ahb_trace) begin
      $display("[%0t] AHB %s: %s, %0d waits, data 0x%08h", $time, ahb_describe(index), response ? "ERROR" : "OKAY",
               ahb_wait_cycles, data);
    end
    if (!ahb_queue[index].ours) return;

    if (ahb_queue[index].trans == TRANS_IDLE || ahb_queue[index].trans == TRANS_BUSY) begin
      if (ahb_wait_cycles != 0 || response) begin
        report_error($sformatf("%s transfer got %0d wait states and hresp %0d instead of a zero-wait OKAY",
                               ahb_queue[index].trans == TRANS_IDLE ? "IDLE" : "BUSY", ahb_wait_cycles, response));
      end
      return;
    end

    if (response) begin
      if (!(ahb_previous_response && !ahb_previous_ready_out)) begin
        report_error($sformatf("%s: ERROR without its first cycle", ahb_describe(index)));
      end
      if (ahb_queue[index].response == RESPONSE_OKAY) report_error($sformatf("%s: ERROR, expected OKAY", ahb_describe(index)));
    end else begin
      if (ahb_queue[index].response == RESPONSE_ERROR) begin
        report_error($sformatf("%s: OKAY, expected ERROR", ahb_describe(index)));
      end else if (!ahb_queue[index].write && ahb_queue[index].check_read &&
                   (data & ahb_queue[index].read_mask) !== (ahb_queue[index].read_expected & ahb_queue[index].read_mask)) begin
        report_error($sformatf("%s: read 0x%08h, expected 0x%08h (mask 0x%08h)", ahb_describe(index), data,
                               ahb_queue[index].read_expected, ahb_queue[index].read_mask));
      end
    end
  endfunction

  function automatic void ahb_abort(input int from_item);
    for (int i = (from_item < 0 ? 0 : from_item); i < ahb_queue.size(); i++) begin
      if (!ahb_queue[i].done) ahb_queue[i].aborted = 1'b1;
    end
  endfunction

  function automatic void ahb_finish();
    hsel <= 1'b0;
    htrans <= TRANS_IDLE;
    other_active <= 1'b0;
    other_ready <= 1'b1;
    ahb_active = 1'b0;
    ahb_completions = ahb_requests;
  endfunction

  always @(posedge hclk) begin
    logic sampled_ready;
    logic sampled_ready_out;
    logic sampled_response;
    logic [31:0] sampled_data;
    sampled_ready = hready;
    sampled_ready_out = hreadyout;
    sampled_response = hresp;
    sampled_data = hrdata;

    // A request made at this edge starts at the next one
    if (!ahb_active && ahb_requests != ahb_completions && $realtime > ahb_request_time) begin
      ahb_address_item = -1;
      ahb_data_item = -1;
      ahb_next_item = 0;
      ahb_wait_cycles = 0;
      ahb_other_left = 0;
      ahb_idle_left = (ahb_queue.size() > 0) ? ahb_queue[0].idle_before : 0;
      ahb_previous_ready_out = sampled_ready_out;
      ahb_previous_response = sampled_response;
      if (ahb_release_at_start) begin
        hresetn <= 1'b1;
        ahb_release_at_start = 1'b0;
        ahb_active = 1'b1;
      end else if (!hresetn) begin
        ahb_abort(0);
        ahb_finish();
      end else begin
        ahb_active = 1'b1;
      end
      if (ahb_active) begin
        other_active <= 1'b0;
        other_ready <= 1'b1;
        hwdata <= ahb_idle_write_data;
        ahb_drive_address();
        if (ahb_address_item < 0 && ahb_next_item >= ahb_queue.size()) ahb_finish();
      end
    end else if (ahb_active) begin
      if (!hresetn) begin
        ahb_abort(ahb_data_item >= 0 ? ahb_data_item : (ahb_address_item >= 0 ? ahb_address_item : ahb_next_item));
        ahb_finish();
      end else if (sampled_ready) begin
        if (ahb_data_item >= 0) ahb_complete(ahb_data_item, sampled_response, sampled_data);
        ahb_data_item = ahb_address_item;
        ahb_wait_cycles = 0;
        if (ahb_data_item >= 0) begin
          hwdata <= ahb_queue[ahb_data_item].write ? ahb_queue[ahb_data_item].write_data : ahb_idle_write_data;
          other_active <= !ahb_queue[ahb_data_item].ours;
          ahb_other_left = ahb_queue[ahb_data_item].other_waits;
          other_ready <= (ahb_other_left == 0);
        end else begin
          hwdata <= ahb_idle_write_data;
          other_active <= 1'b0;
          other_ready <= 1'b1;
        end
        ahb_drive_address();
        if (ahb_address_item < 0 && ahb_data_item < 0 && ahb_next_item >= ahb_queue.size()) ahb_finish();
      end else begin
        ahb_wait_cycles = ahb_wait_cycles + 1;
        if (ahb_other_left > 0) ahb_other_left = ahb_other_left - 1;
        other_ready <= (ahb_other_left == 0);
        if (ahb_wait_cycles > AHB_WAIT_LIMIT) begin
          if (ahb_data_item >= 0) begin
            report_error($sformatf("%s: no response after %0d hclk cycles", ahb_describe(ahb_data_item), ahb_wait_cycles));
          end else begin
            report_error($sformatf("hreadyout low for %0d hclk cycles with no transfer in its data phase", ahb_wait_cycles));
          end
          ahb_abort(ahb_data_item);
          ahb_finish();
        end
      end
    end
    ahb_previous_ready_out = sampled_ready_out;
    ahb_previous_response = sampled_response;
  end

  // Runs every transfer of ahb_queue, pipelined, and checks each response
  task automatic ahb_execute();
    int request;
    ahb_request_time = $realtime;
    ahb_requests = ahb_requests + 1;
    request = ahb_requests;
    wait (ahb_completions == request);
  endtask

  task automatic ahb_single(input ahb_transfer_t transfer, output logic error, output logic [31:0] data);
    ahb_queue.delete();
    ahb_queue.push_back(transfer);
    ahb_execute();
    error = ahb_queue[0].error;
    data = ahb_queue[0].read_data;
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data, input int response = RESPONSE_OKAY);
    logic error;
    logic [31:0] read_data;
    ahb_single(ahb_transfer(1'b1, address, data, response), error, read_data);
  endtask

  task automatic ahb_read_check(input logic [11:0] address, input logic [31:0] expected, input int response = RESPONSE_OKAY);
    logic error;
    logic [31:0] read_data;
    ahb_single(ahb_transfer(1'b0, address, expected, response), error, read_data);
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data, output logic error);
    ahb_transfer_t transfer;
    transfer = ahb_transfer(1'b0, address, 32'd0, RESPONSE_ANY);
    transfer.check_read = 1'b0;
    ahb_single(transfer, error, data);
  endtask

  task automatic wait_core_ready();
    logic [31:0] status;
    logic error;
    repeat (16) @(posedge clk);
    repeat (4) @(posedge hclk);
    for (int i = 0; i < 400; i++) begin
      ahb_read(ADDRESS_STATUS, status, error);
      if (error) report_error("STATUS read got ERROR");
      if (!status[0]) return;
    end
    report_error("STATUS.CORE_RESET still set 400 reads after rst_n rose");
  endtask

  task automatic wait_core_reset_seen();
    logic [31:0] status;
    logic error;
    for (int i = 0; i < 40; i++) begin
      ahb_read(ADDRESS_STATUS, status, error);
      if (status[0]) return;
    end
    report_error("STATUS.CORE_RESET never set while rst_n was low");
  endtask

  // Case loading
  task automatic read_hex(input string path, input int digits, output int lines);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      report_error($sformatf("cannot open %s", path));
      finish_run();
    end
    $fclose(handle);
    for (int i = 0; i < MAX_LINES; i++) file_lines[i] = {4'h8, 64'd0};
    $readmemh(path, file_lines);
    lines = 0;
    while (lines < MAX_LINES && !file_lines[lines][67]) lines++;
    if (lines >= MAX_LINES) report_error($sformatf("%s has more than %0d lines", path, MAX_LINES - 1));
    for (int i = 0; i < lines; i++) begin
      if (digits == 17 && file_lines[i][67:65] != 3'd0) report_error($sformatf("%s line %0d: first digit above 1", path, i + 1));
      if (digits == 16 && file_lines[i][67:64] != 4'd0) report_error($sformatf("%s line %0d: more than 16 digits", path, i + 1));
    end
  endtask

  task automatic load_case(input string name);
    string directory;
    int lines;
    int slot;
    int block;

    case_name = name;
    directory = {cases_dir, "/", name};
    $display("Case %s", directory);

    read_hex({directory, "/counts.hex"}, 8, lines);
    if (lines != 16) report_error($sformatf("counts.hex has %0d lines, expected 16", lines));
    for (int i = 0; i < 16; i++) case_counts[i] = file_lines[i][31:0];

    read_hex({directory, "/table.hex"}, 16, lines);
    if (lines != TABLE_WORDS) report_error($sformatf("table.hex has %0d lines, expected 256", lines));
    for (int i = 0; i < TABLE_WORDS; i++) table_words[i] = file_lines[i][63:0];

    for (int s = 0; s < STREAMS; s++) begin
      read_hex($sformatf("%s/%s%0d.hex", directory, s < 4 ? "bin" : "est", s % 4), 17, lines);
      stream_length[s] = lines;
      for (int i = 0; i < MAX_LINES; i++) stream_beats[s][i] = file_lines[i][64:0];
      if (lines != int'(case_counts[s])) report_error($sformatf("stream %0d has %0d beats, counts.hex says %0d", s, lines, case_counts[s]));
      if (lines == 0) report_error($sformatf("stream %0d is empty", s));
    end

    read_hex({directory, "/out.hex"}, 17, lines);
    expected_length = lines;
    if (lines != int'(case_counts[8])) report_error($sformatf("out.hex has %0d pairs, counts.hex says %0d", lines, case_counts[8]));
    if (lines == 0) report_error("out.hex is empty");
    slot = 0;
    block = 0;
    for (int i = 0; i < lines; i++) begin
      expected_pairs[i] = file_lines[i][64:0];
      expected_slot[i] = slot;
      expected_block[i] = block;
      if (file_lines[i][64]) begin
        slot = 0;
        block++;
      end else begin
        slot++;
      end
    end
    case_blocks = block;
    if (slot != 0) report_error("out.hex does not end with tlast");
    if (block != int'(case_counts[9])) report_error($sformatf("out.hex has %0d blocks, counts.hex says %0d", block, case_counts[9]));
    parse_sets();
  endtask

  // Walks each port's estimate stream as header, then PRB * 6 beats
  task automatic parse_sets();
    int position;
    int bin_total;
    int blocks [4];
    logic [63:0] header;
    sets_parsed = 1'b1;
    blocks_mapped = 1'b1;
    for (int port = 0; port < 4; port++) begin
      position = 0;
      bin_total = 0;
      blocks[port] = 0;
      set_count[port] = 0;
      while (position < stream_length[4 + port] && set_count[port] < MAX_SETS) begin
        header = stream_beats[4 + port][position][63:0];
        set_prb[port][set_count[port]] = int'(header[6:0]);
        set_blocks[port][set_count[port]] = int'(header[15:8]);
        set_base[port][set_count[port]] = int'(header[55:48]);
        set_est_start[port][set_count[port]] = position;
        set_bin_start[port][set_count[port]] = bin_total;
        if (header[6:0] == 7'd0 || header[6:0] > 7'd80 || header[15:8] == 8'd0) sets_parsed = 1'b0;
        position = position + 1 + 6 * int'(header[6:0]);
        if (position > stream_length[4 + port] || !stream_beats[4 + port][position - 1][64]) sets_parsed = 1'b0;
        for (int block = 0; block < int'(header[15:8]); block++) begin
          if (blocks[port] < MAX_BLOCKS) begin
            block_beat_start[port][blocks[port]] = bin_total + 6 * int'(header[6:0]) * block;
            block_prb[port][blocks[port]] = int'(header[6:0]);
          end
          blocks[port]++;
        end
        bin_total = bin_total + 6 * int'(header[6:0]) * int'(header[15:8]);
        set_count[port]++;
      end
      if (bin_total != stream_length[port]) sets_parsed = 1'b0;
    end

    // The start checks need the same blocks on every port, as the output numbers them
    if (!sets_parsed || blocks[0] != case_blocks || blocks[0] > MAX_BLOCKS) blocks_mapped = 1'b0;
    for (int port = 1; port < 4 && blocks_mapped; port++) begin
      if (blocks[port] != blocks[0]) blocks_mapped = 1'b0;
      for (int block = 0; block < blocks[0] && blocks_mapped; block++) begin
        if (block_prb[port][block] != block_prb[0][block]) blocks_mapped = 1'b0;
      end
    end
    if (!blocks_mapped) begin
      $display("Case %s: blocks differ between ports, so block starts are not checked against the beats", case_name);
    end
  endtask

  function automatic int free_table_word();
    bit used;
    for (int word = TABLE_WORDS - 1; word >= 0; word--) begin
      used = 1'b0;
      for (int port = 0; port < 4; port++) begin
        for (int set = 0; set < set_count[port]; set++) begin
          if (word >= set_base[port][set] && word <= set_base[port][set] + 64) used = 1'b1;
        end
      end
      if (!used) return word;
    end
    return -1;
  endfunction

  function automatic int pair_index(input int block, input int slot);
    for (int i = 0; i < expected_length; i++) begin
      if (expected_block[i] == block && expected_slot[i] == slot) return i;
    end
    return -1;
  endfunction

  // Asynchronous reset changes keep 50 ps away from both clocks' edges
  real clk_edge_time;
  real hclk_edge_time;

  initial begin
    clk_edge_time = 0.0;
    hclk_edge_time = 0.0;
  end

  always @(posedge clk) clk_edge_time = $realtime;
  always @(posedge hclk) hclk_edge_time = $realtime;

  function automatic bit near_edge(input real edge_time, input real period);
    real since;
    since = $realtime - edge_time;
    return since < 0.05 || since > period - 0.05;
  endfunction

  task automatic clear_of_edges();
    while (near_edge(clk_edge_time, clk_period_ns) || near_edge(hclk_edge_time, hclk_period_ns)) #0.02;
  endtask

  // Bring-up and table
  task automatic release_core_reset();
    @(posedge clk);
    #(clk_period_ns * (0.2 + 0.6 * real'(random_below(1000)) / 1000.0));
    clear_of_edges();
    rst_n = 1'b1;
  endtask

  task automatic bring_up();
    repeat (4) @(posedge hclk);
    #(EDGE_SKEW_NS);
    hresetn = 1'b1;
    repeat (12) @(posedge clk);
    release_core_reset();
    wait_core_ready();
  endtask

  // every table word, low half first: written, or read back and compared
  task automatic table_pass(input logic write);
    ahb_queue.delete();
    for (int word = 0; word < TABLE_WORDS; word++) begin
      ahb_queue.push_back(ahb_transfer(write, table_low(word), table_words[word][31:0], RESPONSE_OKAY));
      ahb_queue.push_back(ahb_transfer(write, table_high(word), table_words[word][63:32], RESPONSE_OKAY));
    end
    ahb_execute();
  endtask

  task automatic load_table();
    table_pass(1'b1);
  endtask

  task automatic check_table();
    table_pass(1'b0);
  endtask

  task automatic set_run(input logic run);
    ahb_write(ADDRESS_CTRL, {31'd0, run});
  endtask

  // Sources
  task automatic sources_clear();
    source_run = 1'b0;
    source_pass_limit = 1;
    for (int s = 0; s < STREAMS; s++) begin
      source_watch_index[s] = -1;
      for (int i = 0; i < MAX_LINES; i++) source_hold_until[s][i] = 0;
      for (int pass = 0; pass < MAX_PASSES; pass++) begin
        source_start_delay[s][pass] = 0;
        source_gap_percent[s][pass] = 0;
        source_gap_max[s][pass] = 1;
        for (int i = 0; i < MAX_LINES; i++) source_pause[s][pass][i] = 0;
      end
    end
  endtask

  // A source loads its first start delay at an edge where source_run is low, so the settings must see one edge
  // before the sources run
  task automatic sources_start();
    @(posedge clk);
    #(EDGE_SKEW_NS);
    source_run = 1'b1;
  endtask

  task automatic stream_setting(input int s, input int start_delay, input int gap_percent, input int gap_max);
    for (int pass = 0; pass < MAX_PASSES; pass++) begin
      source_start_delay[s][pass] = start_delay;
      source_gap_percent[s][pass] = gap_percent;
      source_gap_max[s][pass] = gap_max;
    end
  endtask

  function automatic bit sources_done(input int passes);
    for (int s = 0; s < STREAMS; s++) begin
      if (source_pass[s] < passes) return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic wait_sources(input int passes);
    while (!sources_done(passes)) begin
      @(posedge clk);
      if (cycle - last_progress_cycle > STALL_LIMIT) begin
        report_error($sformatf("no beat and no pair for %0d cycles: accepted beats %0d %0d %0d %0d / %0d %0d %0d %0d, pairs %0d",
                               STALL_LIMIT, source_accepted[0], source_accepted[1], source_accepted[2], source_accepted[3],
                               source_accepted[4], source_accepted[5], source_accepted[6], source_accepted[7], output_count));
        finish_run();
      end
    end
  endtask

  task automatic wait_traffic(input int passes);
    wait_sources(passes);
    while (output_count < expected_length * passes) begin
      @(posedge clk);
      if (cycle - last_progress_cycle > STALL_LIMIT) begin
        report_error($sformatf("output stopped at pair %0d of %0d", output_count, expected_length * passes));
        finish_run();
      end
    end
    repeat (200) @(posedge clk);
  endtask

  // Counters and status against counts.hex
  function automatic logic [31:0] saturated(input logic [31:0] count, input int passes);
    return (count * passes > 32'hFFFF) ? 32'hFFFF : count * passes;
  endfunction

  task automatic check_counters(input int passes);
    ahb_read_check(ADDRESS_COUNT_BLOCKS, case_counts[9] * passes);
    ahb_read_check(ADDRESS_COUNT_MISMATCH, saturated(case_counts[10], passes));
    ahb_read_check(ADDRESS_COUNT_BIN_LENGTH, saturated(case_counts[11], passes));
    ahb_read_check(ADDRESS_COUNT_EST_LENGTH, saturated(case_counts[12], passes));
    ahb_read_check(ADDRESS_COUNT_HEADER, saturated(case_counts[13], passes));
    ahb_read_check(ADDRESS_STATUS, 32'd0);
    for (int s = 0; s < STREAMS; s++) begin
      if (source_pass[s] < passes) report_error($sformatf("stream %0d did not finish", s));
    end
  endtask

  task automatic start_gapless(input bit estimates_first);
    sources_clear();
    if (estimates_first) begin
      for (int port = 0; port < 4; port++) stream_setting(port, stream_length[4 + port] + 8, 0, 1);
    end
    output_limit = expected_length;
    sources_start();
  endtask

  // Runs
  task automatic test_workload();
    int blocks;
    int span;
    load_case(case_name == "" ? "workload" : case_name);
    bring_up();
    load_table();
    set_run(1'b1);
    check_consecutive = 1'b1;
    start_gapless(1'b1);
    wait_traffic(1);
    check_counters(1);

    blocks = int'(case_counts[14]);
    if (blocks < 2 || blocks > case_blocks || blocks > MAX_BLOCKS) begin
      report_error($sformatf("counts.hex gives %0d blocks of 960 bins, too few for the throughput figure", blocks));
    end else begin
      span = first_pair_cycle[blocks - 1] - first_pair_cycle[0];
      if (span % (blocks - 1) == 0) $display("FIGURE block_cycles %0d", span / (blocks - 1));
      else $display("FIGURE block_cycles %0.3f", real'(span) / real'(blocks - 1));
      $display("Blocks of 960 bins: %0d, first pairs at cycles %0d to %0d", blocks, first_pair_cycle[0], first_pair_cycle[blocks - 1]);
    end
  endtask

  task automatic test_gapless(input string default_case, input bit consecutive);
    load_case(case_name == "" ? default_case : case_name);
    bring_up();
    load_table();
    set_run(1'b1);
    check_consecutive = consecutive;
    start_gapless(1'b0);
    wait_traffic(1);
    check_counters(1);
  endtask

  // Block starts of gapless small blocks. The interface's stream rules start back-to-back 1-PRB
  // blocks 7 cycles apart on average and run blocks of 2 PRBs or more of one set back to back. The
  // 1-PRB figure is the mean over an even number of intervals from the set's second block, since
  // its blocks alternate between the two sides; the 2-PRB blocks of each set must each start
  // 6 * PRB cycles after the previous one.
  task automatic check_spacing();
    int first;
    int last;
    int span;
    int interval;
    int longest;
    int previous;
    int runs;
    if (!blocks_mapped || case_blocks > MAX_BLOCKS || set_count[0] < 2 || set_prb[0][0] != 1 || set_blocks[0][0] < 6) begin
      report_error("the spacing run needs a case of one set of at least 6 blocks of 1 PRB, then sets of 2 PRBs, alike on every port");
    end else begin
      first = 1;
      last = first + 2 * ((set_blocks[0][0] - 1 - first) / 2);
      span = first_pair_cycle[last] - first_pair_cycle[first];
      $display("FIGURE small_block_cycles_1prb %0.3f", real'(span) / real'(last - first));
      $display("1-PRB blocks %0d to %0d: first pairs at cycles %0d to %0d", first, last, first_pair_cycle[first], first_pair_cycle[last]);
      if (span > 7 * (last - first)) begin
        report_error($sformatf("1-PRB blocks start %0.3f cycles apart on average, more than 7", real'(span) / real'(last - first)));
      end

      previous = set_blocks[0][0];
      runs = 0;
      span = 0;
      longest = 0;
      for (int set = 1; set < set_count[0]; set++) begin
        if (set_prb[0][set] != 2) begin
          report_error($sformatf("set %0d of the spacing case has %0d PRBs, not 2", set, set_prb[0][set]));
        end
        for (int block = previous + 1; block < previous + set_blocks[0][set]; block++) begin
          interval = first_pair_cycle[block] - first_pair_cycle[block - 1];
          span = span + interval;
          runs++;
          if (interval > longest) longest = interval;
          if (interval > 12) begin
            report_error($sformatf("2-PRB block %0d starts %0d cycles after block %0d of its set, more than 12", block, interval,
                                   block - 1));
          end
        end
        previous = previous + set_blocks[0][set];
      end
      if (runs == 0) report_error("the spacing case has no two 2-PRB blocks in one set");
      else $display("FIGURE small_block_cycles_2prb %0.3f", real'(span) / real'(runs));
      $display("2-PRB blocks: %0d intervals within their sets, longest %0d cycles", runs, longest);
    end
  endtask

  // The sets case, then after a core reset the small case with its block starts
  task automatic test_sets();
    test_gapless("sets", 1'b1);
    restart_with_case("small");
    check_consecutive = 1'b1;
    start_gapless(1'b0);
    wait_traffic(1);
    check_counters(1);
    check_spacing();
  endtask

  task automatic test_stalls();
    load_case(case_name == "" ? "sizes" : case_name);
    bring_up();
    load_table();
    set_run(1'b1);
    sources_clear();
    for (int s = 0; s < STREAMS; s++) begin
      stream_setting(s, random_range(0, 400), random_range(10, 60), random_range(1, 24));
      $display("Stream %0d: start after %0d cycles, gaps in %0d%% of beats, up to %0d cycles", s, source_start_delay[s][0],
               source_gap_percent[s][0], source_gap_max[s][0]);
    end
    output_limit = expected_length;
    sources_start();
    wait_traffic(1);
    check_counters(1);
  endtask

  // Estimates ahead: the bins of each set wait until its estimates are in. The set before the first set of a
  // later pass is the last set of the pass before.
  task automatic order_estimates_ahead(input int port, input int pass);
    int previous;
    for (int set = 0; set < set_count[port]; set++) begin
      previous = (set > 0) ? set_prb[port][set - 1] : set_prb[port][set_count[port] - 1];
      if (set == 0 && pass == 0) source_start_delay[port][pass] = 1 + 6 * set_prb[port][0] + 40;
      else if (set == 0) source_start_delay[port][pass] = 3 * previous + 6 * set_prb[port][0] + 80;
      else source_pause[port][pass][set_bin_start[port][set]] = 3 * previous + 6 * set_prb[port][set] + 80;
    end
  endtask

  // Bins ahead: each set's header waits until the bins of that set fill the buffer
  task automatic order_bins_ahead(input int port, input int pass);
    int previous;
    int delay;
    for (int set = 0; set < set_count[port]; set++) begin
      previous = (set > 0) ? set - 1 : set_count[port] - 1;
      delay = (set_blocks[port][set] > 1 ? 2 : 1) * 6 * set_prb[port][set] + 100;
      if (set > 0 || pass > 0) delay = delay + set_blocks[port][previous] * 6 * set_prb[port][previous];
      if (set == 0) source_start_delay[4 + port][pass] = delay;
      else source_pause[4 + port][pass][set_est_start[port][set]] = delay;
    end
  endtask

  task automatic test_order();
    string pattern;
    load_case(case_name == "" ? "sets" : case_name);
    if (!sets_parsed) report_error("the case's set headers cannot be parsed, so the orders cannot be placed");
    bring_up();
    load_table();
    set_run(1'b1);
    sources_clear();
    for (int pass = 0; pass < MAX_PASSES; pass++) begin
      pattern = "";
      for (int s = 0; s < STREAMS; s++) begin
        source_gap_percent[s][pass] = (pass == 3) ? 10 : 0;
        source_gap_max[s][pass] = 4;
      end
      for (int port = 0; port < 4; port++) begin
        if (pass == 0 || (pass == 2 && port % 2 == 0) || (pass == 3 && port % 2 == 1)) begin
          order_estimates_ahead(port, pass);
          pattern = {pattern, " estimates-ahead"};
        end else begin
          order_bins_ahead(port, pass);
          pattern = {pattern, " bins-ahead"};
        end
      end
      $display("Pass %0d, ports 0 to 3:%s", pass, pattern);
    end
    output_limit = MAX_PASSES * expected_length;
    source_pass_limit = MAX_PASSES;
    sources_start();
    wait_traffic(MAX_PASSES);
    check_counters(MAX_PASSES);
  endtask

  task automatic check_late(input int port, input int block, input int hold);
    int prb;
    int first;
    int quarter;
    int accept;
    prb = set_prb[port][0];
    first = pair_index(block, 0);
    quarter = pair_index(block, 3 * prb);
    accept = source_watch_cycle[port];
    if (first < 0 || quarter < 0 || accept < 0) begin
      report_error($sformatf("late beat of block %0d on port %0d not traced", block, port));
      return;
    end
    $display("Block %0d, port %0d held %0d cycles: last beat taken at cycle %0d, slot 0 out at %0d, slot %0d out at %0d",
             block, port, hold, accept, output_cycle[first], 3 * prb, output_cycle[quarter]);
    if (output_cycle[first] >= accept) report_error($sformatf("block %0d did not start before its late beat arrived", block));
    if (hold >= 300 && output_cycle[quarter - 1] >= accept) begin
      report_error($sformatf("block %0d did not issue slots 0 to %0d before its late beat arrived", block, 3 * prb - 1));
    end
    if (output_cycle[quarter] <= accept + PIPELINE_EDGES) begin
      report_error($sformatf("slot %0d of block %0d left at cycle %0d, before the late beat (cycle %0d) could reach it",
                             3 * prb, block, output_cycle[quarter], accept));
    end
  endtask

  task automatic test_late();
    int first_port;
    int second_port;
    int beats;
    load_case(case_name == "" ? "workload" : case_name);
    if (!sets_parsed || case_blocks < 12) report_error("the late run needs a parsed case of at least 12 blocks");
    bring_up();
    load_table();
    set_run(1'b1);
    start_gapless(1'b1);
    source_run = 1'b0;
    first_port = random_below(4);
    second_port = (first_port + 1 + random_below(3)) % 4;
    beats = 6 * set_prb[first_port][0];
    source_watch_index[first_port] = 4 * beats - 1;
    source_pause[first_port][0][4 * beats - 1] = 400;
    beats = 6 * set_prb[second_port][0];
    source_watch_index[second_port] = 11 * beats - 1;
    source_pause[second_port][0][11 * beats - 1] = 150;
    source_run = 1'b1;
    wait_traffic(1);
    check_late(first_port, 3, 400);
    check_late(second_port, 10, 150);
    check_counters(1);
    late_tails();
  endtask

  // Blocks are set 120 cycles apart, long enough for the previous block to leave. One port, changing every 8
  // blocks, takes the beat that completes the block's first M/4 + 1 beats at the block's set cycle. The other three
  // hold only their last four beats and send them 3 to 34 cycles after it, one cycle later each block, so the
  // tails step across the slots of the first half while the block is read.
  // New case after a core reset
  task automatic restart_with_case(string name);
    @(posedge clk);
    #(clk_period_ns * 0.4);
    clear_of_edges();
    rst_n = 1'b0;
    source_run = 1'b0;
    load_case(name);
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    release_core_reset();
    wait_core_ready();
    load_table();
  endtask

  localparam int TAIL_BEATS = 4;
  localparam int TAIL_PERIOD = 120;

  task automatic late_tails();
    int start;
    int starter;
    int first;
    int on_time;

    restart_with_case("tails");
    if (!blocks_mapped || case_blocks != 32) report_error("the tails case must hold 32 blocks, the same on every port");

    // Hold schedule
    sources_clear();
    output_limit = expected_length;
    start = cycle + 300;
    for (int block = 0; block < case_blocks; block++) begin
      starter = (block / 8) % 4;
      for (int port = 0; port < 4; port++) begin
        first = block_beat_start[port][block];
        if (port == starter) begin
          source_hold_until[port][first + 3 * block_prb[port][block]] = start + block * TAIL_PERIOD;
        end else begin
          first = first + 6 * block_prb[port][block] - TAIL_BEATS;
          source_hold_until[port][first] = start + block * TAIL_PERIOD + 3 + block % 32;
        end
      end
    end
    sources_start();
    wait_traffic(1);
    check_counters(1);

    on_time = 0;
    for (int block = 0; block < case_blocks; block++) begin
      starter = (block / 8) % 4;
      first = block_beat_start[starter][block] + 3 * block_prb[starter][block];
      if (source_taken[starter][0][first] == start + block * TAIL_PERIOD) begin
        on_time++;
      end else begin
        $display("Tails: beat M/4 of block %0d taken %0d cycles after its set cycle", block,
                 source_taken[starter][0][first] - start - block * TAIL_PERIOD);
      end
    end
    $display("Tails: beat M/4 taken at its set cycle in %0d of %0d blocks", on_time, case_blocks);
  endtask

  task automatic test_errors();
    logic [11:0] address;
    test_gapless("errors", 1'b0);
    for (int i = 0; i < 5; i++) begin
      address = ADDRESS_COUNT_BLOCKS + 12'(4 * i);
      ahb_write(address, 32'hFFFF_FFFF);
      ahb_read_check(address, 32'd0);
    end
    surplus_estimates();
  endtask

  // Every set of the sets case gets one estimate beat too many, a repeat of its last estimate that takes over its
  // tlast. The set must end at estimate M/2 and the surplus beat must be dropped before the next header is read,
  // so the output stays that of the case and COUNT_EST_LENGTH counts each port's set once.
  task automatic surplus_estimates();
    logic [64:0] beats [$];
    int final_beat;
    int sets;

    restart_with_case("sets");
    if (!sets_parsed) report_error("the sets case cannot be parsed, so its surplus beats cannot be placed");

    // Surplus beats
    sets = 0;
    for (int port = 0; port < 4; port++) begin
      beats.delete();
      for (int set = 0; set < set_count[port]; set++) begin
        final_beat = set_est_start[port][set] + 6 * set_prb[port][set];
        for (int i = set_est_start[port][set]; i < final_beat; i++) beats.push_back(stream_beats[4 + port][i]);
        beats.push_back({1'b0, stream_beats[4 + port][final_beat][63:0]});
        beats.push_back({1'b1, stream_beats[4 + port][final_beat][63:0]});
        sets++;
      end
      for (int i = 0; i < beats.size(); i++) stream_beats[4 + port][i] = beats[i];
      stream_length[4 + port] = beats.size();
    end
    case_counts[12] = case_counts[12] + 32'(sets);
    $display("Surplus estimate beat after each of %0d sets", sets);

    start_gapless(1'b0);
    wait_traffic(1);
    check_counters(1);
  endtask

  // Starts traffic, then resets the core once at its minimum length and once for longer
  task automatic test_reset_core();
    int word;
    int target;
    real release_time;
    logic [63:0] scratch;
    load_case(case_name == "" ? "sets" : case_name);
    bring_up();
    load_table();
    set_run(1'b1);
    start_gapless(1'b0);
    word = random_below(TABLE_WORDS);

    // Minimum-length reset in mid-traffic, with a table read in the first cycle after it
    target = random_range(50, expected_length / 2);
    wait (output_count >= target);
    #(clk_period_ns * (0.1 + 0.8 * real'(random_below(1000)) / 1000.0));
    clear_of_edges();
    $display("Core reset of %0d cycles after pair %0d", CORE_RESET_CYCLES, output_count);
    rst_n = 1'b0;
    release_time = $realtime + CORE_RESET_CYCLES * clk_period_ns;
    fork
      begin
        #(CORE_RESET_CYCLES * clk_period_ns);
        rst_n = 1'b1;
      end
      begin
        @(posedge hclk);
        while (!($realtime + hclk_period_ns < release_time && release_time <= $realtime + 2.0 * hclk_period_ns)) @(posedge hclk);
        ahb_queue.delete();
        ahb_queue.push_back(ahb_transfer(1'b0, table_low(word), table_words[word][31:0], RESPONSE_ANY));
        ahb_execute();
        $display("Table read in the first hclk cycle after the core reset: %s", ahb_queue[0].error ? "ERROR" : "OKAY");
      end
    join
    wait_core_ready();
    ahb_read_check(table_low(word), table_words[word][31:0]);
    ahb_read_check(table_high(word), table_words[word][63:32]);

    // Longer reset: core and table transfers get ERROR, fabric registers are served
    target = random_range(50, expected_length / 2);
    wait (output_count >= target);
    @(posedge clk);
    #(clk_period_ns * 0.4);
    clear_of_edges();
    $display("Long core reset after pair %0d", output_count);
    rst_n = 1'b0;
    wait_core_reset_seen();
    scratch = ~table_words[word];
    ahb_read_check(table_low(word), table_words[word][31:0], RESPONSE_ERROR);
    ahb_write(table_low(word), scratch[31:0], RESPONSE_ERROR);
    ahb_write(table_high(word), scratch[63:32], RESPONSE_ERROR);
    ahb_read_check(ADDRESS_COUNT_BLOCKS, 32'd0, RESPONSE_ERROR);
    ahb_write(ADDRESS_COUNT_BLOCKS, 32'd0, RESPONSE_ERROR);
    ahb_read_check(ADDRESS_CTRL, 32'd1);
    ahb_read_check(ADDRESS_ID, ID_VALUE);
    release_core_reset();
    wait_core_ready();
    ahb_read_check(table_low(word), table_words[word][31:0]);
    ahb_read_check(table_high(word), table_words[word][63:32]);

    wait_traffic(1);
    check_counters(1);
  endtask

  task automatic test_reset_fabric();
    int word;
    int target;
    logic [31:0] low;
    logic [31:0] high;
    logic [31:0] data;
    logic error;
    logic [63:0] value;
    load_case(case_name == "" ? "sets" : case_name);
    word = free_table_word();
    if (word < 0) report_error("every table word is used by a set of the case");
    bring_up();
    load_table();
    set_run(1'b1);
    start_gapless(1'b0);

    // Reset during a core-register read, then a write placed while hresetn is low
    target = random_range(100, expected_length / 3);
    wait (output_count >= target);
    fork
      begin
        ahb_queue.delete();
        ahb_queue.push_back(ahb_transfer(1'b0, ADDRESS_COUNT_BLOCKS, 32'd0, RESPONSE_ANY));
        ahb_execute();
        if (!ahb_queue[0].aborted) report_error("the COUNT_BLOCKS read finished before hresetn fell");
      end
      begin
        // Fall between edges in a wait state of the read, where hreadyout is low
        do begin
          @(posedge hclk);
          #(hclk_period_ns * 0.3);
        end while (hreadyout);
        clear_of_edges();
        hresetn = 1'b0;
        run_stop_cycle = cycle;
        run_stop_active = 1'b1;
        $display("Fabric reset in mid-access after pair %0d", output_count);
      end
    join
    #(EDGE_SKEW_NS);
    hsel = 1'b1;
    haddr = ADDRESS_CTRL;
    htrans = TRANS_NONSEQ;
    hwrite = 1'b1;
    hsize = 3'd2;
    ahb_idle_write_data = 32'h0000_0001;
    ahb_release_at_start = 1'b1;
    ahb_queue.delete();
    ahb_queue.push_back(ahb_transfer(1'b0, ADDRESS_CTRL, 32'd0, RESPONSE_OKAY));
    ahb_execute();
    ahb_idle_write_data = 32'hFFFF_FFFF;

    // No block starts while RUN is 0
    repeat (1500) @(posedge clk);
    ahb_read_check(ADDRESS_STATUS, 32'd0);
    ahb_read(ADDRESS_COUNT_BLOCKS, data, error);
    if (error || data != 32'(tlast_count)) begin
      report_error($sformatf("COUNT_BLOCKS reads 0x%08h (hresp %0d) with %0d blocks sent", data, error, tlast_count));
    end
    run_stop_active = 1'b0;

    // Reset during a table write, then RUN written in the first cycle after it
    low = 32'hA5A5_0000 + 32'(word);
    high = 32'h5A5A_0000 + 32'(word);
    fork
      begin
        ahb_queue.delete();
        ahb_queue.push_back(ahb_transfer(1'b1, table_low(word), low, RESPONSE_OKAY));
        ahb_queue.push_back(ahb_transfer(1'b1, table_high(word), high, RESPONSE_ANY));
        ahb_execute();
      end
      begin
        repeat (3 + random_below(3)) @(posedge hclk);
        #(EDGE_SKEW_NS);
        hresetn = 1'b0;
        @(posedge hclk);
        $display("Fabric reset during a table write after pair %0d", output_count);
        ahb_release_at_start = 1'b1;
      end
    join
    ahb_write(ADDRESS_CTRL, 32'd1);
    ahb_read_check(ADDRESS_CTRL, 32'd1);
    ahb_read(table_low(word), low, error);
    ahb_read(table_high(word), high, error);
    value = {high, low};
    if (value != table_words[word] && value != {32'h5A5A_0000 + 32'(word), 32'hA5A5_0000 + 32'(word)}) begin
      report_error($sformatf("table word %0d reads %016h after a reset during its write", word, value));
    end

    // The holding register was cleared by the reset
    ahb_write(table_high(word), 32'h1234_5678);
    ahb_read_check(table_low(word), 32'd0);
    ahb_read_check(table_high(word), 32'h1234_5678);

    wait_traffic(1);
    check_counters(1);
  endtask

  // Random reads while the traffic runs, until a reset ends one
  bit background_stop;
  bit background_busy;

  task automatic background_accesses();
    int word;
    int kind;
    background_busy = 1'b1;
    while (!background_stop) begin
      kind = random_below(4);
      word = random_below(TABLE_WORDS);
      ahb_queue.delete();
      case (kind)
        0: ahb_queue.push_back(ahb_transfer(1'b0, table_low(word), table_words[word][31:0], RESPONSE_ANY));
        1: ahb_queue.push_back(ahb_transfer(1'b0, table_high(word), table_words[word][63:32], RESPONSE_ANY));
        2: ahb_queue.push_back(ahb_other(random_below(4)));
        default: ahb_queue.push_back(ahb_transfer(1'b0, ADDRESS_ID, ID_VALUE, RESPONSE_ANY));
      endcase
      ahb_queue[0].idle_before = random_below(3);
      ahb_execute();
    end
    background_busy = 1'b0;
  endtask

  task automatic both_resets();
    background_stop = 1'b1;
    #(clk_period_ns * (0.1 + 0.8 * real'(random_below(1000)) / 1000.0));
    clear_of_edges();
    $display("Both resets after pair %0d", output_count);
    rst_n = 1'b0;
    hresetn = 1'b0;
    fork
      begin
        #(CORE_RESET_CYCLES * clk_period_ns);
        rst_n = 1'b1;
      end
      begin
        @(posedge hclk);
        wait (!background_busy);
        ahb_release_at_start = 1'b1;
        ahb_queue.delete();
        ahb_queue.push_back(ahb_transfer(1'b1, ADDRESS_CTRL, 32'd1, RESPONSE_OKAY));
        ahb_queue.push_back(ahb_transfer(1'b0, ADDRESS_CTRL, 32'd1, RESPONSE_OKAY));
        ahb_execute();
      end
    join
  endtask

  task automatic test_resets();
    int word;
    int duration;
    logic [31:0] blocks;
    load_case(case_name == "" ? "sets" : case_name);
    bring_up();
    load_table();
    set_run(1'b1);
    sources_clear();
    for (int s = 0; s < STREAMS; s++) begin
      stream_setting(s, random_range(0, 100), random_range(0, 40), random_range(1, 12));
    end
    output_limit = expected_length;
    sources_start();

    // Both resets from random points of the traffic and the bus
    for (int round = 0; round < 3; round++) begin
      background_stop = 1'b0;
      fork
        background_accesses();
        begin
          repeat (random_range(100, 2500)) @(posedge clk);
          both_resets();
        end
      join
    end
    wait_traffic(1);
    check_counters(1);
    blocks = case_counts[9];
    source_run = 1'b0;

    // Length of a core-register read
    ahb_read_check(ADDRESS_COUNT_BLOCKS, blocks);
    duration = ahb_queue[0].waits + 1;
    $display("COUNT_BLOCKS read takes %0d hclk cycles", duration);

    // Fabric reset in each cycle of the read and of its handshake return
    for (int offset = 0; offset <= duration + 8; offset++) begin
      fork
        begin
          ahb_queue.delete();
          ahb_queue.push_back(ahb_transfer(1'b0, ADDRESS_COUNT_BLOCKS, blocks, RESPONSE_OKAY));
          ahb_execute();
        end
        begin
          @(posedge hclk);
          repeat (offset) @(posedge hclk);
          #(EDGE_SKEW_NS);
          hresetn = 1'b0;
          @(posedge hclk);
          ahb_release_at_start = 1'b1;
        end
      join
      ahb_queue.delete();
      ahb_queue.push_back(ahb_transfer(1'b0, ADDRESS_COUNT_BLOCKS, blocks, RESPONSE_OKAY));
      ahb_queue.push_back(ahb_transfer(1'b0, ADDRESS_CTRL, 32'd0, RESPONSE_OKAY));
      ahb_execute();
    end

    // Core reset in each cycle of a table read, then of a COUNT_BLOCKS read
    for (int kind = 0; kind < 2; kind++) begin
      for (int offset = 0; offset <= int'(real'(duration + 8) * hclk_period_ns / clk_period_ns); offset++) begin
        word = random_below(TABLE_WORDS);
        fork
          begin
            ahb_queue.delete();
            if (kind == 0) ahb_queue.push_back(ahb_transfer(1'b0, table_high(word), table_words[word][63:32], RESPONSE_ANY));
            else ahb_queue.push_back(ahb_transfer(1'b0, ADDRESS_COUNT_BLOCKS, blocks, RESPONSE_ANY));
            ahb_execute();
          end
          begin
            @(posedge hclk);
            @(posedge clk);
            #(clk_period_ns * (real'(offset) + 0.4));
            clear_of_edges();
            rst_n = 1'b0;
            #(CORE_RESET_CYCLES * clk_period_ns);
            rst_n = 1'b1;
          end
        join
        blocks = 32'd0;
        ahb_read_check(ADDRESS_CTRL, 32'd0);
        wait_core_ready();
        ahb_read_check(table_low(word), table_words[word][31:0]);
        ahb_read_check(ADDRESS_COUNT_BLOCKS, 32'd0);
      end
    end

    // Traffic after all of it
    set_run(1'b1);
    sources_clear();
    output_limit = expected_length;
    sources_start();
    wait_traffic(1);
    check_counters(1);
  endtask

  // Register map, table, pipelining, wait states and error responses
  task automatic test_ahb();
    ahb_transfer_t transfer;
    logic [63:0] shadow [TABLE_WORDS];
    logic [31:0] status;
    logic error;
    int word;
    int kind;
    bit busy_seen;
    load_case(case_name == "" ? "sets" : case_name);
    bring_up();

    // Reset values
    ahb_read_check(ADDRESS_ID, ID_VALUE);
    ahb_read_check(ADDRESS_CTRL, 32'd0);
    ahb_read_check(ADDRESS_STATUS, 32'd0);
    for (int i = 0; i < 5; i++) ahb_read_check(ADDRESS_COUNT_BLOCKS + 12'(4 * i), 32'd0);

    // Read-only registers and CTRL bits
    ahb_write(ADDRESS_ID, 32'hFFFF_FFFF);
    ahb_read_check(ADDRESS_ID, ID_VALUE);
    ahb_write(ADDRESS_STATUS, 32'hFFFF_FFFF);
    ahb_read_check(ADDRESS_STATUS, 32'd0);
    ahb_write(ADDRESS_CTRL, 32'hFFFF_FFFF);
    ahb_read_check(ADDRESS_CTRL, 32'd1);
    ahb_write(ADDRESS_CTRL, 32'hFFFF_FFFE);
    ahb_read_check(ADDRESS_CTRL, 32'd0);

    // Table load and read-back, pipelined
    load_table();
    check_table();
    for (int i = 0; i < TABLE_WORDS; i++) shadow[i] = table_words[i];

    // ERROR responses, with no effect
    ahb_read_check(12'h00C, 32'd0, RESPONSE_ERROR);
    ahb_write(12'h00C, 32'd1, RESPONSE_ERROR);
    ahb_read_check(12'h024, 32'd0, RESPONSE_ERROR);
    ahb_write(12'h400, 32'd1, RESPONSE_ERROR);
    ahb_read_check(12'h7FC, 32'd0, RESPONSE_ERROR);
    ahb_write(12'h005, 32'd1, RESPONSE_ERROR);
    ahb_write(12'h006, 32'd1, RESPONSE_ERROR);
    ahb_read_check(12'h803, 32'd0, RESPONSE_ERROR);
    ahb_write(table_low(7) + 12'd2, 32'hFFFF_FFFF, RESPONSE_ERROR);
    for (int size = 0; size < 8; size++) begin
      if (size == 2) continue;
      transfer = ahb_transfer(1'b1, ADDRESS_CTRL, 32'd1, RESPONSE_ERROR);
      transfer.size = 3'(size);
      ahb_single(transfer, error, status);
      transfer = ahb_transfer(1'b0, ADDRESS_ID, ID_VALUE, RESPONSE_ERROR);
      transfer.size = 3'(size);
      ahb_single(transfer, error, status);
      transfer = ahb_transfer(1'b1, table_high(9), 32'hFFFF_FFFF, RESPONSE_ERROR);
      transfer.size = 3'(size);
      ahb_single(transfer, error, status);
    end
    ahb_read_check(ADDRESS_CTRL, 32'd0);
    ahb_read_check(table_low(7), shadow[7][31:0]);
    ahb_read_check(table_high(9), shadow[9][63:32]);

    // IDLE with hsel high and BUSY are ignored
    ahb_queue.delete();
    transfer = ahb_transfer(1'b0, ADDRESS_CTRL, 32'd0, RESPONSE_OKAY);
    transfer.idle_before = 3;
    transfer.junk_idle = 1'b1;
    ahb_queue.push_back(transfer);
    transfer = ahb_transfer(1'b1, ADDRESS_CTRL, 32'd1, RESPONSE_OKAY);
    transfer.trans = TRANS_IDLE;
    ahb_queue.push_back(transfer);
    transfer.trans = TRANS_BUSY;
    ahb_queue.push_back(transfer);
    ahb_queue.push_back(ahb_transfer(1'b0, ADDRESS_CTRL, 32'd0, RESPONSE_OKAY));
    ahb_execute();

    // Holding register: a low half alone changes nothing, a high half takes the held low half
    ahb_write(table_low(20), 32'h1111_0000);
    ahb_write(table_high(20), 32'h2222_0000);
    ahb_write(table_high(21), 32'h3333_0000);
    ahb_write(table_low(22), 32'h4444_0000);
    ahb_read_check(table_low(20), 32'h1111_0000);
    ahb_read_check(table_high(20), 32'h2222_0000);
    ahb_read_check(table_low(21), 32'h1111_0000);
    ahb_read_check(table_high(21), 32'h3333_0000);
    ahb_read_check(table_low(22), shadow[22][31:0]);
    ahb_read_check(table_high(22), shadow[22][63:32]);
    shadow[20] = 64'h2222_0000_1111_0000;
    shadow[21] = 64'h3333_0000_1111_0000;

    // Random pipelined mix: another slave with wait states, bursts, errors
    ahb_queue.delete();
    for (int i = 0; i < 300; i++) begin
      kind = random_below(9);
      word = random_below(TABLE_WORDS);
      case (kind)
        0: transfer = ahb_transfer(1'b0, table_low(word), shadow[word][31:0], RESPONSE_OKAY);
        1: transfer = ahb_transfer(1'b0, table_high(word), shadow[word][63:32], RESPONSE_OKAY);
        2: begin
          shadow[word] = {random_word(), random_word()};
          transfer = ahb_transfer(1'b1, table_low(word), shadow[word][31:0], RESPONSE_OKAY);
          ahb_queue.push_back(transfer);
          transfer = ahb_transfer(1'b1, table_high(word), shadow[word][63:32], RESPONSE_OKAY);
          transfer.trans = TRANS_SEQ;
        end
        3: transfer = ahb_other(random_below(6));
        4: transfer = ahb_transfer(1'b0, ADDRESS_ID, ID_VALUE, RESPONSE_OKAY);
        5: transfer = ahb_transfer(1'b0, ADDRESS_COUNT_BLOCKS + 12'(4 * random_below(5)), 32'd0, RESPONSE_OKAY);
        6: transfer = ahb_transfer(random_below(2) == 1, 12'h024 + 12'(4 * random_below(64)), 32'd0, RESPONSE_ERROR);
        7: begin
          transfer = ahb_transfer(1'b0, ADDRESS_STATUS, 32'd0, RESPONSE_OKAY);
          transfer.read_mask = 32'hFFFF_FFFD;
        end
        default: begin
          transfer = ahb_transfer(1'b0, table_low(word) + 12'(random_range(1, 3)), 32'd0, RESPONSE_ERROR);
        end
      endcase
      if (random_below(4) == 0 && transfer.trans != TRANS_SEQ) transfer.idle_before = random_range(1, 3);
      transfer.junk_idle = (random_below(2) == 1);
      ahb_queue.push_back(transfer);
    end
    ahb_execute();
    ahb_read_check(ADDRESS_CTRL, 32'd0);
    for (int i = 0; i < TABLE_WORDS; i++) begin
      if (shadow[i] != table_words[i]) begin
        ahb_read_check(table_low(i), shadow[i][31:0]);
        ahb_read_check(table_high(i), shadow[i][63:32]);
      end
    end

    // Traffic with table reads, register reads and other-slave transfers beside it
    load_table();
    set_run(1'b1);
    start_gapless(1'b0);
    busy_seen = 1'b0;
    while (output_count < expected_length) begin
      ahb_queue.delete();
      for (int i = 0; i < 16; i++) begin
        word = random_below(TABLE_WORDS);
        case (random_below(4))
          0: transfer = ahb_transfer(1'b0, table_low(word), table_words[word][31:0], RESPONSE_OKAY);
          1: transfer = ahb_transfer(1'b0, table_high(word), table_words[word][63:32], RESPONSE_OKAY);
          2: transfer = ahb_other(random_below(4));
          default: begin
            transfer = ahb_transfer(1'b0, ADDRESS_STATUS, 32'd0, RESPONSE_OKAY);
            transfer.read_mask = 32'hFFFF_FFFD;
          end
        endcase
        ahb_queue.push_back(transfer);
      end
      ahb_execute();
      if (cycle - last_progress_cycle > STALL_LIMIT) begin
        report_error($sformatf("output stopped at pair %0d of %0d", output_count, expected_length));
        finish_run();
      end
      for (int i = 0; i < ahb_queue.size(); i++) begin
        if (ahb_queue[i].address == ADDRESS_STATUS && ahb_queue[i].ours && ahb_queue[i].read_data[1]) busy_seen = 1'b1;
      end
    end
    if (!busy_seen) report_error("STATUS.BUSY never read as 1 while blocks were in flight");
    wait_traffic(1);
    check_counters(1);
    check_table();
    ahb_write(ADDRESS_COUNT_BLOCKS, 32'd0);
    ahb_read_check(ADDRESS_COUNT_BLOCKS, 32'd0);
  endtask

  // Design assertions
  // The design's registers start in any state, and its reset reaches every unit a few edges after
  // rst_n falls. Its assertions are therefore enabled only once the first core reset has had
  // CORE_RESET_CYCLES edges to go through.
  initial begin
    $assertoff(0, dut);
    wait (rst_n === 1'b0);
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    $asserton(0, dut);
  end

  // Watchdog
  initial begin
    wait (settings_ready);
    #(TIMEOUT_NS);
    report_error($sformatf("watchdog: the run did not end within %0.0f ns", TIMEOUT_NS));
    finish_run();
  end

  // Main sequence
  initial begin
    int hclk_skew_ps;
    rst_n = 1'b0;
    hresetn = 1'b0;
    error_count = 0;
    settings_ready = 1'b0;
    source_run = 1'b0;
    source_pass_limit = 1;
    background_stop = 1'b0;
    background_busy = 1'b0;
    sets_parsed = 1'b0;
    blocks_mapped = 1'b0;
    expected_length = 0;
    case_blocks = 0;
    for (int i = 0; i < MAX_BLOCKS; i++) first_pair_cycle[i] = -1;
    for (int i = 0; i < MAX_LINES; i++) output_cycle[i] = -1;
    for (int s = 0; s < STREAMS; s++) begin
      stream_length[s] = 0;
      source_watch_index[s] = -1;
      for (int pass = 0; pass < MAX_PASSES; pass++) begin
        for (int i = 0; i < MAX_LINES; i++) source_taken[s][pass][i] = -1;
      end
    end
    sources_clear();

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("case=%s", case_name)) case_name = "";
    if (!$value$plusargs("cases_dir=%s", cases_dir)) cases_dir = "tests/cases";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    ahb_trace = $test$plusargs("ahb_trace");
    if (!$value$plusargs("period_ns=%f", clk_period_ns)) clk_period_ns = 1.0;
    test_random = 32'h2545_F491 ^ (32'(seed) * 32'h9E37_79B9);
    if (test_random == 0) test_random = 32'h1;
    for (int i = 0; i < 4; i++) test_random = xorshift(test_random);

    // hclk is 2.5 ns with a random phase; runs other than the workload also skew it by up to 8 ps to sweep the phase
    hclk_skew_ps = (test_name == "workload") ? 0 : random_range(-8, 8);
    if (!$value$plusargs("hclk_ns=%f", hclk_period_ns)) hclk_period_ns = 2.5;
    hclk_period_ns = hclk_period_ns + real'(hclk_skew_ps) / 1000.0;
    hclk_phase_ns = hclk_period_ns * real'(random_below(1000)) / 1000.0;
    $display("Run %s, seed %0d, clk %0.3f ns, hclk %0.3f ns, hclk phase %0.3f ns", test_name, seed, clk_period_ns, hclk_period_ns,
             hclk_phase_ns);
    settings_ready = 1'b1;

    case (test_name)
      "workload": test_workload();
      "sizes": test_gapless("sizes", 1'b1);
      "stalls": test_stalls();
      "order": test_order();
      "sets": test_sets();
      "late": test_late();
      "errors": test_errors();
      "reset_core": test_reset_core();
      "reset_fabric": test_reset_fabric();
      "resets": test_resets();
      "ahb": test_ahb();
      "edges": test_gapless("edges", 1'b1);
      default: report_error($sformatf("unknown test %s", test_name));
    endcase

    check_idle_stretch(1'b1);
    $display("Pairs checked %0d, blocks %0d, cycles without a pair inside a block %0d, idle cycles checked %0d, simulated %0t",
             output_count, tlast_count, gaps_in_blocks, idle_cycles_checked, $time);

    // The resets applied are never shorter than their minimum lengths
    $display("Shortest resets: rst_n %0d clk edges, hresetn %0d hclk edges", core_reset_shortest, fabric_reset_shortest);
    if (core_reset_shortest < CORE_RESET_CYCLES) report_error("an rst_n pulse was shorter than its minimum length");
    if (fabric_reset_shortest < FABRIC_RESET_CYCLES) report_error("an hresetn pulse was shorter than its minimum length");
    finish_run();
  end

endmodule
