{
 "address_qn": {"width": 5, "register": "u_reg_if\\.hold_address\\[{bit}\\]\\$.*", "pin": "QN", "role": "read"},
 "events_qn": {"width": 32, "register": "u_regs\\.u_events\\.events_word\\[{bit}\\]\\$.*", "pin": "QN", "role": "read"},
 "word_old": {"width": 32, "register": "u_regs\\.read_stage_q\\[{bit}\\]\\$.*", "pin": "D", "role": "old"},
 "word_new": {"width": 32, "register": "u_regs\\.read_stage_q\\[{bit}\\]\\$.*", "pin": "D", "role": "drive"}
}
