// Gather with and without the reset of its valid flag

// Both copies take the same free stimulus, registered on the clock.
// RESET_CYCLES is the shortest reset, which a new request can extend, so
// every reset of RESET_CYCLES or more is covered.
module gather_reset_env #(
  parameter int RESET_CYCLES = 2
) (
  input  logic              clk,
  input  logic              reset_request,
  input  logic              any_cmd_valid,
  input  logic              any_cmd_first,
  input  logic              any_cmd_done,
  input  logic [1:0]        any_cmd_buf,
  input  logic [2:0]        any_cmd_align,
  input  logic [1:0]        any_verts,
  input  logic              any_vtx16,
  input  logic [3:0][3:0]   any_layout_dwords_m1,
  input  logic [3:0][63:0]  any_map,
  input  logic [5:0][255:0] any_primitive_row
);

  // Register the stimulus
  logic [2:0]        reset_left = 3'(RESET_CYCLES);
  logic              cmd_valid;
  logic              cmd_first;
  logic              cmd_done;
  logic [1:0]        cmd_buf;
  logic [2:0]        cmd_align;
  logic [1:0]        verts;
  logic              vtx16;
  logic [3:0][3:0]   layout_dwords_m1;
  logic [3:0][63:0]  map;
  logic [5:0][255:0] primitive_row;
  logic              rst_n;

  always_ff @(posedge clk) begin
    if (reset_request) begin
      reset_left <= 3'(RESET_CYCLES);
    end else if (reset_left != 3'd0) begin
      reset_left <= reset_left - 3'd1;
    end
    cmd_valid        <= any_cmd_valid;
    cmd_first        <= any_cmd_first;
    cmd_done         <= any_cmd_done;
    cmd_buf          <= any_cmd_buf;
    cmd_align        <= any_cmd_align;
    verts            <= any_verts;
    vtx16            <= any_vtx16;
    layout_dwords_m1 <= any_layout_dwords_m1;
    map              <= any_map;
    primitive_row    <= any_primitive_row;
  end

  assign rst_n = (reset_left == 3'd0);

  // Command register, gather and read bus as the slice connects them
  logic         command_valid;
  logic         command_first;
  logic         command_done;
  logic [1:0]   command_buffer;
  logic [2:0]   command_align;
  logic         beat_valid;
  logic [255:0] beat_data;
  logic [7:0]   beat_dwen;
  logic         out_valid;
  logic [255:0] out_data;
  logic [7:0]   out_dwen;

  xfb_slice_out u_out (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0),
    .cmd_valid (cmd_valid), .cmd_first (cmd_first), .cmd_done (cmd_done), .cmd_buf (cmd_buf),
    .cmd_align (cmd_align),
    .command_valid (command_valid), .command_first (command_first), .command_done (command_done),
    .command_buffer (command_buffer), .command_align (command_align),
    .beat_valid (beat_valid), .beat_data (beat_data), .beat_dwen (beat_dwen),
    .out_valid (out_valid), .out_data (out_data), .out_dwen (out_dwen),
    .ft_near_cmd_valid (1'b0), .ft_near_cmd_first (1'b0), .ft_near_cmd_done (1'b0), .ft_near_cmd_buf (2'd0),
    .ft_near_cmd_align (3'd0), .ft_far_cmd_valid (), .ft_far_cmd_first (), .ft_far_cmd_done (),
    .ft_far_cmd_buf (), .ft_far_cmd_align (), .ft_far_out_valid (1'b0), .ft_far_out_data ('0),
    .ft_far_out_dwen (8'd0), .ft_near_out_valid (), .ft_near_out_data (), .ft_near_out_dwen (),
    .ft_far_stat_seq (1'b0), .ft_far_stat_vcount (2'd0), .ft_near_stat_seq (), .ft_near_stat_vcount ()
  );

  xfb_gather u_gather (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0),
    .command_valid (command_valid), .command_first (command_first), .command_done (command_done),
    .command_buffer (command_buffer), .command_align (command_align),
    .verts (verts), .vtx16 (vtx16), .layout_dwords_m1 (layout_dwords_m1), .map (map),
    .primitive_row (primitive_row), .release_primitive (),
    .beat_valid (beat_valid), .beat_data (beat_data), .beat_dwen (beat_dwen)
  );

  // The same with the gather whose valid flag keeps loading in reset
  logic         free_command_valid;
  logic         free_command_first;
  logic         free_command_done;
  logic [1:0]   free_command_buffer;
  logic [2:0]   free_command_align;
  logic         free_beat_valid;
  logic [255:0] free_beat_data;
  logic [7:0]   free_beat_dwen;
  logic         free_out_valid;
  logic [255:0] free_out_data;
  logic [7:0]   free_out_dwen;

  xfb_slice_out u_free_out (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0),
    .cmd_valid (cmd_valid), .cmd_first (cmd_first), .cmd_done (cmd_done), .cmd_buf (cmd_buf),
    .cmd_align (cmd_align),
    .command_valid (free_command_valid), .command_first (free_command_first),
    .command_done (free_command_done), .command_buffer (free_command_buffer),
    .command_align (free_command_align),
    .beat_valid (free_beat_valid), .beat_data (free_beat_data), .beat_dwen (free_beat_dwen),
    .out_valid (free_out_valid), .out_data (free_out_data), .out_dwen (free_out_dwen),
    .ft_near_cmd_valid (1'b0), .ft_near_cmd_first (1'b0), .ft_near_cmd_done (1'b0), .ft_near_cmd_buf (2'd0),
    .ft_near_cmd_align (3'd0), .ft_far_cmd_valid (), .ft_far_cmd_first (), .ft_far_cmd_done (),
    .ft_far_cmd_buf (), .ft_far_cmd_align (), .ft_far_out_valid (1'b0), .ft_far_out_data ('0),
    .ft_far_out_dwen (8'd0), .ft_near_out_valid (), .ft_near_out_data (), .ft_near_out_dwen (),
    .ft_far_stat_seq (1'b0), .ft_far_stat_vcount (2'd0), .ft_near_stat_seq (), .ft_near_stat_vcount ()
  );

  xfb_gather_valid_unreset u_free_gather (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0),
    .command_valid (free_command_valid), .command_first (free_command_first),
    .command_done (free_command_done), .command_buffer (free_command_buffer),
    .command_align (free_command_align),
    .verts (verts), .vtx16 (vtx16), .layout_dwords_m1 (layout_dwords_m1), .map (map),
    .primitive_row (primitive_row), .release_primitive (),
    .beat_valid (free_beat_valid), .beat_data (free_beat_data), .beat_dwen (free_beat_dwen)
  );

  // The read bus matches in every cycle, and the gathered beat out of reset
  always_comb begin
    assert (free_out_valid == out_valid);
    assert (free_out_data == out_data);
    assert (free_out_dwen == out_dwen);
    if (rst_n) begin
      assert (free_beat_valid == beat_valid);
      assert (free_beat_data == beat_data);
      assert (free_beat_dwen == beat_dwen);
    end
  end

  // Hold every other register and clock gate latch equal, and the valid
  // flags equal out of reset. These claims also hold, and they give the
  // engine its invariant: without them abc pdr took 31 minutes.
  always_comb begin
    if (rst_n) begin
      assert (u_free_gather.gathered_valid == u_gather.gathered_valid);
    end
    if ((reset_left != 3'd0) && (reset_left < 3'(RESET_CYCLES))) begin
      assert (!u_gather.lane_valid);
    end
    assert (u_free_gather.lane_valid == u_gather.lane_valid);
    assert (u_free_gather.lane_row_onehot == u_gather.lane_row_onehot);
    assert (u_free_gather.lane_word_onehot == u_gather.lane_word_onehot);
    assert (u_free_gather.lane_enable == u_gather.lane_enable);
    assert (u_free_gather.gathered_data == u_gather.gathered_data);
    assert (u_free_gather.gathered_enable == u_gather.gathered_enable);
    assert (u_free_gather.u_gathered_gate.u_icg.enable_latch == u_gather.u_gathered_gate.u_icg.enable_latch);
    assert (u_free_gather.position_vertex == u_gather.position_vertex);
    assert (u_free_gather.position_slot == u_gather.position_slot);
    assert (u_free_gather.held_buffer == u_gather.held_buffer);
    assert (u_free_gather.held_dwords_m1 == u_gather.held_dwords_m1);
    assert (u_free_gather.step_vertex == u_gather.step_vertex);
    assert (u_free_gather.step_slot == u_gather.step_slot);
    assert (u_free_gather.step_wrapped == u_gather.step_wrapped);
    assert (u_free_out.u_out_gate.u_icg.enable_latch == u_out.u_out_gate.u_icg.enable_latch);
    assert (free_command_valid == command_valid);
    assert (free_command_first == command_first);
    assert (free_command_done == command_done);
    assert (free_command_buffer == command_buffer);
    assert (free_command_align == command_align);
  end

endmodule
