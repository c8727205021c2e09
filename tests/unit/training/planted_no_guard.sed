# the second window starts at once after a failed first window, with no guard
s/guarding        <= !second;/guarding        <= 1'b0;/
