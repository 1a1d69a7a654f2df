// Intake of the bin and estimate streams of one port
//
// Bin beats are written in stream order into the two buffer sides, one block a side, and a
// side is written again only after its block has been read. The estimate stream carries one
// set at a time: its header is checked and taken once the previous set has been released, and
// the blocks bind to the loaded set by count as they are read. The readiness flags of a side
// count a beat only once it is in its SRAM and never while one of its writes is held. They take
// the side's state as it stands after each edge, so that a beat counts from the edge that writes
// it into its SRAM.
module eq_port_intake #(
  parameter int BINS_PER_PORT = 1024
) (
  input  logic            clk,
  input  logic            rst_n,

  // Streams
  input  logic            rx_bin_tvalid,
  output logic            bin_ready,
  input  logic [63:0]     rx_bin_tdata,
  input  logic            rx_bin_tlast,
  input  logic            rx_est_tvalid,
  output logic            est_ready,
  input  logic [63:0]     rx_est_tdata,
  input  logic            rx_est_tlast,

  // Writes
  output logic            bin_write_valid,
  output logic            bin_write_side,
  output logic [8:0]      bin_write_word,
  output logic [63:0]     bin_write_data,
  input  logic            bin_write_done,
  input  logic            bin_write_held,
  output logic            est_write_valid,
  output logic [8:0]      est_write_word,
  output logic [63:0]     est_write_data,
  input  logic            est_write_done,
  input  logic [1:0]      hold_pending,

  // Read side
  input  logic            release_valid,
  input  logic            release_side,
  output logic [1:0][9:0] side_length,
  output logic [1:0]      side_closed,
  output logic [1:0]      side_overlong,
  output logic [9:0]      est_length,
  output logic            set_loaded,

  // Spine
  output logic [1:0]      sp_side_first,
  output logic [1:0]      sp_side_full,
  output logic [6:0]      sp_set_prb,
  output logic [7:0]      sp_set_blocks,
  output logic [31:0]     sp_set_nvar,
  output logic [7:0]      sp_set_base,
  output logic            sp_count_est_length,
  output logic            sp_count_header
);

  localparam int WORDS = BINS_PER_PORT / 2;
  localparam int PRB_FIT = BINS_PER_PORT / 12;
  localparam int PRB_MAX = PRB_FIT > 80 ? 80 : PRB_FIT;

  // Input registers
  logic [64:0] bin_beat;
  logic        bin_valid;
  logic        bin_last;
  logic [63:0] bin_data;
  logic        bin_take;
  logic [64:0] est_beat;
  logic        est_valid;
  logic        est_last;
  logic [63:0] est_data;
  logic        est_take;

  eq_port_skid #(
    .WIDTH(65)
  ) u_bin_input (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_valid (rx_bin_tvalid),
    .in_ready (bin_ready),
    .in_data  ({rx_bin_tlast, rx_bin_tdata}),
    .out_valid(bin_valid),
    .out_data (bin_beat),
    .out_take (bin_take)
  );

  eq_port_skid #(
    .WIDTH(65)
  ) u_est_input (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_valid (rx_est_tvalid),
    .in_ready (est_ready),
    .in_data  ({rx_est_tlast, rx_est_tdata}),
    .out_valid(est_valid),
    .out_data (est_beat),
    .out_take (est_take)
  );

  assign bin_last = bin_beat[64];
  assign bin_data = bin_beat[63:0];
  assign est_last = est_beat[64];
  assign est_data = est_beat[63:0];

  // Bin blocks
  logic       write_side;
  logic       read_side;
  logic       dropping;
  logic [1:0] side_busy;
  logic [1:0] side_release;
  logic [1:0] side_write;
  logic [9:0] write_count;
  logic       write_blocked;
  logic       write_move;
  logic       write_closing;

  assign write_count = write_side ? side_length[1] : side_length[0];
  assign write_blocked = write_side ? (side_busy[1] & side_closed[1]) : (side_busy[0] & side_closed[0]);
  assign bin_write_valid = bin_valid & ~dropping & ~write_blocked;
  assign bin_write_side = write_side;
  assign bin_write_word = write_count[8:0];
  assign bin_write_data = bin_data;
  assign write_move = bin_write_valid & bin_write_done;
  assign write_closing = bin_last | (write_count == 10'(WORDS - 1));
  assign bin_take = bin_valid & (dropping | write_move);

  for (genvar side = 0; side < 2; side++) begin : gen_side
    logic       busy;
    logic       closed;
    logic       overlong;
    logic [9:0] length;

    assign side_release[side] = release_valid & (release_side == side);
    assign side_write[side] = write_move & (write_side == side);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        busy <= 1'b0;
        closed <= 1'b0;
        overlong <= 1'b0;
        length <= 10'd0;
      end else if (side_release[side]) begin
        busy <= 1'b0;
        closed <= 1'b0;
        overlong <= 1'b0;
        length <= 10'd0;
      end else if (side_write[side]) begin
        busy <= 1'b1;
        length <= write_count + 10'd1;
        if (write_closing) begin
          closed <= 1'b1;
          overlong <= ~bin_last;
        end
      end
    end

    assign side_busy[side] = busy;
    assign side_closed[side] = closed;
    assign side_overlong[side] = overlong;
    assign side_length[side] = length;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_side <= 1'b0;
      read_side <= 1'b0;
      dropping <= 1'b0;
    end else begin
      if (release_valid) begin
        read_side <= ~read_side;
      end

      // A block cut at the side's size drops its remaining beats up to tlast.
      if (write_move && write_closing) begin
        write_side <= ~write_side;
        dropping <= ~bin_last;
      end else if (dropping && bin_valid && bin_last) begin
        dropping <= 1'b0;
      end
    end
  end

  // Set header
  typedef enum logic [2:0] {
    SET_HEADER,
    SET_LOAD,
    SET_TAIL,
    SET_FULL,
    SET_SKIP
  } set_state_t;

  set_state_t set_state;
  logic [7:0] remaining;
  logic [7:0] set_quarter;
  logic [8:0] set_half;
  logic [6:0] header_prb;
  logic [7:0] header_blocks;
  logic       header_ok;
  logic       header_take;
  logic       est_move;
  logic [9:0] est_next;
  logic       set_release;

  assign header_prb = est_data[6:0];
  assign header_blocks = est_data[15:8];
  assign header_ok = (header_prb != 7'd0) && (header_prb <= 7'(PRB_MAX)) && (header_blocks != 8'd0);
  assign header_take = est_valid & (set_state == SET_HEADER);

  assign est_write_valid = est_valid & (set_state == SET_LOAD);
  assign est_write_word = est_length[8:0];
  assign est_write_data = est_data;
  assign est_move = est_write_valid & est_write_done;
  assign est_next = est_length + 10'd1;
  assign est_take = est_valid & ((set_state == SET_HEADER) | (set_state == SET_SKIP) | (set_state == SET_TAIL) | est_move);
  assign set_release = release_valid & (remaining == 8'd1);

  // Set load and release
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      set_state <= SET_HEADER;
      set_loaded <= 1'b0;
      remaining <= 8'd0;
      est_length <= 10'd0;
      sp_count_header <= 1'b0;
      sp_count_est_length <= 1'b0;
    end else begin
      sp_count_header <= 1'b0;
      sp_count_est_length <= 1'b0;

      if (release_valid) begin
        remaining <= remaining - 8'd1;
      end

      case (set_state)
        SET_HEADER: begin
          if (est_valid && header_ok) begin
            remaining <= header_blocks;
            est_length <= 10'd0;
            if (est_last) begin
              set_state <= SET_FULL;
              set_loaded <= 1'b1;
              sp_count_est_length <= 1'b1;
            end else begin
              set_state <= SET_LOAD;
            end
          end else if (est_valid) begin
            sp_count_header <= 1'b1;
            if (!est_last) begin
              set_state <= SET_SKIP;
            end
          end
        end

        SET_LOAD: begin
          if (est_move) begin
            est_length <= est_next;
            if (est_last) begin
              set_state <= SET_FULL;
              set_loaded <= 1'b1;
              sp_count_est_length <= est_next != {1'b0, set_half};
            end else if (est_next == {1'b0, set_half}) begin
              set_state <= SET_TAIL;
              set_loaded <= 1'b1;
              sp_count_est_length <= 1'b1;
            end
          end
        end

        // The set is complete and its surplus beats are dropped up to tlast.
        SET_TAIL: begin
          if (set_release) begin
            set_loaded <= 1'b0;
            if (est_valid && est_last) begin
              set_state <= SET_HEADER;
            end else begin
              set_state <= SET_SKIP;
            end
          end else if (est_valid && est_last) begin
            set_state <= SET_FULL;
          end
        end

        SET_FULL: begin
          if (set_release) begin
            set_loaded <= 1'b0;
            set_state <= SET_HEADER;
          end
        end

        default: begin
          if (est_valid && est_last) begin
            set_state <= SET_HEADER;
          end
        end
      endcase
    end
  end

  // Set parameters
  always_ff @(posedge clk) begin
    if (header_take && header_ok) begin
      sp_set_prb <= header_prb;
      sp_set_blocks <= header_blocks;
      sp_set_nvar <= est_data[47:16];
      sp_set_base <= est_data[55:48];
      set_quarter <= {header_prb, 1'b0} + {1'b0, header_prb};
      set_half <= {header_prb, 2'b00} + {1'b0, header_prb, 1'b0};
    end
  end

  // Side readiness
  // Each flag is loaded with the side's state after the edge: a write of this cycle counts when it
  // goes straight into its SRAM, and a write that goes to a hold register keeps the flags low.
  for (genvar side = 0; side < 2; side++) begin : gen_flag
    logic bound;
    logic keep;
    logic written;
    logic closed_after;
    logic prefix_after;
    logic held_after;
    logic first;
    logic full;

    assign bound = set_loaded & ((read_side == side) | (remaining > 8'd1));
    assign written = side_write[side];
    assign keep = (side_busy[side] | written) & ~side_release[side] & bound;
    assign closed_after = side_closed[side] | (written & write_closing);
    assign prefix_after = closed_after | (side_length[side] > {2'b00, set_quarter})
                        | (written & (write_count >= {2'b00, set_quarter}));
    assign held_after = hold_pending[side] | (written & bin_write_held);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        first <= 1'b0;
        full <= 1'b0;
      end else begin
        first <= keep & (first | (prefix_after & ~held_after));
        full <= keep & closed_after & ~held_after;
      end
    end

    assign sp_side_first[side] = first;
    assign sp_side_full[side] = full;
  end

  // Release order
  always @(posedge clk) begin
    if (rst_n) begin
      release_order: assert (!release_valid || (set_loaded && release_side == read_side));
    end
  end

endmodule
