# bench: stream_edges_tb
# fails with: frame done edge: frame_done on edge 0 from the block's last fold write, frame pending 0
s/^        pending <= 2'b11;$/        pending <= ~pending_clear \& ~{2{frame_done}};/
