# expect: bit 1 set after the clear without bit 4
s/dropped <= (dropped & ~write_column\[0\]) | dropped_seen;/dropped <= (dropped | dropped_seen) \& ~write_column[0];/
