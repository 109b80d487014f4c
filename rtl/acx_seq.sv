module acx_seq
  import acx_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // requests and results
  input  logic         op_valid,
  output logic         op_ready,
  input  logic [5:0]   op_func,
  input  logic [31:0]  op_a,
  input  logic [31:0]  op_b,
  input  logic [4:0]   op_tag,
  output logic         res_valid,
  output logic [31:0]  res_data,
  output logic [4:0]   res_tag,
  output logic         op_count_inc,

  // frame buffer
  output logic         fb_seq_req,
  input  logic         fb_seq_gnt,
  output logic         fb_seq_we,
  output logic [10:0]  fb_seq_addr,
  output logic [31:0]  fb_seq_wdata,
  input  logic         fb_seq_rvalid,
  input  logic [31:0]  fb_seq_rdata,

  // coefficient memory
  output logic         cm_seq_req,
  input  logic         cm_seq_gnt,
  output logic         cm_seq_we,
  output logic [7:0]   cm_seq_addr,
  output logic [31:0]  cm_seq_wdata,
  input  logic         cm_seq_rvalid,
  input  logic [31:0]  cm_seq_rdata,

  // codebook
  output logic         cb_seq_req,
  input  logic         cb_seq_gnt,
  output logic         cb_seq_we,
  output logic [9:0]   cb_seq_addr,
  output logic         cb_seq_half,
  output logic [31:0]  cb_seq_wdata,
  input  logic         cb_seq_rvalid,
  input  logic [31:0]  cb_seq_rdata,

  // register file
  output logic [2:0]   vrf_rd0_addr,
  input  logic [127:0] vrf_rd0_data,
  output logic [2:0]   vrf_rd1_addr,
  input  logic [127:0] vrf_rd1_data,
  output logic [2:0]   vrf_rd2_addr,
  input  logic [127:0] vrf_rd2_data,
  output logic [3:0]   vrf_wr0_pairs,
  output logic [2:0]   vrf_wr0_addr,
  output logic [127:0] vrf_wr0_data,
  output logic [3:0]   vrf_wr1_pairs,
  output logic [2:0]   vrf_wr1_addr,
  output logic [127:0] vrf_wr1_data,

  // normalizer, fed from read port 0
  output logic         norm_in_valid,
  input  logic         norm_out_valid,
  input  logic [127:0] norm_out_data,
  input  logic [3:0]   norm_out_shift,

  // transform engine
  output logic         xform_start,
  output logic         xform_channel,
  input  logic         xform_busy,
  input  logic         xform_done,
  input  logic [4:0]   xform_exponent,
  input  logic         xform_pretwiddle_done,
  output logic         vb_valid,
  output logic [31:0]  vb_a,
  output logic [31:0]  vb_b,
  output logic [31:0]  vb_w,
  output logic         vb_scale,
  input  logic         vb_out_valid,
  input  logic [31:0]  vb_x,
  input  logic [31:0]  vb_y,
  input  logic [1:0]   vb_flags,

  // search unit
  output logic         vq_start,
  input  logic         vq_start_ready,
  output logic [63:0]  vq_target,
  input  logic         vq_result_valid,
  output logic         vq_result_ready,
  input  logic [9:0]   vq_result_index,
  input  logic [19:0]  vq_result_distance,
  input  logic         vq_busy,

  // output words
  output logic         out_valid,
  input  logic         out_ready,
  output logic [31:0]  out_data,
  output logic         out_first,
  output logic         out_last,
  output logic         out_kind,

  // stream control and status
  output logic         stream_enable,
  output logic         stream_restart,
  output logic         stream_clear_error,
  output logic         frame_done,
  output logic [1:0]   pending_clear,
  input  logic [31:0]  stream_status,
  output logic [31:0]  status,

  // bist
  input  logic         mem_hold,
  output logic         mem_idle
);

  // decoded request
  logic        dec_immediate;
  logic        dec_id;
  logic        dec_status;
  logic        dec_stream_ctrl;
  logic        dec_frame_done;
  logic        dec_invalid;
  logic        dec_fb_access;
  logic        dec_cm_access;
  logic        dec_cb_access;
  logic        dec_write;
  logic        dec_vr_write;
  logic        dec_vr_read;
  logic        dec_vload;
  logic        dec_vstore;
  logic        dec_vnorm;
  logic        dec_vbfly;
  logic        dec_mdct;
  logic        dec_search;
  logic        dec_send_fb;
  logic        dec_send_word;
  logic        dec_reads_vrf;
  logic [7:0]  dec_last_index;

  logic        immediate_q;
  logic        id_q;
  logic        status_q;
  logic        stream_ctrl_q;
  logic        frame_done_q;
  logic        invalid_q;
  logic        fb_access_q;
  logic        cm_access_q;
  logic        cb_access_q;
  logic        write_q;
  logic        vr_write_q;
  logic        vr_read_q;
  logic        vload_q;
  logic        vstore_q;
  logic        vnorm_q;
  logic        vbfly_q;
  logic        mdct_q;
  logic        search_q;
  logic        send_fb_q;
  logic        send_word_q;
  logic        reads_vrf_q;
  logic [7:0]  last_index_q;
  logic [16:0] a_q;
  logic [31:0] b_q;
  logic [4:0]  tag_q;

  // register gates
  logic        request_clk;
  logic        fb_open;
  logic        fb_clk;
  logic        operand_clk;
  logic        target_clk;
  logic        result_open;
  logic        result_clk;

  // request state
  logic        accept;
  logic        waiting_q;
  logic        running_q;
  logic        reading_q;
  logic        issuing_q;
  logic        search_idle;
  logic        start;
  logic        finish;
  logic        finish_result;
  logic [31:0] finish_data;

  // memory and butterfly counters
  logic [7:0]  issued_q;
  logic [7:0]  returned_q;
  logic [7:0]  popped_q;
  logic        issue_last;
  logic        return_last;
  logic        pop_last;
  logic [10:0] fb_addr_q;
  logic [31:0] fb_wdata_q;
  logic        fb_req_q;
  logic        cm_req_q;
  logic        cb_req_q;
  logic        fb_grant;
  logic        cm_grant;
  logic        cb_grant;
  logic        mem_rvalid;
  logic [31:0] mem_rdata;
  logic        words_space;
  logic        words_claim;
  logic        words_push;
  logic [31:0] words_push_data;
  logic        words_push_first;
  logic        words_push_last;
  logic        out_pop;

  // vector steps
  logic [1:0]  issue_pair;
  logic [1:0]  next_pair;
  logic [1:0]  return_pair;
  logic [31:0] read_pair;
  logic [31:0] wr0_word;
  logic [1:0]  flags_q;
  logic        vb_issue;
  logic        vb_return;

  // search
  logic        vq_start_q;
  logic        search_started;
  logic        result_take;
  logic [4:0]  search_tag;
  logic        tags_empty;

  // stream control
  logic        stream_enable_q;
  logic        stream_restart_q;
  logic        stream_clear_error_q;
  logic        frame_done_pulse_q;
  logic [1:0]  pending_clear_q;
  logic        xform_start_q;
  logic        read_grant;
  logic        reads_outstanding;
  logic        mem_idle_q;

  // result register
  logic        res_valid_q;
  logic [31:0] res_data_q;
  logic [4:0]  res_tag_q;

  acx_seq_decode u_decode (
    .func       (op_func),
    .count      (op_b[8:0]),
    .immediate  (dec_immediate),
    .id         (dec_id),
    .status     (dec_status),
    .stream_ctrl(dec_stream_ctrl),
    .frame_done (dec_frame_done),
    .invalid    (dec_invalid),
    .fb_access  (dec_fb_access),
    .cm_access  (dec_cm_access),
    .cb_access  (dec_cb_access),
    .write      (dec_write),
    .vr_write   (dec_vr_write),
    .vr_read    (dec_vr_read),
    .vload      (dec_vload),
    .vstore     (dec_vstore),
    .vnorm      (dec_vnorm),
    .vbfly      (dec_vbfly),
    .mdct       (dec_mdct),
    .search     (dec_search),
    .send_fb    (dec_send_fb),
    .send_word  (dec_send_word),
    .reads_vrf  (dec_reads_vrf),
    .last_index (dec_last_index)
  );

  // request acceptance
  assign op_ready = !waiting_q && !running_q;
  assign accept = op_valid && op_ready;

  // open in reset too, for the reset flops behind the gate
  acx_clock_gate u_request_gate (
    .clk      (clk),
    .enable   (accept || !rst_n),
    .scan_en  (scan_en),
    .gated_clk(request_clk)
  );

  always_ff @(posedge request_clk or negedge rst_n) begin
    if (!rst_n) begin
      immediate_q <= 1'b0;
      id_q <= 1'b0;
      status_q <= 1'b0;
      stream_ctrl_q <= 1'b0;
      frame_done_q <= 1'b0;
      invalid_q <= 1'b0;
      fb_access_q <= 1'b0;
      cm_access_q <= 1'b0;
      cb_access_q <= 1'b0;
      write_q <= 1'b0;
      vr_write_q <= 1'b0;
      vr_read_q <= 1'b0;
      vload_q <= 1'b0;
      vstore_q <= 1'b0;
      vnorm_q <= 1'b0;
      vbfly_q <= 1'b0;
      mdct_q <= 1'b0;
      search_q <= 1'b0;
      send_fb_q <= 1'b0;
      send_word_q <= 1'b0;
      reads_vrf_q <= 1'b0;
    end else begin
      immediate_q <= dec_immediate;
      id_q <= dec_id;
      status_q <= dec_status;
      stream_ctrl_q <= dec_stream_ctrl;
      frame_done_q <= dec_frame_done;
      invalid_q <= dec_invalid;
      fb_access_q <= dec_fb_access;
      cm_access_q <= dec_cm_access;
      cb_access_q <= dec_cb_access;
      write_q <= dec_write;
      vr_write_q <= dec_vr_write;
      vr_read_q <= dec_vr_read;
      vload_q <= dec_vload;
      vstore_q <= dec_vstore;
      vnorm_q <= dec_vnorm;
      vbfly_q <= dec_vbfly;
      mdct_q <= dec_mdct;
      search_q <= dec_search;
      send_fb_q <= dec_send_fb;
      send_word_q <= dec_send_word;
      reads_vrf_q <= dec_reads_vrf;
    end
  end

  always_ff @(posedge request_clk) begin
    a_q <= op_a[16:0];
    b_q <= op_b;
    tag_q <= op_tag;
    last_index_q <= dec_last_index;
  end

  // start and finish
  assign search_idle = tags_empty && !vq_busy;
  assign start = waiting_q && !mem_hold && (search_q || search_idle);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting_q <= 1'b0;
      running_q <= 1'b0;
      reading_q <= 1'b0;
      issuing_q <= 1'b0;
    end else begin
      if (accept) begin
        waiting_q <= 1'b1;
      end else if (start) begin
        waiting_q <= 1'b0;
      end
      if (finish) begin
        running_q <= 1'b0;
      end else if (start) begin
        running_q <= 1'b1;
      end
      reading_q <= start && reads_vrf_q;
      if (reading_q && vbfly_q) begin
        issuing_q <= 1'b1;
      end else if (vb_issue && issue_last) begin
        issuing_q <= 1'b0;
      end
    end
  end

  assign issue_last = (issued_q == last_index_q);
  assign return_last = (returned_q == last_index_q);
  assign pop_last = (popped_q == last_index_q);

  assign fb_grant = fb_seq_req && fb_seq_gnt;
  assign cm_grant = cm_seq_req && cm_seq_gnt;
  assign cb_grant = cb_seq_req && cb_seq_gnt;
  assign mem_rvalid = fb_seq_rvalid || cm_seq_rvalid || cb_seq_rvalid;
  assign out_pop = out_valid && out_ready;

  always_comb begin
    finish = 1'b0;
    if (start && immediate_q) begin
      finish = 1'b1;
    end
    if (running_q) begin
      if (write_q && (fb_grant || cm_grant || cb_grant)) begin
        finish = 1'b1;
      end
      if ((fb_access_q || cm_access_q || cb_access_q) && !write_q && mem_rvalid) begin
        finish = 1'b1;
      end
      if (vr_read_q && reading_q) begin
        finish = 1'b1;
      end
      if (vload_q && fb_seq_rvalid && return_last) begin
        finish = 1'b1;
      end
      if (vstore_q && fb_grant && issue_last) begin
        finish = 1'b1;
      end
      if (vnorm_q && norm_out_valid) begin
        finish = 1'b1;
      end
      if (vbfly_q && vb_out_valid && return_last) begin
        finish = 1'b1;
      end
      if (mdct_q && xform_done) begin
        finish = 1'b1;
      end
      if ((send_fb_q || send_word_q) && out_pop && pop_last) begin
        finish = 1'b1;
      end
      if (search_started) begin
        finish = 1'b1;
      end
    end
  end

  // a search returns its result later, through the tag queue
  assign finish_result = finish && !search_q;

  // result data
  always_comb begin
    finish_data = 32'd0;
    if (id_q) begin
      finish_data = {ACX_ID_CODE, ACX_VERSION, 8'(VQ_LANES)};
    end
    if (status_q) begin
      finish_data = status;
    end
    if (invalid_q) begin
      finish_data = 32'hFFFF_FFFF;
    end
    if ((fb_access_q || cm_access_q || cb_access_q) && !write_q) begin
      finish_data = mem_rdata;
    end
    if (vr_read_q) begin
      finish_data = read_pair;
    end
    if (vnorm_q) begin
      finish_data = {28'd0, norm_out_shift};
    end
    if (vbfly_q) begin
      finish_data = {30'd0, flags_q | vb_flags};
    end
    if (mdct_q) begin
      finish_data = {27'd0, xform_exponent};
    end
  end

  // only the addressed unit returns data, so the read data are ored
  assign mem_rdata = (fb_seq_rvalid ? fb_seq_rdata : 32'd0)
                   | (cm_seq_rvalid ? cm_seq_rdata : 32'd0)
                   | (cb_seq_rvalid ? cb_seq_rdata : 32'd0);

  // counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issued_q <= '0;
      returned_q <= '0;
      popped_q <= '0;
    end else if (start) begin
      issued_q <= '0;
      returned_q <= '0;
      popped_q <= '0;
    end else begin
      if (fb_grant || cm_grant || cb_grant || vb_issue) begin
        issued_q <= issued_q + 8'd1;
      end
      if (mem_rvalid || vb_out_valid) begin
        returned_q <= returned_q + 8'd1;
      end
      if (out_pop) begin
        popped_q <= popped_q + 8'd1;
      end
    end
  end

  // memory requests
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fb_req_q <= 1'b0;
      cm_req_q <= 1'b0;
      cb_req_q <= 1'b0;
    end else begin
      if (start && (fb_access_q || vload_q || send_fb_q)) begin
        fb_req_q <= 1'b1;
      end else if (reading_q && vstore_q) begin
        fb_req_q <= 1'b1;
      end else if (fb_grant && issue_last) begin
        fb_req_q <= 1'b0;
      end
      if (start && cm_access_q) begin
        cm_req_q <= 1'b1;
      end else if (cm_grant) begin
        cm_req_q <= 1'b0;
      end
      if (start && cb_access_q) begin
        cb_req_q <= 1'b1;
      end else if (cb_grant) begin
        cb_req_q <= 1'b0;
      end
    end
  end

  assign issue_pair = issued_q[1:0];
  assign next_pair = issue_pair + 2'd1;
  assign return_pair = returned_q[1:0];

  // frame-buffer address and write data
  assign fb_open = waiting_q || reading_q || fb_req_q;

  acx_clock_gate u_fb_gate (
    .clk      (clk),
    .enable   (fb_open),
    .scan_en  (scan_en),
    .gated_clk(fb_clk)
  );

  always_ff @(posedge fb_clk) begin
    if (start) begin
      fb_addr_q <= (vload_q || vstore_q) ? b_q[10:0] : a_q[10:0];
    end else if (fb_grant) begin
      fb_addr_q <= fb_addr_q + 11'd1;
    end
    if (start) begin
      fb_wdata_q <= b_q;
    end else if (reading_q) begin
      fb_wdata_q <= vrf_rd0_data[31:0];
    end else if (fb_grant) begin
      fb_wdata_q <= vrf_rd0_data[32*next_pair +: 32];
    end
  end

  // a send waits for queue space before each read, so no word in flight can overflow it
  assign fb_seq_req = fb_req_q && (!send_fb_q || words_space);
  assign fb_seq_we = write_q || vstore_q;
  assign fb_seq_addr = fb_addr_q;
  assign fb_seq_wdata = fb_wdata_q;

  assign cm_seq_req = cm_req_q;
  assign cm_seq_we = write_q;
  assign cm_seq_addr = a_q[7:0];
  assign cm_seq_wdata = b_q;

  assign cb_seq_req = cb_req_q;
  assign cb_seq_we = write_q;
  assign cb_seq_addr = a_q[9:0];
  assign cb_seq_half = a_q[16];
  assign cb_seq_wdata = b_q;

  // output words
  assign words_claim = (fb_grant && send_fb_q) || (start && send_word_q);
  assign words_push = (running_q && send_fb_q && fb_seq_rvalid) || (start && send_word_q);
  assign words_push_data = send_word_q ? b_q : fb_seq_rdata;
  assign words_push_first = send_word_q ? a_q[0] : (returned_q == 8'd0);
  assign words_push_last = send_word_q ? a_q[1] : return_last;

  acx_seq_words u_words (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .claim     (words_claim),
    .space     (words_space),
    .push      (words_push),
    .push_data (words_push_data),
    .push_first(words_push_first),
    .push_last (words_push_last),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  (out_data),
    .out_first (out_first),
    .out_last  (out_last)
  );

  assign out_kind = send_word_q ? a_q[2] : b_q[16];

  // register file reads
  assign vrf_rd0_addr = vnorm_q ? a_q[6:4] : a_q[2:0];
  assign vrf_rd1_addr = a_q[6:4];
  assign vrf_rd2_addr = a_q[10:8];
  assign read_pair = vrf_rd0_data[32*a_q[5:4] +: 32];

  // register file writes
  assign vb_return = running_q && vbfly_q && vb_out_valid;

  always_comb begin
    vrf_wr0_pairs = 4'd0;
    if (start && vr_write_q) begin
      vrf_wr0_pairs = 4'd1 << a_q[5:4];
    end
    if (running_q && vload_q && fb_seq_rvalid) begin
      vrf_wr0_pairs = 4'd1 << return_pair;
    end
    if (running_q && vnorm_q && norm_out_valid) begin
      vrf_wr0_pairs = 4'hF;
    end
    if (vb_return) begin
      vrf_wr0_pairs = 4'd1 << return_pair;
    end
  end

  always_comb begin
    if (vr_write_q) begin
      wr0_word = b_q;
    end else if (vload_q) begin
      wr0_word = fb_seq_rdata;
    end else begin
      wr0_word = vb_x;
    end
  end

  assign vrf_wr0_addr = a_q[2:0];
  assign vrf_wr0_data = vnorm_q ? norm_out_data : {4{wr0_word}};
  assign vrf_wr1_pairs = vb_return ? (4'd1 << return_pair) : 4'd0;
  assign vrf_wr1_addr = a_q[6:4];
  assign vrf_wr1_data = {4{vb_y}};

  // normalizer
  assign norm_in_valid = reading_q && vnorm_q;

  // vector butterfly, one lane pair per cycle from the read ports
  assign vb_issue = running_q && vbfly_q && (reading_q || issuing_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vb_valid <= 1'b0;
    end else begin
      vb_valid <= vb_issue;
    end
  end

  acx_clock_gate u_operand_gate (
    .clk      (clk),
    .enable   (vb_issue),
    .scan_en  (scan_en),
    .gated_clk(operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    vb_a <= vrf_rd0_data[32*issue_pair +: 32];
    vb_b <= vrf_rd1_data[32*issue_pair +: 32];
    vb_w <= vrf_rd2_data[32*issue_pair +: 32];
  end

  assign vb_scale = b_q[0];

  always_ff @(posedge clk) begin
    if (start) begin
      flags_q <= 2'd0;
    end else if (vb_return) begin
      flags_q <= flags_q | vb_flags;
    end
  end

  // search start
  assign search_started = vq_start_q && vq_start_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vq_start_q <= 1'b0;
    end else if (reading_q && search_q) begin
      vq_start_q <= 1'b1;
    end else if (vq_start_ready) begin
      vq_start_q <= 1'b0;
    end
  end

  acx_clock_gate u_target_gate (
    .clk      (clk),
    .enable   (reading_q && search_q),
    .scan_en  (scan_en),
    .gated_clk(target_clk)
  );

  always_ff @(posedge target_clk) begin
    for (int dimension = 0; dimension < 8; dimension++) begin
      vq_target[8*dimension +: 8] <= vrf_rd0_data[16*dimension+8 +: 8];
    end
  end

  assign vq_start = vq_start_q;

  // search results
  assign vq_result_ready = 1'b1;
  assign result_take = vq_result_valid;

  acx_seq_tags u_tags (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .push    (search_started),
    .push_tag(tag_q),
    .pop     (result_take),
    .head_tag(search_tag),
    .empty   (tags_empty)
  );

  // transform
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      xform_start_q <= 1'b0;
    end else begin
      xform_start_q <= start && mdct_q;
    end
  end

  assign xform_start = xform_start_q;
  assign xform_channel = a_q[0];

  // stream control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_enable_q <= 1'b0;
      stream_restart_q <= 1'b0;
      stream_clear_error_q <= 1'b0;
      frame_done_pulse_q <= 1'b0;
      pending_clear_q <= 2'd0;
    end else begin
      if (start && stream_ctrl_q) begin
        stream_enable_q <= a_q[0];
      end
      stream_restart_q <= start && stream_ctrl_q && a_q[1];
      stream_clear_error_q <= start && stream_ctrl_q && a_q[2];
      frame_done_pulse_q <= start && frame_done_q;
      pending_clear_q[0] <= running_q && mdct_q && xform_pretwiddle_done && !a_q[0];
      pending_clear_q[1] <= running_q && mdct_q && xform_pretwiddle_done && a_q[0];
    end
  end

  assign stream_enable = stream_enable_q;
  assign stream_restart = stream_restart_q;
  assign stream_clear_error = stream_clear_error_q;
  assign frame_done = frame_done_pulse_q;
  assign pending_clear = pending_clear_q;

  assign status = {stream_status[31:5], vq_busy || !tags_empty || vq_start_q, xform_busy, stream_status[2:0]};

  // bist: the flag is cleared on the edge that grants a read or starts a transform, so
  // the controller never sees a stale idle after raising mem_hold
  assign read_grant = (fb_grant || cm_grant || cb_grant) && !write_q && !vstore_q;
  assign reads_outstanding = running_q && (issued_q != returned_q) && !write_q && !vstore_q && !vbfly_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_idle_q <= 1'b1;
    end else begin
      mem_idle_q <= !read_grant && !reads_outstanding && !(start && mdct_q) && !(running_q && mdct_q);
    end
  end

  assign mem_idle = mem_idle_q;

  // result register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid_q <= 1'b0;
    end else begin
      res_valid_q <= finish_result || result_take;
    end
  end

  // every finish comes from a waiting immediate request or a running one
  assign result_open = vq_result_valid || running_q || (waiting_q && immediate_q);

  acx_clock_gate u_result_gate (
    .clk      (clk),
    .enable   (result_open),
    .scan_en  (scan_en),
    .gated_clk(result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (result_take) begin
      res_data_q <= {vq_result_distance, 2'd0, vq_result_index};
      res_tag_q <= search_tag;
    end else if (finish_result) begin
      res_data_q <= finish_data;
      res_tag_q <= tag_q;
    end
  end

  assign res_valid = res_valid_q;
  assign res_data = res_data_q;
  assign res_tag = res_tag_q;
  assign op_count_inc = res_valid_q;

  // flops are unknown before the first reset, so the checks start at its release
  logic reset_seen;

  // a request other than a search starts only when no search result is outstanding
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    if (reset_seen && rst_n) begin
      assert (!(finish_result && result_take))
        else $error("request result and search result in one cycle");

      // gated registers load only through an open gate
      assert (!((start || reading_q || fb_grant) && !fb_open))
        else $error("frame-buffer address or data loaded with its gate closed");
      assert (!((finish_result || result_take) && !result_open))
        else $error("result loaded with its gate closed");
    end
  end

endmodule
