// ----------------------------------------------------------------------------
// ixe_receive_pkg.sv
// Long PDUs, long headers, markers and control streams
// ----------------------------------------------------------------------------

package ixe_receive_pkg;

  import ixe_pkg::*;
  import ixe_tb_pkg::*;

  // Completion latency bound without contention, in cycles
  localparam int LATENCY_LIMIT = 11;

  // Start of a latency count
  localparam int FROM_HEADER = 0;
  localparam int FROM_LAST_BYTE = 1;

  // Filler after the end of a PDU in a long burst
  localparam bit [7:0] FILL_BYTE = 8'hC3;

  // Misses that end a run
  localparam int MISS_LIMIT = 400;

  // Opcode outside the table of kinds, taken as a control PDU without retire
  localparam bit [5:0] OPCODE_VENDOR = 6'h3C;

  // Beat that the driver holds back for some cycles, rx_tvalid low
  class ixe_paused_beat extends ixe_beat;
    int pause;
  endclass

  class ixe_receive_bench extends ixe_bench;

    // Case in progress
    string case_label = "";
    string case_notes = "";
    int case_misses = 0;
    int cases = 0;
    int failed_cases = 0;

    // Latency bound of each measured PDU
    int latency_from[int];
    int latency_seen[int];
    bit latency_checked = 1;

    // Payload of the transfer in progress, compared byte by byte
    byte_queue_t dma_bytes;
    int dma_beats = 0;
    bit dma_wrong = 0;

    // Outputs since the last case report
    bit [127:0] recent_entries[$];
    int recent_transfers[$];

    // Cycle of the last beat of each framed burst, by PDU id
    int last_beat_cycle[int];
    int burst_pdu = -1;

    // Transfers whose last beat, and descriptors, were taken since the
    // model's last flush
    int transfers_ended = 0;
    int descriptors_seen = 0;

    // ------------------------------------------------------------------------
    // Cases
    // ------------------------------------------------------------------------

    function void begin_case(string label);
      cases++;
      case_label = label;
      case_notes = "";
      case_misses = misses;
      recent_entries = {};
      recent_transfers = {};
    endfunction

    // A run goes on past the design bench's limit of 25 misses, so that
    // every case reports, and stops at a limit of its own
    function void note_miss(string text);
      misses++;
      $display("MISS cycle %0d: %s", cycle, text);
      if (misses >= MISS_LIMIT) begin
        $display("stopping after %0d misses", misses);
        finish_bench();
      end
    endfunction

    // Misses of a case name it, so that the log reads without the stimulus
    function void case_miss(string text);
      note_miss({case_label, ": ", text});
    endfunction

    function void end_case();
      string verdict;
      verdict = "pass";
      if (misses != case_misses) begin
        verdict = $sformatf("FAIL (%0d misses)", misses - case_misses);
        failed_cases++;
      end
      $display("case %0d: %s: %s, %s%s", cases, case_label, verdict, recent_outputs(), case_notes);
    endfunction

    // Measured figures printed with the case
    function void case_note(string text);
      case_notes = {case_notes, ", ", text};
    endfunction

    function string entry_name(bit [127:0] entry);
      case (entry[127:124])
        KIND_RESPONSE: return "RESPONSE";
        KIND_R2T: return "R2T";
        KIND_NOP: return "NOP";
        KIND_CONTROL: return $sformatf("CONTROL %0d bytes", entry[63:32]);
        KIND_ERROR: begin
          if (entry[105]) return $sformatf("ERROR %0d ended", entry[123:116]);
          return $sformatf("ERROR %0d", entry[123:116]);
        end
        default: return $sformatf("kind %0d", entry[127:124]);
      endcase
    endfunction

    // Short lists in full, long ones as a count of each value
    function string recent_outputs();
      string text;
      int entry_count[string];
      int transfer_count[int];
      text = "entries";
      if (recent_entries.size() == 0) text = {text, " none"};
      if (recent_entries.size() <= 6) begin
        foreach (recent_entries[i]) text = {text, " (", entry_name(recent_entries[i]), ")"};
      end else begin
        foreach (recent_entries[i]) begin
          if (entry_count.exists(entry_name(recent_entries[i]))) entry_count[entry_name(recent_entries[i])]++;
          else entry_count[entry_name(recent_entries[i])] = 1;
        end
        foreach (entry_count[name]) text = {text, $sformatf(" %0d x (%s)", entry_count[name], name)};
      end
      text = {text, ", transfers"};
      if (recent_transfers.size() == 0) text = {text, " none"};
      if (recent_transfers.size() <= 6) begin
        foreach (recent_transfers[i]) text = {text, $sformatf(" %0d", recent_transfers[i])};
      end else begin
        foreach (recent_transfers[i]) begin
          if (transfer_count.exists(recent_transfers[i])) transfer_count[recent_transfers[i]]++;
          else transfer_count[recent_transfers[i]] = 1;
        end
        foreach (transfer_count[size]) text = {text, $sformatf(" %0d x %0d bytes", transfer_count[size], size)};
      end
      return text;
    endfunction

    // ------------------------------------------------------------------------
    // PDUs
    // ------------------------------------------------------------------------

    function ixe_pdu control_response(int conn, bit [5:0] opcode, int ahs_words, int data_length = 0);
      ixe_pdu pdu;
      pdu = control_pdu(conn, opcode, data_length);
      pdu.ahs_words = 8'(ahs_words);
      return pdu;
    endfunction

    // NOP-In with a data segment and an ITT that retires its StatSN
    function ixe_pdu nop_with_data(int conn, int ahs_words, int data_length);
      ixe_pdu pdu;
      pdu = nop_in(conn, 1);
      pdu.ahs_words = 8'(ahs_words);
      pdu.fill_data(data_length, random);
      return pdu;
    endfunction

    function ixe_pdu copy_pdu(ixe_pdu original);
      ixe_pdu pdu;
      pdu = new_pdu(original.conn, original.opcode);
      pdu.flags = original.flags;
      pdu.response = original.response;
      pdu.status = original.status;
      pdu.ahs_words = original.ahs_words;
      pdu.itt = original.itt;
      pdu.ttt = original.ttt;
      pdu.data_sn = original.data_sn;
      pdu.buffer_offset = original.buffer_offset;
      pdu.residual = original.residual;
      pdu.data = original.data;
      return pdu;
    endfunction

    function int wire_size(ixe_pdu pdu);
      pdu.build(model.header_digest, model.data_digest);
      return pdu.bytes.size();
    endfunction

    // Send a PDU whose first completion is held to the latency bound
    function void send_measured(ixe_pdu pdu, int from);
      latency_from[pdu.id] = from;
      send(pdu);
    endfunction

    // Name of the last expected completion in miss texts
    function void name_last_completion(string what);
      if (model.completions.size() > 0) model.completions[model.completions.size() - 1].what = what;
    endfunction

    // ------------------------------------------------------------------------
    // Header-only PDU in a longer framed burst
    // ------------------------------------------------------------------------

    // The header comes whole with a good digest, so the PDU retires and is
    // checked as usual. An R2T leaves its task as it was, a control PDU
    // sends its header on dma_, and one PROTOCOL entry stands in place of
    // the PDU's own.
    function ixe_burst long_burst(ixe_pdu pdu, int extra);
      ixe_pdu pdus[$];
      ixe_stream stream;
      ixe_burst bursts[$];
      ixe_burst burst;
      seq_record_t record;
      bit [127:0] data;
      int length;

      pdus.push_back(pdu);
      stream = model.build_stream(pdu.conn, pdus);
      model.framed_bursts(stream, bursts);
      burst = bursts[0];
      length = burst.bytes.size() + extra;
      while (burst.bytes.size() < length) burst.bytes.push_back(FILL_BYTE);
      burst.end_offset = {};
      burst.end_offset.push_back(length - 1);
      model.stream_seq[pdu.conn] = burst.seq + length;

      // Retire and window
      model.counters[COUNT_PDUS]++;
      record = model.seq[pdu.conn];
      if (model.carries_status(pdu)) record.stat_sn = pdu.stat_sn + 1;
      model.seq[pdu.conn] = model.window_update(record, pdu.exp_cmd_sn, pdu.max_cmd_sn);

      // Header of a control PDU
      if (pdu.opcode != OPCODE_R2T && !(pdu.opcode == OPCODE_NOP_IN && pdu.data.size() == 0)) begin
        model.expect_transfer(DESCRIPTOR_CONTROL, pdu, 11'd0, 20'd0, 32'd0, 0, pdu.padded_end);
      end

      data = '0;
      data[127:124] = KIND_ERROR;
      data[123:116] = ERROR_PROTOCOL;
      data[104:96] = pdu.conn;
      data[31:0] = pdu.itt;
      model.expect_completion(data, '1, pdu.id, LATENCY_NONE,
                              $sformatf("PROTOCOL in place of the entry of PDU %0d (opcode %02h, %0d-byte header in a %0d-byte burst)",
                                        pdu.id, pdu.opcode, pdu.header_length, length));
      return burst;
    endfunction

    // ------------------------------------------------------------------------
    // Data PDU ending on a beat edge, then full beats and a lone marker
    // ------------------------------------------------------------------------

    // The marker must start right after the filler, and no other marker may
    // fall in the burst. The PDU passes its checks, so it sends its whole
    // payload and retires as usual. A Data-In without S then leaves its task
    // as it was, and a status PDU frees its task and sets the flag ended.
    // The data digest is not checked, so a wrong one is not counted.
    function ixe_burst marker_tail_burst(ixe_pdu pdu, int filler_beats);
      ixe_pdu pdus[$];
      ixe_stream stream;
      ixe_burst bursts[$];
      ixe_burst burst;
      task_record_t previous;
      bit [31:0] position;
      bit [127:0] data;
      bit status;
      int entries;
      bit [31:0] data_errors;

      pdus.push_back(pdu);
      stream = model.build_stream(pdu.conn, pdus);
      model.framed_bursts(stream, bursts);
      burst = bursts[0];
      if (burst.bytes.size() != pdu.bytes.size() || burst.bytes.size() % 32 != 0) begin
        case_miss($sformatf("bench: PDU %0d gives a %0d-byte burst, not %0d bytes ending on a beat edge", pdu.id, burst.bytes.size(),
                            pdu.bytes.size()));
      end
      repeat (32 * filler_beats) burst.bytes.push_back(FILL_BYTE);
      position = burst.seq + burst.bytes.size();
      if (!model.is_marker(pdu.conn, position)) case_miss($sformatf("bench: no marker at sequence number %08h", position));
      for (int i = 0; i < 8; i++) burst.bytes.push_back(8'h00);
      model.stream_seq[pdu.conn] = burst.seq + burst.bytes.size();

      // Expected outputs of a whole PDU, then its entry replaced
      previous = model.tasks[pdu.itt[10:0]];
      entries = model.completions.size();
      data_errors = model.counters[COUNT_DATA_ERRORS];
      model.process_pdu(pdu);
      model.counters[COUNT_DATA_ERRORS] = data_errors;
      while (model.completions.size() > entries) void'(model.completions.pop_back());
      status = (pdu.opcode == OPCODE_DATA_IN && pdu.flags[0]) || pdu.opcode == OPCODE_SCSI_RESPONSE;
      if (!status) model.tasks[pdu.itt[10:0]] = previous;

      data = '0;
      data[127:124] = KIND_ERROR;
      data[123:116] = ERROR_PROTOCOL;
      data[105] = status;
      data[104:96] = pdu.conn;
      data[31:0] = pdu.itt;
      model.expect_completion(data, '1, pdu.id, LATENCY_NONE,
                              $sformatf("PROTOCOL with ended %0d in place of the entry of PDU %0d (%0d-byte PDU, %0d full beats and a marker)",
                                        status, pdu.id, pdu.bytes.size(), filler_beats));
      return burst;
    endfunction

    // ------------------------------------------------------------------------
    // Receive driver
    // ------------------------------------------------------------------------

    // Hold rx_tvalid low for some cycles before the last queued beat
    function void pause_last_beat(int cycles);
      ixe_beat beat;
      ixe_paused_beat paused;
      beat = rx_queue.pop_back();
      paused = new();
      paused.data = beat.data;
      paused.keep = beat.keep;
      paused.last = beat.last;
      paused.conn = beat.conn;
      paused.seq = beat.seq;
      paused.resync = beat.resync;
      paused.start_pdu = beat.start_pdu;
      paused.header_pdu = beat.header_pdu;
      paused.end_pdu = beat.end_pdu;
      paused.pause = cycles;
      rx_queue.push_back(paused);
    endfunction

    // Called once a cycle while the driver has no beat: a held beat at the
    // head of the queue counts its pause down first
    function bit rx_paused();
      ixe_paused_beat paused;
      if (rx_queue.size() == 0) return 0;
      if (!$cast(paused, rx_queue[0])) return 0;
      if (paused.pause == 0) return 0;
      paused.pause--;
      return 1;
    endfunction

    // ------------------------------------------------------------------------
    // Port monitors
    // ------------------------------------------------------------------------

    function void rx_beat_taken(ixe_beat beat, int at_cycle);
      foreach (beat.start_pdu[i]) begin
        first_beat_cycle[beat.start_pdu[i]] = at_cycle;
        burst_pdu = beat.start_pdu[i];
      end
      foreach (beat.header_pdu[i]) header_cycle[beat.header_pdu[i]] = at_cycle;
      foreach (beat.end_pdu[i]) end_cycle[beat.end_pdu[i]] = at_cycle;
      if (beat.last && burst_pdu >= 0) begin
        last_beat_cycle[burst_pdu] = at_cycle;
        burst_pdu = -1;
      end
    endfunction

    function string start_name(int from);
      string name;
      name = "last byte";
      if (from == FROM_HEADER) name = "last header byte";
      return name;
    endfunction

    // Bits in which an entry differs from the expected one
    function string differing_bits(bit [127:0] seen, ixe_expected_completion expected);
      bit [127:0] difference;
      string text;
      int count;
      difference = (seen ^ expected.data) & expected.mask;
      text = "";
      count = 0;
      for (int b = 127; b >= 0; b--) begin
        if (difference[b]) begin
          count++;
          if (count <= 8) text = {text, $sformatf(" %0d", b)};
        end
      end
      if (count > 8) text = {text, $sformatf(" and %0d more", count - 8)};
      return text;
    endfunction

    function void completion_taken(bit [127:0] seen, int first_valid);
      ixe_expected_completion expected;
      int id;
      int counted_from;
      int latency;
      recent_entries.push_back(seen);

      // Refusals are compared in their own order
      if (seen[127:124] == KIND_REFUSED && model.refusals.size() > 0) begin
        expected = model.refusals.pop_front();
        if (seen != expected.data) begin
          case_miss($sformatf("cpl_: %s\n    expected %s\n    seen     %s", expected.what, describe_completion(expected.data),
                              describe_completion(seen)));
        end
        return;
      end

      if (seen[127:124] == KIND_REFUSED || model.completions.size() == 0) begin
        case_miss($sformatf("cpl_: unexpected completion %s", describe_completion(seen)));
        return;
      end
      expected = model.completions.pop_front();
      id = expected.pdu_id;

      // Every ready is high, so the entry is taken in the cycle in which it
      // is first offered, and the beats and descriptors of this edge are
      // not counted yet
      if (expected.transfers > transfers_ended || expected.transfers > descriptors_seen) begin
        case_miss($sformatf("cpl_: %s offered before the last beat and the descriptor of its transfer were taken (%0d transfers and %0d descriptors taken, %0d needed)",
                            expected.what, transfers_ended, descriptors_seen, expected.transfers));
      end
      if (((seen ^ expected.data) & expected.mask) != 0) begin
        case_miss($sformatf("cpl_: %s\n    expected %s\n    seen     %s\n    bits%s differ", expected.what,
                            describe_completion(expected.data & expected.mask), describe_completion(seen), differing_bits(seen, expected)));
      end

      // Latency of the PDU's first completion
      if (id >= 0 && latency_from.exists(id) && !latency_seen.exists(id)) begin
        counted_from = -1;
        if (latency_from[id] == FROM_HEADER && header_cycle.exists(id)) counted_from = header_cycle[id];
        if (latency_from[id] == FROM_LAST_BYTE && end_cycle.exists(id)) counted_from = end_cycle[id];
        if (counted_from < 0) begin
          case_miss($sformatf("bench: no accepted beat recorded for PDU %0d", id));
        end else begin
          latency = first_valid - counted_from;
          latency_seen[id] = latency;
          if (latency_checked && latency > LATENCY_LIMIT) begin
            case_miss($sformatf("cpl_: %s offered %0d cycles after the beat with its %s, more than %0d", expected.what, latency,
                                start_name(latency_from[id]), LATENCY_LIMIT));
          end
        end
      end
    endfunction

    // Bytes are compared as they come, so that a transfer without its last
    // beat still shows where it went wrong
    function void dma_beat_taken(bit [255:0] data, bit [31:0] keep, bit last);
      ixe_expected_transfer expected;
      int position;
      if (!last && keep != '1) case_miss($sformatf("dma_: tkeep %08h on beat %0d, before the last", keep, dma_beats));
      if (last && (keep & (keep + 32'd1)) != 0) case_miss($sformatf("dma_: last beat tkeep %08h is not a run from lane 0", keep));
      expected = (model.payloads.size() > 0) ? model.payloads[0] : null;
      for (int lane = 0; lane < 32; lane++) begin
        if (keep[lane]) begin
          position = dma_bytes.size();
          dma_bytes.push_back(data[8 * lane +: 8]);
          if (expected != null && !dma_wrong) begin
            if (position >= expected.bytes.size()) begin
              case_miss($sformatf("dma_: transfer of PDU %0d goes on past its %0d bytes without dma_tlast (beat %0d)", expected.pdu_id,
                                  expected.bytes.size(), dma_beats));
              dma_wrong = 1;
            end else if (dma_bytes[position] != expected.bytes[position]) begin
              case_miss($sformatf("dma_: transfer of PDU %0d byte %0d (beat %0d) is %02h, expected %02h", expected.pdu_id, position,
                                  dma_beats, dma_bytes[position], expected.bytes[position]));
              dma_wrong = 1;
            end
          end
        end
      end
      dma_beats++;
      if (!last) return;

      transfers_ended++;
      if (keep == 0) case_note($sformatf("empty last beat after %0d bytes", dma_bytes.size()));
      if (expected == null) begin
        case_miss($sformatf("dma_: unexpected transfer of %0d bytes in %0d beats", dma_bytes.size(), dma_beats));
      end else begin
        void'(model.payloads.pop_front());
        if (dma_bytes.size() != expected.bytes.size()) begin
          case_miss($sformatf("dma_: transfer of PDU %0d ends with dma_tlast after %0d bytes in %0d beats, expected %0d bytes in %0d beats",
                              expected.pdu_id, dma_bytes.size(), dma_beats, expected.bytes.size(),
                              expected.empty_last ? expected.bytes.size() / 32 + 1 : (expected.bytes.size() + 31) / 32));
        end else if (expected.empty_last && (keep != 0 || dma_beats != expected.bytes.size() / 32 + 1)) begin
          case_miss($sformatf("dma_: transfer of PDU %0d ends on a beat with tkeep %08h after %0d beats, expected an empty beat right after its %0d full beats",
                              expected.pdu_id, keep, dma_beats, expected.bytes.size() / 32));
        end
      end
      recent_transfers.push_back(dma_bytes.size());
      dma_bytes = {};
      dma_beats = 0;
      dma_wrong = 0;
    endfunction

    function void descriptor_taken(bit [127:0] seen);
      ixe_expected_transfer expected;
      descriptors_seen++;
      if (model.descriptors.size() == 0) begin
        case_miss($sformatf("dma_desc_: unexpected descriptor %032h", seen));
        return;
      end
      expected = model.descriptors.pop_front();
      if (seen != expected.descriptor) begin
        case_miss($sformatf("dma_desc_: descriptor of PDU %0d\n    expected %032h\n    seen     %032h", expected.pdu_id, expected.descriptor, seen));
      end
    endfunction

    // What is still owed when a case gives up waiting
    function string pending_outputs();
      string parts[$];
      string text;
      if (model.payloads.size() > 0) begin
        parts.push_back($sformatf("transfer of PDU %0d: %0d of %0d bytes in %0d beats on dma_, no dma_tlast", model.payloads[0].pdu_id,
                                  dma_bytes.size(), model.payloads[0].bytes.size(), dma_beats));
      end
      if (model.descriptors.size() > 0) parts.push_back($sformatf("%0d descriptors not seen", model.descriptors.size()));
      if (model.completions.size() > 0) parts.push_back($sformatf("%0d completions not seen, the first %s", model.completions.size(), model.completions[0].what));
      if (model.refusals.size() > 0) parts.push_back($sformatf("%0d REFUSED entries not seen, the first %s", model.refusals.size(), model.refusals[0].what));
      if (cmd_busy || cmd_queue.size() > 0) parts.push_back("a command not taken on cmd_");
      if (rx_current != null || rx_queue.size() > 0) parts.push_back($sformatf("%0d beats not taken on rx_", rx_queue.size() + (rx_current != null)));
      text = "";
      foreach (parts[i]) begin
        if (i > 0) text = {text, ", "};
        text = {text, parts[i]};
      end
      return text;
    endfunction

    function void clear_outputs();
      model.flush();
      transfers_ended = 0;
      descriptors_seen = 0;
      dma_bytes = {};
      dma_beats = 0;
      dma_wrong = 0;
    endfunction

    // ------------------------------------------------------------------------
    // Pauses inside a queued stream
    // ------------------------------------------------------------------------

    // Hold rx_tvalid low for some cycles before the queued beat at index
    function void pause_beat(int index, int cycles);
      ixe_beat beat;
      ixe_paused_beat paused;
      if (index < 0 || index >= rx_queue.size()) begin
        case_miss($sformatf("bench: no queued beat %0d to pause before", index));
        return;
      end
      beat = rx_queue[index];
      paused = new();
      paused.data = beat.data;
      paused.keep = beat.keep;
      paused.last = beat.last;
      paused.conn = beat.conn;
      paused.seq = beat.seq;
      paused.resync = beat.resync;
      paused.start_pdu = beat.start_pdu;
      paused.header_pdu = beat.header_pdu;
      paused.end_pdu = beat.end_pdu;
      paused.pause = cycles;
      rx_queue[index] = paused;
    endfunction

    // Worst latency of the measured PDUs, and the late ones as label:cycles
    function string late_latencies(int ids[$], string labels[$], output int worst, output int late);
      string text;
      worst = -1;
      late = 0;
      text = "";
      foreach (ids[i]) begin
        if (!latency_seen.exists(ids[i])) begin
          case_miss($sformatf("bench: no completion latency for %s", labels[i]));
        end else begin
          if (latency_seen[ids[i]] > worst) worst = latency_seen[ids[i]];
          if (latency_seen[ids[i]] > LATENCY_LIMIT) begin
            late++;
            text = {text, $sformatf(" %s:%0d", labels[i], latency_seen[ids[i]])};
          end
        end
      end
      return text;
    endfunction
  endclass

endpackage
