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

  // Issue AW while bursts and W order entries are free
  logic [5:0] outstanding;
  logic [4:0] w_count;
  logic       aw_free;
  logic       aw_load;
  logic       aw_done;
  logic       b_done;
  logic [1:0] aw_buf;
  logic [4:0] aw_beats;
  logic [2:0] aw_first;
  logic [2:0] aw_last;

  assign aw_done = axi_awvalid && axi_awready;
  assign b_done  = axi_bvalid && axi_bready;
  assign aw_free = !axi_awvalid || axi_awready;
  assign aw_load = aw_free && req_valid[req_head]
                   && ((outstanding + 6'(axi_awvalid)) < 6'd32)
                   && ((w_count + 5'(axi_awvalid)) < 5'(W_DEPTH));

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

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_awvalid <= 1'b0;
    end else if (aw_free) begin
      axi_awvalid <= aw_load;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_awlen <= 8'd0;
    end else if (aw_load) begin
      axi_awlen <= 8'(part_beats) - 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (aw_load) begin
      axi_awaddr <= head_addr;
      aw_buf     <= head_buf;
      aw_beats   <= part_beats;
      aw_first   <= head_addr[4:2];
      aw_last    <= part_last;
    end
  end

  // Order W by accepted AW
  logic [W_DEPTH-1:0][1:0] order_buf;
  logic [W_DEPTH-1:0][4:0] order_beats;
  logic [W_DEPTH-1:0][2:0] order_first;
  logic [W_DEPTH-1:0][2:0] order_last;
  logic [3:0]              order_head;
  logic [3:0]              order_tail;
  logic [4:0]              beat_index;
  logic                    order_valid;
  logic                    beat_is_last;
  logic [7:0]              beat_dwen;

  assign order_valid  = (w_count != 5'd0);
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
    if (aw_done) begin
      order_buf[order_tail]   <= aw_buf;
      order_beats[order_tail] <= aw_beats;
      order_first[order_tail] <= aw_first;
      order_last[order_tail]  <= aw_last;
    end
  end

  // Read staging while the output pair has room
  logic         out_skid_valid;
  logic         fetch_valid;
  logic         w_pop;
  logic [1:0]   held;
  logic         room_pop;
  logic         room_stay;

  assign w_pop     = axi_wvalid && axi_wready;
  assign held      = 2'(axi_wvalid) + 2'(out_skid_valid) + 2'(fetch_valid);
  assign room_pop  = (held <= 2'd2);
  assign room_stay = (held <= 2'd1);

  // Use axi_wready only in the last gate, because it arrives late
  assign rd_buf = order_buf[order_head];
  assign rd_req = order_valid && rd_avail[rd_buf] && (axi_wready ? room_pop : room_stay);

  // Take a beat from the merge straight into an empty output register
  logic direct;

  assign direct = rd_req && rd_direct[rd_buf] && !fetch_valid && !out_skid_valid && (!axi_wvalid || axi_wready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_head <= 4'd0;
      order_tail <= 4'd0;
      w_count    <= 5'd0;
      beat_index <= 5'd0;
    end else begin
      if (aw_done) begin
        order_tail <= order_tail + 4'd1;
      end
      if (rd_req) begin
        beat_index <= beat_is_last ? 5'd0 : beat_index + 5'd1;
        if (beat_is_last) begin
          order_head <= order_head + 4'd1;
        end
      end
      w_count <= w_count + 5'(aw_done) - 5'(rd_req && beat_is_last);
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

  // W output register and skid register
  logic [255:0] skid_data;
  logic [7:0]   skid_dwen;
  logic         skid_last;
  logic [1:0]   skid_buf;
  logic [7:0]   out_dwen;
  logic [1:0]   out_buf;
  logic         out_free;
  logic         out_from_skid;
  logic         out_load;
  logic         skid_load;
  logic         out_clk;
  logic         skid_clk;

  assign out_free      = !axi_wvalid || axi_wready;
  assign out_from_skid = out_skid_valid;
  assign out_load      = out_free && (out_skid_valid || fetch_valid || direct);
  assign skid_load     = fetch_valid && (out_skid_valid || !out_free);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_wvalid     <= 1'b0;
      out_skid_valid <= 1'b0;
    end else begin
      if (out_free) begin
        axi_wvalid <= out_skid_valid || fetch_valid || direct;
      end
      out_skid_valid <= skid_load || (out_skid_valid && !out_free);
    end
  end

  xfb_clock_gate u_out_cg (
    .clk     (clk),
    .enable  (out_load),
    .scan_en (scan_en),
    .gclk    (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (out_from_skid) begin
      axi_wdata <= skid_data;
      out_buf   <= skid_buf;
    end else if (fetch_valid) begin
      axi_wdata <= rd_data;
      out_buf   <= fetch_buf;
    end else begin
      axi_wdata <= direct_data;
      out_buf   <= rd_buf;
    end
  end

  // Keep strobes and WLAST known out of reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_dwen  <= 8'd0;
      axi_wlast <= 1'b0;
    end else if (out_load) begin
      if (out_from_skid) begin
        out_dwen  <= skid_dwen;
        axi_wlast <= skid_last;
      end else if (fetch_valid) begin
        out_dwen  <= fetch_dwen;
        axi_wlast <= fetch_last;
      end else begin
        out_dwen  <= beat_dwen;
        axi_wlast <= beat_is_last;
      end
    end
  end

  xfb_clock_gate u_skid_cg (
    .clk     (clk),
    .enable  (skid_load),
    .scan_en (scan_en),
    .gclk    (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= rd_data;
    skid_dwen <= fetch_dwen;
    skid_last <= fetch_last;
    skid_buf  <= fetch_buf;
  end

  always_comb begin
    for (int d = 0; d < 8; d++) begin
      axi_wstrb[4*d +: 4] = {4{out_dwen[d]}};
    end
  end

  assign w_done     = w_pop;
  assign w_done_buf = out_buf;
  assign w_stall    = axi_wvalid && !axi_wready;

  // Track B responses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_bready     <= 1'b0;
      outstanding    <= 6'd0;
      ev_bresp_error <= 1'b0;
    end else begin
      axi_bready     <= 1'b1;
      outstanding    <= outstanding + 6'(aw_done) - 6'(b_done);
      ev_bresp_error <= b_done && (axi_bresp != 2'b00);
    end
  end

  // Report idle one cycle late
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stat_idle <= 1'b0;
    end else begin
      stat_idle <= attr_idle && sched_idle && merge_idle && stage_idle
                   && (req_count == 3'd0) && !axi_awvalid && (w_count == 5'd0)
                   && !fetch_valid && !out_skid_valid && !axi_wvalid && (outstanding == 6'd0);
    end
  end

endmodule
