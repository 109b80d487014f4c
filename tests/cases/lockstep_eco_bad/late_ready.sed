# bist_ready one core_clk cycle late at every entry, as the quiet state waits for bist_mode before it moves on
s/^\( *\)state <= STATE_MODE_IN;$/\1state <= bist_mode ? STATE_MODE_IN : STATE_QUIET_IN;/
