// Bin and estimate buffers with their write holds
//
// Eight SRAMs hold the two bin sides (side s is banks 4s to 4s + 3) and four the estimate set,
// word w of a block or set in bank w mod 4 at row w >> 2. A read always has its bank. A bin write
// that meets a read of its bank moves into that bank's hold register and is written in the next
// cycle in which the bank is not read, and the write stage stalls only while that hold is still
// full. Beat 0 of every block and set is also kept in a register for slot 0.
module eq_port_buffer (
  input  logic                  clk,
  input  logic                  rst_n,

  // Reads
  input  logic [1:0][3:0]       bin_read_select,
  input  logic [3:0]            est_read_select,
  input  logic [6:0]            read_row,
  output logic [1:0][3:0][63:0] bin_read_data,
  output logic [3:0][63:0]      est_read_data,

  // Writes
  input  logic                  bin_write_valid,
  input  logic                  bin_write_side,
  input  logic [8:0]            bin_write_word,
  input  logic [63:0]           bin_write_data,
  output logic                  bin_write_done,
  output logic                  bin_write_held,
  input  logic                  est_write_valid,
  input  logic [8:0]            est_write_word,
  input  logic [63:0]           est_write_data,
  output logic                  est_write_done,
  output logic [1:0]            hold_pending,

  // Beat 0
  output logic [1:0][63:0]      bin_first_word,
  output logic [63:0]           est_first_word,

  // Written state, for the hazard checks only
  input  logic [1:0][9:0]       side_length,
  input  logic [1:0]            side_closed,
  input  logic                  set_loaded
);

  // Bin bank arbitration and holds
  logic [3:0]       write_here;
  logic [3:0]       write_direct;
  logic [3:0]       write_hold;
  logic [3:0]       hold_valid;
  logic [3:0]       hold_side;
  logic [3:0]       hold_drain;
  logic [3:0][6:0]  hold_row;
  logic [3:0][63:0] hold_data;

  for (genvar bank = 0; bank < 4; bank++) begin : gen_hold
    logic        hold_read;
    logic        write_read;
    logic        valid;
    logic        side;
    logic [6:0]  row;
    logic [63:0] data;

    assign hold_read = side ? bin_read_select[1][bank] : bin_read_select[0][bank];
    assign write_read = bin_write_side ? bin_read_select[1][bank] : bin_read_select[0][bank];
    assign write_here[bank] = bin_write_valid & (bin_write_word[1:0] == bank);
    assign hold_drain[bank] = valid & ~hold_read;
    assign write_direct[bank] = write_here[bank] & ~write_read & ~(hold_drain[bank] & (side == bin_write_side));
    assign write_hold[bank] = write_here[bank] & ~write_direct[bank] & (~valid | hold_drain[bank]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid <= 1'b0;
        side <= 1'b0;
      end else if (write_hold[bank]) begin
        valid <= 1'b1;
        side <= bin_write_side;
      end else if (hold_drain[bank]) begin
        valid <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (write_hold[bank]) begin
        row <= bin_write_word[8:2];
        data <= bin_write_data;
      end
    end

    assign hold_valid[bank] = valid;
    assign hold_side[bank] = side;
    assign hold_row[bank] = row;
    assign hold_data[bank] = data;

    // Hazards
    always @(posedge clk) begin
      if (rst_n) begin
        hold_overwritten: assert (!(write_hold[bank] && valid && !hold_drain[bank]));
      end
    end
  end

  assign bin_write_done = |(write_direct | write_hold);
  assign bin_write_held = |write_hold;
  assign hold_pending[0] = |(hold_valid & ~hold_side);
  assign hold_pending[1] = |(hold_valid & hold_side);

  // Bin memories
  for (genvar side = 0; side < 2; side++) begin : gen_side
    for (genvar bank = 0; bank < 4; bank++) begin : gen_bank
      logic        read_here;
      logic        hold_here;
      logic        write_mine;
      logic        enable;
      logic        write;
      logic [6:0]  address;
      logic [63:0] data;

      assign read_here = bin_read_select[side][bank];
      assign hold_here = hold_valid[bank] & (hold_side[bank] == side);
      assign write_mine = write_here[bank] & (bin_write_side == side);
      assign write = ~read_here & (hold_here | write_mine);
      assign enable = read_here | write;
      assign address = read_here ? read_row : (hold_here ? hold_row[bank] : bin_write_word[8:2]);
      assign data = hold_here ? hold_data[bank] : bin_write_data;

      eq_sram_128x64 u_bin (
        .clk       (clk),
        .enable    (enable),
        .write     (write),
        .address   (address),
        .write_data(data),
        .read_data (bin_read_data[side][bank])
      );

      // Hazards
      logic [9:0] read_word;
      logic       drain_here;
      logic       direct_here;
      logic       zero_filled;
      logic       unwritten;

      assign read_word = {1'b0, read_row, 2'(bank)};
      assign drain_here = hold_drain[bank] & (hold_side[bank] == side);
      assign direct_here = write_direct[bank] & (bin_write_side == side);
      assign zero_filled = side_closed[side] & (read_word >= side_length[side]);
      assign unwritten = (read_word >= side_length[side]) | (hold_here & (hold_row[bank] == read_row));

      always @(posedge clk) begin
        if (rst_n) begin
          bin_bank_shared: assert (!(read_here && drain_here) && !(read_here && direct_here) && !(drain_here && direct_here));
          bin_read_unwritten: assert (!(read_here && !zero_filled && unwritten));
        end
      end
    end
  end

  // Estimate memories
  logic [3:0] est_write;

  for (genvar bank = 0; bank < 4; bank++) begin : gen_est
    logic       est_here;
    logic       enable;
    logic [6:0] address;

    assign est_here = est_write_valid & (est_write_word[1:0] == bank);
    assign est_write[bank] = est_here & ~est_read_select[bank];
    assign enable = est_read_select[bank] | est_write[bank];
    assign address = est_read_select[bank] ? read_row : est_write_word[8:2];

    eq_sram_128x64 u_est (
      .clk       (clk),
      .enable    (enable),
      .write     (est_write[bank]),
      .address   (address),
      .write_data(est_write_data),
      .read_data (est_read_data[bank])
    );

    // Hazards
    always @(posedge clk) begin
      if (rst_n) begin
        est_bank_shared: assert (!(est_read_select[bank] && est_here));
        est_read_unloaded: assert (!(est_read_select[bank] && !set_loaded));
      end
    end
  end

  assign est_write_done = |est_write;

  // Beat 0
  always_ff @(posedge clk) begin
    if (bin_write_done && !bin_write_side && bin_write_word == 9'd0) begin
      bin_first_word[0] <= bin_write_data;
    end
    if (bin_write_done && bin_write_side && bin_write_word == 9'd0) begin
      bin_first_word[1] <= bin_write_data;
    end
    if (est_write_done && est_write_word == 9'd0) begin
      est_first_word <= est_write_data;
    end
  end

endmodule
