// Staging store

module xfb_stage (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         beat_valid,
  input  logic [1:0]   beat_buf,
  input  logic [255:0] beat_data,

  output logic [3:0]   rd_avail,
  output logic [3:0]   rd_direct,
  input  logic         rd_req,
  input  logic [1:0]   rd_buf,
  output logic [255:0] rd_data,

  output logic         idle
);

  // Ring pointers, one wrap bit above the 128 beats
  logic [3:0][7:0] write_ptr;
  logic [3:0][7:0] read_ptr;

  // Holding register for a write that meets a read of its bank or the held write
  logic         hold_valid;
  logic [1:0]   hold_buf;
  logic [7:0]   hold_ptr;

  // Find what can be read from registered state, so that rd_avail is shallow
  logic [3:0] ring_empty;
  logic [3:0] readable;
  logic [3:0] bypass_ok;

  for (genvar b = 0; b < 4; b++) begin : g_avail
    assign bypass_ok[b] = beat_valid && (beat_buf == 2'(b)) && ring_empty[b] && !(hold_valid && (hold_buf == 2'(b)));
    assign rd_avail[b]  = readable[b] || bypass_ok[b];
    assign rd_direct[b] = !readable[b];
  end

  // Arbitrate the banks
  logic       bypass;
  logic       sram_read;
  logic [6:0] read_at;
  logic       read_bank;
  logic [7:0] beat_ptr;
  logic       beat_bank;
  logic       hold_meets;
  logic       beat_meets;
  logic       hold_write;
  logic       beat_write;
  logic       beat_to_hold;

  always_comb begin
    bypass    = rd_req && !readable[rd_buf];
    sram_read = rd_req && readable[rd_buf];
    case (rd_buf)
      2'd0:    read_at = read_ptr[0][6:0];
      2'd1:    read_at = read_ptr[1][6:0];
      2'd2:    read_at = read_ptr[2][6:0];
      default: read_at = read_ptr[3][6:0];
    endcase
    read_bank = read_at[0];
    beat_ptr  = write_ptr[beat_buf];
    beat_bank = beat_ptr[0];

    hold_meets   = sram_read && (hold_buf == rd_buf) && (hold_ptr[0] == read_bank);
    beat_meets   = sram_read && (beat_buf == rd_buf) && (beat_bank == read_bank);
    // Write one beat a cycle, the held beat first
    hold_write   = hold_valid && !hold_meets;
    beat_write   = beat_valid && !bypass && !beat_meets && !hold_write;
    beat_to_hold = beat_valid && !bypass && (beat_meets || hold_write);
  end

  // Advance the pointers and precompute what the next cycle can read
  logic [3:0][7:0] write_next;
  logic [3:0][7:0] read_next;
  logic            hold_valid_next;
  logic [1:0]      hold_buf_next;
  logic [7:0]      hold_ptr_next;

  assign hold_valid_next = beat_to_hold || (hold_valid && !hold_write);
  assign hold_buf_next   = beat_to_hold ? beat_buf : hold_buf;
  assign hold_ptr_next   = beat_to_hold ? beat_ptr : hold_ptr;

  for (genvar b = 0; b < 4; b++) begin : g_ring
    assign write_next[b] = write_ptr[b] + 8'(beat_valid && (beat_buf == 2'(b)));
    assign read_next[b]  = read_ptr[b] + 8'(rd_req && (rd_buf == 2'(b)));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_ptr[b]  <= 8'd0;
        read_ptr[b]   <= 8'd0;
        ring_empty[b] <= 1'b1;
        readable[b]   <= 1'b0;
      end else begin
        write_ptr[b]  <= write_next[b];
        read_ptr[b]   <= read_next[b];
        ring_empty[b] <= (write_next[b] == read_next[b]);
        if (hold_valid_next && (hold_buf_next == 2'(b))) begin
          readable[b] <= (hold_ptr_next != read_next[b]);
        end else begin
          readable[b] <= (write_next[b] != read_next[b]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
    end else begin
      hold_valid <= hold_valid_next;
    end
  end

  logic hold_clk;

  xfb_clock_gate u_hold_cg (
    .clk     (clk),
    .enable  (beat_to_hold),
    .scan_en (scan_en),
    .gclk    (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_buf <= beat_buf;
    hold_ptr <= beat_ptr;
  end

  // Hold the data in the pin channel of the beat's banks
  // Each channel keeps its own copy, loaded only by beats for its two
  // buffers, so that one write bus reaches each channel. A single copy
  // shared by both channels sends a second 256-bit bus to every bank,
  // which overflowed global routing between the channels (run T31).
  logic [1:0][255:0] hold_data;

  for (genvar channel = 0; channel < 2; channel++) begin : g_hold
    logic channel_clk;

    xfb_clock_gate u_data_cg (
      .clk     (clk),
      .enable  (beat_to_hold && (beat_buf[1] == 1'(channel))),
      .scan_en (scan_en),
      .gclk    (channel_clk)
    );

    always_ff @(posedge channel_clk) begin
      hold_data[channel] <= beat_data;
    end
  end

  // Two banks for each buffer
  logic [7:0]        bank_ce;
  logic [7:0]        bank_we;
  logic [7:0][5:0]   bank_addr;
  logic [7:0]        hold_target;
  logic [7:0][255:0] bank_wdata;
  logic [7:0][255:0] bank_rdata;

  // Select each bank's write data
  // The select uses registers only, to keep the read request logic off the
  // 2,048 data pins. When the held beat is for bank m but is not written,
  // bank m is being read, so no beat is written to it either.
  for (genvar m = 0; m < 8; m++) begin : g_write_data
    assign hold_target[m] = hold_valid && (hold_buf == 2'(m / 2)) && (hold_ptr[0] == 1'(m % 2));
    assign bank_wdata[m]  = hold_target[m] ? hold_data[m / 4] : beat_data;
  end

  always_comb begin
    for (int m = 0; m < 8; m++) begin
      bank_ce[m]    = 1'b0;
      bank_we[m]    = 1'b0;
      bank_addr[m]  = read_at[6:1];
      if (sram_read && (rd_buf == 2'(m / 2)) && (read_bank == 1'(m % 2))) begin
        bank_ce[m] = 1'b1;
      end
      if (beat_write && (beat_buf == 2'(m / 2)) && (beat_bank == 1'(m % 2))) begin
        bank_ce[m]   = 1'b1;
        bank_we[m]   = 1'b1;
        bank_addr[m] = beat_ptr[6:1];
      end
      if (hold_write && (hold_buf == 2'(m / 2)) && (hold_ptr[0] == 1'(m % 2))) begin
        bank_ce[m]    = 1'b1;
        bank_we[m]    = 1'b1;
        bank_addr[m]  = hold_ptr[6:1];
      end
    end
  end

  for (genvar m = 0; m < 8; m++) begin : g_bank
    xfb_sram_64x256 u_sram (
      .clk   (clk),
      .ce    (bank_ce[m]),
      .we    (bank_we[m]),
      .addr  (bank_addr[m]),
      .wdata (bank_wdata[m]),
      .rdata (bank_rdata[m])
    );
  end

  // Bypass register
  logic         bypass_clk;
  logic [255:0] bypass_data;
  logic [8:0]   data_select;

  xfb_clock_gate u_bypass_cg (
    .clk     (clk),
    .enable  (bypass),
    .scan_en (scan_en),
    .gclk    (bypass_clk)
  );

  always_ff @(posedge bypass_clk) begin
    bypass_data <= beat_data;
  end

  // Select the read data one-hot
  always_ff @(posedge clk) begin
    if (rd_req) begin
      data_select <= {bypass, 8'd0};
      for (int m = 0; m < 8; m++) begin
        data_select[m] <= sram_read && (rd_buf == 2'(m / 2)) && (read_bank == 1'(m % 2));
      end
    end
  end

  // Combine the four banks of each pin channel first, in a unit of its own,
  // so that only one read bus leaves each channel
  logic [1:0][255:0] channel_rdata;

  for (genvar channel = 0; channel < 2; channel++) begin : g_channel
    xfb_select_or #(.WAYS(4), .WIDTH(256), .LANES(1)) u_read_or (
      .data   (bank_rdata[4*channel +: 4]),
      .enable (data_select[4*channel +: 4]),
      .result (channel_rdata[channel])
    );
  end

  assign rd_data = channel_rdata[0] | channel_rdata[1] | (bypass_data & {256{data_select[8]}});

  always_comb begin
    idle = !hold_valid;
    for (int b = 0; b < 4; b++) begin
      if (!ring_empty[b]) begin
        idle = 1'b0;
      end
    end
  end

endmodule
