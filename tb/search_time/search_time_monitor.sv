module search_time_monitor;

  localparam logic [5:0] VQ_SEARCH = 6'h11;
  localparam int NONE = -1;

  // edges of core_clk, counted as the top testbench counts them
  int edge_index = 0;

  // requests at the host port in order, a search by its number and any other request as NONE
  int waiting [$];
  bit presented = 0;

  // searches by number, from acceptance at the port to the result
  int accept_edge [$];
  int take_edge [$];
  int load_edge [$];
  int result_edge [$];
  bit lone [$];
  bit behind [$];
  bit disturbed [$];
  int taken_count = 0;
  int loaded_count = 0;

  // trains of back-to-back searches, as result spacings
  string train_spacings = "";
  int    train_length = 0;
  int    train_sum = 0;
  int    train_count = 0;
  string lone_latencies = "";
  string lone_unit_times = "";

  function automatic void close_train();
    if (train_length > 1) begin
      train_count++;
      $display("search_time: train %0d of %0d searches, result spacings%s, mean %0.3f, floor %0d", train_count,
               train_length, train_spacings, real'(train_sum) / (train_length - 1), train_sum / (train_length - 1));
    end
    train_spacings = "";
    train_length = 0;
    train_sum = 0;
  endfunction

  function automatic void report(int search);
    int latency;
    string kind;
    latency = result_edge[search] - accept_edge[search];
    kind = lone[search] ? "lone" : behind[search] ? "behind a search" : "behind another request";
    $display("search_time: search %0d (%s%s) edges: accepted %0d, taken %0d, loaded %0d, result %0d; %0d cycles",
             search, kind, disturbed[search] ? ", disturbed" : "", accept_edge[search], take_edge[search],
             load_edge[search], result_edge[search], latency);
    if (lone[search] && !disturbed[search]) begin
      lone_latencies = $sformatf("%s %0d", lone_latencies, latency);
      lone_unit_times = $sformatf("%s %0d", lone_unit_times, load_edge[search] - take_edge[search]);
    end
    if (behind[search] && !disturbed[search] && train_length > 0) begin
      train_spacings = $sformatf("%s %0d", train_spacings, result_edge[search] - result_edge[search - 1]);
      train_sum += result_edge[search] - result_edge[search - 1];
      train_length++;
    end else begin
      close_train();
      train_length = disturbed[search] ? 0 : 1;
    end
  endfunction

  // sampled on the rising edge, before the block's registers change
  always @(posedge acx_tb.dut.core_clk) begin
    edge_index++;

    if (acx_tb.dut.core_rst_n !== 1'b1) begin
      foreach (waiting[index]) if (waiting[index] != NONE) disturbed[waiting[index]] = 1;
      waiting.delete();
      presented = 0;
      taken_count = accept_edge.size();
      loaded_count = accept_edge.size();
      close_train();
    end else begin
      // the search unit takes and finishes searches in order
      if (acx_tb.dut.u_vq.vq_start === 1'b1 && acx_tb.dut.u_vq.vq_start_ready === 1'b1
          && taken_count < accept_edge.size()) begin
        take_edge[taken_count] = edge_index;
        taken_count++;
      end
      if (acx_tb.dut.u_vq.result_load === 1'b1 && loaded_count < taken_count) begin
        load_edge[loaded_count] = edge_index;
        loaded_count++;
      end

      // the first edge at which the front result is valid, then its transfer
      if (acx_tb.dut.host_rsp_valid === 1'b1 && waiting.size() > 0 && !presented) begin
        presented = 1;
        if (waiting[0] != NONE) begin
          result_edge[waiting[0]] = edge_index;
          report(waiting[0]);
        end else begin
          close_train();
        end
      end
      if (acx_tb.dut.host_rsp_valid === 1'b1 && acx_tb.dut.host_rsp_ready === 1'b1 && waiting.size() > 0) begin
        void'(waiting.pop_front());
        presented = 0;
      end

      if (acx_tb.dut.bist_en !== 1'b0) begin
        foreach (waiting[index]) if (waiting[index] != NONE) disturbed[waiting[index]] = 1;
      end

      // a search is behind a search when the request before it is a search whose result is not yet valid
      if (acx_tb.dut.host_req_valid === 1'b1 && acx_tb.dut.host_req_ready === 1'b1) begin
        if (acx_tb.dut.host_req_func === VQ_SEARCH) begin
          accept_edge.push_back(edge_index);
          take_edge.push_back(0);
          load_edge.push_back(0);
          result_edge.push_back(0);
          lone.push_back(waiting.size() == 0);
          behind.push_back(waiting.size() > 0 && waiting[$] != NONE && !(waiting.size() == 1 && presented));
          disturbed.push_back(acx_tb.dut.bist_en !== 1'b0);
          waiting.push_back(accept_edge.size() - 1);
        end else begin
          waiting.push_back(NONE);
        end
      end
    end
  end

  final begin
    close_train();
    $display("search_time: %0d searches, %0d trains", accept_edge.size(), train_count);
    $display("search_time: lone search latencies%s", lone_latencies);
    $display("search_time: lone search unit times%s", lone_unit_times);
  end

endmodule
