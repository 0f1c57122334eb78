# Send the mid-symbol sample in the cycle after the symbol sample
s/assign emit_mid    = mid_delay\[3\] & ~word_first_pass;/assign emit_mid    = mid_delay[0] \& ~word_first_pass;/
