# expect: EVICT for line
# The tag slice left at the 256-set position beside the seven-bit set
s/^  assign slot_tag = slot_line\[41:SET_BITS\];$/  assign slot_tag = TAG_BITS'(slot_line[41:8]);/
