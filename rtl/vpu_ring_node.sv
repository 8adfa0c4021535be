// Ring node on ring_clk. Packets are a header flit and a payload flit.
// Requests for other nodes and all responses are passed on, requests with
// hops one lower. A request with hops 0 is ours: it is performed through a
// four-phase handshake with the vclk register block and answered with a
// response of the same address. Flits wait in a two-entry input buffer, so
// nothing is dropped while the node is busy.
module vpu_ring_node (
  input  logic        ring_clk,
  input  logic        rst_n,

  // Ring
  input  logic        ring_in_valid,
  output logic        ring_in_ready,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  input  logic        ring_out_ready,
  output logic [15:0] ring_out_data,

  // Handshake with the vclk register block
  output logic        request,
  output logic [9:0]  request_address,
  output logic        request_write,
  output logic [15:0] request_data,
  input  logic        acknowledge,
  input  logic [15:0] read_data
);

  localparam logic [1:0] KIND_READ = 2'd0;
  localparam logic [1:0] KIND_WRITE = 2'd1;
  localparam logic [1:0] KIND_READ_RESPONSE = 2'd2;
  localparam logic [1:0] KIND_WRITE_ACK = 2'd3;

  typedef enum logic [2:0] {
    STATE_HEADER,
    STATE_FORWARD_PAYLOAD,
    STATE_LOCAL_PAYLOAD,
    STATE_REQUEST,
    STATE_RESPONSE_HEADER,
    STATE_RESPONSE_PAYLOAD
  } state_t;

  // A flit that can be handled at once bypasses the input buffer, so passing it on takes one ring_clk cycle
  logic        ready_q;
  logic        head_valid;
  logic [15:0] head_data;
  logic        skid_valid;
  logic [15:0] skid_data;
  logic        accept;
  logic        take;
  logic        flit_valid;
  logic [15:0] flit;
  logic        head_load;
  logic        skid_load;
  logic        skid_valid_next;

  assign ring_in_ready = ready_q && rst_n;
  assign accept = ring_in_valid && ring_in_ready;
  assign flit_valid = head_valid || accept;
  assign flit = head_valid ? head_data : ring_in_data;

  assign head_load = head_valid ? take && (skid_valid || accept) : accept && !take;
  assign skid_load = head_valid && !take && accept;
  assign skid_valid_next = skid_load || (skid_valid && !take);

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      ready_q <= 1'b1;
    end else begin
      head_valid <= head_valid ? !take || skid_valid || accept : accept && !take;
      skid_valid <= skid_valid_next;
      ready_q <= !skid_valid_next;
    end
  end

  // While the skid entry is full, ready is low, so the head refills from it
  always_ff @(posedge ring_clk) begin
    if (skid_load) begin
      skid_data <= ring_in_data;
    end
    if (head_load) begin
      head_data <= skid_valid ? skid_data : ring_in_data;
    end
  end

  // Packet handling
  state_t      state;
  logic        out_valid;
  logic        out_free;
  logic        out_load;
  logic [15:0] out_next;
  logic [1:0]  flit_kind;
  logic [3:0]  flit_hops;
  logic        flit_request;
  logic        flit_local;
  logic        acknowledge_sync;
  logic [15:0] response_data;

  vpu_sync u_acknowledge_sync (
    .clk     (ring_clk),
    .async_in(acknowledge),
    .sync_out(acknowledge_sync)
  );

  assign flit_kind = flit[15:14];
  assign flit_hops = flit[13:10];
  assign flit_request = flit_kind == KIND_READ || flit_kind == KIND_WRITE;
  assign flit_local = flit_request && flit_hops == 4'd0;
  assign out_free = !out_valid || ring_out_ready;

  always_comb begin
    take = 1'b0;
    out_load = 1'b0;
    out_next = flit;
    case (state)
      STATE_HEADER: begin
        if (flit_valid && flit_local) begin
          take = 1'b1;
        end else if (flit_valid && out_free) begin
          take = 1'b1;
          out_load = 1'b1;
          if (flit_request) begin
            out_next = {flit_kind, flit_hops - 4'd1, flit[9:0]};
          end
        end
      end
      STATE_FORWARD_PAYLOAD: begin
        take = flit_valid && out_free;
        out_load = flit_valid && out_free;
      end
      STATE_LOCAL_PAYLOAD: begin
        take = flit_valid;
      end
      STATE_RESPONSE_HEADER: begin
        out_load = out_free;
        out_next = {request_write ? KIND_WRITE_ACK : KIND_READ_RESPONSE, 4'd0, request_address};
      end
      STATE_RESPONSE_PAYLOAD: begin
        out_load = out_free;
        out_next = request_write ? 16'd0 : response_data;
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      state <= STATE_HEADER;
      request <= 1'b0;
    end else begin
      case (state)
        STATE_HEADER: begin
          if (flit_valid && flit_local) begin
            state <= STATE_LOCAL_PAYLOAD;
          end else if (flit_valid && out_free) begin
            state <= STATE_FORWARD_PAYLOAD;
          end
        end
        STATE_FORWARD_PAYLOAD: begin
          if (flit_valid && out_free) begin
            state <= STATE_HEADER;
          end
        end
        STATE_LOCAL_PAYLOAD: begin
          if (flit_valid) begin
            state <= STATE_REQUEST;
          end
        end
        // A new request waits for the acknowledge of the last one to fall, also after a ring reset
        STATE_REQUEST: begin
          if (!request && !acknowledge_sync) begin
            request <= 1'b1;
          end else if (request && acknowledge_sync) begin
            request <= 1'b0;
            state <= STATE_RESPONSE_HEADER;
          end
        end
        STATE_RESPONSE_HEADER: begin
          if (out_free) begin
            state <= STATE_RESPONSE_PAYLOAD;
          end
        end
        STATE_RESPONSE_PAYLOAD: begin
          if (out_free) begin
            state <= STATE_HEADER;
          end
        end
        default: begin
          state <= STATE_HEADER;
        end
      endcase
    end
  end

  // Request fields change only while the request is low
  always_ff @(posedge ring_clk) begin
    if (state == STATE_HEADER && flit_valid && flit_local) begin
      request_write <= flit_kind == KIND_WRITE;
      request_address <= flit[9:0];
    end
    if (state == STATE_LOCAL_PAYLOAD && flit_valid) begin
      request_data <= flit;
    end
    if (state == STATE_REQUEST && request && acknowledge_sync) begin
      response_data <= read_data;
    end
  end

  // Output register
  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= out_load || (out_valid && !ring_out_ready);
    end
  end

  always_ff @(posedge ring_clk) begin
    if (out_load) begin
      ring_out_data <= out_next;
    end
  end

  assign ring_out_valid = out_valid && rst_n;

endmodule
