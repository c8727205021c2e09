# Planted faults of the eye training unit for the power-up training cases, applied together
# a run that reaches the last tested tap is not flagged truncated
s/^        lane_truncated    <= best_at_bottom | best_at_top;$/        lane_truncated    <= best_at_bottom;/
# a tap paused by a reset ends with what its windows had, instead of starting again
/^      PAUSE:$/,/SETTLE;$/s/training_next = SETTLE;/training_next = TAP_END;/
# a lane without a run of 8 taps is not marked failed
s/^        lane_failed       <= ~best_enough;$/        lane_failed       <= '0;/
