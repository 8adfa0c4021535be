// Request queue of one lane in the vector memory.
// Requests land in a port flop. The oldest request waits in a head register
// and the younger ones in a seven-entry circular store, so the queue holds
// eight. When the head register is empty the port flop itself is the head,
// so a request can be granted in the cycle after it arrives. Every grant
// frees one entry and returns one credit to the lane.
module vpu_vmem_queue
  import vpu_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                req_valid,
  input  logic                req_write,
  input  logic [13:2]         req_addr,
  input  logic [31:0]         req_data,
  input  logic [MTAG_W-1:0]   req_tag,
  output logic                req_credit,

  output logic [7:0]          head_bank_select,
  output logic                head_write,
  output logic [13:2]         head_addr,
  output logic [31:0]         head_data,
  output logic [MTAG_W-1:0]   head_tag,
  input  logic                head_grant
);

  localparam int ENTRY_W = 1 + 12 + 32 + MTAG_W;
  localparam int STORE_DEPTH = MREQ_QUEUE_DEPTH - 1;

  logic                   port_valid;
  logic [ENTRY_W-1:0]     port_entry;
  logic                   head_held;
  logic [ENTRY_W-1:0]     held_entry;
  logic [7:0]             held_bank_select;
  logic [ENTRY_W-1:0]     held_next;
  logic [7:0]             port_bank_select;
  logic                   held_clk;
  logic                   held_load;
  logic [STORE_DEPTH-1:0] write_select;
  logic [STORE_DEPTH-1:0] read_select;
  logic [2:0]             stored_count;
  logic                   store_empty;
  logic                   store_write;
  logic                   store_read;
  logic [ENTRY_W-1:0]     stored_head;
  logic [ENTRY_W-1:0]     entry_value [STORE_DEPTH];
  logic [ENTRY_W-1:0]     head_entry;

  // Port flops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= req_valid;
    end
  end

  always_ff @(posedge clk) begin
    port_entry <= {req_write, req_addr, req_data, req_tag};
  end

  // Store
  // A request behind a held head is always written. If the head leaves
  // while the store is empty, the port request moves to the head register
  // instead and the read pointer steps past its copy in the same cycle.
  assign store_empty = (stored_count == 3'd0);
  assign store_write = port_valid & head_held;
  assign store_read = head_held & head_grant & (port_valid | !store_empty);

  for (genvar i = 0; i < STORE_DEPTH; i++) begin : g_entry
    logic               entry_clk;
    logic [ENTRY_W-1:0] entry_q;

    vpu_clock_gate u_gate (
      .clk        (clk),
      .enable     (store_write & write_select[i]),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= port_entry;
    end

    assign entry_value[i] = entry_q;
  end

  always_comb begin
    stored_head = '0;
    for (int i = 0; i < STORE_DEPTH; i++) begin
      stored_head = stored_head | ({ENTRY_W{read_select[i]}} & entry_value[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_select <= STORE_DEPTH'(1);
      read_select <= STORE_DEPTH'(1);
      stored_count <= '0;
    end else begin
      if (store_write) begin
        write_select <= {write_select[STORE_DEPTH-2:0], write_select[STORE_DEPTH-1]};
      end
      if (store_read) begin
        read_select <= {read_select[STORE_DEPTH-2:0], read_select[STORE_DEPTH-1]};
      end
      stored_count <= stored_count + 3'(store_write) - 3'(store_read);
    end
  end

  // Head register
  assign held_load = head_held ? head_grant : port_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_held <= 1'b0;
    end else if (head_held) begin
      head_held <= !head_grant | port_valid | !store_empty;
    end else begin
      head_held <= port_valid & !head_grant;
    end
  end

  vpu_clock_gate u_held_gate (
    .clk        (clk),
    .enable     (held_load),
    .test_enable(scan_en),
    .gated_clk  (held_clk)
  );

  // The head keeps its bank decoded, so that an arbiter sees its request
  // bit behind a single select.
  assign held_next = store_empty ? port_entry : stored_head;

  always_ff @(posedge held_clk) begin
    held_entry <= held_next;
    held_bank_select <= 8'(1) << held_next[MTAG_W+32+1 +: 3];
  end

  assign port_bank_select = port_valid ? 8'(1) << port_entry[MTAG_W+32+1 +: 3] : 8'h00;
  assign head_entry = head_held ? held_entry : port_entry;
  assign head_bank_select = head_held ? held_bank_select : port_bank_select;
  assign {head_write, head_addr, head_data, head_tag} = head_entry;

  // Credit return
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_credit <= 1'b0;
    end else begin
      req_credit <= head_grant;
    end
  end

endmodule
