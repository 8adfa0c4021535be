diff --git a/model/gen_cases.py b/model/gen_cases.py
index 6fe5669..5be270b 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -1207,6 +1207,125 @@ def dma_rate_case(beats):
     return case
 
 
+# Credit reserve and the credit-stall bit
+
+def store_region(program, generator, base, registers):
+    program.asm("vsetvli t0, a0, e32, m1, ta, ma", a0=64)
+    for index in range(registers):
+        program.asm(f"vmv.v.x v{1 + index}, a0", a0=generator.getrandbits(32))
+        program.asm(f"vse32.v v{1 + index}, (a0)", a0=base + 256 * index)
+
+
+def drain_beside_fill(case, plan, drain_beats, fill_beats):
+    """Channel 0 drains thread 0's region and channel 1 fills thread 1's, the fill starting about one
+    ring write after the drain, against an L2 that withholds credits while both run."""
+    ring = case.ring
+    fill_offset = plan.l2_alloc(1, fill_beats)
+    case.l2_words(fill_offset, [case.random.getrandbits(32) for _ in range(4 * fill_beats)])
+    drain_offset = plan.l2_alloc(0, drain_beats)
+    ring.dma_setup(1, case.l2_line_address(fill_offset), plan.base(1), fill_beats)
+    ring.dma_setup(0, case.l2_line_address(drain_offset), plan.base(0), drain_beats)
+    ring.reserve(fill_beats, drain_beats)
+    ring.dma_start(0, True)
+    ring.dma_start(1, False)
+    return drain_offset
+
+
+def credit_reserve_case(seed):
+    case = Case("credit_reserve", seed=seed)
+    case.description = ("a drain beside a fill with 4 L2 credits, against an L2 that withholds them: "
+                        "the last credit is left to the fill, and both complete")
+    generator = case.random
+    plan = Plan(case)
+    ring = case.ring
+    ring.write(vpu.REG_CONFIG, 0x0004)
+    ring.l2_knobs(1, 6, 4, 20)
+    ring.sync()
+
+    program = case.thread(0)
+    store_region(program, generator, plan.base(0), 8)
+    ring.wait_post(0, program.post(done=False))
+    offset = drain_beside_fill(case, plan, 128, 64)
+    ring.poll_done(0)
+    ring.poll_done(1)
+    ring.check_l2(offset, 128)
+
+    # What the fill wrote goes back out through a drain of its own
+    offset = plan.l2_alloc(1, 64)
+    ring.dma(1, True, case.l2_line_address(offset), plan.base(1), 64)
+    ring.check_l2(offset, 64)
+    ring.write(vpu.REG_CONFIG, 0x0008)
+    return case
+
+
+def credit_status_case(seed):
+    case = Case("credit_status", seed=seed)
+    case.description = ("the credit-stall bit over the ring: set by held drains, cleared by CONFIG bit 4, "
+                        "cleared by a vclk reset while drains are held, and set again after it")
+    generator = case.random
+    plan = Plan(case)
+    ring = case.ring
+    ring.l2_knobs(1, 6, 4, 20)
+    ring.read(vpu.REG_STATUS, expect=0x0000, mask=0x0F00)
+    ring.write(vpu.REG_CONFIG, 0x0004)
+    ring.sync()
+
+    # Held drains set the bit, and it stays until its clear
+    program = case.thread(0)
+    store_region(program, generator, plan.base(0), 8)
+    ring.wait_post(0, program.post(done=False))
+    offset = drain_beside_fill(case, plan, 128, 64)
+    ring.poll_done(0)
+    ring.poll_done(1)
+    ring.check_l2(offset, 128)
+    ring.read(vpu.REG_STATUS, expect=0x0100, mask=0x0100)
+    ring.idle(20)
+    ring.read(vpu.REG_STATUS, expect=0x0100, mask=0x0100)
+    ring.write(vpu.REG_CONFIG, 0x0014)
+    ring.read(vpu.REG_STATUS, expect=0x0000, mask=0x0100)
+    ring.write(vpu.REG_CONFIG, 0x0004)
+    ring.read(vpu.REG_STATUS, expect=0x0000, mask=0x0100)
+
+    # The other spare bits still return CONFIG bits 7:5
+    ring.write(vpu.REG_CONFIG, 0x00A4)
+    ring.read(vpu.REG_STATUS, expect=0x0A00, mask=0x0F00)
+    ring.write(vpu.REG_CONFIG, 0x0004)
+    ring.read(vpu.REG_STATUS, expect=0x0000, mask=0x0F00)
+
+    # A vclk reset while a drain is held, after about 60 requests of the second pair; the
+    # cores offer their next instructions in the first cycle after it
+    requests = 128 + 64
+    drain_beside_fill(case, plan, 128, 64)
+    for thread in range(vpu.THREADS):
+        case.thread(thread).phase()
+    ring.vreset(40, trigger=VRESET_AFTER_L2_REQUESTS, after=requests + 60)
+    ring.vreset_wait()
+    ring.read(vpu.REG_STATUS, expect=0x0000, mask=0x0F00)
+    ring.read(vpu.REG_CONFIG, expect=0x0008)
+    for thread in range(vpu.THREADS):
+        case.thread(thread).asm("vsetvli t0, a0, e32, m1, ta, ma", a0=64)
+        case.thread(thread).asm("vmv.v.x v1, a0", a0=0x0C0FFEE0 + thread)
+        case.thread(thread).asm("vmv.x.s a0, v1")
+    program = case.thread(0)
+    program.wait_mark(ring.mark())
+    store_region(program, generator, plan.base(0), 8)
+    ring.wait_post(0, program.post(done=False))
+
+    # The bit is set again by the next held drain, at the reset count of 8 credits
+    offset = drain_beside_fill(case, plan, 128, 64)
+    ring.poll_done(0)
+    ring.poll_done(1)
+    ring.check_l2(offset, 128)
+    ring.read(vpu.REG_STATUS, expect=0x0100, mask=0x0F00)
+    ring.write(vpu.REG_CONFIG, 0x0018)
+    ring.write(vpu.REG_CONFIG, 0x0008)
+    ring.read(vpu.REG_STATUS, expect=0x0000, mask=0x0F00)
+    offset = plan.l2_alloc(1, 64)
+    ring.dma(1, True, case.l2_line_address(offset), plan.base(1), 64)
+    ring.check_l2(offset, 64)
+    return case
+
+
 # Resets
 
 def traffic(program, generator, base, count):
