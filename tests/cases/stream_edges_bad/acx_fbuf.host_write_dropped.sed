# bench: pcm_host_tb
# fails with: after a host write that followed the sample's
s/assign fb_seq_gnt = fb_seq_req & ~fb_in_req & open;/assign fb_seq_gnt = fb_seq_req \& (~fb_in_req | fb_seq_we) \& open;/
