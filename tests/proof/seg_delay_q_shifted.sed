# Read the Q word one bit above its place in the merged word
s/old_word_q <= ram_rdata\[55:32\];/old_word_q <= ram_rdata[56:33];/
