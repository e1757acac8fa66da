// Register slave and handshake

module xfb_regs (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  hclk,
  input  logic                  hresetn,
  input  logic                  hclk_core_rst_n,
  input  logic                  scan_en,

  input  logic                  ahb_hsel,
  input  logic [11:0]           ahb_haddr,
  input  logic [1:0]            ahb_htrans,
  input  logic                  ahb_hwrite,
  input  logic [2:0]            ahb_hsize,
  input  logic [31:0]           ahb_hwdata,
  input  logic                  ahb_hready,
  output logic                  ahb_hreadyout,
  output logic                  ahb_hresp,
  output logic [31:0]           ahb_hrdata,

  output logic                  cfg_enable,
  output logic [3:0]            cfg_view_en,
  output logic [3:0]            cfg_buf_en,
  output logic [1:0]            cfg_verts,
  output logic                  cfg_vtx16,
  output logic [3:0][39:0]      cfg_base,
  output logic [3:0][31:0]      cfg_size,
  output logic [3:0][3:0]       cfg_dwords_m1,
  output logic [3:0]            offset_we,
  output logic [31:0]           offset_wdata,
  input  logic [3:0][31:0]      offset,

  input  logic                  stat_idle,
  input  logic [3:0]            ev_overflow,
  input  logic                  ev_bresp_error,
  input  logic                  ev_sideband,
  input  logic                  ev_prim_needed,
  input  logic                  ev_prim_written,

  output logic [3:0]            slice_cfg_valid,
  output logic [3:0][3:0]       slice_cfg_addr,
  output logic [3:0][31:0]      slice_cfg_data
);

  logic         req;
  logic [11:2]  hold_address;
  logic         hold_write;
  logic [31:0]  hold_wdata;
  logic         ack;
  logic         ack_error;
  logic [31:0]  ack_rdata;

  // Fabric side
  xfb_ahb_slave u_ahb_slave (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .core_rst_n    (hclk_core_rst_n),
    .scan_en       (scan_en),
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
    .req           (req),
    .hold_address  (hold_address),
    .hold_write    (hold_write),
    .hold_wdata    (hold_wdata),
    .ack           (ack),
    .ack_error     (ack_error),
    .ack_rdata     (ack_rdata)
  );

  // Core side
  xfb_reg_file u_reg_file (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .req             (req),
    .hold_address    (hold_address),
    .hold_write      (hold_write),
    .hold_wdata      (hold_wdata),
    .ack             (ack),
    .ack_error       (ack_error),
    .ack_rdata       (ack_rdata),
    .cfg_enable      (cfg_enable),
    .cfg_view_en     (cfg_view_en),
    .cfg_buf_en      (cfg_buf_en),
    .cfg_verts       (cfg_verts),
    .cfg_vtx16       (cfg_vtx16),
    .cfg_base        (cfg_base),
    .cfg_size        (cfg_size),
    .cfg_dwords_m1   (cfg_dwords_m1),
    .offset_we       (offset_we),
    .offset_wdata    (offset_wdata),
    .offset          (offset),
    .stat_idle       (stat_idle),
    .ev_overflow     (ev_overflow),
    .ev_bresp_error  (ev_bresp_error),
    .ev_sideband     (ev_sideband),
    .ev_prim_needed  (ev_prim_needed),
    .ev_prim_written (ev_prim_written),
    .slice_cfg_valid (slice_cfg_valid),
    .slice_cfg_addr  (slice_cfg_addr),
    .slice_cfg_data  (slice_cfg_data)
  );

endmodule
