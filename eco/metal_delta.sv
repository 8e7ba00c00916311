// Logic that Revision 1.3 adds in front of the base registers whose next state changes.
module ubr_metal_delta (
  // FORMAT_COUNT CLEAR
  input  logic        req_sync,
  input  logic [1:0]  rx_state,
  input  logic        cmd_write,
  input  logic [13:0] cmd_addr,
  input  logic [15:0] count_next,
  output logic [15:0] count_d,

  // ID READ
  input  logic        hsel,
  input  logic        hready,
  input  logic        htrans_1,
  input  logic        hwrite,
  input  logic [15:2] haddr,
  input  logic [2:0]  h_state,
  input  logic [1:0]  rdata_next,
  output logic [1:0]  rdata_d
);

  // An rx register write executes while the request is seen in R_IDLE or R_WAIT. A write to
  // FORMAT_COUNT never waits for an update, so the wait term drops out here.
  logic clear;

  assign clear = req_sync && !rx_state[1] && cmd_write && cmd_addr == 14'd11;
  assign count_d = clear ? 16'd0 : count_next;

  // A local read of word 0 is accepted in H_IDLE or H_ERROR_SECOND, and such a read is never
  // an address error.
  logic id_read;

  assign id_read = !h_state[2] && !h_state[0] && hsel && hready && htrans_1 && !hwrite
                && haddr == 14'd0;
  assign rdata_d = {rdata_next[1] || id_read, rdata_next[0] && !id_read};

endmodule
