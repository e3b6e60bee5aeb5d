# ----------------------------------------------------------------------------
# patch_pins.txt
# Nets of the release 2.0 layout that the ports of eco/patch.sv take
# ----------------------------------------------------------------------------
#
# input    PORT  INSTANCE/PIN   the port reads the net on that pin
# output   PORT  INSTANCE/PIN   the port drives that pin in place of its net
# loads    PORT  INSTANCE/PIN   the port drives every load of the net on that pin
# register NAME  D  QN  BEFORE  a new scan register of the patch, clocked and
#                               enabled as BEFORE, in front of it in its chain

# Register port: ID revision
input    read_bit0_old               u_regs.reg_rdata[0]$_DFFE_PP_/D
input    request_write_n             u_regs.request_write$_DFFE_PP_/QN
input    request_word_n[0]           u_regs.request_word[0]$_DFFE_PP_/QN
input    request_word_n[1]           u_regs.request_word[1]$_DFFE_PP_/QN
input    request_word_n[2]           u_regs.request_word[2]$_DFFE_PP_/QN
input    request_word_n[3]           u_regs.request_word[3]$_DFFE_PP_/QN
input    request_word_n[4]           u_regs.request_word[4]$_DFFE_PP_/QN
input    request_word_n[5]           u_regs.request_word[5]$_DFFE_PP_/QN
input    request_word_n[6]           u_regs.request_word[6]$_DFFE_PP_/QN
input    request_word_n[7]           u_regs.request_word[7]$_DFFE_PP_/QN
input    request_word_n[8]           u_regs.request_word[8]$_DFFE_PP_/QN
input    request_word_n[9]           u_regs.request_word[9]$_DFFE_PP_/QN
output   read_bit0                   u_regs.reg_rdata[0]$_DFFE_PP_/D

