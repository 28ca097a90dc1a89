{
 "added": ["u_regs\\.u_events\\.events_word\\[\\d+\\]\\$.*", "u_regs\\.u_events\\.u_count_gate\\.u_icg"],
 "count_added": 33,
 "removed": [],
 "changed_registers": ["u_regs\\.read_stage_q\\[\\d+\\]\\$.*"],
 "count_changed_registers": 32,
 "changed_outputs": []
}
