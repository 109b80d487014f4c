# bench: pcm_host_tb
# fails with: CM_READ of a window word written during its read
s/assign cm_seq_gnt = cm_seq_req & ~cm_in_req & ~blocked;/assign cm_seq_gnt = cm_seq_req \& ~blocked;/
s/assign write_granted = cm_seq_gnt & cm_seq_we;/assign write_granted = cm_seq_gnt \& cm_seq_we \& ~cm_in_req;/
