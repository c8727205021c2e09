# an attempt waits for its run up to the lock limit and the run's 64 block times more
s/^  localparam int WAIT_CYCLES  = 8 \* LOCK_LIMIT;$/  localparam int WAIT_CYCLES  = 8 * (LOCK_LIMIT + RUN_BLOCKS);/
