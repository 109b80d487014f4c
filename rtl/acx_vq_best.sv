module acx_vq_best
  import acx_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       enable,
  input  logic [1:0]                 load,
  input  logic [VQ_LANES-1:0]        candidate,
  input  logic [VQ_LANES-1:0]        parity,
  input  logic [VQ_LANES-1:0][29:0]  key,
  output logic [1:0][29:0]           best_key
);

  // above every real key, so nothing aborts against it
  localparam logic [29:0] INIT = '1;

  logic [VQ_LANES-1:0][VQ_LANES-1:0] lower;
  logic [1:0][VQ_LANES-1:0]          beats_best;
  logic [1:0][VQ_LANES-1:0]          member;
  logic [1:0][VQ_LANES-1:0]          win;
  logic [1:0][29:0]                  win_key;
  logic [1:0][29:0]                  best_next;
  logic                              best_clk;

  // every pair compared at once
  always_comb begin
    lower = '0;
    for (int i = 0; i < VQ_LANES; i++) begin
      for (int j = i + 1; j < VQ_LANES; j++) begin
        lower[i][j] = key[i] < key[j];
        lower[j][i] = !lower[i][j];
      end
    end
  end

  // one-hot winner per search, then an and-or select
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      win_key[p] = '0;
      for (int i = 0; i < VQ_LANES; i++) begin
        member[p][i] = candidate[i] && parity[i] == p[0];
        beats_best[p][i] = key[i] < best_key[p];
      end
      for (int i = 0; i < VQ_LANES; i++) begin
        win[p][i] = member[p][i] && beats_best[p][i];
        for (int j = 0; j < VQ_LANES; j++) begin
          if (j != i) begin
            win[p][i] = win[p][i] && (!member[p][j] || lower[i][j]);
          end
        end
        win_key[p] = win_key[p] | ({30{win[p][i]}} & key[i]);
      end
      if (load[p]) begin
        best_next[p] = INIT;
      end else if (|win[p]) begin
        best_next[p] = win_key[p];
      end else begin
        best_next[p] = best_key[p];
      end
    end
  end

  acx_clock_gate u_gate (
    .clk      (clk),
    .enable   (enable),
    .scan_en  (scan_en),
    .gated_clk(best_clk)
  );

  always_ff @(posedge best_clk or negedge rst_n) begin
    if (!rst_n) begin
      best_key <= {INIT, INIT};
    end else begin
      best_key <= best_next;
    end
  end

  // flops are unknown before the first reset, so the checks start at its release
  logic reset_seen;

  // the best never worsens and takes a better lane result on the next edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    for (int p = 0; p < 2; p++) begin
      if (reset_seen && rst_n && !load[p]) begin
        assert (best_next[p] <= best_key[p])
          else $error("running best %0d got worse", p);
      end
      for (int i = 0; i < VQ_LANES; i++) begin
        if (reset_seen && rst_n && member[p][i]) begin
          assert (!load[p] && best_next[p] <= key[i])
            else $error("running best %0d missed lane %0d", p, i);
        end
      end
    end
  end

  // nothing to load while the clock is stopped
  always_ff @(posedge clk) begin
    if (reset_seen && rst_n && !enable) begin
      assert (best_next == best_key)
        else $error("running best changes with its clock stopped");
    end
  end

endmodule
