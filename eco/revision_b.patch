diff --git a/rtl/ahb_regs.sv b/rtl/ahb_regs.sv
index 43a28f9..72b5efa 100644
--- a/rtl/ahb_regs.sv
+++ b/rtl/ahb_regs.sv
@@ -28,7 +28,7 @@ module ahb_regs (
   input  logic [15:0] seed_amp_b
 );
 
-  localparam logic [31:0] ID_VALUE     = 32'h504A_0100;
+  localparam logic [31:0] ID_VALUE     = 32'h504A_0101;
   localparam logic [11:0] GAIN_DEFAULT = 12'h593;
   localparam int          STATUS_BITS  = 82;
 
@@ -59,8 +59,33 @@ module ahb_regs (
     end
   end
 
-  assign ahb_hreadyout = ~(phase_valid & phase_in_reset & ~fabric_rst_n);
-  assign ahb_hresp = 1'b0;
+  // ERROR RESPONSE
+  logic word_mapped;
+  logic error_first;
+  logic error_second;              // second cycle of the ERROR response
+
+  always_comb begin
+    case (phase_word)
+      WORD_ID, WORD_GAIN_A, WORD_GAIN_B, WORD_GAIN_STATE: word_mapped = 1'b1;
+      WORD_STATUS0, WORD_STATUS1, WORD_SEED_A, WORD_SEED_B: word_mapped = 1'b1;
+      default: word_mapped = 1'b0;
+    endcase
+  end
+
+  // The response waits for the internal reset's release, as the hold term
+  // does, so that the slave answers OKAY while it is in reset.
+  assign error_first = phase_valid & ~word_mapped & fabric_rst_n & ~error_second;
+
+  always_ff @(posedge fabric_clk or negedge fabric_rst_n) begin
+    if (!fabric_rst_n) begin
+      error_second <= 1'b0;
+    end else begin
+      error_second <= error_first;
+    end
+  end
+
+  assign ahb_hreadyout = ~(phase_valid & phase_in_reset & ~fabric_rst_n) & ~error_first;
+  assign ahb_hresp = error_first | error_second;
 
   // REGISTER WRITES
   logic        write_done;
diff --git a/rtl/jtag_tap.sv b/rtl/jtag_tap.sv
index 17423e1..adbbfb1 100644
--- a/rtl/jtag_tap.sv
+++ b/rtl/jtag_tap.sv
@@ -12,7 +12,7 @@ module jtag_tap (
   input  logic [11:0] mbist_fail
 );
 
-  localparam logic [31:0] IDCODE_VALUE = 32'h1504_A001;
+  localparam logic [31:0] IDCODE_VALUE = 32'h2504_A001;
 
   localparam logic [3:0] IR_IDCODE       = 4'b0001;
   localparam logic [3:0] IR_SCAN_MODE    = 4'b0010;
diff --git a/tb/porrima_tb.sv b/tb/porrima_tb.sv
index cdd6809..d9a1d66 100644
--- a/tb/porrima_tb.sv
+++ b/tb/porrima_tb.sv
@@ -27,9 +27,9 @@ module porrima_tb;
   localparam logic [15:0] SEED_A_ADDRESS = 16'h0028;
   localparam logic [15:0] SEED_B_ADDRESS = 16'h002C;
   localparam logic [15:0] DUMMY_BASE = 16'h1000;   // second slave on the bus
-  localparam logic [31:0] ID_VALUE = 32'h504A0100;
+  localparam logic [31:0] ID_VALUE = 32'h504A0101;
   localparam logic [31:0] DEFAULT_GAIN = 32'h00000593;
-  localparam logic [31:0] IDCODE_VALUE = 32'h1504A001;
+  localparam logic [31:0] IDCODE_VALUE = 32'h2504A001;
 
   localparam logic [3:0] IR_IDCODE = 4'b0001;
   localparam logic [3:0] IR_SCAN_MODE = 4'b0010;
@@ -310,8 +310,8 @@ module porrima_tb;
     return total;
   endfunction
 
-  task automatic load_case();
-    string directory = {"tests/cases/", test_name, "/"};
+  task automatic load_case(input string name);
+    string directory = {"tests/cases/", name, "/"};
     for (int index = 0; index < 8; index++)
       meta_words[index] = '0;
     $readmemh({directory, "meta.hex"}, meta_words);
@@ -324,7 +324,7 @@ module porrima_tb;
     if (sample_count <= 0 || sample_count > MAX_SAMPLES || expect_count <= 0 || expect_count > MAX_BEATS
         || post_count < 0 || post_count > MAX_BEATS || event_index < 0 || event_index >= sample_count) begin
       report_failure($sformatf("case %s is missing or out of range: %0d samples, %0d beats, %0d after the event",
-                               test_name, sample_count, expect_count, post_count));
+                               name, sample_count, expect_count, post_count));
       finish_run();
       return;
     end
