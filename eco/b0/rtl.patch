--- a/rtl/txmac_merge.sv
+++ b/rtl/txmac_merge.sv
@@ -41,8 +41,8 @@
   output logic [511:0] pcs_data
 );
 
-  // B0 lowers this to 48 in metal
-  localparam logic [5:0] FETCH_SKIP_BYTES = 6'd56;
+  // 56 in A0, lowered in metal
+  localparam logic [5:0] FETCH_SKIP_BYTES = 6'd48;
 
   localparam logic [1:0] IDLE  = 2'd0;
   localparam logic [1:0] FRAME = 2'd1;
--- a/rtl/txmac_regs.sv
+++ b/rtl/txmac_regs.sv
@@ -78,14 +78,16 @@
   logic        tag_q;
   logic [31:0] register_data;
 
-  // reserved address for the sticky underrun register of B0 (bit 6 flag,
-  // bits 5:0 channel); its decode and read leg are kept for the metal change
+  // sticky underrun register at the reserved address (bit 6 flag, bits 5:0
+  // channel), built from spare cells on the decode and read leg kept in A0
   (* keep *)
   logic        select_reserved_q;
   (* keep *)
   logic [6:0]  reserved_value;
   (* keep *)
   logic [6:0]  reserved_leg;
+  logic        underrun_seen_q;
+  logic [5:0]  underrun_first_q;
 
   // core ready
   always_ff @(posedge clk) begin
@@ -221,14 +223,19 @@
   assign counter_read_channel = address_q[7:2];
   assign counter_read_kind = address_q[1:0];
 
-  // read data
-  // tie cells, so that synthesis keeps one leg a bit for the metal change
-  for (genvar bit_index = 0; bit_index < 7; bit_index++) begin : g_reserved_tie
-    (* keep *)
-    txmac_tie_low u_tie (
-      .low (reserved_value[bit_index])
-    );
+  // sticky underrun, cleared by core reset only
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      underrun_seen_q <= 1'b0;
+      underrun_first_q <= 6'd0;
+    end else if (underrun_strobe && !underrun_seen_q) begin
+      underrun_seen_q <= 1'b1;
+      underrun_first_q <= underrun_channel;
+    end
   end
+
+  // read data
+  assign reserved_value = {underrun_seen_q, underrun_first_q};
   assign reserved_leg = reserved_value & {7{select_reserved_q}};
 
   always_comb begin
--- a/rtl/txmac_tie_low.sv
+++ /dev/null
@@ -1,10 +0,0 @@
-module txmac_tie_low (
-  output logic low
-);
-
-  (* keep *)
-  TIELOx1_ASAP7_75t_L u_cell (
-    .L (low)
-  );
-
-endmodule
