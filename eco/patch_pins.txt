# ----------------------------------------------------------------------------
# patch_pins.txt
# Nets of the release 1.3 layout that the ports of eco/patch.sv take
# ----------------------------------------------------------------------------
#
# input  PORT  INSTANCE/PIN   the port reads the net on that pin
# output PORT  INSTANCE/PIN   the port drives that pin in place of its net
#
input  data_digest_ok_old    u_parser.pdu_end[1]$_SDFF_PP1_/D
input  header_digest_bad_n   u_parser.header_digest_bad$_DFFE_PP_/QN
output data_digest_ok        u_parser.pdu_end[1]$_SDFF_PP1_/D
input  read_bit0_old         u_regs.reg_rdata[0]$_DFFE_PP_/D
input  read_bit1_old         u_regs.reg_rdata[1]$_DFFE_PP_/D
input  request_write_n       u_regs.request_write$_DFFE_PP_/QN
input  request_word_n[0]     u_regs.request_word[0]$_DFFE_PP_/QN
input  request_word_n[1]     u_regs.request_word[1]$_DFFE_PP_/QN
input  request_word_n[2]     u_regs.request_word[2]$_DFFE_PP_/QN
input  request_word_n[3]     u_regs.request_word[3]$_DFFE_PP_/QN
input  request_word_n[4]     u_regs.request_word[4]$_DFFE_PP_/QN
input  request_word_n[5]     u_regs.request_word[5]$_DFFE_PP_/QN
input  request_word_n[6]     u_regs.request_word[6]$_DFFE_PP_/QN
input  request_word_n[7]     u_regs.request_word[7]$_DFFE_PP_/QN
input  request_word_n[8]     u_regs.request_word[8]$_DFFE_PP_/QN
input  request_word_n[9]     u_regs.request_word[9]$_DFFE_PP_/QN
output read_bit0             u_regs.reg_rdata[0]$_DFFE_PP_/D
output read_bit1             u_regs.reg_rdata[1]$_DFFE_PP_/D
