# bench: stream_edges_tb
# fails with: framing clear edge: misframed word leaving the queue on edge 0 from the clear, error flag 1
/end else if (stream_clear_error) begin/{
  n
  s/framing_error <= 1'b0;/framing_error <= pop \& (head_last != (sample == 8'd255));/
}
