--- a/tb/acx_tb.sv
+++ b/tb/acx_tb.sv
@@ -1792,6 +1792,662 @@
     check_sample_times();
   endtask
 
+  // bist_busy
+
+  // entry limits in cycles, from the edge that samples bist_en to bist_ready
+  localparam int ENTRY_IDLE = 20;
+  localparam int ENTRY_REQUEST = 280;
+  localparam int ENTRY_MDCT = 1000;
+
+  localparam int CASE_IDLE = 0;
+  localparam int CASE_REQUEST = 1;
+  localparam int CASE_PACKET = 2;
+  localparam int CASE_MDCT = 3;
+  localparam int CASE_SEARCHES = 4;
+
+  localparam int MEMORY_FB = 0;
+  localparam int MEMORY_CM = 1;
+  localparam int MEMORY_CB = 2;
+
+  // a request with nothing ahead of it starts on the second edge after the one that accepts it
+  localparam int START_EDGES = 2;
+
+  localparam int BUSY_PACKET_WORDS = 24;
+  localparam int HELD_PACKET_WORDS = 64;
+  localparam int BUSY_LOAD_REGISTER = 5;
+  localparam int BUSY_STORE_REGISTER = 6;
+
+  // words that can wait in the block for the output stream
+  localparam int QUEUED_WORDS = 17;
+
+  int          busy_longest [5];
+  int          busy_pcm_mark = 0;
+  logic [63:0] busy_before [256];
+  logic [63:0] busy_after [256];
+  logic [63:0] busy_pattern [256];
+
+  function automatic int entry_searches();
+    case (sb.lanes)
+      3: return 1420;
+      5: return 872;
+      default: return 1076;
+    endcase
+  endfunction
+
+  // words as the bus and the host see them
+
+  function automatic logic [3:0] word_macro(int memory, int address);
+    case (memory)
+      MEMORY_FB: return 4'(fb_bank(address % FB_WORDS));
+      MEMORY_CM: return 4'd8;
+      default:   return 4'(codebook_select(address % sb.lanes));
+    endcase
+  endfunction
+
+  function automatic logic [8:0] word_row(int memory, int address);
+    case (memory)
+      MEMORY_FB: return 9'((address % FB_WORDS) >> 2);
+      MEMORY_CM: return 9'(address);
+      default:   return 9'(address / sb.lanes);
+    endcase
+  endfunction
+
+  function automatic logic [63:0] word_shadow(int memory, int address);
+    case (memory)
+      MEMORY_FB: return {32'h0, sb.fb_shadow[address % FB_WORDS]};
+      MEMORY_CM: return {32'h0, sb.cm_shadow[address]};
+      default:   return sb.cb_shadow[address];
+    endcase
+  endfunction
+
+  function automatic void set_word(int memory, int address, logic [63:0] value);
+    case (memory)
+      MEMORY_FB: begin
+        sb.fb_shadow[address % FB_WORDS] = value[31:0];
+        sb.fb_known[address % FB_WORDS] = 1;
+      end
+      MEMORY_CM: begin
+        sb.cm_shadow[address] = value[31:0];
+        sb.cm_known[address] = 1;
+      end
+      default: begin
+        sb.cb_shadow[address] = value;
+        sb.cb_known[address] = 2'b11;
+      end
+    endcase
+  endfunction
+
+  function automatic void host_write_word(int memory, int address, logic [63:0] value);
+    case (memory)
+      MEMORY_FB: void'(sb.fb_write(address % FB_WORDS, value[31:0]));
+      MEMORY_CM: void'(sb.cm_write(address, value[31:0]));
+      default: begin
+        void'(sb.cb_write(address, 0, value[31:0]));
+        void'(sb.cb_write(address, 1, value[63:32]));
+      end
+    endcase
+  endfunction
+
+  function automatic void host_read_word(int memory, int address);
+    case (memory)
+      MEMORY_FB: void'(sb.fb_read(address % FB_WORDS));
+      MEMORY_CM: void'(sb.cm_read(address));
+      default: begin
+        void'(sb.cb_read(address, 0));
+        void'(sb.cb_read(address, 1));
+      end
+    endcase
+  endfunction
+
+  // read, overwrite and read back through the bus
+  function automatic void bist_overwrite(int memory, int address, int words, bit restore);
+    for (int word = 0; word < words; word++) begin
+      logic [63:0] width;
+      width = memory == MEMORY_CB ? '1 : 64'hffff_ffff;
+      void'(u_bist.operations.read_expect(word_macro(memory, address + word), word_row(memory, address + word),
+                                          word_shadow(memory, address + word)));
+      busy_pattern[word] = {$urandom, $urandom} & width;
+      u_bist.operations.write(word_macro(memory, address + word), word_row(memory, address + word), busy_pattern[word]);
+      void'(u_bist.operations.read_expect(word_macro(memory, address + word), word_row(memory, address + word),
+                                          busy_pattern[word]));
+      if (restore) begin
+        u_bist.operations.write(word_macro(memory, address + word), word_row(memory, address + word),
+                                word_shadow(memory, address + word));
+      end else begin
+        set_word(memory, address + word, busy_pattern[word]);
+      end
+    end
+  endfunction
+
+  // results of requests that waited through BIST
+
+  function automatic void expect_result(int seq, logic [31:0] expected);
+    bit found;
+    found = 0;
+    foreach (sb.inflight[index]) begin
+      if (sb.inflight[index].seq == seq) begin
+        sb.inflight[index].expected = expected;
+        found = 1;
+      end
+    end
+    check(found, $sformatf("bist_busy: request %0d no longer waiting at the end of BIST", seq));
+  endfunction
+
+  function automatic void expect_packet(int seq, int address);
+    int word;
+    word = 0;
+    foreach (sb.expected_words[index]) begin
+      if (sb.expected_words[index].seq == seq) begin
+        sb.expected_words[index].data = sb.fb_shadow[(address + word) % FB_WORDS];
+        word++;
+      end
+    end
+  endfunction
+
+  // entry and exit
+
+  // bist_en rises at this falling edge. A sample can still be taken on the edge after the one that samples it,
+  // because s_axis_tready is registered, so samples are counted from the edge after that.
+  task automatic busy_enter(int limit, int entry_case, output int cycles);
+    u_bist.raise();
+    repeat (2) @(negedge core_clk);
+    #(core_period / 4.0);
+    busy_pcm_mark = u_pcm.next_index;
+    u_bist.wait_ready(limit, cycles);
+    if (cycles > busy_longest[entry_case]) busy_longest[entry_case] = cycles;
+  endtask
+
+  task automatic busy_leave();
+    u_bist.wait_idle();
+    check(u_pcm.next_index == busy_pcm_mark,
+          $sformatf("bist_busy: %0d PCM samples taken while bist_en was high", u_pcm.next_index - busy_pcm_mark));
+    u_bist.leave();
+  endtask
+
+  // issued just after a falling edge, a request is presented at the next one and accepted on the rising edge
+  // after that, and bist_en is first sampled offset edges after the acceptance
+  task automatic raise_after(int offset, int seq, int accept_edge, int limit, int entry_case, output int cycles);
+    repeat (offset + 1) @(sb.core_tick);
+    busy_enter(limit, entry_case, cycles);
+    check(sb.accept_edge[sb.slot_of(seq)] == accept_edge,
+          $sformatf("bist_busy: request %0d accepted at edge %0d, expected %0d", seq, sb.accept_edge[sb.slot_of(seq)],
+                    accept_edge));
+  endtask
+
+  // NOPs, which delay no entry
+  task automatic busy_nops();
+    for (int offset = -1; offset <= 8; offset++) begin
+      int seq;
+      int accept_edge;
+      int cycles;
+      @(sb.core_tick);
+      accept_edge = u_host.edge_count + 2;
+      seq = sb.req_nop();
+      raise_after(offset, seq, accept_edge, ENTRY_IDLE, CASE_IDLE, cycles);
+      wait_cycles(12);
+      check(sb.finished(seq) == (offset >= START_EDGES),
+            $sformatf("bist_busy: NOP with bist_en sampled %0d edges after its acceptance %0s", offset,
+                      sb.finished(seq) ? "completed under BIST" : "waited through BIST"));
+      busy_leave();
+      settle();
+    end
+  endtask
+
+  // the request kinds that release 1.2 cuts (case F1 of the design review)
+
+  function automatic int busy_memory(logic [5:0] func);
+    case (func)
+      FUNC_CM_READ, FUNC_CM_WRITE: return MEMORY_CM;
+      FUNC_CB_READ, FUNC_CB_WRITE: return MEMORY_CB;
+      default: return MEMORY_FB;
+    endcase
+  endfunction
+
+  function automatic int busy_words(logic [5:0] func);
+    case (func)
+      FUNC_VLOAD, FUNC_VSTORE: return 4;
+      FUNC_SEND_FB: return BUSY_PACKET_WORDS;
+      default: return 1;
+    endcase
+  endfunction
+
+  function automatic int busy_issue(logic [5:0] func, int address, int half);
+    case (func)
+      FUNC_FB_READ:  return sb.fb_read(address);
+      FUNC_FB_WRITE: return sb.fb_write(address, $urandom);
+      FUNC_CM_READ:  return sb.cm_read(address);
+      FUNC_CM_WRITE: return sb.cm_write(address, $urandom);
+      FUNC_CB_READ:  return sb.cb_read(address, half);
+      FUNC_CB_WRITE: return sb.cb_write(address, half, $urandom);
+      FUNC_VLOAD:    return sb.vload(BUSY_LOAD_REGISTER, address);
+      FUNC_VSTORE:   return sb.vstore(BUSY_STORE_REGISTER, address);
+      default:       return sb.send_fb(address, BUSY_PACKET_WORDS, 1'($urandom));
+    endcase
+  endfunction
+
+  // one request with bist_en first sampled offset edges after its acceptance. A started request must finish
+  // before bist_ready rises, and one not started must wait through BIST and then find the patterns.
+  task automatic busy_step(logic [5:0] func, int address, int half, int offset);
+    int memory;
+    int words;
+    int seq;
+    int accept_edge;
+    int cycles;
+    bit started;
+
+    memory = busy_memory(func);
+    words = busy_words(func);
+    if (func == FUNC_VSTORE) begin
+      for (int pair = 0; pair < 4; pair++) void'(sb.vr_write(BUSY_STORE_REGISTER, pair, $urandom));
+      settle();
+    end
+    for (int word = 0; word < words; word++) busy_before[word] = word_shadow(memory, address + word);
+
+    @(sb.core_tick);
+    accept_edge = u_host.edge_count + 2;
+    seq = busy_issue(func, address, half);
+    for (int word = 0; word < words; word++) busy_after[word] = word_shadow(memory, address + word);
+    for (int word = 0; word < words; word++) set_word(memory, address + word, busy_before[word]);
+    started = offset >= START_EDGES;
+    raise_after(offset, seq, accept_edge, started ? ENTRY_REQUEST : ENTRY_IDLE, started ? CASE_REQUEST : CASE_IDLE,
+                cycles);
+
+    // what the request left, then patterns
+    for (int word = 0; word < words; word++) begin
+      if (started) set_word(memory, address + word, busy_after[word]);
+    end
+    bist_overwrite(memory, address, words, 0);
+    u_bist.wait_idle();
+    wait_cycles(10);
+    check(sb.finished(seq) == started,
+          $sformatf("bist_busy: %s with bist_en sampled %0d edges after its acceptance %0s", func_name(func), offset,
+                    started ? "did not complete before BIST" : "completed under BIST"));
+
+    if (!started) begin
+      case (func)
+        FUNC_FB_READ, FUNC_CM_READ: expect_result(seq, busy_pattern[0][31:0]);
+        FUNC_CB_READ: expect_result(seq, busy_pattern[0][32 * half +: 32]);
+        FUNC_VLOAD: begin
+          for (int pair = 0; pair < 4; pair++) begin
+            sb.vr_shadow[BUSY_LOAD_REGISTER][32 * pair +: 32] = busy_pattern[pair][31:0];
+          end
+        end
+        FUNC_SEND_FB: expect_packet(seq, address);
+        FUNC_CB_WRITE: begin
+          busy_after[0][32 * (1 - half) +: 32] = busy_pattern[0][32 * (1 - half) +: 32];
+          set_word(memory, address, busy_after[0]);
+        end
+        FUNC_FB_WRITE, FUNC_CM_WRITE, FUNC_VSTORE: begin
+          for (int word = 0; word < words; word++) set_word(memory, address + word, busy_after[word]);
+        end
+        default: ;
+      endcase
+    end
+    busy_leave();
+    settle();
+
+    // contents afterwards, except a packet's, which the next step sends
+    case (func)
+      FUNC_VLOAD: for (int pair = 0; pair < 4; pair++) void'(sb.vr_read(BUSY_LOAD_REGISTER, pair));
+      FUNC_SEND_FB: ;
+      default: for (int word = 0; word < words; word++) host_read_word(memory, address + word);
+    endcase
+    settle();
+  endtask
+
+  // offsets from before the acceptance to past the last access
+  task automatic busy_sweep(logic [5:0] func);
+    int memory;
+    int words;
+    int address;
+    memory = busy_memory(func);
+    words = busy_words(func);
+    case (memory)
+      MEMORY_FB: address = sb.free_address(words);
+      MEMORY_CM: address = $urandom_range(CM_WORDS - 1);
+      default:   address = $urandom_range(CODEWORDS - 1);
+    endcase
+    for (int word = 0; word < words; word++) host_write_word(memory, address + word, {$urandom, $urandom});
+    settle();
+    for (int offset = -1; offset <= func_latency(func, sb.lanes, words) + 2; offset++) begin
+      busy_step(func, address, (offset + 2) % 2, offset);
+    end
+    if (func == FUNC_SEND_FB) begin
+      void'(sb.send_fb(address, words, 1'b0));
+      settle();
+    end
+  endtask
+
+  // packets
+
+  // full-rate packet of 256 words
+  task automatic busy_long_packet();
+    int address;
+    int offsets [4];
+    address = sb.free_address(256);
+    for (int word = 0; word < 256; word++) void'(sb.fb_write(address + word, $urandom));
+    settle();
+    offsets = '{START_EDGES, START_EDGES + 1, 130, 255};
+    foreach (offsets[index]) begin
+      int seq;
+      int accept_edge;
+      int cycles;
+      @(sb.core_tick);
+      accept_edge = u_host.edge_count + 2;
+      seq = sb.send_fb(address, 256, 1'($urandom));
+      raise_after(offsets[index], seq, accept_edge, ENTRY_REQUEST, CASE_PACKET, cycles);
+      bist_overwrite(MEMORY_FB, address + 240, 16, 0);
+      u_bist.wait_idle();
+      wait_cycles(10);
+      check(sb.finished(seq),
+            $sformatf("bist_busy: SEND_FB of 256 words with bist_en sampled %0d edges after its acceptance %0s",
+                      offsets[index], "did not complete before BIST"));
+      busy_leave();
+      settle();
+    end
+  endtask
+
+  // packets held by the output stream
+  task automatic busy_held_packet();
+    int address;
+    int seq;
+    int accept_edge;
+    int cycles;
+    int first_word;
+    int released;
+    address = sb.free_address(HELD_PACKET_WORDS);
+    for (int word = 0; word < HELD_PACKET_WORDS; word++) void'(sb.fb_write(address + word, $urandom));
+    settle();
+
+    u_out.ready_mode = 3;
+    first_word = u_out.word_count;
+    @(sb.core_tick);
+    accept_edge = u_host.edge_count + 2;
+    seq = sb.send_fb(address, HELD_PACKET_WORDS, 1'b1);
+    repeat (START_EDGES + 4) @(sb.core_tick);
+    u_bist.raise();
+    repeat (2) @(negedge core_clk);
+    #(core_period / 4.0);
+    busy_pcm_mark = u_pcm.next_index;
+    repeat (300) begin
+      @(negedge core_clk);
+      if (bist_ready === 1'b1) break;
+    end
+    check(bist_ready !== 1'b1, $sformatf("bist_busy: bist_ready rose with %0d words of a held packet left to send",
+                                         HELD_PACKET_WORDS - (u_out.word_count - first_word)));
+    check(sb.accept_edge[sb.slot_of(seq)] == accept_edge, "bist_busy: held packet not accepted on the expected edge");
+
+    u_out.ready_mode = 0;
+    released = u_bist.edge_count;
+    while (bist_ready !== 1'b1 && u_bist.edge_count - released < ENTRY_REQUEST + 50) @(negedge core_clk);
+    check(bist_ready === 1'b1 && u_bist.edge_count - released <= ENTRY_REQUEST,
+          $sformatf("bist_busy: bist_ready %0s %0d cycles after m_axis_tready rose, limit %0d",
+                    bist_ready === 1'b1 ? "rose" : "still low", u_bist.edge_count - released, ENTRY_REQUEST));
+    check(HELD_PACKET_WORDS - (u_out.word_count - first_word) <= QUEUED_WORDS,
+          $sformatf("bist_busy: bist_ready rose with %0d words of the packet left to send, limit %0d",
+                    HELD_PACKET_WORDS - (u_out.word_count - first_word), QUEUED_WORDS));
+    $display("acx_tb: held packet entered %0d cycles after m_axis_tready rose, with %0d of %0d words left to send",
+             u_bist.edge_count - released, HELD_PACKET_WORDS - (u_out.word_count - first_word), HELD_PACKET_WORDS);
+    bist_overwrite(MEMORY_FB, address, HELD_PACKET_WORDS, 0);
+    busy_leave();
+    settle();
+
+    // 17 words fit in the block, so this entry needs no receiver
+    u_out.ready_mode = 3;
+    first_word = u_out.word_count;
+    @(sb.core_tick);
+    accept_edge = u_host.edge_count + 2;
+    seq = sb.send_fb(address, QUEUED_WORDS, 1'b0);
+    raise_after(START_EDGES, seq, accept_edge, ENTRY_REQUEST, CASE_PACKET, cycles);
+    check(u_out.word_count == first_word,
+          $sformatf("bist_busy: %0d words sent with m_axis_tready low", u_out.word_count - first_word));
+    bist_overwrite(MEMORY_FB, address, QUEUED_WORDS, 0);
+    busy_leave();
+    u_out.ready_mode = 0;
+    settle();
+    void'(sb.send_fb(address, HELD_PACKET_WORDS, 1'b0));
+    settle();
+  endtask
+
+  // PCM in the fold half of a block, bist_en at each cycle of a sample's processing
+
+  task automatic busy_stream_block(int block, logic [5:0] func);
+    int address;
+    int phases;
+    int limit;
+    address = sb.free_address(32);
+    for (int word = 0; word < 32; word++) void'(sb.fb_write(address + word, $urandom));
+    settle();
+    u_pcm.send(128);
+    u_pcm.wait_idle();
+    u_pcm.send(128);
+    limit = 256 * (block + 1);
+
+    // the input queue is full, so a sample is taken as the one before leaves for processing
+    while (u_pcm.next_index < limit - 128 + 17) @(sb.core_tick);
+    phases = 0;
+    for (int phase = 0; phase < FOLD_SAMPLE_CYCLES; phase++) begin
+      int taken;
+      int seq;
+      int accept_edge;
+      int cycles;
+      int offset;
+      int target;
+      taken = u_pcm.next_index;
+      if (taken >= limit - 2) break;
+      while (u_pcm.next_index == taken) @(sb.core_tick);
+      repeat (phase) @(sb.core_tick);
+      accept_edge = u_host.edge_count + 2;
+      case (func)
+        FUNC_SEND_FB: begin
+          target = address;
+          seq = sb.send_fb(address, 32, 1'($urandom));
+          offset = START_EDGES + 4;
+        end
+        FUNC_CM_READ: begin
+          target = $urandom_range(CM_WORDS - 1);
+          seq = sb.cm_read(target);
+          offset = START_EDGES;
+        end
+        default: begin
+          target = address + $urandom_range(31);
+          seq = sb.fb_write(target, $urandom);
+          offset = START_EDGES;
+        end
+      endcase
+      raise_after(offset, seq, accept_edge, ENTRY_REQUEST, CASE_REQUEST, cycles);
+
+      // the tables stay, since the stream reads the window
+      case (func)
+        FUNC_SEND_FB: bist_overwrite(MEMORY_FB, address, 32, 0);
+        FUNC_CM_READ: bist_overwrite(MEMORY_CM, target, 1, 1);
+        default:      bist_overwrite(MEMORY_FB, target, 1, 0);
+      endcase
+      u_bist.wait_idle();
+      wait_cycles(10);
+      check(sb.finished(seq), $sformatf("bist_busy: %s during PCM sample %0d did not complete before BIST",
+                                        func_name(func), taken));
+      busy_leave();
+      settle();
+      if (func == FUNC_FB_WRITE) begin
+        void'(sb.fb_read(target));
+        settle();
+      end
+      phases++;
+    end
+    check(phases == FOLD_SAMPLE_CYCLES,
+          $sformatf("bist_busy: %0d of %0d sample phases tried in block %0d", phases, FOLD_SAMPLE_CYCLES, block));
+    void'(sb.send_fb(address, 32, 1'b0));
+    u_pcm.wait_idle();
+    wait_blocks(block + 1);
+
+    // frame against the model
+    void'(sb.mdct(0, mdct_index(block, 0)));
+    void'(sb.mdct(1, mdct_index(block, 1)));
+    void'(sb.send_fb(FB_COEF, 128, 1'b0));
+    void'(sb.send_fb(FB_COEF + 128, 128, 1'b0));
+    settle();
+  endtask
+
+  // transforms and searches
+
+  // MDCT, with a search and new requests waiting behind it
+  task automatic busy_transform(int frame, int offset, bit with_search);
+    int seq;
+    int search_seq;
+    int arrivals [2];
+    int accept_edge;
+    int cycles;
+    @(sb.core_tick);
+    accept_edge = u_host.edge_count + 2;
+    seq = sb.mdct(0, mdct_index(frame, 0));
+    if (with_search) search_seq = sb.vq_search(2);
+    raise_after(offset, seq, accept_edge, ENTRY_MDCT, CASE_MDCT, cycles);
+    arrivals[0] = sb.req_id();
+    arrivals[1] = sb.fb_read(FB_COEF + $urandom_range(127));
+    for (int index = 0; index < 8; index++) begin
+      int address;
+      address = FB_COEF + $urandom_range(127);
+      void'(u_bist.operations.read_expect(word_macro(MEMORY_FB, address), word_row(MEMORY_FB, address),
+                                          word_shadow(MEMORY_FB, address)));
+    end
+    bist_row_test(0, $urandom_range(511));
+    wait_cycles(10);
+    check(sb.finished(seq),
+          $sformatf("bist_busy: MDCT with bist_en sampled %0d edges after its acceptance did not complete before BIST",
+                    offset));
+    if (with_search) begin
+      check(!sb.finished(search_seq), "bist_busy: a search behind an MDCT completed under BIST");
+    end
+    foreach (arrivals[index]) begin
+      check(!sb.finished(arrivals[index]), "bist_busy: a request that arrived under BIST completed before it ended");
+    end
+    busy_leave();
+    settle();
+  endtask
+
+  // codewords are only read, because a waiting search reads them afterwards
+  task automatic busy_search_bist();
+    for (int index = 0; index < 4; index++) begin
+      int codeword;
+      codeword = $urandom_range(CODEWORDS - 1);
+      void'(u_bist.operations.read_expect(word_macro(MEMORY_CB, codeword), word_row(MEMORY_CB, codeword),
+                                          sb.cb_shadow[codeword]));
+    end
+    bist_row_test($urandom_range(3), $urandom_range(511));
+  endtask
+
+  // back-to-back searches, of which the first taken_count run before BIST
+  task automatic busy_searches(int count, int offset, int taken_count);
+    int seqs [3];
+    int accept_edge;
+    int cycles;
+    @(sb.core_tick);
+    accept_edge = u_host.edge_count + 2;
+    for (int index = 0; index < count; index++) seqs[index] = sb.vq_search(index);
+    raise_after(offset, seqs[0], accept_edge, entry_searches(), CASE_SEARCHES, cycles);
+    busy_search_bist();
+    wait_cycles(10);
+    for (int index = 0; index < count; index++) begin
+      check(sb.finished(seqs[index]) == (index < taken_count),
+            $sformatf("bist_busy: search %0d of %0d with bist_en sampled %0d edges after the first was accepted %0s",
+                      index + 1, count, offset,
+                      index < taken_count ? "did not complete before BIST" : "completed under BIST"));
+    end
+    busy_leave();
+    settle();
+  endtask
+
+  // lone search stepped across its acceptance
+  task automatic busy_search_steps();
+    int first_done;
+    int offsets [12];
+    first_done = -2;
+    offsets = '{-1, 0, 1, 2, 3, 4, 5, 6, 7, 8, 60, 300};
+    foreach (offsets[index]) begin
+      int seq;
+      int accept_edge;
+      int cycles;
+      @(sb.core_tick);
+      accept_edge = u_host.edge_count + 2;
+      seq = sb.vq_search(index % 4);
+      raise_after(offsets[index], seq, accept_edge, entry_searches(), CASE_SEARCHES, cycles);
+      busy_search_bist();
+      wait_cycles(10);
+      if (sb.finished(seq) && first_done < -1) first_done = offsets[index];
+      check(sb.finished(seq) == (first_done > -2),
+            $sformatf("bist_busy: search with bist_en sampled %0d edges after its acceptance %0s", offsets[index],
+                      sb.finished(seq) ? "completed under BIST" : "waited through BIST after an earlier one ran"));
+      if (offsets[index] < START_EDGES) begin
+        check(!sb.finished(seq), "bist_busy: a search not yet started completed under BIST");
+      end
+      busy_leave();
+      settle();
+    end
+    $display("acx_tb: a lone search runs through BIST from %0d edges after its acceptance", first_done);
+  endtask
+
+  task automatic test_bist_busy();
+    logic [31:0] data;
+    logic [5:0]  kinds [9];
+
+    foreach (busy_longest[index]) busy_longest[index] = 0;
+    power_on();
+    load_tables(0);
+    for (int register = 0; register < 8; register++) begin
+      for (int pair = 0; pair < 4; pair++) void'(sb.vr_write(register, pair, $urandom));
+    end
+    settle();
+
+    // requests of every kind, bist_en stepped one cycle at a time
+    busy_nops();
+    kinds = '{FUNC_SEND_FB, FUNC_VLOAD, FUNC_VSTORE, FUNC_FB_READ, FUNC_FB_WRITE, FUNC_CM_READ, FUNC_CM_WRITE,
+              FUNC_CB_READ, FUNC_CB_WRITE};
+    foreach (kinds[index]) busy_sweep(kinds[index]);
+
+    // long and held packets
+    busy_long_packet();
+    busy_held_packet();
+
+    // PCM with held accesses at entry, checked through the frames against the model
+    load_tables(1);
+    clear_history();
+    load_pcm("tests/cases/bench/frames_pcm.hex", 6);
+    load_mdct("tests/cases/bench/frames_mdct.hex", 6);
+    u_pcm.valid_percent = 100;
+    get(stream_ctrl(1'b1, 1'b1, 1'b1), data);
+    u_pcm.send(256);
+    wait_blocks(1);
+    void'(sb.frame_done());
+    settle();
+    busy_stream_block(1, FUNC_SEND_FB);
+    busy_stream_block(2, FUNC_CM_READ);
+    busy_stream_block(3, FUNC_FB_WRITE);
+    check_stream_rest(4);
+
+    // transforms, one with a search waiting behind it
+    random_codebook();
+    load_codebook_bist();
+    busy_transform(3, START_EDGES, 0);
+    busy_transform(3, 150, 1);
+    busy_transform(3, 400, 0);
+    busy_transform(3, 650, 1);
+    void'(sb.send_fb(FB_COEF, 128, 1'b0));
+    settle();
+
+    // searches in flight with early termination off, so each takes its full time
+    set_early_termination(1'b0);
+    busy_search_steps();
+    busy_searches(2, START_EDGES + 20, 2);
+    busy_searches(3, START_EDGES + 20, 2);
+    set_early_termination(1'b1);
+    busy_searches(3, START_EDGES + 20, 2);
+
+    $display("acx_tb: longest entries in cycles: idle %0d, request %0d, packet %0d, MDCT %0d, searches %0d",
+             busy_longest[CASE_IDLE], busy_longest[CASE_REQUEST], busy_longest[CASE_PACKET], busy_longest[CASE_MDCT],
+             busy_longest[CASE_SEARCHES]);
+  endtask
+
   // clocks, with edges at whole multiples of the half period so that rounding does not accumulate
   initial begin
     wait (settings_read);
@@ -1844,7 +2500,8 @@
   initial begin
     #1;
     $display("acx_tb: test %s seed %0d core %0.3f ns ring %0.3f ns", test_name, seed, core_period, ring_period);
-    if (!(test_name inside {"workload", "protocol", "resets", "ring", "bist", "search", "scaling", "frames"})) begin
+    if (!(test_name inside {"workload", "protocol", "resets", "ring", "bist", "search", "scaling", "frames",
+                           "bist_busy"})) begin
       fail($sformatf("unknown test %s", test_name));
       finish_run();
     end
@@ -1913,5 +2570,13 @@
       finish_run();
     end
   end
+
+  initial begin
+    #2;
+    if (test_name == "bist_busy") begin
+      test_bist_busy();
+      finish_run();
+    end
+  end
 
 endmodule
--- a/tb/acx_tb_bist.sv
+++ b/tb/acx_tb_bist.sv
@@ -28,6 +28,7 @@
   bit          held_known = 0;
   logic [63:0] held_value = '0;
   int          max_entry_cycles = 0;
+  int          raise_edge = 0;
   int          operation_count = 0;
 
   initial begin
@@ -70,22 +71,30 @@
     data = operations.read_data[id % BIST_SLOTS];
   endtask
 
-  task automatic enter(int limit, output int cycles);
-    int start;
-    @(negedge clk);
+  // raised at a falling edge, so the next rising edge samples it
+  function automatic void raise();
     bist_en = 1'b1;
-    start = edge_count;
+    raise_edge = edge_count;
     held_known = 0;
-    while (bist_ready !== 1'b1 && edge_count - start < limit + 50) begin
+  endfunction
+
+  task automatic wait_ready(int limit, output int cycles);
+    while (bist_ready !== 1'b1 && edge_count - raise_edge < limit + 50) begin
       @(negedge clk);
     end
-    cycles = edge_count - start;
+    cycles = edge_count - raise_edge;
     if (cycles > max_entry_cycles) max_entry_cycles = cycles;
     check(bist_ready === 1'b1 && cycles <= limit,
           $sformatf("bist: bist_ready %0s %0d cycles after bist_en, limit %0d",
                     bist_ready === 1'b1 ? "rose" : "still low", cycles, limit));
   endtask
 
+  task automatic enter(int limit, output int cycles);
+    @(negedge clk);
+    raise();
+    wait_ready(limit, cycles);
+  endtask
+
   task automatic leave();
     wait_idle();
     @(negedge clk);
--- a/tb/acx_tb_runs.txt
+++ b/tb/acx_tb_runs.txt
@@ -8,3 +8,4 @@
 +test=search +seed=8
 +test=scaling +seed=9
 +test=frames +seed=10 +ring_ns=40.291
++test=bist_busy +seed=11
