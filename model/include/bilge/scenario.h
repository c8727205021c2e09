// Scenario files: far-end settings, timed impairments and expectations
#pragma once

#include <cstdint>
#include <string>
#include <vector>

namespace bilge {

enum class Action { Slip, Flip, Burst, Stop, Start, Width, Marker, Ppm, Reset };

struct ScenarioEvent {
    Action action;
    uint64_t column = 0;     // far-end column
    unsigned bit = 0;        // bit within the column (wire time) or first block bit of a burst
    int lane = -1;
    int side = -1;
    bool drop = false;                 // slip: drop (true) or repeat a bit
    std::vector<unsigned> bits;        // flip: block bits
    uint64_t length = 0;               // burst: bits
    unsigned width_code = 0;           // width, marker
    unsigned lane_number = 0;          // marker
    std::vector<int> order;            // width: physical lane of each logical lane
    double ppm = 0;
    int line = 0;
    int sweep_side = -1;     // sweep_at: the side whose sweep fires the action, -1 for a timed action
    int sweep_tap = -1;      // sweep_at: the tested tap
    int sweep_number = 1;    // sweep_at: the side's sweep, 1 at power-up
    int sweep_after = -1;    // sweep_at: block times from the start of the tap, -1 for the lane's first attempt

    uint64_t bit_time() const { return column * 67 + bit; }
};

enum class Compare { Equal, AtLeast, AtMost };

struct Expectation {
    enum Kind { Counter, Link, Aligned, NotAligned, Relock } kind;
    int lane = -1;           // -1 for every lane
    int counter = 0;
    Compare compare = Compare::Equal;
    uint64_t value = 0;
    int line = 0;
};

// Host requests to the receiver's eye training, which the testbench carries out at their column
struct TrainingRequest {
    enum Kind { Retrain, TapWrite } kind = Retrain;
    uint64_t column = 0;
    unsigned sides = 0;      // retrain: bit 0 left, bit 1 right
    int lane = -1;           // tap write: physical lane
    unsigned tap = 0;
    bool refused = false;    // the receiver must answer 04
    int line = 0;
};

// A side's TRAIN_STATUS at the end of the run
struct TrainingExpectation {
    int side = 0;
    unsigned state = 3;      // 0 UNTRAINED, 3 TRAINED
    bool partial = false;
    bool abandoned = false;
    unsigned sweeps = 1;
    int line = 0;
};

struct Scenario {
    std::string path;
    std::string name;
    uint64_t end_column = 0;
    int64_t skew[16] = {};
    uint64_t scrambler[16] = {};
    bool polarity[16] = {};
    double ppm = 0;
    bool drift = false;
    double drift_low = 0, drift_high = 0;
    uint64_t drift_ramp = 0;
    uint64_t seed = 1;
    double receiver_phase_ps = 0;
    std::vector<ScenarioEvent> events;
    std::vector<Expectation> expectations;
    std::vector<TrainingRequest> training_requests;
    std::vector<TrainingExpectation> training_expectations;
    bool widen_when_trained[2] = {false, false};    // the far end widens onto the side only once its host saw it trained

    // Lanes of the testbench: launch delays that replace the drawn ones (negative where not given),
    // lanes with no eye at any tap, and actions that the receiver's power-up sweep fires
    double lane_delay_ps[16] = {-1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1};
    bool eye_none[16] = {};
    std::vector<ScenarioEvent> sweep_events;
};

// Returns false and fills error on a bad file
bool load_scenario(const std::string &path, Scenario &scenario, std::string &error);

// Counter names in register-map order
extern const char *const COUNTER_NAMES[8];
extern const char *const LINK_COUNTER_NAMES[4];

// Block bit of a named field ("lane.2", "bip.7", "payload.40") or a plain number, -1 when unknown
int field_bit(const std::string &name);

} // namespace bilge
