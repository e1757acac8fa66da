// Scheduler under free stimulus, commands of view 3

// The configuration is constant, since the shaping registers take writes
// only while the unit is disabled and idle, and a room check comes 8 cycles
// or more after an offset write for the same reason. Every other input is
// free and registered on the clock. The reset is held for four cycles or
// more.
module sched_env #(
  parameter logic [2:0] ALIGN = 3'd2,
  parameter logic [3:0] QUIET = 4'd8
) (
  input  logic             reset_request,
  input  logic [3:0]       any_offset_we,
  input  logic [31:0]      any_offset_wdata,
  input  logic             any_prim_check,
  input  logic [3:0]       any_stat_seq,
  input  logic [3:0][1:0]  any_stat_vcount,
  input  logic             any_aw_req_ready,
  input  logic             any_w_done,
  input  logic [1:0]       any_w_done_buf
);

  // Clock on the solver's steps
  logic clk = 1'b0;

  always @($global_clock) begin
    clk <= !clk;
  end

  // Constant configuration
  (* anyconst *) logic [3:0]       cfg_view_en;
  (* anyconst *) logic [3:0]       cfg_buf_en;
  (* anyconst *) logic [1:0]       cfg_verts;
  (* anyconst *) logic             cfg_vtx16;
  (* anyconst *) logic [3:0][39:0] cfg_base;
  (* anyconst *) logic [3:0][31:0] cfg_size;
  (* anyconst *) logic [3:0][3:0]  cfg_dwords_m1;

  // Register the stimulus
  logic [2:0]      reset_left = 3'd4;
  logic [3:0]      offset_we;
  logic [31:0]     offset_wdata;
  logic            prim_check;
  logic [3:0]      stat_seq;
  logic [3:0][1:0] stat_vcount;
  logic            aw_req_ready;
  logic            w_done;
  logic [1:0]      w_done_buf;
  logic            rst_n;
  logic [3:0]      offset_age = QUIET;

  always @(posedge clk) begin
    if (reset_request) begin
      reset_left <= 3'd4;
    end else if (reset_left != 3'd0) begin
      reset_left <= reset_left - 3'd1;
    end
    if (any_offset_we != 4'd0) begin
      offset_age <= 4'd0;
    end else if (offset_age != QUIET) begin
      offset_age <= offset_age + 4'd1;
    end
    offset_we    <= any_offset_we;
    offset_wdata <= any_offset_wdata;
    prim_check   <= any_prim_check && (offset_age == QUIET) && (any_offset_we == 4'd0);
    stat_seq     <= any_stat_seq;
    stat_vcount  <= any_stat_vcount;
    aw_req_ready <= any_aw_req_ready;
    w_done       <= any_w_done;
    w_done_buf   <= any_w_done_buf;
  end

  assign rst_n = (reset_left == 3'd0);

  logic [3:0]      cmd_valid;
  logic [3:0]      cmd_first;
  logic [3:0][1:0] cmd_buf;
  logic [3:0][2:0] cmd_align;

  xfb_sched u_sched (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0),
    .cfg_view_en (cfg_view_en), .cfg_buf_en (cfg_buf_en), .cfg_verts (cfg_verts), .cfg_vtx16 (cfg_vtx16),
    .cfg_base (cfg_base),
    .cfg_size (cfg_size), .cfg_dwords_m1 (cfg_dwords_m1),
    .offset_we (offset_we), .offset_wdata (offset_wdata), .offset (),
    .prim_check (prim_check), .prim_keep (), .prim_wbeats (), .prim_lead (), .prim_excess (), .seq_stall (),
    .ev_overflow (), .ev_prim_needed (), .ev_prim_written (),
    .slice_cmd_valid (cmd_valid), .slice_cmd_first (cmd_first), .slice_cmd_done (), .slice_cmd_buf (cmd_buf),
    .slice_cmd_align (cmd_align), .slice_stat_seq (stat_seq), .slice_stat_vcount (stat_vcount),
    .slot_valid (), .slot_buf (), .slot_join (), .slot_close (),
    .aw_req_valid (), .aw_req_addr (), .aw_req_beats (), .aw_req_last (), .aw_req_buf (),
    .aw_req_ready (aw_req_ready), .w_done (w_done), .w_done_buf (w_done_buf), .idle ()
  );

  // Follow view 3's last command
  logic armed;

  always @(posedge clk) begin
    if (cmd_valid[3]) begin
      armed <= cmd_first[3] && (cmd_align[3] == ALIGN) && (cfg_dwords_m1[cmd_buf[3]] == 4'd0);
    end
  end

  // A first beat of a 1-dword record at the alignment is followed by a first beat
  always @* begin
    if (cmd_valid[3] && armed) begin
      assert (cmd_first[3]);
    end
  end

endmodule
