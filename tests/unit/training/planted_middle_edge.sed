# chosen tap at the start of the widest run instead of its middle
s/: best_start\[lane_index\] + 7'((best_width\[lane_index\] - 8'd1) >> 1);/: best_start[lane_index];/