@@ -337,9 +337,9 @@ module porrima_tb;
         markers.push_back(index);
     check(markers.size() > 0 && expect_words[expect_count - 1][48] === 1'b1
           && (post_count == 0 || post_words[post_count - 1][48] === 1'b1),
-          $sformatf("case %s: no marker in the stream, or a beat file does not end on tlast", test_name));
+          $sformatf("case %s: no marker in the stream, or a beat file does not end on tlast", name));
     $display("case %s: %0d samples, %0d pilot blocks, %0d beats, event at %0d, %0d beats after it",
-             test_name, sample_count, markers.size(), expect_count, event_index, post_count);
+             name, sample_count, markers.size(), expect_count, event_index, post_count);
   endtask
 
   // Framing errors, lock state and the first sample of the last complete window
@@ -623,7 +623,11 @@ module porrima_tb;
   endfunction
 
   ahb_op_t     ahb_ops[$];
-  logic [31:0] ahb_results[$];
+  logic [31:0] ahb_results[$];                     // per operation, in the order queued
+  bit          ahb_errors[$];                      // ERROR response
+  int          ahb_waits[$];                       // cycles with ahb_hready low in the data phase
+  bit          ahb_cancelled[$];
+  bit          cancel_on_error = 1'b0;             // the next transfer goes to IDLE in the second ERROR cycle
   logic [1:0]  data_owner = 2'd0;                  // 0 none, 1 block, 2 second slave
   int          dummy_wait = 0;
   logic [15:0] dummy_address = '0;
@@ -660,14 +664,27 @@ module porrima_tb;
   task automatic ahb_execute();
     int          issued = 0;
     int          completed = 0;
+    int          cancelled = 0;
     int          waits = 0;
     bit          address_busy = 1'b0;
     bit          data_busy = 1'b0;
     ahb_op_t     address_op = '0;
     ahb_op_t     data_op = '0;
+    int          address_index = 0;
+    int          data_index = 0;
     bit          ready = 1'b1;
+    bit          error = 1'b0;
     logic [31:0] read_value = '0;
     ahb_results.delete();
