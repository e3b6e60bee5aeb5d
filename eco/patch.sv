// ----------------------------------------------------------------------------
// patch.sv
// Logic of release 2.1 on the release 2.0 layout
// ----------------------------------------------------------------------------
//
// Each output takes the place of a net of the 2.0 layout on the pins that
// eco/patch_pins.txt names, each input reads a net of that layout, and the
// outputs that end in _next feed the patch's own registers. Registers of the
// layout give only their inverted output (QN), so those inputs end in _n.
// The equivalence rounds prove the patched layout netlist equal to the
// synthesis of the 2.1 RTL, register by register.

module ixe_eco_patch (
  // Register port: read data bit 0 and the held request
  input  logic        read_bit0_old,
  input  logic        request_write_n,
  input  logic [9:0]  request_word_n,
  output logic        read_bit0,

  // Completion unit: the head entry's fields, from the staging slots or the
  // assembled entry, and the first end event
  input  logic        ended_old,
  input  logic [6:0]  slot_kind0_n,
  input  logic [6:0]  slot_kind1_n,
  input  logic [6:0]  slot_kind2_n,
  input  logic [6:0]  slot_main_valid_n,
  input  logic [6:0]  slot_needs_end_n,
  input  logic [2:0]  staging_head_n,
  input  logic [3:0]  staging_count_n,
  input  logic [2:0]  assembled_kind_n,
  input  logic        assembled_main_valid_n,
  input  logic        assembled_needs_end_n,
  input  logic [10:0] end_length_error_n,
  input  logic [3:0]  end_head_n,
  input  logic        head_phase_n,
  output logic        ended,

  // Header parser: capture of an output beat and its release to the hold
  // queue
  input  logic [5:0]  held_bytes_old,
  input  logic        held_start_old,
  input  logic [5:0]  aligned_count_n,
  input  logic        aligned_valid_n,
  input  logic        aligned_first_n,
  input  logic        aligned_last_n,
  input  logic        active_n,
  input  logic        after_end_n,
  input  logic        end_waiting_n,
  input  logic        header_done_n,
  input  logic        header_ends_n,
  input  logic [13:0] header_left_n,
  input  logic [23:0] pdu_data_length_n,
  input  logic [26:0] payload_left_n,
  input  logic [2:0]  pdu_shift_n,
  input  logic [1:0]  pdu_kind_n,
  input  logic        pdu_control_long_n,
  input  logic        payload_start_n,
  input  logic        payload_started_n,
  input  logic        held_whole_n,
  input  logic [5:0]  held_bytes_n,
  input  logic        hold_last_old,
  output logic [5:0]  held_bytes,
  output logic        held_start,
  output logic [5:0]  hold_count,
  output logic        hold_last,

  // Task unit: the result stage, the end events, the write slot and the
  // write record, and the patch's registers
  input  logic        logic_reset,
  input  logic        result_writeback_old,
  input  logic        result_writeback_n,
  input  logic        stale_n,
  input  logic        check_valid_n,
  input  logic        check_status_n,
  input  logic [5:0]  check_opcode_n,
  input  logic [31:0] check_data_sn_n,
  input  logic [31:0] check_buffer_offset_n,
  input  logic        header_valid_n,
  input  logic        pdu_end_valid_n,
  input  logic        length_error_n,
  input  logic [3:0]  entry_valid_n,
  input  logic        new_task_hold_n,
  input  logic        table_write_hold_n,
  input  logic [10:0] write_index,
  input  logic [10:0] writeback_index_n,
  input  logic [63:0] write_record_old,
  input  logic        end_seen_n,
  input  logic        end_error_n,
  input  logic        restore_armed_n,
  input  logic        restore_killed_n,
  input  logic        restore_active_n,
  output logic        result_writeback,
  output logic [63:0] write_record,
  output logic        end_seen_next,
  output logic        end_error_next,
  output logic        restore_armed_next,
  output logic        restore_killed_next,
  output logic        restore_active_next
);

  // --------------------------------------------------------------------------
  // ID revision 0x02 becomes 0x03
  // --------------------------------------------------------------------------

  // A read of word 0 sets bit 0
  logic id_read;

  assign id_read = request_write_n && (&request_word_n);
  assign read_bit0 = read_bit0_old || id_read;

  // --------------------------------------------------------------------------
  // Ended flag
  // --------------------------------------------------------------------------

  logic [2:0] head_kind;
  logic       head_main_valid;
  logic       head_needs_end;
  logic       end_length_error;

  always_comb begin
    head_kind = ~assembled_kind_n;
    head_main_valid = !assembled_main_valid_n;
    head_needs_end = !assembled_needs_end_n;
    if (staging_count_n != 4'hF) begin
      head_kind = 3'd0;
      head_main_valid = 1'b0;
      head_needs_end = 1'b0;
      for (int slot = 0; slot < 7; slot++) begin
        if (~staging_head_n == 3'(slot)) begin
          head_kind = {!slot_kind2_n[slot], !slot_kind1_n[slot], !slot_kind0_n[slot]};
          head_main_valid = !slot_main_valid_n[slot];
          head_needs_end = !slot_needs_end_n[slot];
        end
      end
    end
    end_length_error = 1'b0;
    for (int slot = 0; slot < 11; slot++) begin
      if (~end_head_n == 4'(slot)) begin
        end_length_error = !end_length_error_n[slot];
      end
    end
  end

  // A PROTOCOL entry in place of a RESPONSE: the status PDU freed its task
  assign ended = ended_old || (head_needs_end && end_length_error && head_phase_n && head_main_valid && (head_kind == 3'd1));

  // --------------------------------------------------------------------------
  // Payload of a cut burst
  // --------------------------------------------------------------------------

  logic [5:0]         aligned_count;
  logic [5:0]         shift_bytes;
  logic [26:0]        payload_left;
  logic [6:0]         reach_low;
  logic               reach_past;
  logic [5:0]         received_bytes;
  logic               payload_cut;
  logic               shift_cut;
  logic               shift_ends;
  logic               terminator;
  logic               truncated_header;
  logic               end_now;
  logic               body;
  logic               held_cut;

  assign aligned_count = ~aligned_count_n;
  assign shift_bytes = {1'b0, ~pdu_shift_n, 2'b00};
  assign payload_left = ~payload_left_n;
  assign received_bytes = aligned_count - shift_bytes;

  // The payload's end lies past the beat (payload_left + 4 * shift > 32, in
  // 27 signed bits) when payload_left is positive and above 63 and the sum
  // does not wrap, or when payload_left is below 64 and its low six bits and
  // the shift, at most 28, add to more than 32. This keeps the 27-bit sum off
  // the path.
  assign reach_low = {1'b0, payload_left[5:0]} + {1'b0, shift_bytes};
  assign reach_past = !payload_left[26] && ((payload_left[25:6] != 20'd0) ? !((&payload_left[25:6]) && reach_low[6])
                                                                          : (reach_low > 7'd32));
  assign payload_cut = !aligned_last_n && (reach_past || (aligned_count < reach_low[5:0]));
  assign shift_cut = aligned_count < shift_bytes;
  assign shift_ends = !aligned_last_n && !payload_started_n && (pdu_shift_n != 3'b111) && (aligned_count <= shift_bytes);

  // A body beat that is captured: past a PDU's end only the beat that ends
  // a deferred end is
  assign truncated_header = header_done_n && !aligned_last_n && !(!header_ends_n && ({8'd0, aligned_count} >= ~header_left_n));
  assign end_now = (pdu_data_length_n != 24'hFF_FFFF) && !truncated_header && !end_waiting_n && !aligned_last_n;
  assign body = !aligned_valid_n && aligned_first_n && !active_n && (after_end_n || end_now);
  assign terminator = !aligned_last_n && payload_start_n && payload_started_n && (pdu_kind_n != 2'b11) && pdu_control_long_n;

  always_comb begin
    held_bytes = held_bytes_old;
    if (body && payload_cut && !terminator) begin
      held_bytes = shift_cut ? 6'd0 : received_bytes;
    end
  end

  assign held_start = held_start_old && !(body && shift_ends);

  // A follower cut inside the shift completes the held beat with its bytes
  // and makes it the last one, since it starts no output beat of its own
  assign held_cut = !aligned_valid_n && aligned_first_n && held_whole_n && payload_cut && shift_cut;
  assign hold_count = held_cut ? received_bytes + 6'd32 : ~held_bytes_n;
  assign hold_last = hold_last_old || (body && shift_ends && !payload_start_n && (pdu_kind_n != 2'b11) && pdu_control_long_n);

  // --------------------------------------------------------------------------
  // Task record restore
  // --------------------------------------------------------------------------

  logic       pdu_end_valid;
  logic       length_error;
  logic       data_in;
  logic       advance_only;
  logic       end_known;
  logic       end_bad;
  logic       writeback_go;
  logic       two_free;
  logic       other_write;
  logic       restore_hit;
  logic       restore_request;

  assign pdu_end_valid = !pdu_end_valid_n;
  assign length_error = !length_error_n;
  assign data_in = (~check_opcode_n == 6'h25);
  assign advance_only = (data_in && check_status_n) || (~check_opcode_n == 6'h31);
  assign end_known = !end_seen_n || pdu_end_valid;
  assign end_bad = (!end_seen_n && !end_error_n) || (pdu_end_valid && length_error);

  // The old D input is the passed check, cleared in reset
  assign result_writeback = (result_writeback_old && !(advance_only && end_bad)) || (!logic_reset && restore_request);

  // New tasks and table writes take the slot when no write-back does and
  // two buffer entries are free
  assign writeback_go = !result_writeback_n && stale_n;
  assign two_free = (entry_valid_n[0] && entry_valid_n[1]) || (entry_valid_n[0] && entry_valid_n[2]) ||
                    (entry_valid_n[0] && entry_valid_n[3]) || (entry_valid_n[1] && entry_valid_n[2]) ||
                    (entry_valid_n[1] && entry_valid_n[3]) || (entry_valid_n[2] && entry_valid_n[3]);
  assign other_write = !writeback_go && two_free && (!new_task_hold_n || !table_write_hold_n);
  assign restore_hit = other_write && (write_index == ~writeback_index_n);
  assign restore_request = !restore_armed_n && pdu_end_valid && length_error && restore_killed_n && !restore_hit;

  assign end_seen_next = !logic_reset && (pdu_end_valid || (header_valid_n && !end_seen_n));
  assign end_error_next = !logic_reset && (pdu_end_valid ? length_error : !end_error_n);
  assign restore_armed_next = (result_writeback_old && advance_only && !end_known) || (!logic_reset && !restore_armed_n && !pdu_end_valid);
  assign restore_active_next = !logic_reset && restore_request;
  assign restore_killed_next = check_valid_n && (!restore_killed_n || restore_hit);

  // The restore puts back the DataSN, and a Data-In's offset
  assign write_record[31:0] = restore_active_n ? write_record_old[31:0] : ~check_data_sn_n;
  assign write_record[63:32] = (!restore_active_n && data_in) ? ~check_buffer_offset_n : write_record_old[63:32];

endmodule