# Completion unit: ended flag of the head entry
input    ended_old                   u_cpl.cpl_data[105]$_DFFE_PP_/D
input    slot_kind0_n[0]             u_cpl.g_staging[0].slot_stored[177]$_DFF_P_/QN
input    slot_kind1_n[0]             u_cpl.g_staging[0].slot_stored[178]$_DFF_P_/QN
input    slot_kind2_n[0]             u_cpl.g_staging[0].slot_stored[179]$_DFF_P_/QN
input    slot_main_valid_n[0]        u_cpl.g_staging[0].slot_stored[52]$_DFF_P_/QN
input    slot_needs_end_n[0]         u_cpl.g_staging[0].slot_stored[49]$_DFF_P_/QN
input    slot_kind0_n[1]             u_cpl.g_staging[1].slot_stored[177]$_DFF_P_/QN
input    slot_kind1_n[1]             u_cpl.g_staging[1].slot_stored[178]$_DFF_P_/QN
input    slot_kind2_n[1]             u_cpl.g_staging[1].slot_stored[179]$_DFF_P_/QN
input    slot_main_valid_n[1]        u_cpl.g_staging[1].slot_stored[52]$_DFF_P_/QN
input    slot_needs_end_n[1]         u_cpl.g_staging[1].slot_stored[49]$_DFF_P_/QN
input    slot_kind0_n[2]             u_cpl.g_staging[2].slot_stored[177]$_DFF_P_/QN
input    slot_kind1_n[2]             u_cpl.g_staging[2].slot_stored[178]$_DFF_P_/QN
input    slot_kind2_n[2]             u_cpl.g_staging[2].slot_stored[179]$_DFF_P_/QN
input    slot_main_valid_n[2]        u_cpl.g_staging[2].slot_stored[52]$_DFF_P_/QN
input    slot_needs_end_n[2]         u_cpl.g_staging[2].slot_stored[49]$_DFF_P_/QN
input    slot_kind0_n[3]             u_cpl.g_staging[3].slot_stored[177]$_DFF_P_/QN
input    slot_kind1_n[3]             u_cpl.g_staging[3].slot_stored[178]$_DFF_P_/QN
input    slot_kind2_n[3]             u_cpl.g_staging[3].slot_stored[179]$_DFF_P_/QN
input    slot_main_valid_n[3]        u_cpl.g_staging[3].slot_stored[52]$_DFF_P_/QN
input    slot_needs_end_n[3]         u_cpl.g_staging[3].slot_stored[49]$_DFF_P_/QN
input    slot_kind0_n[4]             u_cpl.g_staging[4].slot_stored[177]$_DFF_P_/QN
input    slot_kind1_n[4]             u_cpl.g_staging[4].slot_stored[178]$_DFF_P_/QN
input    slot_kind2_n[4]             u_cpl.g_staging[4].slot_stored[179]$_DFF_P_/QN
input    slot_main_valid_n[4]        u_cpl.g_staging[4].slot_stored[52]$_DFF_P_/QN
input    slot_needs_end_n[4]         u_cpl.g_staging[4].slot_stored[49]$_DFF_P_/QN
input    slot_kind0_n[5]             u_cpl.g_staging[5].slot_stored[177]$_DFF_P_/QN
input    slot_kind1_n[5]             u_cpl.g_staging[5].slot_stored[178]$_DFF_P_/QN
input    slot_kind2_n[5]             u_cpl.g_staging[5].slot_stored[179]$_DFF_P_/QN
input    slot_main_valid_n[5]        u_cpl.g_staging[5].slot_stored[52]$_DFF_P_/QN
input    slot_needs_end_n[5]         u_cpl.g_staging[5].slot_stored[49]$_DFF_P_/QN
input    slot_kind0_n[6]             u_cpl.g_staging[6].slot_stored[177]$_DFF_P_/QN
input    slot_kind1_n[6]             u_cpl.g_staging[6].slot_stored[178]$_DFF_P_/QN
input    slot_kind2_n[6]             u_cpl.g_staging[6].slot_stored[179]$_DFF_P_/QN
input    slot_main_valid_n[6]        u_cpl.g_staging[6].slot_stored[52]$_DFF_P_/QN
input    slot_needs_end_n[6]         u_cpl.g_staging[6].slot_stored[49]$_DFF_P_/QN
input    staging_head_n[0]           u_cpl.staging_head[0]$_SDFFE_PP0P_/QN
input    staging_head_n[1]           u_cpl.staging_head[1]$_SDFFE_PP0P_/QN
input    staging_head_n[2]           u_cpl.staging_head[2]$_SDFFE_PP0P_/QN
input    staging_count_n[0]          u_cpl.staging_count[0]$_SDFF_PP0_/QN
input    staging_count_n[1]          u_cpl.staging_count[1]$_SDFF_PP0_/QN
input    staging_count_n[2]          u_cpl.staging_count[2]$_SDFF_PP0_/QN
input    staging_count_n[3]          u_cpl.staging_count[3]$_SDFF_PP0_/QN
input    assembled_kind_n[0]         u_cpl.assembled[177]$_DFFE_PP_/QN
input    assembled_kind_n[1]         u_cpl.assembled[178]$_DFFE_PP_/QN
input    assembled_kind_n[2]         u_cpl.assembled[179]$_DFFE_PP_/QN
input    assembled_main_valid_n      u_cpl.assembled[52]$_DFFE_PP_/QN
input    assembled_needs_end_n       u_cpl.assembled[49]$_DFFE_PP_/QN
input    end_length_error_n[0]       u_cpl.g_end[0].slot_stored[0]$_DFFE_PP_/QN
input    end_length_error_n[1]       u_cpl.g_end[1].slot_stored[0]$_DFFE_PP_/QN
input    end_length_error_n[2]       u_cpl.g_end[2].slot_stored[0]$_DFFE_PP_/QN
input    end_length_error_n[3]       u_cpl.g_end[3].slot_stored[0]$_DFFE_PP_/QN
input    end_length_error_n[4]       u_cpl.g_end[4].slot_stored[0]$_DFFE_PP_/QN
input    end_length_error_n[5]       u_cpl.g_end[5].slot_stored[0]$_DFFE_PP_/QN
input    end_length_error_n[6]       u_cpl.g_end[6].slot_stored[0]$_DFFE_PP_/QN
input    end_length_error_n[7]       u_cpl.g_end[7].slot_stored[0]$_DFFE_PP_/QN
input    end_length_error_n[8]       u_cpl.g_end[8].slot_stored[0]$_DFFE_PP_/QN
input    end_length_error_n[9]       u_cpl.g_end[9].slot_stored[0]$_DFFE_PP_/QN
input    end_length_error_n[10]      u_cpl.g_end[10].slot_stored[0]$_DFFE_PP_/QN
input    end_head_n[0]               u_cpl.end_head[0]$_SDFFE_PP0P_/QN
input    end_head_n[1]               u_cpl.end_head[1]$_SDFFE_PP0P_/QN
input    end_head_n[2]               u_cpl.end_head[2]$_SDFFE_PP0P_/QN
input    end_head_n[3]               u_cpl.end_head[3]$_SDFFE_PP0P_/QN
input    head_phase_n                u_cpl.head_phase$_SDFF_PP0_/QN
output   ended                       u_cpl.cpl_data[105]$_DFFE_PP_/D

