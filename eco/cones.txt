# registers whose next state the patch adds or changes, as the patched netlist names them
# fetch slots: the outstanding flags and the known flag of the held response
u_miss_tracker.u_fetch_slots.outstanding[*]$*
u_miss_tracker.u_fetch_slots.response_known$*
# error log: the stray response event, the widened cause, the log fields, which a stray now loads too, and the count
u_reg_core.event_stray$*
u_reg_core.event_stray_id[*]$*
u_reg_core.error_cause[*]$*
u_reg_core.error_queue[*]$*
u_reg_core.error_sid[*]$*
u_reg_core.error_ssid[*]$*
u_reg_core.error_valid$*
u_reg_core.error_lost$*
u_reg_core.error_count[*]$*
# read data of ERR_LOG0, whose bit 7 is now CAUSE[3]
u_reg_core.access_rdata[7]$*
