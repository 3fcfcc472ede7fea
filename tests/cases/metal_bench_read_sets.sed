# expect: read hit over a double error: ERR_STICKY reads 00000012
s/assign dropped_seen = combine_seen & /assign dropped_seen = /