# Header parser: output beat capture and release
input    held_bytes_old[0]           u_parser.held_bytes[0]$_DFFE_PP_/D
input    held_bytes_old[1]           u_parser.held_bytes[1]$_DFFE_PP_/D
input    held_bytes_old[2]           u_parser.held_bytes[2]$_DFFE_PP_/D
input    held_bytes_old[3]           u_parser.held_bytes[3]$_DFFE_PP_/D
input    held_bytes_old[4]           u_parser.held_bytes[4]$_DFFE_PP_/D
input    held_bytes_old[5]           u_parser.held_bytes[5]$_DFFE_PP_/D
input    held_start_old              u_parser.held_start$_DFFE_PP_/D
input    aligned_count_n[0]          u_aligner.aligned_count[0]$_DFFE_PP_/QN
input    aligned_count_n[1]          u_aligner.aligned_count[1]$_DFFE_PP_/QN
input    aligned_count_n[2]          u_aligner.aligned_count[2]$_DFFE_PP_/QN
input    aligned_count_n[3]          u_aligner.aligned_count[3]$_DFFE_PP_/QN
input    aligned_count_n[4]          u_aligner.aligned_count[4]$_DFFE_PP_/QN
input    aligned_count_n[5]          u_aligner.aligned_count[5]$_DFFE_PP_/QN
input    aligned_valid_n             u_aligner.aligned_valid$_SDFF_PP0_/QN
input    aligned_first_n             u_aligner.aligned_first$_DFFE_PP_/QN
input    aligned_last_n              u_aligner.aligned_last$_DFFE_PP_/QN
input    active_n                    u_parser.active$_SDFFE_PP0P_/QN
input    after_end_n                 u_parser.after_end$_SDFFE_PP0P_/QN
input    end_waiting_n               u_parser.end_waiting$_SDFFE_PP0P_/QN
input    header_done_n               u_parser.header_done$_SDFFE_PP0P_/QN
input    header_ends_n               u_parser.header_ends$_DFFE_PP_/QN
input    header_left_n[0]            u_parser.header_left[0]$_DFFE_PP_/QN
input    header_left_n[1]            u_parser.header_left[1]$_DFFE_PP_/QN
input    header_left_n[2]            u_parser.header_left[2]$_DFFE_PP_/QN
input    header_left_n[3]            u_parser.header_left[3]$_DFFE_PP_/QN
input    header_left_n[4]            u_parser.header_left[4]$_DFFE_PP_/QN
input    header_left_n[5]            u_parser.header_left[5]$_DFFE_PP_/QN
input    header_left_n[6]            u_parser.header_left[6]$_DFFE_PP_/QN
input    header_left_n[7]            u_parser.header_left[7]$_DFFE_PP_/QN
input    header_left_n[8]            u_parser.header_left[8]$_DFFE_PP_/QN
input    header_left_n[9]            u_parser.header_left[9]$_DFFE_PP_/QN
input    header_left_n[10]           u_parser.header_left[10]$_DFFE_PP_/QN
input    header_left_n[11]           u_parser.header_left[11]$_DFFE_PP_/QN
input    header_left_n[12]           u_parser.header_left[12]$_DFFE_PP_/QN
input    header_left_n[13]           u_parser.header_left[13]$_DFFE_PP_/QN
input    pdu_data_length_n[0]        u_parser.pdu_data_length[0]$_DFFE_PP_/QN
input    pdu_data_length_n[1]        u_parser.pdu_data_length[1]$_DFFE_PP_/QN
input    pdu_data_length_n[2]        u_parser.pdu_data_length[2]$_DFFE_PP_/QN
input    pdu_data_length_n[3]        u_parser.pdu_data_length[3]$_DFFE_PP_/QN
input    pdu_data_length_n[4]        u_parser.pdu_data_length[4]$_DFFE_PP_/QN
input    pdu_data_length_n[5]        u_parser.pdu_data_length[5]$_DFFE_PP_/QN
input    pdu_data_length_n[6]        u_parser.pdu_data_length[6]$_DFFE_PP_/QN
input    pdu_data_length_n[7]        u_parser.pdu_data_length[7]$_DFFE_PP_/QN
input    pdu_data_length_n[8]        u_parser.pdu_data_length[8]$_DFFE_PP_/QN
input    pdu_data_length_n[9]        u_parser.pdu_data_length[9]$_DFFE_PP_/QN
input    pdu_data_length_n[10]       u_parser.pdu_data_length[10]$_DFFE_PP_/QN
input    pdu_data_length_n[11]       u_parser.pdu_data_length[11]$_DFFE_PP_/QN
input    pdu_data_length_n[12]       u_parser.pdu_data_length[12]$_DFFE_PP_/QN
input    pdu_data_length_n[13]       u_parser.pdu_data_length[13]$_DFFE_PP_/QN
input    pdu_data_length_n[14]       u_parser.pdu_data_length[14]$_DFFE_PP_/QN
input    pdu_data_length_n[15]       u_parser.pdu_data_length[15]$_DFFE_PP_/QN
input    pdu_data_length_n[16]       u_parser.pdu_data_length[16]$_DFFE_PP_/QN
input    pdu_data_length_n[17]       u_parser.pdu_data_length[17]$_DFFE_PP_/QN
input    pdu_data_length_n[18]       u_parser.pdu_data_length[18]$_DFFE_PP_/QN
input    pdu_data_length_n[19]       u_parser.pdu_data_length[19]$_DFFE_PP_/QN
input    pdu_data_length_n[20]       u_parser.pdu_data_length[20]$_DFFE_PP_/QN
input    pdu_data_length_n[21]       u_parser.pdu_data_length[21]$_DFFE_PP_/QN
input    pdu_data_length_n[22]       u_parser.pdu_data_length[22]$_DFFE_PP_/QN
input    pdu_data_length_n[23]       u_parser.pdu_data_length[23]$_DFFE_PP_/QN
input    payload_left_n[0]           u_parser.payload_left[0]$_DFFE_PP_/QN
input    payload_left_n[1]           u_parser.payload_left[1]$_DFFE_PP_/QN
input    payload_left_n[2]           u_parser.payload_left[2]$_DFFE_PP_/QN
input    payload_left_n[3]           u_parser.payload_left[3]$_DFFE_PP_/QN
input    payload_left_n[4]           u_parser.payload_left[4]$_DFFE_PP_/QN
input    payload_left_n[5]           u_parser.payload_left[5]$_DFFE_PP_/QN
input    payload_left_n[6]           u_parser.payload_left[6]$_DFFE_PP_/QN
input    payload_left_n[7]           u_parser.payload_left[7]$_DFFE_PP_/QN
input    payload_left_n[8]           u_parser.payload_left[8]$_DFFE_PP_/QN
input    payload_left_n[9]           u_parser.payload_left[9]$_DFFE_PP_/QN
input    payload_left_n[10]          u_parser.payload_left[10]$_DFFE_PP_/QN
input    payload_left_n[11]          u_parser.payload_left[11]$_DFFE_PP_/QN
input    payload_left_n[12]          u_parser.payload_left[12]$_DFFE_PP_/QN
input    payload_left_n[13]          u_parser.payload_left[13]$_DFFE_PP_/QN
input    payload_left_n[14]          u_parser.payload_left[14]$_DFFE_PP_/QN
input    payload_left_n[15]          u_parser.payload_left[15]$_DFFE_PP_/QN
input    payload_left_n[16]          u_parser.payload_left[16]$_DFFE_PP_/QN
input    payload_left_n[17]          u_parser.payload_left[17]$_DFFE_PP_/QN
input    payload_left_n[18]          u_parser.payload_left[18]$_DFFE_PP_/QN
input    payload_left_n[19]          u_parser.payload_left[19]$_DFFE_PP_/QN
input    payload_left_n[20]          u_parser.payload_left[20]$_DFFE_PP_/QN
input    payload_left_n[21]          u_parser.payload_left[21]$_DFFE_PP_/QN
input    payload_left_n[22]          u_parser.payload_left[22]$_DFFE_PP_/QN
input    payload_left_n[23]          u_parser.payload_left[23]$_DFFE_PP_/QN
input    payload_left_n[24]          u_parser.payload_left[24]$_DFFE_PP_/QN
input    payload_left_n[25]          u_parser.payload_left[25]$_DFFE_PP_/QN
input    payload_left_n[26]          u_parser.payload_left[26]$_DFFE_PP_/QN
input    pdu_shift_n[0]              u_parser.pdu_shift[0]$_DFFE_PP_/QN
input    pdu_shift_n[1]              u_parser.pdu_shift[1]$_DFFE_PP_/QN
input    pdu_shift_n[2]              u_parser.pdu_shift[2]$_DFFE_PP_/QN
input    pdu_kind_n[0]               u_parser.pdu_kind[0]$_DFFE_PP_/QN
input    pdu_kind_n[1]               u_parser.pdu_kind[1]$_DFFE_PP_/QN
input    pdu_control_long_n          u_parser.pdu_control_long$_DFFE_PP_/QN
input    payload_start_n             u_parser.payload_start$_DFFE_PP_/QN
input    payload_started_n           u_parser.payload_started$_SDFFE_PP0P_/QN
input    held_whole_n                u_parser.held_whole$_DFFE_PP_/QN
input    held_bytes_n[0]             u_parser.held_bytes[0]$_DFFE_PP_/QN
input    held_bytes_n[1]             u_parser.held_bytes[1]$_DFFE_PP_/QN
input    held_bytes_n[2]             u_parser.held_bytes[2]$_DFFE_PP_/QN
input    held_bytes_n[3]             u_parser.held_bytes[3]$_DFFE_PP_/QN
input    held_bytes_n[4]             u_parser.held_bytes[4]$_DFFE_PP_/QN
input    held_bytes_n[5]             u_parser.held_bytes[5]$_DFFE_PP_/QN
output   held_bytes[0]               u_parser.held_bytes[0]$_DFFE_PP_/D
output   held_bytes[1]               u_parser.held_bytes[1]$_DFFE_PP_/D
output   held_bytes[2]               u_parser.held_bytes[2]$_DFFE_PP_/D
output   held_bytes[3]               u_parser.held_bytes[3]$_DFFE_PP_/D
output   held_bytes[4]               u_parser.held_bytes[4]$_DFFE_PP_/D
output   held_bytes[5]               u_parser.held_bytes[5]$_DFFE_PP_/D
output   held_start                  u_parser.held_start$_DFFE_PP_/D
input    hold_last_old               u_parser.g_hold[0].last$_DFF_P_/D
loads    hold_last                   u_parser.g_hold[0].last$_DFF_P_/D
loads    hold_count[0]               u_parser.g_hold[0].count[0]$_DFF_P_/D
loads    hold_count[1]               u_parser.g_hold[0].count[1]$_DFF_P_/D
loads    hold_count[2]               u_parser.g_hold[0].count[2]$_DFF_P_/D
loads    hold_count[3]               u_parser.g_hold[0].count[3]$_DFF_P_/D
loads    hold_count[4]               u_parser.g_hold[0].count[4]$_DFF_P_/D
loads    hold_count[5]               u_parser.g_hold[0].count[5]$_DFF_P_/D

