// ----------------------------------------------------------------------------
// patch.sv
// Logic of release 1.4 on the release 1.3 layout, for the spare cells
// ----------------------------------------------------------------------------
//
// Each output takes the place of the net on one register input of the 1.3
// layout; each input is a net of that layout, named in eco/patch_pins.txt.
// Registers of the layout give only their inverted output (QN), so those
// inputs end in _n. Synthesis maps this module onto the spare cells' types,
// and the equivalence rounds prove the patched layout netlist equal to the
// synthesis of the 1.4 RTL.

module ixe_eco_patch (
  // PDU end: data digest result as 1.3 computes it, and the header event's
  // digest flag, which still holds the PDU's own result there
  input  logic       data_digest_ok_old,
  input  logic       header_digest_bad_n,
  output logic       data_digest_ok,

  // Read data bits 0 and 1 as 1.3 computes them, and the held request
  input  logic       read_bit0_old,
  input  logic       read_bit1_old,
  input  logic       request_write_n,
  input  logic [9:0] request_word_n,
  output logic       read_bit0,
  output logic       read_bit1
);

  // A PDU whose header digest failed has a good data digest (interface,
  // sections 4.3 and 5.3)
  assign data_digest_ok = data_digest_ok_old || !header_digest_bad_n;

  // ID revision 0x01 becomes 0x02 (interface, section 10.2): a read of word 0
  // clears bit 0 and sets bit 1
  logic id_read;

  assign id_read = request_write_n && (&request_word_n);
  assign read_bit0 = read_bit0_old && !id_read;
  assign read_bit1 = read_bit1_old || id_read;

endmodule
