{
 "sources": {
  "a0": "u_cfg_port.hold_addr[0]",
  "a1": "u_cfg_port.hold_addr[1]",
  "a2": "u_cfg_port.hold_addr[2]",
  "a3": "u_cfg_port.hold_addr[3]",
  "a4": "u_cfg_port.hold_addr[4]",
  "a5": "u_cfg_port.hold_addr[5]",
  "a6": "u_cfg_port.hold_addr[6]",
  "a7": "u_cfg_port.hold_addr[7]",
  "a8": "u_cfg_port.hold_addr[8]",
  "a9": "u_cfg_port.hold_addr[9]",
  "we": "u_cfg_port.hold_we",
  "idle0": "u_regs.access_state[0]",
  "idle1": "u_regs.access_state[1]",
  "request": "u_cfg_port.u_request_sync.q",
  "ack": "u_cfg_port.ack_level"
 },
 "functions": {
  "read_load": "~idle0 & ~idle1 & request & ~ack & ~we",
  "read_load_low": "~(~idle0 & ~idle1 & request & ~ack & ~we)",
  "status_low": "~(~a9 & ~a8 & ~a7 & ~a6 & ~a5 & ~a4 & ~a3 & ~a2 & ~a1 & a0)",
  "id_select": "~a9 & ~a8 & ~a7 & ~a6 & ~a5 & ~a4 & ~a3 & ~a2 & ~a1 & ~a0"
 },
 "nets": {
  "read_data_0": "u_regs.acc_rdata[0]/D",
  "read_data_1": "u_regs.acc_rdata[1]/D",
  "read_data_5": "u_regs.acc_rdata[5]/D",
  "row_error_event": "u_regs.row_error_event/Q",
  "index_error_event": "u_regs.index_error_event/Q",
  "incomplete_event_0": "u_regs.incomplete_events[0]/Q",
  "incomplete_event_1": "u_regs.incomplete_events[1]/Q",
  "incomplete_event_2": "u_regs.incomplete_events[2]/Q",
  "dropped_event": "u_regs.dropped_event/Q",
  "counter_clear": "u_regs.dp_clear/Q",
  "core_reset": "u_regs.row_error_count[0]/RESET_B"
 }
}