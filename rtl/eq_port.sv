// Port partition: buffers one receive port's blocks and sets and forms its terms of every slot
//
// The intake writes bin blocks into two buffer sides and the estimate set into its own buffer,
// and reports to the sequencer when a side's block may start and when it is whole. Each slot
// command then reads one word of each buffer, the pair is assembled from it and the held words,
// and the products leave on the spine interface exactly 8 cycles after the command arrived.
module eq_port #(
  parameter int BINS_PER_PORT = 1024
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               rst_pin_n,

  // Streams
  input  logic               rx_bin_tvalid,
  output logic               rx_bin_tready,
  input  logic [63:0]        rx_bin_tdata,
  input  logic               rx_bin_tlast,
  input  logic               rx_est_tvalid,
  output logic               rx_est_tready,
  input  logic [63:0]        rx_est_tdata,
  input  logic               rx_est_tlast,

  // Slot commands
  input  logic               sp_cmd_valid,
  input  logic [8:0]         sp_cmd_slot,
  input  logic [6:0]         sp_cmd_prb,
  input  logic               sp_cmd_last,

  // Buffer status
  output logic [1:0]         sp_side_first,
  output logic [1:0]         sp_side_full,
  output logic               sp_set_valid,
  output logic [6:0]         sp_set_prb,
  output logic [7:0]         sp_set_blocks,
  output logic [31:0]        sp_set_nvar,
  output logic [7:0]         sp_set_base,

  // Terms
  output logic               sp_term_valid,
  output logic signed [32:0] sp_m_lo_re,
  output logic signed [32:0] sp_m_lo_im,
  output logic signed [32:0] sp_m_hi_re,
  output logic signed [32:0] sp_m_hi_im,
  output logic [31:0]        sp_g_lo,
  output logic [31:0]        sp_g_hi,

  // Error counts
  output logic               sp_count_bin_length,
  output logic               sp_count_est_length,
  output logic               sp_count_header,

  // Test
  input  logic               scan_en,
  input  logic [3:0]         scan_in,
  output logic [3:0]         scan_out
);

  assign scan_out = 4'b0000;

  // Local reset
  logic rst_local_n;

  always_ff @(posedge clk) begin
    rst_local_n <= rst_n;
  end

  // Stream ready, gated by the reset pin
  logic bin_ready;
  logic est_ready;

  assign rx_bin_tready = bin_ready & rst_pin_n;
  assign rx_est_tready = est_ready & rst_pin_n;

  // Intake
  logic            bin_write_valid;
  logic            bin_write_side;
  logic [8:0]      bin_write_word;
  logic [63:0]     bin_write_data;
  logic            bin_write_done;
  logic            bin_write_held;
  logic            est_write_valid;
  logic [8:0]      est_write_word;
  logic [63:0]     est_write_data;
  logic            est_write_done;
  logic [1:0]      hold_pending;
  logic            release_valid;
  logic            release_side;
  logic [1:0][9:0] side_length;
  logic [1:0]      side_closed;
  logic [1:0]      side_overlong;
  logic [9:0]      est_length;
  logic            set_loaded;

  eq_port_intake #(
    .BINS_PER_PORT(BINS_PER_PORT)
  ) u_intake (
    .clk                (clk),
    .rst_n              (rst_local_n),
    .rx_bin_tvalid      (rx_bin_tvalid),
    .bin_ready          (bin_ready),
    .rx_bin_tdata       (rx_bin_tdata),
    .rx_bin_tlast       (rx_bin_tlast),
    .rx_est_tvalid      (rx_est_tvalid),
    .est_ready          (est_ready),
    .rx_est_tdata       (rx_est_tdata),
    .rx_est_tlast       (rx_est_tlast),
    .bin_write_valid    (bin_write_valid),
    .bin_write_side     (bin_write_side),
    .bin_write_word     (bin_write_word),
    .bin_write_data     (bin_write_data),
    .bin_write_done     (bin_write_done),
    .bin_write_held     (bin_write_held),
    .est_write_valid    (est_write_valid),
    .est_write_word     (est_write_word),
    .est_write_data     (est_write_data),
    .est_write_done     (est_write_done),
    .hold_pending       (hold_pending),
    .release_valid      (release_valid),
    .release_side       (release_side),
    .side_length        (side_length),
    .side_closed        (side_closed),
    .side_overlong      (side_overlong),
    .est_length         (est_length),
    .set_loaded         (set_loaded),
    .sp_side_first      (sp_side_first),
    .sp_side_full       (sp_side_full),
    .sp_set_prb         (sp_set_prb),
    .sp_set_blocks      (sp_set_blocks),
    .sp_set_nvar        (sp_set_nvar),
    .sp_set_base        (sp_set_base),
    .sp_count_est_length(sp_count_est_length),
    .sp_count_header    (sp_count_header)
  );

  assign sp_set_valid = set_loaded;

  // Buffers
  logic [1:0][3:0]       bin_read_select;
  logic [3:0]            est_read_select;
  logic [6:0]            read_row;
  logic [1:0][3:0][63:0] bin_read_data;
  logic [3:0][63:0]      est_read_data;
  logic [1:0][63:0]      bin_first_word;
  logic [63:0]           est_first_word;

  eq_port_buffer u_buffer (
    .clk            (clk),
    .rst_n          (rst_local_n),
    .bin_read_select(bin_read_select),
    .est_read_select(est_read_select),
    .read_row       (read_row),
    .bin_read_data  (bin_read_data),
    .est_read_data  (est_read_data),
    .bin_write_valid(bin_write_valid),
    .bin_write_side (bin_write_side),
    .bin_write_word (bin_write_word),
    .bin_write_data (bin_write_data),
    .bin_write_done (bin_write_done),
    .bin_write_held (bin_write_held),
    .est_write_valid(est_write_valid),
    .est_write_word (est_write_word),
    .est_write_data (est_write_data),
    .est_write_done (est_write_done),
    .hold_pending   (hold_pending),
    .bin_first_word (bin_first_word),
    .est_first_word (est_first_word),
    .side_length    (side_length),
    .side_closed    (side_closed),
    .set_loaded     (set_loaded)
  );

  // Product pipeline clock
  // The gate stays open while a slot is between the SRAM read and the output register, and
  // during reset.
  logic read_valid;
  logic pair_valid;
  logic [7:5] product_valid;
  logic gate_enable;
  logic product_clk;

  assign gate_enable = read_valid | pair_valid | (|product_valid) | ~rst_local_n;

  eq_clock_gate u_product_gate (
    .clk        (clk),
    .enable     (gate_enable),
    .test_enable(scan_en),
    .gated_clk  (product_clk)
  );

  // Pair assembly
  logic [31:0] bin_lo;
  logic [31:0] bin_hi;
  logic [31:0] est_lo;
  logic [31:0] est_hi;

  eq_port_pair u_pair (
    .clk             (clk),
    .assembly_clk    (product_clk),
    .rst_n           (rst_local_n),
    .sp_cmd_valid    (sp_cmd_valid),
    .sp_cmd_slot     (sp_cmd_slot),
    .sp_cmd_prb      (sp_cmd_prb),
    .sp_cmd_last     (sp_cmd_last),
    .bin_read_select (bin_read_select),
    .est_read_select (est_read_select),
    .read_row        (read_row),
    .bin_read_data   (bin_read_data),
    .est_read_data   (est_read_data),
    .bin_first_word  (bin_first_word),
    .est_first_word  (est_first_word),
    .side_length     (side_length),
    .side_overlong   (side_overlong),
    .est_length      (est_length),
    .release_valid   (release_valid),
    .release_side    (release_side),
    .count_bin_length(sp_count_bin_length),
    .read_valid      (read_valid),
    .pair_valid      (pair_valid),
    .bin_lo          (bin_lo),
    .bin_hi          (bin_hi),
    .est_lo          (est_lo),
    .est_hi          (est_hi)
  );

  // Products
  logic signed [32:0] m_lo_re;
  logic signed [32:0] m_lo_im;
  logic signed [32:0] m_hi_re;
  logic signed [32:0] m_hi_im;
  logic [31:0]        g_lo;
  logic [31:0]        g_hi;

  eq_port_mac u_mac (
    .clk    (product_clk),
    .bin_lo (bin_lo),
    .bin_hi (bin_hi),
    .est_lo (est_lo),
    .est_hi (est_hi),
    .m_lo_re(m_lo_re),
    .m_lo_im(m_lo_im),
    .m_hi_re(m_hi_re),
    .m_hi_im(m_hi_im),
    .g_lo   (g_lo),
    .g_hi   (g_hi)
  );

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      product_valid <= 3'b000;
      sp_term_valid <= 1'b0;
    end else begin
      product_valid <= {product_valid[6:5], pair_valid};
      sp_term_valid <= product_valid[7];
    end
  end

  // Edge 8: output register
  always_ff @(posedge product_clk) begin
    sp_m_lo_re <= m_lo_re;
    sp_m_lo_im <= m_lo_im;
    sp_m_hi_re <= m_hi_re;
    sp_m_hi_im <= m_hi_im;
    sp_g_lo <= g_lo;
    sp_g_hi <= g_hi;
  end

endmodule
