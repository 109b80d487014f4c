module acx_seq_decode
  import acx_pkg::*;
(
  input  logic [5:0] func,
  input  logic [8:0] count,
  output logic       immediate,
  output logic       id,
  output logic       status,
  output logic       stream_ctrl,
  output logic       frame_done,
  output logic       invalid,
  output logic       fb_access,
  output logic       cm_access,
  output logic       cb_access,
  output logic       write,
  output logic       vr_write,
  output logic       vr_read,
  output logic       vload,
  output logic       vstore,
  output logic       vnorm,
  output logic       vbfly,
  output logic       mdct,
  output logic       search,
  output logic       send_fb,
  output logic       send_word,
  output logic       reads_vrf,
  output logic [7:0] last_index
);

  logic known;
  logic count_valid;
  logic send_fb_code;

  assign count_valid = (count != 9'd0) && !(count[8] && (count[7:0] != 8'd0));
  assign send_fb_code = (func == FN_SEND_FB);

  always_comb begin
    case (func)
      FN_NOP, FN_ID, FN_FB_WRITE, FN_FB_READ, FN_CM_WRITE, FN_CM_READ,
      FN_CB_WRITE, FN_CB_READ, FN_VR_WRITE, FN_VR_READ, FN_VLOAD, FN_VSTORE,
      FN_VNORM, FN_VBFLY, FN_MDCT, FN_VQ_SEARCH, FN_SEND_FB, FN_SEND_WORD,
      FN_STREAM_CTRL, FN_FRAME_DONE, FN_STATUS: known = 1'b1;
      default: known = 1'b0;
    endcase
  end

  assign id = (func == FN_ID);
  assign status = (func == FN_STATUS) || (func == FN_STREAM_CTRL);
  assign stream_ctrl = (func == FN_STREAM_CTRL);
  assign frame_done = (func == FN_FRAME_DONE);
  assign invalid = !known || (send_fb_code && !count_valid);

  assign fb_access = (func == FN_FB_WRITE) || (func == FN_FB_READ);
  assign cm_access = (func == FN_CM_WRITE) || (func == FN_CM_READ);
  assign cb_access = (func == FN_CB_WRITE) || (func == FN_CB_READ);
  assign write = (func == FN_FB_WRITE) || (func == FN_CM_WRITE) || (func == FN_CB_WRITE);

  assign vr_write = (func == FN_VR_WRITE);
  assign vr_read = (func == FN_VR_READ);
  assign vload = (func == FN_VLOAD);
  assign vstore = (func == FN_VSTORE);
  assign vnorm = (func == FN_VNORM);
  assign vbfly = (func == FN_VBFLY);
  assign mdct = (func == FN_MDCT);
  assign search = (func == FN_VQ_SEARCH);
  assign send_fb = send_fb_code && count_valid;
  assign send_word = (func == FN_SEND_WORD);

  // requests that complete in the cycle they start
  assign immediate = (func == FN_NOP) || id || status || frame_done || invalid || vr_write;

  // requests whose first step samples a register-file read port
  assign reads_vrf = vr_read || vstore || vnorm || vbfly || search;

  // index of the last memory access or butterfly
  always_comb begin
    if (send_fb) begin
      last_index = count[7:0] - 8'd1;
    end else if (vload || vstore || vbfly) begin
      last_index = 8'd3;
    end else begin
      last_index = 8'd0;
    end
  end

endmodule
