diff --git a/rtl/lira_oct.sv b/rtl/lira_oct.sv
index cfc2c73..640a39b 100644
--- a/rtl/lira_oct.sv
+++ b/rtl/lira_oct.sv
@@ -115,6 +115,7 @@ module lira_oct #(
   logic [2:0]                    cmd_opcode;
   logic [8:0]                    cmd_stream;
   logic [PIPES-1:0][3:0][31:0]   error_count;
+  logic [PIPES-1:0][3:0]         error_clear;
   logic [7:0]                    credit_count;
 
   lira_ingest #(
@@ -187,7 +188,8 @@ module lira_oct #(
     .cmd_opcode     (cmd_opcode),
     .cmd_stream     (cmd_stream),
     .credit_count   (credit_count),
-    .error_count    (error_count)
+    .error_count    (error_count),
+    .error_clear    (error_clear)
   );
 
   // ===========================================================================
@@ -222,7 +224,8 @@ module lira_oct #(
       .err_ack_stale    (error_count[p][0]),
       .err_ack_ahead    (error_count[p][1]),
       .err_ack_disabled (error_count[p][2]),
-      .err_op_disabled  (error_count[p][3])
+      .err_op_disabled  (error_count[p][3]),
+      .err_clear        (error_clear[p])
     );
   end
 
diff --git a/rtl/lira_pipe.sv b/rtl/lira_pipe.sv
index 9f0160d..1b420ef 100644
--- a/rtl/lira_pipe.sv
+++ b/rtl/lira_pipe.sv
@@ -35,7 +35,8 @@ module lira_pipe #(
   output logic [31:0]  err_ack_stale,
   output logic [31:0]  err_ack_ahead,
   output logic [31:0]  err_ack_disabled,
-  output logic [31:0]  err_op_disabled
+  output logic [31:0]  err_op_disabled,
+  input  logic [3:0]   err_clear
 );
 
   // ---------------------------------------------------------------------------
@@ -122,7 +123,8 @@ module lira_pipe #(
     .err_ack_stale      (err_ack_stale),
     .err_ack_ahead      (err_ack_ahead),
     .err_ack_disabled   (err_ack_disabled),
-    .err_op_disabled    (err_op_disabled)
+    .err_op_disabled    (err_op_disabled),
+    .err_clear          (err_clear)
   );
 
   lira_issue #(
diff --git a/rtl/lira_ring_core_port.sv b/rtl/lira_ring_core_port.sv
index 77171e4..8cd286d 100644
--- a/rtl/lira_ring_core_port.sv
+++ b/rtl/lira_ring_core_port.sv
@@ -32,7 +32,10 @@ module lira_ring_core_port #(
 
   // Register sources
   input  logic [7:0]                     credit_count,
-  input  logic [PIPES-1:0][3:0][31:0]    error_count
+  input  logic [PIPES-1:0][3:0][31:0]    error_count,
+
+  // Error counter clears, one cycle each, from a write to ERR_p_k
+  output logic [PIPES-1:0][3:0]          error_clear
 );
 
   localparam logic [2:0] OPCODE_ENABLE_ALL = 3'd4;
@@ -73,6 +76,11 @@ module lira_ring_core_port #(
   logic             snapshot;
   logic [31:0]      snapshot_data;
   logic             snapshot_clk;
+  localparam int COUNTER_BITS = $clog2(PIPES * 4);
+
+  logic                    error_address;
+  logic                    clear_write;
+  logic [COUNTER_BITS-1:0] clear_index;
 
   // Address, write data and read data cross as held values, qualified by the
   // synchronized request and acknowledge levels.
@@ -111,7 +119,7 @@ module lira_ring_core_port #(
         PORT_DECODE: begin
           if (ring_reset_sync) begin
             state_q <= PORT_IDLE;