# Task unit: result stage, end events, write slot and write record
input    logic_reset                 u_reset_sync.stage_3$_DFF_P_/QN
input    result_writeback_old        u_task.result_writeback$_SDFF_PP0_/D
input    result_writeback_n          u_task.result_writeback$_SDFF_PP0_/QN
input    stale_n                     u_seq.retire_result[33]$_SDFF_PP0_/QN
input    check_valid_n               u_task.check_valid$_SDFF_PP0_/QN
input    check_status_n              u_task.check_status$_DFFE_PP_/QN
input    check_opcode_n[0]           u_task.check_opcode[0]$_DFFE_PP_/QN
input    check_opcode_n[1]           u_task.check_opcode[1]$_DFFE_PP_/QN
input    check_opcode_n[2]           u_task.check_opcode[2]$_DFFE_PP_/QN
input    check_opcode_n[3]           u_task.check_opcode[3]$_DFFE_PP_/QN
input    check_opcode_n[4]           u_task.check_opcode[4]$_DFFE_PP_/QN
input    check_opcode_n[5]           u_task.check_opcode[5]$_DFFE_PP_/QN
input    check_data_sn_n[0]          u_task.check_data_sn[0]$_DFFE_PP_/QN
input    check_data_sn_n[1]          u_task.check_data_sn[1]$_DFFE_PP_/QN
input    check_data_sn_n[2]          u_task.check_data_sn[2]$_DFFE_PP_/QN
input    check_data_sn_n[3]          u_task.check_data_sn[3]$_DFFE_PP_/QN
input    check_data_sn_n[4]          u_task.check_data_sn[4]$_DFFE_PP_/QN
input    check_data_sn_n[5]          u_task.check_data_sn[5]$_DFFE_PP_/QN
input    check_data_sn_n[6]          u_task.check_data_sn[6]$_DFFE_PP_/QN
input    check_data_sn_n[7]          u_task.check_data_sn[7]$_DFFE_PP_/QN
input    check_data_sn_n[8]          u_task.check_data_sn[8]$_DFFE_PP_/QN
input    check_data_sn_n[9]          u_task.check_data_sn[9]$_DFFE_PP_/QN
input    check_data_sn_n[10]         u_task.check_data_sn[10]$_DFFE_PP_/QN
input    check_data_sn_n[11]         u_task.check_data_sn[11]$_DFFE_PP_/QN
input    check_data_sn_n[12]         u_task.check_data_sn[12]$_DFFE_PP_/QN
input    check_data_sn_n[13]         u_task.check_data_sn[13]$_DFFE_PP_/QN
input    check_data_sn_n[14]         u_task.check_data_sn[14]$_DFFE_PP_/QN
input    check_data_sn_n[15]         u_task.check_data_sn[15]$_DFFE_PP_/QN
input    check_data_sn_n[16]         u_task.check_data_sn[16]$_DFFE_PP_/QN
input    check_data_sn_n[17]         u_task.check_data_sn[17]$_DFFE_PP_/QN
input    check_data_sn_n[18]         u_task.check_data_sn[18]$_DFFE_PP_/QN
input    check_data_sn_n[19]         u_task.check_data_sn[19]$_DFFE_PP_/QN
input    check_data_sn_n[20]         u_task.check_data_sn[20]$_DFFE_PP_/QN
input    check_data_sn_n[21]         u_task.check_data_sn[21]$_DFFE_PP_/QN
input    check_data_sn_n[22]         u_task.check_data_sn[22]$_DFFE_PP_/QN
input    check_data_sn_n[23]         u_task.check_data_sn[23]$_DFFE_PP_/QN
input    check_data_sn_n[24]         u_task.check_data_sn[24]$_DFFE_PP_/QN
input    check_data_sn_n[25]         u_task.check_data_sn[25]$_DFFE_PP_/QN
input    check_data_sn_n[26]         u_task.check_data_sn[26]$_DFFE_PP_/QN
input    check_data_sn_n[27]         u_task.check_data_sn[27]$_DFFE_PP_/QN
input    check_data_sn_n[28]         u_task.check_data_sn[28]$_DFFE_PP_/QN
input    check_data_sn_n[29]         u_task.check_data_sn[29]$_DFFE_PP_/QN
input    check_data_sn_n[30]         u_task.check_data_sn[30]$_DFFE_PP_/QN
input    check_data_sn_n[31]         u_task.check_data_sn[31]$_DFFE_PP_/QN
input    check_buffer_offset_n[0]    u_task.check_buffer_offset[0]$_DFFE_PP_/QN
input    check_buffer_offset_n[1]    u_task.check_buffer_offset[1]$_DFFE_PP_/QN
input    check_buffer_offset_n[2]    u_task.check_buffer_offset[2]$_DFFE_PP_/QN
input    check_buffer_offset_n[3]    u_task.check_buffer_offset[3]$_DFFE_PP_/QN
input    check_buffer_offset_n[4]    u_task.check_buffer_offset[4]$_DFFE_PP_/QN
input    check_buffer_offset_n[5]    u_task.check_buffer_offset[5]$_DFFE_PP_/QN
input    check_buffer_offset_n[6]    u_task.check_buffer_offset[6]$_DFFE_PP_/QN
input    check_buffer_offset_n[7]    u_task.check_buffer_offset[7]$_DFFE_PP_/QN
input    check_buffer_offset_n[8]    u_task.check_buffer_offset[8]$_DFFE_PP_/QN
input    check_buffer_offset_n[9]    u_task.check_buffer_offset[9]$_DFFE_PP_/QN
input    check_buffer_offset_n[10]   u_task.check_buffer_offset[10]$_DFFE_PP_/QN
input    check_buffer_offset_n[11]   u_task.check_buffer_offset[11]$_DFFE_PP_/QN
input    check_buffer_offset_n[12]   u_task.check_buffer_offset[12]$_DFFE_PP_/QN
input    check_buffer_offset_n[13]   u_task.check_buffer_offset[13]$_DFFE_PP_/QN
input    check_buffer_offset_n[14]   u_task.check_buffer_offset[14]$_DFFE_PP_/QN
input    check_buffer_offset_n[15]   u_task.check_buffer_offset[15]$_DFFE_PP_/QN
input    check_buffer_offset_n[16]   u_task.check_buffer_offset[16]$_DFFE_PP_/QN
input    check_buffer_offset_n[17]   u_task.check_buffer_offset[17]$_DFFE_PP_/QN
input    check_buffer_offset_n[18]   u_task.check_buffer_offset[18]$_DFFE_PP_/QN
input    check_buffer_offset_n[19]   u_task.check_buffer_offset[19]$_DFFE_PP_/QN
input    check_buffer_offset_n[20]   u_task.check_buffer_offset[20]$_DFFE_PP_/QN
input    check_buffer_offset_n[21]   u_task.check_buffer_offset[21]$_DFFE_PP_/QN
input    check_buffer_offset_n[22]   u_task.check_buffer_offset[22]$_DFFE_PP_/QN
input    check_buffer_offset_n[23]   u_task.check_buffer_offset[23]$_DFFE_PP_/QN
input    check_buffer_offset_n[24]   u_task.check_buffer_offset[24]$_DFFE_PP_/QN
input    check_buffer_offset_n[25]   u_task.check_buffer_offset[25]$_DFFE_PP_/QN
input    check_buffer_offset_n[26]   u_task.check_buffer_offset[26]$_DFFE_PP_/QN
input    check_buffer_offset_n[27]   u_task.check_buffer_offset[27]$_DFFE_PP_/QN
input    check_buffer_offset_n[28]   u_task.check_buffer_offset[28]$_DFFE_PP_/QN
input    check_buffer_offset_n[29]   u_task.check_buffer_offset[29]$_DFFE_PP_/QN
input    check_buffer_offset_n[30]   u_task.check_buffer_offset[30]$_DFFE_PP_/QN
input    check_buffer_offset_n[31]   u_task.check_buffer_offset[31]$_DFFE_PP_/QN
input    header_valid_n              u_parser.header_valid$_SDFF_PP0_/QN
input    pdu_end_valid_n             u_parser.pdu_end_valid$_SDFF_PP0_/QN
input    length_error_n              u_parser.pdu_end[0]$_DFF_P_/QN
input    entry_valid_n[0]            u_task.entry_valid[0]$_SDFFE_PP0P_/QN
input    entry_valid_n[1]            u_task.entry_valid[1]$_SDFFE_PP0P_/QN
input    entry_valid_n[2]            u_task.entry_valid[2]$_SDFFE_PP0P_/QN
input    entry_valid_n[3]            u_task.entry_valid[3]$_SDFFE_PP0P_/QN
input    new_task_hold_n             u_task.new_task_hold$_SDFFE_PP0P_/QN
input    table_write_hold_n          u_task.table_write_hold$_SDFFE_PP0P_/QN
input    write_index[0]              u_task.last_free_index[0]$_DFF_P_/D
input    write_index[1]              u_task.last_free_index[1]$_DFF_P_/D
input    write_index[2]              u_task.last_free_index[2]$_DFF_P_/D
input    write_index[3]              u_task.last_free_index[3]$_DFF_P_/D
input    write_index[4]              u_task.last_free_index[4]$_DFF_P_/D
input    write_index[5]              u_task.last_free_index[5]$_DFF_P_/D
input    write_index[6]              u_task.last_free_index[6]$_DFF_P_/D
input    write_index[7]              u_task.last_free_index[7]$_DFF_P_/D
input    write_index[8]              u_task.last_free_index[8]$_DFF_P_/D
input    write_index[9]              u_task.last_free_index[9]$_DFF_P_/D
input    write_index[10]             u_task.last_free_index[10]$_DFF_P_/D
input    writeback_index_n[0]        u_task.writeback_index[0]$_DFFE_PP_/QN
input    writeback_index_n[1]        u_task.writeback_index[1]$_DFFE_PP_/QN
input    writeback_index_n[2]        u_task.writeback_index[2]$_DFFE_PP_/QN
input    writeback_index_n[3]        u_task.writeback_index[3]$_DFFE_PP_/QN
input    writeback_index_n[4]        u_task.writeback_index[4]$_DFFE_PP_/QN
input    writeback_index_n[5]        u_task.writeback_index[5]$_DFFE_PP_/QN
input    writeback_index_n[6]        u_task.writeback_index[6]$_DFFE_PP_/QN
input    writeback_index_n[7]        u_task.writeback_index[7]$_DFFE_PP_/QN
input    writeback_index_n[8]        u_task.writeback_index[8]$_DFFE_PP_/QN
input    writeback_index_n[9]        u_task.writeback_index[9]$_DFFE_PP_/QN
input    writeback_index_n[10]       u_task.writeback_index[10]$_DFFE_PP_/QN
input    write_record_old[0]         u_task.forward_record[0]$_DFFE_PP_/D
input    write_record_old[1]         u_task.forward_record[1]$_DFFE_PP_/D
input    write_record_old[2]         u_task.forward_record[2]$_DFFE_PP_/D
input    write_record_old[3]         u_task.forward_record[3]$_DFFE_PP_/D
input    write_record_old[4]         u_task.forward_record[4]$_DFFE_PP_/D
input    write_record_old[5]         u_task.forward_record[5]$_DFFE_PP_/D
input    write_record_old[6]         u_task.forward_record[6]$_DFFE_PP_/D
input    write_record_old[7]         u_task.forward_record[7]$_DFFE_PP_/D
input    write_record_old[8]         u_task.forward_record[8]$_DFFE_PP_/D
input    write_record_old[9]         u_task.forward_record[9]$_DFFE_PP_/D
input    write_record_old[10]        u_task.forward_record[10]$_DFFE_PP_/D
input    write_record_old[11]        u_task.forward_record[11]$_DFFE_PP_/D
input    write_record_old[12]        u_task.forward_record[12]$_DFFE_PP_/D
input    write_record_old[13]        u_task.forward_record[13]$_DFFE_PP_/D
input    write_record_old[14]        u_task.forward_record[14]$_DFFE_PP_/D
input    write_record_old[15]        u_task.forward_record[15]$_DFFE_PP_/D
input    write_record_old[16]        u_task.forward_record[16]$_DFFE_PP_/D
input    write_record_old[17]        u_task.forward_record[17]$_DFFE_PP_/D
input    write_record_old[18]        u_task.forward_record[18]$_DFFE_PP_/D
input    write_record_old[19]        u_task.forward_record[19]$_DFFE_PP_/D
input    write_record_old[20]        u_task.forward_record[20]$_DFFE_PP_/D
input    write_record_old[21]        u_task.forward_record[21]$_DFFE_PP_/D
input    write_record_old[22]        u_task.forward_record[22]$_DFFE_PP_/D
input    write_record_old[23]        u_task.forward_record[23]$_DFFE_PP_/D
input    write_record_old[24]        u_task.forward_record[24]$_DFFE_PP_/D
input    write_record_old[25]        u_task.forward_record[25]$_DFFE_PP_/D
input    write_record_old[26]        u_task.forward_record[26]$_DFFE_PP_/D
input    write_record_old[27]        u_task.forward_record[27]$_DFFE_PP_/D
input    write_record_old[28]        u_task.forward_record[28]$_DFFE_PP_/D
input    write_record_old[29]        u_task.forward_record[29]$_DFFE_PP_/D
input    write_record_old[30]        u_task.forward_record[30]$_DFFE_PP_/D
input    write_record_old[31]        u_task.forward_record[31]$_DFFE_PP_/D
input    write_record_old[32]        u_task.forward_record[32]$_DFFE_PP_/D
input    write_record_old[33]        u_task.forward_record[33]$_DFFE_PP_/D
input    write_record_old[34]        u_task.forward_record[34]$_DFFE_PP_/D
input    write_record_old[35]        u_task.forward_record[35]$_DFFE_PP_/D
input    write_record_old[36]        u_task.forward_record[36]$_DFFE_PP_/D
input    write_record_old[37]        u_task.forward_record[37]$_DFFE_PP_/D
input    write_record_old[38]        u_task.forward_record[38]$_DFFE_PP_/D
input    write_record_old[39]        u_task.forward_record[39]$_DFFE_PP_/D
input    write_record_old[40]        u_task.forward_record[40]$_DFFE_PP_/D
input    write_record_old[41]        u_task.forward_record[41]$_DFFE_PP_/D
input    write_record_old[42]        u_task.forward_record[42]$_DFFE_PP_/D
input    write_record_old[43]        u_task.forward_record[43]$_DFFE_PP_/D
input    write_record_old[44]        u_task.forward_record[44]$_DFFE_PP_/D
input    write_record_old[45]        u_task.forward_record[45]$_DFFE_PP_/D
input    write_record_old[46]        u_task.forward_record[46]$_DFFE_PP_/D
input    write_record_old[47]        u_task.forward_record[47]$_DFFE_PP_/D
input    write_record_old[48]        u_task.forward_record[48]$_DFFE_PP_/D
input    write_record_old[49]        u_task.forward_record[49]$_DFFE_PP_/D
input    write_record_old[50]        u_task.forward_record[50]$_DFFE_PP_/D
input    write_record_old[51]        u_task.forward_record[51]$_DFFE_PP_/D
input    write_record_old[52]        u_task.forward_record[52]$_DFFE_PP_/D
input    write_record_old[53]        u_task.forward_record[53]$_DFFE_PP_/D
input    write_record_old[54]        u_task.forward_record[54]$_DFFE_PP_/D
input    write_record_old[55]        u_task.forward_record[55]$_DFFE_PP_/D
input    write_record_old[56]        u_task.forward_record[56]$_DFFE_PP_/D
input    write_record_old[57]        u_task.forward_record[57]$_DFFE_PP_/D
input    write_record_old[58]        u_task.forward_record[58]$_DFFE_PP_/D
input    write_record_old[59]        u_task.forward_record[59]$_DFFE_PP_/D
input    write_record_old[60]        u_task.forward_record[60]$_DFFE_PP_/D
input    write_record_old[61]        u_task.forward_record[61]$_DFFE_PP_/D
input    write_record_old[62]        u_task.forward_record[62]$_DFFE_PP_/D
input    write_record_old[63]        u_task.forward_record[63]$_DFFE_PP_/D
output   result_writeback            u_task.result_writeback$_SDFF_PP0_/D
loads    write_record[0]             u_task.forward_record[0]$_DFFE_PP_/D
loads    write_record[1]             u_task.forward_record[1]$_DFFE_PP_/D
loads    write_record[2]             u_task.forward_record[2]$_DFFE_PP_/D
loads    write_record[3]             u_task.forward_record[3]$_DFFE_PP_/D
loads    write_record[4]             u_task.forward_record[4]$_DFFE_PP_/D
loads    write_record[5]             u_task.forward_record[5]$_DFFE_PP_/D
loads    write_record[6]             u_task.forward_record[6]$_DFFE_PP_/D
loads    write_record[7]             u_task.forward_record[7]$_DFFE_PP_/D
loads    write_record[8]             u_task.forward_record[8]$_DFFE_PP_/D
loads    write_record[9]             u_task.forward_record[9]$_DFFE_PP_/D
loads    write_record[10]            u_task.forward_record[10]$_DFFE_PP_/D
loads    write_record[11]            u_task.forward_record[11]$_DFFE_PP_/D
loads    write_record[12]            u_task.forward_record[12]$_DFFE_PP_/D
loads    write_record[13]            u_task.forward_record[13]$_DFFE_PP_/D
loads    write_record[14]            u_task.forward_record[14]$_DFFE_PP_/D
loads    write_record[15]            u_task.forward_record[15]$_DFFE_PP_/D
loads    write_record[16]            u_task.forward_record[16]$_DFFE_PP_/D
loads    write_record[17]            u_task.forward_record[17]$_DFFE_PP_/D
loads    write_record[18]            u_task.forward_record[18]$_DFFE_PP_/D
loads    write_record[19]            u_task.forward_record[19]$_DFFE_PP_/D
loads    write_record[20]            u_task.forward_record[20]$_DFFE_PP_/D
loads    write_record[21]            u_task.forward_record[21]$_DFFE_PP_/D
loads    write_record[22]            u_task.forward_record[22]$_DFFE_PP_/D
loads    write_record[23]            u_task.forward_record[23]$_DFFE_PP_/D
loads    write_record[24]            u_task.forward_record[24]$_DFFE_PP_/D
loads    write_record[25]            u_task.forward_record[25]$_DFFE_PP_/D
loads    write_record[26]            u_task.forward_record[26]$_DFFE_PP_/D
loads    write_record[27]            u_task.forward_record[27]$_DFFE_PP_/D
loads    write_record[28]            u_task.forward_record[28]$_DFFE_PP_/D
loads    write_record[29]            u_task.forward_record[29]$_DFFE_PP_/D
loads    write_record[30]            u_task.forward_record[30]$_DFFE_PP_/D
loads    write_record[31]            u_task.forward_record[31]$_DFFE_PP_/D
loads    write_record[32]            u_task.forward_record[32]$_DFFE_PP_/D
loads    write_record[33]            u_task.forward_record[33]$_DFFE_PP_/D
loads    write_record[34]            u_task.forward_record[34]$_DFFE_PP_/D
loads    write_record[35]            u_task.forward_record[35]$_DFFE_PP_/D
loads    write_record[36]            u_task.forward_record[36]$_DFFE_PP_/D
loads    write_record[37]            u_task.forward_record[37]$_DFFE_PP_/D
loads    write_record[38]            u_task.forward_record[38]$_DFFE_PP_/D
loads    write_record[39]            u_task.forward_record[39]$_DFFE_PP_/D
loads    write_record[40]            u_task.forward_record[40]$_DFFE_PP_/D
loads    write_record[41]            u_task.forward_record[41]$_DFFE_PP_/D
loads    write_record[42]            u_task.forward_record[42]$_DFFE_PP_/D
loads    write_record[43]            u_task.forward_record[43]$_DFFE_PP_/D
loads    write_record[44]            u_task.forward_record[44]$_DFFE_PP_/D
loads    write_record[45]            u_task.forward_record[45]$_DFFE_PP_/D
loads    write_record[46]            u_task.forward_record[46]$_DFFE_PP_/D
loads    write_record[47]            u_task.forward_record[47]$_DFFE_PP_/D
loads    write_record[48]            u_task.forward_record[48]$_DFFE_PP_/D
loads    write_record[49]            u_task.forward_record[49]$_DFFE_PP_/D
loads    write_record[50]            u_task.forward_record[50]$_DFFE_PP_/D
loads    write_record[51]            u_task.forward_record[51]$_DFFE_PP_/D
loads    write_record[52]            u_task.forward_record[52]$_DFFE_PP_/D
loads    write_record[53]            u_task.forward_record[53]$_DFFE_PP_/D
loads    write_record[54]            u_task.forward_record[54]$_DFFE_PP_/D
loads    write_record[55]            u_task.forward_record[55]$_DFFE_PP_/D
loads    write_record[56]            u_task.forward_record[56]$_DFFE_PP_/D
loads    write_record[57]            u_task.forward_record[57]$_DFFE_PP_/D
loads    write_record[58]            u_task.forward_record[58]$_DFFE_PP_/D
loads    write_record[59]            u_task.forward_record[59]$_DFFE_PP_/D
loads    write_record[60]            u_task.forward_record[60]$_DFFE_PP_/D
loads    write_record[61]            u_task.forward_record[61]$_DFFE_PP_/D
loads    write_record[62]            u_task.forward_record[62]$_DFFE_PP_/D
loads    write_record[63]            u_task.forward_record[63]$_DFFE_PP_/D

# Registers of the patch, in the chain in front of result_writeback
register u_task.end_seen      end_seen_next          end_seen_n           u_task.result_writeback$_SDFF_PP0_
register u_task.end_error     end_error_next         end_error_n          u_task.result_writeback$_SDFF_PP0_
register u_task.restore_armed restore_armed_next     restore_armed_n      u_task.result_writeback$_SDFF_PP0_
register u_task.restore_killed restore_killed_next    restore_killed_n     u_task.result_writeback$_SDFF_PP0_
register u_task.restore_active restore_active_next    restore_active_n     u_task.result_writeback$_SDFF_PP0_