@@ -1761,6 +1880,9 @@ RUNS = {
                           for case in chaining_cases(producer, consumer)]),
     "ring": lambda: [ring_map_case(81), ring_traffic_case(82), ring_back_to_back_case(83)],
     "random": lambda: [random_case("random_streams", 91)],
+    "credit": lambda: [credit_reserve_case(101), credit_status_case(102)],
+    "creditreserve": lambda: [credit_reserve_case(101)],
+    "creditstatus": lambda: [credit_status_case(102)],
 }
 
 
diff --git a/model/test_model.py b/model/test_model.py
index 2bc955a..90dbbbe 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -170,6 +170,24 @@ class BankTest(unittest.TestCase):
         busy = vpu.store_bank_cycles([0x400 + 64 * element for element in range(vpu.VLMAX)])
         self.assertEqual(busy, [128] + [0] * (vpu.BANKS - 1))
 
+    def test_credit_stall_bit(self):
+        # A held drain sets the bit, and wins over a clear in the same cycle
+        self.assertTrue(vpu.credit_stall_next(False, True, False))
+        self.assertTrue(vpu.credit_stall_next(True, True, True))
+        self.assertTrue(vpu.credit_stall_next(False, True, True))
+
+        # The bit is sticky until its clear, which acts while it is 1
+        self.assertTrue(vpu.credit_stall_next(True, False, False))
+        self.assertFalse(vpu.credit_stall_next(True, False, True))
+        self.assertFalse(vpu.credit_stall_next(False, False, False))
+
+        # A drain that may or may not have been held leaves a cleared bit unknown, a set one set
+        self.assertIsNone(vpu.credit_stall_next(False, None, False))
+        self.assertIsNone(vpu.credit_stall_next(True, None, True))
+        self.assertTrue(vpu.credit_stall_next(True, None, False))
+        self.assertEqual(vpu.STATUS_CREDIT_STALL, 1 << 8)
+        self.assertEqual(vpu.CONFIG_STALL_CLEAR, 1 << 4)
+
 
 if __name__ == "__main__":
     unittest.main()
diff --git a/model/testcase.py b/model/testcase.py
index 4724760..8279c0e 100644
--- a/model/testcase.py
+++ b/model/testcase.py
@@ -21,6 +21,7 @@ RING_WRITE, RING_READ, RING_FORWARD, RING_SYNC, RING_POLL, RING_WAIT_POST, RING_
     RING_CHECK_L2, RING_VRESET, RING_VRESET_WAIT, RING_RRESET, RING_RRESET_WAIT, RING_IDLE, \
     RING_L2_KNOBS, RING_KNOBS, RING_EXPECT_NO_L2, RING_END = range(1, 18)
 RING_EXPECT_STALLS = 18
+RING_RESERVE = 19
 
 # Ring operation flags
 MAYBE_LOST = 0x01
@@ -163,6 +164,12 @@ class Ring:
     def expect_no_l2(self, cycles):
         self._add(RING_EXPECT_NO_L2, argument=cycles, note=f"no L2 request for {cycles} cycles")
 
