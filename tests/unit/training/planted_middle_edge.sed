# chosen tap at the start of the widest run instead of its middle
s/^  assign middle = 7'(({1'b0, start} + {1'b0, sweep_tap}) >> 1);$/  assign middle = start;/
