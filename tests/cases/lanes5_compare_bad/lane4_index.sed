# lane 4, which only the five-lane block has, reports every codeword one index too high
s/^\( *result_key\[9:0\] <= \)decide_index;$/\1decide_index + 10'(LANE \/ 4);/
