# Commit count, bit 1 inverted
177s/entry_count_q <= \(entry_count_q + 2'(last_beat) - 2'(lookup_ready)\);/entry_count_q <= (\1) ^ 2'b10;/
