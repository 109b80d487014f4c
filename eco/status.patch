--- a/rtl/acx_seq.sv
+++ b/rtl/acx_seq.sv
@@ -244,6 +244,10 @@
   logic        res_valid_q;
   logic [31:0] res_data_q;
   logic [4:0]  res_tag_q;
+  logic        status_result;
+
+  // status bits other than the enable and the bits held at 0
+  localparam logic [31:0] STATUS_LIVE = 32'h001F_FF1E;
 
   acx_seq_decode u_decode (
     .func       (op_func),
@@ -789,7 +793,12 @@
   end
 
   assign res_valid = res_valid_q;
-  assign res_data = res_data_q;
+  // A status result is presented from the edge after its start, which is the edge on which STREAM_CTRL
+  // acts, so it carries the status word of the cycle before that edge. The enable keeps its value from
+  // before the request, and the bits that the word holds at 0, which the start edge loaded with the rest,
+  // come from the result register too.
+  assign status_result = res_valid_q && status_q && !waiting_q;
+  assign res_data = status_result ? (status & STATUS_LIVE) | (res_data_q & ~STATUS_LIVE) : res_data_q;
   assign res_tag = res_tag_q;
   assign op_count_inc = res_valid_q;
 
