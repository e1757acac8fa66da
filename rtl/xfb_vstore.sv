// Vertex store and primitive register

module xfb_vstore (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // Configuration
  input  logic [1:0]        verts,
  input  logic              vtx16,

  // Beat buffer head
  input  logic              head_valid,
  input  logic [255:0]      head_data,
  output logic              head_pop,

  // Primitive register
  input  logic              release_primitive,
  output logic [5:0][255:0] primitive_row,
  output logic              stat_seq,
  output logic [1:0]        stat_vcount
);

  logic [8:0]   write_pointer;
  logic [8:0]   load_pointer;
  logic [2:0]   rows_issued;
  logic         read_pending;
  logic [2:0]   read_row;

  logic [2:0]   rows_per_primitive;
  logic [2:0]   issued_base;
  logic [2:0]   issued_next;
  logic         want;
  logic         stored;
  logic         full;
  logic         read;
  logic         hold;
  logic         write;
  logic         capture;
  logic         issue;

  // Size the primitive in rows
  always_comb begin
    case ({vtx16, verts})
      3'b0_10:  rows_per_primitive = 3'd2;
      3'b0_11:  rows_per_primitive = 3'd3;
      3'b1_00:  rows_per_primitive = 3'd2;
      3'b1_01:  rows_per_primitive = 3'd2;
      3'b1_10:  rows_per_primitive = 3'd4;
      3'b1_11:  rows_per_primitive = 3'd6;
      default:  rows_per_primitive = 3'd1;
    endcase
  end

  // Start the next primitive at the release
  assign issued_base = release_primitive ? 3'd0 : rows_issued;

  // Arbitrate the store port, loads first
  assign want   = issued_base < rows_per_primitive;
  assign stored = load_pointer != write_pointer;
  assign full   = (load_pointer[8] != write_pointer[8]) && (load_pointer[7:0] == write_pointer[7:0]);
  assign read   = want && stored;

  // A row written in the release cycle would land while the gather still
  // reads the old primitive, so the write waits one cycle and is captured.
  assign hold    = want && !stored && release_primitive;
  assign write   = head_valid && !full && !read && !hold;
  assign capture = write && want && !stored;
  assign issue   = read || capture;

  assign head_pop    = write;
  assign issued_next = issued_base + {2'd0, issue};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 9'd0;
      load_pointer  <= 9'd0;
      rows_issued   <= 3'd0;
      read_pending  <= 1'b0;
      stat_seq      <= 1'b0;
      stat_vcount   <= 2'd0;
    end else begin
      if (write) begin
        write_pointer <= write_pointer + 9'd1;
      end
      if (issue) begin
        load_pointer <= load_pointer + 9'd1;
      end
      rows_issued  <= issued_next;
      read_pending <= read;
      if (release_primitive) begin
        stat_seq <= !stat_seq;
      end
      // A row counts when it is issued, by a read or a capture alike. A
      // read lands in the row a cycle after the count shows, and every
      // command that the count lets through reaches the gather at least two
      // cycles after the count changed.
      stat_vcount <= vtx16 ? issued_next[2:1] : issued_next[1:0];
    end
  end

  always_ff @(posedge clk) begin
    read_row <= issued_base;
  end

  // Store macros, 64 bits of the row each
  logic [255:0] store_read_data;
  logic [7:0]   store_address;

  assign store_address = write ? write_pointer[7:0] : load_pointer[7:0];

  for (genvar m = 0; m < 4; m++) begin : g_sram
    xfb_sram_256x64 u_sram (
      .clk   (clk),
      .ce    (read || write),
      .we    (write),
      .addr  (store_address),
      .wdata (head_data[64 * m +: 64]),
      .rdata (store_read_data[64 * m +: 64])
    );
  end

  // Primitive register rows. A landing read and a capture in one cycle are
  // always consecutive rows, so even and odd rows each need one source mux.
  logic [255:0] even_data;
  logic [255:0] odd_data;
  logic [5:0]   row_enable;
  logic [5:0]   row_clk;

  assign even_data = (read_pending && !read_row[0]) ? store_read_data : head_data;
  assign odd_data  = (read_pending && read_row[0]) ? store_read_data : head_data;

  for (genvar r = 0; r < 6; r++) begin : g_row
    assign row_enable[r] = (read_pending && (read_row == 3'(r))) || (capture && (issued_base == 3'(r)));

    xfb_clock_gate u_gate (
      .clk     (clk),
      .enable  (row_enable[r]),
      .scan_en (scan_en),
      .gclk    (row_clk[r])
    );

    logic [255:0] row;

    always_ff @(posedge row_clk[r]) begin
      row <= (r % 2 == 0) ? even_data : odd_data;
    end

    assign primitive_row[r] = row;
  end

endmodule
