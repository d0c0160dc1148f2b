--- a/rtl/top/iqse.v
+++ b/rtl/top/iqse.v
@@ -36,8 +36,10 @@
 wire         packet_valid;
 wire         adapt_enable;
 wire         log_enable;
+wire         freq_hold;
 wire   [3:0] kp;
 wire   [3:0] ki;
+wire   [3:0] loop_ki;
 wire   [3:0] mu;
 wire   [3:0] interval;
 wire  [39:0] phase_errors_x;
@@ -224,13 +226,17 @@
 );
 
 // Phase loops
+// Both loops see ki as 0 while freq_hold is set, which holds their
+// frequency registers. LOOP_GAIN reads back the register's own ki.
+assign loop_ki = freq_hold ? 4'd0 : ki;
+
 iqse_phase_loop u_loop_x (
     .clk          (clk),
     .reset        (reset),
     .restart_now  (restart_now),
     .loop_blank   (loop_blank),
     .kp           (kp),
-    .ki           (ki),
+    .ki           (loop_ki),
     .phase_errors (phase_errors_x),
     .loop_sincos  (loop_sincos_x),
     .phase        (phase_x),
@@ -243,7 +249,7 @@
     .restart_now  (restart_now),
     .loop_blank   (loop_blank),
     .kp           (kp),
-    .ki           (ki),
+    .ki           (loop_ki),
     .phase_errors (phase_errors_y),
     .loop_sincos  (loop_sincos_y),
     .phase        (phase_y),
@@ -299,6 +305,7 @@
     .error_log_data  (error_log_data),
     .adapt_enable    (adapt_enable),
     .log_enable      (log_enable),
+    .freq_hold       (freq_hold),
     .restart_pending (restart_pending),
     .kp              (kp),
     .ki              (ki),
--- a/rtl/top/iqse_registers.v
+++ b/rtl/top/iqse_registers.v
@@ -23,6 +23,7 @@
     input       [63:0] error_log_data,
     output reg         adapt_enable,
     output reg         log_enable,
+    output reg         freq_hold,
     output reg         restart_pending,
     output reg   [3:0] kp,
     output reg   [3:0] ki,
@@ -68,6 +69,8 @@
 reg         log_2;
 reg         log_error_2;
 reg         log_half_2;
+reg         hold_read_2;
+wire [31:0] answer_data;
 reg  [47:0] answer_3;
 reg  [47:0] answer_4;
 reg  [47:0] answer_5;
@@ -113,10 +116,12 @@
     if (reset) begin
         adapt_enable <= 1'b1;
         log_enable <= 1'b0;
+        freq_hold <= 1'b0;
     end
     else if (write_control) begin
         adapt_enable <= write_data[0];
         log_enable <= write_data[1];
+        freq_hold <= write_data[3];
     end
 end
 
@@ -216,12 +221,19 @@
     log_half_2 <= address[0];
 end
 
+// freq_hold reads back through its own register, ORed into the answer at
+// edge n+3, so the read select into data_2 keeps bit 3 of CONTROL at 0.
+always @(posedge clk) begin
+    hold_read_2 <= status == STATUS_READ && address == 11'h001 && freq_hold;
+end
+
 // Log word joins the answer (n+3)
 assign log_word = log_error_2 ? error_log_data : tap_log_data;
 assign log_half = log_half_2 ? log_word[63:32] : log_word[31:0];
+assign answer_data = log_2 ? log_half : data_2;
 
 always @(posedge clk) begin
-    answer_3 <= {status_2, tag_2, address_2, log_2 ? log_half : data_2};
+    answer_3 <= {status_2, tag_2, address_2, answer_data[31:4], answer_data[3] | hold_read_2, answer_data[2:0]};
 end
 
 // Delay to the answer register (n+8)
