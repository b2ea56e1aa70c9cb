--- a/tb/usfd_tb.sv
+++ b/tb/usfd_tb.sv
@@ -353,6 +353,75 @@
     end
   end
 
+  // STATUS.RES_TAKEN as the bench expects it
+  real res_taken_ns;
+  real compute_reset_ns;
+
+  always @(posedge clk or negedge rst_n) begin
+    if (rst_n !== 1'b1) begin
+      res_taken_ns     = -1.0;
+      compute_reset_ns = $realtime;
+    end else if (res_taken_ns < 0.0 && res_valid === 1'b1 && res_ready === 1'b1) begin
+      res_taken_ns = $realtime;
+    end
+  end
+
+  // A read accepted after the taking edge must see 1, and one that ends
+  // before it must see 0. A read that overlaps the edge or a compute reset
+  // may see either, so it is not judged.
+  function automatic void check_res_taken(string what, logic [31:0] status, real accept_ns, real end_ns);
+    logic want;
+    if (compute_reset_ns >= accept_ns) return;
+    if (res_taken_ns >= 0.0 && res_taken_ns < accept_ns) begin
+      want = 1'b1;
+    end else if (res_taken_ns < 0.0 || res_taken_ns > end_ns) begin
+      want = 1'b0;
+    end else begin
+      return;
+    end
+    if (status[30] !== want) begin
+      fail($sformatf("%s: STATUS %08h read from %0.3f to %0.3f ns, RES_TAKEN expected %b (%s)",
+                     what, status, accept_ns, end_ns, want,
+                     want ? $sformatf("result taken at %0.3f ns", res_taken_ns) : "no result taken since rst_n"));
+    end
+  endfunction
+
+  // STATUS.RES_PHASE as the bench expects it. A load of the result word
+  // raises res_valid, so the load edge is found one clk edge later.
+  real  res_loads_ns[$];
+  real  last_clk_ns;
+  logic res_valid_seen;
+
+  always @(posedge clk or negedge rst_n) begin
+    if (rst_n !== 1'b1) begin
+      res_loads_ns.delete();
+      res_valid_seen = 1'b0;
+    end else begin
+      if (res_valid === 1'b1 && res_valid_seen !== 1'b1) res_loads_ns.push_back(last_clk_ns);
+      res_valid_seen = res_valid;
+    end
+    last_clk_ns = $realtime;
+  end
+
+  // The loads before a read's address phase give the expected phase. A
+  // read that overlaps a load or a compute reset may see either value.
+  function automatic void check_res_phase(string what, logic [31:0] status, real accept_ns, real end_ns);
+    int loaded;
+    int loaded_by_end;
+    if (compute_reset_ns >= accept_ns) return;
+    loaded = 0;
+    loaded_by_end = 0;
+    foreach (res_loads_ns[i]) begin
+      if (res_loads_ns[i] < accept_ns) loaded++;
+      if (res_loads_ns[i] <= end_ns) loaded_by_end++;
+    end
+    if (loaded != loaded_by_end) return;
+    if (status[29] !== loaded[0]) begin
+      fail($sformatf("%s: STATUS %08h read from %0.3f to %0.3f ns, RES_PHASE expected %b after %0d result words loaded since rst_n",
+                     what, status, accept_ns, end_ns, loaded[0], loaded));
+    end
+  endfunction
+
   // ---------------------------------------------------------------
   // AHB-Lite protocol monitor
   // ---------------------------------------------------------------
@@ -572,6 +641,9 @@
     ahb_single(addr, 1'b0, '0, 3'b010, data, resp);
     if (resp != RESP_OKAY) begin
       fail($sformatf("read of %03h answered %s", addr, resp_name(resp)));
+    end else if (addr == A_STATUS) begin
+      check_res_taken("STATUS", data, op_accept_ns[0], op_end_ns[0]);
+      check_res_phase("STATUS", data, op_accept_ns[0], op_end_ns[0]);
     end
   endtask
 
@@ -733,7 +805,7 @@
     logic [31:0] value;
     rd(A_STATUS, value);
     if (value[2:0] != 3'(ST_IDLE) || value[4:3] != 2'(BUF_FREE) || value[6:5] != 2'(BUF_FREE)
-        || value[7] != 1'b0 || value[23:16] != 8'(drops) || value[31:26] != '0) begin
+        || value[7] != 1'b0 || value[23:16] != 8'(drops) || value[31] != 1'b0 || value[28:26] != '0) begin
       fail($sformatf("%s: STATUS %08h, expected IDLE, both buffers FREE, no result, DROP_COUNT %0d",
                      what, value, drops));
     end
@@ -2096,6 +2168,189 @@
   endtask
 
   // ---------------------------------------------------------------
+  // Tests: result taken and result phase flags
+  // ---------------------------------------------------------------
+
+  // The caller places this read well clear of any load or taking edge, so
+  // the flags are compared without the timing windows of the checks.
+  task automatic expect_flags(string what, logic taken, logic phase);
+    logic [31:0] status;
+    int resp;
+    if ((res_taken_ns >= 0.0) != taken || (res_loads_ns.size() % 2 == 1) != phase) begin
+      fail($sformatf("%s: RES_TAKEN %b and RES_PHASE %b planned, but the result port since rst_n shows %b and %0d loads",
+                     what, taken, phase, res_taken_ns >= 0.0, res_loads_ns.size()));
+    end
+    ahb_single(A_STATUS, 1'b0, '0, 3'b010, status, resp);
+    if (resp != RESP_OKAY) begin
+      fail($sformatf("%s: read of STATUS answered %s", what, resp_name(resp)));
+    end else if (status[30] !== taken || status[29] !== phase || status[31] !== 1'b0 || status[28:26] !== '0) begin
+      fail($sformatf("%s: STATUS %08h, expected RES_TAKEN %b, RES_PHASE %b and bits 31 and 28:26 clear",
+                     what, status, taken, phase));
+    end
+  endtask
+
+  task automatic status_write_refused(string what, logic taken, logic phase);
+    logic [31:0] data;
+    wr_refused(A_STATUS, taken ? 32'h0000_0000 : 32'hFFFF_FFFF, 3'b010, what);
+    data     = taken ? 32'hBFFF_FFFF : 32'h4000_0000;
+    data[29] = ~phase;
+    set_op(0, A_STATUS, 1'b1, data, 3'b010, 1'b0);
+    set_op(1, A_STATUS, 1'b0, '0, 3'b010, 1'b0);
+    ahb_run(2);
+    if (op_resp[0] != RESP_ERROR || op_resp[1] != RESP_OKAY) begin
+      fail($sformatf("%s: STATUS write then read answered %s %s, expected ERROR OKAY",
+                     what, resp_name(op_resp[0]), resp_name(op_resp[1])));
+    end else if (op_rdata[1][30] !== taken || op_rdata[1][29] !== phase) begin
+      fail($sformatf("%s: STATUS %08h after the refused write, RES_TAKEN %b and RES_PHASE %b expected",
+                     what, op_rdata[1], taken, phase));
+    end
+    expect_flags(what, taken, phase);
+  endtask
+
+  // Back-to-back STATUS reads while res_ready rises at a random clk edge.
+  // Every read is judged by its own timing, and no read may return 0 after
+  // an earlier one returned 1.
+  localparam int SWEEP_READS = 16;
+
+  task automatic res_taken_sweep(string what);
+    int first_set;
+    /* verilator unroll_disable */
+    for (int i = 0; i < SWEEP_READS; i++) set_op(i, A_STATUS, 1'b0, '0, 3'b010, 1'b0);
+    fork
+      ahb_run(SWEEP_READS);
+      begin
+        repeat ($urandom_range(40, 120)) @(posedge clk);
+        res_mode = RES_ALWAYS;
+      end
+    join
+    first_set = -1;
+    /* verilator unroll_disable */
+    for (int i = 0; i < SWEEP_READS; i++) begin
+      if (op_resp[i] != RESP_OKAY) begin
+        fail($sformatf("%s: STATUS read %0d answered %s", what, i, resp_name(op_resp[i])));
+      end else begin
+        check_res_taken($sformatf("%s, read %0d", what, i), op_rdata[i], op_accept_ns[i], op_end_ns[i]);
+        check_res_phase($sformatf("%s, read %0d", what, i), op_rdata[i], op_accept_ns[i], op_end_ns[i]);
+        if (op_rdata[i][30] === 1'b1 && first_set < 0) first_set = i;
+        if (op_rdata[i][30] !== 1'b1 && first_set >= 0) begin
+          fail($sformatf("%s: STATUS read %0d returned RES_TAKEN 0 after read %0d returned 1", what, i, first_set));
+        end
+      end
+    end
+    if (res_taken_ns < 0.0 || op_accept_ns[SWEEP_READS - 1] <= res_taken_ns) begin
+      fail($sformatf("%s: the reads ended before the result was taken", what));
+    end
+    $display("note: %s: result taken at %0.3f ns, RES_TAKEN first read 1 in read %0d of %0d",
+             what, res_taken_ns, first_set, SWEEP_READS);
+  endtask
+
+  task automatic test_drill();
+    logic [31:0] status;
+    int resp;
+    real start;
+
+    // clear after reset, fabric reset and refused writes
+    check_idle_status("drill after reset", 0);
+    expect_flags("drill after reset", 1'b0, 1'b0);
+    status_write_refused("drill STATUS write before any result", 1'b0, 1'b0);
+    hresetn = 1'b0;
+    #(hresetn_min_ns);
+    release_hresetn_with_access("drill hresetn before any result");
+    repeat (8) @(posedge hclk);
+    expect_flags("drill hresetn before any result", 1'b0, 1'b0);
+
+    // Three radio blocks: the first result held, then taken in a sweep,
+    // the others taken at random. The case holds two blocks, so the third
+    // repeats the first one under the next block number.
+    load_case("saturate");
+    bg_mode  = BG_MIXED;
+    res_mode = RES_HOLD;
+    setup_case();
+    free_buffers = 2;
+    decisions_per_pass = 1;
+    result_offset = 0;
+    fork
+      begin
+        /* verilator unroll_disable */
+        for (int j = 0; j < 12; j++) begin
+          while (free_buffers == 0) @(posedge clk);
+          free_buffers--;
+          push_burst(j % case_bursts);
+        end
+      end
+      begin
+        /* verilator unroll_disable */
+        for (int j = 0; j < 12; j++) begin
+          string where;
+          int b;
+          b = j % case_bursts;
+          where = $sformatf("drill burst %0d", j);
+          result_offset = (j / case_bursts) * 2;
+          dsp_estimate(b, j, j % 2, where);
+          dsp_program(b, where);
+          dsp_start(b, j, -1, where);
+          if (j == 5) begin
+            pulse_hresetn("drill hresetn during search");
+            repeat (8) @(posedge hclk);
+            expect_flags("drill hresetn during search", 1'b1, 1'b1);
+          end
+          dsp_results(b, j, where);
+          if (j == 3) begin
+            start = $realtime;
+            while (res_valid !== 1'b1 && $realtime - start < 200.0) @(posedge clk);
+            if (res_valid !== 1'b1) fail("drill: no result offered after the first radio block");
+            rd(A_STATUS, status);
+            if (!status[7]) fail($sformatf("drill: STATUS %08h with a result held, expected RES_FULL", status));
+            expect_status("drill result held", -1, -1, -1, 0);
+            expect_flags("drill result held", 1'b0, 1'b1);
+            repeat (400) @(posedge clk);
+            expect_flags("drill result held 400 cycles", 1'b0, 1'b1);
+            if (res_got.size() != 0) fail("drill: result taken while res_ready was low");
+            res_taken_sweep("drill first result");
+            expect_flags("drill first result", 1'b1, 1'b1);
+            status_write_refused("drill STATUS write after the first result", 1'b1, 1'b1);
+            res_mode = RES_RANDOM;
+          end
+          if (j == 7) begin
+            check_results("drill second block");
+            expect_flags("drill second result", 1'b1, 1'b0);
+            status_write_refused("drill STATUS write after the second result", 1'b1, 1'b0);
+          end
+        end
+      end
+    join
+    check_results("drill");
+    expect_flags("drill third result", 1'b1, 1'b1);
+    check_idle_status("drill third result", 0);
+
+    // fabric reset alone keeps both flags
+    hresetn = 1'b0;
+    #(hresetn_min_ns);
+    release_hresetn_with_access("drill hresetn in IDLE");
+    repeat (8) @(posedge hclk);
+    expect_flags("drill hresetn in IDLE", 1'b1, 1'b1);
+
+    // compute reset clears them, first access included
+    pulse_rst_n("drill rst_n");
+    start = $realtime;
+    do begin
+      ahb_single(A_STATUS, 1'b0, '0, 3'b010, status, resp);
+      if (resp == RESP_OKAY && status[30:29] !== 2'b00) begin
+        fail($sformatf("drill: STATUS %08h in the first read after rst_n, RES_TAKEN and RES_PHASE expected 0", status));
+      end
+    end while (resp == RESP_ERROR && op_accept_ns[0] - start < 4.0 * HCLK_PERIOD_NS);
+    if (resp != RESP_OKAY) fail($sformatf("drill: STATUS read after rst_n answered %s", resp_name(resp)));
+    repeat (8) @(posedge hclk);
+    check_compute_reset_state("drill rst_n");
+    expect_flags("drill rst_n", 1'b0, 1'b0);
+
+    // set again by the next result
+    res_mode = RES_RANDOM;
+    run_case("saturate", 1'b0, 4);
+    expect_flags("drill result after rst_n", 1'b1, 1'b1);
+  endtask
+
+  // ---------------------------------------------------------------
   // Main
   // ---------------------------------------------------------------
 
@@ -2131,6 +2386,8 @@
     mon_data_phase  = 1'b0;
     mon_error_first = 1'b0;
     mon_waits      = 0;
+    res_taken_ns     = -1.0;
+    compute_reset_ns = 0.0;
 
     // power-up: both resets at their minimum lengths
     rst_n        = 1'b0;
@@ -2175,6 +2432,7 @@
       "rst_compute": test_rst_compute();
       "rst_fabric":  test_rst_fabric();
       "rst_both":    test_rst_both();
+      "drill":       test_drill();
       default:       fail($sformatf("unknown test %s", test_name));
     endcase
 
