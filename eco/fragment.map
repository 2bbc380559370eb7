# port of eco/fragment.sv, kind, register or port; * stands for the port's bit index
# qn: register output, frozen or new; d: data input of a frozen register (an output rewires it)
access_addr_n[11:0]     qn   u_regs.u_apb_bridge.access_addr[*]$_DFF_P_
core_ready_n            qn   u_regs.core_ready$_SDFFE_PP0N_
request_sync_n          qn   u_regs.u_request_sync.q$_DFF_P_
busy_n                  qn   u_regs.busy$_SDFFE_PP0P_
acknowledge_n           qn   u_regs.acknowledge$_SDFFE_PP0P_
key_valid_n[1:0]        qn   u_regs.cfg_key_valid[*]$_SDFFE_PP1P_
key_drop_count_n[31:0]  qn   u_regs.g_counter[21].u_counter.count[*]$_SDFFE_PP0P_
frozen_rdata[31:0]      d    u_regs.hold_rdata[*]$_DFFE_PP_
frozen_error            d    u_regs.hold_error$_DFFE_PP_
rdata[31:0]             d    u_regs.hold_rdata[*]$_DFFE_PP_
error                   d    u_regs.hold_error$_DFFE_PP_
test_mode               port test_mode
core_rst_n              port core_rst_n
reset_stage_n           qn   u_core_reset_sync.stage3$_DFF_P_
key_drop_n[3:0]         qn   u_port_filter.pf_lane_key_drop[*]$_SDFF_PP0_
frozen_keep_next[3:0]   d    u_reassembly.s1_keep[*]$_SDFF_PP0_
keep_next[3:0]          d    u_reassembly.s1_keep[*]$_SDFF_PP0_
lane_key_drop_n[3:0]    qn   u_reassembly.s1_key_drop[*]$_SDFF_PP0_
lane_lf_n[3:0]          qn   u_reassembly.s1_lf[*]$_DFF_P_
lane_eq_n[47:0]         qn   u_reassembly.s1_eq[*]$_DFF_P_
lane_xeq_n[15:0]        qn   u_reassembly.s1_xeq[*]$_DFF_P_
match_old_n[11:0]       qn   u_reassembly.u_context_table.match_old[*]$_SDFF_PP0_
match_new_any_n[3:0]    qn   u_reassembly.u_context_table.match_new_any[*]$_SDFF_PP0_
frozen_multi[3:0]       d    u_reassembly.u_context_table.a_multi[*]$_DFF_P_
multi[3:0]              d    u_reassembly.u_context_table.a_multi[*]$_DFF_P_
frozen_no_context[3:0]  d    u_reassembly.u_context_table.lane_no_context[*]$_SDFF_PP0_
no_context[3:0]         d    u_reassembly.u_context_table.lane_no_context[*]$_SDFF_PP0_
admit_key_drop_n[3:0]   qn   u_reassembly.u_context_table.a_key_drop[*]$_SDFF_PP0_
admit_multi_n[3:0]      qn   u_reassembly.u_context_table.a_multi[*]$_DFF_P_
admit_hit_n[3:0]        qn   u_reassembly.u_context_table.lane_join[*]$_SDFF_PP0_
frozen_frag_drop[3:0]   d    u_reassembly.dropped_frag[*]$_SDFF_PP0_
frag_drop[3:0]          d    u_reassembly.dropped_frag[*]$_SDFF_PP0_
