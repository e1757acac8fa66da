// Record gather crossbar

module xfb_gather #(
  parameter int GATHER_DWORDS = 8
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // Registered command
  input  logic              command_valid,
  input  logic              command_first,
  input  logic              command_done,
  input  logic [1:0]        command_buffer,
  input  logic [2:0]        command_align,

  // Configuration
  input  logic [1:0]        verts,
  input  logic              vtx16,
  input  logic [3:0][3:0]   layout_dwords_m1,
  input  logic [3:0][63:0]  map,

  // Primitive register
  input  logic [5:0][255:0] primitive_row,
  output logic              release_primitive,

  // Gathered beat, zero while not valid
  output logic              beat_valid,
  output logic [255:0]      beat_data,
  output logic [7:0]        beat_dwen
);

  localparam int LANES = GATHER_DWORDS;

  // Look up the vertex and slot of replica dword 0 to 15 for a record size.
  // Vertex 3 stands for any vertex past the last one.
  function automatic logic [5:0] division(input logic [3:0] dword, input logic [3:0] dwords_m1);
    division = 6'd0;
    for (int d = 0; d < 16; d++) begin
      for (int m = 0; m < 16; m++) begin
        if ((dword == 4'(d)) && (dwords_m1 == 4'(m))) begin
          division = {2'((d / (m + 1)) > 3 ? 3 : (d / (m + 1))), 4'(d % (m + 1))};
        end
      end
    end
  endfunction

  // Quotient and remainder of 8 by the record size
  function automatic logic [5:0] step_of(input logic [3:0] dwords_m1);
    case (dwords_m1)
      4'd0:    step_of = {2'd3, 4'd0};
      4'd1:    step_of = {2'd3, 4'd0};
      4'd2:    step_of = {2'd2, 4'd2};
      4'd3:    step_of = {2'd2, 4'd0};
      4'd4:    step_of = {2'd1, 4'd3};
      4'd5:    step_of = {2'd1, 4'd2};
      4'd6:    step_of = {2'd1, 4'd1};
      4'd7:    step_of = {2'd1, 4'd0};
      default: step_of = {2'd0, 4'd8};
    endcase
  endfunction

  // One-hot row select with the keep folded in, and one-hot word select
  function automatic logic [5:0] row_onehot(input logic keep, input logic [2:0] row);
    for (int r = 0; r < 6; r++) begin
      row_onehot[r] = keep && (row == 3'(r));
    end
  endfunction

  function automatic logic [7:0] word_onehot(input logic [2:0] word);
    for (int w = 0; w < 8; w++) begin
      word_onehot[w] = word == 3'(w);
    end
  endfunction

  // Lane positions
  logic [1:0]       held_buffer;
  logic [3:0]       held_dwords_m1;
  logic [1:0]       step_vertex;
  logic [3:0]       step_slot;
  logic [3:0]       step_wrapped;
  logic [7:0][1:0]  position_vertex;
  logic [7:0][3:0]  position_slot;

  logic [3:0]       first_dwords_m1;
  logic [5:0]       first_step;
  logic [63:0]      map_selected;
  logic [1:0]       vertex_limit;

  logic [7:0][1:0]  current_vertex;
  logic [7:0][3:0]  current_slot;
  logic [7:0][1:0]  next_vertex;
  logic [7:0][3:0]  next_slot;
  logic [7:0][2:0]  select_row;
  logic [7:0][2:0]  select_word;
  logic [7:0]       select_keep;
  logic [7:0]       select_enable;
  logic [7:0][5:0]  select_row_onehot;
  logic [7:0][7:0]  select_word_onehot;

  assign first_dwords_m1 = layout_dwords_m1[command_buffer];
  assign first_step      = step_of(first_dwords_m1);
  assign map_selected    = map[command_first ? command_buffer : held_buffer];
  assign vertex_limit    = (verts == 2'd0) ? 2'd1 : verts;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      logic [3:0] offset;
      logic [5:0] start;
      logic [5:0] start_next;
      logic       live;
      logic [4:0] slot_sum;
      logic [3:0] slot_wrapped;
      logic       wrap;
      logic [2:0] vertex_sum;
      logic [3:0] dword;

      // Place the first beat's lanes from the alignment
      offset     = 4'(j) - {1'b0, command_align};
      start      = division({1'b0, offset[2:0]}, first_dwords_m1);
      start_next = division(offset + 4'd8, first_dwords_m1);
      live       = !command_first || !offset[3];

      // Advance later beats by eight dwords
      slot_sum     = {1'b0, position_slot[j]} + {1'b0, step_slot};
      slot_wrapped = position_slot[j] + step_wrapped;
      wrap         = slot_sum > {1'b0, held_dwords_m1};
      vertex_sum   = {1'b0, position_vertex[j]} + {1'b0, step_vertex} + {2'd0, wrap};

      if (command_first) begin
        current_vertex[j] = start[5:4];
        current_slot[j]   = start[3:0];
        next_vertex[j]    = start_next[5:4];
        next_slot[j]      = start_next[3:0];
      end else begin
        current_vertex[j] = position_vertex[j];
        current_slot[j]   = position_slot[j];
        next_vertex[j]    = (vertex_sum > 3'd3) ? 2'd3 : vertex_sum[1:0];
        next_slot[j]      = wrap ? slot_wrapped : slot_sum[3:0];
      end

      // Map the slot to a dword of the primitive register
      dword            = map_selected[4 * current_slot[j] +: 4];
      select_enable[j] = command_valid && live && (current_vertex[j] < vertex_limit);
      select_keep[j]   = select_enable[j] && (vtx16 || !dword[3]);
      select_row[j]    = vtx16 ? {current_vertex[j], dword[3]} : {1'b0, current_vertex[j]};
      select_word[j]   = dword[2:0];

      // Decode the row and word here, so that the crossbar starts from registers
      select_row_onehot[j]  = row_onehot(select_keep[j], select_row[j]);
      select_word_onehot[j] = word_onehot(select_word[j]);
    end
  end

  always_ff @(posedge clk) begin
    if (command_valid) begin
      position_vertex <= next_vertex;
      position_slot   <= next_slot;
      if (command_first) begin
        held_buffer    <= command_buffer;
        held_dwords_m1 <= first_dwords_m1;
        step_vertex    <= first_step[5:4];
        step_slot      <= first_step[3:0];
        step_wrapped   <= first_step[3:0] - first_dwords_m1 - 4'd1;
      end
    end
  end

  // Lane selects and crossbar

  logic                   lane_valid;
  logic [LANES-1:0][5:0]  lane_row_onehot;
  logic [LANES-1:0][7:0]  lane_word_onehot;
  logic [LANES-1:0]       lane_enable;
  logic [LANES-1:0][31:0] lane_data;

  // Select one of the 48 dwords with a one-hot AND-OR
  logic [6*256-1:0] primitive_flat;

  assign primitive_flat = primitive_row;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      logic [5:0] row;
      logic [7:0] word;

      row          = lane_row_onehot[i];
      word         = lane_word_onehot[i];
      lane_data[i] = 32'd0;
      for (int r = 0; r < 6; r++) begin
        for (int w = 0; w < 8; w++) begin
          if (row[r] && word[w]) begin
            lane_data[i] = lane_data[i] | primitive_flat[256 * r + 32 * w +: 32];
          end
        end
      end
    end
  end

  logic [LANES-1:0][31:0] gathered_data;
  logic [LANES-1:0]      gathered_enable;
  logic                  gathered_load;
  logic                  gathered_clk;

  xfb_clock_gate u_gathered_gate (
    .clk     (clk),
    .enable  (gathered_load),
    .scan_en (scan_en),
    .gclk    (gathered_clk)
  );

  always_ff @(posedge gathered_clk) begin
    gathered_data   <= lane_data;
    gathered_enable <= lane_enable;
  end

  // One pass a beat
  logic gathered_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid     <= 1'b0;
      gathered_valid <= 1'b0;
    end else begin
      lane_valid     <= command_valid;
      gathered_valid <= lane_valid;
    end
  end

  always_ff @(posedge clk) begin
    lane_row_onehot  <= select_row_onehot;
    lane_word_onehot <= select_word_onehot;
    lane_enable      <= select_enable;
  end

  assign release_primitive = command_done;

  // Reload after the last beat so that the register reads zero when idle
  assign gathered_load = lane_valid || gathered_valid || !rst_n;

  assign beat_valid = gathered_valid;
  assign beat_data  = gathered_data;
  assign beat_dwen  = gathered_enable;

  // Refuse any width but 8, since the scheduler issues a command every cycle
  if (GATHER_DWORDS != 8) begin : g_width_check
    $error("xfb_gather: GATHER_DWORDS is %0d, and only 8 is supported", GATHER_DWORDS);
  end

endmodule
