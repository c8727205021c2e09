# a failed first window ends the lane's tap with no second window
s/lane_done\[lane\] <= second;/lane_done[lane] <= 1'b1;/
