// ----------------------------------------------------------------------------
// ixe_framing_pkg.sv
// Framed bursts of the wrong length and their expected outputs
// ----------------------------------------------------------------------------

package ixe_framing_pkg;

  import ixe_pkg::*;
  import ixe_tb_pkg::*;

  // PDU kinds
  localparam int PDU_DATA_IN = 0;
  localparam int PDU_DATA_IN_STATUS = 1;
  localparam int PDU_SENSE = 2;
  localparam int PDU_CONTROL = 3;
  localparam int PDU_R2T = 4;
  localparam int PDU_RESPONSE = 5;

  // Burst lengths against the PDU's own
  localparam int CUT_BYTE = 0;
  localparam int CUT_BEAT = 1;
  localparam int CUT_DIGEST = 2;
  localparam int CUT_DATA = 3;
  localparam int CUT_HEADER = 4;
  localparam int LONG_BYTE = 5;
  localparam int LONG_BEAT = 6;

  // Release 2.1 values
  localparam bit [31:0] ID_VALUE = 32'h1C5E_0005;
  localparam int FLAG_BIT = 105;

  // Filler after the end of a PDU in a long burst
  localparam bit [7:0] FILL_BYTE = 8'hC3;

  class ixe_framing_bench extends ixe_bench;

    // Wrong-length bursts by PDU id
    bit wrong_pdu[int];
    string label_of[int];
    int burst_length[int];
    int payload_received[int];
    int payload_length[int];

    // Port events by PDU id
    int transfer_end_cycle[int];
    int transfer_bytes_seen[int];
    int descriptor_cycle[int];
    bit [31:0] descriptor_length_seen[int];
    bit [127:0] completion_seen[int];

    // Payload beats of the transfer in progress
    byte_queue_t dma_bytes;
    int dma_beats = 0;

    // Outputs since the last case report
    bit [127:0] recent_entries[$];
    int recent_transfers[$];

    int cases = 0;

    // ------------------------------------------------------------------------
    // Names
    // ------------------------------------------------------------------------

    function string kind_name(int kind);
      case (kind)
        PDU_DATA_IN: return "Data-In";
        PDU_DATA_IN_STATUS: return "Data-In with S";
        PDU_SENSE: return "SCSI Response with sense";
        PDU_CONTROL: return "Text Response with data";
        PDU_R2T: return "R2T";
        default: return "SCSI Response";
      endcase
    endfunction

    function string cut_name(int cut);
      case (cut)
        CUT_BYTE: return "one byte short";
        CUT_BEAT: return "cut at a beat edge";
        CUT_DIGEST: return "cut in the data digest";
        CUT_DATA: return "cut in the data";
        CUT_HEADER: return "cut after the header";
        LONG_BYTE: return "one byte long";
        default: return "one beat long";
      endcase
    endfunction

    // ------------------------------------------------------------------------
    // PDUs
    // ------------------------------------------------------------------------

    function ixe_pdu make_pdu(int kind, int task_index, int conn, int length);
      ixe_pdu pdu;
      case (kind)
        PDU_DATA_IN: pdu = data_in(task_index, length);
        PDU_DATA_IN_STATUS: pdu = data_in(task_index, length, 1);
        PDU_SENSE: pdu = scsi_response(task_index, length);
        PDU_RESPONSE: pdu = scsi_response(task_index, 0);
        PDU_R2T: pdu = r2t(task_index);
        default: begin
          pdu = control_pdu(conn, OPCODE_TEXT_RESPONSE, length);
          pdu.ahs_words = 8'(length % 2);
        end
      endcase
      return pdu;
    endfunction

    // Same fields and data under a new id
    function ixe_pdu copy_pdu(ixe_pdu original);
      ixe_pdu pdu;
      pdu = new_pdu(original.conn, original.opcode);
      pdu.flags = original.flags;
      pdu.response = original.response;
      pdu.status = original.status;
      pdu.ahs_words = original.ahs_words;
      pdu.itt = original.itt;
      pdu.ttt = original.ttt;
      pdu.stat_sn = original.stat_sn;
      pdu.exp_cmd_sn = original.exp_cmd_sn;
      pdu.max_cmd_sn = original.max_cmd_sn;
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

    // Payload as a span of the PDU's bytes
    function void payload_span(ixe_pdu pdu, output int first, output int count);
      first = 0;
      count = 0;
      if (pdu.opcode == OPCODE_DATA_IN || pdu.opcode == OPCODE_SCSI_RESPONSE) begin
        first = pdu.header_length;
        count = pdu.data.size();
      end else if (pdu.opcode != OPCODE_R2T && !(pdu.opcode == OPCODE_NOP_IN && pdu.data.size() == 0)) begin
        count = pdu.padded_end;
      end
    endfunction

    // Burst length for a cut, or -1 where the PDU has no such place
    function int cut_length(ixe_pdu pdu, int cut);
      int size;
      int first;
      int count;
      int payload_end;
      int length;
      size = wire_size(pdu);
      payload_span(pdu, first, count);
      payload_end = first + count;
      case (cut)
        CUT_BYTE: length = size - 1;
        CUT_BEAT: begin
          length = 32 * ((payload_end - 1) / 32);
          if (count == 0 || length <= pdu.header_length) length = -1;
        end
        CUT_DIGEST: length = (model.data_digest && pdu.data.size() > 0) ? size - 3 : -1;
        CUT_DATA: begin
          length = pdu.header_length + (payload_end - pdu.header_length) * 2 / 5;
          if (length % 32 == 0) length++;
          if (count == 0 || length >= payload_end) length = -1;
        end
        CUT_HEADER: length = pdu.header_length;
        LONG_BYTE: length = size + 1;
        default: length = size + 32;
      endcase
      if (length >= 0 && length < pdu.header_length) length = -1;
      return length;
    endfunction

    // ------------------------------------------------------------------------
    // Wrong-length burst
    // ------------------------------------------------------------------------

    function ixe_burst wrong_length(ixe_pdu pdu, int length, string label);
      ixe_pdu pdus[$];
      ixe_stream stream;
      ixe_burst bursts[$];
      ixe_burst burst;
      pdus.push_back(pdu);
      stream = model.build_stream(pdu.conn, pdus);
      model.framed_bursts(stream, bursts);
      burst = bursts[0];
      while (burst.bytes.size() > length) void'(burst.bytes.pop_back());
      while (burst.bytes.size() < length) burst.bytes.push_back(FILL_BYTE);
      burst.end_offset = {};
      burst.end_offset.push_back(length - 1);
      model.stream_seq[pdu.conn] = burst.seq + length;
      wrong_pdu[pdu.id] = 1;
      label_of[pdu.id] = label;
      burst_length[pdu.id] = length;
      predict(pdu, length);
      return burst;
    endfunction

    // A PDU whose header came whole retires and is checked as usual. Only its
    // end differs: a passing PDU sends the payload bytes it received and one
    // PROTOCOL entry, and a status PDU among them frees its task.
    function void predict(ixe_pdu pdu, int length);
      seq_record_t record;
      task_record_t task_record;
      bit [10:0] task_index;
      bit [7:0] code;
      bit flag;
      int first;
      int count;

      model.counters[COUNT_PDUS]++;

      // StatSN and window
      record = model.seq[pdu.conn];
      if (model.carries_status(pdu)) begin
        if (pdu.stat_sn != record.stat_sn && !serial_less_than(record.stat_sn, pdu.stat_sn)) begin
          model.counters[COUNT_STATSN_ERRORS]++;
          model.expect_error(ERROR_STATSN_STALE, pdu, pdu.stat_sn, record.stat_sn, '1);
          return;
        end
        record.stat_sn = pdu.stat_sn + 1;
      end
      model.seq[pdu.conn] = model.window_update(record, pdu.exp_cmd_sn, pdu.max_cmd_sn);

      // Task checks
      task_index = pdu.itt[10:0];
      task_record = model.tasks[task_index];
      code = 0;
      case (pdu.opcode)
        OPCODE_DATA_IN: begin
          code = model.check_task(pdu, 1, 0);
          if (code == 0 && pdu.data_sn != task_record.next_datasn) code = ERROR_DATASN;
          if (code == 0 && pdu.buffer_offset != task_record.offset) code = ERROR_OFFSET;
          if (code == 0 && longint'(pdu.buffer_offset) + pdu.data.size() > longint'(task_record.expected_length)) code = ERROR_OVERRUN;
        end
        OPCODE_SCSI_RESPONSE: code = model.check_task(pdu, 0, 0);
        OPCODE_R2T: begin
          code = model.check_task(pdu, 0, 1);
          if (code == 0 && pdu.data_sn != task_record.next_datasn) code = ERROR_DATASN;
        end
        default: code = 0;
      endcase
      if (code != 0) begin
        model.counters[COUNT_TASK_ERRORS]++;
        case (code)
          ERROR_UNKNOWN_TASK: model.expect_error(code, pdu, pdu.itt, 32'd0, '1);
          ERROR_DATASN: model.expect_error(code, pdu, pdu.data_sn, task_record.next_datasn, '1);
          ERROR_OFFSET: model.expect_error(code, pdu, pdu.buffer_offset, task_record.offset, '1);
          default: model.expect_error(code, pdu, pdu.buffer_offset + pdu.data.size(), task_record.expected_length, '1);
        endcase
        return;
      end

      // Payload
      payload_span(pdu, first, count);
      if (count > 0) begin
        case (pdu.opcode)
          OPCODE_DATA_IN: expect_cut_transfer(DESCRIPTOR_DATA, pdu, task_index, task_record.buffer_index, pdu.buffer_offset, first, count, length);
          OPCODE_SCSI_RESPONSE: expect_cut_transfer(DESCRIPTOR_SENSE, pdu, task_index, task_record.buffer_index, 32'd0, first, count, length);
          default: expect_cut_transfer(DESCRIPTOR_CONTROL, pdu, 11'd0, 20'd0, 32'd0, first, count, length);
        endcase
      end

      // Status PDUs free their task, other tasks stay as they were
      flag = (pdu.opcode == OPCODE_DATA_IN && pdu.flags[0]) || pdu.opcode == OPCODE_SCSI_RESPONSE;
      if (flag) model.free_task(task_index);
      expect_protocol(pdu, flag);
    endfunction

    function void expect_cut_transfer(bit [3:0] kind, ixe_pdu pdu, bit [10:0] task_index, bit [19:0] buffer_index,
                                      bit [31:0] offset, int first, int count, int length);
      ixe_expected_transfer transfer;
      ixe_expected_transfer descriptor;
      int received;
      received = length - first;
      if (received < 0) received = 0;
      if (received > count) received = count;
      transfer = new();
      descriptor = new();
      transfer.descriptor = {kind, pdu.conn, task_index, buffer_index, 20'd0, offset, 32'(count)};
      descriptor.descriptor = transfer.descriptor;
      for (int i = first; i < first + received; i++) transfer.bytes.push_back(pdu.bytes[i]);
      transfer.pdu_id = pdu.id;
      descriptor.pdu_id = pdu.id;
      model.payloads.push_back(transfer);
      model.descriptors.push_back(descriptor);
      model.transfers_queued++;
      payload_received[pdu.id] = received;
      payload_length[pdu.id] = count;
    endfunction

    function void expect_protocol(ixe_pdu pdu, bit flag);
      bit [127:0] data;
      data = '0;
      data[127:124] = KIND_ERROR;
      data[123:116] = ERROR_PROTOCOL;
      data[FLAG_BIT] = flag;
      data[104:96] = pdu.conn;
      data[31:0] = pdu.itt;
      model.expect_completion(data, '1, pdu.id, LATENCY_NONE, $sformatf("PROTOCOL of PDU %0d (%s)", pdu.id, label_of[pdu.id]));
    endfunction

    // ------------------------------------------------------------------------
    // Port monitors
    // ------------------------------------------------------------------------

    function void rx_beat_taken(ixe_beat beat, int at_cycle);
      foreach (beat.start_pdu[i]) first_beat_cycle[beat.start_pdu[i]] = at_cycle;
      foreach (beat.header_pdu[i]) header_cycle[beat.header_pdu[i]] = at_cycle;
      foreach (beat.end_pdu[i]) end_cycle[beat.end_pdu[i]] = at_cycle;
    endfunction

    // The ERROR entry of a wrong-length PDU follows the last beat and the
    // descriptor of its transfer. Bit 105 is the flag in ERROR entries only,
    // since RESPONSE and R2T entries use it for fields of their own.
    function void completion_taken(bit [127:0] seen, int at_cycle);
      ixe_expected_completion expected;
      int id;
      if (seen[127:124] != KIND_REFUSED && model.completions.size() > 0) begin
        expected = model.completions[0];
        id = expected.pdu_id;
        if (id >= 0 && wrong_pdu.exists(id)) begin
          completion_seen[id] = seen;
          if (seen[127:124] == KIND_ERROR && seen[FLAG_BIT] != expected.data[FLAG_BIT]) begin
            miss($sformatf("cpl_: flag [105] of the ERROR entry of PDU %0d (%s) is %0d, expected %0d", id, label_of[id],
                           seen[FLAG_BIT], expected.data[FLAG_BIT]));
          end
          if (payload_length.exists(id)) begin
            if (!transfer_end_cycle.exists(id) || at_cycle <= transfer_end_cycle[id]) begin
              miss($sformatf("cpl_: entry of PDU %0d taken at cycle %0d, before the last beat of its transfer", id, at_cycle));
            end
            if (!descriptor_cycle.exists(id) || at_cycle <= descriptor_cycle[id]) begin
              miss($sformatf("cpl_: entry of PDU %0d taken at cycle %0d, before its descriptor", id, at_cycle));
            end
          end
        end else if (seen[127:124] == KIND_ERROR && seen[FLAG_BIT]) begin
          miss($sformatf("cpl_: flag [105] set in %s (%s)", describe_completion(seen), expected.what));
        end
      end
      recent_entries.push_back(seen);
      check_completion(seen);
    endfunction

    // Every beat but the last is full, and the last is filled from lane 0.
    // An empty last beat closes a short transfer whose received payload ended
    // on an output beat edge, and nothing else.
    function void dma_beat_taken(bit [255:0] data, bit [31:0] keep, bit last, int at_cycle);
      ixe_expected_transfer expected;
      int id;
      if (!last && keep != '1) miss($sformatf("dma_: tkeep %08h on a beat before the last", keep));
      if (last && (keep & (keep + 32'd1)) != 0) miss($sformatf("dma_: last beat tkeep %08h is not a run from lane 0", keep));
      for (int lane = 0; lane < 32; lane++) if (keep[lane]) dma_bytes.push_back(data[8 * lane +: 8]);
      dma_beats++;
      if (!last) return;

      if (model.payloads.size() > 0) begin
        expected = model.payloads[0];
        id = expected.pdu_id;
        transfer_end_cycle[id] = at_cycle;
        transfer_bytes_seen[id] = dma_bytes.size();
        if (keep == 0 && !(payload_received.exists(id) && payload_received[id] < payload_length[id] && payload_received[id] % 32 == 0)) begin
          miss($sformatf("dma_: empty last beat closes the %0d-byte transfer of PDU %0d after %0d beats", dma_bytes.size(), id, dma_beats));
        end
      end
      recent_transfers.push_back(dma_bytes.size());
      check_transfer(dma_bytes);
      dma_bytes = {};
      dma_beats = 0;
    endfunction

    function void descriptor_taken(bit [127:0] seen, int at_cycle);
      ixe_expected_transfer expected;
      if (model.descriptors.size() == 0) begin
        miss($sformatf("dma_desc_: unexpected descriptor %032h", seen));
        return;
      end
      expected = model.descriptors.pop_front();
      descriptor_cycle[expected.pdu_id] = at_cycle;
      descriptor_length_seen[expected.pdu_id] = seen[31:0];
      if (seen != expected.descriptor) begin
        miss($sformatf("dma_desc_: descriptor of PDU %0d\n    expected %032h\n    seen     %032h", expected.pdu_id, expected.descriptor, seen));
      end
    endfunction

    // ------------------------------------------------------------------------
    // Case report
    // ------------------------------------------------------------------------

    // Entries and transfers since the last call
    function string recent_outputs();
      string text;
      text = "entries";
      if (recent_entries.size() == 0) text = {text, " none"};
      foreach (recent_entries[i]) begin
        text = {text, $sformatf(" (kind %0d code %0d ITT %08h)", recent_entries[i][127:124], recent_entries[i][123:116], recent_entries[i][31:0])};
      end
      text = {text, ", transfers"};
      if (recent_transfers.size() == 0) text = {text, " none"};
      foreach (recent_transfers[i]) text = {text, $sformatf(" %0d", recent_transfers[i])};
      recent_entries = {};
      recent_transfers = {};
      return text;
    endfunction

    function string describe_case(int id);
      string text;
      text = $sformatf("PDU %0d, burst %0d bytes", id, burst_length[id]);
      if (payload_length.exists(id)) begin
        text = {text, $sformatf(", payload %0d of %0d received, transfer %0d bytes, descriptor length %0d", payload_received[id],
                                payload_length[id], transfer_bytes_seen.exists(id) ? transfer_bytes_seen[id] : -1,
                                descriptor_length_seen.exists(id) ? int'(descriptor_length_seen[id]) : -1)};
      end
      if (completion_seen.exists(id)) begin
        text = {text, $sformatf(", entry kind %0d code %0d flag %0d", completion_seen[id][127:124], completion_seen[id][123:116],
                                completion_seen[id][FLAG_BIT])};
      end else begin
        text = {text, ", no entry seen"};
      end
      return text;
    endfunction
  endclass

endpackage
