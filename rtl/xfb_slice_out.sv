// Slice command and read bus registers

module xfb_slice_out (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Commands from the scheduler
  input  logic         cmd_valid,
  input  logic         cmd_first,
  input  logic         cmd_done,
  input  logic [1:0]   cmd_buf,
  input  logic [2:0]   cmd_align,
  output logic         command_valid,
  output logic         command_first,
  output logic         command_done,
  output logic [1:0]   command_buffer,
  output logic [2:0]   command_align,

  // Gathered beat
  input  logic         beat_valid,
  input  logic [255:0] beat_data,
  input  logic [7:0]   beat_dwen,

  // Read bus
  output logic         out_valid,
  output logic [255:0] out_data,
  output logic [7:0]   out_dwen,

  // Outer slice commands, read bus and status
  input  logic         ft_near_cmd_valid,
  input  logic         ft_near_cmd_first,
  input  logic         ft_near_cmd_done,
  input  logic [1:0]   ft_near_cmd_buf,
  input  logic [2:0]   ft_near_cmd_align,
  output logic         ft_far_cmd_valid,
  output logic         ft_far_cmd_first,
  output logic         ft_far_cmd_done,
  output logic [1:0]   ft_far_cmd_buf,
  output logic [2:0]   ft_far_cmd_align,
  input  logic         ft_far_out_valid,
  input  logic [255:0] ft_far_out_data,
  input  logic [7:0]   ft_far_out_dwen,
  output logic         ft_near_out_valid,
  output logic [255:0] ft_near_out_data,
  output logic [7:0]   ft_near_out_dwen,
  input  logic         ft_far_stat_seq,
  input  logic [1:0]   ft_far_stat_vcount,
  output logic         ft_near_stat_seq,
  output logic [1:0]   ft_near_stat_vcount
);

  // Command registers, first and done only with a beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_valid    <= 1'b0;
      command_first    <= 1'b0;
      command_done     <= 1'b0;
      ft_far_cmd_valid <= 1'b0;
      ft_far_cmd_first <= 1'b0;
      ft_far_cmd_done  <= 1'b0;
    end else begin
      command_valid    <= cmd_valid;
      command_first    <= cmd_valid && cmd_first;
      command_done     <= cmd_valid && cmd_done;
      ft_far_cmd_valid <= ft_near_cmd_valid;
      ft_far_cmd_first <= ft_near_cmd_first;
      ft_far_cmd_done  <= ft_near_cmd_done;
    end
  end

  always_ff @(posedge clk) begin
    command_buffer   <= cmd_buf;
    command_align    <= cmd_align;
    ft_far_cmd_buf   <= ft_near_cmd_buf;
    ft_far_cmd_align <= ft_near_cmd_align;
  end

  // Read bus registers reload once after the last beat, so that data and
  // dword enables read zero while valid is low.
  logic out_clk;

  xfb_clock_gate u_out_gate (
    .clk     (clk),
    .enable  (beat_valid || out_valid || !rst_n),
    .scan_en (scan_en),
    .gclk    (out_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid           <= 1'b0;
      ft_near_out_valid   <= 1'b0;
      ft_near_stat_seq    <= 1'b0;
      ft_near_stat_vcount <= 2'd0;
    end else begin
      out_valid           <= beat_valid;
      ft_near_out_valid   <= ft_far_out_valid;
      ft_near_stat_seq    <= ft_far_stat_seq;
      ft_near_stat_vcount <= ft_far_stat_vcount;
    end
  end

  always_ff @(posedge out_clk) begin
    out_data <= beat_data;
    out_dwen <= beat_dwen;
  end

  // Load the feedthrough read bus every cycle
  // Its valid is a port and arrives too late for a clock gate's enable. The
  // outer slice's bus is already zero while its valid is low, so these
  // registers hold what a gated copy would.
  always_ff @(posedge clk) begin
    ft_near_out_data <= ft_far_out_data;
    ft_near_out_dwen <= ft_far_out_dwen;
  end

endmodule
