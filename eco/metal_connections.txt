# Each port of the delta module and the base object that it joins: the Q or D net of a
# register, the D pin that an output takes over, or an input port after its buffer.
req_sync        q      u_ahb.u_rx.u_req_sync.sync_stage2_q
rx_state[0]     q      u_ahb.u_rx.state_q[0]
rx_state[1]     q      u_ahb.u_rx.state_q[1]
cmd_write       q      u_ahb.u_h.cmd_write
cmd_addr[*]     q      u_ahb.u_h.cmd_addr[*]
count_next[*]   d      u_ctl.format_count[*]
count_d[*]      drive  u_ctl.format_count[*]
hsel            port   ahb_hsel
hready          port   ahb_hready
htrans_1        port   ahb_htrans[1]
hwrite          port   ahb_hwrite
haddr[*]        port   ahb_haddr[*]
h_state[*]      q      u_ahb.u_h.state_q[*]
rdata_next[*]   d      u_ahb.u_h.ahb_hrdata[*]
rdata_d[*]      drive  u_ahb.u_h.ahb_hrdata[*]
