# expect: differs: word
# Tag bits past the 34th are never written to the tag word
s/^        entry\[TAG_HIGH_LSB + index - TAG_LOW_BITS\] = tag\[index\];$/        entry[TAG_HIGH_LSB + index - TAG_LOW_BITS] = 1'b0;/
