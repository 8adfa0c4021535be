module vpu_lane
  import vpu_pkg::*;
(
  input  logic                vclk,
  input  logic                vrst_n,

  // Broadcast
  input  logic                bcast_valid,
  input  logic [BCAST_W-1:0]  bcast_op,
  output logic                bcast_credit,

  // Status
  output logic                lstat_result_valid,
  output logic [1:0]          lstat_result_thread,
  output logic [31:0]         lstat_result_data,
  output logic [3:0]          lstat_mem_done,

  // Vector memory
  output logic                mreq_valid,
  output logic                mreq_write,
  output logic [13:2]         mreq_addr,
  output logic [31:0]         mreq_data,
  output logic [MTAG_W-1:0]   mreq_tag,
  input  logic                mreq_credit,
  input  logic                mrsp_valid,
  input  logic                mrsp_write,
  input  logic [31:0]         mrsp_data,
  input  logic [MTAG_W-1:0]   mrsp_tag,

  // Spare
  input  logic [3:0]          lcfg_spare,
  output logic [3:0]          lstat_spare,

  // Scan
  input  logic                scan_en,
  input  logic [7:0]          scan_in,
  output logic [7:0]          scan_out
);

endmodule
