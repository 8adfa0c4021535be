// One vector-memory bank: its arbiter, read-modify-write state and SRAM.
// Each cycle a round-robin pointer picks a leader among the lane heads and
// the DMA engine, and the grant drives the SRAM pins in the same cycle. Lane
// reads of the leader's row share its access, and a lane write to the other
// half of the row joins the leader's write to make one full-row write. A lone
// lane write reads the row first and writes the merged row in the next
// cycle, during which the bank takes no other request.
module vpu_vmem_bank (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic [3:0]          lane_select,
  input  logic [3:0]          lane_write,
  input  logic [3:0]          lane_half,
  input  logic [3:0][7:0]     lane_row,
  input  logic [3:0][31:0]    lane_data,
  input  logic [3:0][3:0]     lane_row_match,
  output logic [3:0]          lane_grant,

  input  logic                dma_request,
  input  logic                dma_write,
  input  logic [7:0]          dma_row,
  input  logic [63:0]         dma_data,
  output logic                dma_grant,

  output logic [63:0]         read_data
);

  logic [3:0]       lane_request;
  logic [4:0]       request;
  logic [4:0]       priority_mask;
  logic [4:0]       masked_request;
  logic [4:0]       first_masked;
  logic [4:0]       first_any;
  logic [4:0]       leader;
  logic [3:0]       lane_leader;
  logic [3:0][3:0]  write_candidate;
  logic [3:0][3:0]  write_partner;
  logic [3:0][3:0]  joins_leader;
  logic [3:0]       has_partner;
  logic             lane_leader_write;
  logic             full_row_write;
  logic             rmw_start;
  logic             rmw_busy;
  logic             rmw_half;
  logic [7:0]       rmw_row;
  logic [31:0]      rmw_data;
  logic             rmw_clk;
  logic [7:0]       leader_row;
  logic [31:0]      low_data;
  logic [31:0]      high_data;
  logic             sram_enable;
  logic             sram_write;
  logic [7:0]       sram_address;
  logic [63:0]      sram_write_data;

  // Requests
  // The bank takes nothing in the write cycle of a read-modify-write.
  for (genvar l = 0; l < 4; l++) begin : g_request
    assign lane_request[l] = lane_select[l] & !rmw_busy;
  end

  assign request = {dma_request & !rmw_busy, lane_request};

  // Leader
  assign masked_request = request & priority_mask;

  always_comb begin
    first_masked = '0;
    first_any = '0;
    for (int r = 4; r >= 0; r--) begin
      if (masked_request[r]) begin
        first_masked = 5'(1) << r;
      end
      if (request[r]) begin
        first_any = 5'(1) << r;
      end
    end
  end

  assign leader = (|masked_request) ? first_masked : first_any;
  assign lane_leader = leader[3:0];
  assign dma_grant = leader[4];

  // The pointer gives the requesters after the last leader priority.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_mask <= '1;
    end else if (|request) begin
      priority_mask <= ~((leader << 1) - 5'd1);
    end
  end

  // Merge candidates
  // joins_leader[j][i] is set when lane j shares lane i's access. Of two
  // lanes that offer the same half of the leader's row, only the lower one
  // joins.
  for (genvar i = 0; i < 4; i++) begin : g_leader
    for (genvar j = 0; j < 4; j++) begin : g_other
      if (i == j) begin : g_same
        assign write_candidate[i][j] = 1'b0;
        assign joins_leader[j][i] = 1'b0;
      end else begin : g_pair
        assign write_candidate[i][j] = lane_request[j] & lane_write[i] & lane_write[j]
                                       & lane_row_match[i][j] & (lane_half[i] != lane_half[j]);
        assign joins_leader[j][i] = (lane_request[j] & !lane_write[i] & !lane_write[j] & lane_row_match[i][j])
                                    | write_partner[i][j];
      end
    end

    assign write_partner[i] = write_candidate[i] & (~write_candidate[i] + 4'd1);
    assign has_partner[i] = |write_candidate[i];
  end

  // Grants
  for (genvar j = 0; j < 4; j++) begin : g_grant
    assign lane_grant[j] = lane_leader[j] | (|(lane_leader & joins_leader[j]));
  end

  assign lane_leader_write = |(lane_leader & lane_write);
  assign full_row_write = |(lane_leader & lane_write & has_partner);
  assign rmw_start = lane_leader_write & !full_row_write;

  // Row and write data
  always_comb begin
    leader_row = '0;
    low_data = '0;
    high_data = '0;
    for (int l = 0; l < 4; l++) begin
      leader_row = leader_row | ({8{lane_leader[l]}} & lane_row[l]);
      low_data = low_data | ({32{lane_grant[l] & lane_write[l] & !lane_half[l]}} & lane_data[l]);
      high_data = high_data | ({32{lane_grant[l] & lane_write[l] & lane_half[l]}} & lane_data[l]);
    end
    leader_row = leader_row | ({8{leader[4]}} & dma_row);
  end

  // Read-modify-write state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rmw_busy <= 1'b0;
    end else begin
      rmw_busy <= rmw_start;
    end
  end

  vpu_clock_gate u_rmw_gate (
    .clk        (clk),
    .enable     (rmw_start),
    .test_enable(scan_en),
    .gated_clk  (rmw_clk)
  );

  always_ff @(posedge rmw_clk) begin
    rmw_row <= leader_row;
    rmw_half <= |(lane_leader & lane_half);
    rmw_data <= low_data | high_data;
  end

  // SRAM pins
  // In the write cycle of a read-modify-write the other half comes straight
  // from the SRAM output, which is valid 240 ps after the clock.
  assign sram_enable = rmw_busy | (|request);
  assign sram_write = rmw_busy | (leader[4] & dma_write) | full_row_write;
  assign sram_address = rmw_busy ? rmw_row : leader_row;

  always_comb begin
    if (rmw_busy) begin
      sram_write_data = rmw_half ? {rmw_data, read_data[31:0]} : {read_data[63:32], rmw_data};
    end else if (leader[4]) begin
      sram_write_data = dma_data;
    end else begin
      sram_write_data = {high_data, low_data};
    end
  end

  vpu_sram_256x64 u_sram (
    .clk       (clk),
    .enable    (sram_enable),
    .write     (sram_write),
    .address   (sram_address),
    .write_data(sram_write_data),
    .read_data (read_data)
  );

endmodule
