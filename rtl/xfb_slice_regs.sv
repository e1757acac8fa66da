// Slice configuration registers

module xfb_slice_regs (
  input  logic              clk,
  input  logic              rst_n,

  // Configuration writes
  input  logic              cfg_valid,
  input  logic [3:0]        cfg_addr,
  input  logic [31:0]       cfg_data,

  // Outer slice configuration feedthrough
  input  logic              ft_near_cfg_valid,
  input  logic [3:0]        ft_near_cfg_addr,
  input  logic [31:0]       ft_near_cfg_data,
  output logic              ft_far_cfg_valid,
  output logic [3:0]        ft_far_cfg_addr,
  output logic [31:0]       ft_far_cfg_data,

  // Register contents
  output logic [31:0]       view_offset,
  output logic              view_enable,
  output logic [3:0]        viewport_index,
  output logic              viewport_enable,
  output logic [3:0]        viewport_dword,
  output logic [1:0]        verts,
  output logic              vtx16,
  output logic [3:0][3:0]   layout_dwords_m1,
  output logic [3:0][63:0]  map
);

  logic        write_valid;
  logic [3:0]  write_addr;
  logic [31:0] write_data;
  logic [13:0] write_enable;
  logic [12:0] view_control;

  // Register the write port
  // The top's logic and the channel take 650 ps of the period ahead of a
  // slice input, so each port meets a register first, as the other slice
  // ports do. The address decode behind the ports missed setup at SS by
  // 12.8 ps (run p16fx). Writes land one cycle later, while the unit is
  // disabled and idle, where nothing reads these registers.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= cfg_valid;
    end
  end

  always_ff @(posedge clk) begin
    write_addr <= cfg_addr;
    write_data <= cfg_data;
  end

  // Decode write address
  always_comb begin
    for (int i = 0; i < 14; i++) begin
      write_enable[i] = write_valid && (write_addr == 4'(i));
    end
  end

  // Registers load on their write, through load enables on the free clock

  // View offset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      view_offset <= 32'd0;
    end else if (write_enable[0]) begin
      view_offset <= write_data;
    end
  end

  // View control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      view_control <= 13'd0;
    end else if (write_enable[1]) begin
      view_control <= {write_data[20], write_data[17:16], write_data[15:12], write_data[8], write_data[7:4], write_data[0]};
    end
  end

  assign view_enable     = view_control[0];
  assign viewport_index  = view_control[4:1];
  assign viewport_enable = view_control[5];
  assign viewport_dword  = view_control[9:6];
  assign verts           = view_control[11:10];
  assign vtx16           = view_control[12];

  // Buffer layouts and maps
  for (genvar b = 0; b < 4; b++) begin : g_buffer
    logic [3:0]  layout;
    logic [31:0] map_low;
    logic [31:0] map_high;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        layout <= 4'd0;
      end else if (write_enable[2 + 3 * b]) begin
        layout <= write_data[3:0];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        map_low <= 32'd0;
      end else if (write_enable[3 + 3 * b]) begin
        map_low <= write_data;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        map_high <= 32'd0;
      end else if (write_enable[4 + 3 * b]) begin
        map_high <= write_data;
      end
    end

    assign layout_dwords_m1[b] = layout;
    assign map[b]              = {map_high, map_low};
  end

  // Register the outer slice's writes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ft_far_cfg_valid <= 1'b0;
    end else begin
      ft_far_cfg_valid <= ft_near_cfg_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (ft_near_cfg_valid) begin
      ft_far_cfg_addr <= ft_near_cfg_addr;
      ft_far_cfg_data <= ft_near_cfg_data;
    end
  end

endmodule
