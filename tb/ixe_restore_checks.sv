// ----------------------------------------------------------------------------
// ixe_restore_checks.sv
// Checks of the task record restore after a length error
// ----------------------------------------------------------------------------

// ============================================================================
// Task unit: restore write, its bounds and the record that it leaves
// ============================================================================

module ixe_restore_checks
  import ixe_pkg::*;
  import ixe_ctl_pkg::*;
(
  input logic             clk,
  input logic             logic_reset,
  input logic             header_valid,
  input logic             pdu_end_valid,
  input pdu_end_t         pdu_end,
  input logic             check_valid,
  input logic             check_lookup,
  input logic [10:0]      check_index,
  input logic [5:0]       check_opcode,
  input logic             check_status,
  input task_record_t     record,
  input logic             result_valid,
  input logic             result_writeback,
  input retire_result_t   retire_result,
  input logic             restore_armed,
  input logic             restore_request,
  input logic             new_task_go,
  input logic             table_write_go,
  input logic             write_go,
  input logic [10:0]      write_index,
  input task_record_t     write_record,
  input logic [3:0]       entry_valid,
  input logic [3:0]       entry_load
);

  import ixe_tb_pkg::check_failed;

  // Cycles that a write-buffer entry may hold one write
  localparam int ENTRY_AGE_LIMIT = 16;

  int           cycle;
  bit           restore_write;
  bit           end_error_before;
  int           open_cycles;
  int           entry_age[4];
  bit           other_write;

  // PDU since its header event: its check, its end and later writes
  bit           checked;
  bit           checked_advance;
  bit [10:0]    checked_index;
  task_record_t checked_record;
  bit           checked_touched;
  bit           end_bad;
  bit           expected_made;

  // Records that the next check of a task must read
  task_record_t expected_record[int];
  int           expected_cycle[int];

  int           restores;
  int           records_compared;
  int           closest_check = -1;
  int           closest_writeback = -1;
  int           last_restore = -1;
  int           longest_open;
  int           oldest_entry;
  int           oldest_armed;

  always @(posedge clk) begin
    cycle++;
    if (logic_reset) begin
      end_error_before = 0;
      open_cycles = 0;
      checked = 0;
      end_bad = 0;
      expected_record.delete();
      foreach (entry_age[entry]) entry_age[entry] = 0;
    end else begin
      other_write = new_task_go || table_write_go;

      // A write-back decided at the check is seen in the cycle after it, so
      // any other one is a restore
      restore_write = result_writeback && !result_valid;

      // (a) A restore and a write-back never share the write, and the restore
      // is neither cancelled nor lost
      if (restore_request && check_valid) check_failed("task: restore requested in the cycle of a check");
      if (result_writeback && result_valid) begin
        if (last_restore >= 0 && (closest_writeback < 0 || cycle - last_restore < closest_writeback)) closest_writeback = cycle - last_restore;
      end
      if (restore_write) begin
        restores++;
        if (retire_result.stale) check_failed($sformatf("task: restore of task %0d meets a stale verdict", write_index));
        if (!write_go || entry_load == '0) check_failed($sformatf("task: restore of task %0d took no write-buffer entry", write_index));
        last_restore = cycle;
      end

      // (b) Restore one cycle after the end event, never armed at a header event
      if (restore_write && !end_error_before) check_failed($sformatf("task: restore of task %0d without a length error in the cycle before", write_index));
      if (restore_armed && header_valid) check_failed("task: restore still armed at the next header event");
      open_cycles = restore_armed ? open_cycles + 1 : 0;
      if (open_cycles > longest_open) longest_open = open_cycles;
      end_error_before = pdu_end_valid && pdu_end.length_error;

      // (b) Back-to-back R2Ts on one task hold an entry of their bank for as
      // long as they last, so the age bound applies only while a restore is
      // armed. No header event reads a bank then, and every entry drains.
      foreach (entry_age[entry]) begin
        entry_age[entry] = (entry_valid[entry] && !entry_load[entry]) ? entry_age[entry] + 1 : 0;
        if (entry_age[entry] > oldest_entry) oldest_entry = entry_age[entry];
        if (restore_armed && entry_age[entry] > oldest_armed) oldest_armed = entry_age[entry];
        if (restore_armed && entry_age[entry] == ENTRY_AGE_LIMIT + 1) begin
          check_failed($sformatf("task: write-buffer entry %0d held for more than %0d cycles while a restore is armed", entry, ENTRY_AGE_LIMIT));
        end
      end

      // (c) The next check of a task reads the record that a PDU cut after its
      // check left behind
      if (check_valid && check_lookup && expected_record.exists(int'(check_index))) begin
        records_compared++;
        if (closest_check < 0 || cycle - expected_cycle[check_index] < closest_check) closest_check = cycle - expected_cycle[check_index];
        if (record != expected_record[check_index]) begin
          check_failed($sformatf("task: check of task %0d reads %032h after a cut PDU, expected %032h", check_index, record, expected_record[check_index]));
        end
        expected_record.delete(int'(check_index));
      end

      // (c) A restore writes the record that its PDU was checked against, and
      // never over a new task or table write made after the PDU's write-back.
      // One in the check cycle is overwritten by the write-back itself, unless
      // the end was already bad at the check and no write-back was made.
      if (restore_write) begin
        if (!checked || write_index != checked_index || write_record != checked_record) begin
          check_failed($sformatf("task: restore writes %032h to task %0d, checked %032h of task %0d", write_record, write_index, checked_record, checked_index));
        end
        if (checked_touched) check_failed($sformatf("task: restore of task %0d over a later new task or table write", write_index));
      end

      // PDU state, the end of a header-only PDU in its header event cycle
      if (header_valid) begin
        checked = 0;
        end_bad = 0;
        expected_made = 0;
      end
      if (pdu_end_valid && pdu_end.length_error) end_bad = 1;
      if (checked && other_write && write_index == checked_index) checked_touched = 1;
      if (check_valid && check_lookup) begin
        checked = 1;
        checked_advance = (check_opcode == OPCODE_DATA_IN && !check_status) || check_opcode == OPCODE_R2T;
        checked_index = check_index;
        checked_record = record;
        checked_touched = end_bad && other_write && write_index == check_index;
      end

      // A new task or table write replaces the record that the next check
      // must read
      if (other_write) expected_record.delete(int'(write_index));
      if (checked && checked_advance && end_bad && !checked_touched && !expected_made) begin
        expected_made = 1;
        expected_record[checked_index] = checked_record;
        expected_cycle[checked_index] = cycle;
      end
    end
  end

  final begin
    $display("check restore: %0d restores, %0d records compared at the next check after a cut PDU (closest %0d cycles after its end)",
             restores, records_compared, closest_check);
    $display("check restore: next write-back at least %0d cycles after a restore, restore armed for at most %0d cycles",
             closest_writeback, longest_open);
    $display("check restore: write-buffer entry held for at most %0d cycles while a restore was armed and %0d in all", oldest_armed, oldest_entry);
  end

endmodule

bind ixe_task_unit ixe_restore_checks u_restore_checks (.*);
