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
lane_key_n[0]           qn   u_port_filter.g_stage[2].g_stage_lane[0].lane_value[37]$_DFF_P_
lane_key_n[1]           qn   u_port_filter.g_stage[2].g_stage_lane[0].lane_value[38]$_DFF_P_
lane_key_n[2]           qn   u_port_filter.g_stage[2].g_stage_lane[1].lane_value[37]$_DFF_P_
lane_key_n[3]           qn   u_port_filter.g_stage[2].g_stage_lane[1].lane_value[38]$_DFF_P_
lane_key_n[4]           qn   u_port_filter.g_stage[2].g_stage_lane[2].lane_value[37]$_DFF_P_
lane_key_n[5]           qn   u_port_filter.g_stage[2].g_stage_lane[2].lane_value[38]$_DFF_P_
lane_key_n[6]           qn   u_port_filter.g_stage[2].g_stage_lane[3].lane_value[37]$_DFF_P_
lane_key_n[7]           qn   u_port_filter.g_stage[2].g_stage_lane[3].lane_value[38]$_DFF_P_
frozen_keep[3:0]        d    u_port_filter.pf_lane_keep[*]$_SDFF_PP0_
keep[3:0]               d    u_port_filter.pf_lane_keep[*]$_SDFF_PP0_
test_mode               port test_mode
core_rst_n              port core_rst_n
reset_stage_n           qn   u_core_reset_sync.stage3$_DFF_P_
pf_valid_n              qn   u_port_filter.g_stage[3].control_value[9]$_SDFF_PP0_
key_lost_n              qn   u_port_filter.key_lost$_SDFF_PP0_
frozen_lost             d    u_reassembly.s1_lost$_SDFF_PP0_
lost                    d    u_reassembly.s1_lost$_SDFF_PP0_
