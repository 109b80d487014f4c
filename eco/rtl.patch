--- a/rtl/acx_coefmem.sv
+++ b/rtl/acx_coefmem.sv
@@ -44,6 +44,7 @@
   // address register, macro access, read register
   localparam int EXTRA_STAGES = READ_LATENCY - 3;
 
+  logic        in_request;
   logic        blocked;
   logic        write_granted;
   logic [2:0]  read_granted;
@@ -62,9 +63,11 @@
   logic [31:0] port_rdata;
 
   // arbitration, transform first
-  assign blocked = xf_cm_req | xform_busy | mem_hold;
-  assign cm_in_gnt = cm_in_req & ~blocked;
-  assign cm_seq_gnt = cm_seq_req & ~cm_in_req & ~blocked;
+  // The stream input waits through bist and a started request keeps its grant.
+  assign in_request = cm_in_req & ~mem_hold;
+  assign blocked = xf_cm_req | xform_busy;
+  assign cm_in_gnt = in_request & ~blocked;
+  assign cm_seq_gnt = cm_seq_req & ~in_request & ~blocked;
 
   assign write_granted = cm_seq_gnt & cm_seq_we;
   assign read_granted = {cm_seq_gnt & ~cm_seq_we, cm_in_gnt, xf_cm_req};
@@ -101,7 +104,7 @@
   always_ff @(posedge input_clk) begin
     if (xf_cm_req) begin
       macro_addr <= xf_cm_addr;
-    end else if (cm_in_req) begin
+    end else if (in_request) begin
       macro_addr <= cm_in_addr;
     end else begin
       macro_addr <= cm_seq_addr;
--- a/rtl/acx_fbuf.sv
+++ b/rtl/acx_fbuf.sv
@@ -60,6 +60,7 @@
 
   localparam int SOURCES = 5;
 
+  logic             in_request;
   logic             open;
   logic             take;
   logic             take_we;
@@ -108,13 +109,16 @@
   logic             seq_rvalid_q;
 
   // request ports, stream input first
-  assign open = ~xform_busy & ~mem_hold;
-  assign fb_in_gnt = fb_in_req & open;
-  assign fb_seq_gnt = fb_seq_req & ~fb_in_req & open;
+  // The stream input waits through bist and a started request keeps its grants, so every select
+  // follows the input's request masked by mem_hold.
+  assign in_request = fb_in_req & ~mem_hold;
+  assign open = ~xform_busy;
+  assign fb_in_gnt = in_request & open;
+  assign fb_seq_gnt = fb_seq_req & ~in_request & open;
   assign take = fb_in_gnt | fb_seq_gnt;
-  assign take_we = fb_in_req ? fb_in_we : fb_seq_we;
-  assign take_addr = fb_in_req ? fb_in_addr : fb_seq_addr;
-  assign take_wdata = fb_in_req ? fb_in_wdata : fb_seq_wdata;
+  assign take_we = in_request ? fb_in_we : fb_seq_we;
+  assign take_addr = in_request ? fb_in_addr : fb_seq_addr;
+  assign take_wdata = in_request ? fb_in_wdata : fb_seq_wdata;
 
   // request address register, bank bits computed on the way in
   always_ff @(posedge clk or negedge rst_n) begin
@@ -134,7 +138,7 @@
 
   always_ff @(posedge request_clk) begin
     gen_we_q <= take_we;
-    gen_from_in_q <= fb_in_req;
+    gen_from_in_q <= in_request;
     gen_row_q <= take_addr[10:2];
     gen_bank_q <= {^take_addr, take_addr[0]};
     gen_wdata_q <= take_wdata;
--- a/rtl/acx_seq.sv
+++ b/rtl/acx_seq.sv
@@ -236,6 +236,8 @@
   logic        xform_start_q;
   logic        read_grant;
   logic        reads_outstanding;
+  logic        memory_request;
+  logic        accesses_left;
   logic        mem_idle_q;
 
   // result register
@@ -736,16 +738,22 @@
 
   assign status = {stream_status[31:5], vq_busy || !tags_empty || vq_start_q, xform_busy, stream_status[2:0]};
 
-  // bist: the flag is cleared on the edge that grants a read or starts a transform, so
-  // the controller never sees a stale idle after raising mem_hold
+  // bist
+  // A started request keeps its grants under mem_hold, so the flag is cleared on the edge that starts a
+  // request with a memory access or a transform, and in the cycle in which a store reads its register.
+  // It stays low while an access is left, a read is outstanding or the transform runs, so the controller
+  // never sees a stale idle on the edge of a start.
   assign read_grant = (fb_grant || cm_grant || cb_grant) && !write_q && !vstore_q;
   assign reads_outstanding = running_q && (issued_q != returned_q) && !write_q && !vstore_q && !vbfly_q;
+  assign memory_request = fb_access_q || cm_access_q || cb_access_q || vload_q || vstore_q || send_fb_q;
+  assign accesses_left = fb_req_q || cm_req_q || cb_req_q || (reading_q && vstore_q);
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       mem_idle_q <= 1'b1;
     end else begin
-      mem_idle_q <= !read_grant && !reads_outstanding && !(start && mdct_q) && !(running_q && mdct_q);
+      mem_idle_q <= !read_grant && !reads_outstanding && !accesses_left && !(start && (mdct_q || memory_request))
+                    && !(running_q && mdct_q);
     end
   end
 
--- a/rtl/acx_vq.sv
+++ b/rtl/acx_vq.sv
@@ -195,7 +195,8 @@
   assign mem_idle = !(|active) && !host_busy;
 
   // host access, one at a time while no search is active
-  assign host_grant = cb_seq_req && !(|active) && !host_busy && !mem_hold && !vq_start;
+  // Only a started request raises cb_seq_req, and it keeps its grant under mem_hold.
+  assign host_grant = cb_seq_req && !(|active) && !host_busy && !vq_start;
   assign cb_seq_gnt = host_grant;
   assign host_busy = |host_stage;
 
