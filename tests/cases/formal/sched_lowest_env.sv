// Scheduler under free stimulus, lowest enabled buffer

// The configuration is taken in the first cycle and held, since the
// shaping registers take writes only while the unit is disabled and idle.
// With HELD at 0 the buffer enables are free in every cycle instead. No
// room check is made, because the claimed registers follow the
// configuration alone and the settle check has its own proof. Every other
// input is free.
module sched_lowest_env #(
  parameter bit HELD = 1'b1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [3:0]       any_view_en,
  input  logic [3:0]       any_buf_en,
  input  logic [1:0]       any_verts,
  input  logic             any_vtx16,
  input  logic [3:0][39:0] any_base,
  input  logic [3:0][31:0] any_size,
  input  logic [3:0][3:0]  any_dwords_m1,
  input  logic [3:0]       offset_we,
  input  logic [31:0]      offset_wdata,
  input  logic [3:0]       stat_seq,
  input  logic [3:0][1:0]  stat_vcount,
  input  logic             aw_req_ready,
  input  logic             w_done,
  input  logic [1:0]       w_done_buf
);

  // Hold the configuration of the first cycle
  logic             loaded = 1'b0;
  logic [3:0]       held_view_en;
  logic [3:0]       held_buf_en;
  logic [1:0]       held_verts;
  logic             held_vtx16;
  logic [3:0][39:0] held_base;
  logic [3:0][31:0] held_size;
  logic [3:0][3:0]  held_dwords_m1;

  always_ff @(posedge clk) begin
    if (!loaded) begin
      held_view_en   <= any_view_en;
      held_buf_en    <= any_buf_en;
      held_verts     <= any_verts;
      held_vtx16     <= any_vtx16;
      held_base      <= any_base;
      held_size      <= any_size;
      held_dwords_m1 <= any_dwords_m1;
    end
    loaded <= 1'b1;
  end

  logic [3:0]       cfg_view_en;
  logic [3:0]       cfg_buf_en;
  logic [1:0]       cfg_verts;
  logic             cfg_vtx16;
  logic [3:0][39:0] cfg_base;
  logic [3:0][31:0] cfg_size;
  logic [3:0][3:0]  cfg_dwords_m1;

  assign cfg_view_en   = loaded ? held_view_en : any_view_en;
  assign cfg_buf_en    = (loaded && HELD) ? held_buf_en : any_buf_en;
  assign cfg_verts     = loaded ? held_verts : any_verts;
  assign cfg_vtx16     = loaded ? held_vtx16 : any_vtx16;
  assign cfg_base      = loaded ? held_base : any_base;
  assign cfg_size      = loaded ? held_size : any_size;
  assign cfg_dwords_m1 = loaded ? held_dwords_m1 : any_dwords_m1;

  xfb_sched u_sched (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0),
    .cfg_view_en (cfg_view_en), .cfg_buf_en (cfg_buf_en), .cfg_verts (cfg_verts), .cfg_vtx16 (cfg_vtx16),
    .cfg_base (cfg_base),
    .cfg_size (cfg_size), .cfg_dwords_m1 (cfg_dwords_m1),
    .offset_we (offset_we), .offset_wdata (offset_wdata), .offset (),
    .prim_check (1'b0), .prim_keep (), .prim_wbeats (), .prim_lead (), .prim_excess (), .seq_stall (),
    .ev_overflow (), .ev_prim_needed (), .ev_prim_written (),
    .slice_cmd_valid (), .slice_cmd_first (), .slice_cmd_done (), .slice_cmd_buf (),
    .slice_cmd_align (), .slice_stat_seq (stat_seq), .slice_stat_vcount (stat_vcount),
    .slot_valid (), .slot_buf (), .slot_join (), .slot_close (),
    .aw_req_valid (), .aw_req_addr (), .aw_req_beats (), .aw_req_last (), .aw_req_buf (),
    .aw_req_ready (aw_req_ready), .w_done (w_done), .w_done_buf (w_done_buf), .idle ()
  );

  // Buffer 0 is the first buffer wherever its rank-3 restart entries are on
  always @* begin
    if (u_sched.restart_on[3] && cfg_buf_en[0]) begin
      assert (u_sched.first_buf == 2'd0);
    end
  end

endmodule
