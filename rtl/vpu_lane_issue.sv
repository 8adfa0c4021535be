// Issue table of one lane. Each broadcast instruction takes an entry that counts its issued and
// retired elements. Each unit's pick of the oldest ready entry, with thread priority from a
// rotating pointer, is made a cycle ahead from registered state, so the select-and-grant cycle
// only fetches the picked element's banks and lets each bank grant one read onto its pins.
module vpu_lane_issue
  import vpu_pkg::*;
#(
  parameter int ENTRIES = ISSUE_ENTRIES,
  parameter int ID_W = $clog2(ENTRIES)
) (
  input  logic                            vclk,
  input  logic                            vrst_n,
  input  logic                            scan_en,

  // Allocation
  input  logic                            alloc_valid,
  input  logic [BCAST_W-1:0]              alloc_op,
  output logic                            entry_freed,
  output logic                            empty_mem_done,
  output logic [1:0]                      empty_mem_thread,

  // Bank reads, and the banks that will be written in the next cycle
  input  logic [LANE_BANKS-1:0]           bank_write,
  input  logic [LANE_BANKS-1:0]           write_next,
  output logic [LANE_BANKS-1:0]           read_enable,
  output logic [LANE_BANKS-1:0][7:0]      read_row,

  // Operand capture, the cycle after each grant
  output logic [2:0][2:0]                 capture,
  output logic [2:0][2:0][2:0]            capture_bank,

  // Scalar operand, loaded into collector register a in the cycle after the last grant
  output logic [2:0]                      load_scalar,
  output logic [2:0][31:0]                stage1_scalar,

  // Dispatch, two cycles after the last grant of an element
  output logic [2:0]                      dispatch_valid,
  output logic [2:0][ID_W-1:0]            dispatch_id,
  output logic [2:0][3:0]                 dispatch_element,
  output logic [2:0][1:0]                 dispatch_thread,
  output logic [2:0][4:0]                 dispatch_func,
  output logic [2:0][4:0]                 dispatch_vd,
  output logic [2:0]                      dispatch_to_core,
  output logic [2:0]                      dispatch_last,
  output logic [2:0]                      dispatch_store,

  // Memory unit room in the next cycle, without and with an issue in this cycle
  input  logic                            load_room_idle,
  input  logic                            store_room_idle,
  input  logic                            load_room_after_load,
  input  logic                            load_room_after_store,
  input  logic                            store_room_after,
  output logic                            mem_issue,
  output logic                            mem_issue_load,

  // Retired elements
  input  logic                            fma_retire,
  input  logic [ID_W-1:0]                 fma_retire_id,
  input  logic                            alu_retire,
  input  logic [ID_W-1:0]                 alu_retire_id,
  input  logic                            load_retire,
  input  logic [ID_W-1:0]                 load_retire_id
);

  localparam int N = ENTRIES;
  localparam int UNITS = 3;
  localparam int OPERANDS = 3;
  localparam int ALU = 0;
  localparam int FMA = 1;
  localparam int MEM = 2;

  typedef struct packed {
    logic [1:0]  thread;
    logic [2:0]  units;
    logic [4:0]  func;
    logic [4:0]  vd;
    logic [4:0]  vs1;
    logic [4:0]  vs2;
    logic [2:0]  reads;
    logic        b_from_a;
    logic        c_from_a;
    logic        c_from_b;
    logic        write;
    logic        to_core;
    logic [4:0]  count;
    logic [31:0] scalar;
  } entry_t;

  // Broadcast fields
  logic [1:0]  op_thread;
  logic [1:0]  op_unit;
  logic [4:0]  op_func;
  logic [4:0]  op_vd;
  logic [4:0]  op_vs1;
  logic [4:0]  op_vs2;
  logic        op_rd_vs1;
  logic        op_rd_vs2;
  logic        op_rd_vd;
  logic        op_wr_vd;
  logic        op_to_core;
  logic [6:0]  op_count;
  logic [43:0] op_scalar;

  assign op_thread = alloc_op[BC_THREAD_LSB +: 2];
  assign op_unit = alloc_op[BC_UNIT_LSB +: 2];
  assign op_func = alloc_op[BC_FUNC_LSB +: 5];
  assign op_vd = alloc_op[BC_VD_LSB +: 5];
  assign op_vs1 = alloc_op[BC_VS1_LSB +: 5];
  assign op_vs2 = alloc_op[BC_VS2_LSB +: 5];
  assign op_rd_vs1 = alloc_op[BC_RD_VS1];
  assign op_rd_vs2 = alloc_op[BC_RD_VS2];
  assign op_rd_vd = alloc_op[BC_RD_VD];
  assign op_wr_vd = alloc_op[BC_WR_VD];
  assign op_to_core = alloc_op[BC_TO_CORE];
  assign op_count = alloc_op[BC_COUNT_LSB +: 7];
  assign op_scalar = alloc_op[BC_SCALAR_LSB +: 44];

  // Entry state
  logic [1:0]   entry_thread [N];
  logic [2:0]   entry_units [N];
  logic [4:0]   entry_func [N];
  logic [4:0]   entry_vd [N];
  logic [4:0]   entry_vs1 [N];
  logic [4:0]   entry_vs2 [N];
  logic [2:0]   entry_reads [N];
  logic [N-1:0] entry_b_from_a;
  logic [N-1:0] entry_c_from_a;
  logic [N-1:0] entry_c_from_b;
  logic [N-1:0] entry_write;
  logic [N-1:0] entry_to_core;
  logic [4:0]   entry_count [N];
  logic [31:0]  entry_scalar [N];
  logic [N-1:0] entry_valid;
  logic [N-1:0] entry_issued;
  logic [4:0]   entry_issued_count [N];
  logic [N-1:0] ready_hold;
  logic [N-1:0] ready_advance;
  logic [4:0]   entry_written [N];
  logic [2:0]   bank_count [N][3];
  logic [N-1:0] entry_older [N];
  logic [N-1:0] entry_dep [N];
  logic [N-1:0] alloc_target;
  logic [N-1:0] alloc_en;

  // New entry
  entry_t       new_entry;
  logic         new_read_a;
  logic [N-1:0] new_older;
  logic [N-1:0] new_dep;

  always_comb begin
    new_read_a = op_rd_vs1 && (op_unit != UNIT_MEM);
    new_entry.thread = op_thread;
    new_entry.units = 3'(1 << op_unit);
    new_entry.func = op_func;
    new_entry.vd = op_vd;
    new_entry.vs1 = op_vs1;
    new_entry.vs2 = op_vs2;
    new_entry.b_from_a = new_read_a && op_rd_vs2 && (op_vs1 == op_vs2);
    new_entry.c_from_a = new_read_a && op_rd_vd && (op_vd == op_vs1);
    new_entry.c_from_b = !new_entry.c_from_a && op_rd_vs2 && op_rd_vd && (op_vd == op_vs2);
    new_entry.reads[0] = new_read_a;
    new_entry.reads[1] = op_rd_vs2 && !new_entry.b_from_a;
    new_entry.reads[2] = op_rd_vd && !new_entry.c_from_a && !new_entry.c_from_b;
    new_entry.write = op_wr_vd;
    new_entry.to_core = op_to_core;
    new_entry.count = op_count[4:0];
    if (op_unit == UNIT_MEM) begin
      new_entry.scalar = {6'd0, op_scalar[43:32], op_scalar[13:0]};
    end else begin
      new_entry.scalar = op_scalar[31:0];
    end
  end

  // Older entries of the same thread, and those whose destination the new entry reads or writes
  always_comb begin
    for (int o = 0; o < N; o++) begin
      new_older[o] = entry_valid[o] && (entry_thread[o] == op_thread);
      new_dep[o] = new_older[o] && entry_write[o]
                   && ((new_read_a && (entry_vd[o] == op_vs1))
                       || (op_rd_vs2 && (entry_vd[o] == op_vs2))
                       || ((op_rd_vd || op_wr_vd) && (entry_vd[o] == op_vd)));
    end
  end

  assign alloc_en = alloc_valid ? alloc_target : '0;

  // Entry payloads, written once at allocation
  for (genvar e = 0; e < N; e++) begin : g_entry
    logic  entry_clk;
    entry_t payload;

    vpu_clock_gate u_gate (
      .clk         (vclk),
      .enable      (alloc_en[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      payload <= new_entry;
    end

    assign entry_thread[e] = payload.thread;
    assign entry_units[e] = payload.units;
    assign entry_func[e] = payload.func;
    assign entry_vd[e] = payload.vd;
    assign entry_vs1[e] = payload.vs1;
    assign entry_vs2[e] = payload.vs2;
    assign entry_reads[e] = payload.reads;
    assign entry_b_from_a[e] = payload.b_from_a;
    assign entry_c_from_a[e] = payload.c_from_a;
    assign entry_c_from_b[e] = payload.c_from_b;
    assign entry_write[e] = payload.write;
    assign entry_to_core[e] = payload.to_core;
    assign entry_count[e] = payload.count;
    assign entry_scalar[e] = payload.scalar;
  end

  // Pair relations: a new entry takes its row, and its column is cleared in every other row
  always_ff @(posedge vclk) begin
    for (int e = 0; e < N; e++) begin
      for (int o = 0; o < N; o++) begin
        if (alloc_en[e]) begin
          entry_older[e][o] <= new_older[o];
          entry_dep[e][o] <= new_dep[o];
        end else if (alloc_en[o]) begin
          entry_older[e][o] <= 1'b0;
          entry_dep[e][o] <= 1'b0;
        end
      end
    end
  end

  // An issue is applied to its entry a cycle late through entry_issued, so that the grant result
  // reaches one flop per entry. The entry's element and readiness follow from that flag.
  logic [4:0]            entry_next [N];
  logic [N-1:0]          entry_ready;
  logic [2:0]            operand_bank [N][3];
  logic [LANE_BANKS-1:0] operand_request [N][3];
  logic [4:0]            operand_register [N][3];
  logic [2:0]            dest_bank [N];
  logic [3:0]            thread_onehot [N];
  logic [N-1:0]          unit_member [UNITS];
  logic [N-1:0]          is_store;

  always_comb begin
    for (int e = 0; e < N; e++) begin
      entry_next[e] = entry_issued_count[e] + {4'd0, entry_issued[e]};
      entry_ready[e] = entry_issued[e] ? ready_advance[e] : ready_hold[e];
      for (int k = 0; k < OPERANDS; k++) begin
        operand_bank[e][k] = bank_count[e][k] + {2'd0, entry_issued[e]};
        for (int b = 0; b < LANE_BANKS; b++) begin
          if (entry_issued[e]) begin
            operand_request[e][k][b] = entry_reads[e][k] && (bank_count[e][k] == 3'((b + LANE_BANKS - 1) % LANE_BANKS));
          end else begin
            operand_request[e][k][b] = entry_reads[e][k] && (bank_count[e][k] == 3'(b));
          end
        end
      end
      operand_register[e][0] = entry_vs1[e];
      operand_register[e][1] = entry_vs2[e];
      operand_register[e][2] = entry_vd[e];
      dest_bank[e] = operand_bank[e][2];
      for (int t = 0; t < THREADS; t++) begin
        thread_onehot[e][t] = entry_thread[e] == 2'(t);
      end
      for (int u = 0; u < UNITS; u++) begin
        unit_member[u][e] = entry_units[e][u];
      end
      is_store[e] = entry_func[e][MEM_STORE_BIT];
    end
  end

  // Thread priority pointer
  logic [3:0] thread_first;
  logic [3:0] thread_first_next;

  assign thread_first_next = {thread_first[2:0], thread_first[3]};

  always_ff @(posedge vclk) begin
    if (!vrst_n) begin
      thread_first <= 4'b0001;
    end else begin
      thread_first <= thread_first_next;
    end
  end

  function automatic logic [3:0] rank_of(input logic [3:0] thread, input logic [3:0] first);
    logic [3:0] result;
    result = '0;
    for (int p = 0; p < THREADS; p++) begin
      for (int k = 0; k < THREADS; k++) begin
        if (first[p] && thread[(p + k) % THREADS]) begin
          result[k] = 1'b1;
        end
      end
    end
    return result;
  endfunction

  function automatic logic rank_before(input logic [3:0] first, input logic [3:0] second);
    logic  result;
    result = 1'b0;
    for (int i = 0; i < THREADS; i++) begin
      for (int j = i + 1; j < THREADS; j++) begin
        result = result | (first[i] && second[j]);
      end
    end
    return result;
  endfunction

  // Readiness. An older entry of the thread blocks element n until it has issued element n, and
  // a producer of one of its registers until it has written element n. Neither count ever falls
  // behind n, so equality with n is the whole test. The older entry's issue count is taken as
  // registered, a cycle behind, which only delays and keeps the counts in step. A ready entry
  // that does not issue stays ready, so the check is made for the element after the one it offers.
  logic [4:0]   probe [N];
  logic [N-1:0] next_open;
  logic [N-1:0] written_open;
  logic [N-1:0] blocked;
  logic [N-1:0] check;

  always_comb begin
    for (int o = 0; o < N; o++) begin
      next_open[o] = entry_issued_count[o] != entry_count[o];
      written_open[o] = entry_written[o] != entry_count[o];
    end
    for (int e = 0; e < N; e++) begin
      probe[e] = entry_next[e] + {4'd0, entry_ready[e]};
      blocked[e] = 1'b0;
      for (int o = 0; o < N; o++) begin
        if (entry_older[e][o]) begin
          if (entry_dep[e][o]) begin
            blocked[e] = blocked[e] | (written_open[o] && (entry_written[o][3:0] == probe[e][3:0]));
          end else begin
            blocked[e] = blocked[e] | (next_open[o] && (entry_issued_count[o][3:0] == probe[e][3:0]));
          end
        end
      end
      check[e] = (probe[e] < entry_count[e]) && !blocked[e];
    end
  end

  // A collector slot holds an element whose reads were not all granted. Its requests are
  // registered, so a retry costs nothing in the grant cycle.
  logic [UNITS-1:0]      slot_busy;
  logic [N-1:0]          slot_select [UNITS];
  logic [LANE_BANKS-1:0] slot_request [UNITS][3];
  logic [7:0]            slot_row [UNITS][3];
  logic [3:0]            slot_thread [UNITS];
  logic [3:0]            slot_rank [UNITS];
  logic                  slot_alu_blocked;

  // Pipeline behind the last grant of an element
  logic [UNITS-1:0] stage1_valid;
  logic [ID_W-1:0]  stage1_id [UNITS];
  logic [3:0]       stage1_element [UNITS];
  logic [2:0]       stage1_fma_bank;

  // Each unit's pick for this cycle, made in the previous one
  logic [N-1:0]     pick [UNITS];
  logic [3:0]       pick_rank [UNITS];
  logic [UNITS-1:0] pick_any;

  // Element of each unit in this cycle, fresh or held
  logic [N-1:0]          select [UNITS];
  logic [UNITS-1:0]      active;
  logic [3:0]            unit_rank [UNITS];
  logic [LANE_BANKS-1:0] fresh_request [UNITS][3];
  logic [7:0]            fresh_row [UNITS][3];
  logic [1:0]            fresh_thread [UNITS];
  logic [UNITS-1:0]      fresh_half;
  logic [4:0]            fresh_register [UNITS][3];
  logic [LANE_BANKS-1:0] wanted [UNITS][3];
  logic [LANE_BANKS-1:0] request [UNITS][3];
  logic [2:0]            pending [UNITS];
  logic [7:0]            request_row [UNITS][3];
  logic [2:0]            source_bank [UNITS][3];
  logic [2:0]            element_dest_bank [UNITS];
  logic [3:0]            element_index [UNITS];
  logic [2:0]            element_alias [UNITS];
  logic [UNITS-1:0]      element_store;
  logic [3:0]            element_thread [UNITS];
  logic [UNITS-1:0]      request_hold;

  always_comb begin
    for (int u = 0; u < UNITS; u++) begin
      select[u] = slot_busy[u] ? slot_select[u] : pick[u];
      active[u] = slot_busy[u] || pick_any[u];
      unit_rank[u] = slot_busy[u] ? slot_rank[u] : pick_rank[u];
      request_hold[u] = (u == ALU) && slot_busy[u] && slot_alu_blocked;
      fresh_thread[u] = '0;
      fresh_half[u] = 1'b0;
      for (int e = 0; e < N; e++) begin
        if (pick[u][e]) begin
          fresh_thread[u] = fresh_thread[u] | entry_thread[e];
          fresh_half[u] = fresh_half[u] | entry_next[e][3];
        end
      end
      for (int k = 0; k < OPERANDS; k++) begin
        fresh_request[u][k] = '0;
        fresh_register[u][k] = '0;
        for (int e = 0; e < N; e++) begin
          if (pick[u][e]) begin
            fresh_request[u][k] = fresh_request[u][k] | operand_request[e][k];
            fresh_register[u][k] = fresh_register[u][k] | operand_register[e][k];
          end
        end
        fresh_row[u][k] = {fresh_thread[u], fresh_register[u][k], fresh_half[u]};
        wanted[u][k] = slot_busy[u] ? slot_request[u][k] : fresh_request[u][k];
        request_row[u][k] = slot_busy[u] ? slot_row[u][k] : fresh_row[u][k];
        pending[u][k] = |wanted[u][k];
        request[u][k] = request_hold[u] ? '0 : wanted[u][k];
      end
      element_dest_bank[u] = '0;
      element_index[u] = '0;
      element_alias[u] = '0;
      element_store[u] = 1'b0;
      element_thread[u] = '0;
      for (int e = 0; e < N; e++) begin
        if (select[u][e]) begin
          element_dest_bank[u] = element_dest_bank[u] | dest_bank[e];
          element_index[u] = element_index[u] | entry_next[e][3:0];
          element_alias[u] = element_alias[u] | {entry_c_from_b[e], entry_c_from_a[e], entry_b_from_a[e]};
          element_store[u] = element_store[u] | is_store[e];
          element_thread[u] = element_thread[u] | thread_onehot[e];
        end
      end
    end
  end

  // Unit order at the banks: thread rank first, then memory, FMA, ALU
  logic [UNITS-1:0] beats [UNITS];

  always_comb begin
    for (int u = 0; u < UNITS; u++) begin
      for (int v = 0; v < UNITS; v++) begin
        beats[u][v] = 1'b0;
        if (u != v) begin
          beats[u][v] = rank_before(unit_rank[u], unit_rank[v]) || ((u > v) && |(unit_rank[u] & unit_rank[v]));
        end
      end
    end
  end

  // Bank grant: one read per bank, none on a bank written this cycle. Within a unit the operand
  // order is fixed, so the operand and row that a unit offers each bank are known before the
  // units are compared.
  logic [LANE_BANKS-1:0] operand_first [UNITS][3];
  logic [LANE_BANKS-1:0] unit_wants [UNITS];
  logic [7:0]            unit_row [UNITS][LANE_BANKS];
  logic [LANE_BANKS-1:0] unit_grant [UNITS];
  logic [2:0]            granted [UNITS];
  logic [UNITS-1:0]      issue;

  always_comb begin
    for (int u = 0; u < UNITS; u++) begin
      for (int b = 0; b < LANE_BANKS; b++) begin
        operand_first[u][0][b] = request[u][0][b];
        operand_first[u][1][b] = request[u][1][b] && !request[u][0][b];
        operand_first[u][2][b] = request[u][2][b] && !request[u][0][b] && !request[u][1][b];
        unit_wants[u][b] = request[u][0][b] || request[u][1][b] || request[u][2][b];
        unit_row[u][b] = '0;
        for (int k = 0; k < OPERANDS; k++) begin
          unit_row[u][b] = unit_row[u][b] | (operand_first[u][k][b] ? request_row[u][k] : 8'd0);
        end
      end
    end
    for (int b = 0; b < LANE_BANKS; b++) begin
      read_enable[b] = 1'b0;
      read_row[b] = '0;
      for (int u = 0; u < UNITS; u++) begin
        unit_grant[u][b] = unit_wants[u][b] && !bank_write[b];
        for (int v = 0; v < UNITS; v++) begin
          if (v != u) begin
            unit_grant[u][b] = unit_grant[u][b] && !(beats[v][u] && unit_wants[v][b]);
          end
        end
        read_enable[b] = read_enable[b] | unit_grant[u][b];
        read_row[b] = read_row[b] | (unit_grant[u][b] ? unit_row[u][b] : 8'd0);
      end
    end
    for (int u = 0; u < UNITS; u++) begin
      for (int k = 0; k < OPERANDS; k++) begin
        granted[u][k] = |(operand_first[u][k] & unit_grant[u]);
      end
      issue[u] = active[u] && ((pending[u] & ~granted[u]) == 3'b000);
    end
  end

  assign mem_issue = issue[MEM];
  assign mem_issue_load = issue[MEM] && !element_store[MEM];

  // Next pick. An element picked now that does not issue stays in its unit's slot, which then
  // overrides the pick, so the pick is made as if every element picked now issues.
  logic [N-1:0]          chosen;
  logic [N-1:0]          offer_hold;
  logic [N-1:0]          offer_advance;
  logic [N-1:0]          offer;
  logic [LANE_BANKS-1:0] read_next [N];
  logic [N-1:0]          write_clash;
  logic                  load_room_after;
  logic [N-1:0]          mem_room;
  logic [3:0]            rank_next [N];
  logic [2:0]            rank_after_next [N];
  logic [N-1:0]          beats_entry [N];
  logic [N-1:0]          candidate [UNITS];
  logic [N-1:0]          pick_next [UNITS];
  logic [3:0]            rank_has [UNITS];
  logic [3:0]            pick_rank_next [UNITS];

  always_comb begin
    load_room_after = element_store[MEM] ? load_room_after_store : load_room_after_load;
    for (int e = 0; e < N; e++) begin
      chosen[e] = select[ALU][e] || select[FMA][e] || select[MEM][e];

      // An ALU element gives way to the FMA write reserved two cycles earlier in its bank
      offer_hold[e] = entry_valid[e] && (check[e] || entry_ready[e])
                      && !(unit_member[ALU][e] && stage1_valid[FMA] && (stage1_fma_bank == dest_bank[e]));
      offer_advance[e] = entry_valid[e] && check[e]
                         && !(unit_member[ALU][e] && stage1_valid[FMA] && (stage1_fma_bank == dest_bank[e] + 3'd1));
      offer[e] = chosen[e] ? offer_advance[e] : offer_hold[e];
      if (active[MEM]) begin
        mem_room[e] = is_store[e] ? store_room_after : load_room_after;
      end else begin
        mem_room[e] = is_store[e] ? store_room_idle : load_room_idle;
      end
      rank_next[e] = rank_of(thread_onehot[e], thread_first_next);
      for (int i = 0; i < THREADS - 1; i++) begin
        rank_after_next[e][i] = |(rank_next[e] >> (i + 1));
      end
      // An element whose read would meet a write waits and lets another entry go first
      read_next[e] = '0;
      for (int k = 0; k < OPERANDS; k++) begin
        if (chosen[e]) begin
          read_next[e] = read_next[e] | {operand_request[e][k][LANE_BANKS-2:0], operand_request[e][k][LANE_BANKS-1]};
        end else begin
          read_next[e] = read_next[e] | operand_request[e][k];
        end
      end
      write_clash[e] = |(read_next[e] & write_next);
      candidate[ALU][e] = offer[e] && unit_member[ALU][e] && !write_clash[e];
      candidate[FMA][e] = offer[e] && unit_member[FMA][e] && !write_clash[e];
      candidate[MEM][e] = offer[e] && unit_member[MEM][e] && !write_clash[e] && mem_room[e];
    end
    for (int e = 0; e < N; e++) begin
      for (int f = 0; f < N; f++) begin
        beats_entry[f][e] = entry_older[e][f] || |(rank_next[f][2:0] & rank_after_next[e]);
      end
    end
    for (int u = 0; u < UNITS; u++) begin
      for (int e = 0; e < N; e++) begin
        pick_next[u][e] = candidate[u][e];
        for (int f = 0; f < N; f++) begin
          pick_next[u][e] = pick_next[u][e] && !(candidate[u][f] && beats_entry[f][e]);
        end
      end
      for (int k = 0; k < THREADS; k++) begin
        rank_has[u][k] = 1'b0;
        for (int e = 0; e < N; e++) begin
          rank_has[u][k] = rank_has[u][k] | (candidate[u][e] && rank_next[e][k]);
        end
      end
      pick_rank_next[u] = '0;
      for (int k = THREADS - 1; k >= 0; k--) begin
        if (rank_has[u][k]) begin
          pick_rank_next[u] = '0;
          pick_rank_next[u][k] = 1'b1;
        end
      end
    end
  end

  // Slot, capture and pipeline registers. Next states of reset flops are kept as nets here and
  // below, so that synthesis applies vrst_n in the last gate before each flop and never deeper,
  // because vrst_n arrives late in the cycle.
  logic [ID_W-1:0]                    select_id [UNITS];
  logic [2:0]                         request_bank [UNITS][3];
  logic [3:0]                         slot_thread_next [UNITS];
  (* keep *) logic [UNITS-1:0][2:0]   capture_next;
  (* keep *) logic [UNITS-1:0]        pick_any_next;
  (* keep *) logic [UNITS-1:0]        slot_busy_next;
  (* keep *) logic                    slot_alu_blocked_next;
  (* keep *) logic [UNITS-1:0]        stage1_valid_next;

  always_comb begin
    for (int u = 0; u < UNITS; u++) begin
      select_id[u] = '0;
      for (int e = 0; e < N; e++) begin
        if (select[u][e]) begin
          select_id[u] = select_id[u] | ID_W'(e);
        end
      end
      for (int k = 0; k < OPERANDS; k++) begin
        request_bank[u][k] = '0;
        for (int b = 0; b < LANE_BANKS; b++) begin
          if (wanted[u][k][b]) begin
            request_bank[u][k] = request_bank[u][k] | 3'(b);
          end
        end
      end
      source_bank[u][0] = request_bank[u][0];
      source_bank[u][1] = element_alias[u][0] ? request_bank[u][0] : request_bank[u][1];
      if (element_alias[u][1]) begin
        source_bank[u][2] = request_bank[u][0];
      end else if (element_alias[u][2]) begin
        source_bank[u][2] = request_bank[u][1];
      end else begin
        source_bank[u][2] = request_bank[u][2];
      end
      capture_next[u] = {granted[u][2] || (granted[u][0] && element_alias[u][1]) || (granted[u][1] && element_alias[u][2]),
                         granted[u][1] || (granted[u][0] && element_alias[u][0]),
                         granted[u][0]};
      slot_thread_next[u] = element_thread[u];
      pick_any_next[u] = |candidate[u];
      slot_busy_next[u] = active[u] && !issue[u];
      stage1_valid_next[u] = issue[u];
    end
    slot_alu_blocked_next = stage1_valid[FMA] && (stage1_fma_bank == element_dest_bank[ALU]);
  end

  always_ff @(posedge vclk) begin
    if (!vrst_n) begin
      pick_any <= '0;
      slot_busy <= '0;
      slot_alu_blocked <= 1'b0;
      capture <= '0;
      stage1_valid <= '0;
    end else begin
      pick_any <= pick_any_next;
      slot_busy <= slot_busy_next;
      slot_alu_blocked <= slot_alu_blocked_next;
      capture <= capture_next;
      stage1_valid <= stage1_valid_next;
    end
  end

  // A pick counts only with pick_any, and a slot only with slot_busy, which are reset
  always_ff @(posedge vclk) begin
    for (int u = 0; u < UNITS; u++) begin
      for (int k = 0; k < OPERANDS; k++) begin
        slot_request[u][k] <= granted[u][k] ? '0 : wanted[u][k];
      end
      pick[u] <= pick_next[u];
      pick_rank[u] <= pick_rank_next[u];
      slot_select[u] <= select[u];
      slot_thread[u] <= slot_thread_next[u];
      slot_rank[u] <= rank_of(slot_thread_next[u], thread_first_next);
      capture_bank[u] <= {source_bank[u][2], source_bank[u][1], source_bank[u][0]};
      stage1_id[u] <= select_id[u];
      stage1_element[u] <= element_index[u];
      for (int k = 0; k < OPERANDS; k++) begin
        slot_row[u][k] <= request_row[u][k];
      end
    end
    stage1_fma_bank <= element_dest_bank[FMA];
  end

  // Dispatch fields, taken from the entry a cycle ahead so that the units start from registers.
  // The entry stays until its last element retires.
  always_comb begin
    for (int u = 0; u < UNITS; u++) begin
      load_scalar[u] = stage1_valid[u] && !entry_reads[stage1_id[u]][0];
      stage1_scalar[u] = entry_scalar[stage1_id[u]];
    end
  end

  always_ff @(posedge vclk) begin
    if (!vrst_n) begin
      dispatch_valid <= '0;
    end else begin
      dispatch_valid <= stage1_valid;
    end
  end

  always_ff @(posedge vclk) begin
    for (int u = 0; u < UNITS; u++) begin
      dispatch_id[u] <= stage1_id[u];
      dispatch_element[u] <= stage1_element[u];
      dispatch_thread[u] <= entry_thread[stage1_id[u]];
      dispatch_func[u] <= entry_func[stage1_id[u]];
      dispatch_vd[u] <= entry_vd[stage1_id[u]];
      dispatch_to_core[u] <= entry_to_core[stage1_id[u]];
      dispatch_last[u] <= ({1'b0, stage1_element[u]} + 5'd1) == entry_count[stage1_id[u]];
      dispatch_store[u] <= entry_func[stage1_id[u]][MEM_STORE_BIT];
    end
  end

  // Element progress
  logic [N-1:0] issued;
  logic [N-1:0] retired;
  logic [N-1:0] store_retire;

  always_comb begin
    for (int e = 0; e < N; e++) begin
      issued[e] = 1'b0;
      for (int u = 0; u < UNITS; u++) begin
        issued[e] = issued[e] | (select[u][e] && issue[u]);
      end
      store_retire[e] = dispatch_valid[MEM] && (dispatch_id[MEM] == ID_W'(e)) && dispatch_store[MEM];
      retired[e] = (fma_retire && (fma_retire_id == ID_W'(e)))
                   || (alu_retire && (alu_retire_id == ID_W'(e)))
                   || (load_retire && (load_retire_id == ID_W'(e)))
                   || store_retire[e];
    end
  end

  // Free one finished entry per cycle
  logic [N-1:0]            finished;
  logic [N-1:0]            free_pick;
  logic [N-1:0]            target_next;
  (* keep *) logic [N-1:0] valid_next;
  (* keep *) logic         freed_next;

  always_comb begin
    free_pick = '0;
    for (int e = N - 1; e >= 0; e--) begin
      finished[e] = entry_valid[e] && (entry_written[e] == entry_count[e]);
      if (finished[e]) begin
        free_pick = '0;
        free_pick[e] = 1'b1;
      end
    end
    valid_next = alloc_en | (entry_valid & ~free_pick);
    freed_next = |free_pick;
    target_next = '0;
    for (int e = N - 1; e >= 0; e--) begin
      if (!valid_next[e]) begin
        target_next = '0;
        target_next[e] = 1'b1;
      end
    end
  end

  // Entry progress, restarted by an allocation
  (* keep *) logic [N-1:0]      issued_next;
  (* keep *) logic [N-1:0]      hold_next;
  (* keep *) logic [N-1:0]      advance_next;
  (* keep *) logic [N-1:0][4:0] issued_count_next;
  (* keep *) logic [N-1:0][4:0] written_next;

  always_comb begin
    for (int e = 0; e < N; e++) begin
      if (alloc_en[e]) begin
        issued_next[e] = 1'b0;
        hold_next[e] = 1'b0;
        advance_next[e] = 1'b0;
        issued_count_next[e] = '0;
        written_next[e] = '0;
      end else begin
        issued_next[e] = issued[e];
        hold_next[e] = entry_valid[e] && (check[e] || entry_ready[e]);
        advance_next[e] = entry_valid[e] && check[e];
        issued_count_next[e] = entry_next[e];
        written_next[e] = entry_written[e] + {4'd0, retired[e]};
      end
    end
  end

  always_ff @(posedge vclk) begin
    if (!vrst_n) begin
      entry_valid <= '0;
      entry_issued <= '0;
      ready_hold <= '0;
      ready_advance <= '0;
      entry_freed <= 1'b0;
      for (int e = 0; e < N; e++) begin
        entry_issued_count[e] <= '0;
        entry_written[e] <= '0;
      end
    end else begin
      entry_valid <= valid_next;
      entry_issued <= issued_next;
      ready_hold <= hold_next;
      ready_advance <= advance_next;
      entry_freed <= freed_next;
      for (int e = 0; e < N; e++) begin
        entry_issued_count[e] <= issued_count_next[e];
        entry_written[e] <= written_next[e];
      end
    end
  end

  // The target follows the valid bits, which the reset clears, so it needs no reset of its own
  always_ff @(posedge vclk) begin
    alloc_target <= target_next;
  end

  always_ff @(posedge vclk) begin
    for (int e = 0; e < N; e++) begin
      if (alloc_en[e]) begin
        bank_count[e][0] <= op_vs1[2:0];
        bank_count[e][1] <= op_vs2[2:0];
        bank_count[e][2] <= op_vd[2:0];
      end else begin
        for (int k = 0; k < OPERANDS; k++) begin
          bank_count[e][k] <= operand_bank[e][k];
        end
      end
    end
  end

  // A memory instruction without elements here completes at once
  assign empty_mem_done = alloc_valid && (op_unit == UNIT_MEM) && (op_count == 7'd0);
  assign empty_mem_thread = op_thread;

endmodule
