module vpu_vmem
  import vpu_pkg::*;
(
  input  logic                vclk,
  input  logic                vrst_n,

  // Lane 0 to 3 requests and responses
  input  logic                mreq0_valid,
  input  logic                mreq0_write,
  input  logic [13:2]         mreq0_addr,
  input  logic [31:0]         mreq0_data,
  input  logic [MTAG_W-1:0]   mreq0_tag,
  output logic                mreq0_credit,
  output logic                mrsp0_valid,
  output logic                mrsp0_write,
  output logic [31:0]         mrsp0_data,
  output logic [MTAG_W-1:0]   mrsp0_tag,

  input  logic                mreq1_valid,
  input  logic                mreq1_write,
  input  logic [13:2]         mreq1_addr,
  input  logic [31:0]         mreq1_data,
  input  logic [MTAG_W-1:0]   mreq1_tag,
  output logic                mreq1_credit,
  output logic                mrsp1_valid,
  output logic                mrsp1_write,
  output logic [31:0]         mrsp1_data,
  output logic [MTAG_W-1:0]   mrsp1_tag,

  input  logic                mreq2_valid,
  input  logic                mreq2_write,
  input  logic [13:2]         mreq2_addr,
  input  logic [31:0]         mreq2_data,
  input  logic [MTAG_W-1:0]   mreq2_tag,
  output logic                mreq2_credit,
  output logic                mrsp2_valid,
  output logic                mrsp2_write,
  output logic [31:0]         mrsp2_data,
  output logic [MTAG_W-1:0]   mrsp2_tag,

  input  logic                mreq3_valid,
  input  logic                mreq3_write,
  input  logic [13:2]         mreq3_addr,
  input  logic [31:0]         mreq3_data,
  input  logic [MTAG_W-1:0]   mreq3_tag,
  output logic                mreq3_credit,
  output logic                mrsp3_valid,
  output logic                mrsp3_write,
  output logic [31:0]         mrsp3_data,
  output logic [MTAG_W-1:0]   mrsp3_tag,

  // DMA
  input  logic                dma_cmd_valid,
  input  logic [1:0]          dma_cmd_thread,
  input  logic                dma_cmd_write,
  input  logic [39:4]         dma_cmd_l2_addr,
  input  logic [13:4]         dma_cmd_vmem_addr,
  input  logic [10:0]         dma_cmd_beats,
  output logic [3:0]          dma_done,

  // Configuration and status
  input  logic [3:0]          vcfg_l2_credits,
  input  logic [3:0]          vcfg_spare,
  output logic [3:0]          vstat_spare,

  // L2
  output logic                l2_req_valid,
  output logic                l2_req_write,
  output logic [39:4]         l2_req_addr,
  output logic [127:0]        l2_req_data,
  output logic [5:0]          l2_req_tag,
  input  logic                l2_credit,
  input  logic                l2_rsp_valid,
  output logic                l2_rsp_ready,
  input  logic [127:0]        l2_rsp_data,
  input  logic [5:0]          l2_rsp_tag,

  // Scan
  input  logic                scan_en,
  input  logic [7:0]          scan_in,
  output logic [7:0]          scan_out
);

endmodule