-          end else if (access_write_q) begin
+          end else if (access_write_q & ~error_address) begin
             for (int p = 0; p < PIPES; p++) begin
               pending_q[p] <= (cmd_opcode == OPCODE_ENABLE_ALL) | (int'(cmd_stream) % PIPES == p);
             end
@@ -151,6 +159,17 @@ module lira_ring_core_port #(
 
   assign cmd_valid = pending_q;
 
+  // A write to an error counter is no command: in the decode cycle it clears
+  // the counter that its address names, unless the ring resets, and is then
+  // acknowledged like a read. The counter reads zero from the next edge.
+  assign clear_write = (state_q == PORT_DECODE) & access_write_q & error_address & ~ring_reset_sync;
+
+  assign clear_index = access_address_q[COUNTER_BITS-1:0];
+
+  for (genvar i = 0; i < PIPES * 4; i++) begin : g_clear
+    assign error_clear[i / 4][i % 4] = clear_write & (int'(clear_index) == i);
+  end
+
   // ===========================================================================
   // Register snapshot
   // ===========================================================================
@@ -159,13 +178,14 @@ module lira_ring_core_port #(
   logic [PIPES*4-1:0][31:0] error_flat;
   logic [7:0]               error_index;
 
-  assign error_flat  = error_count;
-  assign error_index = access_address_q - 8'h10;
+  assign error_flat    = error_count;
+  assign error_index   = access_address_q - 8'h10;
+  assign error_address = (access_address_q >= 8'h10) & (error_index < 8'(PIPES * 4));
 
   always_comb begin
     if (access_address_q == 8'h03) begin
       snapshot_data = {24'd0, credit_count};
-    end else if ((access_address_q >= 8'h10) & (error_index < 8'(PIPES * 4))) begin
+    end else if (error_address) begin
       snapshot_data = error_flat[error_index[$clog2(PIPES * 4)-1:0]];
     end else begin
       snapshot_data = 32'd0;
diff --git a/rtl/lira_ring_node.sv b/rtl/lira_ring_node.sv
index e750391..ad521d4 100644
--- a/rtl/lira_ring_node.sv
+++ b/rtl/lira_ring_node.sv
@@ -24,7 +24,8 @@ module lira_ring_node #(
   output logic [2:0]                  cmd_opcode,
   output logic [8:0]                  cmd_stream,
   input  logic [7:0]                  credit_count,
-  input  logic [PIPES-1:0][3:0][31:0] error_count
+  input  logic [PIPES-1:0][3:0][31:0] error_count,
+  output logic [PIPES-1:0][3:0]       error_clear
 );
 
   // Frame types
@@ -93,7 +94,8 @@ module lira_ring_node #(
     .cmd_opcode      (cmd_opcode),
     .cmd_stream      (cmd_stream),
     .credit_count    (credit_count),
-    .error_count     (error_count)
+    .error_count     (error_count),
+    .error_clear     (error_clear)
   );
 
   lira_sync #(
@@ -227,6 +229,7 @@ module lira_ring_node #(
 
   node_state_t node_state_q;
   logic        core_register;
+  logic        error_register;
   logic        core_access;
   logic [3:0]  local_type;
   logic [31:0] local_data;
@@ -244,10 +247,12 @@ module lira_ring_node #(
   assign opcode_valid = (request_data_q[18:16] >= 3'd1) & (request_data_q[18:16] <= 3'd4);
 
   // Address decode. Writes to read-only registers and reads of STREAM_CMD
-  // are answered locally, so only a command or a core read crosses.
-  assign core_register = (request_address_q == ADDRESS_STREAM_CMD)
-                       | (request_address_q == ADDRESS_CPL_CREDITS)
-                       | ((request_address_q >= ADDRESS_ERROR_FIRST) & (request_address_q <= ADDRESS_ERROR_LAST));
+  // are answered locally, so only a command, a write to an error counter
+  // (which clears it) or a core read crosses.
+  assign error_register = (request_address_q >= ADDRESS_ERROR_FIRST) & (request_address_q <= ADDRESS_ERROR_LAST);
+  assign core_register  = (request_address_q == ADDRESS_STREAM_CMD)
+                        | (request_address_q == ADDRESS_CPL_CREDITS)
+                        | error_register;
 
   always_comb begin
     core_access = 1'b0;
@@ -264,7 +269,7 @@ module lira_ring_node #(
         core_access = request_write_q & opcode_valid;
         local_type  = request_write_q ? TYPE_ERROR : TYPE_READ_DATA;
       end else begin
-        core_access = ~request_write_q;
+        core_access = ~request_write_q | error_register;
         local_type  = TYPE_WRITE_DONE;
       end
     end
diff --git a/rtl/lira_window.sv b/rtl/lira_window.sv
index a0c4807..916203c 100644
--- a/rtl/lira_window.sv
+++ b/rtl/lira_window.sv
@@ -47,7 +47,8 @@ module lira_window #(
   output logic [31:0]  err_ack_stale,
   output logic [31:0]  err_ack_ahead,
   output logic [31:0]  err_ack_disabled,
-  output logic [31:0]  err_op_disabled
+  output logic [31:0]  err_op_disabled,
+  input  logic [3:0]   err_clear
 );
 
   // ---------------------------------------------------------------------------
@@ -727,6 +728,11 @@ module lira_window #(
       if (op_disabled_late) begin
         err_op_disabled <= err_op_disabled + 32'd1;
       end
+      // A clear by register write wins over an event in the same cycle
+      if (err_clear[0]) err_ack_stale    <= 32'd0;
+      if (err_clear[1]) err_ack_ahead    <= 32'd0;
+      if (err_clear[2]) err_ack_disabled <= 32'd0;
+      if (err_clear[3]) err_op_disabled  <= 32'd0;
     end
   end
 
