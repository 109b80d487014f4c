# bench: pcm_host_tb
# fails with: FB_READ of sample 0 after a restart returned
/end else if (flush) begin/,/end else begin/{
  s/write_pointer <= 4'd0;/write_pointer <= write_pointer + 4'(push);/
  s/read_pointer <= 4'd0;/read_pointer <= write_pointer;/
  s/fill <= 5'd0;/fill <= 5'(push);/
}
