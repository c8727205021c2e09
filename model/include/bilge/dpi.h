// DPI functions of the model, the testbench's only contact with it
#pragma once

#if defined(__has_include)
#if __has_include("svdpi.h")
#include "svdpi.h"
#define BILGE_HAVE_SVDPI 1
#endif
#endif

#ifndef BILGE_HAVE_SVDPI
#include <stdint.h>
typedef uint32_t svBitVecVal;
#endif

#ifdef __cplusplus
extern "C" {
#endif

// The case's events and end are delayed by whole metaframes
int farend_open(const char *scenario_path, int delay_metaframes);
int farend_next_bits(int side);
double farend_bit_period_ps(void);
int farend_side_running(int side);
long long farend_columns_sent(void);

// payload: 16 x 64 bits, logical lane l at bits 64l+63:64l
// lane_status: 16 x 4 bits by physical lane
int scoreboard_column(int valid, int kind, int width_code, int lane_valid, int lane_control,
                      const svBitVecVal *payload, const svBitVecVal *lane_status, int sequence, int metaframe);
int scoreboard_finish(void);    // every violation of the run, end checks included

// Aligner inputs at every core clock edge: side_up and word_valid by side (bit 0 left),
// words 16 x 16 bits by physical lane. Returns capture words that differ from the far end.
int receiver_edge(int core_reset_n, int side_up, int word_valid, const svBitVecVal *words, int link_enable,
                  int checked_lanes);

// A lane launched late by the testbench is sampled this many bits behind its side's far-end bits
void farend_lane_lag(int lane, int bits);

// Lanes whose power-up training has ended, so that their start-up deadline counts from now
void testbench_training_done(int lanes);

// Lanes that the testbench takes down itself (a capture or core reset)
void testbench_outage(int lanes);

// Lanes that the true eye fails at power-up, which stay out of the link
void testbench_training_failed(int lanes);

// Lanes of the case file: a launch delay in ps (negative when the draw stands), and a lane with no eye
double farend_lane_delay_ps(int lane);
int farend_lane_eye_none(int lane);

// sweep_at lines: how many, and action n's side, tested tap, lane (-1 for none) and reset (-1 none,
// 0 core, 1 left capture, 2 right capture). Firing a far-end action returns the far-end column where
// it takes effect, and a reset is the testbench's own.
int farend_sweep_actions(void);
void farend_sweep_action(int index, int *side, int *tap, int *lane, int *reset, int *line);
long long farend_sweep_fire(int index);

// A sweep_at line with a sweep and a time: the side's sweep (1 at power-up) in sweep, and the block times
// from the start of the tap as the result. -1 for a line without them.
int farend_sweep_after(int index, int *sweep);

// Last data column: bits flipped in a logical lane's payload by the far end, and whether only
// the reference receiver could say what the lane carries
long long scoreboard_lane_flips(int logical);
int scoreboard_lane_vouched(int logical);

// Host requests to the eye training of the case, index from 0. Returns 0 past the last one. kind is 0 for
// a retrain (sides bit 0 left, bit 1 right) and 1 for a tap write.
int farend_training_request(int index, long long *column, int *kind, int *sides, int *lane, int *tap, int *refused);

// A side's TRAIN_STATUS expected at the end of the run (state 0 UNTRAINED, 3 TRAINED). Returns 0 past the last.
int farend_training_expectation(int index, int *side, int *state, int *partial, int *abandoned, int *sweeps);

// The far end's host: whether it widens onto a side only once it has seen the side trained, a narrowing
// to the other side's eight lanes, and a widening to sixteen lanes no sooner than 4,096 columns from now
int farend_widen_when_trained(int side);
void farend_host_narrow(int side);
void farend_host_widen(void);

// Counter indices as in the register map
long long expected_counter(int lane, int counter);
long long expected_link_counter(int which);

#ifdef __cplusplus
}
#endif
