// AXI4 write master

module xfb_axi_wr (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         aw_req_valid,
  input  logic [39:0]  aw_req_addr,
  input  logic [4:0]   aw_req_beats,
  input  logic [2:0]   aw_req_last,
  input  logic [1:0]   aw_req_buf,
  output logic         aw_req_ready,

  input  logic [3:0]   rd_avail,
  input  logic [3:0]   rd_direct,
  input  logic [255:0] direct_data,
  output logic         rd_req,
  output logic [1:0]   rd_buf,
  input  logic [255:0] rd_data,

  output logic         w_done,
  output logic [1:0]   w_done_buf,
  output logic         w_stall,

  input  logic         attr_idle,
  input  logic         sched_idle,
  input  logic         merge_idle,
  input  logic         stage_idle,
  output logic         stat_idle,
  output logic         ev_bresp_error,

  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic [39:0]  axi_awaddr,
  output logic [7:0]   axi_awlen,
  output logic         axi_wvalid,
  input  logic         axi_wready,
  output logic [255:0] axi_wdata,
  output logic [31:0]  axi_wstrb,
  output logic         axi_wlast,
  input  logic         axi_bvalid,
  output logic         axi_bready,
  input  logic [1:0]   axi_bresp
);

  localparam int AW_DEPTH = 4;
  localparam int W_DEPTH  = 16;

  // Queue burst requests
  logic [AW_DEPTH-1:0]       req_valid;
  logic [AW_DEPTH-1:0][39:0] req_addr;
  logic [AW_DEPTH-1:0][4:0]  req_beats;
  logic [AW_DEPTH-1:0][2:0]  req_last;
  logic [AW_DEPTH-1:0][1:0]  req_buf;
  logic [1:0]                req_head;
  logic [1:0]                req_tail;
  logic [2:0]                req_count;

  // Keep one more entry free for the request still in the scheduler's second stage
  assign aw_req_ready = (req_count + 3'(aw_req_valid)) < 3'(AW_DEPTH - 1);

  // Split the head at a 4 KB boundary
  logic [39:0] head_addr;
  logic [4:0]  head_beats;
  logic [2:0]  head_last;
  logic [1:0]  head_buf;
  logic [7:0]  page_room;
  logic        head_split;
  logic [4:0]  part_beats;
  logic [2:0]  part_last;

  always_comb begin
    head_addr  = req_addr[req_head];
    head_beats = req_beats[req_head];
    head_last  = req_last[req_head];
    head_buf   = req_buf[req_head];
    page_room  = 8'd128 - 8'(head_addr[11:5]);
    head_split = (8'(head_beats) > page_room);
    part_beats = head_split ? page_room[4:0] : head_beats;
    part_last  = head_split ? 3'd7 : head_last;
  end

  // Load a burst while the AW stage, the burst count and the W order have room
  //
  // AWREADY and WREADY arrive late, so they only enable and steer the output
  // stages. Every decision ahead of them uses registered occupancy.
  logic [5:0] issued;
  logic [4:0] order_used;
  logic       aw_skid_valid;
  logic       aw_load;
  logic       b_done;

  assign aw_load = req_valid[req_head] && !aw_skid_valid && (issued < 6'd32) && (order_used < 5'(W_DEPTH));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= '0;
      req_head  <= 2'd0;
      req_tail  <= 2'd0;
      req_count <= 3'd0;
    end else begin
      if (aw_load && !head_split) begin
        req_valid[req_head] <= 1'b0;
        req_head            <= req_head + 2'd1;
      end
      if (aw_req_valid) begin
        req_valid[req_tail] <= 1'b1;
        req_tail            <= req_tail + 2'd1;
      end
      req_count <= req_count + 3'(aw_req_valid) - 3'(aw_load && !head_split);
    end
  end

  for (genvar i = 0; i < AW_DEPTH; i++) begin : g_req
    logic req_push;
    logic req_rest;
    logic req_clk;

    assign req_push = aw_req_valid && (req_tail == 2'(i));
    assign req_rest = aw_load && head_split && (req_head == 2'(i));

    xfb_clock_gate u_cg (
      .clk     (clk),
      .enable  (req_push || req_rest),
      .scan_en (scan_en),
      .gclk    (req_clk)
    );

    logic [39:0] addr_q;
    logic [4:0]  beats_q;
    logic [2:0]  last_q;
    logic [1:0]  buf_q;

    // Keep the rest of a split burst at the head
    always_ff @(posedge req_clk) begin
      if (req_rest) begin
        addr_q  <= {head_addr[39:12] + 28'd1, 12'h000};
        beats_q <= head_beats - part_beats;
      end else begin
        addr_q  <= aw_req_addr;
        beats_q <= aw_req_beats;
        last_q  <= aw_req_last;
        buf_q   <= aw_req_buf;
      end
    end

    assign req_addr[i]  = addr_q;
    assign req_beats[i] = beats_q;
    assign req_last[i]  = last_q;
    assign req_buf[i]   = buf_q;
  end

  // AW output register and skid register
  logic        aw_free;
  logic        aw_done;
  logic        aw_out_load;
  logic        aw_out_clk;
  logic        aw_skid_clk;
  logic [39:0] aw_skid_addr;
  logic [7:0]  aw_skid_len;

  assign aw_free     = !axi_awvalid || axi_awready;
  assign aw_done     = axi_awvalid && axi_awready;
  // As at the W output register, AWREADY reaches the load select and not
  // the clock gate's enable
  assign aw_out_load = aw_skid_valid || aw_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_awvalid   <= 1'b0;
      aw_skid_valid <= 1'b0;
    end else begin
      axi_awvalid   <= aw_skid_valid || aw_load || (axi_awvalid && !axi_awready);
      aw_skid_valid <= axi_awvalid && !axi_awready && (aw_skid_valid || aw_load);
    end
  end

  // Load every burst into the skid register
  //
  // Its clock gate then never sees AWREADY. The entry counts as valid only
  // while AW waits.
  xfb_clock_gate u_aw_skid_cg (
    .clk     (clk),
    .enable  (aw_load),
    .scan_en (scan_en),
    .gclk    (aw_skid_clk)
  );

  always_ff @(posedge aw_skid_clk) begin
    aw_skid_addr <= head_addr;
    aw_skid_len  <= 8'(part_beats) - 8'd1;
  end

  xfb_clock_gate u_aw_out_cg (
    .clk     (clk),
    .enable  (aw_out_load || !rst_n),
    .scan_en (scan_en),
    .gclk    (aw_out_clk)
  );

  always_ff @(posedge aw_out_clk) begin
    if (!rst_n) begin
      axi_awlen <= 8'd0;
    end else if (aw_free) begin
      if (aw_skid_valid) begin
        axi_awlen <= aw_skid_len;
      end else begin
        axi_awlen <= 8'(part_beats) - 8'd1;
      end
    end
  end

  always_ff @(posedge aw_out_clk) begin
    if (aw_free) begin
      if (aw_skid_valid) begin
        axi_awaddr <= aw_skid_addr;
      end else begin
        axi_awaddr <= head_addr;
      end
    end
  end

  // Register the AW handshake
  logic aw_done_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_done_q <= 1'b0;
    end else begin
      aw_done_q <= aw_done;
    end
  end

  // Order W by loaded AW, released one cycle after its handshake
  logic [W_DEPTH-1:0][1:0] order_buf;
  logic [W_DEPTH-1:0][4:0] order_beats;
  logic [W_DEPTH-1:0][2:0] order_first;
  logic [W_DEPTH-1:0][2:0] order_last;
  logic [3:0]              order_head;
  logic [3:0]              order_tail;
  logic [4:0]              w_count;
  logic [4:0]              beat_index;
  logic                    order_valid;
  logic                    beat_is_last;
  logic [7:0]              beat_dwen;

  assign order_valid  = (w_count != 5'd0) || aw_done_q;
  assign beat_is_last = (beat_index == order_beats[order_head] - 5'd1);

  always_comb begin
    for (int d = 0; d < 8; d++) begin
      beat_dwen[d] = 1'b1;
      if ((beat_index == 5'd0) && (3'(d) < order_first[order_head])) begin
        beat_dwen[d] = 1'b0;
      end
      if (beat_is_last && (3'(d) > order_last[order_head])) begin
        beat_dwen[d] = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (aw_load) begin
      order_buf[order_tail]   <= head_buf;
      order_beats[order_tail] <= part_beats;
      order_first[order_tail] <= head_addr[4:2];
      order_last[order_tail]  <= part_last;
    end
  end

  // Read staging while the output stage has room for every beat in flight
  logic       fetch_valid;
  logic [1:0] w_skid_valid;
  logic       w_room;
  logic       direct;
  logic       w_pop;

  assign w_room = (3'(axi_wvalid) + 3'(w_skid_valid[0]) + 3'(w_skid_valid[1]) + 3'(fetch_valid)) <= 3'd2;

  assign rd_buf = order_buf[order_head];
  assign rd_req = order_valid && rd_avail[rd_buf] && w_room;

  // Take a beat from the merge straight into the output stage
  assign direct = rd_req && rd_direct[rd_buf] && !fetch_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_head <= 4'd0;
      order_tail <= 4'd0;
      order_used <= 5'd0;
      w_count    <= 5'd0;
      beat_index <= 5'd0;
    end else begin
      if (aw_load) begin
        order_tail <= order_tail + 4'd1;
      end
      if (rd_req) begin
        beat_index <= beat_is_last ? 5'd0 : beat_index + 5'd1;
        if (beat_is_last) begin
          order_head <= order_head + 4'd1;
        end
      end
      order_used <= order_used + 5'(aw_load) - 5'(rd_req && beat_is_last);
      w_count    <= w_count + 5'(aw_done_q) - 5'(rd_req && beat_is_last);
    end
  end

  // Carry strobes and WLAST beside the read
  logic       fetch_last;
  logic [7:0] fetch_dwen;
  logic [1:0] fetch_buf;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
    end else begin
      fetch_valid <= rd_req && !direct;
    end
    if (rd_req) begin
      fetch_last <= beat_is_last;
      fetch_dwen <= beat_dwen;
      fetch_buf  <= rd_buf;
    end
  end

  // Select the incoming beat
  logic         in_valid;
  logic [255:0] in_data;
  logic [7:0]   in_dwen;
  logic         in_last;
  logic [1:0]   in_buf;

  assign in_valid = fetch_valid || direct;
  assign in_data  = fetch_valid ? rd_data : direct_data;
  assign in_dwen  = fetch_valid ? fetch_dwen : beat_dwen;
  assign in_last  = fetch_valid ? fetch_last : beat_is_last;
  assign in_buf   = fetch_valid ? fetch_buf : rd_buf;

  // W skid entries, used only while W waits
  logic              skid_any;
  logic              skid_pop;
  logic              skid_write_ptr;
  logic              skid_read_ptr;
  logic [1:0][255:0] skid_data;
  logic [1:0][7:0]   skid_dwen;
  logic [1:0]        skid_last;
  logic [1:0][1:0]   skid_buf;
  logic [1:0]        skid_load_ready;
  logic [1:0]        skid_load_wait;
  logic              out_free;

  // Apply WREADY last, as the select between two prepared outcomes
  //
  // A valid skid entry implies a valid output register, so WREADY alone
  // pops the skid head.
  assign out_free  = !axi_wvalid || axi_wready;
  assign skid_any  = |w_skid_valid;
  assign skid_pop  = axi_wready && skid_any;

  // Write behind the head, or at the head when the skid is empty
  assign skid_write_ptr = skid_read_ptr ^ skid_any;

  for (genvar i = 0; i < 2; i++) begin : g_skid_load
    logic fill;

    assign fill               = in_valid && (skid_write_ptr == 1'(i));
    assign skid_load_ready[i] = fill && skid_any;
    assign skid_load_wait[i]  = fill && (skid_any || axi_wvalid);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_skid_valid  <= 2'b00;
      skid_read_ptr <= 1'b0;
    end else begin
      w_skid_valid  <= axi_wready ? ((w_skid_valid & ~(2'b01 << skid_read_ptr)) | skid_load_ready)
                                  : (w_skid_valid | skid_load_wait);
      skid_read_ptr <= skid_read_ptr ^ skid_pop;
    end
  end

  for (genvar i = 0; i < 2; i++) begin : g_skid
    logic skid_clk;

    // Gate the entry on the stalled-case load, which covers both cases and
    // leaves WREADY out of the gate's enable. The extra load writes only an
    // entry that is not valid.
    xfb_clock_gate u_cg (
      .clk     (clk),
      .enable  (skid_load_wait[i]),
      .scan_en (scan_en),
      .gclk    (skid_clk)
    );

    always_ff @(posedge skid_clk) begin
      skid_data[i] <= in_data;
      skid_dwen[i] <= in_dwen;
      skid_last[i] <= in_last;
      skid_buf[i]  <= in_buf;
    end
  end

  // W output register
  logic [7:0] out_dwen;
  logic [1:0] out_buf;
  logic       out_load;
  logic       out_clk;

  // The gate opens on a beat to load and the register then takes it only
  // when the output is free, so that WREADY reaches the register's load
  // select and not the gate's enable. Its enable check sits at the gate's
  // clock pin, 260 ps ahead of the register that the input budget counts
  // from, and missed setup at SS by 2.3 ps (run T25).
  assign out_load = skid_any || in_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_wvalid <= 1'b0;
    end else begin
      axi_wvalid <= skid_any || in_valid || (axi_wvalid && !axi_wready);
    end
  end

  xfb_clock_gate u_out_cg (
    .clk     (clk),
    .enable  (out_load || !rst_n),
    .scan_en (scan_en),
    .gclk    (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (out_free) begin
      if (skid_any) begin
        axi_wdata <= skid_data[skid_read_ptr];
        out_buf   <= skid_buf[skid_read_ptr];
      end else begin
        axi_wdata <= in_data;
        out_buf   <= in_buf;
      end
    end
  end

  // Keep strobes and WLAST known out of reset
  always_ff @(posedge out_clk) begin
    if (!rst_n) begin
      out_dwen  <= 8'd0;
      axi_wlast <= 1'b0;
    end else if (out_free) begin
      if (skid_any) begin
        out_dwen  <= skid_dwen[skid_read_ptr];
        axi_wlast <= skid_last[skid_read_ptr];
      end else begin
        out_dwen  <= in_dwen;
        axi_wlast <= in_last;
      end
    end
  end

  always_comb begin
    for (int d = 0; d < 8; d++) begin
      axi_wstrb[4*d +: 4] = {4{out_dwen[d]}};
    end
  end

  // Register the W handshake for the scheduler and admission
  assign w_pop = axi_wvalid && axi_wready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_done  <= 1'b0;
      w_stall <= 1'b0;
    end else begin
      w_done  <= w_pop;
      w_stall <= axi_wvalid && !axi_wready;
    end
    w_done_buf <= out_buf;
  end

  // Track B responses, counted a cycle after their handshake
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_bready     <= 1'b0;
      b_done         <= 1'b0;
      issued         <= 6'd0;
      ev_bresp_error <= 1'b0;
    end else begin
      axi_bready     <= 1'b1;
      b_done         <= axi_bvalid && axi_bready;
      issued         <= issued + 6'(aw_load) - 6'(b_done);
      ev_bresp_error <= axi_bvalid && axi_bready && (axi_bresp != 2'b00);
    end
  end

  // Report idle one cycle late
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stat_idle <= 1'b0;
    end else begin
      stat_idle <= attr_idle && sched_idle && merge_idle && stage_idle
                   && (req_count == 3'd0) && (issued == 6'd0) && (order_used == 5'd0)
                   && !fetch_valid && (w_skid_valid == 2'b00) && !axi_wvalid && !w_done && !b_done;
    end
  end

endmodule
