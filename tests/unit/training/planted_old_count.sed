# counting starts at the first locked block without a sync error, with no run of 64 before it
s/^    assign begin_count = !guarding \&\& !counting \&\& locked \&\& !error \&\& block \&\& run == 7'(RUN_BLOCKS - 1);$/    assign begin_count = !guarding \&\& !counting \&\& locked \&\& !error;/
