# the lane gate closes once no rows are left to fetch, so the codewords still in flight are not scored
s/ || held_valid || queue_count != 2'd0 || continuing$//
s/^\( *\)|| half_valid;$/\1;/
