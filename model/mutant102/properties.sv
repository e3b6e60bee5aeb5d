
  // ----------------------------------------------------------------------------
  // Formal properties of mutant 102
  // ----------------------------------------------------------------------------

  // Mutant 102 ORs a stuck 1 into stage_valid at the top of emit_second, so
  // the mutant differs from the design exactly when this term is 1.
  logic [6:0] mutant_total;
  logic       mutant_extra;

  assign mutant_total = {1'b0, residue_count} + {1'b0, stage.clean_count};
  assign mutant_extra = !stage_valid && !flush && !stage.resync && stage.last && !spare_valid && (mutant_total > 7'd32);

  // The first cycle is in reset. stage_loaded marks that the stage register
  // holds a beat from the port rather than its power-up contents, which a
  // load in a reset cycle can still bring from the buffer.
  logic formal_started = 1'b0;
  logic stage_loaded = 1'b0;

  always_ff @(posedge clk) begin
    formal_started <= 1'b1;
    if (stage_load && !logic_reset) begin
      stage_loaded <= 1'b1;
    end
  end

  always_comb begin
    if (!formal_started) begin
      assume (logic_reset && port_reset);
    end
  end

  // Invariants that carry the induction: the beat buffer keeps its pointers
  // in step, and every beat that the port stage wrote has at most 32 kept
  // bytes, because keep_count gives the highest kept lane plus one.
  logic [BUFFER_DEPTH-1:0] entry_in_use;

  always_comb begin
    for (int index = 0; index < BUFFER_DEPTH; index++) begin
      int offset;
      offset = (index >= int'(buffer_read)) ? index - int'(buffer_read) : index + BUFFER_DEPTH - int'(buffer_read);
      entry_in_use[index] = offset < int'(buffer_count);
    end
  end

  always_comb begin
    if (formal_started) begin
      assert (buffer_count <= 3'(BUFFER_DEPTH));
      assert (int'(buffer_read) < BUFFER_DEPTH);
      assert (int'(buffer_write) < BUFFER_DEPTH);
      assert ((int'(buffer_read) + int'(buffer_count)) % BUFFER_DEPTH == int'(buffer_write));
      for (int index = 0; index < BUFFER_DEPTH; index++) begin
        if (entry_in_use[index]) begin
          assert (buffer_entry[index].clean_count <= 6'd32);
        end
      end
      if (stage_loaded) begin
        assert (stage.clean_count <= 6'd32);
      end
    end
  end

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

`ifdef COVER
  // The guarded state is reached: an empty stage that holds a framed last
  // beat of 32 kept bytes, left by a beat that split in two
  logic split_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (emit_second && !logic_reset) begin
      split_seen <= 1'b1;
    end
  end

  always_comb begin
    cover (stage_loaded && split_seen && !stage_valid && !flush && !stage.resync && stage.last && !spare_valid && stage.clean_count == 6'd32);
  end
`endif
