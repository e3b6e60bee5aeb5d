
  // ----------------------------------------------------------------------------
  // properties.sv
  // Formal properties of mutant 104
  // ----------------------------------------------------------------------------

  // Mutant 104 ORs a stuck 1 into stage_valid at the top of emit_second, so
  // the mutant differs from the design exactly when this term is 1. The
  // stage takes the bytes not yet consumed, because a beat filled from the
  // next one starts that far in.
  logic [6:0] mutant_total;
  logic       mutant_extra;

  assign mutant_total = {1'b0, residue_count} + {1'b0, available};
  assign mutant_extra = !stage_valid && !flush && !stage.resync && !tail_only && stage.last && !spare_valid && (mutant_total > 7'd32);

  // The first cycle is in reset. stage_loaded marks that the stage register
  // holds a beat from the port rather than its power-up contents. After the
  // first cycle every load brings a beat from the port, also a load in a
  // later reset cycle.
  logic formal_started = 1'b0;
  logic stage_loaded = 1'b0;

  always_ff @(posedge clk) begin
    formal_started <= 1'b1;
    if (stage_load && formal_started) begin
      stage_loaded <= 1'b1;
    end
  end

  // Functional mode, and the spacing that the register port can give
  always_comb begin
    if (!formal_started) begin
      assume (logic_reset && port_reset);
    end
    assume (!scan_en);
    assume (marker_log2_spacing >= 5'd9 && marker_log2_spacing <= 5'd16);
  end

  // ----------------------------------------------------------------------------
  // Receive stream rules
  // ----------------------------------------------------------------------------

  // Beats are whole but the last, whose lanes run from lane 0. A burst keeps
  // its connection and kind, and each beat follows the one before by 32
  // bytes. Resets may come at any time after the first cycle.
  logic [31:0] formal_seq;
  logic [8:0]  formal_conn;
  logic        formal_resync;

  always_ff @(posedge clk) begin
    if (accept) begin
      formal_seq <= rx_seq;
      formal_conn <= rx_conn;
      formal_resync <= rx_resync;
    end
  end

  always_comb begin
    if (accept) begin
      if (!rx_tlast) begin
        assume (rx_tkeep == 32'hFFFF_FFFF);
      end else begin
        assume ((rx_tkeep & (rx_tkeep + 32'd1)) == 32'd0);
      end
      if (formal_started && !expect_first) begin
        assume (rx_seq == formal_seq + 32'd32);
        assume (rx_conn == formal_conn);
        assume (rx_resync == formal_resync);
      end
    end
  end

  // Spacing and digest settings change only while the aligner is empty,
  // which the interface's rule for these registers implies
  logic [4:0] formal_spacing;
  logic       formal_header_digest;
  logic       formal_data_digest;
  logic       formal_empty;

  assign formal_empty = expect_first && !port_valid && !scan_valid && buffer_count == 3'd0 && !stage_valid && !flush && !spare_valid;

  always_ff @(posedge clk) begin
    formal_spacing <= marker_log2_spacing;
    formal_header_digest <= header_digest_enable;
    formal_data_digest <= data_digest_enable;
  end

  always_comb begin
    if (formal_started && !formal_empty) begin
      assume (marker_log2_spacing == formal_spacing);
      assume (header_digest_enable == formal_header_digest);
      assume (data_digest_enable == formal_data_digest);
    end
  end

  // ----------------------------------------------------------------------------
  // Beats in flight
  // ----------------------------------------------------------------------------

  // Tail length that a beat's marker leaves in the next beat
  function automatic logic [2:0] tail_behind(beat_t beat);
    return (beat.marker_start && beat.marker_lane > 5'd24) ? beat.marker_lane[2:0] : 3'd0;
  endfunction

  // Kept bytes as the scan stage counts them
  function automatic logic whole(beat_t beat);
    logic [5:0] kept;
    kept = beat.count;
    if (beat.tail_length != 3'd0) begin
      kept = (beat.count > {3'd0, beat.tail_length}) ? beat.count - {3'd0, beat.tail_length} : 6'd0;
    end else if (beat.marker_start) begin
      kept = (beat.count >= 6'd8 && beat.count - 6'd8 > {1'b0, beat.marker_lane}) ? beat.count - 6'd8 : {1'b0, beat.marker_lane};
    end
    return beat.count <= 6'd32 && beat.clean_count == kept && (!beat.marker_start || {1'b0, beat.marker_lane} < beat.count);
  endfunction

  // A beat that is not its burst's first follows the one before it
  function automatic logic follows(beat_t earlier, beat_t later);
    return later.first || (later.seq == earlier.seq + 32'd32 && earlier.count == 6'd32 && !earlier.last &&
                           later.conn == earlier.conn && later.resync == earlier.resync &&
                           later.tail_length == tail_behind(earlier));
  endfunction

  // Tail that the scan stage finds in the beat at seq from these marker fields
  function automatic logic [2:0] tail_at(logic [31:0] seq, logic enable, logic [15:0] phase, logic [15:3] mask);
    logic [3:0]  distance;
    logic [12:0] previous;
    logic        close;
    distance = {1'b0, seq[2:0]} - {1'b0, phase[2:0]};
    previous = seq[15:3] - 13'd1;
    close = distance[3] ? (((previous ^ phase[15:3]) & mask) == 13'd0) : (((seq[15:3] ^ phase[15:3]) & mask) == 13'd0);
    return (enable && close && distance[2:0] != 3'd0) ? 3'(4'd8 - {1'b0, distance[2:0]}) : 3'd0;
  endfunction

  // Beats from oldest to newest: stage, buffer, scan stage, then the port
  // stage, which holds the beat accepted last
  beat_t       buffer_order [BUFFER_DEPTH];
  beat_t       newest_stored;
  beat_t       newest;
  logic        newest_valid;
  logic        newest_enable;
  logic [15:0] newest_phase;

  always_comb begin
    for (int index = 0; index < BUFFER_DEPTH; index++) begin
      buffer_order[index] = buffer_entry[(int'(buffer_read) + index) % BUFFER_DEPTH];
    end
    newest_stored = (buffer_count != 3'd0) ? buffer_order[int'(buffer_count) - 1] : stage;
    newest = scan_valid ? scan_beat : newest_stored;
    newest_valid = scan_valid || buffer_count != 3'd0 || stage_loaded;
    newest_enable = scan_valid ? marker_enable_now : burst_marker_enable;
    newest_phase = scan_valid ? marker_phase_now : burst_marker_phase;
  end

  // ----------------------------------------------------------------------------
  // Invariants that carry the induction
  // ----------------------------------------------------------------------------

  // The sanity run checks the mutant term alone
`ifndef SANITY
  always_comb begin
    if (formal_started) begin

      // Buffer pointers and the scan stage's prepared words
      assert (buffer_count <= 3'(BUFFER_DEPTH));
      assert (int'(buffer_read) < BUFFER_DEPTH);
      assert (int'(buffer_write) < BUFFER_DEPTH);
      assert ((int'(buffer_read) + int'(buffer_count)) % BUFFER_DEPTH == int'(buffer_write));
      assert (scan_seq_next_word == scan_seq[15:5] + 11'd1);
      assert (scan_seq_previous_lane == scan_seq[15:3] - 13'd1);

      // Each beat whole and behind the one before
      for (int index = 0; index < BUFFER_DEPTH; index++) begin
        if (index < int'(buffer_count)) begin
          assert (whole(buffer_order[index]));
          assert (buffer_order[index].last || buffer_order[index].count == 6'd32);
          if (index == 0 && stage_loaded) begin
            assert (follows(stage, buffer_order[0]));
          end
          if (index > 0) begin
            assert (follows(buffer_order[index - 1], buffer_order[index]));
          end
        end
      end
      if (stage_loaded) begin
        assert (whole(stage));
        assert (stage.last || stage.count == 6'd32);
      end
      if (scan_valid && (buffer_count != 3'd0 || stage_loaded)) begin
        assert (follows(newest_stored, scan_beat));
      end
      if (scan_valid) begin
        assert (scan_last || scan_count == 6'd32);
      end

      // The marker fields in use give the next beat the tail that the newest
      // beat leaves, while a beat of its burst can still follow
      if (newest_valid && !newest.last && (port_valid ? !port_first : !expect_first)) begin
        assert (tail_at(newest.seq + 32'd32, newest_enable, newest_phase, spacing_mask) == tail_behind(newest));
      end

      // Port stage and the burst left open
      if (port_valid) begin
        assert (port_seq == formal_seq && port_conn == formal_conn && port_resync == formal_resync);
        assert (port_last == expect_first);
        assert (port_last || port_keep == 32'hFFFF_FFFF);
        if (!port_first) begin
          assert (newest_valid && !newest.last && newest.count == 6'd32);
          assert (port_seq == newest.seq + 32'd32 && port_conn == newest.conn && port_resync == newest.resync);
        end
      end else if (!expect_first) begin
        assert (newest_valid && !newest.last && newest.count == 6'd32);
        assert (formal_seq == newest.seq && formal_conn == newest.conn && formal_resync == newest.resync);
      end

      // A framed beat in the stage never has more consumed than kept bytes,
      // and leaves no residue once it is its burst's last and done
      if (stage_loaded && !stage.resync) begin
        assert (consumed <= stage.clean_count);
        if (!stage_valid && stage.last && !tail_only) begin
          assert (residue_count == 6'd0);
        end
        if (tail_only) begin
          assert (residue_count == 6'd0);
        end
      end
      if (!stage_valid) begin
        assert (!flush);
      end
    end
  end
`endif

`ifdef COVER
  // The guarded state is reached without a second reset, with the bound met
  // exactly, and with a last beat that starts with the tail of a marker and
  // lent the lanes behind it to the beat before
  logic reset_again = 1'b0;
  logic guarded;

  always_ff @(posedge clk) begin
    if (formal_started && logic_reset) begin
      reset_again <= 1'b1;
    end
  end

  assign guarded = stage_loaded && !reset_again && !stage_valid && !flush && !stage.resync && !tail_only && stage.last && !spare_valid;

  always_comb begin
    cover (guarded && mutant_total == 7'd32);
    cover (guarded && consumed != 6'd0 && stage.tail_length != 3'd0);
  end
`endif

  // ----------------------------------------------------------------------------
  // Mutant term
  // ----------------------------------------------------------------------------

`ifdef FROM_POWER_UP
  always_comb begin
    if (formal_started) begin
      assert (!mutant_extra);
    end
  end
`else
  always_comb begin
    if (formal_started && stage_loaded) begin
      assert (!mutant_extra);
    end
  end
`endif
