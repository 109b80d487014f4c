module ring_tb;

  import acx_pkg::*;

  localparam realtime RING_PERIOD = 40.0ns;
  localparam realtime CORE_PERIOD = 8.695ns;
  localparam realtime CORE_RESET_LENGTH = 139.12ns;
  localparam int RING_RESET_CYCLES = 4;
  localparam int SEND_LIMIT = 12;
  localparam logic [31:0] STATUS_A = 32'h5AC3_A53C;
  localparam logic [31:0] STATUS_B = 32'hA53C_5AC3;

  logic        core_clk;
  logic        ring_clk;
  logic        core_rst_n;
  logic        ring_rst_n;
  logic        core_reset_n;
  logic        ring_reset_n;

  logic        ring_in_valid;
  logic [7:0]  ring_in_data;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;

  logic        regs_req;
  logic [2:0]  regs_address;
  logic        regs_write;
  logic        regs_write_data;
  logic        regs_ack;
  logic [31:0] regs_read_data;
  logic        core_running;
  logic [31:0] status;
  logic        op_count_inc;
  logic        abort_enable;

  int          errors;
  int          ring_cycle;
  realtime     core_phase;
  bit          status_toggle;
  logic [31:0] status_fixed;

  // frames leaving the node, with their first byte's ring cycle
  logic [47:0] rx_frames[$];
  int          rx_start[$];
  logic [47:0] rx_partial;
  int          rx_count;
  int          rx_first_cycle;

  // last-byte cycles of frames sent to the node
  int          tx_last[$];

  acx_reset_sync u_core_reset (
    .clk      (core_clk),
    .rst_n_in (core_rst_n),
    .test_mode(1'b0),
    .rst_n_out(core_reset_n)
  );

  acx_reset_sync u_ring_reset (
    .clk      (ring_clk),
    .rst_n_in (ring_rst_n),
    .test_mode(1'b0),
    .rst_n_out(ring_reset_n)
  );

  acx_ring_node u_node (
    .clk            (ring_clk),
    .rst_n          (ring_reset_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .regs_req       (regs_req),
    .regs_address   (regs_address),
    .regs_write     (regs_write),
    .regs_write_data(regs_write_data),
    .regs_ack       (regs_ack),
    .regs_read_data (regs_read_data),
    .core_running   (core_running)
  );

  acx_core_regs u_regs (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .regs_req       (regs_req),
    .regs_address   (regs_address),
    .regs_write     (regs_write),
    .regs_write_data(regs_write_data),
    .regs_ack       (regs_ack),
    .regs_read_data (regs_read_data),
    .core_running   (core_running),
    .status         (status),
    .op_count_inc   (op_count_inc),
    .abort_enable   (abort_enable)
  );

  // clocks, asynchronous with a random core phase
  initial begin
    ring_clk = 1'b0;
    forever #(RING_PERIOD / 2) ring_clk = !ring_clk;
  end

  initial begin
    core_clk = 1'b0;
    core_phase = 1.0ns * ($urandom % 8000) / 1000.0;
    #(core_phase);
    forever #(CORE_PERIOD / 2) core_clk = !core_clk;
  end

  initial begin
    #(20ms);
    $display("BENCH FAIL watchdog");
    $fatal(1);
  end

  // core-side stimulus
  always @(posedge core_clk) begin
    if (status_toggle) begin
      status <= ($urandom % 2) ? STATUS_A : STATUS_B;
    end else begin
      status <= status_fixed;
    end
  end

  // ring monitor
  always @(posedge ring_clk) begin
    ring_cycle <= ring_cycle + 1;
    if (!ring_reset_n) begin
      rx_count <= 0;
      if (ring_out_valid) begin
        $display("ERROR ring_out_valid high during ring reset");
        errors++;
      end
    end else if (ring_out_valid) begin
      if (rx_count == 0) begin
        rx_first_cycle <= ring_cycle;
      end
      rx_partial[8*rx_count +: 8] = ring_out_data;
      if (rx_count == 5) begin
        rx_frames.push_back(rx_partial);
        rx_start.push_back(rx_first_cycle);
        rx_count <= 0;
      end else begin
        rx_count <= rx_count + 1;
      end
    end
  end

  // the configuration output only ever reads 0 or 1 after the first reset
  always @(posedge core_clk) begin
    if (core_reset_n && abort_enable !== 1'b0 && abort_enable !== 1'b1) begin
      $display("ERROR abort_enable unknown");
      errors++;
    end
  end

  function automatic logic [7:0] header(input bit write, input logic [2:0] node,
                                        input logic [3:0] register);
    return {write, node, register};
  endfunction

  // the first twelve burst frames all cross to the core, the rest mix
  function automatic logic [3:0] burst_register(input int index);
    if (index < 12) begin
      return (index % 2 == 0) ? 4'h9 : 4'hA;
    end
    return (index % 3 == 0) ? 4'h9 : (index % 3 == 1) ? 4'hA : 4'h0;
  endfunction

  function automatic bit burst_foreign(input int index);
    return index >= 12 && index % 5 == 4;
  endfunction

  task automatic send_frame(input logic [7:0] head, input logic [31:0] data,
                            input logic [7:0] state);
    logic [47:0] bytes;
    bytes = {state, data, head};
    for (int i = 0; i < 6; i++) begin
      @(posedge ring_clk);
      #1ns;
      ring_in_valid = 1'b1;
      ring_in_data = bytes[8*i +: 8];
      if (i == 5) begin
        tx_last.push_back(ring_cycle);
      end
    end
    @(posedge ring_clk);
    #1ns;
    ring_in_valid = 1'b0;
    ring_in_data = $urandom;
  endtask

  task automatic wait_frame(output logic [47:0] frame);
    int waited;
    waited = 0;
    while (rx_frames.size() == 0) begin
      @(posedge ring_clk);
      waited++;
      if (waited > 100) begin
        $display("BENCH FAIL no frame returned");
        $fatal(1);
      end
    end
    frame = rx_frames.pop_front();
    void'(rx_start.pop_front());
  endtask

  task automatic access(input bit write, input logic [2:0] node, input logic [3:0] register,
                        input logic [31:0] data, output logic [47:0] frame);
    logic [7:0] state;
    state = 8'($urandom) & 8'hFC;
    send_frame(header(write, node, register), data, state);
    wait_frame(frame);
    if (frame[7:0] !== header(write, node, register) || frame[47:42] !== state[7:2]) begin
      $display("ERROR frame header or status bits changed: %h", frame);
      errors++;
    end
    if (node != 3'd1 && frame !== {state, data, header(write, node, register)}) begin
      $display("ERROR foreign frame changed: %h", frame);
      errors++;
    end
  endtask

  task automatic check_read(input logic [3:0] register, input logic [31:0] expected,
                            input bit not_ready, input string name);
    logic [47:0] frame;
    access(1'b0, 3'd1, register, $urandom, frame);
    if (frame[39:8] !== expected || frame[41:40] !== {not_ready, 1'b1}) begin
      $display("ERROR %s read %h status %b, expected %h status %b", name, frame[39:8],
               frame[41:40], expected, {not_ready, 1'b1});
      errors++;
    end
  endtask

  task automatic check_write(input logic [3:0] register, input logic [31:0] data,
                             input bit not_ready, input string name);
    logic [47:0] frame;
    access(1'b1, 3'd1, register, data, frame);
    if (frame[39:8] !== data || frame[41:40] !== {not_ready, 1'b1}) begin
      $display("ERROR %s write answer %h status %b", name, frame[39:8], frame[41:40]);
      errors++;
    end
  endtask

  task automatic ring_cycles(input int count);
    repeat (count) @(posedge ring_clk);
  endtask

  task automatic core_reset_pulse(input realtime length);
    core_rst_n = 1'b0;
    #(length);
    core_rst_n = 1'b1;
  endtask

  task automatic ring_reset_pulse();
    ring_rst_n = 1'b0;
    ring_cycles(RING_RESET_CYCLES);
    #1ns;
    ring_rst_n = 1'b1;
  endtask

  // review case: a ring reset at every core-clock step across a configuration write
  task automatic sweep_ring_reset(input bit old_value, input bit new_value);
    logic [47:0] frame;
    int          taken;
    int          kept;
    bit          done;
    for (int step = 0; step < 48; step++) begin
      check_write(4'h8, {31'd0, old_value}, 1'b0, "CONFIG set");
      if (abort_enable !== old_value) begin
        $display("ERROR CONFIG not set before the sweep");
        errors++;
      end
      fork
        send_frame(header(1'b1, 3'd1, 4'h8), {$urandom, new_value}, 8'h00);
        begin
          repeat (6) @(posedge ring_clk);
          #(CORE_PERIOD * step + 1.0ns * ($urandom % 1000) / 1000.0);
          ring_rst_n = 1'b0;
        end
      join
      done = 1'b0;
      fork
        begin
          bit last;
          last = abort_enable;
          while (!done) begin
            @(posedge core_clk);
            if (abort_enable !== old_value && abort_enable !== new_value) begin
              $display("ERROR CONFIG %b after a cut write of %b over %b", abort_enable,
                       new_value, old_value);
              errors++;
            end
            if (abort_enable !== last && last !== old_value) begin
              $display("ERROR CONFIG changed twice");
              errors++;
            end
            last = abort_enable;
          end
        end
        begin
          ring_cycles(RING_RESET_CYCLES);
          #1ns;
          ring_rst_n = 1'b1;
          ring_cycles(12);
          done = 1'b1;
        end
      join
      rx_frames.delete();
      rx_start.delete();
      if (abort_enable == new_value && new_value != old_value) begin
        taken++;
      end else begin
        kept++;
      end
      check_read(4'h8, {31'd0, abort_enable}, 1'b0, "CONFIG after ring reset");
    end
    $display("ring reset sweep, %b over %b: %0d taken, %0d kept", new_value, old_value, taken,
             kept);
  endtask

  // review case: a core reset at every core-clock step across a status read
  task automatic sweep_core_reset();
    logic [47:0] frame;
    int          answered;
    int          refused;
    status_toggle = 1'b1;
    for (int step = 0; step < 48; step++) begin
      fork
        send_frame(header(1'b0, 3'd1, 4'h9), 32'h0, 8'h00);
        begin
          repeat (6) @(posedge ring_clk);
          #(CORE_PERIOD * step + 1.0ns * ($urandom % 1000) / 1000.0);
          core_reset_pulse(CORE_RESET_LENGTH);
        end
      join
      wait_frame(frame);
      if (frame[41:40] == 2'b01 && (frame[39:8] === STATUS_A || frame[39:8] === STATUS_B)) begin
        answered++;
      end else if (frame[41:40] == 2'b11 && frame[39:8] === 32'd0) begin
        refused++;
      end else begin
        $display("ERROR status read cut by a core reset gave %h status %b", frame[39:8],
                 frame[41:40]);
        errors++;
      end
      ring_cycles(8);
      check_read(4'h1, 32'd1, 1'b0, "RING_STATUS after core reset");
      check_write(4'h1, 32'd1, 1'b0, "RING_STATUS clear");
      check_read(4'h8, 32'd1, 1'b0, "CONFIG after core reset");
    end
    status_toggle = 1'b0;
    $display("core reset sweep, status read: %0d answered, %0d refused", answered, refused);

    // a configuration write cut by a core reset never survives it
    answered = 0;
    refused = 0;
    for (int step = 0; step < 48; step++) begin
      check_write(4'h8, 32'd1, 1'b0, "CONFIG set");
      fork
        send_frame(header(1'b1, 3'd1, 4'h8), 32'h0, 8'h00);
        begin
          repeat (6) @(posedge ring_clk);
          #(CORE_PERIOD * step + 1.0ns * ($urandom % 1000) / 1000.0);
          core_reset_pulse(CORE_RESET_LENGTH);
        end
      join
      wait_frame(frame);
      if (frame[41:40] == 2'b01) begin
        answered++;
      end else if (frame[41:40] == 2'b11) begin
        refused++;
      end else begin
        $display("ERROR write cut by a core reset answered status %b", frame[41:40]);
        errors++;
      end
      ring_cycles(8);
      if (abort_enable !== 1'b1) begin
        $display("ERROR CONFIG write survived a core reset");
        errors++;
      end
      check_read(4'h8, 32'd1, 1'b0, "CONFIG after core reset");
    end
    $display("core reset sweep, configuration write: %0d answered, %0d refused", answered,
             refused);
  endtask

  initial begin
    logic [47:0] frame;
    int          expected_start;
    int          latency;
    int          worst_latency;

    errors = 0;
    ring_cycle = 0;
    rx_count = 0;
    status_toggle = 1'b0;
    status_fixed = 32'h0;
    op_count_inc = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data = 8'h00;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(300ns);
    core_rst_n = 1'b1;
    #(200ns);
    ring_rst_n = 1'b1;
    ring_cycles(4);

    // ring registers
    check_read(4'h0, {ACX_ID_CODE, ACX_VERSION, 8'(VQ_LANES)}, 1'b0, "ID");
    check_read(4'h1, 32'd0, 1'b0, "RING_STATUS");
    check_write(4'h0, 32'h1234_5678, 1'b0, "ID");
    check_read(4'h0, {ACX_ID_CODE, ACX_VERSION, 8'(VQ_LANES)}, 1'b0, "ID after write");
    check_read(4'h3, 32'd0, 1'b0, "unused ring address");
    access(1'b0, 3'd2, 4'h0, 32'hCAFE_F00D, frame);
    access(1'b1, 3'd0, 4'h8, 32'h0, frame);
    access(1'b0, 3'd7, 4'h9, 32'h1357_9BDF, frame);

    // core registers
    check_read(4'h8, 32'd1, 1'b0, "CONFIG reset value");
    check_write(4'h8, 32'hFFFF_FFFE, 1'b0, "CONFIG");
    if (abort_enable !== 1'b0) begin
      $display("ERROR abort_enable did not clear");
      errors++;
    end
    check_read(4'h8, 32'd0, 1'b0, "CONFIG");
    check_write(4'h8, 32'd1, 1'b0, "CONFIG");
    check_read(4'h8, 32'd1, 1'b0, "CONFIG");
    status_fixed = 32'h00A5_1C07;
    ring_cycles(2);
    check_read(4'h9, 32'h00A5_1C07, 1'b0, "STATUS");
    check_write(4'h9, 32'h0, 1'b0, "STATUS");
    for (int i = 0; i < 37; i++) begin
      @(posedge core_clk);
      op_count_inc <= 1'b1;
      @(posedge core_clk);
      op_count_inc <= 1'b0;
    end
    ring_cycles(2);
    check_read(4'hA, 32'd37, 1'b0, "OP_COUNT");
    check_read(4'hB, 32'd0, 1'b0, "unused core address");
    check_read(4'hF, 32'd0, 1'b0, "unused core address");

    // back-to-back frames at the full byte rate
    tx_last.delete();
    fork
      begin
        for (int i = 0; i < 24; i++) begin
          logic [3:0] register;
          register = burst_register(i);
          for (int b = 0; b < 6; b++) begin
            @(posedge ring_clk);
            #1ns;
            ring_in_valid = 1'b1;
            ring_in_data = (b == 0) ? header(1'b0, burst_foreign(i) ? 3'd3 : 3'd1, register) : 8'(i);
            if (b == 5) begin
              tx_last.push_back(ring_cycle);
            end
          end
        end
        @(posedge ring_clk);
        #1ns;
        ring_in_valid = 1'b0;
      end
      begin
        for (int i = 0; i < 24; i++) begin
          logic [31:0] expected;
          logic [3:0]  register;
          bit          foreign;
          while (rx_frames.size() == 0) @(posedge ring_clk);
          frame = rx_frames.pop_front();
          expected_start = rx_start.pop_front();
          register = burst_register(i);
          foreign = burst_foreign(i);
          expected = register == 4'h9 ? 32'h00A5_1C07 : register == 4'hA ? 32'd37
                   : {ACX_ID_CODE, ACX_VERSION, 8'(VQ_LANES)};
          if (foreign) begin
            if (frame !== {{5{8'(i)}}, header(1'b0, 3'd3, register)}) begin
              $display("ERROR burst frame %0d for another node changed: %h", i, frame);
              errors++;
            end
          end else if (frame[39:8] !== expected || frame[41:40] !== 2'b01) begin
            $display("ERROR burst frame %0d answered %h", i, frame);
            errors++;
          end
          // the monitor samples one edge after the output register and
          // the node one edge after the driver
          latency = expected_start - tx_last[i] - 1;
          if (latency > worst_latency) begin
            worst_latency = latency;
          end
          if (latency > SEND_LIMIT) begin
            $display("ERROR burst frame %0d sent %0d cycles after its last byte", i, latency);
            errors++;
          end
        end
      end
    join
    $display("burst: frames start at most %0d ring cycles after their last byte", worst_latency);

    // core register access during a core reset
    core_rst_n = 1'b0;
    ring_cycles(4);
    check_read(4'h1, 32'd3, 1'b0, "RING_STATUS during core reset");
    check_write(4'h1, 32'd1, 1'b0, "RING_STATUS clear during core reset");
    check_read(4'h1, 32'd3, 1'b0, "RING_STATUS during core reset");
    check_read(4'h8, 32'd0, 1'b1, "CONFIG during core reset");
    check_write(4'h8, 32'd0, 1'b1, "CONFIG during core reset");
    check_read(4'h9, 32'd0, 1'b1, "STATUS during core reset");
    core_rst_n = 1'b1;
    ring_cycles(6);
    check_read(4'h1, 32'd1, 1'b0, "RING_STATUS after core reset");
    check_write(4'h1, 32'd1, 1'b0, "RING_STATUS clear");
    check_read(4'h1, 32'd0, 1'b0, "RING_STATUS cleared");
    check_read(4'h8, 32'd1, 1'b0, "CONFIG after core reset");
    check_read(4'hA, 32'd0, 1'b0, "OP_COUNT after core reset");

    // minimum core reset, and the sticky flag cleared by a ring reset
    #(3.3ns * ($urandom % 10));
    core_reset_pulse(CORE_RESET_LENGTH);
    ring_cycles(6);
    check_read(4'h1, 32'd1, 1'b0, "RING_STATUS after minimum core reset");
    ring_reset_pulse();
    ring_cycles(3);
    check_read(4'h1, 32'd0, 1'b0, "RING_STATUS after ring reset");
    check_write(4'h8, 32'd0, 1'b0, "CONFIG");
    ring_reset_pulse();
    ring_cycles(3);
    if (abort_enable !== 1'b0) begin
      $display("ERROR ring reset changed CONFIG");
      errors++;
    end
    check_read(4'h8, 32'd0, 1'b0, "CONFIG after ring reset");

    // both resets together, then an access right after
    fork
      core_reset_pulse(CORE_RESET_LENGTH);
      ring_reset_pulse();
    join
    ring_cycles(3);
    check_read(4'h8, 32'd1, 1'b0, "CONFIG after both resets");

    // review cases
    tx_last.delete();
    sweep_ring_reset(1'b1, 1'b1);
    sweep_ring_reset(1'b1, 1'b0);
    sweep_ring_reset(1'b0, 1'b1);
    sweep_core_reset();

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
