// ----------------------------------------------------------------------------
// ixe_digest_pkg.sv
// PDU pairs with digest errors at the closest spacing
// ----------------------------------------------------------------------------

package ixe_digest_pkg;

  import ixe_pkg::*;
  import ixe_tb_pkg::*;

  // PDU kinds of a pair
  localparam int PAIR_DATA_IN = 0;
  localparam int PAIR_DATA_IN_STATUS = 1;
  localparam int PAIR_SENSE = 2;
  localparam int PAIR_TEXT = 3;

  // Marker spacing of the marker passes, as log2 of S
  localparam int MARKER_LOG2 = 9;

  class ixe_digest_bench extends ixe_bench;

    // Gap at the port from the last beat of the burst before to the first
    // beat of each PDU, 1 for back to back
    int burst_end_cycle = -1;
    int start_gap[int];
    bit inside_burst = 0;
    int bursts_back_to_back = 0;
    int pairs = 0;
    int pairs_closest = 0;
    int bursts_taken = 0;

    // Fresh tasks of each connection
    int fresh_tasks[int][$];
    int next_buffer = 32'h0003_0000;

    function void beat_taken(ixe_beat beat, int at_cycle);
      foreach (beat.start_pdu[i]) start_gap[beat.start_pdu[i]] = burst_end_cycle < 0 ? -1 : at_cycle - burst_end_cycle;
      if (!inside_burst && burst_end_cycle >= 0 && at_cycle - burst_end_cycle == 1) bursts_back_to_back++;
      if (!inside_burst) bursts_taken++;
      inside_burst = !beat.last;
      if (beat.last) burst_end_cycle = at_cycle;
    endfunction

    function int task_of(bit [19:0] buffer_index);
      for (int i = 0; i < TASKS; i++) begin
        if (model.task_used[i] && model.tasks[i].buffer_index == buffer_index) return i;
      end
      return -1;
    endfunction

    function void collect_tasks(int conn, int first_buffer, int count);
      for (int i = 0; i < count; i++) begin
        int task_index;
        task_index = task_of(20'(first_buffer + i));
        if (task_index < 0) miss($sformatf("bench: no task for buffer index %05h", first_buffer + i));
        else fresh_tasks[conn].push_back(task_index);
      end
    endfunction

    function int take_task(int conn);
      if (!fresh_tasks.exists(conn) || fresh_tasks[conn].size() == 0) begin
        miss($sformatf("bench: out of fresh tasks on connection %0d", conn));
        return 0;
      end
      return fresh_tasks[conn].pop_front();
    endfunction

    // ------------------------------------------------------------------------
    // Pairs
    // ------------------------------------------------------------------------

    // One PDU of a pair, with no AHS so that its layout follows its length
    // alone. A PDU whose header digest fails changes no task, so it takes
    // the running task of its connection whatever its kind.
    function ixe_pdu pair_pdu(int kind, int length, int conn, int running_task, bit header_bad);
      ixe_pdu pdu;
      case (kind)
        PAIR_DATA_IN: pdu = data_in(running_task, length);
        PAIR_DATA_IN_STATUS: pdu = data_in(header_bad ? running_task : take_task(conn), length, 1);
        PAIR_SENSE: pdu = scsi_response(header_bad ? running_task : take_task(conn), length);
        default: pdu = control_pdu(conn, OPCODE_TEXT_RESPONSE, length);
      endcase
      pdu.ahs_words = 0;
      pdu.bad_header_digest = header_bad;
      pdu.bad_data_digest = 1;
      return pdu;
    endfunction

    // Size of a PDU on the wire with both digests on
    function int wire_size(ixe_pdu pdu);
      pdu.build(model.header_digest, model.data_digest);
      return pdu.bytes.size();
    endfunction

    // Unsolicited NOP-In with ping data that brings the connection's stream
    // to position. A ping is at least 60 bytes with both digests on.
    function void fill_to(int conn, bit [31:0] position);
      int room;
      room = int'(position - model.stream_seq[conn]);
      if (room < 60 || room % 4 != 0) begin
        miss($sformatf("bench: %0d bytes to fill before the pair on connection %0d", room, conn));
        return;
      end
      send(nop_ping(conn, room - 56));
    endfunction

    // First marker position from which a PDU of size bytes, placed right
    // before it, leaves room for a ping
    function bit [31:0] marker_after_room(int conn, int size);
      bit [31:0] spacing;
      bit [31:0] position;
      spacing = 32'd1 << MARKER_LOG2;
      position = (model.stream_seq[conn] + spacing - 1) & ~(spacing - 1);
      while (int'(position - model.stream_seq[conn]) < size + 60) position += spacing;
      return position;
    endfunction

    // Header-only and short control PDUs, each with a completion of its own
    function ixe_pdu held_pdu(int conn, int index);
      case (index % 4)
        0: return nop_in(conn, 1);
        1: return control_pdu(conn, OPCODE_TEXT_RESPONSE, 4 * (index % 5));
        2: return nop_ping(conn, 0);
        default: return control_pdu(conn, OPCODE_REJECT, 48);
      endcase
    endfunction

    function string kind_name(int kind);
      case (kind)
        PAIR_DATA_IN: return "Data-In";
        PAIR_DATA_IN_STATUS: return "Data-In with S";
        PAIR_SENSE: return "SCSI Response with sense data";
        default: return "Text Response";
      endcase
    endfunction
  endclass

endpackage