+    def reserve(self, fill_beats, drain_beats):
+        """The L2 counts the next fill's reads and drain's writes, checks drains against the credit
+        reserve while the fill waits, and withholds credits while both run."""
+        self._add(RING_RESERVE, 0, 0, fill_beats, 0, drain_beats,
+                  note=f"credit reserve for a fill of {fill_beats} beats beside a drain of {drain_beats}")
+
     def expect_stalls(self):
         """The node must have held ring_in_ready low against an offered flit since the last such check."""
         self._add(RING_EXPECT_STALLS, note="ring_in_ready was low against an offered flit")
@@ -370,8 +377,36 @@ class CaseRun:
                 mask &= ~(1 << thread)
             if machine.dma_error[thread]:
                 value |= 1 << (4 + thread)
+        stall = self.credit_stall()
+        if stall is not None:
+            mask |= vpu.STATUS_CREDIT_STALL
+            if stall:
+                value |= vpu.STATUS_CREDIT_STALL
         return value, mask
 
+    # Credit-stall bit
+    # The model does not time the DMA, so any cycle in which a fill and a drain both run may hold the
+    # drain and set the bit. While the clear is 1 the bit is False once no fill and drain run together.
+
+    def drain_may_be_held(self):
+        active = [record for record in self.dma_active if record is not None]
+        return any(record.drain for record in active) and any(not record.drain for record in active)
+
+    def stall_clear(self):
+        config = self.machine.config
+        return None if config is None else bool(config & vpu.CONFIG_STALL_CLEAR)
+
+    def credit_stall(self):
+        held = None if self.drain_may_be_held() else False
+        if self.stall_clear():
+            return vpu.credit_stall_next(False, held, True)
+        return self.machine.credit_stall
+
+    def note_stall(self):
+        """Fold what may have happened since the last ring operation into the bit."""
+        held = None if self.drain_may_be_held() else False
+        self.machine.credit_stall = vpu.credit_stall_next(self.machine.credit_stall, held, self.stall_clear())
+
     @staticmethod
     def listed_bits(address):
         """Bits that the register map lists at an address; others are never checked."""
@@ -441,10 +476,12 @@ class CaseRun:
             return
         if address == vpu.REG_CONFIG:
             new = data & 0x0FFF
+            self.note_stall()
             if maybe_lost and machine.config != new:
                 machine.config = None
             else:
                 machine.config = new
+            self.note_stall()
             return
         offset = address - vpu.DMA_BASE
         if 0 <= offset < 8 * vpu.THREADS and offset % 8 < 6:
@@ -496,6 +533,7 @@ class CaseRun:
             return
         self.dma_active[channel] = record
         machine.dma_records.append(record)
+        self.note_stall()
 
     # Resets
 
@@ -536,6 +574,7 @@ class CaseRun:
         machine.dma_done = [False] * vpu.THREADS
         machine.dma_registers = [[0] * 5 for _ in range(vpu.THREADS)]
         machine.config = vpu.CONFIG_RESET
+        machine.credit_stall = False
 
     # Ring script
 
diff --git a/model/vpu.py b/model/vpu.py
index 4a855de..260de99 100644
--- a/model/vpu.py
+++ b/model/vpu.py
@@ -30,6 +30,29 @@ DMA_FIELD_BITS = [16, 16, 4, 10, 11, 1]
 ID_VALUE = 0x4B56
 CONFIG_RESET = 0x0008
 
+# Credit-stall bit of revision B: STATUS bit 8, cleared while CONFIG bit 4 is 1
+STATUS_CREDIT_STALL = 0x0100
+CONFIG_STALL_CLEAR = 0x0010
+
+
+def credit_stall_next(stall, held, clear):
+    """The credit-stall bit after one vclk cycle, with None for a value that the model cannot time.
+
+    A drain held in the cycle sets the bit even while the clear is 1, so no stall goes unseen; otherwise
+    the clear empties it. A vclk reset makes it False.
+    """
+    if held:
+        return True
+    if clear:
+        kept = False
+    elif clear is None:
+        kept = False if stall is False else None
+    else:
+        kept = stall
+    if held is None and kept is not True:
+        return None
+    return kept
+
 
 class ModelError(Exception):
     """The test as written cannot give a deterministic result."""
@@ -353,6 +376,7 @@ class Machine:
         self.dma_done = [False] * THREADS
         self.dma_registers = [[0] * 5 for _ in range(THREADS)]
         self.config = CONFIG_RESET
+        self.credit_stall = False
         self.dma_records = []
         self.regions = [[] for _ in range(THREADS)]
 
diff --git a/rtl/vpu_vmem.sv b/rtl/vpu_vmem.sv
index 45cb5a8..8e0e354 100644
--- a/rtl/vpu_vmem.sv
+++ b/rtl/vpu_vmem.sv
@@ -184,6 +184,7 @@ module vpu_vmem
   logic [127:0]      dma_fill_data;
   logic [7:0]        dma_grant;
   logic [7:0][63:0]  bank_read_data;
