// Replica scheduler

module xfb_sched (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic [3:0]       cfg_view_en,
  input  logic [3:0]       cfg_buf_en,
  input  logic [1:0]       cfg_verts,
  input  logic             cfg_vtx16,
  input  logic [3:0][39:0] cfg_base,
  input  logic [3:0][31:0] cfg_size,
  input  logic [3:0][3:0]  cfg_dwords_m1,

  input  logic [3:0]       offset_we,
  input  logic [31:0]      offset_wdata,
  output logic [3:0][31:0] offset,

  input  logic             prim_check,
  output logic             prim_keep,
  output logic [7:0]       prim_wbeats,
  output logic [6:0]       prim_lead,  // admission lead
  output logic [2:0]       prim_excess,
  output logic             seq_stall,

  output logic [3:0]       ev_overflow,
  output logic             ev_prim_needed,
  output logic             ev_prim_written,

  output logic [3:0]       slice_cmd_valid,
  output logic [3:0]       slice_cmd_first,
  output logic [3:0]       slice_cmd_done,
  output logic [3:0][1:0]  slice_cmd_buf,
  output logic [3:0][2:0]  slice_cmd_align,
  input  logic [3:0]       slice_stat_seq,
  input  logic [3:0][1:0]  slice_stat_vcount,

  output logic             slot_valid,
  output logic [1:0]       slot_buf,
  output logic             slot_join,
  output logic             slot_close,

  output logic             aw_req_valid,
  output logic [39:0]      aw_req_addr,
  output logic [4:0]       aw_req_beats,
  output logic [2:0]       aw_req_last,
  output logic [1:0]       aw_req_buf,
  input  logic             aw_req_ready,

  input  logic             w_done,
  input  logic [1:0]       w_done_buf,

  output logic             idle
);

  localparam int         SLOT_DELAY  = 7;
  localparam logic [6:0] LEAD_BASE   = 7'd14;
  localparam logic [4:0] RELOAD_BASE = 5'd3;

  // Derive record sizes from the configuration
  logic [1:0]      verts;
  logic [2:0]      view_count;
  logic [2:0]      buf_count;
  logic            single_buf;
  logic            active;
  logic [3:0][4:0] record_dwords;
  logic [3:0][5:0] double_record_dwords;
  logic [3:0][5:0] replica_dwords;
  logic [3:0][7:0] prim_dwords;
  logic [3:0][9:0] prim_bytes;
  logic [3:0][7:0] burst_dwords;

  for (genvar b = 0; b < 4; b++) begin : g_bytes
    assign prim_bytes[b] = {prim_dwords[b], 2'b00};
  end

  always_ff @(posedge clk) begin
    verts      <= (cfg_verts == 2'd0) ? 2'd1 : cfg_verts;
    view_count <= 3'(cfg_view_en[0]) + 3'(cfg_view_en[1]) + 3'(cfg_view_en[2]) + 3'(cfg_view_en[3]);
    buf_count  <= 3'(cfg_buf_en[0]) + 3'(cfg_buf_en[1]) + 3'(cfg_buf_en[2]) + 3'(cfg_buf_en[3]);
    single_buf <= (buf_count == 3'd1);
    active     <= (view_count != 3'd0) && (buf_count != 3'd0);
    for (int b = 0; b < 4; b++) begin
      record_dwords[b]        <= 5'(cfg_dwords_m1[b]) + 5'd1;
      double_record_dwords[b] <= {record_dwords[b], 1'b0};
      replica_dwords[b]       <= (verts == 2'd1) ? 6'(record_dwords[b]) :
                                 (verts == 2'd2) ? {record_dwords[b], 1'b0} :
                                 6'(record_dwords[b]) + {record_dwords[b], 1'b0};
      case (view_count)
        3'd1:    prim_dwords[b] <= 8'(replica_dwords[b]);
        3'd2:    prim_dwords[b] <= {1'b0, replica_dwords[b], 1'b0};
        3'd3:    prim_dwords[b] <= 8'(replica_dwords[b]) + {1'b0, replica_dwords[b], 1'b0};
        3'd4:    prim_dwords[b] <= {replica_dwords[b], 2'b00};
        default: prim_dwords[b] <= 8'd0;
      endcase
      burst_dwords[b] <= single_buf ? prim_dwords[b] : 8'(replica_dwords[b]);
    end
  end

  // Find the replica order
  logic [1:0]      first_view;
  logic [1:0]      first_buf;
  logic [3:0][1:0] next_view;
  logic [3:0]      has_next_view;
  logic [3:0][1:0] next_buf;
  logic [3:0]      has_next_buf;

  always_ff @(posedge clk) begin
    first_view <= cfg_view_en[0] ? 2'd0 : cfg_view_en[1] ? 2'd1 : cfg_view_en[2] ? 2'd2 : 2'd3;
    first_buf  <= cfg_buf_en[0] ? 2'd0 : cfg_buf_en[1] ? 2'd1 : cfg_buf_en[2] ? 2'd2 : 2'd3;
    for (int i = 0; i < 4; i++) begin
      has_next_view[i] <= 1'b0;
      next_view[i]     <= 2'd0;
      has_next_buf[i]  <= 1'b0;
      next_buf[i]      <= 2'd0;
      for (int j = 3; j >= 0; j--) begin
        if ((j > i) && cfg_view_en[j]) begin
          has_next_view[i] <= 1'b1;
          next_view[i]     <= 2'(j);
        end
        if ((j > i) && cfg_buf_en[j]) begin
          has_next_buf[i] <= 1'b1;
          next_buf[i]     <= 2'(j);
        end
      end
    end
  end

  // Check room and advance the offsets
  //
  // The room left after the next primitive is kept in a register beside the
  // offset, so the check of a primitive is only its sign bit and
  // back-to-back primitives need no adder or comparator in the loop.
  logic [3:0][33:0] room;
  logic [3:0]       fits;
  logic             all_fit;
  logic [1:0]       room_buf;
  logic [1:0]       room_buf_q;
  logic [1:0]       room_buf_late;
  logic [31:0]      room_size;
  logic [9:0]       room_bytes;
  logic [33:0]      room_limit;
  logic [31:0]      room_offset;
  logic             room_valid;

  // Recompute one buffer a cycle so that offset and size writes take effect,
  // and drop a result whose offset moved while it was computed.
  //
  // Select the size first and subtract a cycle later, to keep the select's
  // fan-out out of the subtract. The offset is selected in the second cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      room_buf <= 2'd0;
    end else begin
      room_buf <= room_buf + 2'd1;
    end
    room_buf_q    <= room_buf;
    room_buf_late <= room_buf_q;
    room_size     <= cfg_size[room_buf];
    room_bytes    <= prim_bytes[room_buf];
    room_limit    <= {2'b00, room_size} - 34'(room_bytes);
    room_offset   <= offset[room_buf_q];
    room_valid    <= !(prim_keep && cfg_buf_en[room_buf_q]);
  end

  for (genvar b = 0; b < 4; b++) begin : g_room
    always_ff @(posedge clk) begin
      if (prim_keep && cfg_buf_en[b]) begin
        room[b] <= room[b] - 34'(prim_bytes[b]);
      end else if (room_valid && (room_buf_late == 2'(b))) begin
        room[b] <= room_limit - {2'b00, room_offset};
      end
    end

    assign fits[b] = !room[b][33];
  end

  assign all_fit   = &(fits | ~cfg_buf_en);
  assign prim_keep = prim_check && active && all_fit;

  for (genvar b = 0; b < 4; b++) begin : g_offset
    logic        offset_en;
    logic        offset_clk;
    logic [31:0] offset_q;

    assign offset_en = offset_we[b] || (prim_keep && cfg_buf_en[b]);

    xfb_clock_gate u_cg (
      .clk     (clk),
      .enable  (offset_en || !rst_n),
      .scan_en (scan_en),
      .gclk    (offset_clk)
    );

    always_ff @(posedge offset_clk) begin
      if (!rst_n) begin
        offset_q <= 32'd0;
      end else if (offset_we[b]) begin
        offset_q <= offset_wdata;
      end else begin
        offset_q <= offset_q + 32'(prim_bytes[b]);
      end
    end

    assign offset[b] = offset_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_overflow     <= 4'd0;
      ev_prim_needed  <= 1'b0;
      ev_prim_written <= 1'b0;
    end else begin
      ev_overflow     <= {4{prim_check && active}} & cfg_buf_en & ~fits;
      ev_prim_needed  <= prim_check;
      ev_prim_written <= prim_check && (!active || all_fit);
    end
  end

  // Count W beats of the next primitive
  //
  // A buffer's beats are a constant plus one for a carry of its alignment
  // into another line, plus one for each replica edge inside a beat when
  // each replica is its own burst, so only small compares depend on the offset.
  logic [6:0]           beats_base;
  logic [3:0][2:0]      carry_low;
  logic [3:0][2:0]      edge_on;
  logic [3:0][2:0][2:0] edge_at;

  for (genvar b = 0; b < 4; b++) begin : g_edge
    logic [2:0] replica_low;

    assign replica_low = replica_dwords[b][2:0];

    always_ff @(posedge clk) begin
      carry_low[b]   <= prim_dwords[b][2:0] + 3'd7;
      edge_at[b][0]  <= 3'd0 - replica_low;
      edge_at[b][1]  <= 3'd0 - {replica_low[1:0], 1'b0};
      edge_at[b][2]  <= 3'd0 - replica_low - {replica_low[1:0], 1'b0};
      edge_on[b][0]  <= cfg_buf_en[b] && !single_buf && (view_count > 3'd1);
      edge_on[b][1]  <= cfg_buf_en[b] && !single_buf && (view_count > 3'd2);
      edge_on[b][2]  <= cfg_buf_en[b] && !single_buf && (view_count > 3'd3);
    end
  end

  always_ff @(posedge clk) begin
    beats_base <= (cfg_buf_en[0] ? 7'(prim_span(prim_dwords[0])) : 7'd0)
                  + (cfg_buf_en[1] ? 7'(prim_span(prim_dwords[1])) : 7'd0)
                  + (cfg_buf_en[2] ? 7'(prim_span(prim_dwords[2])) : 7'd0)
                  + (cfg_buf_en[3] ? 7'(prim_span(prim_dwords[3])) : 7'd0);
  end

  function automatic logic [4:0] prim_span(input logic [7:0] dwords);
    return 5'((9'(dwords) + 9'd7) >> 3);
  endfunction

  // Tabulate the extra beats of each buffer over its eight alignments
  logic [2:0] extra_table [4][8];

  for (genvar b = 0; b < 4; b++) begin : g_table
    for (genvar a = 0; a < 8; a++) begin : g_align
      logic carry;

      assign carry = 1'((4'(a) + 4'(carry_low[b])) >> 3);

      always_ff @(posedge clk) begin
        extra_table[b][a] <= 3'(cfg_buf_en[b] && carry)
                             + 3'(edge_on[b][0] && (3'(a) != edge_at[b][0]))
                             + 3'(edge_on[b][1] && (3'(a) != edge_at[b][1]))
                             + 3'(edge_on[b][2] && (3'(a) != edge_at[b][2]));
      end
    end
  end

  // Follow each buffer's line alignment beside its offset, for this
  // primitive and the one after it
  logic [3:0][2:0] align_now;
  logic [3:0][2:0] align_adv;
  logic [3:0][2:0] extra_now;
  logic [3:0][2:0] extra_adv;
  logic [6:0]      beats_now;
  logic [6:0]      beats_adv;

  for (genvar b = 0; b < 4; b++) begin : g_align
    always_ff @(posedge clk) begin
      if (prim_keep && cfg_buf_en[b]) begin
        align_now[b] <= align_adv[b];
        align_adv[b] <= align_adv[b] + prim_dwords[b][2:0];
      end else begin
        align_now[b] <= cfg_base[b][4:2] + offset[b][4:2];
        align_adv[b] <= cfg_base[b][4:2] + offset[b][4:2] + prim_dwords[b][2:0];
      end
    end

    assign extra_now[b] = extra_table[b][align_now[b]];
    assign extra_adv[b] = extra_table[b][align_adv[b]];
  end

  assign beats_now = beats_base + 7'(extra_now[0]) + 7'(extra_now[1]) + 7'(extra_now[2]) + 7'(extra_now[3]);
  assign beats_adv = beats_base + 7'(extra_adv[0]) + 7'(extra_adv[1]) + 7'(extra_adv[2]) + 7'(extra_adv[3]);

  // Derive the admission figures of the first replica
  //
  // The first view's beats need vertex v(k) = min(verts - 1, floor((8k + 7) / R))
  // for beat k at alignment 0, the worst case. Beats of that view run without
  // a gap only if vertex v(k) lands k cycles after vertex 0 at the latest, so
  // the first beat waits gap = max(2 v(k) - k) cycles behind its first vertex.
  // A slice needs that gap plus its first vertex and three cycles to reload
  // its primitive register from the store. Vertex x leaves in beat
  // floor((7 + x R) / 8) at the worst alignment but arrives x times the beats
  // of a vertex after vertex 0, and the admission limit is lowered by the
  // excess.
  logic [4:0] first_record;
  logic [2:0] lead_gap;
  logic [4:0] reload;
  logic [6:0] view_beats;
  logic [7:0] prim_floor;

  function automatic logic [1:0] beat_vertex(input logic [5:0] last_dword, input logic [4:0] record,
                                             input logic [1:0] vertices);
    logic [1:0] reach;
    reach = 2'(last_dword >= 6'(record)) + 2'(last_dword >= {record, 1'b0});
    return (reach > vertices - 2'd1) ? vertices - 2'd1 : reach;
  endfunction

  always_ff @(posedge clk) begin
    logic [3:0] worst;
    logic [3:0] beat_one;
    logic [3:0] beat_two;
    logic [3:0] step;
    logic [2:0] late_one;
    logic [2:0] late_two;

    first_record <= record_dwords[first_buf];
    step = cfg_vtx16 ? 4'd2 : 4'd1;

    worst = 4'd0;
    for (int k = 0; k < 6; k++) begin
      logic [3:0] need;
      need = {1'b0, beat_vertex(6'(8 * k + 7), first_record, verts), 1'b0};
      if (need > 4'(k) + worst) begin
        worst = need - 4'(k);
      end
    end
    lead_gap <= 3'(worst);

    beat_one = 4'((6'd7 + 6'(first_record)) >> 3);
    beat_two = 4'((7'd7 + {1'b0, first_record, 1'b0}) >> 3);
    late_one = ((verts > 2'd1) && (beat_one > step)) ? 3'(beat_one - step) : 3'd0;
    late_two = ((verts > 2'd2) && (beat_two > {step, 1'b0})) ? 3'(beat_two - {step, 1'b0}) : 3'd0;
    prim_excess <= (late_two > late_one) ? late_two : late_one;

    reload     <= RELOAD_BASE + 5'd2 + 5'(lead_gap);
    view_beats <= (cfg_buf_en[0] ? 7'(view_span(replica_dwords[0])) : 7'd0)
                  + (cfg_buf_en[1] ? 7'(view_span(replica_dwords[1])) : 7'd0)
                  + (cfg_buf_en[2] ? 7'(view_span(replica_dwords[2])) : 7'd0)
                  + (cfg_buf_en[3] ? 7'(view_span(replica_dwords[3])) : 7'd0);
    prim_floor <= 8'(view_beats) + 8'(reload);
  end

  // Beats of a replica at its worst alignment
  function automatic logic [3:0] view_span(input logic [5:0] dwords);
    return 4'((7'(dwords) + 7'd14) >> 3);
  endfunction

  // Find the outer views
  logic       outer_any;
  logic [3:1] outer_at;

  always_ff @(posedge clk) begin
    outer_any <= cfg_view_en[2] || cfg_view_en[3];
    for (int i = 1; i < 4; i++) begin
      outer_at[i] <= (cfg_view_en[2] && (2'(cfg_view_en[0]) + 2'(cfg_view_en[1]) == 2'(i)))
                     || (cfg_view_en[3] && (2'(cfg_view_en[0]) + 2'(cfg_view_en[1]) + 2'(cfg_view_en[2]) == 2'(i)));
    end
  end

  // Lead a primitive by its start-up
  //
  // A view's first beat waits for the vertices that it needs at the view's
  // own alignment. An outer view starts 4 cycles later than an inner one.
  // When any outer view is enabled, an inner view adds 3: inner commands
  // that follow an outer one take the delayed path, and a primitive that
  // starts on the direct path leaves up to three W cycles empty where it
  // changes to the delayed one. The lead covers the latest view relative to
  // its first beat's place in the primitive. With one buffer, an outer view
  // that starts in the first or second line can set it, and with more
  // buffers every later view starts two beats on or more and never does.
  logic [3:0]      vertex_beats;
  logic [7:0][2:0] wait_table;
  logic [7:0][6:0] lead_table;
  logic [2:0]      first_align_now;
  logic [2:0]      first_align_adv;

  always_ff @(posedge clk) begin
    vertex_beats <= cfg_vtx16 ? 4'd2 : 4'd1;
  end

  for (genvar a = 0; a < 8; a++) begin : g_wait
    always_ff @(posedge clk) begin
      logic [3:0] wait_most;

      wait_most = 4'd0;
      for (int k = 0; k < 6; k++) begin
        logic [3:0] need;
        need = vertex_beats * 4'(beat_vertex(6'(8 * k + 7 - a), first_record, verts));
        if (need > 4'(k) + wait_most) begin
          wait_most = need - 4'(k);
        end
      end
      wait_table[a] <= 3'(wait_most);
    end
  end

  // Place the first buffer's later replicas
  logic [3:1][7:0] first_step;

  always_ff @(posedge clk) begin
    for (int i = 1; i < 4; i++) begin
      first_step[i] <= 8'(i * replica_dwords[first_buf]);
    end
  end

  // Find each view's start-up, then the latest
  for (genvar a = 0; a < 8; a++) begin : g_lead
    logic [3:0][3:0] late;

    always_ff @(posedge clk) begin
      logic [7:0] start;

      late[0] <= 4'(wait_table[a]) + (first_view[1] ? 4'd4 : outer_any ? 4'd3 : 4'd0);
      for (int i = 1; i < 4; i++) begin
        start = 8'(a) + first_step[i];
        late[i] <= 4'd0;
        if (single_buf && outer_at[i] && (start < 8'd8)) begin
          late[i] <= 4'd4 + 4'(wait_table[start[2:0]]);
        end
        if (single_buf && outer_at[i] && (start >= 8'd8) && (start < 8'd16)) begin
          late[i] <= 4'd3 + 4'(wait_table[start[2:0]]);
        end
      end
    end

    always_ff @(posedge clk) begin
      logic [3:0] latest;

      latest = late[0];
      for (int i = 1; i < 4; i++) begin
        if (late[i] > latest) begin
          latest = late[i];
        end
      end
      lead_table[a] <= LEAD_BASE + 7'(latest);
    end
  end

  assign first_align_now = align_now[first_buf];
  assign first_align_adv = align_adv[first_buf];

  // Tabulate the slices' restart
  //
  // With an outer view enabled, every slice restarts on the long path: an
  // outer slice through the inner slice's feedthrough, and an inner slice
  // because its first commands follow an outer view's and are delayed. It
  // shows the next primitive's first vertex loaded 4 cycles and the beats of
  // a vertex after its last command, and the first beats of its next replica
  // wait for the vertices that they need. W carries the rest of this
  // primitive and the next primitive's beats ahead of the view in between,
  // so the view's restart costs this primitive its W beats through the
  // view's last beat, less the next primitive's beats ahead of the view's
  // first, plus 3, the vertex beats and that wait. The next primitive's
  // alignment is this one's plus the primitive's dwords, so each buffer's
  // part is a table over its own alignment.
  //
  // The tables are kept by the view's rank among the enabled views. The
  // lowest view's restart is at most its own beats at the worst alignment
  // plus 5 and G, which the floor already charges, so rank 0 has no table.
  // Without an outer view every slice restarts on the direct path, which
  // the floor covers as well.
  logic [3:1]           restart_on;
  logic [3:1][7:0][3:0] restart_wait;
  logic [4:0]           restart_table [1:3][4][8];

  always_ff @(posedge clk) begin
    for (int r = 1; r < 4; r++) begin
      restart_on[r] <= outer_any && (view_count > 3'(r));
    end
  end

  // Rotate the vertex wait of each rank's next first beat
  //
  // The shift is the first buffer's primitive and r more replicas, in
  // dwords modulo 8. A primitive holds view_count replicas, so the shift is
  // formed from view_count and registered beside the wait table, to keep
  // its multiply off the rotation.
  logic [3:1][2:0] wait_shift;

  for (genvar r = 1; r < 4; r++) begin : g_restart_wait
    always_ff @(posedge clk) begin
      wait_shift[r] <= 3'((view_count + 3'(r)) * 3'(replica_dwords[first_buf]));
      for (int a = 0; a < 8; a++) begin
        restart_wait[r][a] <= 4'd3 + vertex_beats + 4'(wait_table[3'(a) + wait_shift[r]]);
      end
    end
  end

  // Register each buffer's replica steps and line counts a stage ahead of
  // the entries
  logic [3:0][4:1][2:0] step_low;
  logic [3:0][3:1][2:0] next_step;
  logic [3:0][3:1][3:0] lines_base;

  for (genvar b = 0; b < 4; b++) begin : g_step
    logic [2:0] replica_low;

    assign replica_low = replica_dwords[b][2:0];

    always_ff @(posedge clk) begin
      for (int i = 1; i <= 4; i++) begin
        step_low[b][i] <= 3'(i * replica_low);
      end
      for (int i = 1; i < 4; i++) begin
        next_step[b][i] <= prim_dwords[b][2:0] + 3'(i * replica_low);
      end
      for (int r = 1; r < 4; r++) begin
        lines_base[b][r] <= 4'(replica_dwords[b][5:3]) + 4'((4'(3'(r * replica_low)) + 4'(replica_low)) >> 3);
      end
    end
  end

  // Count the lines through the view less those ahead of it in the next
  // primitive
  //
  // Both counts telescope over the replicas, so their difference is a
  // replica's whole lines, corrected by the line carries at the view's end
  // and at the next primitive's start and by the replica edges that fall on
  // a line boundary. Only these corrections depend on the alignment, each
  // through a 3-bit compare. With one buffer the view's replicas form one
  // burst and only its last edge counts. A part is 0 to 8 lines, and at most
  // 20 with the restart and wait of the lowest buffer.
  for (genvar r = 1; r < 4; r++) begin : g_restart
    for (genvar b = 0; b < 4; b++) begin : g_buf
      for (genvar a = 0; a < 8; a++) begin : g_align
        always_ff @(posedge clk) begin
          logic [2:0] next;
          logic [3:0] added;
          logic [2:0] taken;
          logic [3:0] lines;

          next  = 3'(a) + prim_dwords[b][2:0];
          added = 4'(4'(a) + 4'(step_low[b][r+1]) > 4'd8) + 4'((3'(a) | step_low[b][r+1]) != 3'd0);
          taken = 3'(4'(next) + 4'(step_low[b][r]) >= 4'd8);
          if (!single_buf) begin
            for (int i = 1; i <= r; i++) begin
              added = added + 4'(3'(a) + next_step[b][i] == 3'd0);
              taken = taken + 3'(3'(a) + step_low[b][i] == 3'd0);
            end
          end
          lines = lines_base[b][r] + added - 4'(taken);

          // Add the restart and the vertex wait in the lowest buffer
          if (!(restart_on[r] && cfg_buf_en[b])) begin
            restart_table[r][b][a] <= 5'd0;
          end else if (first_buf == 2'(b)) begin
            restart_table[r][b][a] <= 5'(lines) + 5'(restart_wait[r][a]);
          end else begin
            restart_table[r][b][a] <= 5'(lines);
          end
        end
      end
    end
  end

  // Look up each buffer at its own alignment and add the parts
  logic [3:1][5:0] restart_now;
  logic [3:1][5:0] restart_adv;

  for (genvar r = 1; r < 4; r++) begin : g_lookup
    assign restart_now[r] = 6'(restart_table[r][0][align_now[0]]) + 6'(restart_table[r][1][align_now[1]])
                            + 6'(restart_table[r][2][align_now[2]]) + 6'(restart_table[r][3][align_now[3]]);
    assign restart_adv[r] = 6'(restart_table[r][0][align_adv[0]]) + 6'(restart_table[r][1][align_adv[1]])
                            + 6'(restart_table[r][2][align_adv[2]]) + 6'(restart_table[r][3][align_adv[3]]);
  end

  // Register the lookups a cycle ahead of the charge
  //
  // The alignments move only at a kept room check, so the lookups of the
  // cycle before serve. After a kept check the current side is taken from
  // the advanced one, which the new alignment reads. The advanced side is
  // read only at a kept check, and room checks are two cycles apart at the
  // least, so it has held for a cycle there. Offset and configuration writes
  // come 8 cycles or more ahead of every room check.
  logic [3:1][5:0] restart_now_q;
  logic [3:1][5:0] restart_adv_q;
  logic [6:0]      beats_now_q;
  logic [6:0]      beats_adv_q;

  always_ff @(posedge clk) begin
    restart_now_q <= prim_keep ? restart_adv : restart_now;
    restart_adv_q <= restart_adv;
    beats_now_q   <= prim_keep ? beats_adv : beats_now;
    beats_adv_q   <= beats_adv;
  end

  // Count a primitive as its W beats, as the cycles that its busiest slice
  // needs for its own beats and the reload after them, or as the latest
  // slice's restart. Every compare is formed in parallel.
  logic [7:0] cycles_now;
  logic [7:0] cycles_adv;

  function automatic logic [7:0] most_of(input logic [7:0] beats, input logic [7:0] floor,
                                         input logic [3:1][5:0] restart);
    logic beats_top;
    logic floor_top;
    logic one_top;
    logic two_top;

    beats_top = (beats >= floor) && (beats >= 8'(restart[1])) && (beats >= 8'(restart[2]))
                && (beats >= 8'(restart[3]));
    floor_top = (floor >= 8'(restart[1])) && (floor >= 8'(restart[2])) && (floor >= 8'(restart[3]));
    one_top   = (restart[1] >= restart[2]) && (restart[1] >= restart[3]);
    two_top   = restart[2] >= restart[3];
    if (beats_top) begin
      return beats;
    end
    if (floor_top) begin
      return floor;
    end
    if (one_top) begin
      return 8'(restart[1]);
    end
    return two_top ? 8'(restart[2]) : 8'(restart[3]);
  endfunction

  assign cycles_now = most_of(8'(beats_now_q), prim_floor, restart_now_q);
  assign cycles_adv = most_of(8'(beats_adv_q), prim_floor, restart_adv_q);

  // Lead by one more where a restart or the floor sets the charge
  //
  // A slice releases its primitive register 3 cycles after its last
  // command, and a row that reaches it in that cycle is captured a cycle
  // later. Where a restart sets the charge, the next primitive can be let in
  // so that its first row arrives in exactly that cycle, and its start-up
  // takes a cycle more than the lead allows. Charging the lead one cycle
  // more there lets it in a cycle later.
  function automatic logic beats_most(input logic [7:0] beats, input logic [7:0] floor,
                                      input logic [3:1][5:0] restart);
    return (beats >= floor) && (beats >= 8'(restart[1])) && (beats >= 8'(restart[2]))
           && (beats >= 8'(restart[3]));
  endfunction

  logic       lead_more_now;
  logic       lead_more_adv;
  logic [6:0] lead_now;
  logic [6:0] lead_adv;
  logic [6:0] lead_next;
  logic [6:0] lead_next_more;

  assign lead_more_now  = outer_any && !beats_most(8'(beats_now_q), prim_floor, restart_now_q);
  assign lead_more_adv  = outer_any && !beats_most(8'(beats_adv_q), prim_floor, restart_adv_q);
  assign lead_now       = lead_table[first_align_now];
  assign lead_adv       = lead_table[first_align_adv];
  assign lead_next      = prim_keep ? lead_adv : lead_now;
  assign lead_next_more = lead_next + 7'd1;

  always_ff @(posedge clk) begin
    prim_lead   <= (prim_keep ? lead_more_adv : lead_more_now) ? lead_next_more : lead_next;
    prim_wbeats <= prim_keep ? cycles_adv : cycles_now;
  end

  // Sequencer state
  logic [7:0]       pending;
  logic [1:0]       cur_view;
  logic [1:0]       cur_buf;
  logic [2:0]       cur_align;
  logic [6:0]       cur_end;
  logic             cur_first;
  logic             line_open;
  logic             first_rep;
  logic [3:0]       expect_seq;
  logic [11:0]      emit_low [4];
  logic [3:0][27:0] emit_high;
  logic [3:0]       emit_carry;
  logic [3:0][7:0]  stage_count;

  // Current beat
  logic [5:0] replica_size;
  logic [4:0] record_size;
  logic [5:0] double_record_size;
  logic       main_last;
  logic       main_mid;
  logic [1:0] main_vertex;
  logic       main_ready;
  logic       main_new_line;
  logic       main_burst_start;
  logic       main_issue;
  logic       main_done;
  logic       main_close;

  // Beat of the next replica joined into the same line
  logic       join_candidate;
  logic [1:0] join_view;
  logic [2:0] join_align;
  logic [3:0] join_end;
  logic       join_last;
  logic       join_mid;
  logic [1:0] join_vertex;
  logic       join_ready;
  logic       join_issue;
  logic [2:0] after_align;

  // Inner slices take their commands directly once the outer ones have drained
  logic [1:0] slow_age;
  logic       fast;

  assign fast = (slow_age == 2'd2) && !cur_view[1];

  // Next state
  logic       seq_end;
  logic [1:0] new_view;
  logic [1:0] new_buf;
  logic [2:0] new_align;
  logic [6:0] new_end;
  logic       new_first;
  logic       new_line_open;
  logic       new_first_rep;
  logic [3:0][2:0] emit_align_next;
  logic [7:0]      stage_current;
  logic [7:0]      burst_current;
  logic [11:0]     low_current;

  assign stage_current = stage_count[cur_buf];
  assign burst_current = burst_dwords[cur_buf];
  assign low_current   = emit_low[cur_buf];

  // Advance the emit alignment at a burst start
  for (genvar b = 0; b < 4; b++) begin : g_emit_align
    assign emit_align_next[b] = emit_low[b][4:2]
                                + ((main_issue && main_burst_start && (cur_buf == 2'(b))) ? burst_dwords[b][2:0] : 3'd0);
  end

  always_comb begin
    replica_size       = replica_dwords[cur_buf];
    record_size        = record_dwords[cur_buf];
    double_record_size = double_record_dwords[cur_buf];

    // Find the highest vertex of the beat from its end, without a divider
    main_last      = (cur_end >= 7'(replica_size));
    main_mid       = main_last && ((cur_align + replica_size[2:0]) != 3'd0);
    main_vertex[1] = (cur_end > 7'(double_record_size)) && (replica_size > double_record_size);
    main_vertex[0] = (cur_end > 7'(record_size)) && (replica_size > 6'(record_size)) && !main_vertex[1];
    main_ready     = (slice_stat_seq[cur_view] == expect_seq[cur_view])
                     && (slice_stat_vcount[cur_view] > main_vertex);

    main_new_line    = !(cur_first && line_open);
    main_burst_start = cur_first && !line_open && (!single_buf || first_rep);
    main_issue       = (pending != 8'd0) && main_ready && (!main_new_line || (stage_current < 8'd128))
                       && (!main_burst_start || aw_req_ready);
    main_done        = main_last && !has_next_buf[cur_buf];

    join_candidate = single_buf && main_mid && has_next_view[cur_view];
    join_view      = next_view[cur_view];
    join_align     = cur_align + replica_size[2:0];
    join_end       = 4'd8 - 4'(join_align);
    join_last      = (6'(join_end) >= replica_size);
    join_mid       = join_last && ((join_align + replica_size[2:0]) != 3'd0);
    join_vertex[1] = (6'(join_end) > double_record_size) && (replica_size > double_record_size);
    join_vertex[0] = (5'(join_end) > record_size) && (replica_size > 6'(record_size)) && !join_vertex[1];
    join_ready     = (slice_stat_seq[join_view] == expect_seq[join_view])
                     && (slice_stat_vcount[join_view] > join_vertex);
    join_issue     = main_issue && join_candidate && join_ready && !(fast && join_view[1]);
    after_align    = join_align + replica_size[2:0];

    seq_end       = 1'b0;
    new_view      = cur_view;
    new_buf       = cur_buf;
    new_align     = cur_align;
    new_end       = cur_end;
    new_first     = cur_first;
    new_line_open = line_open;
    new_first_rep = first_rep;
    main_close    = 1'b1;

    if (!main_last) begin
      new_end       = cur_end + 7'd8;
      new_first     = 1'b0;
      new_line_open = 1'b0;
      new_first_rep = 1'b0;
    end else if (!join_candidate) begin
      new_line_open = 1'b0;
      new_first     = 1'b1;
      new_first_rep = 1'b0;
      if (has_next_buf[cur_buf]) begin
        new_buf = next_buf[cur_buf];
      end else if (has_next_view[cur_view]) begin
        new_view = next_view[cur_view];
        new_buf  = first_buf;
      end else begin
        seq_end = 1'b1;
      end
      new_align = single_buf ? join_align : emit_align_next[new_buf];
      if (seq_end) begin
        new_view      = first_view;
        new_buf       = first_buf;
        new_first_rep = 1'b1;
        new_align     = single_buf ? join_align : emit_align_next[first_buf];
      end
      new_end = 7'd8 - 7'(new_align);
    end else if (!join_issue) begin
      // Leave the line open for the next replica
      main_close    = 1'b0;
      new_view      = join_view;
      new_align     = join_align;
      new_end       = 7'(join_end);
      new_first     = 1'b1;
      new_line_open = 1'b1;
      new_first_rep = 1'b0;
    end else if (!join_last) begin
      new_view      = join_view;
      new_align     = join_align;
      new_end       = 7'(join_end) + 7'd8;
      new_first     = 1'b0;
      new_line_open = 1'b0;
      new_first_rep = 1'b0;
    end else begin
      new_first     = 1'b1;
      new_first_rep = 1'b0;
      new_align     = after_align;
      new_end       = 7'd8 - 7'(after_align);
      if (has_next_view[join_view]) begin
        new_view      = next_view[join_view];
        new_line_open = join_mid;
        main_close    = !join_mid;
      end else begin
        seq_end       = 1'b1;
        new_view      = first_view;
        new_buf       = first_buf;
        new_first_rep = 1'b1;
        new_line_open = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending    <= 8'd0;
      cur_view   <= 2'd0;
      cur_buf    <= 2'd0;
      cur_align  <= 3'd0;
      cur_end    <= 7'd8;
      cur_first  <= 1'b1;
      line_open  <= 1'b0;
      first_rep  <= 1'b1;
      expect_seq <= 4'd0;
    end else begin
      pending <= pending + 8'(prim_keep) - 8'(main_issue && seq_end);
      if (pending == 8'd0) begin
        // Follow the configuration and offsets while nothing is queued
        cur_view  <= first_view;
        cur_buf   <= first_buf;
        cur_align <= emit_low[first_buf][4:2];
        cur_end   <= 7'd8 - 7'(emit_low[first_buf][4:2]);
        cur_first <= 1'b1;
        line_open <= 1'b0;
        first_rep <= 1'b1;
      end else if (main_issue) begin
        cur_view  <= new_view;
        cur_buf   <= new_buf;
        cur_align <= new_align;
        cur_end   <= new_end;
        cur_first <= new_first;
        line_open <= new_line_open;
        first_rep <= new_first_rep;
      end
      for (int v = 0; v < 4; v++) begin
        if ((main_issue && main_done && (cur_view == 2'(v))) || (join_issue && join_last && (join_view == 2'(v)))) begin
          expect_seq[v] <= !expect_seq[v];
        end
      end
    end
  end

  // Track emit addresses
  //
  // A step adds at most 768 bytes, so it is added to the low 12 bits in the
  // cycle of the burst start and its carry reaches the high bits a cycle later.
  logic [1:0]  load_buf;
  logic [1:0]  load_buf_q;
  logic [39:0] load_base;
  logic [31:0] load_offset;
  logic [39:0] load_sum;
  logic        emit_load;
  logic [12:0] step_sum;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_buf <= 2'd0;
    end else begin
      load_buf <= load_buf + 2'd1;
    end
    load_buf_q  <= load_buf;
    load_base   <= cfg_base[load_buf];
    load_offset <= offset[load_buf];
  end

  // Reload one buffer a cycle from its offset while nothing is queued
  assign emit_load = (pending == 8'd0);
  assign load_sum  = load_base + 40'(load_offset);
  assign step_sum  = 13'(low_current) + 13'({burst_current, 2'b00});

  for (genvar b = 0; b < 4; b++) begin : g_emit
    logic        emit_step;
    logic        emit_en;
    logic        emit_clk;
    logic [11:0] low_q;
    logic [27:0] high_q;

    assign emit_step = !emit_load && main_issue && main_burst_start && (cur_buf == 2'(b));
    assign emit_en   = (emit_load && (load_buf_q == 2'(b))) || emit_step || emit_carry[b];

    xfb_clock_gate u_cg (
      .clk     (clk),
      .enable  (emit_en),
      .scan_en (scan_en),
      .gclk    (emit_clk)
    );

    always_ff @(posedge emit_clk) begin
      if (emit_load && (load_buf_q == 2'(b))) begin
        low_q  <= load_sum[11:0];
        high_q <= load_sum[39:12];
      end else begin
        if (emit_step) begin
          low_q <= step_sum[11:0];
        end
        high_q <= high_q + 28'(emit_carry[b]);
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        emit_carry[b] <= 1'b0;
      end else if (emit_load) begin
        emit_carry[b] <= 1'b0;
      end else begin
        emit_carry[b] <= emit_step && step_sum[12];
      end
    end

    assign emit_low[b]  = low_q;
    assign emit_high[b] = high_q;
  end

  // Reserve staging beats
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_count <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        stage_count[b] <= stage_count[b]
                          + 8'(main_issue && main_new_line && (cur_buf == 2'(b)))
                          - 8'(w_done && (w_done_buf == 2'(b)));
      end
    end
  end

  // Request the burst, adding a pending carry in a second stage
  logic        burst_valid;
  logic [27:0] burst_high;
  logic        burst_carry;
  logic [11:0] burst_low;
  logic [4:0]  burst_beats;
  logic [2:0]  burst_last;
  logic [1:0]  burst_buf;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      burst_valid  <= 1'b0;
      aw_req_valid <= 1'b0;
    end else begin
      burst_valid  <= main_issue && main_burst_start;
      aw_req_valid <= burst_valid;
    end
  end

  // Load the request fields at every burst start, issued or not, because
  // only an issued one raises burst_valid
  always_ff @(posedge clk) begin
    if (main_burst_start) begin
      burst_high  <= emit_high[cur_buf];
      burst_carry <= emit_carry[cur_buf];
      burst_low   <= low_current;
      burst_beats <= 5'((9'(cur_align) + 9'(burst_current) + 9'd7) >> 3);
      burst_last  <= cur_align + burst_current[2:0] - 3'd1;
      burst_buf   <= cur_buf;
    end
    if (burst_valid) begin
      aw_req_addr  <= {burst_high + 28'(burst_carry), burst_low};
      aw_req_beats <= burst_beats;
      aw_req_last  <= burst_last;
      aw_req_buf   <= burst_buf;
    end
  end

  // Drive the commands
  logic [3:0]      cmd_valid;
  logic [3:0]      cmd_first;
  logic [3:0]      cmd_done;
  logic [3:0][1:0] cmd_buf;
  logic [3:0][2:0] cmd_align;

  // Select the fields by the candidate views and only the valids by the
  // issue, since a slice reads them only with its valid. This keeps the
  // slice status out of every field.
  always_comb begin
    for (int v = 0; v < 4; v++) begin
      cmd_valid[v] = (main_issue && (cur_view == 2'(v))) || (join_issue && (join_view == 2'(v)));
      cmd_first[v] = cur_first;
      cmd_done[v]  = main_done;
      cmd_buf[v]   = cur_buf;
      cmd_align[v] = cur_align;
      if (join_candidate && (join_view == 2'(v))) begin
        cmd_first[v] = 1'b1;
        cmd_done[v]  = join_last;
        cmd_align[v] = join_align;
      end
    end
  end

  // Issue the outer slices' commands two cycles ahead of the inner ones
  logic [1:0][1:0]      inner_valid;
  logic [1:0][1:0]      inner_first;
  logic [1:0][1:0]      inner_done;
  logic [1:0][1:0][1:0] inner_buf;
  logic [1:0][1:0][2:0] inner_align;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_cmd_valid <= 4'd0;
      slice_cmd_first <= 4'd0;
      slice_cmd_done  <= 4'd0;
      inner_valid     <= '0;
      inner_first     <= '0;
      inner_done      <= '0;
      slow_age        <= 2'd2;
    end else begin
      slice_cmd_valid[3:2] <= cmd_valid[3:2];
      slice_cmd_first[3:2] <= cmd_first[3:2];
      slice_cmd_done[3:2]  <= cmd_done[3:2];
      inner_valid[0]       <= fast ? 2'b00 : cmd_valid[1:0];
      inner_first[0]       <= fast ? 2'b00 : cmd_first[1:0];
      inner_done[0]        <= fast ? 2'b00 : cmd_done[1:0];
      inner_valid[1]       <= inner_valid[0];
      inner_first[1]       <= inner_first[0];
      inner_done[1]        <= inner_done[0];
      slice_cmd_valid[1:0] <= fast ? cmd_valid[1:0] : inner_valid[1];
      slice_cmd_first[1:0] <= fast ? cmd_first[1:0] : inner_first[1];
      slice_cmd_done[1:0]  <= fast ? cmd_done[1:0] : inner_done[1];
      if (main_issue && !fast) begin
        slow_age <= 2'd0;
      end else if (slow_age != 2'd2) begin
        slow_age <= slow_age + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    slice_cmd_buf[3:2]   <= cmd_buf[3:2];
    slice_cmd_align[3:2] <= cmd_align[3:2];
    inner_buf[0]         <= cmd_buf[1:0];
    inner_align[0]       <= cmd_align[1:0];
    inner_buf[1]         <= inner_buf[0];
    inner_align[1]       <= inner_align[0];
    slice_cmd_buf[1:0]   <= fast ? cmd_buf[1:0] : inner_buf[1];
    slice_cmd_align[1:0] <= fast ? cmd_align[1:0] : inner_align[1];
  end

  // Delay the beat framing to the merge
  logic [SLOT_DELAY-1:0]      delay_valid;
  logic [SLOT_DELAY-1:0][1:0] delay_buf;
  logic [SLOT_DELAY-1:0]      delay_join;
  logic [SLOT_DELAY-1:0]      delay_close;

  // Enter a direct command two stages later
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delay_valid <= '0;
    end else begin
      delay_valid    <= {delay_valid[SLOT_DELAY-2:0], main_issue && !fast};
      delay_valid[2] <= delay_valid[1] || (main_issue && fast);
    end
  end

  always_ff @(posedge clk) begin
    delay_buf   <= {delay_buf[SLOT_DELAY-2:0], cur_buf};
    delay_join  <= {delay_join[SLOT_DELAY-2:0], cur_first && line_open};
    delay_close <= {delay_close[SLOT_DELAY-2:0], main_close};
    if (main_issue && fast) begin
      delay_buf[2]   <= cur_buf;
      delay_join[2]  <= cur_first && line_open;
      delay_close[2] <= main_close;
    end
  end

  assign slot_valid = delay_valid[SLOT_DELAY-1];
  assign slot_buf   = delay_buf[SLOT_DELAY-1];
  assign slot_join  = delay_join[SLOT_DELAY-1];
  assign slot_close = delay_close[SLOT_DELAY-1];

  // Report cycles that give no W beat while another primitive is queued
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seq_stall <= 1'b0;
    end else begin
      seq_stall <= (pending > 8'd1) && !(main_issue && main_close);
    end
  end

  assign idle = (pending == 8'd0) && (delay_valid == '0) && !burst_valid && !aw_req_valid;

  // Check that the tables have settled at every room check
  //
  // The check reads values up to nine register stages behind the
  // configuration (the charge through the input unit's W room, and a
  // buffer's room through its rotation). Shaping registers take writes only
  // while the unit is disabled and idle, and the write that enables it needs
  // a second handshake, so at the specified clocks a check comes 9 cycles
  // after a new value at the earliest. A reset holds the configuration for
  // 16 cycles or more.
  localparam logic [3:0] CONFIG_SETTLE = 4'd8;

  logic [314:0] config_now;
  logic [314:0] config_last;
  logic [3:0]   config_age;

  assign config_now = {cfg_view_en, cfg_buf_en, cfg_verts, cfg_vtx16, cfg_base, cfg_size, cfg_dwords_m1};

  always_ff @(posedge clk) begin
    config_last <= config_now;
    if (!rst_n) begin
      config_age <= CONFIG_SETTLE;
    end else if ((config_now != config_last) || (offset_we != 4'd0)) begin
      config_age <= 4'd0;
    end else if (config_age != CONFIG_SETTLE) begin
      config_age <= config_age + 4'd1;
    end
  end

  // The check holds once a reset has acted. Before that every register may
  // hold any value, so it is armed by a key that only the reset writes:
  // a start of random values or of all ones leaves the key elsewhere.
  localparam logic [15:0] SETTLE_KEY = 16'hA5C3;

  logic [15:0] settle_key;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle_key <= SETTLE_KEY;
    end
  end

  always_ff @(posedge clk) begin
    assert ((settle_key != SETTLE_KEY) || !prim_check || (config_age == CONFIG_SETTLE));
  end

  // Check the charge and the lead against the lookups of their own cycle
  //
  // The input unit reads prim_wbeats and prim_lead at a kept room check and
  // in the cycle before it. In both cycles they must equal what the
  // lookups of the current alignments give without the register ahead.
  // The check is left out of the proofs, which define FORMAL, because abc
  // pdr does not close it within their time limit. Every bench run checks it.
`ifndef FORMAL
  logic [7:0] wbeats_direct;
  logic [6:0] lead_direct;
  logic [7:0] wbeats_direct_last;
  logic [6:0] lead_direct_last;
  logic [7:0] wbeats_last;
  logic [6:0] lead_last;

  always_ff @(posedge clk) begin
    logic [7:0] direct_now;
    logic [7:0] direct_adv;
    logic       more_now;
    logic       more_adv;

    direct_now = most_of(8'(beats_now), prim_floor, restart_now);
    direct_adv = most_of(8'(beats_adv), prim_floor, restart_adv);
    more_now   = outer_any && !beats_most(8'(beats_now), prim_floor, restart_now);
    more_adv   = outer_any && !beats_most(8'(beats_adv), prim_floor, restart_adv);

    wbeats_direct      <= prim_keep ? direct_adv : direct_now;
    lead_direct        <= (prim_keep ? more_adv : more_now) ? lead_next_more : lead_next;
    wbeats_direct_last <= wbeats_direct;
    lead_direct_last   <= lead_direct;
    wbeats_last        <= prim_wbeats;
    lead_last          <= prim_lead;
  end

  always_ff @(posedge clk) begin
    if ((settle_key == SETTLE_KEY) && rst_n && prim_check && prim_keep && (config_age == CONFIG_SETTLE)) begin
      assert ((prim_wbeats == wbeats_direct) && (prim_lead == lead_direct)
              && (wbeats_last == wbeats_direct_last) && (lead_last == lead_direct_last));
    end
  end
`endif

endmodule
