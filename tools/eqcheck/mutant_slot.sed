# Slot register without reset
77s/slot_q <= 1'b0;/slot_q <= slot_start;/
