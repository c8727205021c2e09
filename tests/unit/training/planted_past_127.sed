# the sweep steps on from its last tested tap, past tap 127
s/training_next = sweep_end\[7\] ? DECIDE : STEP;/training_next = sweep_end > 8'd128 ? DECIDE : STEP;/
