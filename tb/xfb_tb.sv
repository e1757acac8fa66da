// Haven-XFB top-level testbench

`timescale 1ns / 1ps

module xfb_tb;

  // Vector store sizes, which model/gen_cases.py also checks
  localparam int PHASE_MAX = 1024;
  localparam int AHB_MAX = 16384;
  localparam int IN_MAX = 16384;
  localparam int AW_MAX = 8192;
  localparam int W_MAX = 16384;
  localparam int MEM_MAX = 8192;
  localparam int TAG_MASK = 32'h0000FFFF;

  // Script operations
  localparam logic [3:0] OP_WRITE = 4'd0;
  localparam logic [3:0] OP_WRITE_ERROR = 4'd1;
  localparam logic [3:0] OP_READ = 4'd2;
  localparam logic [3:0] OP_READ_ERROR = 4'd3;
  localparam logic [3:0] OP_POLL = 4'd4;
  localparam logic [3:0] OP_WRITE_ANY = 4'd5;
  localparam logic [3:0] OP_READ_ANY = 4'd6;

  // Phase tags
  localparam int TAG_PLAIN = 0;
  localparam int TAG_THROUGHPUT = 1;
  localparam int TAG_LATENCY = 2;
  localparam int TAG_RATE = 3;
  localparam int TAG_FULL_RATE = 4;
  localparam int TAG_SWEEP = 5;
  localparam int TAG_WRITE_RULE = 10;
  localparam int TAG_DISABLE_MID = 11;
  localparam int TAG_COUNTERS = 20;
  localparam int TAG_CORE_RESET_MID = 30;
  localparam int TAG_FIRST_ACCESS = 31;
  localparam int TAG_CORE_HANDSHAKE = 32;
  localparam int TAG_FABRIC_RESET_MID = 40;
  localparam int TAG_FABRIC_HANDSHAKE = 41;
  localparam int TAG_FABRIC_RELEASE = 42;
  localparam int TAG_BOTH_RESET_MID = 50;
  localparam int TAG_BOTH_HANDSHAKE = 51;
  localparam int TAG_BOTH_RELEASE = 52;
  localparam int TAG_WORKLOAD = 60;

  // Registers
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_NEEDED_LO = 12'h018;
  localparam logic [11:0] REG_NEEDED_HI = 12'h01C;
  localparam logic [11:0] REG_WRITTEN_LO = 12'h020;
  localparam logic [11:0] REG_WRITTEN_HI = 12'h024;
  localparam logic [11:0] REG_BASE_LO0 = 12'h040;
  localparam logic [31:0] ID_VALUE = 32'h58464231;

  // Limits of the specification
  localparam int LATENCY_LIMIT = 24;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int FABRIC_RESET_CYCLES = 4;

  // Ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         hclk = 1'b0;
  logic         hresetn = 1'b0;
  logic         attr_valid = 1'b0;
  logic         attr_ready;
  logic [255:0] attr_data = '0;
  logic         attr_sop = 1'b0;
  logic         attr_eop = 1'b0;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [39:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [255:0] axi_wdata;
  logic [31:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [1:0]   axi_bresp;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [19:0]  scan_in = '0;
  logic [19:0]  scan_out;

  xfb dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .attr_valid    (attr_valid),
    .attr_ready    (attr_ready),
    .attr_data     (attr_data),
    .attr_sop      (attr_sop),
    .attr_eop      (attr_eop),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (axi_awready),
    .axi_awaddr    (axi_awaddr),
    .axi_awlen     (axi_awlen),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (axi_wready),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (axi_wstrb),
    .axi_wlast     (axi_wlast),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (axi_bready),
    .axi_bresp     (axi_bresp),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Run settings
  string       test_name;
  int          seed;
  real         period_ns;
  int          errors;
  int          cycle;
  int          hcycle;

  // Vectors
  logic [767:0] phase_table [PHASE_MAX];
  logic [95:0]  ahb_ops [AHB_MAX];
  logic [303:0] in_beats [IN_MAX];
  logic [47:0]  exp_aw [AW_MAX];
  logic [291:0] exp_w [W_MAX];
  logic [295:0] exp_mem [MEM_MAX];
  int           phase_count;

  // Checker state
  int           aw_ptr;
  int           aw_limit;
  int           w_ptr;
  int           w_limit;
  int           w_cycle [W_MAX];
  real          w_time [W_MAX];
  int           in_cycle [IN_MAX];
  logic [255:0] memory [longint];
  logic [39:0]  aw_seen[$];
  int           w_seen_beat;

  // Input driver state
  logic         in_run;
  int           in_ptr;
  int           in_end;
  int           in_hold_at;
  int           in_gap;
  int           in_inner_gap;
  logic         in_extra;
  int           in_draw;
  int           in_waited;

  // AXI slave controls
  logic [2:0]   axi_profile;
  logic [31:0]  axi_bresp_period;
  logic         axi_hold_b;
  int           axi_outstanding;
  int           axi_outstanding_max;
  int           axi_b_total;
  int           axi_b_errors;
  int           axi_errors;

  // Progress and tracing
  int           progress_count;
  int           progress_cycle;
  logic         trace;

  // Figures
  int           latency_worst;
  real          tri_cycles [5];
  real          tri2_views23;
  int           prim_w_cycle[$];
  int           prim_w_index[$];
  int           sweep_count;
  int           sweep_over;
  int           sweep_worst;
  string        sweep_worst_case;
  int           window_first;
  int           window_last;
  int           window_triangles;

  // Fail a check
  task automatic complain(input string text);
    $display("[%0t] MISMATCH %s", $time, text);
    errors = errors + 1;
    if (errors >= 20)
      finish_bench();
  endtask

  task automatic finish_bench();
    int total;
    total = errors + axi_errors;
    $display("summary: test %s, %0d cycles, %0d AW and %0d W beats checked, %0d B (%0d errors), max outstanding %0d",
             test_name, cycle, aw_ptr, w_ptr, axi_b_total, axi_b_errors, axi_outstanding_max);
    if (total == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL");
      $fatal(1, "%0d mismatches", total);
    end
  endtask

  function automatic logic [31:0] hash(input logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h7feb352d;
    x = x ^ (x >> 15);
    x = x * 32'h846ca68b;
    x = x ^ (x >> 16);
    return x;
  endfunction

  // Clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    #0.3;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The fabric clock runs 0.08% slow and starts at an odd phase so that its edges sweep across the core clock's.
  initial begin
    #0.7071;
    forever #1.251 hclk = ~hclk;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  always @(posedge hclk)
    hcycle <= hcycle + 1;

  // AXI slave
  xfb_axi_slave u_axi (
    .clk             (clk),
    .rst_n           (rst_n),
    .profile         (axi_profile),
    .seed            (32'(seed)),
    .bresp_period    (axi_bresp_period),
    .hold_b          (axi_hold_b),
    .axi_awvalid     (axi_awvalid),
    .axi_awready     (axi_awready),
    .axi_awaddr      (axi_awaddr),
    .axi_awlen       (axi_awlen),
    .axi_wvalid      (axi_wvalid),
    .axi_wready      (axi_wready),
    .axi_wdata       (axi_wdata),
    .axi_wstrb       (axi_wstrb),
    .axi_wlast       (axi_wlast),
    .axi_bvalid      (axi_bvalid),
    .axi_bready      (axi_bready),
    .axi_bresp       (axi_bresp),
    .outstanding     (axi_outstanding),
    .outstanding_max (axi_outstanding_max),
    .b_total         (axi_b_total),
    .b_errors        (axi_b_errors),
    .errors          (axi_errors)
  );

  // Reset views of the design, two flops as the specification gives
  logic [7:0] core_sync;
  logic [3:0] fabric_sync;

  always @(posedge clk)
    core_sync <= {core_sync[6:0], rst_n};

  always @(posedge hclk)
    fabric_sync <= {fabric_sync[2:0], hresetn};

  // Ports held quiet in reset
  always @(posedge clk) begin
    if (cycle > 10) begin
      if (!core_sync[2]) begin
        if (axi_awvalid || axi_wvalid)
          complain("AXI valid while the core reset is in effect");
        if (axi_bready)
          complain("BREADY while the core reset is in effect");
      end
      if (core_sync[6:2] != 5'h1F && attr_ready)
        complain("attr_ready within 4 cycles of the core reset");
      if (core_sync[6:2] == 5'h1F && !axi_bready)
        complain("BREADY low out of reset");
    end
  end

  // Input driver
  always @(posedge clk) begin
    logic accepted;
    accepted = attr_valid && attr_ready;
    if (accepted) begin
      if (in_ptr >= in_end) begin
        complain("attribute beat accepted after a disable took effect");
      end else begin
        in_cycle[in_ptr] = cycle;
        if (trace)
          $display("[%0d] input %0d sop %0d eop %0d", cycle, in_ptr, attr_sop, attr_eop);
        in_ptr = in_ptr + 1;
        in_waited = 0;
      end
    end
    in_draw = in_draw + 1;
    if (!in_run || !rst_n) begin
      attr_valid <= 1'b0;
    end else if (attr_valid && !accepted) begin
      attr_valid <= 1'b1;
    end else if (in_ptr >= in_end) begin
      attr_valid <= in_extra;
      attr_data <= {8{32'hDEADBEEF}};
      attr_sop <= 1'b1;
      attr_eop <= 1'b0;
    end else if (in_ptr == in_hold_at || (in_gap != 0 && int'(hash(seed ^ in_draw) % 100) < in_gap)) begin
      attr_valid <= 1'b0;
    end else if (in_inner_gap != 0 && !in_beats[in_ptr][259] &&
                 int'(hash(seed ^ in_draw ^ 32'h5eed0000) % 100) < in_inner_gap) begin
      attr_valid <= 1'b0;
    end else if (in_waited < int'(in_beats[in_ptr][271:264])) begin
      // Idle cycles that the vectors ask for ahead of this beat
      attr_valid <= 1'b0;
      in_waited = in_waited + 1;
    end else begin
      attr_valid <= 1'b1;
      attr_data <= in_beats[in_ptr][255:0];
      attr_sop <= in_beats[in_ptr][256];
      attr_eop <= in_beats[in_ptr][257];
    end
  end

  // AW and W against the model
  always @(posedge clk) begin
    if (rst_n) begin
      if (axi_awvalid && axi_awready) begin
        if (aw_ptr >= aw_limit) begin
          complain($sformatf("unexpected AW %h len %0d", axi_awaddr, axi_awlen));
        end else if ({axi_awaddr, axi_awlen} != exp_aw[aw_ptr]) begin
          complain($sformatf("AW %0d: got %h len %0d, expected %h len %0d", aw_ptr, axi_awaddr, axi_awlen,
                             exp_aw[aw_ptr][47:8], exp_aw[aw_ptr][7:0]));
        end
        if (trace)
          $display("[%0d] AW %0d addr %h len %0d", cycle, aw_ptr, axi_awaddr, axi_awlen);
        aw_ptr = aw_ptr + 1;
        aw_seen.push_back(axi_awaddr);
      end
      if (axi_wvalid && axi_wready) begin
        logic [255:0] mask;
        logic [255:0] line;
        longint       address;
        for (int i = 0; i < 32; i++)
          mask[8 * i +: 8] = {8{axi_wstrb[i]}};
        if (w_ptr >= w_limit) begin
          complain($sformatf("unexpected W beat, strobes %h", axi_wstrb));
        end else if (axi_wstrb != exp_w[w_ptr][287:256] || axi_wlast != exp_w[w_ptr][288] ||
                     (axi_wdata & mask) != (exp_w[w_ptr][255:0] & mask)) begin
          complain($sformatf("W %0d: got last %0d strb %h data %h, expected last %0d strb %h data %h", w_ptr,
                             axi_wlast, axi_wstrb, axi_wdata, exp_w[w_ptr][288], exp_w[w_ptr][287:256],
                             exp_w[w_ptr][255:0]));
        end
        if (trace)
          $display("[%0d] W %0d strb %h last %0d", cycle, w_ptr, axi_wstrb, axi_wlast);
        if (w_ptr < W_MAX) begin
          w_cycle[w_ptr] = cycle;
          w_time[w_ptr] = $realtime;
        end
        w_ptr = w_ptr + 1;

        // Memory image
        if (aw_seen.size() != 0) begin
          address = 64'(aw_seen[0] >> 5) + 64'(w_seen_beat);
          // Test for the line first, because a read of a missing key inserts it with a random value
          line = '0;
          if (memory.exists(address))
            line = memory[address];
          memory[address] = (line & ~mask) | (axi_wdata & mask);
          w_seen_beat = w_seen_beat + 1;
          if (axi_wlast) begin
            void'(aw_seen.pop_front());
            w_seen_beat = 0;
          end
        end
      end
    end else begin
      aw_seen.delete();
      w_seen_beat = 0;
    end
  end

  // AHB-Lite master
  typedef struct packed {
    int          tag;
    logic [3:0]  op;
    logic [2:0]  size;
    logic [11:0] address;
    logic [31:0] mask;
    logic [31:0] data;
  } ahb_request_t;

  localparam int KIND_NONE = 0;
  localparam int KIND_ACCESS = 1;
  localparam int KIND_IDLE = 2;
  localparam int KIND_OTHER = 3;

  ahb_request_t ahb_queue[$];
  ahb_request_t address_request;
  ahb_request_t data_request;
  int           address_kind;
  int           data_kind;
  int           data_cycles;
  logic         data_selected;
  int           other_wait;
  logic         other_ready = 1'b1;
  logic         ahb_mix;
  int           ahb_draw;
  int           ahb_next_tag;
  logic         error_first;
  logic         ahb_done [TAG_MASK + 1];
  logic         ahb_lost [TAG_MASK + 1];
  logic         ahb_driven [TAG_MASK + 1];
  int           ahb_driven_at [TAG_MASK + 1];
  logic         ahb_resp [TAG_MASK + 1];
  logic [31:0]  ahb_data [TAG_MASK + 1];
  int           ahb_completed;

  assign ahb_hready = data_selected ? ahb_hreadyout : other_ready;

  task automatic ahb_finish(input ahb_request_t request, input logic lost, input logic response,
                            input logic [31:0] data);
    int slot;
    slot = request.tag & TAG_MASK;
    ahb_done[slot] = 1'b1;
    ahb_lost[slot] = lost;
    ahb_resp[slot] = response;
    ahb_data[slot] = data;
    ahb_completed = ahb_completed + 1;
    if (lost)
      return;
    case (request.op)
      OP_WRITE: if (response)
        complain($sformatf("AHB write %h: ERROR, expected OKAY", request.address));
      OP_WRITE_ERROR: if (!response)
        complain($sformatf("AHB write %h: OKAY, expected ERROR", request.address));
      OP_READ: if (response || ((data ^ request.data) & request.mask) != 0)
        complain($sformatf("AHB read %h: %s %h, expected OKAY %h mask %h", request.address,
                           response ? "ERROR" : "OKAY", data, request.data, request.mask));
      OP_READ_ERROR: if (!response)
        complain($sformatf("AHB read %h: OKAY, expected ERROR", request.address));
      default: ;
    endcase
  endtask

  // The master leaves reset at the first edge at which it sees hresetn high,
  // as an AHB-Lite master does, so its first address phase is sampled at the
  // next edge.
  always @(posedge hclk) begin

    // Check that a slave whose reset is in effect is ready with OKAY, except
    // in the data phase of a transfer that it sampled, which it may hold
    if (hcycle > 6 && !fabric_sync[2] && data_kind != KIND_ACCESS && (!ahb_hreadyout || ahb_hresp))
      complain("AHB slave not OKAY and ready while the fabric reset is in effect");

    if (!hresetn) begin

      // Bus reset: every access in flight is lost
      if (address_kind == KIND_ACCESS)
        ahb_finish(address_request, 1'b1, 1'b0, '0);
      if (data_kind == KIND_ACCESS)
        ahb_finish(data_request, 1'b1, 1'b0, '0);
      while (ahb_queue.size() != 0)
        ahb_finish(ahb_queue.pop_front(), 1'b1, 1'b0, '0);
      address_kind = KIND_NONE;
      data_kind = KIND_NONE;
      data_selected <= 1'b0;
      other_ready <= 1'b1;
      error_first = 1'b0;
      ahb_hsel <= 1'b0;
      ahb_htrans <= 2'b00;
    end else if (ahb_hready) begin

      // Data phase ends
      if (data_kind == KIND_ACCESS) begin
        if (ahb_hresp && !error_first)
          complain($sformatf("AHB ERROR response to %h without its first cycle", data_request.address));
        ahb_finish(data_request, 1'b0, ahb_hresp, ahb_hrdata);
      end
      if (data_kind == KIND_IDLE && (ahb_hresp || data_cycles != 0))
        complain("AHB IDLE transfer not answered with a zero-wait OKAY");
      error_first = 1'b0;

      // Address phase becomes the data phase
      data_kind = address_kind;
      data_request = address_request;
      data_cycles = 0;
      data_selected <= ahb_hsel;
      ahb_hwdata <= address_request.data;
      if (address_kind == KIND_OTHER) begin
        ahb_draw = ahb_draw + 1;
        other_wait = int'(hash(seed ^ ahb_draw ^ 32'h55aa0000) % 4);
        other_ready <= other_wait == 0;
      end else begin
        other_ready <= 1'b1;
      end

      // Next address phase
      ahb_draw = ahb_draw + 1;
      address_kind = KIND_NONE;
      if (ahb_mix && hash(seed ^ ahb_draw) % 100 < 30) begin
        address_kind = hash(seed ^ ahb_draw ^ 32'h1234) % 2 == 0 ? KIND_IDLE : KIND_OTHER;
        address_request.address = 12'(hash(seed ^ ahb_draw ^ 32'h777) & 12'hFFC);
        address_request.data = hash(seed ^ ahb_draw ^ 32'h999);
      end else if (ahb_queue.size() != 0) begin
        address_kind = KIND_ACCESS;
        address_request = ahb_queue.pop_front();
        ahb_driven[address_request.tag & TAG_MASK] = 1'b1;
        ahb_driven_at[address_request.tag & TAG_MASK] = hcycle;
      end
      case (address_kind)
        KIND_ACCESS: begin
          ahb_hsel <= 1'b1;
          ahb_htrans <= 2'b10;
          ahb_haddr <= address_request.address;
          ahb_hwrite <= address_request.op == OP_WRITE || address_request.op == OP_WRITE_ERROR ||
                        address_request.op == OP_WRITE_ANY;
          ahb_hsize <= address_request.size;
        end
        KIND_IDLE: begin
          ahb_hsel <= 1'b1;
          ahb_htrans <= 2'b00;
          ahb_haddr <= address_request.address;
          ahb_hwrite <= address_request.data[0];
          ahb_hsize <= 3'd2;
        end
        KIND_OTHER: begin
          ahb_hsel <= 1'b0;
          ahb_htrans <= 2'b10;
          ahb_haddr <= address_request.address;
          ahb_hwrite <= address_request.data[0];
          ahb_hsize <= 3'd2;
        end
        default: begin
          ahb_hsel <= 1'b0;
          ahb_htrans <= 2'b00;
        end
      endcase
    end else begin

      // Wait state
      data_cycles = data_cycles + 1;
      if (data_kind == KIND_OTHER) begin
        other_wait = other_wait - 1;
        other_ready <= other_wait <= 0;
      end
      if (data_kind == KIND_ACCESS && error_first && !(ahb_hresp && ahb_hreadyout))
        complain($sformatf("AHB ERROR response to %h not two cycles", data_request.address));
      error_first = data_kind == KIND_ACCESS && ahb_hresp;
      if (data_kind == KIND_IDLE)
        complain("AHB wait state on an IDLE transfer");
    end
  end

  // Queue one access and return its tag
  function automatic int ahb_push(input logic [3:0] op, input logic [11:0] address, input logic [31:0] data,
                                  input logic [31:0] mask, input logic [2:0] size);
    ahb_request_t request;
    request.tag = ahb_next_tag;
    request.op = op;
    request.address = address;
    request.data = data;
    request.mask = mask;
    request.size = size;
    ahb_done[ahb_next_tag & TAG_MASK] = 1'b0;
    ahb_driven[ahb_next_tag & TAG_MASK] = 1'b0;
    ahb_next_tag = ahb_next_tag + 1;
    ahb_queue.push_back(request);
    return request.tag;
  endfunction

  task automatic ahb_wait(input int tag);
    int start;
    int completed;
    start = cycle;
    completed = ahb_completed;
    while (!ahb_done[tag & TAG_MASK]) begin
      @(posedge hclk);
      if (ahb_completed != completed) begin
        completed = ahb_completed;
        start = cycle;
      end
      if (cycle - start > 1000) begin
        complain($sformatf("watchdog: AHB access %0d never completed", tag));
        finish_bench();
      end
    end
  endtask

  task automatic ahb_access(input logic [3:0] op, input logic [11:0] address, input logic [31:0] data,
                            output logic response, output logic [31:0] read_data, output logic lost);
    int tag;
    tag = ahb_push(op, address, data, 32'hFFFFFFFF, 3'd2);
    ahb_wait(tag);
    response = ahb_resp[tag & TAG_MASK];
    read_data = ahb_data[tag & TAG_MASK];
    lost = ahb_lost[tag & TAG_MASK];
  endtask

  task automatic ahb_read_value(input logic [11:0] address, output logic [31:0] value);
    logic response;
    logic lost;
    ahb_access(OP_READ_ANY, address, 32'h0, response, value, lost);
    if (response || lost)
      complain($sformatf("AHB read %h failed", address));
  endtask

  // Run a script range; polls wait for everything before them
  task automatic ahb_script(input int start, input int count);
    int last;
    last = -1;
    for (int i = start; i < start + count; i++) begin
      logic [95:0] entry;
      entry = ahb_ops[i];
      if (entry[95:92] == OP_POLL) begin
        int polls;
        logic response;
        logic [31:0] value;
        logic lost;
        if (last >= 0)
          ahb_wait(last);
        polls = 0;
        do begin
          ahb_access(OP_READ_ANY, entry[87:76], 32'h0, response, value, lost);
          polls = polls + 1;
          if (polls > 400) begin
            complain($sformatf("watchdog: register %h never reached %h (last %h)", entry[87:76], entry[31:0], value));
            finish_bench();
          end
        end while (response || ((value ^ entry[31:0]) & entry[63:32]) != 0);
      end else begin
        last = ahb_push(entry[95:92], entry[87:76], entry[31:0], entry[63:32], entry[90:88]);
      end
    end
    if (last >= 0)
      ahb_wait(last);
  endtask

  // Phase table fields
  function automatic int field(input int phase, input int index);
    return int'(phase_table[phase][32 * index +: 32]);
  endfunction

  // Load one run's vectors
  task automatic load_vectors();
    string folder;
    folder = {"tests/cases/", test_name};
    for (int i = 0; i < PHASE_MAX; i++)
      phase_table[i] = '1;
    $readmemh({folder, "/phase.hex"}, phase_table);
    $readmemh({folder, "/ahb.hex"}, ahb_ops);
    $readmemh({folder, "/in.hex"}, in_beats);
    $readmemh({folder, "/aw.hex"}, exp_aw);
    $readmemh({folder, "/w.hex"}, exp_w);
    $readmemh({folder, "/mem.hex"}, exp_mem);
    phase_count = 0;
    while (phase_count < PHASE_MAX && phase_table[phase_count] != '1)
      phase_count = phase_count + 1;
    if (phase_count == 0) begin
      complain($sformatf("no vectors in %s", folder));
      finish_bench();
    end
    $display("loaded %0d phases from %s", phase_count, folder);
  endtask

  // Reset pulses at the minimum lengths
  task automatic core_reset_pulse();
    @(negedge clk);
    rst_n = 1'b0;
    in_run = 1'b0;
    memory.delete();
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic fabric_reset_pulse();
    @(negedge hclk);
    hresetn = 1'b0;
    repeat (FABRIC_RESET_CYCLES) @(posedge hclk);
    @(negedge hclk);
    hresetn = 1'b1;
  endtask

  task automatic both_reset_pulse();
    @(negedge clk);
    rst_n = 1'b0;
    hresetn = 1'b0;
    in_run = 1'b0;
    memory.delete();
    fork
      begin
        repeat (FABRIC_RESET_CYCLES) @(posedge hclk);
        @(negedge hclk);
        hresetn = 1'b1;
      end
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
    join
  endtask

  // Return in the fabric cycle after a reset ends, so that the next access is sampled in its first cycle
  task automatic after_reset();
    @(posedge hclk);
    @(negedge hclk);
  endtask

  // Point the checkers at a phase
  task automatic expect_phase(input int phase);
    @(negedge clk);
    in_run = 1'b0;
    aw_ptr = field(phase, 6);
    aw_limit = field(phase, 6) + field(phase, 7);
    w_ptr = field(phase, 8);
    w_limit = field(phase, 8) + field(phase, 9);
    in_ptr = field(phase, 4);
    in_end = field(phase, 4) + field(phase, 5);
    in_gap = field(phase, 12);
    in_hold_at = -1;
    in_waited = 0;
    axi_profile = 3'(field(phase, 13));
    axi_bresp_period = 32'(field(phase, 14));
  endtask

  // Wait for every beat, burst and response of the phase
  task automatic wait_traffic(input int phase);
    int last_progress;
    int last_count;
    last_progress = cycle;
    last_count = -1;
    while (in_ptr < in_end || aw_ptr < aw_limit || w_ptr < w_limit || axi_outstanding != 0) begin
      @(posedge clk);
      if (in_ptr + aw_ptr + w_ptr + axi_b_total != last_count) begin
        last_count = in_ptr + aw_ptr + w_ptr + axi_b_total;
        last_progress = cycle;
      end
      if (cycle - last_progress > 3000) begin
        complain($sformatf("watchdog: phase %0d stalled with input %0d/%0d, AW %0d/%0d, W %0d/%0d, %0d outstanding",
                           phase, in_ptr, in_end, aw_ptr, aw_limit, w_ptr, w_limit, axi_outstanding));
        finish_bench();
      end
    end
    repeat (4) @(posedge clk);
  endtask

  task automatic check_memory(input int start, input int count);
    int bad;
    bad = 0;
    if (memory.num() != count)
      complain($sformatf("memory holds %0d lines, expected %0d", memory.num(), count));
    for (int i = start; i < start + count; i++) begin
      longint line;
      line = 64'(exp_mem[i][295:256] >> 5);
      if (!memory.exists(line)) begin
        bad = bad + 1;
        if (bad <= 4)
          complain($sformatf("memory line %h never written", exp_mem[i][295:256]));
      end else if (memory[line] != exp_mem[i][255:0]) begin
        bad = bad + 1;
        if (bad <= 4)
          complain($sformatf("memory line %h: got %h, expected %h", exp_mem[i][295:256], memory[line],
                             exp_mem[i][255:0]));
      end
    end
    $display("  memory image: %0d lines compared, %0d differ", count, bad);
  endtask

  // Latency of every vertex and the steady-state rate of the phase. The
  // first W beat of each primitive is left in prim_w_cycle and prim_w_index.
  task automatic measure(input int phase, input logic judge, output int worst, output real per_primitive,
                         output real expected, output logic full_rate);
    int first;
    int beats;
    int primitives;
    int times[$];
    int w_index[$];
    worst = 0;
    first = field(phase, 4);
    beats = field(phase, 5);
    for (int i = first; i < first + beats; i++) begin
      int offset;
      offset = int'(in_beats[i][303:288]);
      if (in_beats[i][258] && offset != 32'h0000FFFF) begin
        int latency;
        latency = w_cycle[field(phase, 8) + offset] - in_cycle[i];
        if (latency > worst)
          worst = latency;
        if (in_beats[i][259]) begin
          times.push_back(w_cycle[field(phase, 8) + offset]);
          w_index.push_back(offset);
        end
      end
    end
    primitives = times.size();
    prim_w_cycle = times;
    prim_w_index = w_index;
    per_primitive = 0.0;
    expected = 0.0;
    full_rate = 1'b0;
    if (primitives >= 34) begin
      int k0;
      int beats_per_primitive;
      real store;
      real output_beats;
      k0 = primitives - 34;
      per_primitive = real'(times[k0 + 32] - times[k0]) / 32.0;
      beats_per_primitive = beats / primitives;
      store = 2.0 * beats_per_primitive;
      output_beats = real'(w_index[k0 + 32] - w_index[k0]) / 32.0;
      expected = output_beats >= store ? output_beats : store;
      full_rate = output_beats >= store;
    end
    // The bound holds only for primitives offered in consecutive cycles
    if (judge && worst > LATENCY_LIMIT && in_inner_gap == 0)
      complain($sformatf("phase %0d: vertex latency %0d cycles, limit %0d", phase, worst, LATENCY_LIMIT));
  endtask

  // One phase: script, traffic, script, memory
  task automatic run_phase(input int phase);
    $display("[%0t] phase %0d: tag %0d, %0d input beats, %0d bursts, %0d W beats", $time, phase,
             field(phase, 15), field(phase, 5), field(phase, 7), field(phase, 9));
    expect_phase(phase);

    // After a reset the first beat waits on the bus from the first cycle
    if (field(phase, 15) == TAG_FIRST_ACCESS)
      in_run = 1'b1;
    ahb_script(field(phase, 0), field(phase, 1));
    in_run = 1'b1;
    wait_traffic(phase);
    ahb_script(field(phase, 2), field(phase, 3));
    if (field(phase, 11) != 0)
      check_memory(field(phase, 10), field(phase, 11));
  endtask

  // Shaping register addresses
  function automatic logic [11:0] shaping_address(input int index);
    if (index == 0)
      return 12'h00C;
    if (index == 1)
      return 12'h010;
    if (index < 6)
      return 12'(12'h018 + 4 * (index - 2));
    if (index < 34)
      return 12'(32'h040 + 32'h020 * ((index - 6) / 7) + 4 * ((index - 6) % 7));
    return 12'(12'h0C0 + 4 * (index - 34));
  endfunction

  localparam int SHAPING_COUNT = 42;

  // Shaping writes that must all get ERROR
  task automatic refused_writes(input string state, input int count);
    int tags[$];
    for (int i = 0; i < count; i++) begin
      int index;
      index = (i + cycle) % SHAPING_COUNT;
      tags.push_back(ahb_push(OP_WRITE_ERROR, shaping_address(index), hash(32'(index) ^ 32'hC0FFEE) & 32'hFFFFFFFC,
                              32'hFFFFFFFF, 3'd2));
    end
    foreach (tags[i])
      ahb_wait(tags[i]);
    $display("  %0d shaping writes refused: %s", count, state);
  endtask

  // Phases with their own sequences
  task automatic run_write_rule(input int phase);
    int hold;
    expect_phase(phase);
    ahb_script(field(phase, 0), field(phase, 1));
    refused_writes("enabled and idle", SHAPING_COUNT);

    // Hold the input inside the fourth primitive
    hold = field(phase, 4) + 3 * 6 + 4;
    in_hold_at = hold;
    in_run = 1'b1;
    while (in_ptr < hold)
      @(posedge clk);
    refused_writes("input stopped inside a primitive", SHAPING_COUNT);
    in_hold_at = -1;

    // Writes while primitives flow, then hold the last primitive's responses
    while (in_ptr < in_end - 6)
      refused_writes("input and emission running", 8);
    axi_hold_b = 1'b1;
    while (in_ptr < in_end)
      refused_writes("last primitive entering", 8);
    while (w_ptr < w_limit)
      refused_writes("output draining", 8);
    refused_writes("B responses owed, enabled", SHAPING_COUNT);
    begin
      logic response;
      logic [31:0] value;
      logic lost;
      ahb_access(OP_WRITE, REG_CTRL, 32'h0, response, value, lost);
      ahb_access(OP_READ_ANY, REG_STATUS, 32'h0, response, value, lost);
      if (value[0])
        complain("STATUS.IDLE is 1 while B responses are owed");
    end
    refused_writes("disabled, B responses owed", SHAPING_COUNT);
    axi_hold_b = 1'b0;
    wait_traffic(phase);
    ahb_script(field(phase, 2), field(phase, 3));
  endtask

  task automatic run_disable_mid(input int phase);
    int hold;
    logic response;
    logic [31:0] value;
    logic lost;
    expect_phase(phase);
    ahb_script(field(phase, 0), field(phase, 1));

    // Stop after two vertices of the last triangle, then disable
    hold = field(phase, 4) + 2 * 6 + 4;
    in_hold_at = hold;
    in_run = 1'b1;
    while (in_ptr < hold)
      @(posedge clk);
    repeat (30) @(posedge clk);
    ahb_access(OP_WRITE, REG_CTRL, 32'h0, response, value, lost);
    @(negedge clk);
    in_extra = 1'b1;
    in_hold_at = -1;
    wait_traffic(phase);
    repeat (100) @(posedge clk);
    if (attr_ready)
      complain("attr_ready is 1 at a primitive boundary after a disable");
    @(negedge clk);
    in_extra = 1'b0;
    $display("  disable in mid-primitive: primitive completed, next beat held off");
    ahb_script(field(phase, 2), field(phase, 3));
  endtask

  task automatic run_counters(input int phase);
    longint needed_start;
    longint needed_end;
    longint written_start;
    longint written_end;
    longint needed_last;
    longint written_last;
    int reads;
    needed_start = {field(phase, 17), field(phase, 16)};
    needed_end = {field(phase, 19), field(phase, 18)};
    written_start = {field(phase, 21), field(phase, 20)};
    written_end = {field(phase, 23), field(phase, 22)};
    needed_last = needed_start;
    written_last = written_start;
    reads = 0;
    expect_phase(phase);
    ahb_script(field(phase, 0), field(phase, 1));
    in_run = 1'b1;

    // Read both counters low word first while they cross the carry
    while (in_ptr < in_end) begin
      logic [31:0] low;
      logic [31:0] high;
      longint value;
      ahb_read_value(REG_NEEDED_LO, low);
      ahb_read_value(REG_NEEDED_HI, high);
      value = {high, low};
      if (value < needed_last || value > needed_end)
        complain($sformatf("PRIM_NEEDED read %h after %h, range %h to %h", value, needed_last, needed_start,
                           needed_end));
      needed_last = value;
      ahb_read_value(REG_WRITTEN_LO, low);
      ahb_read_value(REG_WRITTEN_HI, high);
      value = {high, low};
      if (value < written_last || value > written_end)
        complain($sformatf("PRIM_WRITTEN read %h after %h, range %h to %h", value, written_last, written_start,
                           written_end));
      written_last = value;
      reads = reads + 1;
    end
    $display("  %0d counter pairs read across the carry", reads);
    wait_traffic(phase);
    ahb_script(field(phase, 2), field(phase, 3));
  endtask

  // Reset in mid-burst; the checkers then move to the next phase
  task automatic run_reset_mid(input int phase, input int kind);
    int stop_at;
    expect_phase(phase);
    ahb_script(field(phase, 0), field(phase, 1));
    in_run = 1'b1;
    stop_at = field(phase, 8) + 30 + int'(hash(32'(seed)) % 30);
    while (w_ptr < stop_at || w_seen_beat == 0)
      @(posedge clk);
    $display("  reset after W beat %0d of %0d, inside a burst", w_ptr - field(phase, 8), field(phase, 9));
    if (kind == 0)
      core_reset_pulse();
    else
      both_reset_pulse();
    expect_phase(phase + 1);
    after_reset();
  endtask

  task automatic run_fabric_reset_mid(input int phase);
    int stop_at;
    int lost;
    int reads;
    logic response;
    logic [31:0] value;
    logic lost_flag;
    expect_phase(phase);
    ahb_script(field(phase, 0), field(phase, 1));
    in_run = 1'b1;
    stop_at = field(phase, 8) + field(phase, 9) / 3;
    lost = 0;
    reads = 0;

    // Reads that the fabric reset cuts
    while (w_ptr < stop_at) begin
      ahb_access(OP_READ_ANY, REG_ID, 32'h0, response, value, lost_flag);
      if (response || value != ID_VALUE)
        complain($sformatf("ID read during traffic: %s %h", response ? "ERROR" : "OKAY", value));
      reads = reads + 1;
    end
    begin
      int tag;
      tag = ahb_push(OP_READ_ANY, REG_ID, 32'h0, 32'hFFFFFFFF, 3'd2);
      @(posedge hclk);
      fabric_reset_pulse();
      ahb_wait(tag);
      if (ahb_lost[tag & TAG_MASK])
        lost = lost + 1;
      else if (ahb_resp[tag & TAG_MASK] || ahb_data[tag & TAG_MASK] != ID_VALUE)
        complain("ID read cut by the fabric reset returned wrong data");
    end
    after_reset();
    ahb_access(OP_READ_ANY, REG_ID, 32'h0, response, value, lost_flag);
    if (response || lost_flag || value != ID_VALUE)
      complain($sformatf("first access after the fabric reset: %s %h", response ? "ERROR" : "OKAY", value));
    while (w_ptr < w_limit) begin
      ahb_access(OP_READ_ANY, REG_ID, 32'h0, response, value, lost_flag);
      reads = reads + 1;
    end
    $display("  fabric reset in mid-traffic: %0d reads, %0d lost", reads, lost);
    wait_traffic(phase);
    ahb_script(field(phase, 2), field(phase, 3));
    if (field(phase, 11) != 0)
      check_memory(field(phase, 10), field(phase, 11));
  endtask

  // Reset in each cycle of the register handshake
  task automatic run_handshake(input int phase, input int kind);
    int outcome_error;
    int outcome_okay;
    int outcome_lost;
    logic [31:0] previous;
    logic [31:0] written;
    expect_phase(phase);
    outcome_error = 0;
    outcome_okay = 0;
    outcome_lost = 0;
    previous = 32'h0;
    if (kind == 1)
      ahb_read_value(12'h0D0, previous);
    for (int step = 0; step < 32; step++) begin
      int tag;
      logic write;
      logic [31:0] value;
      logic response;
      logic lost;
      write = kind != 2 && step % 2 == 1;
      written = 32'h40000000 + 32'(step) * 32'h100;
      if (write)
        tag = ahb_push(OP_WRITE_ANY, kind == 0 ? 12'h0C8 : 12'h0D0, written, 32'hFFFFFFFF, 3'd2);
      else
        tag = ahb_push(OP_READ_ANY, REG_ID, 32'h0, 32'hFFFFFFFF, 3'd2);
      // Count from the cycle the address phase is driven, one hclk before the unit samples it
      while (!ahb_driven[tag & TAG_MASK])
        @(posedge hclk);
      repeat (step) @(posedge clk);
      case (kind)
        0: core_reset_pulse();
        1: fabric_reset_pulse();
        default: both_reset_pulse();
      endcase
      ahb_wait(tag);
      if (ahb_lost[tag & TAG_MASK])
        outcome_lost = outcome_lost + 1;
      else if (ahb_resp[tag & TAG_MASK])
        outcome_error = outcome_error + 1;
      else if (!write && ahb_data[tag & TAG_MASK] != ID_VALUE)
        complain($sformatf("handshake step %0d: ID read returned OKAY %h", step, ahb_data[tag & TAG_MASK]));
      else
        outcome_okay = outcome_okay + 1;
      after_reset();
      ahb_access(OP_READ_ANY, REG_ID, 32'h0, response, value, lost);
      if (response || lost || value != ID_VALUE)
        complain($sformatf("handshake step %0d: first access after the reset gave %s %h", step,
                           response ? "ERROR" : "OKAY", value));
      // A core reset leaves every register at its reset value, whatever the access it cut
      if (kind == 0) begin
        ahb_read_value(12'h0C8, value);
        if (value != 32'h0)
          complain($sformatf("handshake step %0d: VIEW_OFFSET[1] is %h after a core reset", step, value));
      end
      if (kind == 1) begin
        ahb_read_value(12'h0D0, value);
        if (value != previous && !(write && value == written))
          complain($sformatf("handshake step %0d: VIEW_OFFSET[2] is %h, expected %h or %h", step, value,
                             previous, written));
        previous = value;
      end
    end
    $display("  %s reset in each handshake cycle: %0d OKAY, %0d ERROR, %0d lost",
             kind == 0 ? "core" : kind == 1 ? "fabric" : "both", outcome_okay, outcome_error, outcome_lost);
    if (kind == 0 && (outcome_okay == 0 || outcome_error == 0))
      complain("the core reset sweep did not reach both outcomes");

    // An access that starts inside a core reset gets ERROR
    if (kind == 0) begin
      logic response;
      logic [31:0] value;
      logic lost;
      @(negedge clk);
      rst_n = 1'b0;
      in_run = 1'b0;
      memory.delete();
      repeat (FABRIC_RESET_CYCLES * 2) @(posedge hclk);
      ahb_access(OP_READ_ANY, REG_ID, 32'h0, response, value, lost);
      if (!response || lost)
        complain($sformatf("ID read inside a core reset: %s %h, expected ERROR", lost ? "lost" : "OKAY", value));
      repeat (CORE_RESET_CYCLES) @(posedge clk);
      @(negedge clk);
      rst_n = 1'b1;
      after_reset();
      ahb_access(OP_READ_ANY, REG_ID, 32'h0, response, value, lost);
      if (response || lost || value != ID_VALUE)
        complain("first access after a long core reset failed");
      $display("  access inside a core reset answered with ERROR");
    end
    ahb_script(field(phase, 0), field(phase, 1));
    ahb_script(field(phase, 2), field(phase, 3));
  endtask

  // W beats and cycles from primitive 4 to the fourth from last of a stream
  // whose every primitive meets the full-rate rule
  task automatic check_full_rate(input int phase);
    int first;
    int last;
    int beats;
    int cycles;
    first = 4;
    last = prim_w_cycle.size() - 4;
    if (last - first < 16) begin
      complain($sformatf("phase %0d: %0d primitives are too few for a rate", phase, prim_w_cycle.size()));
      return;
    end
    beats = prim_w_index[last] - prim_w_index[first];
    cycles = prim_w_cycle[last] - prim_w_cycle[first];
    $display("  phase %0d: %0d W beats in %0d cycles over primitives %0d to %0d (%0.2f cycles a primitive)", phase,
             beats, cycles, first, last, real'(cycles) / real'(last - first));
    if (field(phase, 16) == 1)
      tri2_views23 = real'(cycles) / real'(last - first);
    if (cycles != beats)
      complain($sformatf("phase %0d: %0d W beats in %0d cycles, full rate is a beat every cycle", phase, beats,
                         cycles));
  endtask

  // One configuration of the latency sweep, judged at the end of the run
  task automatic report_sweep(input int phase, input int worst);
    string setting;
    string noun;
    noun = field(phase, 19) == 1 ? "vertex" : "vertices";
    setting = $sformatf("views 0x%0h, buffer %0d, %0d-dword record, %0d %s of %0d dwords, offset %0d",
                        field(phase, 16), field(phase, 17), field(phase, 18), field(phase, 19), noun,
                        field(phase, 20), field(phase, 21));
    sweep_count = sweep_count + 1;
    if (worst > LATENCY_LIMIT) begin
      sweep_over = sweep_over + 1;
      $display("  phase %0d: latency %0d cycles with %s", phase, worst, setting);
    end
    if (worst > sweep_worst) begin
      sweep_worst = worst;
      sweep_worst_case = setting;
    end
  endtask

  // Resets released 50 to 250 ps after an hclk edge E0, with a write of
  // BASE_LO[0] or a read of ID driven from E1, where the master first sees
  // hresetn high, and sampled at E2
  task automatic run_release(input int phase, input logic with_core);
    int served;
    int refused;
    int dropped;
    string name;
    name = with_core ? "both resets" : "fabric reset";
    expect_phase(phase);
    ahb_script(field(phase, 0), field(phase, 1));
    served = 0;
    refused = 0;
    dropped = 0;
    for (int step = 0; step < 12; step++) begin
      int delay_ps;
      int edge_e0;
      int tag;
      logic write;
      logic response;
      logic [31:0] old_value;
      logic [31:0] written;
      logic [31:0] value;
      string what;
      delay_ps = 50 + 40 * (step / 2);
      write = step % 2 == 0;
      written = 32'h5A000000 + 32'(step) * 32'h00010040;
      what = write ? "write of BASE_LO[0]" : "read of ID";
      old_value = 32'h0;
      if (!with_core)
        ahb_read_value(REG_BASE_LO0, old_value);

      // Assert the resets for their minimum lengths
      @(negedge hclk);
      hresetn = 1'b0;
      if (with_core) begin
        rst_n = 1'b0;
        in_run = 1'b0;
        memory.delete();
        repeat (CORE_RESET_CYCLES) @(posedge clk);
      end
      repeat (FABRIC_RESET_CYCLES) @(posedge hclk);

      // Release after E0 with the access queued for E1
      @(posedge hclk);
      #(real'(delay_ps) / 1000.0);
      edge_e0 = hcycle;
      if (write)
        tag = ahb_push(OP_WRITE_ANY, REG_BASE_LO0, written, 32'hFFFFFFFF, 3'd2);
      else
        tag = ahb_push(OP_READ_ANY, REG_ID, 32'h0, 32'hFFFFFFFF, 3'd2);
      hresetn = 1'b1;
      if (with_core)
        rst_n = 1'b1;
      ahb_wait(tag);
      if (ahb_lost[tag & TAG_MASK] || !ahb_driven[tag & TAG_MASK]) begin
        complain($sformatf("%s released %0d ps after an edge: %s never reached the bus", name, delay_ps, what));
        continue;
      end
      if (ahb_driven_at[tag & TAG_MASK] != edge_e0)
        complain($sformatf("%s released %0d ps after an edge: %s driven from edge E%0d, not E1", name, delay_ps,
                           what, ahb_driven_at[tag & TAG_MASK] - edge_e0 + 1));

      // Read the result once the core is out of reset in both domains
      repeat (8) @(posedge hclk);
      response = ahb_resp[tag & TAG_MASK];
      if (response) begin
        refused = refused + 1;
        if (!with_core)
          complain($sformatf("%s released %0d ps after an edge: %s answered ERROR", name, delay_ps, what));
      end
      if (write) begin
        ahb_read_value(REG_BASE_LO0, value);
        if (!response && value != written) begin
          dropped = dropped + 1;
          complain($sformatf("%s released %0d ps after an edge: %s answered OKAY and lost (reads %h, written %h)",
                             name, delay_ps, what, value, written));
        end else if (response && value != old_value) begin
          complain($sformatf("%s released %0d ps after an edge: %s answered ERROR and changed it to %h", name,
                             delay_ps, what, value));
        end else if (!response) begin
          served = served + 1;
        end
      end else if (!response && ahb_data[tag & TAG_MASK] != ID_VALUE) begin
        dropped = dropped + 1;
        complain($sformatf("%s released %0d ps after an edge: %s answered OKAY with %h, expected %h", name, delay_ps,
                           what, ahb_data[tag & TAG_MASK], ID_VALUE));
      end else if (!response) begin
        served = served + 1;
      end
    end
    $display("  %s released 50 to 250 ps after an hclk edge: 12 accesses at the second edge, %0d served, %0d ERROR, %0d answered OKAY and lost",
             name, served, refused, dropped);
    ahb_script(field(phase, 2), field(phase, 3));
  endtask

  // First beats of primitives from idle against the admission rule
  task automatic check_admission(input int phase);
    int count;
    int start;
    int found;
    string seen;
    string rule;
    count = field(phase, 16);
    found = 0;
    seen = "0";
    rule = "0";
    for (int i = field(phase, 4); i < field(phase, 4) + field(phase, 5) && found < count; i++) begin
      if (in_beats[i][259]) begin
        if (found == 0) begin
          start = in_cycle[i];
        end else begin
          int offset;
          int expected;
          logic exact;
          string bound;
          offset = in_cycle[i] - start;
          expected = field(phase, 16 + found);
          exact = field(phase, 18 + found) != 0;
          bound = $sformatf("%0d", expected);
          if (!exact)
            bound = {bound, " or later"};
          seen = $sformatf("%s, %0d", seen, offset);
          rule = {rule, ", ", bound};
          if (in_inner_gap == 0 && (exact ? offset != expected : offset < expected))
            complain($sformatf("phase %0d: primitive %0d accepted %0d cycles after the first, the admission rule gives %s",
                               phase, found, offset, bound));
        end
        found = found + 1;
      end
    end
    if (found < count)
      complain($sformatf("phase %0d: %0d of %0d primitives accepted", phase, found, count));
    $display("  phase %0d: first beats of primitives at %s cycles (admission rule %s)", phase, seen, rule);
  endtask

  // Throughput and latency figures of a run
  task automatic report_phase(input int phase);
    int worst;
    real per_primitive;
    real expected;
    logic full_rate;
    int tag;
    tag = field(phase, 15);
    measure(phase, tag != TAG_SWEEP, worst, per_primitive, expected, full_rate);
    if (tag == TAG_SWEEP) begin
      report_sweep(phase, worst);
      return;
    end
    if (worst > latency_worst)
      latency_worst = worst;
    if (tag == TAG_LATENCY && field(phase, 16) != 0)
      check_admission(phase);
    if (tag == TAG_FULL_RATE) begin
      check_full_rate(phase);
      $display("  phase %0d: worst vertex latency %0d", phase, worst);
      return;
    end
    if (tag == TAG_WORKLOAD && field(phase, 16) == 1) begin
      window_first = field(phase, 8) + prim_w_index[2];
      window_last = field(phase, 8) + prim_w_index[prim_w_index.size() - 2];
      window_triangles = prim_w_index.size() - 4;
    end
    // Full rate is a requirement, the store-limited rate only a bound. The figure runs leave the rate to
    // their limits, so that a rate miss never hides a figure.
    if (per_primitive > 0.0) begin
      if (full_rate)
        $display("  phase %0d: %0.2f cycles a primitive (full rate %0.2f), worst vertex latency %0d", phase,
                 per_primitive, expected, worst);
      else
        $display("  phase %0d: %0.2f cycles a primitive (store limit %0.2f), worst vertex latency %0d", phase,
                 per_primitive, expected, worst);
      if (full_rate && per_primitive > expected + 0.01 &&
          (field(phase, 15) == TAG_RATE || field(phase, 15) == TAG_WORKLOAD))
        complain($sformatf("phase %0d: %0.2f cycles a primitive, full rate is %0.2f", phase, per_primitive,
                           expected));
    end else begin
      $display("  phase %0d: worst vertex latency %0d", phase, worst);
    end
    if (field(phase, 15) == TAG_THROUGHPUT)
      tri_cycles[field(phase, 16)] = per_primitive;
  endtask

  task automatic print_figure(input string name, input real value);
    if (value == real'(int'(value)))
      $display("FIGURE %s %0d", name, int'(value));
    else
      $display("FIGURE %s %0.2f", name, value);
  endtask

  // Sequences of the runs
  task automatic run_all_phases();
    int phase;
    phase = 0;
    while (phase < phase_count) begin
      case (field(phase, 15))
        TAG_WRITE_RULE: run_write_rule(phase);
        TAG_DISABLE_MID: run_disable_mid(phase);
        TAG_COUNTERS: run_counters(phase);
        TAG_CORE_RESET_MID: run_reset_mid(phase, 0);
        TAG_BOTH_RESET_MID: run_reset_mid(phase, 2);
        TAG_FABRIC_RESET_MID: run_fabric_reset_mid(phase);
        TAG_CORE_HANDSHAKE: run_handshake(phase, 0);
        TAG_FABRIC_HANDSHAKE: run_handshake(phase, 1);
        TAG_BOTH_HANDSHAKE: run_handshake(phase, 2);
        TAG_FABRIC_RELEASE: run_release(phase, 1'b0);
        TAG_BOTH_RELEASE: run_release(phase, 1'b1);
        default: run_phase(phase);
      endcase
      case (field(phase, 15))
        TAG_THROUGHPUT, TAG_LATENCY, TAG_RATE, TAG_FULL_RATE, TAG_SWEEP, TAG_WORKLOAD: report_phase(phase);
        default: ;
      endcase
      phase = phase + 1;
    end
  endtask

  // Stop a run whose traffic, or else whose register accesses, make no progress
  always @(posedge clk) begin
    logic pending;
    int   count;
    pending = in_ptr < in_end || aw_ptr < aw_limit || w_ptr < w_limit || axi_outstanding != 0;
    count = pending ? in_ptr + aw_ptr + w_ptr + axi_b_total : ahb_completed;
    if (count != progress_count) begin
      progress_count = count;
      progress_cycle = cycle;
    end else if (cycle - progress_cycle > 5000) begin
      if (pending)
        complain($sformatf("watchdog: no transfer for 5000 cycles, input %0d/%0d, AW %0d/%0d, W %0d/%0d, %0d outstanding, attr_ready %0d",
                           in_ptr, in_end, aw_ptr, aw_limit, w_ptr, w_limit, axi_outstanding, attr_ready));
      else
        complain("watchdog: no register access for 5000 cycles");
      finish_bench();
    end
  end

  // Main sequence
  initial begin
    int limit_us;
    errors = 0;
    cycle = 0;
    hcycle = 0;
    in_run = 1'b0;
    in_ptr = 0;
    in_end = 0;
    in_hold_at = -1;
    in_gap = 0;
    in_extra = 1'b0;
    in_draw = 0;
    in_waited = 0;
    aw_ptr = 0;
    aw_limit = 0;
    w_ptr = 0;
    w_limit = 0;
    w_seen_beat = 0;
    axi_profile = 3'd0;
    axi_bresp_period = 32'd0;
    axi_hold_b = 1'b0;
    ahb_mix = 1'b0;
    ahb_draw = 0;
    ahb_next_tag = 0;
    ahb_completed = 0;
    address_kind = KIND_NONE;
    data_kind = KIND_NONE;
    data_selected = 1'b0;
    latency_worst = 0;
    foreach (tri_cycles[i])
      tri_cycles[i] = 0.0;
    tri2_views23 = 0.0;
    sweep_count = 0;
    sweep_over = 0;
    sweep_worst = 0;
    sweep_worst_case = "none";
    window_first = 0;
    window_last = 0;
    window_triangles = 0;
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("no +test=NAME given");
      test_name = "none";
    end
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("inner_idle=%d", in_inner_gap))
      in_inner_gap = 0;
    trace = $test$plusargs("trace");
    progress_count = 0;
    progress_cycle = 0;
    $display("test %s, seed %0d, clk period %0.3f ns, %0d%% idle inside primitives", test_name, seed, period_ns,
             in_inner_gap);
    load_vectors();
    ahb_mix = test_name == "sideband";

    // Watchdog on simulation time
    if (!$value$plusargs("limit_us=%d", limit_us))
      limit_us = 200;
    fork
      begin
        #(limit_us * 1000.0);
        complain($sformatf("watchdog: %0d us of simulation", limit_us));
        finish_bench();
      end
    join_none

    // Both resets from the start, at the minimum lengths
    fork
      begin
        repeat (FABRIC_RESET_CYCLES) @(posedge hclk);
        @(negedge hclk);
        hresetn = 1'b1;
      end
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
    join
    after_reset();

    run_all_phases();

    // Figures
    if (test_name == "throughput") begin
      print_figure("tri4_cycles", tri_cycles[4]);
      print_figure("tri2_cycles", tri_cycles[2]);
      print_figure("tri1_cycles", tri_cycles[1]);
      print_figure("tri2_views23_cycles", tri2_views23);
      if (tri_cycles[4] > 24.0 || tri_cycles[2] > 12.0 || tri_cycles[1] > 12.0)
        complain("a triangle rate is over its limit");
    end
    if (test_name == "latency" || test_name == "latency_views03") begin
      string figure;
      figure = {test_name, "_cycles"};
      if (in_inner_gap != 0)
        figure = {test_name, "_idle_cycles"};
      $display("FIGURE %s %0d", figure, latency_worst);
      if (latency_worst > LATENCY_LIMIT && in_inner_gap == 0)
        complain($sformatf("%s_cycles over its limit", test_name));
    end
    if (sweep_count != 0) begin
      $display("sweep: %0d configurations, %0d over %0d cycles, worst %0d cycles with %s", sweep_count, sweep_over,
               LATENCY_LIMIT, sweep_worst, sweep_worst_case);
      $display("FIGURE latency_sweep_cycles %0d", sweep_worst);
      if (sweep_over != 0)
        complain($sformatf("%0d of %0d sweep configurations over the latency limit", sweep_over, sweep_count));
    end

    // Power window: the steady part of the workload's long draw, where W
    // must be busy in every cycle
    if (test_name == "workload") begin
      int beats;
      int cycles;
      beats = window_last - window_first;
      cycles = w_cycle[window_last] - w_cycle[window_first];
      $display("workload: %0d W beats in %0d cycles from W beat %0d to %0d, %0d triangles, worst vertex latency %0d",
               beats, cycles, window_first, window_last, window_triangles, latency_worst);
      $display("FIGURE cycles %0d", cycle);
      $display("FIGURE workload_from_ns %0.1f", w_time[window_first]);
      $display("FIGURE workload_to_ns %0.1f", w_time[window_last]);
      $display("FIGURE workload_window_beats %0d", beats);
      $display("FIGURE workload_window_cycles %0d", cycles);
      if (window_triangles < 32)
        complain($sformatf("power window holds %0d triangles", window_triangles));
      else if (beats != cycles || cycles != 24 * window_triangles)
        complain($sformatf("power window: %0d W beats in %0d cycles for %0d triangles, expected %0d in %0d", beats,
                           cycles, window_triangles, 24 * window_triangles, 24 * window_triangles));
    end
    finish_bench();
  end

endmodule
