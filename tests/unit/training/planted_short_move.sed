# MOVE falls one cycle after it rises
s/assign fall_edge = pulse_phase == 2'd3;/assign fall_edge = pulse_phase == 2'd2;/
