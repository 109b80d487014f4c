`timescale 1ns/1ps

module lanes_monitor;

  string      path;
  int         file = 0;
  int         requests = 0;
  int         results = 0;
  int         words = 0;
  int         packets = 0;
  logic [5:0] pending [$];

  initial begin
    if (!$value$plusargs("lanes_log=%s", path)) path = "lanes.log";
    file = $fopen(path, "w");
    if (file == 0) $fatal(1, "lanes_monitor: cannot open %s", path);
  end

  // a core reset drops every request in flight and cuts an open packet. The power-on reset at time 0 is left
  // out, since it can fall before the file is open.
  always @(negedge acx_tb.dut.core_rst_n) begin
    if ($time > 0) $fdisplay(file, "reset %0t", $time);
    pending.delete();
  end

  // transfers of each rising edge, whose inputs the bench changes on the falling edge
  always @(posedge acx_tb.core_clk) begin
    if (acx_tb.dut.core_rst_n === 1'b1) begin
      if (acx_tb.dut.host_rsp_valid === 1'b1 && acx_tb.dut.host_rsp_ready === 1'b1) begin
        $fdisplay(file, "result %0d func %02h tag %0d data %08h", results,
                  pending.size() > 0 ? pending[0] : 6'h3f, acx_tb.dut.host_rsp_tag, acx_tb.dut.host_rsp_data);
        if (pending.size() > 0) void'(pending.pop_front());
        results++;
      end

      if (acx_tb.dut.host_req_valid === 1'b1 && acx_tb.dut.host_req_ready === 1'b1) begin
        pending.push_back(acx_tb.dut.host_req_func);
        requests++;
      end

      if (acx_tb.dut.m_axis_tvalid === 1'b1 && acx_tb.dut.m_axis_tready === 1'b1) begin
        $fdisplay(file, "word %0d data %08h user %0d last %0d", packets, acx_tb.dut.m_axis_tdata,
                  acx_tb.dut.m_axis_tuser, acx_tb.dut.m_axis_tlast);
        words++;
        if (acx_tb.dut.m_axis_tlast === 1'b1) packets++;
      end
    end
  end

  final begin
    if (file != 0) begin
      $fdisplay(file, "end %0d requests %0d results %0d words %0d packets", requests, results, words, packets);
      $fclose(file);
    end
  end

endmodule
