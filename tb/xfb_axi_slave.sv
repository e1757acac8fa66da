// AXI4 write slave for the testbench

`timescale 1ns / 1ps

module xfb_axi_slave (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [2:0]   profile,
  input  logic [31:0]  seed,
  input  logic [31:0]  bresp_period,
  input  logic         hold_b,
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [39:0]  axi_awaddr,
  input  logic [7:0]   axi_awlen,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [255:0] axi_wdata,
  input  logic [31:0]  axi_wstrb,
  input  logic         axi_wlast,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  output int           outstanding,
  output int           outstanding_max,
  output int           b_total,
  output int           b_errors,
  output int           errors
);

  localparam int OUTSTANDING_LIMIT = 32;

  int          draw;
  int          aw_pending[$];
  int          w_beat;
  int          b_due[$];
  logic [1:0]  b_code[$];
  int          b_count;
  int          now;
  int          last_aw;
  logic        releasing;
  logic        aw_wait;
  logic [47:0] aw_held;
  logic        w_wait;
  logic [288:0] w_held;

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

  function automatic int percent();
    draw = draw + 1;
    return int'(hash(seed ^ (draw * 32'h9e3779b9)) % 100);
  endfunction

  function automatic int delay(input int limit);
    draw = draw + 1;
    return int'(hash(seed ^ (draw * 32'h85ebca6b)) % (limit + 1));
  endfunction

  // Error responses rotate through SLVERR, DECERR and EXOKAY
  function automatic logic [1:0] response(input int count);
    if (bresp_period == 0 || count % bresp_period != bresp_period - 1)
      return 2'b00;
    case ((count / bresp_period) % 3)
      0: return 2'b10;
      1: return 2'b11;
      default: return 2'b01;
    endcase
  endfunction

  // Fail a check
  task automatic complain(input string text);
    $display("[%0t] MISMATCH axi slave: %s", $time, text);
    errors = errors + 1;
  endtask

  initial begin
    errors = 0;
    outstanding_max = 0;
    draw = 0;
    now = 0;
    last_aw = 0;
  end

  always @(posedge clk) begin
    now = now + 1;
    if (!rst_n) begin
      aw_pending.delete();
      b_due.delete();
      b_code.delete();
      w_beat = 0;
      b_count = 0;
      outstanding = 0;
      b_total = 0;
      b_errors = 0;
      releasing = 1'b0;
      last_aw = now;
      aw_wait = 1'b0;
      w_wait = 1'b0;
      axi_awready <= 1'b0;
      axi_wready <= 1'b0;
      axi_bvalid <= 1'b0;
      axi_bresp <= 2'b00;
    end else begin

      // Check valid held and payload stable until ready
      if (aw_wait && (!axi_awvalid || {axi_awaddr, axi_awlen} != aw_held))
        complain("AW changed or dropped before its handshake");
      if (w_wait && (!axi_wvalid || {axi_wlast, axi_wstrb, axi_wdata} != w_held))
        complain("W changed or dropped before its handshake");
      aw_wait = axi_awvalid && !axi_awready;
      aw_held = {axi_awaddr, axi_awlen};
      w_wait = axi_wvalid && !axi_wready;
      w_held = {axi_wlast, axi_wstrb, axi_wdata};

      // AW handshake
      if (axi_awvalid && axi_awready) begin
        if (outstanding >= OUTSTANDING_LIMIT)
          complain($sformatf("AW accepted with %0d bursts outstanding", outstanding));
        aw_pending.push_back(int'(axi_awlen));
        outstanding = outstanding + 1;
        if (outstanding > outstanding_max)
          outstanding_max = outstanding;
        last_aw = now;
      end

      // W handshake
      if (axi_wvalid && axi_wready) begin
        if (aw_pending.size() == 0) begin
          complain("W beat before its AW");
        end else begin
          if (axi_wlast != (w_beat == aw_pending[0]))
            complain($sformatf("WLAST %0d on beat %0d of a %0d-beat burst", axi_wlast, w_beat, aw_pending[0] + 1));
          if (axi_wlast || w_beat == aw_pending[0]) begin
            aw_pending.pop_front();
            w_beat = 0;
            b_code.push_back(response(b_count));
            b_count = b_count + 1;
            case (profile)
              3'd0: b_due.push_back(now);
              3'd1: b_due.push_back(now + delay(20));
              3'd2: b_due.push_back(now + delay(60));
              3'd5: b_due.push_back(now + delay(10));
              default: b_due.push_back(now + delay(5));
            endcase
          end else begin
            w_beat = w_beat + 1;
          end
        end
      end

      // B handshake
      if (axi_bvalid && axi_bready) begin
        b_due.pop_front();
        b_code.pop_front();
        outstanding = outstanding - 1;
        b_total = b_total + 1;
        if (axi_bresp != 2'b00)
          b_errors = b_errors + 1;
      end

      // Withheld responses go out together
      if (profile == 3'd4) begin
        if (outstanding >= OUTSTANDING_LIMIT || (b_due.size() != 0 && now - last_aw > 64))
          releasing = 1'b1;
        if (b_due.size() == 0)
          releasing = 1'b0;
      end
      if (axi_bvalid && !axi_bready) begin
        axi_bvalid <= 1'b1;
      end else if (b_due.size() != 0 && !hold_b && (profile == 3'd4 ? releasing : b_due[0] <= now)) begin
        axi_bvalid <= 1'b1;
        axi_bresp <= b_code[0];
      end else begin
        axi_bvalid <= 1'b0;
        axi_bresp <= 2'b00;
      end

      // Ready patterns
      case (profile)
        3'd1: begin
          axi_awready <= percent() < 70;
          axi_wready <= percent() < 60;
        end
        3'd2: begin
          axi_awready <= percent() < 20;
          axi_wready <= percent() < 30;
        end
        3'd3: begin
          axi_awready <= now % 40 == 0;
          axi_wready <= 1'b1;
        end
        3'd5: begin
          axi_awready <= 1'b1;
          axi_wready <= now % 16 < 8;
        end
        default: begin
          axi_awready <= 1'b1;
          axi_wready <= 1'b1;
        end
      endcase
    end
  end

endmodule
