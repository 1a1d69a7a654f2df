// Lock-step sequencer of the four port partitions. It captures each partition's side flags and
// set parameters and starts a block on the expected side in the cycle in which all four captured
// flags show that every port can start it; the set's terms of that decision are decoded a cycle
// ahead. Slots 0 to M/4 - 1 follow at one a cycle, slot M/4 onward waits for all four sides to be
// full, and the next block can start in the cycle after the last slot.
module eq_seq (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 run,
  input  logic                 block_done,

  // partition status, one entry per port
  input  logic [3:0][1:0]      side_first,
  input  logic [3:0][1:0]      side_full,
  input  logic [3:0]           set_valid,
  input  logic [3:0][6:0]      set_prb,
  input  logic [3:0][7:0]      set_blocks,
  input  logic [3:0][7:0]      set_base,
  input  logic [31:0]          set_nvar,

  // slot command, shared by the partitions and the metadata delay line
  output logic                 cmd_valid,
  output eq_pkg::eq_meta_t     cmd_meta,

  output logic                 mismatch,
  output logic                 busy
);

  localparam logic [3:0] SIDE_HOLD = 4'd8;

  // boundary capture
  logic [3:0][1:0] first_in;
  logic [3:0][1:0] full_in;
  logic [3:0]      valid_in;
  logic [3:0][6:0] prb_in;
  logic [3:0][7:0] blocks_in;
  logic [3:0][7:0] base_in;
  logic [31:0]     nvar_in;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_in <= '0;
      full_in  <= '0;
      valid_in <= '0;
    end else begin
      first_in <= side_first;
      full_in  <= side_full;
      valid_in <= set_valid;
    end
  end

  always_ff @(posedge clk) begin
    prb_in    <= set_prb;
    blocks_in <= set_blocks;
    base_in   <= set_base;
    nvar_in   <= set_nvar;
  end

  // decode
  logic [1:0] ready;
  logic [1:0] ready_set;
  logic [1:0] full;
  logic [6:0] next_prb;
  logic [7:0] next_base;
  logic [31:0] next_nvar;
  logic [7:0] next_quarter;
  logic [8:0] next_half;
  logic       next_mismatch;
  logic       differ;

  always_comb begin
    differ = 1'b0;
    for (int port = 1; port < 4; port++) begin
      differ = differ
            || prb_in[port] != prb_in[0]
            || blocks_in[port] != blocks_in[0]
            || base_in[port] != base_in[0];
    end
  end

  // A side is ready in the cycle in which every captured first flag is high, so that the flags
  // pass through one register between the partitions and the issue. The other terms come from the
  // previous cycle's captures. A first flag rises at the earliest one cycle after its port's set is
  // loaded, a full flag never before its side's first flag, and both fall together when the side
  // is released and stay low for several cycles, so a registered term never belongs to another
  // block than the flags it qualifies. A block of ports that disagree starts one cycle after the
  // last full flag is captured.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_set <= 2'b00;
      full      <= 2'b00;
    end else begin
      for (int side = 0; side < 2; side++) begin
        full[side]  <= full_in[0][side]
                    && full_in[1][side]
                    && full_in[2][side]
                    && full_in[3][side];

        // Ports that disagree judged their first quarter by their own PRB, so such a block
        // waits until every port holds all of it.
        ready_set[side] <= run
                        && (&valid_in)
                        && (!differ
                            || full_in[0][side]
                            && full_in[1][side]
                            && full_in[2][side]
                            && full_in[3][side]);
      end
    end
  end

  always_comb begin
    for (int side = 0; side < 2; side++) begin
      ready[side] = ready_set[side]
                 && first_in[0][side]
                 && first_in[1][side]
                 && first_in[2][side]
                 && first_in[3][side];
    end
  end

  always_ff @(posedge clk) begin
    next_prb      <= prb_in[0];
    next_base     <= base_in[0];
    next_nvar     <= nvar_in;
    next_quarter  <= {prb_in[0], 1'b0} + {1'b0, prb_in[0]};
    next_half     <= {prb_in[0], 2'b00} + {1'b0, prb_in[0], 1'b0};
    next_mismatch <= differ;
  end

  // issue
  logic       active;
  logic       side;
  logic       expected_side;
  logic [8:0] slot;
  logic [8:0] slot_after;
  logic [7:0] quarter;
  logic [8:0] half;
  logic       need_full;
  logic [1:0][3:0] side_hold;
  logic       begin_block;
  logic       issue;
  logic       last;
  logic       cmd_last;
  logic [8:0] cmd_slot;
  logic [6:0] cmd_prb;
  logic [31:0] cmd_nvar;
  logic [7:0] cmd_base;

  assign begin_block = !active && ready[expected_side] && side_hold[expected_side] == 4'd0;
  assign issue       = active && (!need_full || full[side]);
  assign last        = slot_after == half;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active        <= 1'b0;
      expected_side <= 1'b0;
      cmd_valid     <= 1'b0;
      cmd_last      <= 1'b0;
      mismatch      <= 1'b0;
    end else begin
      cmd_valid     <= begin_block || issue;
      cmd_last      <= issue && last;
      mismatch      <= begin_block && next_mismatch;
      if (begin_block) begin
        active        <= 1'b1;
        expected_side <= !expected_side;
      end else if (issue && last) begin
        active <= 1'b0;
      end
    end
  end

  // Each side stays closed for 8 cycles after its last slot, as the interface's stream rules give.
  // Its flags fall back through the partition and the input stage within that time.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      side_hold <= '0;
    end else begin
      for (int index = 0; index < 2; index++) begin
        if (issue && last && side == index[0]) begin
          side_hold[index] <= SIDE_HOLD;
        end else if (side_hold[index] != 4'd0) begin
          side_hold[index] <= side_hold[index] - 4'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (begin_block) begin
      side       <= expected_side;
      quarter    <= next_quarter;
      half       <= next_half;
      slot       <= 9'd1;
      slot_after <= 9'd2;
      need_full  <= 1'b0;
      cmd_slot   <= 9'd0;
      cmd_prb    <= next_prb;
      cmd_nvar   <= next_nvar;
      cmd_base   <= next_base;
    end else if (issue) begin
      slot       <= slot_after;
      slot_after <= slot_after + 9'd1;
      need_full  <= need_full || slot_after == {1'b0, quarter};
      cmd_slot   <= slot;
    end
  end

  assign cmd_meta.last = cmd_last;
  assign cmd_meta.base = cmd_base;
  assign cmd_meta.nvar = cmd_nvar;
  assign cmd_meta.prb  = cmd_prb;
  assign cmd_meta.slot = cmd_slot;

  // blocks in flight
  logic [2:0] in_flight;
  logic [2:0] in_flight_next;

  assign in_flight_next = in_flight + {2'd0, begin_block} - {2'd0, block_done};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight <= 3'd0;
      busy      <= 1'b0;
    end else begin
      in_flight <= in_flight_next;
      busy      <= in_flight_next != 3'd0;
    end
  end

endmodule
