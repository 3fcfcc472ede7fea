# expect: ERR_STICKY reads 00000017, expected 00000007
s/dropped & ~write_column\[0\]/dropped \& ~write_bits[0]/
