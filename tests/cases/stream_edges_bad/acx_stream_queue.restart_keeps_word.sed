# bench: stream_edges_tb
# fails with: restart edge: word on edge 0 from the restart, queue fill 1 after the restart
/end else if (flush) begin/,/end else begin/{
  s/write_pointer <= 4'd0;/write_pointer <= write_pointer + 4'(push);/
  s/read_pointer <= 4'd0;/read_pointer <= write_pointer;/
  s/fill <= 5'd0;/fill <= 5'(push);/
}