+    ahb_errors.delete();
+    ahb_waits.delete();
+    ahb_cancelled.delete();
+    foreach (ahb_ops[index]) begin
+      ahb_results.push_back('0);
+      ahb_errors.push_back(1'b0);
+      ahb_waits.push_back(0);
+      ahb_cancelled.push_back(1'b0);
+    end
 
     // the bus is idle here, so the first address phase needs no ready
     if (ahb_immediate) begin
@@ -682,21 +699,34 @@ module porrima_tb;
       if (!ready) begin
         if (completed == 0)
           waits++;
+        if (data_busy)
+          ahb_waits[data_index]++;
+
+        // AHB-Lite lets the master cancel its next transfer in the second ERROR cycle
+        if (cancel_on_error && error && address_busy) begin
+          ahb_cancelled[address_index] = 1'b1;
+          cancelled++;
+          address_busy = 1'b0;
+          ahb_htrans = 2'b00;
+        end
       end else begin
         if (data_busy) begin
           if (data_op.address[15:12] == 4'h0 && !data_op.write && $isunknown(read_value))
             report_failure($sformatf("unknown ahb_hrdata reading 0x%03h", data_op.address[11:0]));
-          ahb_results.push_back(data_op.write ? 32'h0 : read_value);
+          ahb_results[data_index] = data_op.write ? 32'h0 : read_value;
+          ahb_errors[data_index] = error;
           if (completed == 0)
             first_op_waits = waits;
           completed++;
         end
         data_busy = address_busy;
         data_op = address_op;
+        data_index = address_index;
         data_owner = !address_busy ? 2'd0 : address_op.address[15:12] == 4'h0 ? 2'd1 : 2'd2;
         ahb_hwdata = address_busy && address_op.write ? address_op.data : $urandom();
         if (issued < ahb_ops.size() && !(idle_gaps && issued > 0 && $urandom_range(0, 4) == 0)) begin
           address_op = ahb_ops[issued];
+          address_index = issued;
           issued++;
           address_busy = 1'b1;
           bus_haddr = address_op.address;
@@ -713,10 +743,11 @@ module porrima_tb;
           end
         end
       end
-      if (completed == ahb_ops.size())
+      if (completed + cancelled == ahb_ops.size())
         break;
       @(negedge bus_clock);
       ready = ahb_hready === 1'b1;
+      error = data_owner == 2'd1 && ahb_hresp === 1'b1;
       read_value = data_op.address[15:12] == 4'h0 ? ahb_hrdata : dummy_hrdata;
       @(posedge bus_clock);
       #(bus_skew());
@@ -769,23 +800,126 @@ module porrima_tb;
   endtask
 
   // AHB RULES
-  int fabric_settle_edges = 0;
+  // The rules follow the block's own view of the bus. Its data phase is taken
+  // from the address phase at each edge with ahb_hready high, and its internal
+  // fabric reset ends at the second bus clock edge after fabric_rst_n rises, or
+  // with fabric_rst_n in test mode, where the synchronizer is bypassed.
+  int          release_edges = 0;
+  bit          fabric_released = 1'b0;             // the first fabric reset has ended
+  bit          phase_known = 1'b0;
+  bit          phase_valid = 1'b0;
+  bit          phase_mapped = 1'b0;
+  bit          phase_held = 1'b0;                  // addressed while the internal reset was active
+  logic [11:0] phase_address = '0;
+  bit          first_error_seen = 1'b0;            // the last cycle was the first ERROR cycle
+  bit          trace_on = 1'b0;
+  string       response_trace = "";
+
+  wire fabric_in_reset = !fabric_rst_n || (!bus_on_core && release_edges < 2);
+
+  function automatic bit word_mapped(input logic [11:0] address);
+    case (address[11:2])
+      10'h000, 10'h004, 10'h005, 10'h006, 10'h008, 10'h009, 10'h00A, 10'h00B: return 1'b1;
+      default: return 1'b0;
+    endcase
+  endfunction
 
-  always @(negedge bus_clock) begin
+  // O ready and OKAY, w wait, E first and e second ERROR cycle
+  function automatic string response_letter(input logic hreadyout, input logic hresp);
+    case ({hreadyout, hresp})
+      2'b10: return "O";
+      2'b00: return "w";
+      2'b01: return "E";
+      2'b11: return "e";
+      default: return "x";
+    endcase
+  endfunction
+
+  always @(posedge bus_clock or negedge fabric_rst_n)
     if (!fabric_rst_n)
-      fabric_settle_edges <= 0;
-    else if (fabric_settle_edges < 8)
-      fabric_settle_edges <= fabric_settle_edges + 1;
-    if (fabric_started && fabric_rst_n) begin
-      if ($isunknown({ahb_hreadyout, ahb_hresp}))
-        report_failure("unknown value on ahb_hreadyout or ahb_hresp");
+      release_edges <= 0;
+    else if (release_edges < 2)
+      release_edges <= release_edges + 1;
+
+  always @(posedge fabric_rst_n)
+    if (fabric_started)
+      fabric_released <= 1'b1;
+
+  always @(negedge bus_clock) begin
+    logic [1:0] response;
+    response = {ahb_hreadyout, ahb_hresp};
+    if (trace_on)
+      response_trace = {response_trace, response_letter(ahb_hreadyout, ahb_hresp)};
+
+    if (fabric_released && $isunknown(response)) begin
+      report_failure("unknown value on ahb_hreadyout or ahb_hresp");
+    end else if (phase_known && fabric_in_reset) begin
       if (ahb_hresp !== 1'b0)
-        report_failure("ahb_hresp is not OKAY");
-      if (fabric_settle_edges >= 4 && data_owner == 2'd1 && ahb_hreadyout !== 1'b1)
+        report_failure("ahb_hresp not OKAY in a fabric reset");
+      if (ahb_hreadyout !== 1'b1 && !(phase_valid && phase_held))
+        report_failure("ahb_hreadyout low in a fabric reset with no access held");
+    end else if (phase_known) begin
+      if (first_error_seen && response !== 2'b11)
+        report_failure($sformatf("ERROR to 0x%03h not two cycles: hreadyout %b hresp %b after the first",
+                                 phase_address, ahb_hreadyout, ahb_hresp));
+      if (!first_error_seen && response === 2'b11)
+        report_failure("ahb_hresp not OKAY with ahb_hreadyout high outside the second ERROR cycle");
+      if (ahb_hresp === 1'b1 && !(phase_valid && !phase_mapped))
+        report_failure(phase_valid ? $sformatf("ERROR for the mapped address 0x%03h", phase_address)
+                                   : "ERROR with no transfer in the data phase");
+      if (phase_valid && !phase_mapped && !first_error_seen && response !== 2'b01)
+        report_failure($sformatf("unmapped address 0x%03h without ERROR: hreadyout %b hresp %b",
+                                 phase_address, ahb_hreadyout, ahb_hresp));
+      if (response === 2'b00)
         report_failure("wait state from the block outside a fabric reset");
     end
+    first_error_seen = !fabric_in_reset && response === 2'b01;
+
+    if (ahb_hready === 1'b1) begin
+      phase_known = 1'b1;
+      phase_valid = ahb_hsel === 1'b1 && ahb_htrans[1] === 1'b1;
+      phase_mapped = word_mapped(ahb_haddr);
+      phase_held = fabric_in_reset;
+      phase_address = ahb_haddr;
+    end
   end
 
+  task automatic start_trace();
+    response_trace = "";
+    trace_on = 1'b1;
+  endtask
+
+  task automatic check_trace(input string expected, input string what);
+    trace_on = 1'b0;
+    check(response_trace == expected, $sformatf("%s: responses %s, expected %s (O ready, w wait, E and e ERROR)",
+                                                what, response_trace, expected));
+  endtask
+
+  function automatic string response_name(input bit error);
+    if (error)
+      return "ERROR";
+    return "OKAY";
+  endfunction
+
+  function automatic string access_name(input bit write);
+    if (write)
+      return "write";
+    return "read";
+  endfunction
+
+  // the response of operation index of the last sequence
+  function automatic void check_response(input int index, input bit error, input string what);
+    int waits = error ? 1 : 0;
+    check(!ahb_cancelled[index] && ahb_errors[index] == error && ahb_waits[index] == waits,
+          $sformatf("%s: %s after %0d wait cycles, expected %s after %0d", what,
+                    ahb_cancelled[index] ? "cancelled" : response_name(ahb_errors[index]), ahb_waits[index],
+                    response_name(error), waits));
+  endfunction
+
+  function automatic void check_last_response(input bit error, input string what);
+    check_response(ahb_errors.size() - 1, error, what);
+  endfunction
+
   // Status after the samples from first on, streamed since the last core reset.
   task automatic check_status(input int first, input int segments);
     logic [31:0] status0;
@@ -1141,18 +1275,24 @@ module porrima_tb;
     wait_gain_transfer("after a byte-sized gain write");
 
     // read-only and unmapped addresses
-    foreach (read_only[index])
+    foreach (read_only[index]) begin
       ahb_write(read_only[index], 32'hFFFFFFFF);
-    foreach (unmapped[index])
+      check_last_response(1'b0, $sformatf("write to the read-only 0x%03h", read_only[index]));
+    end
+    foreach (unmapped[index]) begin
       ahb_write(unmapped[index], 32'hFFFFFFFF);
+      check_last_response(1'b1, $sformatf("write to the unmapped 0x%03h", unmapped[index]));
+    end
     expect_read(ID_ADDRESS, ID_VALUE, "ID after a write");
     expect_read(GAIN_STATE_ADDRESS, 32'h0, "GAIN_STATE after writes to read-only and unmapped addresses");
     expect_read(STATUS0_ADDRESS, 32'h0, "STATUS0 after a write");
     expect_read(STATUS1_ADDRESS, 32'h0, "STATUS1 after a write");
     expect_read(SEED_A_ADDRESS, 32'h0, "SEED_A after a write");
     expect_read(SEED_B_ADDRESS, 32'h0, "SEED_B after a write");
-    foreach (unmapped[index])
+    foreach (unmapped[index]) begin
       expect_read(unmapped[index], 32'h0, $sformatf("unmapped 0x%03h", unmapped[index]));
+      check_last_response(1'b1, $sformatf("read of the unmapped 0x%03h", unmapped[index]));
+    end
     expect_read(GAIN_A_ADDRESS, 32'hE1F, "GAIN_A after writes elsewhere");
     expect_read(GAIN_B_ADDRESS, 32'hA3C, "GAIN_B after writes elsewhere");
 
@@ -1857,51 +1997,407 @@ module porrima_tb;
     check_status(event_index, count_last(1, post_count));
   endtask
 
-  // MAIN
-  int watchdog_cycles = 400000;
+  // UNMAPPED ADDRESSES
+  // A sequence with no idle cycle gives each transfer of the block one cycle,
+  // or two for an ERROR, and the first letter is its first address phase.
+  function automatic string planned_responses();
+    string letters = "O";
+    foreach (ahb_ops[index])
+      if (word_mapped(ahb_ops[index].address[11:0]))
+        letters = {letters, "O"};
+      else
+        letters = {letters, "Ee"};
+    return {letters, "OO"};
+  endfunction
 
-  initial begin
-    if (!$value$plusargs("test=%s", test_name))
-      test_name = "workload";
-    void'($value$plusargs("seed=%d", seed));
-    void'($value$plusargs("period_ns=%f", core_period));
-    core_skew = core_period / 10.0;
-    void'($urandom(seed));
-    $display("run %s, seed %0d, core period %0.3f ns", test_name, seed, core_period);
-    if (test_name != "jtag") begin
-      load_case();
-      watchdog_cycles = 12 * sample_count + 120000;
-      if (test_name == "core_reset")
-        watchdog_cycles += (RESET_LEAD_LAST - RESET_LEAD_FIRST + 1) * 8000;
+  task automatic execute_traced(input string expected, input string what);
+    @(posedge bus_clock);
+    #(bus_skew() / 2.0);
+    ahb_immediate = 1'b1;
+    start_trace();
+    ahb_execute();
+    repeat (2) @(negedge bus_clock);
+    #(bus_skew());
+    check_trace(expected, what);
+  endtask
+
+  function automatic logic [15:0] word_address(input int word);
+    return 16'(word * 4);
+  endfunction
+
+  task automatic run_unmapped();
+    logic [31:0] gain_a = 32'h2A7;
+    logic [31:0] gain_b = 32'h5C1;
+    logic [31:0] status[4];
+    logic [31:0] expected;
+    logic [15:0] status_addresses[4] = '{STATUS0_ADDRESS, STATUS1_ADDRESS, SEED_A_ADDRESS, SEED_B_ADDRESS};
+    logic [15:0] read_only[$] = '{ID_ADDRESS, GAIN_STATE_ADDRESS, STATUS0_ADDRESS, STATUS1_ADDRESS,
+                                  SEED_A_ADDRESS, SEED_B_ADDRESS};
+    int          unmapped_words[$];
+
+    pulse_fabric_reset();
+    wait_gain_transfer("after the fabric reset");
+    ahb_write(GAIN_A_ADDRESS, gain_a);
+    ahb_write(GAIN_B_ADDRESS, gain_b);
+    wait_gain_transfer("after the gain writes");
+    repeat (200) @(posedge bus_clock);
+    foreach (status[index])
+      ahb_read(status_addresses[index], status[index]);
+    for (int word = 0; word < 1024; word++)
+      if (!word_mapped(12'(word * 4)))
+        unmapped_words.push_back(word);
+    check(unmapped_words.size() == 1016, $sformatf("%0d unmapped words, expected 1016", unmapped_words.size()));
+
+    // ID
+    expect_read(ID_ADDRESS, ID_VALUE, "ID");
+    check_last_response(1'b0, "read of ID");
+    ahb_ops.push_back('{write: 1'b0, size: 3'b000, address: ID_ADDRESS | 16'h3, data: '0});
+    ahb_execute();
+    check_word(ahb_results[0], ID_VALUE, "ID by a byte read of 0x003");
+
+    // every word read, back to back
+    idle_gaps = 1'b0;
+    for (int word = 0; word < 1024; word++)
+      ahb_ops.push_back('{write: 1'b0, size: 3'($urandom_range(0, 2)), address: word_address(word) | 16'(word % 4),
+                          data: '0});
+    ahb_execute();
+    idle_gaps = 1'b1;
+    for (int word = 0; word < 1024; word++) begin
+      case (word)
+        0:              expected = ID_VALUE;
+        4:              expected = gain_a;
+        5:              expected = gain_b;
+        8, 9, 10, 11:   expected = status[word - 8];
+        default:        expected = 32'h0;
+      endcase
+      check_word(ahb_results[word], expected, $sformatf("0x%03h in the read of every word", word * 4));
+      check_response(word, !word_mapped(12'(word * 4)),
+                     $sformatf("read of 0x%03h in the read of every word", word * 4));
     end
-    start_up_reset();
 
-    if (test_name == "workload")
+    // every unmapped word written, each followed by a read of GAIN_STATE
+    idle_gaps = 1'b0;
+    foreach (unmapped_words[index]) begin
+      queue_op(1'b1, word_address(unmapped_words[index]), 32'hFFFFFFFF);
+      queue_op(1'b0, GAIN_STATE_ADDRESS, '0);
+    end
+    ahb_execute();
+    idle_gaps = 1'b1;
+    foreach (unmapped_words[index]) begin
+      check_response(2 * index, 1'b1, $sformatf("write to the unmapped 0x%03h", unmapped_words[index] * 4));
+      check_response(2 * index + 1, 1'b0, "read of GAIN_STATE behind an unmapped write");
+      check_word(ahb_results[2 * index + 1], 32'h0,
+                 $sformatf("GAIN_STATE right after a write to the unmapped 0x%03h", unmapped_words[index] * 4));
+    end
+    expect_read(GAIN_A_ADDRESS, gain_a, "GAIN_A after writes to every unmapped word");
+    expect_read(GAIN_B_ADDRESS, gain_b, "GAIN_B after writes to every unmapped word");
+    expect_read(ID_ADDRESS, ID_VALUE, "ID after writes to every unmapped word");
+
+    // read-only registers written: OKAY and ignored
+    foreach (read_only[index]) begin
+      ahb_write(read_only[index], 32'hFFFFFFFF);
+      check_last_response(1'b0, $sformatf("write to the read-only 0x%03h", read_only[index]));
+    end
+    expect_read(ID_ADDRESS, ID_VALUE, "ID after a write to it");
+    expect_read(GAIN_STATE_ADDRESS, 32'h0, "GAIN_STATE after writes to the read-only registers");
+    foreach (status[index])
+      expect_read(status_addresses[index], status[index],
+                  $sformatf("0x%03h after writes to the read-only registers", status_addresses[index]));
+
+    // back to back: mapped and unmapped in every order
+    idle_gaps = 1'b0;
+    queue_op(1'b0, GAIN_A_ADDRESS, '0);
+    queue_op(1'b0, 16'h030, '0);
+    queue_op(1'b1, 16'h034, 32'hFFFFFFFF);
+    queue_op(1'b1, GAIN_A_ADDRESS, 32'h3D9);
+    queue_op(1'b0, GAIN_A_ADDRESS, '0);
+    queue_op(1'b1, 16'h7F0, 32'hFFFFFFFF);
+    queue_op(1'b0, 16'hFFC, '0);
+    queue_op(1'b0, ID_ADDRESS, '0);
+    queue_op(1'b1, GAIN_B_ADDRESS, 32'h6E2);
+    queue_op(1'b0, 16'h410, '0);                   // GAIN_A's word with bit 8 set
+    queue_op(1'b0, GAIN_B_ADDRESS, '0);
+    execute_traced(planned_responses(), "mapped and unmapped back to back");
+    idle_gaps = 1'b1;
+    check_word(ahb_results[0], gain_a, "GAIN_A before an unmapped read");
+    check_word(ahb_results[1], 32'h0, "unmapped 0x030 after a mapped read");
+    check_word(ahb_results[4], 32'h3D9, "GAIN_A written right after an unmapped write");
+    check_word(ahb_results[6], 32'h0, "unmapped 0xFFC after an unmapped write");
+    check_word(ahb_results[7], ID_VALUE, "ID right after an unmapped read");
+    check_word(ahb_results[9], 32'h0, "unmapped 0x410 after a GAIN_B write");
+    check_word(ahb_results[10], 32'h6E2, "GAIN_B after an unmapped read");
+    foreach (ahb_errors[index])
+      check_response(index, index inside {1, 2, 5, 6, 9}, $sformatf("transfer %0d of the back-to-back sequence", index));
+    wait_gain_transfer("after the back-to-back sequence");
+
+    // behind wait states of the second slave
+    for (int round = 0; round < 8; round++) begin
+      queue_op(1'b1, DUMMY_BASE | 16'(round * 4), $urandom());
+      queue_op(1'b0, 16'h0C0 | 16'(round * 4), '0);
+      queue_op(1'b0, DUMMY_BASE | 16'(round * 4), '0);
+      queue_op(1'b1, 16'h800 | 16'(round * 20), 32'hFFFFFFFF);
+      queue_op(1'b0, GAIN_B_ADDRESS, '0);
+      ahb_execute();
+      check_response(1, 1'b1, "unmapped read behind the second slave");
+      check_word(ahb_results[1], 32'h0, "unmapped read behind the second slave");
+      check_word(ahb_results[2], {16'hD0D0, DUMMY_BASE | 16'(round * 4)}, "second slave after an unmapped read");
+      check_response(3, 1'b1, "unmapped write behind the second slave");
+      check_response(4, 1'b0, "GAIN_B read behind the second slave");
+      check_word(ahb_results[4], 32'h6E2, "GAIN_B after unmapped accesses behind the second slave");
+    end
+
+    // the next transfer cancelled to IDLE in the second ERROR cycle
+    idle_gaps = 1'b0;
+    cancel_on_error = 1'b1;
+    queue_op(1'b0, 16'h040, '0);
+    queue_op(1'b1, GAIN_A_ADDRESS, 32'h1B4);
+    execute_traced("OEeOO", "an unmapped read with the write behind it cancelled");
+    check_response(0, 1'b1, "unmapped read before a cancelled write");
+    check(ahb_cancelled[1], "the write behind an unmapped read was not cancelled");
+    queue_op(1'b0, 16'h044, '0);
+    queue_op(1'b0, 16'h048, '0);
+    queue_op(1'b0, GAIN_A_ADDRESS, '0);
+    execute_traced("OEeOOOO", "an unmapped read with the unmapped read behind it cancelled");
+    check(ahb_cancelled[1], "the unmapped read behind an unmapped read was not cancelled");
+    check_response(2, 1'b0, "GAIN_A read after a cancelled transfer");
+    check_word(ahb_results[2], 32'h3D9, "GAIN_A after its write was cancelled");
+    cancel_on_error = 1'b0;
+
+    // the same transfers not cancelled
+    queue_op(1'b0, 16'h040, '0);
+    queue_op(1'b1, GAIN_A_ADDRESS, 32'h1B4);
+    queue_op(1'b0, GAIN_A_ADDRESS, '0);
+    execute_traced(planned_responses(), "an unmapped read with the write behind it kept");
+    idle_gaps = 1'b1;
+    check_response(1, 1'b0, "write kept in the second ERROR cycle");
+    check_word(ahb_results[2], 32'h1B4, "GAIN_A written in the second ERROR cycle");
+    wait_gain_transfer("after the write in the second ERROR cycle");
+  endtask
+
+  // ERROR RESPONSE IN A FABRIC RESET
+  // A reset is asserted half a skew after an edge, as pulse_fabric_reset does,
+  // and the response is read just before and just after it.
+  task automatic reset_in_error(input int error_cycle, input bit write, input logic [15:0] address);
+    string      what = $sformatf("a fabric reset in ERROR cycle %0d of an unmapped %s", error_cycle,
+                                 access_name(write));
+    logic [1:0] response_before = '0;
+    logic [1:0] response_after = '0;
+
+    idle_gaps = 1'b0;
+    queue_op(write, address, 32'hFFFFFFFF);
+    @(posedge fabric_clk);
+    #(FABRIC_SKEW / 2.0);
+    ahb_immediate = 1'b1;
+    fork
+      ahb_execute();
+      begin
+        repeat (error_cycle) @(posedge fabric_clk);
+        #(FABRIC_SKEW / 4.0);
+        response_before = {ahb_hreadyout, ahb_hresp};
+        #(FABRIC_SKEW / 4.0);
+        fabric_rst_n = 1'b0;
+        #(FABRIC_SKEW / 8.0);
+        response_after = {ahb_hreadyout, ahb_hresp};
+        #(4.0 * FABRIC_PERIOD - FABRIC_SKEW / 8.0);
+        fabric_rst_n = 1'b1;
+      end
+    join
+    idle_gaps = 1'b1;
+    check(response_before === (error_cycle == 1 ? 2'b01 : 2'b11),
+          $sformatf("%s: hreadyout %b hresp %b before the reset", what, response_before[1], response_before[0]));
+    check(response_after === 2'b10, $sformatf("%s: hreadyout %b hresp %b right after it, expected high and OKAY",
+                                     what, response_after[1], response_after[0]));
+    check(!ahb_errors[0] && ahb_waits[0] == error_cycle - 1,
+          $sformatf("%s: the master saw %s after %0d wait cycles, expected OKAY after %0d", what,
+                    response_name(ahb_errors[0]), ahb_waits[0], error_cycle - 1));
+    wait_gain_transfer({"after ", what});
+
+    // the next unmapped access has its whole response
+    idle_gaps = 1'b0;
+    queue_op(write, address, 32'hFFFFFFFF);
+    queue_op(1'b0, GAIN_A_ADDRESS, '0);
+    execute_traced(planned_responses(), {"the first unmapped access after ", what});
+    idle_gaps = 1'b1;
+    check_response(0, 1'b1, {"the first unmapped access after ", what});
+    check_word(ahb_results[1], DEFAULT_GAIN, {"GAIN_A after ", what});
+  endtask
+
+  // An access addressed at edge 1 to 4 of pulse_fabric_reset falls in the
+  // reset, at edge 5 in the first cycle after fabric_rst_n rises, and at edge 6
+  // at the release of the internal reset. Up to edge 5 it is held with OKAY
+  // waits until that release.
+  task automatic unmapped_through_reset(input int edge_index, input bit write, input logic [15:0] address);
+    string what = $sformatf("unmapped %s addressed at edge %0d of a fabric reset", access_name(write), edge_index);
+    string expected = "O";
+    int    waits = edge_index < 6 ? 7 - edge_index : 1;
+
+    for (int cycle = edge_index; cycle < 6; cycle++)
+      expected = {expected, "w"};
+    expected = {expected, "EeOOO"};
+    idle_gaps = 1'b0;
+    queue_op(write, address, 32'hFFFFFFFF);
+    queue_op(1'b0, GAIN_A_ADDRESS, '0);
+    fork
+      pulse_fabric_reset();
+      begin
+        @(posedge fabric_clk);
+        repeat (edge_index - 1) @(posedge fabric_clk);
+        #(FABRIC_SKEW / 2.0);
+        ahb_immediate = 1'b1;
+        start_trace();
+        ahb_execute();
+        repeat (2) @(negedge fabric_clk);
+        #(FABRIC_SKEW);
+      end
+    join
+    idle_gaps = 1'b1;
+    check_trace(expected, what);
+    check(ahb_errors[0] && ahb_waits[0] == waits,
+          $sformatf("%s: %s after %0d wait cycles, expected ERROR after %0d", what,
+                    response_name(ahb_errors[0]), ahb_waits[0], waits));
+    check_word(ahb_results[0], 32'h0, what);
+    check_response(1, 1'b0, {"GAIN_A read behind an ", what});
+    check_word(ahb_results[1], DEFAULT_GAIN, {"GAIN_A behind an ", what});
+    wait_gain_transfer({"after an ", what});
+  endtask
+
+  task automatic run_error_reset();
+    pulse_fabric_reset();
+    wait_gain_transfer("after the fabric reset");
+
+    // a reset in either ERROR cycle ends the response at once
+    reset_in_error(1, 1'b0, 16'h030);
+    reset_in_error(2, 1'b0, 16'h7FC);
+    reset_in_error(1, 1'b1, 16'h410);
+    reset_in_error(2, 1'b1, 16'h414);
+
+    // an unmapped access held through the reset's tail, and just after it
+    for (int edge_index = 1; edge_index <= 7; edge_index++)
+      unmapped_through_reset(edge_index, edge_index % 2 == 1, edge_index % 2 == 1 ? 16'h410 : 16'h03C);
+  endtask
+
+  // IDCODE
+  task automatic run_idcode();
+    logic [63:0] captured;
+    logic        sampled;
+    logic [3:0]  others[$] = '{IR_SCAN_MODE, IR_MBIST_CTRL, IR_MBIST_STATUS, IR_BYPASS, 4'b0000, 4'b1010};
+
+    // after Test-Logic-Reset, from Run-Test/Idle and from the middle of a scan
+    tap_go_idle();
+    shift_instruction(IR_BYPASS);
+    tap_reset_by_tms();
+    tap_shift(1'b0, 40, 64'h5A, captured);
+    check_word(captured[31:0], IDCODE_VALUE, "IDCODE after Test-Logic-Reset");
+    check(captured[39:32] === 8'h5A, $sformatf("IDCODE after Test-Logic-Reset is not 32 bits long, bits 39:32 0x%02h",
+                                               captured[39:32]));
+    tap_shift(1'b0, 32, 64'hFFFF_FFFF, captured);
+    check_word(captured[31:0], IDCODE_VALUE, "IDCODE captured again at the next scan");
+    shift_instruction(IR_MBIST_STATUS);
+    tap_step(1'b1, 1'b0, sampled);
+    tap_step(1'b0, 1'b0, sampled);
+    repeat (6) tap_step(1'b0, 1'b0, sampled);
+    tap_reset_by_tms();
+    tap_shift(1'b0, 32, '0, captured);
+    check_word(captured[31:0], IDCODE_VALUE, "IDCODE after Test-Logic-Reset from Shift-DR");
+
+    // after an IR scan, from each other instruction
+    foreach (others[index]) begin
+      shift_instruction(others[index]);
+      shift_instruction(IR_IDCODE);
+      tap_shift(1'b0, 40, 64'hC3, captured);
+      check_word(captured[31:0], IDCODE_VALUE, $sformatf("IDCODE after an IR scan from 0b%04b", others[index]));
+      check(captured[39:32] === 8'hC3, $sformatf("IDCODE after an IR scan from 0b%04b is not 32 bits long",
+                                                 others[index]));
+    end
+  endtask
+
+  // MAIN
+  // +test=gains,unmapped runs gains and then unmapped in one simulation. The
+  // runs of release 1.0 start from the first reset, so only one of them may
+  // come first, and the others follow from the state that it leaves.
+  int    watchdog_cycles = 400000;
+  string run_names[$];
+
+  function automatic bit first_only(input string name);
+    return name == "workload" || name == "stalls" || name == "framing" || name == "gains" || name == "core_reset"
+        || name == "fabric_reset" || name == "resets" || name == "bist" || name == "pilot_hold" || name == "queued"
+        || name == "jtag" || name == "clock_stop";
+  endfunction
+
+  function automatic bit needs_case(input string name);
+    return first_only(name) && name != "jtag";
+  endfunction
+
+  function automatic void split_run_names(input string text);
+    int start = 0;
+    run_names.delete();
+    for (int index = 0; index <= text.len(); index++)
+      if (index == text.len() || text.getc(index) == ",") begin
+        run_names.push_back(text.substr(start, index - 1));
+        start = index + 1;
+      end
+  endfunction
+
+  task automatic run_one(input string name);
+    $display("run %s from %0.3f ns", name, $realtime);
+    if (name == "workload")
       run_workload();
-    else if (test_name == "stalls")
+    else if (name == "stalls")
       run_stalls();
-    else if (test_name == "framing")
+    else if (name == "framing")
       run_framing();
-    else if (test_name == "gains")
+    else if (name == "gains")
       run_gains();
-    else if (test_name == "core_reset")
+    else if (name == "core_reset")
       run_core_reset();
-    else if (test_name == "fabric_reset")
+    else if (name == "fabric_reset")
       run_fabric_reset();
-    else if (test_name == "resets")
+    else if (name == "resets")
       run_resets();
-    else if (test_name == "bist")
+    else if (name == "bist")
       run_bist();
-    else if (test_name == "pilot_hold")
+    else if (name == "pilot_hold")
       run_pilot_hold();
-    else if (test_name == "queued")
+    else if (name == "queued")
       run_queued();
-    else if (test_name == "jtag")
+    else if (name == "jtag")
       run_jtag();
-    else if (test_name == "clock_stop")
+    else if (name == "clock_stop")
       run_clock_stop();
+    else if (name == "unmapped")
+      run_unmapped();
+    else if (name == "error_reset")
+      run_error_reset();
+    else if (name == "idcode")
+      run_idcode();
     else
-      report_failure($sformatf("unknown run %s", test_name));
+      report_failure($sformatf("unknown run %s", name));
+  endtask
+
+  initial begin
+    if (!$value$plusargs("test=%s", test_name))
+      test_name = "workload";
+    void'($value$plusargs("seed=%d", seed));
+    void'($value$plusargs("period_ns=%f", core_period));
+    core_skew = core_period / 10.0;
+    void'($urandom(seed));
+    $display("run %s, seed %0d, core period %0.3f ns", test_name, seed, core_period);
+    split_run_names(test_name);
+    if (needs_case(run_names[0])) begin
+      load_case(run_names[0]);
+      watchdog_cycles = 12 * sample_count + 120000;
+      if (run_names[0] == "core_reset")
+        watchdog_cycles += (RESET_LEAD_LAST - RESET_LEAD_FIRST + 1) * 8000;
+    end
+    watchdog_cycles += 60000 * (run_names.size() - 1);
+    start_up_reset();
+
+    foreach (run_names[index]) begin
+      if (index > 0 && first_only(run_names[index]))
+        report_failure($sformatf("run %s can only come first", run_names[index]));
+      else
+        run_one(run_names[index]);
+    end
 
     finish_run();
   end
