// Four-state reset testbench

`timescale 1ns/1ps

module xfb_xprop_tb;

  localparam int CORE_RESET_CYCLES = 16;
  localparam int FABRIC_RESET_CYCLES = 4;
  localparam int CONTROLS = 7;

  logic         clk = 1'b0;
  logic         hclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         hresetn = 1'b0;
  logic         core_checked = 1'b0;
  logic         fabric_checked = 1'b0;
  int           idle_cycles = 300;
  int           core_cycle = 0;
  int           fabric_cycle = 0;
  int           failures = 0;
  int           first_bad [CONTROLS];
  int           bad_count [CONTROLS];
  int           data_failures = 0;

  wire          attr_ready;
  wire          axi_awvalid;
  wire [39:0]   axi_awaddr;
  wire [7:0]    axi_awlen;
  wire          axi_wvalid;
  wire [255:0]  axi_wdata;
  wire [31:0]   axi_wstrb;
  wire          axi_wlast;
  wire          axi_bready;
  wire          ahb_hreadyout;
  wire          ahb_hresp;
  wire [31:0]   ahb_hrdata;
  wire [19:0]   scan_out;

  // Clocks at their functional rates, hclk offset so the domains never align
  always #0.5 clk = ~clk;
  initial begin
    #0.3;
    forever #1.25 hclk = ~hclk;
  end

  // Design with every input idle. AWREADY and WREADY stay low, so that an
  // unknown valid is held instead of being cleared by a handshake.
  xfb dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .attr_valid    (1'b0),
    .attr_ready    (attr_ready),
    .attr_data     (256'd0),
    .attr_sop      (1'b0),
    .attr_eop      (1'b0),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (1'b0),
    .axi_awaddr    (axi_awaddr),
    .axi_awlen     (axi_awlen),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (1'b0),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (axi_wstrb),
    .axi_wlast     (axi_wlast),
    .axi_bvalid    (1'b0),
    .axi_bready    (axi_bready),
    .axi_bresp     (2'd0),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (20'd0),
    .scan_out      (scan_out)
  );

  // Control outputs, core domain first. The XOR of scan_out is unknown
  // when any one of its bits is.
  wire [CONTROLS-1:0] control = {ahb_hresp, ahb_hreadyout, ^scan_out,
                                 axi_bready, axi_wvalid, axi_awvalid, attr_ready};
  string names [CONTROLS] = '{"attr_ready", "axi_awvalid", "axi_wvalid", "axi_bready", "scan_out",
                              "ahb_hreadyout", "ahb_hresp"};
  localparam int FIRST_FABRIC = 5;

  function automatic void check(int first, int last, int cycle, string domain);
    for (int i = first; i <= last; i++) begin
      if ($isunknown(control[i])) begin
        if (bad_count[i] == 0) begin
          first_bad[i] = cycle;
          $display("xprop: FAIL %s is %b in %s cycle %0d after reset", names[i], control[i], domain, cycle);
        end
        bad_count[i]++;
        failures++;
      end
    end
  endfunction

  // Check the core outputs every clk cycle after rst_n rises
  always @(negedge clk) begin
    if (core_checked) begin
      core_cycle++;
      check(0, FIRST_FABRIC - 1, core_cycle, "clk");
      if (axi_awvalid === 1'b1 && $isunknown({axi_awaddr, axi_awlen})) begin
        $display("xprop: FAIL axi_awaddr or axi_awlen unknown with axi_awvalid in clk cycle %0d", core_cycle);
        data_failures++;
      end
      if (axi_wvalid === 1'b1 && $isunknown({axi_wdata, axi_wstrb, axi_wlast})) begin
        $display("xprop: FAIL W data unknown with axi_wvalid in clk cycle %0d", core_cycle);
        data_failures++;
      end
    end
  end

  // Check the fabric outputs every hclk cycle after hresetn rises
  always @(negedge hclk) begin
    if (fabric_checked) begin
      fabric_cycle++;
      check(FIRST_FABRIC, CONTROLS - 1, fabric_cycle, "hclk");
    end
  end

  // Both resets from time 0 at their minimum lengths, released at a falling edge
  initial begin
    void'($value$plusargs("idle_cycles=%d", idle_cycles));
    foreach (bad_count[i]) bad_count[i] = 0;
    fork
      begin
        repeat (FABRIC_RESET_CYCLES) @(posedge hclk);
        @(negedge hclk);
        hresetn = 1'b1;
        fabric_checked = 1'b1;
        $display("xprop: hresetn released at %0.1f ns", $realtime);
      end
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        core_checked = 1'b1;
        $display("xprop: rst_n released at %0.1f ns", $realtime);
      end
    join

    // Idle cycles with every check running
    for (int cycle = 0; cycle < idle_cycles; cycle++) begin
      @(posedge clk);
      if (cycle % 100 == 0) $display("xprop: idle cycle %0d of %0d", cycle, idle_cycles);
    end

    // Report each control output
    for (int i = 0; i < CONTROLS; i++) begin
      if (bad_count[i] == 0)
        $display("xprop: %-13s known in every cycle", names[i]);
      else
        $display("xprop: %-13s unknown in %0d cycles, first %0d", names[i], bad_count[i], first_bad[i]);
    end
    $display("xprop: idle values attr_ready=%b axi_awvalid=%b axi_wvalid=%b axi_bready=%b ahb_hreadyout=%b ahb_hresp=%b",
             attr_ready, axi_awvalid, axi_wvalid, axi_bready, ahb_hreadyout, ahb_hresp);
    if (failures == 0 && data_failures == 0)
      $display("XPROP PASS %0d clk and %0d hclk cycles checked", core_cycle, fabric_cycle);
    else
      $display("XPROP FAIL %0d unknown control samples, %0d unknown data samples", failures, data_failures);
    $finish;
  end

endmodule
