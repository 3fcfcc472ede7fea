# expect: but the model expects no message
# The exact compare leaves out the lowest tag bit
s/^    assign match\[way\] = live\[way\] & (way_tag\[way\] == slot_tag);$/    assign match[way] = live[way] \& (way_tag[way][TAG_BITS-1:1] == slot_tag[TAG_BITS-1:1]);/
