// Scan shift testbench

`timescale 1ns/1ps

module xfb_scan_tb #(
  parameter bit TOP = 1'b1,
  parameter int CHAINS = 20,
  parameter int DEPTH = 16384
);

  logic                clk = 1'b0;
  logic                hclk = 1'b0;
  logic [CHAINS-1:0]   scan_in = '0;
  wire  [CHAINS-1:0]   scan_out;
  logic [CHAINS-1:0]   stimulus [0:DEPTH-1];
  string               stimulus_file;
  string               response_file;
  int                  cycles;
  int                  response;

  // Shift clocks, 10 ns on both ports
  always #5 clk = ~clk;
  always #5 hclk = ~hclk;

  // Design in shift mode with every other input idle
  generate
    if (TOP) begin : g_top
      xfb dut (
        .clk           (clk),
        .rst_n         (1'b1),
        .hclk          (hclk),
        .hresetn       (1'b1),
        .attr_valid    (1'b0),
        .attr_ready    (),
        .attr_data     (256'd0),
        .attr_sop      (1'b0),
        .attr_eop      (1'b0),
        .axi_awvalid   (),
        .axi_awready   (1'b0),
        .axi_awaddr    (),
        .axi_awlen     (),
        .axi_wvalid    (),
        .axi_wready    (1'b0),
        .axi_wdata     (),
        .axi_wstrb     (),
        .axi_wlast     (),
        .axi_bvalid    (1'b0),
        .axi_bready    (),
        .axi_bresp     (2'd0),
        .ahb_hsel      (1'b0),
        .ahb_haddr     (12'd0),
        .ahb_htrans    (2'd0),
        .ahb_hwrite    (1'b0),
        .ahb_hsize     (3'd0),
        .ahb_hwdata    (32'd0),
        .ahb_hready    (1'b1),
        .ahb_hreadyout (),
        .ahb_hresp     (),
        .ahb_hrdata    (),
        .scan_en       (1'b1),
        .scan_mode     (1'b1),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
      );
    end else begin : g_slice
      xfb_slice dut (
        .clk                 (clk),
        .rst_n               (1'b1),
        .scan_en             (1'b1),
        .scan_mode           (1'b1),
        .scan_in             (scan_in),
        .scan_out            (scan_out),
        .in_valid            (1'b0),
        .in_data             (256'd0),
        .in_vlast            (1'b0),
        .in_plast            (1'b0),
        .in_credit           (),
        .cmd_valid           (1'b0),
        .cmd_first           (1'b0),
        .cmd_done            (1'b0),
        .cmd_buf             (2'd0),
        .cmd_align           (3'd0),
        .stat_seq            (),
        .stat_vcount         (),
        .out_valid           (),
        .out_data            (),
        .out_dwen            (),
        .cfg_valid           (1'b0),
        .cfg_addr            (4'd0),
        .cfg_data            (32'd0),
        .ft_near_cmd_valid   (1'b0),
        .ft_near_cmd_first   (1'b0),
        .ft_near_cmd_done    (1'b0),
        .ft_near_cmd_buf     (2'd0),
        .ft_near_cmd_align   (3'd0),
        .ft_near_cfg_valid   (1'b0),
        .ft_near_cfg_addr    (4'd0),
        .ft_near_cfg_data    (32'd0),
        .ft_near_out_valid   (),
        .ft_near_out_data    (),
        .ft_near_out_dwen    (),
        .ft_near_stat_seq    (),
        .ft_near_stat_vcount (),
        .ft_near_credit      (),
        .ft_far_in_valid     (),
        .ft_far_in_data      (),
        .ft_far_in_vlast     (),
        .ft_far_in_plast     (),
        .ft_far_cmd_valid    (),
        .ft_far_cmd_first    (),
        .ft_far_cmd_done     (),
        .ft_far_cmd_buf      (),
        .ft_far_cmd_align    (),
        .ft_far_cfg_valid    (),
        .ft_far_cfg_addr     (),
        .ft_far_cfg_data     (),
        .ft_far_out_valid    (1'b0),
        .ft_far_out_data     (256'd0),
        .ft_far_out_dwen     (8'd0),
        .ft_far_stat_seq     (1'b0),
        .ft_far_stat_vcount  (2'd0),
        .ft_far_credit       (1'b0)
      );
    end
  endgenerate

  // Shift the stimulus in and record scan_out once a cycle
  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("response=%s", response_file)
        || !$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "scan_tb: +stimulus, +response and +cycles are required");
    end
    if (cycles > DEPTH) begin
      $fatal(1, "scan_tb: %0d cycles exceed the stimulus depth of %0d", cycles, DEPTH);
    end
    $readmemb(stimulus_file, stimulus, 0, cycles - 1);
    response = $fopen(response_file, "w");
    if (response == 0) begin
      $fatal(1, "scan_tb: cannot write %s", response_file);
    end

    // Sample before each new bit, half a period away from the capturing edge
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      $fwrite(response, "%b\n", scan_out);
      scan_in = stimulus[cycle];
      if (cycle % 500 == 0) begin
        $display("scan_tb: cycle %0d of %0d", cycle, cycles);
        $fflush();
      end
    end
    $fclose(response);
    $display("scan_tb: done after %0d cycles", cycles);
    $finish;
  end

endmodule
