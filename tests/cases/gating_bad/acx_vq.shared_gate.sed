# the shared search gate opens only during a search, so codebook writes and a lone search's start are lost
s/assign shared_enable = !rst_n || start_accept || (|active) || host_grant || host_busy;/assign shared_enable = !rst_n || (|active);/
