# the sweep steps on from its last tested tap, past tap 127
s/if (timer == TIMER_BITS'(8) \&\& sweep_end\[7\])$/if (timer == TIMER_BITS'(8) \&\& sweep_end > 8'd128)/