+  logic              credit_stall;
 
   vpu_vmem_dma u_dma (
     .clk            (vclk),
@@ -197,6 +198,7 @@ module vpu_vmem
     .cmd_beats      (dma_cmd_beats),
     .done           (dma_done),
     .cfg_l2_credits (vcfg_l2_credits),
+    .credit_stall   (credit_stall),
     .l2_req_valid   (l2_req_valid),
     .l2_req_write   (l2_req_write),
     .l2_req_addr    (l2_req_addr),
@@ -292,8 +294,9 @@ module vpu_vmem
   end
 
   // Spare bits
-  // The configuration bits come back as status through two flops, so that the
-  // ring-to-partition path is in use and tested before a later change takes it.
+  // Status bit 0 is the sticky credit-stall bit and configuration bit 0 its
+  // clear, which acts as long as it is 1. Bits 3:1 still return the
+  // configuration through two flops.
   logic [3:0] spare_config;
   logic [3:0] spare_status;
 
@@ -303,7 +306,10 @@ module vpu_vmem
       spare_status <= 4'b0000;
     end else begin
       spare_config <= vcfg_spare;
-      spare_status <= spare_config;
+      spare_status[3:1] <= spare_config[3:1];
+
+      // A drain held in the cycle of a clear sets the bit, so that no stall goes unseen
+      spare_status[0] <= credit_stall | (spare_status[0] & !spare_config[0]);
     end
   end
 
diff --git a/rtl/vpu_vmem_dma.sv b/rtl/vpu_vmem_dma.sv
index f3ce5c4..79875d5 100644
--- a/rtl/vpu_vmem_dma.sv
+++ b/rtl/vpu_vmem_dma.sv
@@ -20,6 +20,7 @@ module vpu_vmem_dma (
   output logic [3:0]          done,
 
   input  logic [3:0]          cfg_l2_credits,
+  output logic                credit_stall,
 
   output logic                l2_req_valid,
   output logic                l2_req_write,
@@ -209,7 +210,19 @@ module vpu_vmem_dma (
     assign drain_wants[t] = drain_complete & (drain_channel == 2'(t));
   end
 
-  assign port_wants = fill_wants | drain_wants;
+  // Credit reserve
+  // A drain leaves the last credit to a waiting fill, so that a shallow L2
+  // request queue does not fill up with writes while the fill's reads wait.
+  logic        fill_pending;
+  logic        credits_low;
+  logic        drain_held;
+
+  assign fill_pending = |fill_wants;
+  assign credits_low = ({1'b0, l2_credits_used} + 5'd2) > {1'b0, cfg_credits_q};
+  assign drain_held = (|drain_wants) & fill_pending & credits_low;
+  assign credit_stall = drain_held;
+
+  assign port_wants = fill_wants | (drain_held ? 4'b0000 : drain_wants);
   assign port_candidates = (fill_waiting & (|fill_wants)) ? fill_wants : port_wants;
   assign masked_candidates = port_candidates & port_priority_mask;
   assign send_select = (|masked_candidates) ? first_one(masked_candidates) : first_one(port_candidates);
diff --git a/tb/kokanee_vpu_tb.sv b/tb/kokanee_vpu_tb.sv
index 3c2d127..4dc1c13 100644
--- a/tb/kokanee_vpu_tb.sv
+++ b/tb/kokanee_vpu_tb.sv
@@ -183,6 +183,9 @@ module kokanee_vpu_tb;
   logic [4:0] credit_limit;
   logic l2_quiet;
   logic snap_request;
+  logic [15:0] reserve_fill_beats;
+  logic [15:0] reserve_drain_beats;
+  int reserve_epoch;
   logic [31:0] snap_offset;
   logic [31:0] snap_count;
   logic snap_done;
@@ -246,6 +249,9 @@ module kokanee_vpu_tb;
     .answer_max    (answer_max),
     .credit_limit  (credit_limit),
     .quiet         (l2_quiet),
+    .reserve_fill_beats (reserve_fill_beats),
+    .reserve_drain_beats (reserve_drain_beats),
+    .reserve_epoch (reserve_epoch),
     .snap_request  (snap_request),
     .snap_offset   (snap_offset),
     .snap_count    (snap_count),
@@ -289,6 +295,9 @@ module kokanee_vpu_tb;
     .snap_offset        (snap_offset),
     .snap_count         (snap_count),
     .snap_done          (snap_done),
+    .reserve_fill_beats (reserve_fill_beats),
+    .reserve_drain_beats (reserve_drain_beats),
+    .reserve_epoch      (reserve_epoch),
     .l2_requests        (l2_requests),
     .done               (ring_done),
     .errors             (ring_errors)
diff --git a/tb/unit/vpu_vmem_tb.sv b/tb/unit/vpu_vmem_tb.sv
index 3340c14..432fa28 100644
--- a/tb/unit/vpu_vmem_tb.sv
+++ b/tb/unit/vpu_vmem_tb.sv
@@ -416,6 +416,8 @@ module vpu_vmem_tb;
   l2_pending_t   l2_presented;
   longint        l2_last_due;
   logic [3:0]    l2_credit_limit [3];
+  bit            l2_withhold = 1'b0;
+  int            l2_withheld;
 
   function automatic logic [127:0] l2_read(input logic [35:0] beat);
     if (l2_memory.exists(beat)) begin
@@ -461,6 +463,87 @@ module vpu_vmem_tb;
     return allowed;
   endfunction
 
+  // Credit reserve
+  // While a fill waits, a drain write may leave only with two or more credits
+  // remaining. The remaining credits of a request are the count less the
+  // requests before it, plus the credits returned three or more cycles
+  // before it. A fill waits from the third cycle after its command until
+  // its last read request has been sent; reads are told apart from the
+  // fill's beats by count, so no tag layout is assumed.
+  int  reserve_requests;
+  int  reserve_credits [4];
+  int  reserve_fill_budget;
+  int  reserve_fill_reads;
+  int  reserve_pending_beats [4];
+  int  reserve_drain_writes;
+  int  reserve_drain_budget;
+  int  reserve_violations;
+  int  reserve_drains_checked;
+
+  task automatic reserve_reset();
+    reserve_requests = 0;
+    reserve_fill_budget = 0;
+    reserve_fill_reads = 0;
+    reserve_drain_writes = 0;
+    reserve_drain_budget = 0;
+    for (int i = 0; i < 4; i++) begin
+      reserve_credits[i] = 0;
+      reserve_pending_beats[i] = 0;
+    end
+  endtask
+
+  initial begin
+    reserve_reset();
+    reserve_violations = 0;
+    reserve_drains_checked = 0;
+    l2_withheld = 0;
+  end
+
+  function automatic bit reserve_fill_waits();
+    return reserve_fill_reads < reserve_fill_budget;
+  endfunction
+
+  function automatic bit reserve_drain_runs();
+    return reserve_drain_writes < reserve_drain_budget && reserve_drain_writes > 0;
+  endfunction
+
+  always @(posedge vclk) begin
+    if (!vrst_n) begin
+      reserve_reset();
+    end else begin
+      // Fills count once their channel has been loaded
+      for (int t = 0; t < 4; t++) begin
+        if (reserve_pending_beats[t] > 0 && cycle >= dma_start[t] + 3) begin
+          reserve_fill_budget += reserve_pending_beats[t];
+          reserve_pending_beats[t] = 0;
+        end
+      end
+
+      if (l2_req_valid && l2_req_write) begin
+        int remaining;
+        remaining = l2_credits_allowed() - (reserve_requests - reserve_credits[2]);
+        reserve_drains_checked++;
+        if (reserve_fill_waits() && remaining < 2) begin
+          reserve_violations++;
+          if (reserve_violations <= 5) begin
+            fail($sformatf("drain write with %0d credits remaining while a fill waits", remaining));
+          end
+        end
+        reserve_drain_writes++;
+      end
+      if (l2_req_valid && !l2_req_write) begin
+        reserve_fill_reads++;
+      end
+      if (l2_req_valid) begin
+        reserve_requests++;
+      end
+      reserve_credits[3] = reserve_credits[2];
+      reserve_credits[2] = reserve_credits[1];
+      reserve_credits[1] = reserve_credits[0];
+      reserve_credits[0] += int'(l2_credit);
+    end
+  end
+
   // The vector memory registers vrst_n at its pin, so its own reset follows the pin by one cycle
   logic vmem_rst_n = 1'b0;
   logic vmem_reset_seen = 1'b0;
@@ -510,10 +593,15 @@ module vpu_vmem_tb;
         l2_credit_due.push_back(cycle + 1 + $urandom_range(l2_credit_delay_max));
       end
 
-      // Credit return, at most one per cycle
+      // Credit return, at most one per cycle. While withholding, a credit
+      // goes back only when the vector memory has none left, so it hovers
+      // between none and one.
       l2_credit <= 1'b0;
       if (l2_credit_due.size() > 0) begin
-        if (l2_credit_due[0] <= cycle) begin
+        if (l2_credit_due[0] <= cycle && l2_withhold && reserve_fill_waits() && reserve_drain_runs()
+            && l2_credits_held < int'(vcfg_l2_credits)) begin
+          l2_withheld++;
+        end else if (l2_credit_due[0] <= cycle) begin
           void'(l2_credit_due.pop_front());
           l2_credits_held--;
           l2_credit <= 1'b1;
@@ -625,6 +713,13 @@ module vpu_vmem_tb;
           if (!dma_busy[t]) begin
             fail($sformatf("dma_done[%0d] for an idle channel", t));
           end else begin
+            if (!dma_running[t].write) begin
+              reserve_fill_budget -= dma_running[t].beats;
+              reserve_fill_reads -= dma_running[t].beats;
+            end else begin
+              reserve_drain_budget -= dma_running[t].beats;
+              reserve_drain_writes -= dma_running[t].beats;
+            end
             dma_check(t);
             dma_busy[t] = 1'b0;
           end
@@ -638,6 +733,11 @@ module vpu_vmem_tb;
           dma_busy[command.thread] = 1'b1;
           dma_running[command.thread] = command;
           dma_start[command.thread] = cycle + 1;
+          if (command.write) begin
+            reserve_drain_budget += command.beats;
+          end else begin
+            reserve_pending_beats[command.thread] = command.beats;
+          end
           dma_cmd_valid <= 1'b1;
           dma_cmd_thread <= command.thread;
           dma_cmd_write <= command.write;
@@ -1023,6 +1123,115 @@ module vpu_vmem_tb;
     test_dma(15, 4, 64);
   endtask
 
+  // Credit reserve and the credit-stall bit
+  task automatic drain_beside_fill();
+    dma_push(1'b1, 1, 36'h9_0000 + 36'($urandom_range(127) << 8), 10'h280, 120);
+    repeat (30) @(negedge vclk);
+    dma_push(1'b0, 0, 36'hA_0000 + 36'($urandom_range(127) << 8), 10'h200, 64);
+  endtask
+
+  task automatic test_credit_stall();
+    int seen;
+    int waited;
+    $display("test: credit reserve for a waiting fill, and the credit-stall bit");
+    vcfg_l2_credits = 4'd4;
+    l2_withheld = 0;
+
+    // Earlier tests may have held drains, so the bit starts cleared
+    vcfg_spare = 4'b0001;
+    repeat (3) @(negedge vclk);
+    vcfg_spare = 4'b0000;
+    repeat (4) @(negedge vclk);
+    if (vstat_spare[0] !== 1'b0) begin
+      fail("credit-stall bit set with no drain held since its clear");
+    end
+
+    // A drain, then a fill beside it, against an L2 that withholds credits
+    l2_withhold = 1'b1;
+    drain_beside_fill();
+    wait_idle(50000, "drain beside a fill");
+    l2_withhold = 1'b0;
+    if (l2_withheld == 0) begin
+      fail("the L2 never withheld a due credit");
+    end
+    if (vstat_spare[0] !== 1'b1) begin
+      fail("credit-stall bit not set after a drain beside a waiting fill");
+    end
+
+    // The clear acts from the second cycle after it rises
+    vcfg_spare = 4'b0001;
+    @(negedge vclk);
+    if (vstat_spare[0] !== 1'b1) begin
+      fail("credit-stall bit cleared in the first cycle after the clear rose");
+    end
+    @(negedge vclk);
+    if (vstat_spare[0] !== 1'b0) begin
+      fail("credit-stall bit not cleared in the second cycle after the clear rose");
+    end
+    vcfg_spare = 4'b1010;
+    repeat (4) @(negedge vclk);
+    if (vstat_spare !== 4'b1010) begin
+      fail($sformatf("spare status %b with the clear low and spare configuration 1010", vstat_spare));
+    end
+
+    // Drains held while the clear stays 1 still set the bit
+    vcfg_spare = 4'b0001;
+    l2_withhold = 1'b1;
+    seen = 0;
+    drain_beside_fill();
+    while (!dma_idle()) begin
+      @(negedge vclk);
+      if (vstat_spare[0] === 1'b1) begin
+        seen++;
+      end
+    end
+    wait_idle(50000, "drain beside a fill with the clear at 1");
+    l2_withhold = 1'b0;
+    if (seen == 0) begin
+      fail("drains held while the clear was 1 never set the credit-stall bit");
+    end
+    if (vstat_spare[0] !== 1'b0) begin
+      fail("credit-stall bit set with the clear at 1 and no drain held");
+    end
+    vcfg_spare = 4'b0000;
+
+    // A vclk reset while drains are held clears the bit, and a command in
+    // the first cycle after it starts the next drain
+    l2_withhold = 1'b1;
+    drain_beside_fill();
+    waited = 0;
+    while (vstat_spare[0] !== 1'b1 && waited < 5000) begin
+      @(negedge vclk);
+      waited++;
+    end
+    if (dma_idle()) begin
+      fail("reset test: the DMA finished before the reset");
+    end
+    apply_reset(3);
+    dma_push(1'b1, 1, 36'h9_0000, 10'h280, 120);
+    @(negedge vclk);
+    if (vstat_spare[0] !== 1'b0) begin
+      fail("credit-stall bit still set in the first cycle after the vclk reset");
+    end
+    if (!dma_cmd_valid) begin
+      fail("no DMA command in the first cycle after the vclk reset");
+    end
+    repeat (30) @(negedge vclk);
+    dma_push(1'b0, 0, 36'hA_0000, 10'h200, 64);
+    wait_idle(50000, "drain beside a fill after the reset");
+    l2_withhold = 1'b0;
+    if (vstat_spare[0] !== 1'b1) begin
+      fail("credit-stall bit not set by drains held after the vclk reset");
+    end
+
+    vcfg_spare = 4'b0001;
+    repeat (3) @(negedge vclk);
+    vcfg_spare = 4'b0000;
+    vcfg_l2_credits = 4'd8;
+    $display("  %0d drain writes checked against the reserve, a due credit withheld in %0d cycles", reserve_drains_checked,
+             l2_withheld);
+  endtask
+
   initial begin
     mreq_valid = '0;
     dma_cmd_valid = 1'b0;
@@ -1037,19 +1246,25 @@ module vpu_vmem_tb;
     // Flops start at random, so the banks may be written before the first reset edge.
     sync_words();
 
-    test_latency_and_rmw();
-    test_merges();
-    test_one_bank(1'b0);
-    test_one_bank(1'b1);
-    test_rmw_against_fill();
-    test_fill_then_read();
-    test_dma(1, 8, 40);
-    test_dma(15, 16, 128);
-    test_long_dma();
-    test_lower_credits();
-    test_mixed(6);
-    test_reset_in_dma();
-    test_mixed(2);
+    // +credit runs the credit-stall test alone
+    if ($test$plusargs("credit")) begin
+      test_credit_stall();
+    end else begin
+      test_latency_and_rmw();
+      test_merges();
+      test_one_bank(1'b0);
+      test_one_bank(1'b1);
+      test_rmw_against_fill();
+      test_fill_then_read();
+      test_dma(1, 8, 40);
+      test_dma(15, 16, 128);
+      test_long_dma();
+      test_lower_credits();
+      test_mixed(6);
+      test_reset_in_dma();
+      test_credit_stall();
+      test_mixed(2);
+    end
 
     $display("reads checked %0d, unchecked %0d; L2 responses out of order %0d; DMA transfers %0d, beats %0d",
              reads_checked, reads_unchecked, l2_reorders, dma_completed, dma_beats_moved);
diff --git a/tb/vpu_tb_l2.sv b/tb/vpu_tb_l2.sv
index 1353e43..8242751 100644
--- a/tb/vpu_tb_l2.sv
+++ b/tb/vpu_tb_l2.sv
@@ -23,6 +23,9 @@ module vpu_tb_l2 (
   input  logic [15:0]   answer_max,
   input  logic [4:0]    credit_limit,
   input  logic          quiet,
+  input  logic [15:0]   reserve_fill_beats,
+  input  logic [15:0]   reserve_drain_beats,
+  input  int            reserve_epoch,
   input  logic          snap_request,
   input  logic [31:0]   snap_offset,
   input  logic [31:0]   snap_count,
@@ -69,6 +72,30 @@ module vpu_tb_l2 (
   int credit_fill = 0;
   int in_use = 0;
 
+  // Credit reserve
+  // From a reserve step of the ring script on, the L2 counts the reads of
+  // one fill and the writes of one drain. While the fill waits, a drain
+  // write may leave only with two or more credits remaining: the count less
+  // the requests before it, plus the credits returned three or more cycles
+  // before it. While the fill waits and the drain runs, the L2 returns a
+  // credit only when the block has none left.
+  int reserve_seen_epoch = 0;
+  int reserve_reads = 0;
+  int reserve_writes = 0;
+  int reserve_requests = 0;
+  int reserve_credits [3] = '{0, 0, 0};
+  int reserve_violations = 0;
+  int reserve_withheld = 0;
+  logic reserve_armed = 1'b0;
+
+  function automatic logic reserve_fill_waits();
+    return reserve_reads > 0 && reserve_reads < int'(reserve_fill_beats);
+  endfunction
+
+  function automatic logic reserve_drain_runs();
+    return reserve_writes > 0 && reserve_writes < int'(reserve_drain_beats);
+  endfunction
+
   initial begin
     l2_credit = 1'b0;
     l2_rsp_valid = 1'b0;
@@ -206,7 +233,22 @@ module vpu_tb_l2 (
       write_first = -1;
       write_last = -1;
     end
+    // A reserve step that withheld nothing tested nothing
+    if (reserve_epoch != reserve_seen_epoch || (!active && reserve_armed)) begin
+      if (reserve_armed && reserve_withheld == 0) fail("no credit was withheld while a fill waited and a drain ran");
+      if (reserve_armed) $display("credit reserve: a due credit withheld in %0d cycles", reserve_withheld);
+      reserve_armed = active && reserve_fill_beats != 16'd0;
+      reserve_seen_epoch = reserve_epoch;
+      reserve_reads = 0;
+      reserve_writes = 0;
+      reserve_withheld = 0;
+    end
+
     if (!active || reset_cycle) begin
+      reserve_reads = 0;
+      reserve_writes = 0;
+      reserve_requests = 0;
+      reserve_credits = '{0, 0, 0};
       for (int tag = 0; tag < TAGS; tag++) pending[tag] = 1'b0;
       pending_count = 0;
       credit_head = 0;
@@ -215,6 +257,24 @@ module vpu_tb_l2 (
       l2_credit <= 1'b0;
       l2_rsp_valid <= 1'b0;
     end else begin
+      // Credit reserve of the request of the cycle that just ended
+      if (l2_req_valid && l2_req_write && reserve_fill_waits()
+          && int'(credit_limit) - (reserve_requests - reserve_credits[2]) < 2) begin
+        reserve_violations++;
+        if (reserve_violations <= 3) begin
+          fail($sformatf("drain write with %0d credits remaining while a fill waits",
+                         int'(credit_limit) - (reserve_requests - reserve_credits[2])));
+        end
+      end
+      if (l2_req_valid) begin
+        reserve_requests++;
+        if (l2_req_write) reserve_writes++;
+        else reserve_reads++;
+      end
+      reserve_credits[2] = reserve_credits[1];
+      reserve_credits[1] = reserve_credits[0];
+      reserve_credits[0] += int'(credit_given);
+
       // Request of the cycle that just ended
       if (l2_req_valid) begin
         requests++;
@@ -261,7 +321,11 @@ module vpu_tb_l2 (
       end
 
       // Next credit
-      if (credit_fill > 0 && credit_due[credit_head] <= cycle) begin
+      if (credit_fill > 0 && credit_due[credit_head] <= cycle && reserve_fill_waits() && reserve_drain_runs()
+          && in_use < int'(credit_limit)) begin
+        reserve_withheld++;
+        l2_credit <= 1'b0;
+      end else if (credit_fill > 0 && credit_due[credit_head] <= cycle) begin
         l2_credit <= 1'b1;
         credit_head = (credit_head + 1) % TAGS;
         credit_fill--;
diff --git a/tb/vpu_tb_ring.sv b/tb/vpu_tb_ring.sv
index 8ae9dbb..2a7f317 100644
--- a/tb/vpu_tb_ring.sv
+++ b/tb/vpu_tb_ring.sv
@@ -32,6 +32,9 @@ module vpu_tb_ring (
   output logic [31:0]       snap_offset,
   output logic [31:0]       snap_count,
   input  logic              snap_done,
+  output logic [15:0]       reserve_fill_beats,
+  output logic [15:0]       reserve_drain_beats,
+  output int                reserve_epoch,
   input  int                l2_requests,
 
   output logic              done,
@@ -59,6 +62,7 @@ module vpu_tb_ring (
   localparam logic [7:0] EXPECT_NO_L2 = 8'd16;
   localparam logic [7:0] FINISH = 8'd17;
   localparam logic [7:0] EXPECT_STALLS = 8'd18;
+  localparam logic [7:0] RESERVE = 8'd19;
 
   localparam logic [1:0] READ_REQUEST = 2'd0;
   localparam logic [1:0] WRITE_REQUEST = 2'd1;
@@ -166,6 +170,9 @@ module vpu_tb_ring (
     snap_request = 1'b0;
     snap_offset = '0;
     snap_count = '0;
+    reserve_fill_beats = '0;
+    reserve_drain_beats = '0;
+    reserve_epoch = 0;
     done = 1'b0;
     errors = 0;
     for (int index = 0; index < QUEUE_DEPTH; index++) begin
@@ -405,6 +412,8 @@ module vpu_tb_ring (
       mark <= '0;
       l2_quiet <= 1'b0;
       snap_request <= 1'b0;
+      reserve_fill_beats <= '0;
+      reserve_drain_beats <= '0;
     end else begin
       aborted = !ring_rst_n;
 
@@ -596,6 +605,14 @@ module vpu_tb_ring (
             answer_max <= field_argument()[15:0];
             position++;
           end
+          // The L2 counts one fill's reads and one drain's writes from here, and holds
+          // their credits to the reserve
+          RESERVE: begin
+            reserve_fill_beats <= field_data();
+            reserve_drain_beats <= field_argument()[15:0];
+            reserve_epoch <= reserve_epoch + 1;
+            position++;
+          end
           KNOBS: begin
             in_gap = int'(field_address());
             out_stall = int'(field_data());
